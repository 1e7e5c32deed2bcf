// Deliberate test input: a 5-bit register with a synchronous reset beside its enable multiplexer on a free clock, must fail check_clock_gating.
// ============================================================================
// own_clock_gating_reset.v : 5-bit enable group with synchronous reset
// ============================================================================
module own_clock_gating_reset (clk, reset, load, data, value);
 input clk;
 input reset;
 input load;
 input [4:0] data;
 output [4:0] value;

 wire load_n;
 wire [4:0] data_n;
 wire [4:0] state;
 wire [4:0] held_n;
 wire [4:0] next_n;

 INVx1_ASAP7_75t_R u_load_inv (.A(load), .Y(load_n));

 INVx1_ASAP7_75t_R u_data_inv_0 (.A(data[0]), .Y(data_n[0]));
 INVx1_ASAP7_75t_R u_state_inv_0 (.A(value[0]), .Y(state[0]));
 AO22x1_ASAP7_75t_R u_mux_0 (.A1(load), .A2(data_n[0]), .B1(load_n), .B2(state[0]), .Y(held_n[0]));
 OR2x2_ASAP7_75t_R u_reset_0 (.A(reset), .B(held_n[0]), .Y(next_n[0]));
 DFFHQNx1_ASAP7_75t_R u_value_0 (.CLK(clk), .D(next_n[0]), .QN(value[0]));

 INVx1_ASAP7_75t_R u_data_inv_1 (.A(data[1]), .Y(data_n[1]));
 INVx1_ASAP7_75t_R u_state_inv_1 (.A(value[1]), .Y(state[1]));
 AO22x1_ASAP7_75t_R u_mux_1 (.A1(load), .A2(data_n[1]), .B1(load_n), .B2(state[1]), .Y(held_n[1]));
 OR2x2_ASAP7_75t_R u_reset_1 (.A(reset), .B(held_n[1]), .Y(next_n[1]));
 DFFHQNx1_ASAP7_75t_R u_value_1 (.CLK(clk), .D(next_n[1]), .QN(value[1]));

 INVx1_ASAP7_75t_R u_data_inv_2 (.A(data[2]), .Y(data_n[2]));
 INVx1_ASAP7_75t_R u_state_inv_2 (.A(value[2]), .Y(state[2]));
 AO22x1_ASAP7_75t_R u_mux_2 (.A1(load), .A2(data_n[2]), .B1(load_n), .B2(state[2]), .Y(held_n[2]));
 OR2x2_ASAP7_75t_R u_reset_2 (.A(reset), .B(held_n[2]), .Y(next_n[2]));
 DFFHQNx1_ASAP7_75t_R u_value_2 (.CLK(clk), .D(next_n[2]), .QN(value[2]));

 INVx1_ASAP7_75t_R u_data_inv_3 (.A(data[3]), .Y(data_n[3]));
 INVx1_ASAP7_75t_R u_state_inv_3 (.A(value[3]), .Y(state[3]));
 AO22x1_ASAP7_75t_R u_mux_3 (.A1(load), .A2(data_n[3]), .B1(load_n), .B2(state[3]), .Y(held_n[3]));
 OR2x2_ASAP7_75t_R u_reset_3 (.A(reset), .B(held_n[3]), .Y(next_n[3]));
 DFFHQNx1_ASAP7_75t_R u_value_3 (.CLK(clk), .D(next_n[3]), .QN(value[3]));

 INVx1_ASAP7_75t_R u_data_inv_4 (.A(data[4]), .Y(data_n[4]));
 INVx1_ASAP7_75t_R u_state_inv_4 (.A(value[4]), .Y(state[4]));
 AO22x1_ASAP7_75t_R u_mux_4 (.A1(load), .A2(data_n[4]), .B1(load_n), .B2(state[4]), .Y(held_n[4]));
 OR2x2_ASAP7_75t_R u_reset_4 (.A(reset), .B(held_n[4]), .Y(next_n[4]));
 DFFHQNx1_ASAP7_75t_R u_value_4 (.CLK(clk), .D(next_n[4]), .QN(value[4]));
endmodule
