// ============================================================================
// res_if.sv  Result stream haul stage and port registers
// ============================================================================

module res_if (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        core_rst,
  input  logic        scan_en,

  // From the solver
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,

  // Result port
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic [15:0] pictures_done
);

  import tamega_pkg::*;

  // ==========================================================================
  // Haul stage
  // ==========================================================================

  logic        haul_valid;
  logic [63:0] haul_data;
  logic        haul_take;
  logic        haul_give;
  logic        haul_clk;
  logic        skid_valid;

  // The port stage takes a word whenever its skid register is empty
  assign haul_give  = haul_valid & ~skid_valid;
  assign word_ready = ~haul_valid | ~skid_valid;
  assign haul_take  = word_valid & word_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      haul_valid <= 1'b0;
    end else if (haul_take) begin
      haul_valid <= 1'b1;
    end else if (haul_give) begin
      haul_valid <= 1'b0;
    end
  end

  clock_gate u_haul_gate (
    .clk     (clk),
    .enable  (haul_take | core_rst),
    .scan_en (scan_en),
    .gclk    (haul_clk)
  );

  always_ff @(posedge haul_clk) begin
    haul_data <= word_data;
  end

  // ==========================================================================
  // Port register and skid register
  // ==========================================================================

  logic        port_take;
  logic        port_load;
  logic        skid_load;
  logic [63:0] skid_data;
  logic        port_clk;
  logic        skid_clk;

  assign port_take = res_valid & res_ready;
  assign port_load = ~res_valid | res_ready;
  assign skid_load = haul_give & ~port_load;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      res_valid <= 1'b0;
    end else if (port_load) begin
      res_valid <= skid_valid | haul_give;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  ((port_load & (skid_valid | haul_give)) | core_rst),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_data <= skid_valid ? skid_data : haul_data;
  end

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load | core_rst),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= haul_data;
  end

  // ==========================================================================
  // Trailer count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pictures_done <= '0;
    end else if (port_take && (res_data[63:60] == WORD_TRAILER)) begin
      pictures_done <= pictures_done + 16'd1;
    end
  end

endmodule
