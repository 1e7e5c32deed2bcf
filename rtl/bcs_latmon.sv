// ============================================================================
// bcs_latmon.sv : per-panel latency and sweep length monitor
// ============================================================================
module bcs_latmon (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            strobe_q,
  input  logic [3:0]      first_q,
  input  logic [3:0]      last_q,
  input  logic [3:0]      lat_max_clear,
  input  logic [3:0]      sweep_max_clear,

  output logic [3:0][7:0] lat_last,
  output logic [3:0][7:0] lat_max,
  output logic [3:0][7:0] sweep_last,
  output logic [3:0][7:0] sweep_max
);

  // A panel loads stat_first at the edge at which its last serializer gets
  // its first word, and stat_last at the edge of its last weight write. The
  // first write comes ceil(8 / LANES) - 1 edges before stat_first, so the
  // sweep length is last - first + ceil(8 / LANES), 32 at LANES = 4.
  localparam int         LANES       = bcs_lane_pkg::LANES;
  localparam logic [7:0] WRITE_STEPS = 8'((8 + LANES - 1) / LANES);

  // --------------------------------------------------------------------------
  // Edge counter
  // --------------------------------------------------------------------------
  // strobe_q is high in cycle 1, so the counter holds n in cycle n from
  // cycle 2 on. A pulse of the panel loaded at edge n passes the return
  // register and is seen here in cycle n + 1.
  logic [7:0] count;
  logic [7:0] pulse_edge;
  logic       count_enable;
  logic       count_clock;

  assign count_enable = strobe_q | (count != 8'hFF) | ~rst_n;

  bcs_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n)
      count <= 8'hFF;
    else if (strobe_q)
      count <= 8'd2;
    else
      count <= count + 8'd1;
  end

  assign pulse_edge = count - 8'd1;

  // --------------------------------------------------------------------------
  // Per-panel records
  // --------------------------------------------------------------------------
  logic [3:0][7:0] first_edge;
  logic [3:0][7:0] sweep_length;

  always_comb begin
    for (int p = 0; p < 4; p++)
      sweep_length[p] = pulse_edge - first_edge[p] + WRITE_STEPS;
  end

  for (genvar p = 0; p < 4; p++) begin : g_panel
    logic [7:0] first_edge_q;
    logic [7:0] lat_last_q;
    logic [7:0] lat_max_q;
    logic [7:0] sweep_last_q;
    logic [7:0] sweep_max_q;
    logic       first_enable;
    logic       first_clock;
    logic       lat_max_enable;
    logic       lat_max_clock;
    logic       last_enable;
    logic       last_clock;
    logic       sweep_max_enable;
    logic       sweep_max_clock;

    assign first_edge[p] = first_edge_q;
    assign lat_last[p]   = lat_last_q;
    assign lat_max[p]    = lat_max_q;
    assign sweep_last[p] = sweep_last_q;
    assign sweep_max[p]  = sweep_max_q;

    assign first_enable     = first_q[p] | ~rst_n;
    assign lat_max_enable   = lat_max_clear[p] | (first_q[p] & (pulse_edge > lat_max_q)) | ~rst_n;
    assign last_enable      = last_q[p] | ~rst_n;
    assign sweep_max_enable = sweep_max_clear[p] | (last_q[p] & (sweep_length[p] > sweep_max_q)) | ~rst_n;

    // first weight
    bcs_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_enable),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    always_ff @(posedge first_clock) begin
      if (!rst_n) begin
        first_edge_q <= 8'd0;
        lat_last_q   <= 8'd0;
      end else begin
        first_edge_q <= pulse_edge;
        lat_last_q   <= pulse_edge;
      end
    end

    // largest latency
    bcs_clock_gate u_lat_max_gate (
      .clk         (clk),
      .enable      (lat_max_enable),
      .test_enable (scan_en),
      .gated_clk   (lat_max_clock)
    );

    always_ff @(posedge lat_max_clock) begin
      if (!rst_n)
        lat_max_q <= 8'd0;
      else if (lat_max_clear[p])
        lat_max_q <= first_q[p] ? pulse_edge : 8'd0;
      else
        lat_max_q <= pulse_edge;
    end

    // last weight
    bcs_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (last_enable),
      .test_enable (scan_en),
      .gated_clk   (last_clock)
    );

    always_ff @(posedge last_clock) begin
      if (!rst_n)
        sweep_last_q <= 8'd0;
      else
        sweep_last_q <= sweep_length[p];
    end

    // largest sweep length
    bcs_clock_gate u_sweep_max_gate (
      .clk         (clk),
      .enable      (sweep_max_enable),
      .test_enable (scan_en),
      .gated_clk   (sweep_max_clock)
    );

    always_ff @(posedge sweep_max_clock) begin
      if (!rst_n)
        sweep_max_q <= 8'd0;
      else if (sweep_max_clear[p])
        sweep_max_q <= last_q[p] ? sweep_length[p] : 8'd0;
      else
        sweep_max_q <= sweep_length[p];
    end
  end

endmodule
