// ============================================================================
// bcs_panel_in.sv : panel input registers and panel registers
// ============================================================================
module bcs_panel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // panel ports
  input  logic        cmd_valid,
  input  logic [4:0]  cmd_beam,
  input  logic [3:0]  cmd_backoff,
  input  logic        cmd_sweep,
  input  logic        cmd_swap,
  input  logic        cal_valid,
  input  logic [5:0]  cal_pair,
  input  logic [47:0] cal_data,
  input  logic        host_valid,
  input  logic [1:0]  host_space,
  input  logic [9:0]  host_addr,
  input  logic [63:0] host_data,

  // lane domain
  input  logic        latch_armed,
  input  logic        lane_toggle,

  // command
  output logic        sweep_start,
  output logic [4:0]  beam,
  output logic [3:0]  backoff,
  output logic        active_set,
  output logic        frame_request,
  output logic        overrun,

  // refresh pair
  output logic        refresh_valid,
  output logic [5:0]  refresh_pair,
  output logic [47:0] refresh_data,

  // host write, held until the next one
  output logic        host_write,
  output logic [1:0]  host_write_space,
  output logic [9:0]  host_write_address,
  output logic [63:0] host_write_data,

  // panel registers
  output logic [63:0] chip_address,
  output logic [63:0] register_base,
  output logic [9:0]  latch_offset
);

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------
  // A sweep is accepted once the latch pulse of the previous frame has been
  // sent, that is while latch_armed is low and no frame request is waiting.
  logic sweep_request;
  logic sweep_accept;
  logic frame_deferred;
  logic lane_edge_next;

  assign sweep_request = rst_n & cmd_valid & cmd_sweep;
  assign sweep_accept  = sweep_request & ~frame_request & ~frame_deferred & ~latch_armed;

  // A request that would be set on a clk edge that is also a clk_lane edge is
  // set one core cycle later. The lane flops then never see the request change
  // on their own edge, so zero-delay simulation takes it at the same lane edge
  // as the timed silicon, the first one after edge 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start    <= 1'b0;
      frame_request  <= 1'b0;
      frame_deferred <= 1'b0;
      overrun        <= 1'b0;
      active_set     <= 1'b0;
    end else begin
      sweep_start    <= sweep_accept;
      frame_request  <= (sweep_accept & ~lane_edge_next) | frame_deferred | (frame_request & ~latch_armed);
      frame_deferred <= sweep_accept & lane_edge_next;
      overrun        <= sweep_request & ~sweep_accept;
      active_set     <= active_set ^ (cmd_valid & cmd_swap);
    end
  end

  // --------------------------------------------------------------------------
  // Lane phase
  // --------------------------------------------------------------------------
  // lane_toggle changes at every clk_lane edge and is seen here one clk edge
  // later. lane_phase is the number of clk edges since the last clk_lane edge.
  // Its reset value matches the top's divider phase at the release of rst_n,
  // and the first lane edge after the release corrects it in any case.
  logic       toggle_sampled;
  logic       toggle_previous;
  logic [1:0] lane_phase;

  always_ff @(posedge clk) begin
    toggle_sampled  <= lane_toggle;
    toggle_previous <= toggle_sampled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_phase <= 2'd2;
    else if (toggle_sampled != toggle_previous)
      lane_phase <= 2'd2;
    else
      lane_phase <= lane_phase + 2'd1;
  end

  assign lane_edge_next = (lane_phase == 2'd3);

  // Beam and backoff stay unchanged until the next accepted sweep.
  logic command_clock;

  bcs_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (sweep_accept),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    beam    <= cmd_beam;
    backoff <= cmd_backoff;
  end

  // --------------------------------------------------------------------------
  // Refresh pair
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      refresh_valid <= 1'b0;
    else
      refresh_valid <= cal_valid;
  end

  always_ff @(posedge clk) begin
    refresh_pair <= cal_pair;
    refresh_data <= cal_data;
  end

  // --------------------------------------------------------------------------
  // Host write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      host_write <= 1'b0;
    else
      host_write <= host_valid;
  end

  logic host_load;
  logic host_clock;

  assign host_load = rst_n & host_valid;

  bcs_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_load),
    .test_enable (scan_en),
    .gated_clk   (host_clock)
  );

  always_ff @(posedge host_clock) begin
    host_write_space   <= host_space;
    host_write_address <= host_addr;
    host_write_data    <= host_data;
  end

  // --------------------------------------------------------------------------
  // Panel registers
  // --------------------------------------------------------------------------
  // Words 0 to 4 of the panel window, one clock gate each. A gate also opens
  // in reset, so that every word takes its reset value.
  logic        register_write;
  logic [4:0]  register_load;
  logic [4:0]  register_clock;
  logic [31:0] chip_address_low;
  logic [31:0] chip_address_high;
  logic [31:0] register_base_low;
  logic [31:0] register_base_high;

  assign register_write = host_valid & (host_space == 2'd0);

  for (genvar r = 0; r < 5; r++) begin : g_register
    assign register_load[r] = ~rst_n | (register_write & (host_addr[3:0] == 4'(r)));

    bcs_clock_gate u_register_gate (
      .clk         (clk),
      .enable      (register_load[r]),
      .test_enable (scan_en),
      .gated_clk   (register_clock[r])
    );
  end

  always_ff @(posedge register_clock[0]) begin
    if (!rst_n)
      chip_address_low <= 32'h0302_0100;
    else
      chip_address_low <= host_data[31:0];
  end

  always_ff @(posedge register_clock[1]) begin
    if (!rst_n)
      chip_address_high <= 32'h0706_0504;
    else
      chip_address_high <= host_data[31:0];
  end

  always_ff @(posedge register_clock[2]) begin
    if (!rst_n)
      register_base_low <= 32'd0;
    else
      register_base_low <= host_data[31:0];
  end

  always_ff @(posedge register_clock[3]) begin
    if (!rst_n)
      register_base_high <= 32'd0;
    else
      register_base_high <= host_data[31:0];
  end

  always_ff @(posedge register_clock[4]) begin
    if (!rst_n)
      latch_offset <= 10'd240;
    else
      latch_offset <= host_data[9:0];
  end

  assign chip_address  = {chip_address_high, chip_address_low};
  assign register_base = {register_base_high, register_base_low};

endmodule
