// Deliberate test input: a register whose multiplexer is a cell that the ASAP7 Liberty lacks, must stop check_clock_gating with an error.
// ============================================================================
// own_clock_gating_unknown.v : register through an unknown cell type
// ============================================================================
module own_clock_gating_unknown (clk, load, data, value);
 input clk;
 input load;
 input data;
 output value;

 wire state;
 wire next_n;

 INVx1_ASAP7_75t_R u_state_inv (.A(value), .Y(state));
 MUX2x1_ASAP7_75t_R u_mux (.A(state), .B(data), .S(load), .Y(next_n));
 DFFHQNx1_ASAP7_75t_R u_value (.CLK(clk), .D(next_n), .QN(value));
endmodule
