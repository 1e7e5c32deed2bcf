// Deliberate test input: a 4-bit register loading through an enable multiplexer on a free clock, must pass check_clock_gating.
// ============================================================================
// own_clock_gating_narrow.v : 4-bit enable group on a free clock
// ============================================================================
module own_clock_gating_narrow (clk, load, data, value);
 input clk;
 input load;
 input [3:0] data;
 output [3:0] value;

 wire load_n;
 wire [3:0] data_n;
 wire [3:0] state;
 wire [3:0] next_n;

 INVx1_ASAP7_75t_R u_load_inv (.A(load), .Y(load_n));

 INVx1_ASAP7_75t_R u_data_inv_0 (.A(data[0]), .Y(data_n[0]));
 INVx1_ASAP7_75t_R u_state_inv_0 (.A(value[0]), .Y(state[0]));
 AO22x1_ASAP7_75t_R u_mux_0 (.A1(load), .A2(data_n[0]), .B1(load_n), .B2(state[0]), .Y(next_n[0]));
 DFFHQNx1_ASAP7_75t_R u_value_0 (.CLK(clk), .D(next_n[0]), .QN(value[0]));

 INVx1_ASAP7_75t_R u_data_inv_1 (.A(data[1]), .Y(data_n[1]));
 INVx1_ASAP7_75t_R u_state_inv_1 (.A(value[1]), .Y(state[1]));
 AO22x1_ASAP7_75t_R u_mux_1 (.A1(load), .A2(data_n[1]), .B1(load_n), .B2(state[1]), .Y(next_n[1]));
 DFFHQNx1_ASAP7_75t_R u_value_1 (.CLK(clk), .D(next_n[1]), .QN(value[1]));

 INVx1_ASAP7_75t_R u_data_inv_2 (.A(data[2]), .Y(data_n[2]));
 INVx1_ASAP7_75t_R u_state_inv_2 (.A(value[2]), .Y(state[2]));
 AO22x1_ASAP7_75t_R u_mux_2 (.A1(load), .A2(data_n[2]), .B1(load_n), .B2(state[2]), .Y(next_n[2]));
 DFFHQNx1_ASAP7_75t_R u_value_2 (.CLK(clk), .D(next_n[2]), .QN(value[2]));

 INVx1_ASAP7_75t_R u_data_inv_3 (.A(data[3]), .Y(data_n[3]));
 INVx1_ASAP7_75t_R u_state_inv_3 (.A(value[3]), .Y(state[3]));
 AO22x1_ASAP7_75t_R u_mux_3 (.A1(load), .A2(data_n[3]), .B1(load_n), .B2(state[3]), .Y(next_n[3]));
 DFFHQNx1_ASAP7_75t_R u_value_3 (.CLK(clk), .D(next_n[3]), .QN(value[3]));
endmodule
