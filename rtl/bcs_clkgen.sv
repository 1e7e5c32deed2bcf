// ============================================================================
// bcs_clkgen.sv : lane clock divider and reset synchronizers
// ============================================================================
module bcs_clkgen (
  input  logic clk,
  input  logic s_axi_aclk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic test_mode,

  output logic clk_lane,
  output logic core_release_n,
  output logic core_rst_n,
  output logic core_ready,
  output logic axi_rst_n
);

  // --------------------------------------------------------------------------
  // Core reset synchronizer and stretch
  // --------------------------------------------------------------------------
  logic       core_sync_q;
  logic       core_sync_n;
  logic [3:0] release_count;

  bcs_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_q)
  );

  assign core_sync_n = test_mode ? rst_n : core_sync_q;

  // The stretch count stays on the free-running clock, because it forms the
  // core reset that the clock gate enables depend on.
  always_ff @(posedge clk) begin
    if (!core_sync_n)
      release_count <= 4'd0;
    else if (release_count != 4'd15)
      release_count <= release_count + 4'd1;
  end

  // core_release_n rises 16 cycles after the synchronized release, and
  // core_rst_n and the reset registers beside the panels follow one cycle
  // later, 18 cycles after the first edge that samples rst_n high
  always_ff @(posedge clk) begin
    core_release_n <= core_sync_n & (release_count == 4'd15);
    core_rst_n     <= core_release_n;
  end

  // The AXI slave looks two cycles ahead, so that it stops accepting
  // transfers before the core reset asserts at either phase of s_axi_aclk.
  assign core_ready = core_sync_n & core_release_n & core_rst_n;

  // --------------------------------------------------------------------------
  // Lane clock divider
  // --------------------------------------------------------------------------
  // The divider runs through reset so that the lane domain sees reset. It is
  // set to phase 0 on the first cycle after the synchronized release, which
  // also makes it known in four-state simulation.
  logic release_seen;
  logic release_pulse;
  logic lane_count_high;
  logic lane_divided;

  always_ff @(posedge clk) begin
    release_seen <= core_sync_n;
  end

  assign release_pulse = core_sync_n & ~release_seen;

  bcs_clock_divider u_lane_div (
    .clk       (clk),
    .phase_set (release_pulse),
    .divided   (lane_count_high)
  );

  bcs_clock_buf u_lane_buf (
    .clk_in  (lane_count_high),
    .clk_out (lane_divided)
  );

  bcs_clock_mux u_lane_mux (
    .clk0    (lane_divided),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_lane)
  );

  // --------------------------------------------------------------------------
  // AXI reset synchronizer
  // --------------------------------------------------------------------------
  logic axi_sync_q;

  bcs_sync u_axi_sync (
    .clk (s_axi_aclk),
    .d   (s_axi_aresetn),
    .q   (axi_sync_q)
  );

  assign axi_rst_n = test_mode ? s_axi_aresetn : axi_sync_q;

endmodule
