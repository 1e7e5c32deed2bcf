// Deliberate test input: the 4-bit register of own_clock_gating_enable.v behind an ICG, must pass check_clock_gating.
// ============================================================================
// own_clock_gating_gated.v : 4-bit register behind a clock gate
// ============================================================================
module own_clock_gating_gated (clk, load, data, value);
 input clk;
 input load;
 input [3:0] data;
 output [3:0] value;

 wire test_enable;
 wire clock_gated;
 wire clock_buffered;
 wire [3:0] data_n;

 TIELOx1_ASAP7_75t_R u_test_enable_tie (.L(test_enable));
 ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(load), .SE(test_enable), .GCLK(clock_gated));
 BUFx2_ASAP7_75t_R u_clock_buffer (.A(clock_gated), .Y(clock_buffered));

 INVx1_ASAP7_75t_R u_data_inv_0 (.A(data[0]), .Y(data_n[0]));
 DFFHQNx1_ASAP7_75t_R u_value_0 (.CLK(clock_buffered), .D(data_n[0]), .QN(value[0]));

 INVx1_ASAP7_75t_R u_data_inv_1 (.A(data[1]), .Y(data_n[1]));
 DFFHQNx1_ASAP7_75t_R u_value_1 (.CLK(clock_buffered), .D(data_n[1]), .QN(value[1]));

 INVx1_ASAP7_75t_R u_data_inv_2 (.A(data[2]), .Y(data_n[2]));
 DFFHQNx1_ASAP7_75t_R u_value_2 (.CLK(clock_buffered), .D(data_n[2]), .QN(value[2]));

 INVx1_ASAP7_75t_R u_data_inv_3 (.A(data[3]), .Y(data_n[3]));
 DFFHQNx1_ASAP7_75t_R u_value_3 (.CLK(clock_buffered), .D(data_n[3]), .QN(value[3]));
endmodule
