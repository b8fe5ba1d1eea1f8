// ============================================================================
// lane_seq.sv  Lane sequencer, tap FIFO pop and row registers
// ============================================================================

module lane_seq #(
  parameter int L = 18
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      scan_en,
  input  logic                      flush,

  input  logic                      tap_valid,
  output logic                      tap_pop,
  input  logic [98:0]               tap_t,
  input  logic [9:0]                tap_orig,
  input  logic [4:0]                tap_esao_class,
  input  logic [3:0]                tap_band,
  input  logic [10:0]               tap_error,
  input  logic [1:0]                tap_comp,
  input  logic [4:0]                tap_class,
  input  logic                      tap_frame_first,
  input  logic                      tap_frame_last,
  input  logic                      tap_pic_last,

  output logic [(L/3)*99-1:0]       row_t,
  output logic [(L/3)*10-1:0]       row_orig,
  output logic [(L/3)*(54/L)-1:0]   row_slot,
  output logic [(L/3)-1:0]          row_acc_valid,
  output logic [(L/3)-1:0]          row_acc_first,
  output logic [(L/3)-1:0]          row_clock_en,

  output logic                      fold_capture,
  output logic [4:0]                fold_class,
  output logic                      fold_pic_last,
  input  logic                      fold_busy,

  output logic                      esao_request,
  output logic [4:0]                esao_class,
  output logic [3:0]                esao_band,
  output logic [10:0]               esao_error,
  output logic [1:0]                esao_comp
);

  localparam int PERIOD = 54 / L;
  localparam int ROWS   = L / 3;

  // ==========================================================================
  // Slot counter and pop
  // ==========================================================================

  logic [PERIOD-1:0] slot;
  logic              period_end;
  logic              capture_pending;
  logic              fold_busy_seen;
  logic              frame_blocked;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot <= PERIOD'(1);
    end else begin
      slot <= {slot[PERIOD-2:0], slot[PERIOD-1]};
    end
  end

  assign period_end = slot[PERIOD-1];

  // A last centre waits until the fold buffer is free for its capture
  assign frame_blocked = tap_frame_last & (capture_pending | fold_busy_seen);

  assign tap_pop = tap_valid & period_end & ~flush & ~frame_blocked;

  // ==========================================================================
  // Issue flags of the centre in its select period
  // ==========================================================================

  logic issue_valid;
  logic issue_first;
  logic issue_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last  <= 1'b0;
    end else if (period_end) begin
      issue_valid <= tap_pop;
      issue_first <= tap_pop & tap_frame_first;
      issue_last  <= tap_pop & tap_frame_last;
    end
  end

  // Accumulate flags trail the issue flags by the three lane stages
  logic [1:0] valid_delay;
  logic [1:0] first_delay;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[0], issue_valid};
      first_delay <= {first_delay[0], issue_first};
    end
  end

  // ==========================================================================
  // Fold capture
  // ==========================================================================

  logic [3:0] capture_delay;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_delay <= '0;
    end else begin
      capture_delay <= {capture_delay[2:0], issue_last & period_end};
    end
  end

  assign fold_capture = capture_delay[3];

  // Pending from the pop of a last centre until the fold busy flag is seen
  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_pending <= 1'b0;
      fold_busy_seen  <= 1'b0;
    end else begin
      capture_pending <= (tap_pop & tap_frame_last) | (capture_pending & ~fold_busy_seen);
      fold_busy_seen  <= fold_busy;
    end
  end

  // Class of the frame, held from its last pop to its capture
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fold_pic_last <= 1'b0;
    end else if (tap_pop & tap_frame_last) begin
      fold_pic_last <= tap_pic_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_pop & tap_frame_last) begin
      fold_class <= tap_class;
    end
  end

  // ==========================================================================
  // ESAO request
  // ==========================================================================

  logic esao_clk;

  clock_gate u_esao_gate (
    .clk     (clk),
    .enable  (tap_pop | core_rst),
    .scan_en (scan_en),
    .gclk    (esao_clk)
  );

  always_ff @(posedge esao_clk) begin
    esao_class <= tap_esao_class;
    esao_band  <= tap_band;
    esao_error <= tap_error;
    esao_comp  <= tap_comp;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      esao_request <= 1'b0;
    end else begin
      esao_request <= tap_pop;
    end
  end

  // ==========================================================================
  // Row registers
  // ==========================================================================

  for (genvar r = 0; r < ROWS; r++) begin : g_row

    logic        row_clk;
    logic [98:0] t;
    logic [9:0]  orig;

    clock_gate u_row_gate (
      .clk     (clk),
      .enable  (tap_pop | core_rst),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      t    <= tap_t;
      orig <= tap_orig;
    end

    assign row_t[99*r +: 99]    = t;
    assign row_orig[10*r +: 10] = orig;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        row_slot[PERIOD*r +: PERIOD] <= PERIOD'(1);
        row_acc_valid[r]             <= 1'b0;
        row_acc_first[r]             <= 1'b0;
      end else begin
        row_slot[PERIOD*r +: PERIOD] <= {row_slot[PERIOD*r +: PERIOD-1], row_slot[PERIOD*r+PERIOD-1]};
        row_acc_valid[r]             <= valid_delay[1];
        row_acc_first[r]             <= first_delay[1];
      end
    end

    assign row_clock_en[r] = issue_valid | (|valid_delay) | row_acc_valid[r] | core_rst;

  end

endmodule
