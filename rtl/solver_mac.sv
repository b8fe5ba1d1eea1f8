// ============================================================================
// solver_mac.sv  Solver 32x32 multiplier with two accumulators
// ============================================================================

module solver_mac (
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,
  input  logic               operand_valid,
  input  logic signed [31:0] operand_a,
  input  logic signed [31:0] operand_b,
  input  logic               product_valid,
  input  logic               accumulate_valid,
  input  logic               accumulate_select,
  input  logic               accumulate_load,
  input  logic               accumulate_shift,
  output logic signed [67:0] accumulator0,
  output logic signed [67:0] accumulator1
);

  // ==========================================================================
  // Stage 1: four 16x16 partial products
  // ==========================================================================

  logic        [15:0] a_low;
  logic signed [15:0] a_high;
  logic        [15:0] b_low;
  logic signed [15:0] b_high;

  assign a_low  = operand_a[15:0];
  assign a_high = operand_a[31:16];
  assign b_low  = operand_b[15:0];
  assign b_high = operand_b[31:16];

  logic               partial_clk;
  logic        [31:0] partial_low_low;
  logic signed [32:0] partial_low_high;
  logic signed [32:0] partial_high_low;
  logic signed [31:0] partial_high_high;

  clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (operand_valid | core_rst),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low_low   <= a_low * b_low;
    partial_low_high  <= $signed({1'b0, a_low}) * b_high;
    partial_high_low  <= a_high * $signed({1'b0, b_low});
    partial_high_high <= a_high * b_high;
  end

  // ==========================================================================
  // Stage 2: product sum
  // ==========================================================================

  logic               product_clk;
  logic signed [63:0] product;
  logic signed [63:0] product_sum;

  assign product_sum = {partial_high_high, 32'd0}
                     + 64'(partial_low_high <<< 16)
                     + 64'(partial_high_low <<< 16)
                     + {32'd0, partial_low_low};

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_valid | core_rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_sum;
  end

  // ==========================================================================
  // Stage 3: accumulators
  // ==========================================================================

  logic signed [67:0] addend;
  logic signed [67:0] accumulator_in;
  logic signed [67:0] accumulator_sum;

  assign addend          = accumulate_shift ? (68'(product) <<< 31) : 68'(product);
  assign accumulator_in  = accumulate_select ? accumulator1 : accumulator0;
  assign accumulator_sum = (accumulate_load ? 68'sd0 : accumulator_in) + addend;

  logic accumulator0_clk;
  logic accumulator1_clk;

  clock_gate u_accumulator0_gate (
    .clk     (clk),
    .enable  ((accumulate_valid & ~accumulate_select) | core_rst),
    .scan_en (scan_en),
    .gclk    (accumulator0_clk)
  );

  clock_gate u_accumulator1_gate (
    .clk     (clk),
    .enable  ((accumulate_valid & accumulate_select) | core_rst),
    .scan_en (scan_en),
    .gclk    (accumulator1_clk)
  );

  always_ff @(posedge accumulator0_clk) begin
    accumulator0 <= accumulator_sum;
  end

  always_ff @(posedge accumulator1_clk) begin
    accumulator1 <= accumulator_sum;
  end

endmodule
