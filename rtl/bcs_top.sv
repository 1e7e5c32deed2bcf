// ============================================================================
// bcs_top.sv : beam command sequencer top level
// ============================================================================
module bcs_top (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // timing unit
  input  logic        tu_strobe,
  input  logic        tu_slot,
  input  logic [9:0]  tu_temp,

  // front-end chips, chip 8p+c on bit 8p+c
  output logic [31:0] fe_data,
  output logic [3:0]  fe_clk,
  output logic [3:0]  fe_latch,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_lane;
  logic core_release_n;
  logic core_rst_n;
  logic core_ready;
  logic axi_rst_n;

  bcs_clkgen u_clkgen (
    .clk            (clk),
    .s_axi_aclk     (s_axi_aclk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .test_mode      (test_mode),
    .clk_lane       (clk_lane),
    .core_release_n (core_release_n),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .axi_rst_n      (axi_rst_n)
  );

  // Memory enables held low in test mode
  logic memory_hold;
  assign memory_hold = scan_en | test_mode;

  // ==========================================================================
  // AXI slave and registers
  // ==========================================================================
  // protection bits and byte offsets are ignored
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0] unused_axi;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_axi = {s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        core_ack;
  logic        core_busy;
  logic        core_error;
  logic [31:0] core_rdata;

  bcs_axi_slave u_axi_slave (
    .s_axi_aclk    (s_axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .core_ready    (core_ready),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[15:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[15:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .core_ack      (core_ack),
    .core_busy     (core_busy),
    .core_error    (core_error),
    .core_rdata    (core_rdata)
  );

  logic            ctrl_run;
  logic            ctrl_swap_req;
  logic            ctrl_cal_en;
  logic [4:0]      sched_len0;
  logic [4:0]      sched_len1;
  logic [9:0]      cal_t0;
  logic [16:0]     cal_slope;
  logic            swap_taken;
  logic            running;
  logic            active_bank;
  logic            slot_error;
  logic [3:0]      position_symbol;
  logic [4:0]      position_slot;
  logic            position_bank;
  logic            cal_set;
  logic            cal_busy;
  logic            cal_swap_pending;
  logic [3:0]      overrun;
  logic [3:0][7:0] lat_last;
  logic [3:0][7:0] lat_max;
  logic [3:0][7:0] sweep_last;
  logic [3:0][7:0] sweep_max;
  logic [3:0]      lat_max_clear;
  logic [3:0]      sweep_max_clear;
  logic            sched_write_valid;
  logic            sched_write_bank;
  logic [7:0]      sched_write_addr;
  logic [63:0]     sched_write_data;
  logic            sched_write_done;
  logic            lib_write_valid;
  logic            lib_write_point;
  logic [7:0]      lib_write_addr;
  logic [63:0]     lib_write_data;
  logic            lib_write_done;
  logic            host_valid;
  logic [1:0]      host_panel;
  logic [1:0]      host_space;
  logic [9:0]      host_addr;
  logic [63:0]     host_data;

  bcs_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .ack               (core_ack),
    .busy              (core_busy),
    .error             (core_error),
    .rdata             (core_rdata),
    .ctrl_run          (ctrl_run),
    .ctrl_swap_req     (ctrl_swap_req),
    .ctrl_cal_en       (ctrl_cal_en),
    .sched_len0        (sched_len0),
    .sched_len1        (sched_len1),
    .cal_t0            (cal_t0),
    .cal_slope         (cal_slope),
    .swap_taken        (swap_taken),
    .running           (running),
    .active_bank       (active_bank),
    .slot_error        (slot_error),
    .position_symbol   (position_symbol),
    .position_slot     (position_slot),
    .position_bank     (position_bank),
    .cal_set           (cal_set),
    .cal_busy          (cal_busy),
    .cal_swap_pending  (cal_swap_pending),
    .overrun           (overrun),
    .lat_last          (lat_last),
    .lat_max           (lat_max),
    .sweep_last        (sweep_last),
    .sweep_max         (sweep_max),
    .lat_max_clear     (lat_max_clear),
    .sweep_max_clear   (sweep_max_clear),
    .sched_write_valid (sched_write_valid),
    .sched_write_bank  (sched_write_bank),
    .sched_write_addr  (sched_write_addr),
    .sched_write_data  (sched_write_data),
    .sched_write_done  (sched_write_done),
    .lib_write_valid   (lib_write_valid),
    .lib_write_point   (lib_write_point),
    .lib_write_addr    (lib_write_addr),
    .lib_write_data    (lib_write_data),
    .lib_write_done    (lib_write_done),
    .host_valid        (host_valid),
    .host_panel        (host_panel),
    .host_space        (host_space),
    .host_addr         (host_addr),
    .host_data         (host_data)
  );

  // ==========================================================================
  // Schedule walker and schedule banks
  // ==========================================================================
  logic             strobe_q;
  logic             slot_q;
  logic [9:0]       temp_q;
  logic             swap_sent;
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;
  logic [63:0]      bank_wdata;
  logic [1:0][63:0] bank_rdata;
  logic [3:0]       command_valid;
  logic [3:0][4:0]  command_beam;
  logic [3:0][3:0]  command_backoff;
  logic [3:0]       command_sweep;
  logic             command_swap;

  bcs_walker u_walker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tu_strobe         (tu_strobe),
    .tu_slot           (tu_slot),
    .tu_temp           (tu_temp),
    .strobe_q          (strobe_q),
    .slot_q            (slot_q),
    .temp_q            (temp_q),
    .ctrl_run          (ctrl_run),
    .ctrl_swap_req     (ctrl_swap_req),
    .sched_len0        (sched_len0),
    .sched_len1        (sched_len1),
    .swap_taken        (swap_taken),
    .running           (running),
    .active_bank       (active_bank),
    .slot_error        (slot_error),
    .position_symbol   (position_symbol),
    .position_slot     (position_slot),
    .position_bank     (position_bank),
    .cal_swap_pending  (cal_swap_pending),
    .swap_sent         (swap_sent),
    .sched_write_valid (sched_write_valid),
    .sched_write_bank  (sched_write_bank),
    .sched_write_addr  (sched_write_addr),
    .sched_write_data  (sched_write_data),
    .sched_write_done  (sched_write_done),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .bank_rdata        (bank_rdata),
    .command_valid     (command_valid),
    .command_beam      (command_beam),
    .command_backoff   (command_backoff),
    .command_sweep     (command_sweep),
    .command_swap      (command_swap)
  );

  bcs_sram_256x64 u_sched_bank0 (
    .clk         (clk),
    .memory_hold (memory_hold),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[0])
  );

  bcs_sram_256x64 u_sched_bank1 (
    .clk         (clk),
    .memory_hold (memory_hold),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[1])
  );

  // ==========================================================================
  // Calibration refresh and library
  // ==========================================================================
  logic [1:0]       lib_ce;
  logic [1:0]       lib_we;
  logic [1:0][7:0]  lib_addr;
  logic [63:0]      lib_wdata;
  logic [1:0][63:0] lib_rdata;
  logic             pair_valid;
  logic [1:0]       pair_panel;
  logic [5:0]       pair_index;
  logic [47:0]      pair_data;

  bcs_calinterp u_calinterp (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .strobe_q         (strobe_q),
    .slot_q           (slot_q),
    .temp_q           (temp_q),
    .ctrl_cal_en      (ctrl_cal_en),
    .cal_t0           (cal_t0),
    .cal_slope        (cal_slope),
    .swap_sent        (swap_sent),
    .cal_set          (cal_set),
    .cal_busy         (cal_busy),
    .cal_swap_pending (cal_swap_pending),
    .lib_write_valid  (lib_write_valid),
    .lib_write_point  (lib_write_point),
    .lib_write_addr   (lib_write_addr),
    .lib_write_data   (lib_write_data),
    .lib_write_done   (lib_write_done),
    .lib_ce           (lib_ce),
    .lib_we           (lib_we),
    .lib_addr         (lib_addr),
    .lib_wdata        (lib_wdata),
    .lib_rdata        (lib_rdata),
    .pair_valid       (pair_valid),
    .pair_panel       (pair_panel),
    .pair_index       (pair_index),
    .pair_data        (pair_data)
  );

  bcs_sram_256x64 u_cal_lib_t0 (
    .clk         (clk),
    .memory_hold (memory_hold),
    .ce          (lib_ce[0]),
    .we          (lib_we[0]),
    .addr        (lib_addr[0]),
    .wdata       (lib_wdata),
    .rdata       (lib_rdata[0])
  );

  bcs_sram_256x64 u_cal_lib_t1 (
    .clk         (clk),
    .memory_hold (memory_hold),
    .ce          (lib_ce[1]),
    .we          (lib_we[1]),
    .addr        (lib_addr[1]),
    .wdata       (lib_wdata),
    .rdata       (lib_rdata[1])
  );

  // ==========================================================================
  // Latency monitor
  // ==========================================================================
  logic [3:0] stat_first;
  logic [3:0] stat_last;

  bcs_latmon u_latmon (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .strobe_q        (strobe_q),
    .first_q         (stat_first),
    .last_q          (stat_last),
    .lat_max_clear   (lat_max_clear),
    .sweep_max_clear (sweep_max_clear),
    .lat_last        (lat_last),
    .lat_max         (lat_max),
    .sweep_last      (sweep_last),
    .sweep_max       (sweep_max)
  );

  // ==========================================================================
  // Registers beside each panel
  // ==========================================================================
  // These registers are placed next to the west pins of their panel. rst_n_q
  // is the panel's reset and leaves reset together with core_rst_n.
  logic [3:0]      panel_stat_first;
  logic [3:0]      panel_stat_last;
  logic [3:0]      panel_stat_overrun;
  logic [3:0][7:0] panel_scan_out;

  for (genvar p = 0; p < 4; p++) begin : g_panel
    logic        rst_n_q;
    logic        cmd_valid_q;
    logic [4:0]  cmd_beam_q;
    logic [3:0]  cmd_backoff_q;
    logic        cmd_sweep_q;
    logic        cmd_swap_q;
    logic        cal_valid_q;
    logic [5:0]  cal_pair_q;
    logic [47:0] cal_data_q;
    logic        host_valid_q;
    logic [1:0]  host_space_q;
    logic [9:0]  host_addr_q;
    logic [63:0] host_data_q;
    logic        stat_first_q;
    logic        stat_last_q;
    logic        stat_overrun_q;
    logic        command_enable;
    logic        command_clock;
    logic        refresh_enable;
    logic        refresh_clock;
    logic        host_enable;
    logic        host_clock;

    // Kept apart in synthesis, which would otherwise merge the four equal
    // registers into one and leave three panels' reset pins far from it.
    (* keep *)
    always_ff @(posedge clk) begin
      rst_n_q <= core_release_n;
    end

    // command (edge 3)
    assign command_enable = command_valid[p] | ~core_rst_n;

    bcs_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (command_enable),
      .test_enable (scan_en),
      .gated_clk   (command_clock)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        cmd_valid_q <= 1'b0;
      else
        cmd_valid_q <= command_valid[p];
    end

    always_ff @(posedge command_clock) begin
      if (!core_rst_n) begin
        cmd_beam_q    <= 5'd0;
        cmd_backoff_q <= 4'd0;
        cmd_sweep_q   <= 1'b0;
        cmd_swap_q    <= 1'b0;
      end else begin
        cmd_beam_q    <= command_beam[p];
        cmd_backoff_q <= command_backoff[p];
        cmd_sweep_q   <= command_sweep[p];
        cmd_swap_q    <= command_swap;
      end
    end

    // refresh pair
    assign refresh_enable = (pair_valid & (pair_panel == p)) | ~core_rst_n;

    bcs_clock_gate u_refresh_gate (
      .clk         (clk),
      .enable      (refresh_enable),
      .test_enable (scan_en),
      .gated_clk   (refresh_clock)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        cal_valid_q <= 1'b0;
      else
        cal_valid_q <= pair_valid & (pair_panel == p);
    end

    always_ff @(posedge refresh_clock) begin
      if (!core_rst_n) begin
        cal_pair_q <= 6'd0;
        cal_data_q <= 48'd0;
      end else begin
        cal_pair_q <= pair_index;
        cal_data_q <= pair_data;
      end
    end

    // host write
    assign host_enable = (host_valid & (host_panel == p)) | ~core_rst_n;

    bcs_clock_gate u_host_gate (
      .clk         (clk),
      .enable      (host_enable),
      .test_enable (scan_en),
      .gated_clk   (host_clock)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        host_valid_q <= 1'b0;
      else
        host_valid_q <= host_valid & (host_panel == p);
    end

    always_ff @(posedge host_clock) begin
      if (!core_rst_n) begin
        host_space_q <= 2'd0;
        host_addr_q  <= 10'd0;
        host_data_q  <= 64'd0;
      end else begin
        host_space_q <= host_space;
        host_addr_q  <= host_addr;
        host_data_q  <= host_data;
      end
    end

    // status return
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        stat_first_q   <= 1'b0;
        stat_last_q    <= 1'b0;
        stat_overrun_q <= 1'b0;
      end else begin
        stat_first_q   <= panel_stat_first[p];
        stat_last_q    <= panel_stat_last[p];
        stat_overrun_q <= panel_stat_overrun[p];
      end
    end

    assign stat_first[p] = stat_first_q;
    assign stat_last[p]  = stat_last_q;
    assign overrun[p]    = stat_overrun_q;
  end

  // ==========================================================================
  // Panels
  // ==========================================================================

  bcs_panel u_panel0 (
    .clk          (clk),
    .clk_lane     (clk_lane),
    .rst_n        (g_panel[0].rst_n_q),
    .cmd_valid    (g_panel[0].cmd_valid_q),
    .cmd_beam     (g_panel[0].cmd_beam_q),
    .cmd_backoff  (g_panel[0].cmd_backoff_q),
    .cmd_sweep    (g_panel[0].cmd_sweep_q),
    .cmd_swap     (g_panel[0].cmd_swap_q),
    .cal_valid    (g_panel[0].cal_valid_q),
    .cal_pair     (g_panel[0].cal_pair_q),
    .cal_data     (g_panel[0].cal_data_q),
    .host_valid   (g_panel[0].host_valid_q),
    .host_space   (g_panel[0].host_space_q),
    .host_addr    (g_panel[0].host_addr_q),
    .host_data    (g_panel[0].host_data_q),
    .stat_first   (panel_stat_first[0]),
    .stat_last    (panel_stat_last[0]),
    .stat_overrun (panel_stat_overrun[0]),
    .fe_data      (fe_data[7:0]),
    .fe_clk       (fe_clk[0]),
    .fe_latch     (fe_latch[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (panel_scan_out[0])
  );

  bcs_panel u_panel1 (
    .clk          (clk),
    .clk_lane     (clk_lane),
    .rst_n        (g_panel[1].rst_n_q),
    .cmd_valid    (g_panel[1].cmd_valid_q),
    .cmd_beam     (g_panel[1].cmd_beam_q),
    .cmd_backoff  (g_panel[1].cmd_backoff_q),
    .cmd_sweep    (g_panel[1].cmd_sweep_q),
    .cmd_swap     (g_panel[1].cmd_swap_q),
    .cal_valid    (g_panel[1].cal_valid_q),
    .cal_pair     (g_panel[1].cal_pair_q),
    .cal_data     (g_panel[1].cal_data_q),
    .host_valid   (g_panel[1].host_valid_q),
    .host_space   (g_panel[1].host_space_q),
    .host_addr    (g_panel[1].host_addr_q),
    .host_data    (g_panel[1].host_data_q),
    .stat_first   (panel_stat_first[1]),
    .stat_last    (panel_stat_last[1]),
    .stat_overrun (panel_stat_overrun[1]),
    .fe_data      (fe_data[15:8]),
    .fe_clk       (fe_clk[1]),
    .fe_latch     (fe_latch[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (panel_scan_out[0]),
    .scan_out     (panel_scan_out[1])
  );

  bcs_panel u_panel2 (
    .clk          (clk),
    .clk_lane     (clk_lane),
    .rst_n        (g_panel[2].rst_n_q),
    .cmd_valid    (g_panel[2].cmd_valid_q),
    .cmd_beam     (g_panel[2].cmd_beam_q),
    .cmd_backoff  (g_panel[2].cmd_backoff_q),
    .cmd_sweep    (g_panel[2].cmd_sweep_q),
    .cmd_swap     (g_panel[2].cmd_swap_q),
    .cal_valid    (g_panel[2].cal_valid_q),
    .cal_pair     (g_panel[2].cal_pair_q),
    .cal_data     (g_panel[2].cal_data_q),
    .host_valid   (g_panel[2].host_valid_q),
    .host_space   (g_panel[2].host_space_q),
    .host_addr    (g_panel[2].host_addr_q),
    .host_data    (g_panel[2].host_data_q),
    .stat_first   (panel_stat_first[2]),
    .stat_last    (panel_stat_last[2]),
    .stat_overrun (panel_stat_overrun[2]),
    .fe_data      (fe_data[23:16]),
    .fe_clk       (fe_clk[2]),
    .fe_latch     (fe_latch[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (panel_scan_out[1]),
    .scan_out     (panel_scan_out[2])
  );

  bcs_panel u_panel3 (
    .clk          (clk),
    .clk_lane     (clk_lane),
    .rst_n        (g_panel[3].rst_n_q),
    .cmd_valid    (g_panel[3].cmd_valid_q),
    .cmd_beam     (g_panel[3].cmd_beam_q),
    .cmd_backoff  (g_panel[3].cmd_backoff_q),
    .cmd_sweep    (g_panel[3].cmd_sweep_q),
    .cmd_swap     (g_panel[3].cmd_swap_q),
    .cal_valid    (g_panel[3].cal_valid_q),
    .cal_pair     (g_panel[3].cal_pair_q),
    .cal_data     (g_panel[3].cal_data_q),
    .host_valid   (g_panel[3].host_valid_q),
    .host_space   (g_panel[3].host_space_q),
    .host_addr    (g_panel[3].host_addr_q),
    .host_data    (g_panel[3].host_data_q),
    .stat_first   (panel_stat_first[3]),
    .stat_last    (panel_stat_last[3]),
    .stat_overrun (panel_stat_overrun[3]),
    .fe_data      (fe_data[31:24]),
    .fe_clk       (fe_clk[3]),
    .fe_latch     (fe_latch[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (panel_scan_out[2]),
    .scan_out     (panel_scan_out[3])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The chains are stitched by the flow, so the outputs are tied low here.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] unused_scan;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_scan = panel_scan_out[3];
  assign scan_out    = 8'd0;

endmodule
