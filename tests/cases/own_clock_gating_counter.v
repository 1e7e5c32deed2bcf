// Deliberate test input: a 6-bit counter without enable on a free clock, must pass check_clock_gating.
// ============================================================================
// own_clock_gating_counter.v : 6-bit counter with a ripple carry
// ============================================================================
module own_clock_gating_counter (clk, count);
 input clk;
 output [5:0] count;

 wire [5:0] state_n;
 wire [5:0] next;
 wire [5:2] carry;

 INVx1_ASAP7_75t_R u_count_inv_0 (.A(state_n[0]), .Y(count[0]));
 INVx1_ASAP7_75t_R u_count_inv_1 (.A(state_n[1]), .Y(count[1]));
 INVx1_ASAP7_75t_R u_count_inv_2 (.A(state_n[2]), .Y(count[2]));
 INVx1_ASAP7_75t_R u_count_inv_3 (.A(state_n[3]), .Y(count[3]));
 INVx1_ASAP7_75t_R u_count_inv_4 (.A(state_n[4]), .Y(count[4]));
 INVx1_ASAP7_75t_R u_count_inv_5 (.A(state_n[5]), .Y(count[5]));

 AND2x2_ASAP7_75t_R u_carry_2 (.A(count[0]), .B(count[1]), .Y(carry[2]));
 AND2x2_ASAP7_75t_R u_carry_3 (.A(carry[2]), .B(count[2]), .Y(carry[3]));
 AND2x2_ASAP7_75t_R u_carry_4 (.A(carry[3]), .B(count[3]), .Y(carry[4]));
 AND2x2_ASAP7_75t_R u_carry_5 (.A(carry[4]), .B(count[4]), .Y(carry[5]));

 INVx1_ASAP7_75t_R u_next_0 (.A(count[0]), .Y(next[0]));
 XOR2x2_ASAP7_75t_R u_next_1 (.A(count[1]), .B(count[0]), .Y(next[1]));
 XOR2x2_ASAP7_75t_R u_next_2 (.A(count[2]), .B(carry[2]), .Y(next[2]));
 XOR2x2_ASAP7_75t_R u_next_3 (.A(count[3]), .B(carry[3]), .Y(next[3]));
 XOR2x2_ASAP7_75t_R u_next_4 (.A(count[4]), .B(carry[4]), .Y(next[4]));
 XOR2x2_ASAP7_75t_R u_next_5 (.A(count[5]), .B(carry[5]), .Y(next[5]));

 DFFHQNx1_ASAP7_75t_R u_count_0 (.CLK(clk), .D(next[0]), .QN(state_n[0]));
 DFFHQNx1_ASAP7_75t_R u_count_1 (.CLK(clk), .D(next[1]), .QN(state_n[1]));
 DFFHQNx1_ASAP7_75t_R u_count_2 (.CLK(clk), .D(next[2]), .QN(state_n[2]));
 DFFHQNx1_ASAP7_75t_R u_count_3 (.CLK(clk), .D(next[3]), .QN(state_n[3]));
 DFFHQNx1_ASAP7_75t_R u_count_4 (.CLK(clk), .D(next[4]), .QN(state_n[4]));
 DFFHQNx1_ASAP7_75t_R u_count_5 (.CLK(clk), .D(next[5]), .QN(state_n[5]));
endmodule
