// ============================================================================
// bcs_lane.sv : lane count, complex correction, backoff and saturate
// ============================================================================
// The lane count of every panel and of the latency monitor. It is a package
// constant, not a parameter of bcs_top, because the hardened panel must be
// instantiated without a parameter override.
package bcs_lane_pkg;
  localparam int LANES = 4;
endpackage

module bcs_lane (
  input  logic        clk,
  input  logic [15:0] weight,
  input  logic [23:0] correction,
  input  logic [3:0]  backoff,
  output logic [11:0] result
);

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  logic signed [7:0]  weight_i;
  logic signed [7:0]  weight_q;
  logic signed [11:0] correction_i;
  logic signed [11:0] correction_q;

  assign weight_i     = weight[15:8];
  assign weight_q     = weight[7:0];
  assign correction_i = correction[23:12];
  assign correction_q = correction[11:0];

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  // (-128) x (-2048) = 2^18 is the largest magnitude, so 20 bits hold every
  // product exactly.
  logic signed [19:0] product_ii;
  logic signed [19:0] product_qq;
  logic signed [19:0] product_iq;
  logic signed [19:0] product_qi;

  always_ff @(posedge clk) begin
    product_ii <= 20'(weight_i) * 20'(correction_i);
    product_qq <= 20'(weight_q) * 20'(correction_q);
    product_iq <= 20'(weight_i) * 20'(correction_q);
    product_qi <= 20'(weight_q) * 20'(correction_i);
  end

  // --------------------------------------------------------------------------
  // Complex sums
  // --------------------------------------------------------------------------
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= 21'(product_ii) - 21'(product_qq);
    sum_q <= 21'(product_iq) + 21'(product_qi);
  end

  // --------------------------------------------------------------------------
  // Backoff shift and round
  // --------------------------------------------------------------------------
  // floor((p + 2^(11+b)) / 2^(12+b)) is formed as floor((floor(p / 2^(11+b)) + 1) / 2),
  // which needs no adder wider than the shifted value.
  logic [4:0]         shift;
  logic signed [10:0] shifted_i;
  logic signed [10:0] shifted_q;
  logic signed [10:0] halfway_i;
  logic signed [10:0] halfway_q;
  logic signed [8:0]  rounded_i;
  logic signed [8:0]  rounded_q;

  assign shift     = 5'd11 + {1'b0, backoff};
  assign shifted_i = 11'(sum_i >>> shift);
  assign shifted_q = 11'(sum_q >>> shift);
  assign halfway_i = shifted_i + 11'sd1;
  assign halfway_q = shifted_q + 11'sd1;

  always_ff @(posedge clk) begin
    rounded_i <= 9'(halfway_i >>> 1);
    rounded_q <= 9'(halfway_q >>> 1);
  end

  // --------------------------------------------------------------------------
  // Saturate
  // --------------------------------------------------------------------------
  // Symmetric range [-31, +31]: the code -32 never leaves the lane, so every
  // weight word has a representable negation. A rounded value of -32 or
  // below gives -31 (6'h21).
  logic [5:0] saturated_i;
  logic [5:0] saturated_q;

  always_comb begin
    if (rounded_i > 9'sd31)
      saturated_i = 6'h1f;
    else if (rounded_i < -9'sd31)
      saturated_i = 6'h21;
    else
      saturated_i = rounded_i[5:0];
  end

  always_comb begin
    if (rounded_q > 9'sd31)
      saturated_q = 6'h1f;
    else if (rounded_q < -9'sd31)
      saturated_q = 6'h21;
    else
      saturated_q = rounded_q[5:0];
  end

  assign result = {saturated_i, saturated_q};

endmodule
