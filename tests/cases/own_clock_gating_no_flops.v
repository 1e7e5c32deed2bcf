// Deliberate test input: a netlist of logic alone, must stop check_clock_gating with an error.
// ============================================================================
// own_clock_gating_no_flops.v : logic without flops
// ============================================================================
module own_clock_gating_no_flops (a, b, y);
 input a;
 input b;
 output y;

 NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(y));
endmodule
