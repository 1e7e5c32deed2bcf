// ============================================================================
// bcs_regs.sv : register map and memory word assembly
// ============================================================================
module bcs_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  input  logic             scan_en,

  // request from the AXI slave
  input  logic             req,
  input  logic             req_write,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             ack,
  output logic             busy,
  output logic             error,
  output logic [31:0]      rdata,

  // control fields
  output logic             ctrl_run,
  output logic             ctrl_swap_req,
  output logic             ctrl_cal_en,
  output logic [4:0]       sched_len0,
  output logic [4:0]       sched_len1,
  output logic [9:0]       cal_t0,
  output logic [16:0]      cal_slope,

  // walker status
  input  logic             swap_taken,
  input  logic             running,
  input  logic             active_bank,
  input  logic             slot_error,
  input  logic [3:0]       position_symbol,
  input  logic [4:0]       position_slot,
  input  logic             position_bank,

  // refresh status
  input  logic             cal_set,
  input  logic             cal_busy,
  input  logic             cal_swap_pending,

  // panel status
  input  logic [3:0]       overrun,
  input  logic [3:0][7:0]  lat_last,
  input  logic [3:0][7:0]  lat_max,
  input  logic [3:0][7:0]  sweep_last,
  input  logic [3:0][7:0]  sweep_max,
  output logic [3:0]       lat_max_clear,
  output logic [3:0]       sweep_max_clear,

  // schedule bank write
  output logic             sched_write_valid,
  output logic             sched_write_bank,
  output logic [7:0]       sched_write_addr,
  output logic [63:0]      sched_write_data,
  input  logic             sched_write_done,

  // calibration library write
  output logic             lib_write_valid,
  output logic             lib_write_point,
  output logic [7:0]       lib_write_addr,
  output logic [63:0]      lib_write_data,
  input  logic             lib_write_done,

  // panel host write
  output logic             host_valid,
  output logic [1:0]       host_panel,
  output logic [1:0]       host_space,
  output logic [9:0]       host_addr,
  output logic [63:0]      host_data
);

  localparam logic [31:0] ID_VALUE          = 32'h4243_5301;
  localparam logic [31:0] CHIP_ADDR_LO_INIT = 32'h0302_0100;
  localparam logic [31:0] CHIP_ADDR_HI_INIT = 32'h0706_0504;
  localparam logic [9:0]  LATCH_OFFSET_INIT = 10'd240;
  localparam logic [9:0]  LATCH_OFFSET_MIN  = 10'd217;
  localparam logic [4:0]  SCHED_LEN_MAX     = 5'd18;

  localparam logic [1:0]  SPACE_REGISTER    = 2'd0;
  localparam logic [1:0]  SPACE_CODEBOOK    = 2'd1;
  localparam logic [1:0]  SPACE_CALSTORE    = 2'd2;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_EXECUTE,
    ST_WAIT_MEMORY,
    ST_WAIT_HOST,
    ST_SETTLE
  } state_t;

  state_t      state;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  logic        capture;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;
  logic        cap_write;
  logic [15:2] cap_addr;
  logic [31:0] cap_wdata;
  logic [3:0]  cap_wstrb;
  logic        capture_clock;
  logic        response_enable;
  logic        response_clock;

  assign capture         = req & ~busy & ~ack & (state == ST_IDLE);
  assign response_enable = finish | ~rst_n;

  bcs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    cap_write <= req_write;
    cap_addr  <= req_addr;
    cap_wdata <= req_wdata;
    cap_wstrb <= req_wstrb;
  end

  // ack stays high until the slave drops req
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack  <= 1'b0;
    end else begin
      if (capture)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;

      if (finish)
        ack <= 1'b1;
      else if (!req)
        ack <= 1'b0;
    end
  end

  // response
  bcs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n) begin
      error <= 1'b0;
      rdata <= 32'd0;
    end else begin
      error <= finish_error;
      rdata <= finish_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic        is_top;
  logic        is_panel_reg;
  logic        is_sched;
  logic        is_library;
  logic        is_store;
  logic        is_codebook;
  logic        is_memory;
  logic [5:0]  top_index;
  logic [1:0]  reg_panel;
  logic [3:0]  panel_index;
  logic [1:0]  mem_panel;
  logic [3:0]  window;
  logic [9:0]  word_addr;
  logic        high_half;
  logic [31:0] byte_mask;

  assign is_top       = cap_addr[15:8] == 8'h00;
  assign is_panel_reg = cap_addr[15:8] == 8'h01;
  assign is_sched     = cap_addr[15:12] == 4'h1;
  assign is_library   = cap_addr[15:12] == 4'h2;
  assign is_store     = cap_addr[15:13] == 3'b010;
  assign is_codebook  = cap_addr[15];
  assign is_memory    = is_sched | is_library | is_store | is_codebook;

  assign top_index    = cap_addr[7:2];
  assign reg_panel    = cap_addr[7:6];
  assign panel_index  = cap_addr[5:2];
  assign mem_panel    = is_codebook ? cap_addr[14:13] : cap_addr[12:11];
  assign high_half    = cap_addr[2];

  always_comb begin
    if (is_codebook) begin
      window    = {2'b10, cap_addr[14:13]};
      word_addr = cap_addr[12:3];
    end else if (is_store) begin
      window    = {2'b01, cap_addr[12:11]};
      word_addr = {2'b00, cap_addr[10:3]};
    end else begin
      window    = {2'b00, cap_addr[13], cap_addr[11]};
      word_addr = {2'b00, cap_addr[10:3]};
    end
  end

  assign byte_mask = {{8{cap_wstrb[3]}}, {8{cap_wstrb[2]}}, {8{cap_wstrb[1]}}, {8{cap_wstrb[0]}}};

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  logic             slot_error_flag;
  logic [3:0]       overrun_flag;
  logic [3:0][31:0] chip_addr_lo;
  logic [3:0][31:0] chip_addr_hi;
  logic [3:0][31:0] reg_base_lo;
  logic [3:0][31:0] reg_base_hi;
  logic [3:0][9:0]  latch_offset;

  logic        reg_hit;
  logic [31:0] reg_value;
  logic [1:0]  stat_panel;

  assign stat_panel = top_index[3:2];

  always_comb begin
    reg_hit   = 1'b0;
    reg_value = 32'd0;
    if (is_top) begin
      reg_hit = 1'b1;
      case (top_index)
        6'd0: reg_value = ID_VALUE;
        6'd1: reg_value = {29'd0, ctrl_cal_en, ctrl_swap_req, ctrl_run};
        6'd2: reg_value = {20'd0, overrun_flag, 1'b0, cal_swap_pending, cal_busy, cal_set,
                           slot_error_flag, ctrl_swap_req, active_bank, running};
        6'd3: reg_value = {19'd0, sched_len1, 3'd0, sched_len0};
        6'd4: reg_value = {22'd0, cal_t0};
        6'd5: reg_value = {15'd0, cal_slope};
        6'd6: reg_value = {15'd0, position_bank, 3'd0, position_slot, 4'd0, position_symbol};
        6'd16, 6'd20, 6'd24, 6'd28: reg_value = {24'd0, lat_last[stat_panel]};
        6'd17, 6'd21, 6'd25, 6'd29: reg_value = {24'd0, lat_max[stat_panel]};
        6'd18, 6'd22, 6'd26, 6'd30: reg_value = {24'd0, sweep_last[stat_panel]};
        6'd19, 6'd23, 6'd27, 6'd31: reg_value = {24'd0, sweep_max[stat_panel]};
        default: reg_hit = 1'b0;
      endcase
    end else if (is_panel_reg) begin
      reg_hit = 1'b1;
      case (panel_index)
        4'd0:    reg_value = chip_addr_lo[reg_panel];
        4'd1:    reg_value = chip_addr_hi[reg_panel];
        4'd2:    reg_value = reg_base_lo[reg_panel];
        4'd3:    reg_value = reg_base_hi[reg_panel];
        4'd4:    reg_value = {22'd0, latch_offset[reg_panel]};
        default: reg_hit = 1'b0;
      endcase
    end
  end

  // write data merged under the byte strobes
  logic [31:0] merged;
  logic [4:0]  new_len0;
  logic [4:0]  new_len1;
  logic        len_ok;
  logic        offset_ok;

  assign merged    = (reg_value & ~byte_mask) | (cap_wdata & byte_mask);
  assign new_len0  = merged[4:0];
  assign new_len1  = merged[12:8];
  assign len_ok    = (new_len0 != 5'd0) && (new_len0 <= SCHED_LEN_MAX) &&
                     (new_len1 != 5'd0) && (new_len1 <= SCHED_LEN_MAX);
  assign offset_ok = merged[9:0] >= LATCH_OFFSET_MIN;

  // --------------------------------------------------------------------------
  // Memory word checks
  // --------------------------------------------------------------------------
  logic             held_valid;
  logic [3:0]       held_window;
  logic [9:0]       held_word;
  logic [31:0]      held_data;
  logic             sequence_valid;
  logic [1:0]       sequence_panel;
  logic [5:0]       sequence_row;
  logic [1:0]       sequence_next;

  logic             store_refused;
  logic             strobe_full;
  logic             held_match;
  logic             row_order_ok;
  logic             commit_ok;

  assign store_refused = is_store & (ctrl_cal_en | cal_busy);
  assign strobe_full   = cap_wstrb == 4'hF;
  assign held_match    = held_valid & (held_window == window) & (held_word == word_addr);
  assign row_order_ok  = (word_addr[1:0] == 2'd0) |
                         (sequence_valid & (sequence_panel == mem_panel) &
                          (sequence_row == word_addr[7:2]) & (sequence_next == word_addr[1:0]));
  assign commit_ok     = strobe_full & high_half & held_match & ~store_refused;

  // --------------------------------------------------------------------------
  // Request decisions
  // --------------------------------------------------------------------------
  // execute is held low in reset, because the registers without a reset
  // must hold through it.
  logic        execute;
  logic        top_write;
  logic        panel_access;
  logic        panel_write;
  logic        word_commit;
  logic        sched_commit;
  logic        library_commit;
  logic        host_commit;
  logic        host_load;
  logic        result_error;
  logic [31:0] result_rdata;

  assign execute        = (state == ST_EXECUTE) & rst_n;
  assign top_write      = execute & cap_write & is_top;
  assign panel_access   = execute & cap_write & ~is_top & is_panel_reg;
  assign panel_write    = panel_access & reg_hit & ((panel_index != 4'd4) | offset_ok);
  assign word_commit    = execute & cap_write & ~is_top & ~is_panel_reg & is_memory & commit_ok;
  assign sched_commit   = word_commit & is_sched;
  assign library_commit = word_commit & ~is_sched & is_library;
  assign host_commit    = word_commit & ~is_sched & ~is_library & (~is_store | row_order_ok);
  assign host_load      = panel_write | host_commit;

  always_comb begin
    result_error = 1'b0;
    result_rdata = 32'd0;
    if (!cap_write) begin
      result_error = ~reg_hit;
      result_rdata = reg_hit ? reg_value : 32'd0;
    end else if (is_top) begin
      result_error = ~reg_hit | ((top_index == 6'd3) & ~len_ok);
    end else if (is_panel_reg) begin
      result_error = ~reg_hit | ((panel_index == 4'd4) & ~offset_ok);
    end else if (is_memory) begin
      if (commit_ok)
        result_error = is_store & ~row_order_ok;
      else
        result_error = store_refused | ~strobe_full | high_half;
    end else begin
      result_error = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request sequence
  // --------------------------------------------------------------------------
  logic [2:0]  host_gap;
  logic [1:0]  settle_count;
  logic        slot_error_clear;
  logic [3:0]  overrun_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= ST_IDLE;
      ctrl_run          <= 1'b0;
      ctrl_swap_req     <= 1'b0;
      ctrl_cal_en       <= 1'b0;
      sched_write_valid <= 1'b0;
      lib_write_valid   <= 1'b0;
      host_valid        <= 1'b0;
      host_gap          <= 3'd0;
      settle_count      <= 2'd0;
      finish            <= 1'b0;
      slot_error_clear  <= 1'b0;
      overrun_clear     <= 4'd0;
      lat_max_clear     <= 4'd0;
      sweep_max_clear   <= 4'd0;
    end else begin
      finish           <= 1'b0;
      host_valid       <= 1'b0;
      slot_error_clear <= 1'b0;
      overrun_clear    <= 4'd0;
      lat_max_clear    <= 4'd0;
      sweep_max_clear  <= 4'd0;

      if (host_gap != 3'd0)
        host_gap <= host_gap - 3'd1;

      if (swap_taken)
        ctrl_swap_req <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (capture)
            state <= ST_EXECUTE;
        end

        ST_EXECUTE: begin
          state  <= ST_IDLE;
          finish <= 1'b1;

          // CTRL and clear pulses
          if (top_write) begin
            case (top_index)
              6'd1: begin
                ctrl_run      <= merged[0];
                ctrl_swap_req <= merged[1];
                ctrl_cal_en   <= merged[2];
              end
              6'd2: begin
                slot_error_clear <= cap_wdata[3] & cap_wstrb[0];
                overrun_clear    <= cap_wdata[11:8] & {4{cap_wstrb[1]}};
              end
              6'd17, 6'd21, 6'd25, 6'd29: lat_max_clear[stat_panel] <= 1'b1;
              6'd19, 6'd23, 6'd27, 6'd31: sweep_max_clear[stat_panel] <= 1'b1;
              default: begin
              end
            endcase
          end

          // writes that wait for a memory or a panel
          if (sched_commit) begin
            sched_write_valid <= 1'b1;
            finish            <= 1'b0;
            state             <= ST_WAIT_MEMORY;
          end

          if (library_commit) begin
            lib_write_valid <= 1'b1;
            finish          <= 1'b0;
            state           <= ST_WAIT_MEMORY;
          end

          if (host_load) begin
            finish <= 1'b0;
            state  <= ST_WAIT_HOST;
          end
        end

        ST_WAIT_MEMORY: begin
          if (sched_write_done)
            sched_write_valid <= 1'b0;
          if (lib_write_done)
            lib_write_valid <= 1'b0;
          if (sched_write_done || lib_write_done) begin
            finish <= 1'b1;
            state  <= ST_IDLE;
          end
        end

        // host writes are spaced 8 cycles apart, and the response waits until
        // the write has passed the register beside the panel
        ST_WAIT_HOST: begin
          if (host_gap == 3'd0) begin
            host_valid   <= 1'b1;
            host_gap     <= 3'd7;
            settle_count <= 2'd1;
            state        <= ST_SETTLE;
          end
        end

        default: begin
          if (settle_count == 2'd0) begin
            finish <= 1'b1;
            state  <= ST_IDLE;
          end else begin
            settle_count <= settle_count - 2'd1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response of the executed request
  // --------------------------------------------------------------------------
  logic result_enable;
  logic result_clock;

  assign result_enable = execute | ~rst_n;

  bcs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (!rst_n) begin
      finish_error <= 1'b0;
      finish_rdata <= 32'd0;
    end else begin
      finish_error <= result_error;
      finish_rdata <= result_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------
  logic length_enable;
  logic length_clock;
  logic t0_enable;
  logic t0_clock;
  logic slope_enable;
  logic slope_clock;

  assign length_enable = (top_write & (top_index == 6'd3) & len_ok) | ~rst_n;
  assign t0_enable     = (top_write & (top_index == 6'd4)) | ~rst_n;
  assign slope_enable  = (top_write & (top_index == 6'd5)) | ~rst_n;

  // SCHED_LEN
  bcs_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_enable),
    .test_enable (scan_en),
    .gated_clk   (length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (!rst_n) begin
      sched_len0 <= 5'd1;
      sched_len1 <= 5'd1;
    end else begin
      sched_len0 <= new_len0;
      sched_len1 <= new_len1;
    end
  end

  // CAL_T0
  bcs_clock_gate u_t0_gate (
    .clk         (clk),
    .enable      (t0_enable),
    .test_enable (scan_en),
    .gated_clk   (t0_clock)
  );

  always_ff @(posedge t0_clock) begin
    if (!rst_n)
      cal_t0 <= 10'd0;
    else
      cal_t0 <= merged[9:0];
  end

  // CAL_SLOPE
  bcs_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_enable),
    .test_enable (scan_en),
    .gated_clk   (slope_clock)
  );

  always_ff @(posedge slope_clock) begin
    if (!rst_n)
      cal_slope <= 17'd0;
    else
      cal_slope <= merged[16:0];
  end

  // --------------------------------------------------------------------------
  // Panel register copies
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_panel
    logic [31:0] chip_addr_lo_q;
    logic [31:0] chip_addr_hi_q;
    logic [31:0] reg_base_lo_q;
    logic [31:0] reg_base_hi_q;
    logic [9:0]  latch_offset_q;
    logic        panel_selected;
    logic [4:0]  field_enable;
    logic        chip_addr_lo_clock;
    logic        chip_addr_hi_clock;
    logic        reg_base_lo_clock;
    logic        reg_base_hi_clock;
    logic        latch_offset_clock;

    assign chip_addr_lo[p] = chip_addr_lo_q;
    assign chip_addr_hi[p] = chip_addr_hi_q;
    assign reg_base_lo[p]  = reg_base_lo_q;
    assign reg_base_hi[p]  = reg_base_hi_q;
    assign latch_offset[p] = latch_offset_q;

    assign panel_selected  = panel_access & (reg_panel == p);
    assign field_enable[0] = (panel_selected & (panel_index == 4'd0)) | ~rst_n;
    assign field_enable[1] = (panel_selected & (panel_index == 4'd1)) | ~rst_n;
    assign field_enable[2] = (panel_selected & (panel_index == 4'd2)) | ~rst_n;
    assign field_enable[3] = (panel_selected & (panel_index == 4'd3)) | ~rst_n;
    assign field_enable[4] = (panel_selected & (panel_index == 4'd4) & offset_ok) | ~rst_n;

    bcs_clock_gate u_chip_addr_lo_gate (
      .clk         (clk),
      .enable      (field_enable[0]),
      .test_enable (scan_en),
      .gated_clk   (chip_addr_lo_clock)
    );

    bcs_clock_gate u_chip_addr_hi_gate (
      .clk         (clk),
      .enable      (field_enable[1]),
      .test_enable (scan_en),
      .gated_clk   (chip_addr_hi_clock)
    );

    bcs_clock_gate u_reg_base_lo_gate (
      .clk         (clk),
      .enable      (field_enable[2]),
      .test_enable (scan_en),
      .gated_clk   (reg_base_lo_clock)
    );

    bcs_clock_gate u_reg_base_hi_gate (
      .clk         (clk),
      .enable      (field_enable[3]),
      .test_enable (scan_en),
      .gated_clk   (reg_base_hi_clock)
    );

    bcs_clock_gate u_latch_offset_gate (
      .clk         (clk),
      .enable      (field_enable[4]),
      .test_enable (scan_en),
      .gated_clk   (latch_offset_clock)
    );

    always_ff @(posedge chip_addr_lo_clock) begin
      if (!rst_n)
        chip_addr_lo_q <= CHIP_ADDR_LO_INIT;
      else
        chip_addr_lo_q <= merged;
    end

    always_ff @(posedge chip_addr_hi_clock) begin
      if (!rst_n)
        chip_addr_hi_q <= CHIP_ADDR_HI_INIT;
      else
        chip_addr_hi_q <= merged;
    end

    always_ff @(posedge reg_base_lo_clock) begin
      if (!rst_n)
        reg_base_lo_q <= 32'd0;
      else
        reg_base_lo_q <= merged;
    end

    always_ff @(posedge reg_base_hi_clock) begin
      if (!rst_n)
        reg_base_hi_q <= 32'd0;
      else
        reg_base_hi_q <= merged;
    end

    always_ff @(posedge latch_offset_clock) begin
      if (!rst_n)
        latch_offset_q <= LATCH_OFFSET_INIT;
      else
        latch_offset_q <= merged[9:0];
    end
  end

  // --------------------------------------------------------------------------
  // Memory and panel write payloads
  // --------------------------------------------------------------------------
  logic sched_clock;
  logic library_clock;
  logic host_clock;

  // schedule word
  bcs_clock_gate u_sched_gate (
    .clk         (clk),
    .enable      (sched_commit),
    .test_enable (scan_en),
    .gated_clk   (sched_clock)
  );

  always_ff @(posedge sched_clock) begin
    sched_write_bank <= cap_addr[11];
    sched_write_addr <= word_addr[7:0];
    sched_write_data <= {cap_wdata, held_data};
  end

  // library word
  bcs_clock_gate u_library_gate (
    .clk         (clk),
    .enable      (library_commit),
    .test_enable (scan_en),
    .gated_clk   (library_clock)
  );

  always_ff @(posedge library_clock) begin
    lib_write_point <= cap_addr[11];
    lib_write_addr  <= word_addr[7:0];
    lib_write_data  <= {cap_wdata, held_data};
  end

  // panel register, codebook or calibration store write
  bcs_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_load),
    .test_enable (scan_en),
    .gated_clk   (host_clock)
  );

  always_ff @(posedge host_clock) begin
    if (is_panel_reg) begin
      host_panel <= reg_panel;
      host_space <= SPACE_REGISTER;
      host_addr  <= {6'd0, panel_index};
      host_data  <= {32'd0, (panel_index == 4'd4) ? {22'd0, merged[9:0]} : merged};
    end else begin
      host_panel <= mem_panel;
      host_space <= is_store ? SPACE_CALSTORE : SPACE_CODEBOOK;
      host_addr  <= word_addr;
      host_data  <= {cap_wdata, held_data};
    end
  end

  // --------------------------------------------------------------------------
  // Held half and calibration row sequence
  // --------------------------------------------------------------------------
  logic memory_write;
  logic held_load;
  logic held_clock;
  logic sequence_load;
  logic sequence_clock;

  assign memory_write  = (state == ST_EXECUTE) & cap_write & is_memory;
  assign held_load     = memory_write & ~high_half;
  assign sequence_load = memory_write & commit_ok & is_store;

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      held_valid     <= 1'b0;
      sequence_valid <= 1'b0;
    end else if (memory_write) begin
      held_valid <= ~store_refused & strobe_full & ~high_half;

      if (store_refused)
        sequence_valid <= 1'b0;
      else if (commit_ok && is_store && !row_order_ok)
        sequence_valid <= 1'b0;
      else if (commit_ok && is_store)
        sequence_valid <= word_addr[1:0] != 2'd3;
    end
  end

  // held half
  bcs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_window <= window;
    held_word   <= word_addr;
    held_data   <= cap_wdata;
  end

  // next word of the row
  bcs_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .gated_clk   (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    sequence_panel <= mem_panel;
    sequence_row   <= word_addr[7:2];
    sequence_next  <= word_addr[1:0] + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_error_flag <= 1'b0;
      overrun_flag    <= 4'd0;
    end else begin
      slot_error_flag <= (slot_error_flag & ~slot_error_clear) | slot_error;
      overrun_flag    <= (overrun_flag & ~overrun_clear) | overrun;
    end
  end

endmodule
