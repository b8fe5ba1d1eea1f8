// ============================================================================
// win_pack.sv  Beat packing into line buffer words
// ============================================================================

module win_pack #(
  parameter int PERIOD = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [79:0] beat_samples,
  input  logic        beat_row_first,
  input  logic        beat_row_last,
  input  logic        beat_interior,
  input  logic        beat_frame_first,
  input  logic [1:0]  beat_phase,

  input  logic        row_slot_free,
  input  logic        orig_slot_free,
  input  logic        desc_free,
  output logic        row_start,
  output logic        orig_start,
  output logic        desc_load,
  output logic        row_done,

  output logic        write_request,
  output logic        write_macro,
  output logic [6:0]  write_addr,
  output logic [59:0] write_data,
  input  logic        write_grant
);

  localparam logic [6:0] ORIG_BASE = 7'd84;

  function automatic logic [6:0] slot_base(input logic [2:0] slot);
    slot_base = {2'b00, slot, 2'b00} + {1'b0, slot, 3'b000};
  endfunction

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  logic take;
  logic emit;
  logic queue_empty;
  logic queue_free;
  logic pending_deblocked;
  logic pending_orig;

  assign queue_empty = ~pending_deblocked & ~pending_orig;
  assign emit        = (beat_phase != 2'd0) | beat_row_last;

  // At two cycles a sample a word is also taken in the cycle that grants the
  // last write of the word before it. Rows are then written as fast as the
  // macros are free, so the first seven rows of the next frame are in place
  // when the window reaches that frame.
  if (PERIOD == 2) begin : g_take_at_grant
    assign queue_free = queue_empty | (write_grant & (pending_deblocked ^ pending_orig));
  end else begin : g_take_when_empty
    assign queue_free = queue_empty;
  end

  assign beat_ready  = (~beat_row_first | (row_slot_free & (~beat_interior | orig_slot_free)))
                       & (~beat_frame_first | desc_free)
                       & (~emit | queue_free);
  assign take        = beat_valid & beat_ready;
  assign row_start   = take & beat_row_first;
  assign orig_start  = take & beat_row_first & beat_interior;
  assign desc_load   = take & beat_frame_first;

  // --------------------------------------------------------------------------
  // Row slots
  // --------------------------------------------------------------------------

  logic [3:0] next_slot;
  logic [2:0] next_orig_slot;
  logic       row_macro;
  logic [6:0] row_base;
  logic [6:0] orig_base;
  logic [3:0] row_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot      <= 4'd0;
      next_orig_slot <= 3'd0;
      row_macro      <= 1'b0;
      row_base       <= 7'd0;
      orig_base      <= ORIG_BASE;
      row_word       <= 4'd0;
    end else begin
      if (row_start) begin
        next_slot <= (next_slot == 4'd13) ? 4'd0 : next_slot + 4'd1;
        row_macro <= next_slot[0];
        row_base  <= slot_base(next_slot[3:1]);
        row_word  <= 4'd0;
      end else if (take & emit) begin
        row_word <= row_word + 4'd1;
      end
      if (orig_start) begin
        next_orig_slot <= (next_orig_slot == 3'd5) ? 3'd0 : next_orig_slot + 3'd1;
        orig_base      <= ORIG_BASE + slot_base({1'b0, next_orig_slot[2:1]});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Six-sample words from four-sample beats
  // --------------------------------------------------------------------------

  logic [39:0] hold_deblocked;
  logic [39:0] hold_orig;
  logic [59:0] word_deblocked;
  logic [59:0] word_orig;
  logic        hold_gclk;

  always_comb begin
    case (beat_phase)
      2'd1:    word_deblocked = {beat_samples[19:0], hold_deblocked};
      2'd2:    word_deblocked = {beat_samples[39:0], hold_deblocked[19:0]};
      default: word_deblocked = {20'd0, beat_samples[39:0]};
    endcase
    case (beat_phase)
      2'd1:    word_orig = {beat_samples[59:40], hold_orig};
      2'd2:    word_orig = {beat_samples[79:40], hold_orig[19:0]};
      default: word_orig = {20'd0, beat_samples[79:40]};
    endcase
  end

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  ((take & (beat_phase != 2'd2)) | rst),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (beat_phase == 2'd0) begin
      hold_deblocked <= beat_samples[39:0];
      hold_orig      <= beat_samples[79:40];
    end else begin
      hold_deblocked[19:0] <= beat_samples[39:20];
      hold_orig[19:0]      <= beat_samples[79:60];
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  logic [59:0] queue_deblocked;
  logic [59:0] queue_orig;
  logic [6:0]  queue_deblocked_addr;
  logic [6:0]  queue_orig_addr;
  logic        queue_macro;
  logic        queue_row_last;
  logic        queue_gclk;

  clock_gate u_queue_gate (
    .clk     (clk),
    .enable  ((take & emit) | rst),
    .scan_en (scan_en),
    .gclk    (queue_gclk)
  );

  // A row's first word is formed at its second beat at the earliest, so the
  // slot registers loaded at the first beat are already valid here
  always_ff @(posedge queue_gclk) begin
    queue_deblocked      <= word_deblocked;
    queue_orig           <= word_orig;
    queue_deblocked_addr <= row_base + {3'd0, row_word};
    queue_orig_addr      <= orig_base + {3'd0, row_word};
    queue_macro          <= row_macro;
    queue_row_last       <= beat_row_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_deblocked <= 1'b0;
      pending_orig      <= 1'b0;
    end else if (take & emit) begin
      pending_deblocked <= 1'b1;
      pending_orig      <= beat_interior;
    end else if (write_grant) begin
      if (pending_deblocked) begin
        pending_deblocked <= 1'b0;
      end else begin
        pending_orig <= 1'b0;
      end
    end
  end

  assign write_request = pending_deblocked | pending_orig;
  assign write_macro   = queue_macro;
  assign write_addr    = pending_deblocked ? queue_deblocked_addr : queue_orig_addr;
  assign write_data    = pending_deblocked ? queue_deblocked : queue_orig;
  assign row_done      = write_grant & queue_row_last & (pending_deblocked ^ pending_orig);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Registers start unknown, so the assertions wait for the first reset
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      assert_armed <= 1'b1;
    end
  end

  // Original samples go to the macro of their row, beside the three odd rows
  assert property (@(posedge clk) disable iff (rst || !assert_armed) orig_start |-> (next_orig_slot[0] != next_slot[0]));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(take && emit && !queue_free));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(write_grant && !write_request));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(take && emit && beat_row_first));

endmodule
