// ============================================================================
// sram_256x128.sv  Wrapper of the 256x128 single-port SRAM
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro charges its clock pin on every edge, enabled or not, so its
  // clock runs only in cycles that access it. Shift mode opens the gate.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
