// ============================================================================
// win_fetch.sv  Line buffer read sequencer and slot accounting
// ============================================================================

module win_fetch (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       desc_load,
  input  logic [1:0] desc_comp,
  input  logic [4:0] desc_class,
  input  logic [3:0] desc_width,
  input  logic [3:0] desc_height,
  input  logic       desc_pic_last,
  output logic       desc_free,

  input  logic       row_start,
  input  logic       orig_start,
  input  logic       row_done,
  output logic       row_slot_free,
  output logic       orig_slot_free,

  input  logic       transfer,
  output logic       read_request,
  output logic [1:0] read_index,
  output logic       read_swap,
  output logic [6:0] read_addr0,
  output logic [6:0] read_addr1,

  output logic       unit_start,
  output logic [5:0] unit_mask,
  output logic       unit_first,
  output logic       unit_last,
  output logic [1:0] unit_comp,
  output logic [4:0] unit_class,
  output logic       unit_pic_last
);

  localparam logic [3:0] ROW_SLOTS  = 4'd14;
  localparam logic [2:0] ORIG_SLOTS = 3'd6;
  localparam logic [6:0] ORIG_BASE  = 7'd84;

  function automatic logic [6:0] slot_base(input logic [2:0] slot);
    slot_base = {2'b00, slot, 2'b00} + {1'b0, slot, 3'b000};
  endfunction

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [1:0] offset);
    logic [3:0] sum;
    sum      = {1'b0, slot} + {2'b00, offset};
    slot_add = (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  // --------------------------------------------------------------------------
  // Frame descriptors
  // --------------------------------------------------------------------------

  logic       pending_valid;
  logic [1:0] pending_comp;
  logic [4:0] pending_class;
  logic [5:0] pending_rows_last;
  logic [3:0] pending_words_last;
  logic [5:0] pending_last_mask;
  logic       pending_pic_last;

  logic       frame_valid;
  logic [1:0] frame_comp;
  logic [4:0] frame_class;
  logic [5:0] frame_rows_last;
  logic [3:0] frame_words_last;
  logic [5:0] frame_last_mask;
  logic       frame_pic_last;

  logic [3:0] words_last;
  logic [5:0] last_mask;
  logic       frame_end;
  logic       frame_load;
  logic       pending_gclk;
  logic       frame_gclk;

  // Words of a row less one, ceil((width + 6) / 6) - 1, and the centres of
  // the last word, which repeat with the width in steps of 12 samples
  always_comb begin
    case (desc_width)
      4'd0:    words_last = 4'd1;
      4'd1:    words_last = 4'd2;
      4'd2:    words_last = 4'd2;
      4'd3:    words_last = 4'd3;
      4'd4:    words_last = 4'd4;
      4'd5:    words_last = 4'd4;
      4'd6:    words_last = 4'd5;
      4'd7:    words_last = 4'd6;
      4'd8:    words_last = 4'd6;
      4'd9:    words_last = 4'd7;
      4'd10:   words_last = 4'd8;
      4'd11:   words_last = 4'd8;
      4'd12:   words_last = 4'd9;
      4'd13:   words_last = 4'd10;
      4'd14:   words_last = 4'd10;
      default: words_last = 4'd11;
    endcase
    case (desc_width)
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: last_mask = 6'b000011;
      4'd2, 4'd5, 4'd8, 4'd11, 4'd14: last_mask = 6'b111111;
      default:                        last_mask = 6'b001111;
    endcase
  end

  clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (desc_load | rst),
    .scan_en (scan_en),
    .gclk    (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_comp       <= desc_comp;
    pending_class      <= desc_class;
    pending_rows_last  <= {desc_height, 2'b11};
    pending_words_last <= words_last;
    pending_last_mask  <= last_mask;
    pending_pic_last   <= desc_pic_last;
  end

  assign frame_load = frame_end | ~frame_valid;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_load | rst),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    frame_comp       <= pending_comp;
    frame_class      <= pending_class;
    frame_rows_last  <= pending_rows_last;
    frame_words_last <= pending_words_last;
    frame_last_mask  <= pending_last_mask;
    frame_pic_last   <= pending_pic_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      frame_valid   <= 1'b0;
    end else begin
      if (desc_load) begin
        pending_valid <= 1'b1;
      end else if (frame_load) begin
        pending_valid <= 1'b0;
      end
      if (frame_load) begin
        frame_valid <= pending_valid;
      end
    end
  end

  assign desc_free = ~pending_valid;

  // --------------------------------------------------------------------------
  // Read units: one word column of the seven rows and the original row
  // --------------------------------------------------------------------------

  logic       active;
  logic       busy;
  logic [1:0] index;
  logic [5:0] unit_row;
  logic [3:0] unit_word;
  logic       unit_done;
  logic       row_end;
  logic [3:0] complete;
  logic       start;

  assign start     = ~active & (~busy | transfer) & frame_valid & (complete >= 4'd7);
  assign unit_done = active & (index == 2'd3);
  assign row_end   = unit_done & (unit_word == frame_words_last);
  assign frame_end = row_end & (unit_row == frame_rows_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      busy      <= 1'b0;
      index     <= 2'd0;
      unit_row  <= 6'd0;
      unit_word <= 4'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        busy   <= 1'b1;
        index  <= 2'd1;
      end else if (unit_done) begin
        active <= 1'b0;
        index  <= 2'd0;
      end else if (active) begin
        index <= index + 2'd1;
      end
      if (transfer & ~start) begin
        busy <= 1'b0;
      end

      if (frame_load) begin
        unit_row  <= 6'd0;
        unit_word <= 4'd0;
      end else if (row_end) begin
        unit_row  <= unit_row + 6'd1;
        unit_word <= 4'd0;
      end else if (unit_done) begin
        unit_word <= unit_word + 4'd1;
      end
    end
  end

  // Reads stay in flight for three cycles, so a unit is started together with
  // the transfer that frees the next-word registers and never earlier
  assign read_request = start | active;
  assign read_index   = active ? index : 2'd0;

  assign unit_start    = start;
  assign unit_first    = (unit_row == 6'd0) & (unit_word == 4'd1);
  assign unit_last     = (unit_row == frame_rows_last) & (unit_word == frame_words_last);
  assign unit_comp     = frame_comp;
  assign unit_class    = frame_class;
  assign unit_pic_last = frame_pic_last;

  always_comb begin
    if (unit_word == 4'd0) begin
      unit_mask = 6'b000000;
    end else if (unit_word == frame_words_last) begin
      unit_mask = frame_last_mask;
    end else begin
      unit_mask = 6'b111111;
    end
  end

  // --------------------------------------------------------------------------
  // Row slot ring
  // --------------------------------------------------------------------------

  // Window row i of the centre row sits in slot base + i. Even window rows
  // share the macro of the base slot and odd rows the other, which also holds
  // the centre row's original samples.
  logic [3:0] base;
  logic [2:0] orig_base_slot;
  logic [3:0] row_count;
  logic [2:0] orig_count;
  logic [3:0] advance;
  logic [4:0] base_sum;
  logic [3:0] row_count_next;
  logic [2:0] orig_count_next;

  assign advance  = (unit_row == frame_rows_last) ? 4'd7 : 4'd1;
  assign base_sum        = {1'b0, base} + {1'b0, advance};
  assign row_count_next  = row_count + {3'd0, row_start} - (row_end ? advance : 4'd0);
  assign orig_count_next = orig_count + {2'd0, orig_start} - {2'd0, row_end};

  always_ff @(posedge clk) begin
    if (rst) begin
      base           <= 4'd0;
      orig_base_slot <= 3'd0;
      row_count      <= 4'd0;
      orig_count     <= 3'd0;
      complete       <= 4'd0;
      row_slot_free  <= 1'b0;
      orig_slot_free <= 1'b0;
    end else begin
      row_count      <= row_count_next;
      orig_count     <= orig_count_next;
      complete       <= complete + {3'd0, row_done} - (row_end ? advance : 4'd0);
      row_slot_free  <= row_count_next < ROW_SLOTS;
      orig_slot_free <= orig_count_next < ORIG_SLOTS;
      if (row_end) begin
        base           <= (base_sum >= 5'(ROW_SLOTS)) ? 4'(base_sum - 5'(ROW_SLOTS)) : base_sum[3:0];
        orig_base_slot <= (orig_base_slot == ORIG_SLOTS - 3'd1) ? 3'd0 : orig_base_slot + 3'd1;
      end
    end
  end


  // Word addresses of the present unit, two cycles behind the base and one
  // behind the word. Both change at the last read of a unit, and the next
  // start comes three cycles later, when that read has been captured.
  logic [2:0] even_slot;
  logic [2:0] odd_slot;
  logic [6:0] even_base [4];
  logic [6:0] odd_base  [4];
  logic [6:0] even_addr [4];
  logic [6:0] odd_addr  [4];

  assign even_slot = base[3:1];
  assign odd_slot  = base[0] ? slot_add(base[3:1], 2'd1) : base[3:1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      even_base[i] <= slot_base(slot_add(even_slot, 2'(i)));
      even_addr[i] <= even_base[i] + {3'd0, unit_word};
      odd_addr[i]  <= odd_base[i] + {3'd0, unit_word};
    end
    for (int i = 0; i < 3; i++) begin
      odd_base[i] <= slot_base(slot_add(odd_slot, 2'(i)));
    end
    odd_base[3] <= ORIG_BASE + slot_base({1'b0, orig_base_slot[2:1]});
  end

  assign read_swap  = base[0];
  assign read_addr0 = base[0] ? odd_addr[read_index] : even_addr[read_index];
  assign read_addr1 = base[0] ? even_addr[read_index] : odd_addr[read_index];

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

  assert property (@(posedge clk) disable iff (rst || !assert_armed) row_count <= ROW_SLOTS);
  assert property (@(posedge clk) disable iff (rst || !assert_armed) orig_count <= ORIG_SLOTS);
  assert property (@(posedge clk) disable iff (rst || !assert_armed) complete <= row_count);
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(desc_load && pending_valid && !frame_load));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) row_end |-> (complete >= advance));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) row_end |-> (orig_count != 3'd0));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) orig_base_slot[0] == base[0]);

endmodule
