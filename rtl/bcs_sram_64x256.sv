// ============================================================================
// bcs_sram_64x256.sv : wrapper of the 64x256 single-port SRAM
// ============================================================================
module bcs_sram_64x256 (
  input  logic         clk,
  input  logic         memory_hold,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // In test mode the registers behind ce and we hold scan data, so both are
  // held low there, and the contents survive a shift and a capture under
  // reset.
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & ~memory_hold;
  assign macro_we = we & ~memory_hold;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
