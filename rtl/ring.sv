// ============================================================================
// ring.sv  Register ring, shadow registers and status load
// ============================================================================

module ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,
  output logic [63:0] shadow,
  output logic        shadow_written,
  input  logic [23:0] status
);

  // --------------------------------------------------------------------------
  // Defaults of the writable fields
  // --------------------------------------------------------------------------

  localparam logic [1:0]  RESERVED_DEFAULT      = 2'd0;
  localparam logic [2:0]  ESAO_ENABLE_DEFAULT   = 3'd7;
  localparam logic [2:0]  ALF_ENABLE_DEFAULT    = 3'd7;
  localparam logic [15:0] LAMBDA_CHROMA_DEFAULT = 16'd32;
  localparam logic [15:0] LAMBDA_LUMA_DEFAULT   = 16'd64;
  localparam logic [11:0] HEIGHT_DEFAULT        = 12'd2160;
  localparam logic [11:0] WIDTH_DEFAULT         = 12'd3840;

  localparam logic [63:0] CONFIG_DEFAULT = {
    RESERVED_DEFAULT,
    ESAO_ENABLE_DEFAULT,
    ALF_ENABLE_DEFAULT,
    LAMBDA_CHROMA_DEFAULT,
    LAMBDA_LUMA_DEFAULT,
    HEIGHT_DEFAULT,
    WIDTH_DEFAULT
  };

  logic        port_si;
  logic        port_shift;
  logic        port_update;
  logic [31:0] chain_status;
  logic [63:0] chain_config;
  logic        status_enable;
  logic        config_enable;
  logic        shadow_enable;
  logic        status_clk;
  logic        config_clk;
  logic        shadow_clk;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // The chain, shadow and pending flag give ring_rst priority over these, so
  // they need no reset of their own.
  always_ff @(posedge ring_clk) begin
    port_si     <= ring_si;
    port_shift  <= ring_shift;
    port_update <= ring_update;
  end

  // --------------------------------------------------------------------------
  // Chain, bits [95:64]
  // --------------------------------------------------------------------------

  assign status_enable = ring_rst | port_update | port_shift;

  clock_gate u_status_gate (
    .clk     (ring_clk),
    .enable  (status_enable),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_rst) begin
      chain_status <= '0;
    end else if (port_update) begin
      chain_status <= {8'd0, status};
    end else begin
      chain_status <= {port_si, chain_status[31:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Chain, bits [63:0]
  // --------------------------------------------------------------------------

  // An update holds these bits, and it wins over a shift in the same cycle.
  assign config_enable = ring_rst | (port_shift & ~port_update);

  clock_gate u_config_gate (
    .clk     (ring_clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (ring_rst) begin
      chain_config <= CONFIG_DEFAULT;
    end else begin
      chain_config <= {chain_status[0], chain_config[63:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Serial output
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_so <= 1'b0;
    end else begin
      ring_so <= chain_config[0];
    end
  end

  // --------------------------------------------------------------------------
  // Shadow
  // --------------------------------------------------------------------------

  assign shadow_enable = ring_rst | port_update;

  clock_gate u_shadow_gate (
    .clk     (ring_clk),
    .enable  (shadow_enable),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_rst) begin
      shadow <= CONFIG_DEFAULT;
    end else begin
      shadow <= chain_config;
    end
  end

  assign shadow_written = port_update;

endmodule
