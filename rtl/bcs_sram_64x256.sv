// ============================================================================
// bcs_sram_64x256.sv : wrapper of the 64x256 single-port SRAM
// ============================================================================
module bcs_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Shifting loads the registers behind ce and we with scan data, so both are
  // held low while scan_en is 1 to keep the contents through a shift.
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
