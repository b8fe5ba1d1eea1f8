// ============================================================================
// core_reset.sv  Reset stage of the core clock domain
// ============================================================================

module core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,
  output logic core_rst
);

  logic rst_sync_n;
  logic port_rst_delayed;

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------

  // Both edges of rst_n are synchronized, so the reset is seen on clk edges only.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Port and core stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    port_rst         <= ~rst_sync_n;
    port_rst_delayed <= port_rst;
    core_rst         <= port_rst | port_rst_delayed;
  end

endmodule
