// ============================================================================
// sram_128x64.sv  Wrapper of the 128x64 single-port SRAM
// ============================================================================

module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
