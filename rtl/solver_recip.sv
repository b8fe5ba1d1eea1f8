// ============================================================================
// solver_recip.sv  Restoring divider for the pivot reciprocals
// ============================================================================

module solver_recip (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [30:0] pivot,
  output logic        done,
  output logic [30:0] reciprocal,
  output logic [4:0]  exponent
);

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t     state;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          state <= DIVIDE;
          step  <= '0;
        end
        default: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign done = (state == DIVIDE) && (step == 4'd15);

  // ==========================================================================
  // Normalization: divisor = pivot << exponent, in [2^30, 2^31)
  // ==========================================================================

  logic [30:0] pivot_held;
  logic [4:0]  leading;
  logic [30:0] pivot_shifted;

  always_comb begin
    leading = 5'd0;
    for (int b = 0; b < 31; b++) begin
      if (pivot_held[b]) begin
        leading = 5'(30 - b);
      end
    end
  end

  assign pivot_shifted = pivot_held << leading;

  // ==========================================================================
  // Quotient of (2^61 - 1) / divisor, two bits a cycle
  // ==========================================================================

  logic        data_clk;
  logic [30:0] divisor;
  logic [30:0] remainder;
  logic [28:0] quotient;
  logic [31:0] trial_first;
  logic [30:0] after_first;
  logic        bit_first;
  logic [31:0] trial_second;
  logic [30:0] after_second;
  logic        bit_second;

  // Every dividend bit below 61 is one, so each step shifts in a one
  assign trial_first  = {remainder, 1'b1};
  assign bit_first    = trial_first >= {1'b0, divisor};
  assign after_first  = 31'(bit_first ? trial_first - {1'b0, divisor} : trial_first);
  assign trial_second = {after_first, 1'b1};
  assign bit_second   = trial_second >= {1'b0, divisor};
  assign after_second = 31'(bit_second ? trial_second - {1'b0, divisor} : trial_second);

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  ((state != IDLE) | start | core_rst),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    case (state)
      IDLE: begin
        pivot_held <= pivot;
      end
      NORMALIZE: begin
        divisor   <= pivot_shifted;
        exponent  <= leading;
        remainder <= 31'h1FFF_FFFF;
        quotient  <= '0;
      end
      default: begin
        remainder <= after_second;
        quotient  <= {quotient[26:0], bit_first, bit_second};
      end
    endcase
  end

  assign reciprocal = {quotient[28:0], bit_first, bit_second};

endmodule
