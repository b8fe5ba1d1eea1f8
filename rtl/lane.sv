// ============================================================================
// lane.sv  Correlation lane, multiplier and accumulators
// ============================================================================

module lane #(
  parameter int INDEX  = 0,
  parameter int PERIOD = 3
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   clock_en,
  input  logic [98:0]            row_t,
  input  logic [9:0]             row_orig,
  input  logic [PERIOD-1:0]      row_slot,
  input  logic                   row_acc_valid,
  input  logic                   row_acc_first,
  output logic [PERIOD*34-1:0]   acc_total
);

  // ==========================================================================
  // Term to operand map
  // ==========================================================================

  // Terms 0 to 44 are the upper triangle of t t^T in row-major order, and
  // term 45+i is t_i times the original sample, operand index 9.
  function automatic int term_left(input int term);
    int rest;
    if (term >= 45) begin
      return term - 45;
    end
    rest = term;
    for (int i = 0; i < 9; i++) begin
      if (rest < 9 - i) begin
        return i;
      end
      rest = rest - (9 - i);
    end
    return 0;
  endfunction

  function automatic int term_right(input int term);
    int rest;
    if (term >= 45) begin
      return 9;
    end
    rest = term;
    for (int i = 0; i < 9; i++) begin
      if (rest < 9 - i) begin
        return i + rest;
      end
      rest = rest - (9 - i);
    end
    return 0;
  endfunction

  logic [109:0] operands;

  assign operands = {1'b0, row_orig, row_t};

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  logic lane_clk;

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (clock_en),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // ==========================================================================
  // Operand select
  // ==========================================================================

  logic [PERIOD-1:0][10:0] left_choice;
  logic [PERIOD-1:0][10:0] right_choice;
  logic [10:0]             left_next;
  logic [10:0]             right_next;

  for (genvar p = 0; p < PERIOD; p++) begin : g_operand
    localparam int LEFT  = term_left(INDEX * PERIOD + p);
    localparam int RIGHT = term_right(INDEX * PERIOD + p);

    assign left_choice[p]  = operands[11*LEFT +: 11]  & {11{row_slot[p]}};
    assign right_choice[p] = operands[11*RIGHT +: 11] & {11{row_slot[p]}};
  end

  always_comb begin
    left_next  = '0;
    right_next = '0;
    for (int p = 0; p < PERIOD; p++) begin
      left_next  = left_next  | left_choice[p];
      right_next = right_next | right_choice[p];
    end
  end

  // ==========================================================================
  // Multiplier, two stages
  // ==========================================================================

  logic [10:0] left;
  logic [10:0] right;
  logic [16:0] partial_low;
  logic [15:0] partial_high;
  logic [21:0] product;

  always_ff @(posedge lane_clk) begin
    left  <= left_next;
    right <= right_next;
  end

  always_ff @(posedge lane_clk) begin
    partial_low  <= left * right[5:0];
    partial_high <= left * right[10:6];
  end

  always_ff @(posedge lane_clk) begin
    product <= 22'(partial_low) + {partial_high, 6'b0};
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // The product of term p leaves the three-stage pipeline in slot p+3
  for (genvar p = 0; p < PERIOD; p++) begin : g_acc
    localparam int SLOT = (p + 3) % PERIOD;

    logic [33:0] total;
    logic        take;

    assign take = row_acc_valid & row_slot[SLOT];

    always_ff @(posedge lane_clk) begin
      if (take) begin
        if (row_acc_first) begin
          total <= 34'(product);
        end else begin
          total <= total + 34'(product);
        end
      end
    end

    assign acc_total[34*p +: 34] = total;
  end

endmodule
