// ============================================================================
// bcs_latmon.sv : per-panel latency and sweep length monitor
// ============================================================================
module bcs_latmon (
  input  logic            clk,
  input  logic            rst_n,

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

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 8'hFF;
    else if (strobe_q)
      count <= 8'd2;
    else if (count != 8'hFF)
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_edge <= '0;
      lat_last   <= '0;
      lat_max    <= '0;
      sweep_last <= '0;
      sweep_max  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (first_q[p]) begin
          first_edge[p] <= pulse_edge;
          lat_last[p]   <= pulse_edge;
        end

        if (lat_max_clear[p])
          lat_max[p] <= first_q[p] ? pulse_edge : 8'd0;
        else if (first_q[p] && pulse_edge > lat_max[p])
          lat_max[p] <= pulse_edge;

        if (last_q[p])
          sweep_last[p] <= sweep_length[p];

        if (sweep_max_clear[p])
          sweep_max[p] <= last_q[p] ? sweep_length[p] : 8'd0;
        else if (last_q[p] && sweep_length[p] > sweep_max[p])
          sweep_max[p] <= sweep_length[p];
      end
    end
  end

endmodule
