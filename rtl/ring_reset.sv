// ============================================================================
// ring_reset.sv  Reset stage of the ring clock domain
// ============================================================================

module ring_reset (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_rst
);

  logic ring_rst_sync_n;

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------

  // Both edges of ring_rst_n are synchronized, so the reset is seen on ring_clk edges only.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ring_rst_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Ring stage
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_sync_n;
  end

endmodule
