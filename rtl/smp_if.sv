// ============================================================================
// smp_if.sv  Sample port, tag check and picture framing
// ============================================================================

module smp_if (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  output logic        smp_ready,

  input  logic [63:0] cfg_word,
  input  logic        cfg_loaded,
  input  logic        esao_busy,
  input  logic        msg_done,

  output logic        pic_start,
  output logic [15:0] pic_number,
  output logic [11:0] pic_width,
  output logic [11:0] pic_height,
  output logic [15:0] pic_lambda_luma,
  output logic [15:0] pic_lambda_chroma,
  output logic [2:0]  pic_alf_enable,
  output logic [2:0]  pic_esao_enable,
  output logic        pic_abort,
  output logic        flush,
  output logic [7:0]  tag_errors,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [79:0] beat_samples,
  output logic        beat_row_first,
  output logic        beat_row_last,
  output logic        beat_interior,
  output logic        beat_frame_first,
  output logic [1:0]  beat_phase,
  output logic [1:0]  beat_comp,
  output logic [4:0]  beat_class,
  output logic [3:0]  beat_width,
  output logic [3:0]  beat_height,
  output logic        beat_pic_last
);

  localparam logic [8:0]  MAX_WIDTH8  = 9'd480;
  localparam logic [8:0]  MAX_HEIGHT8 = 9'd270;
  localparam logic [15:0] START_TAG   = 16'h0001;
  localparam logic [2:0]  PREP_LAST   = 3'd3;

  typedef enum logic [2:0] {
    MODE_INIT,
    MODE_SEEK,
    MODE_IDLE,
    MODE_PREP,
    MODE_RUN
  } mode_t;

  // Region number at row-major position 4*row + column
  function automatic logic [3:0] region_number(input logic [1:0] row, input logic [1:0] column);
    logic [3:0] index;
    index = {row, column};
    case (index)
      4'd0:    region_number = 4'd0;
      4'd1:    region_number = 4'd1;
      4'd2:    region_number = 4'd4;
      4'd3:    region_number = 4'd5;
      4'd4:    region_number = 4'd15;
      4'd5:    region_number = 4'd2;
      4'd6:    region_number = 4'd3;
      4'd7:    region_number = 4'd6;
      4'd8:    region_number = 4'd14;
      4'd9:    region_number = 4'd11;
      4'd10:   region_number = 4'd10;
      4'd11:   region_number = 4'd7;
      4'd12:   region_number = 4'd13;
      4'd13:   region_number = 4'd12;
      4'd14:   region_number = 4'd9;
      default: region_number = 4'd8;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic        accept;
  logic        port_valid;
  logic [95:0] port_data;
  logic        port_gclk;

  assign accept = smp_valid & smp_ready;

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (smp_ready | core_rst),
    .scan_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Skid queue
  // --------------------------------------------------------------------------

  logic [95:0] queue_data  [2];
  logic        queue_start [2];
  logic        queue_match [2];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_write;
  logic        queue_read;
  logic        pop;
  logic        head_valid;
  logic [81:0] head;
  logic        head_start;
  logic        match;
  logic [15:0] expect_tag;

  // Each entry keeps its start-beat flag and compares its own tag, so the
  // head select comes after the comparison
  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic        entry_gclk;
    logic [95:0] data;
    logic        start;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((port_valid & (queue_write == 1'(i))) | core_rst),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      data  <= port_data;
      start <= port_data[95:80] == START_TAG;
    end

    assign queue_data[i]  = data;
    assign queue_start[i] = start;
    assign queue_match[i] = data[95:80] == expect_tag;
  end

  assign head_valid       = queue_count != 2'd0;
  assign head             = queue_data[queue_read][81:0];
  assign head_start       = queue_start[queue_read];
  assign match            = queue_match[queue_read];
  assign queue_count_next = queue_count + {1'b0, port_valid} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (port_valid) begin
        queue_write <= ~queue_write;
      end
      if (pop) begin
        queue_read <= ~queue_read;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Picture geometry
  // --------------------------------------------------------------------------

  mode_t       mode;
  logic [2:0]  prep_step;
  logic        begin_picture;
  logic        prep_geometry;
  logic        prep_position;
  logic        prep_done;

  logic [8:0]  width8_raw;
  logic [8:0]  height8_raw;
  logic [8:0]  width8_limited;
  logic [8:0]  height8_limited;
  logic [15:0] picture_count;
  logic        cfg_gclk;

  assign width8_raw      = cfg_word[11:3];
  assign height8_raw     = cfg_word[23:15];
  assign width8_limited  = (width8_raw == 9'd0) ? 9'd1 : (width8_raw > MAX_WIDTH8) ? MAX_WIDTH8 : width8_raw;
  assign height8_limited = (height8_raw == 9'd0) ? 9'd1 : (height8_raw > MAX_HEIGHT8) ? MAX_HEIGHT8 : height8_raw;

  assign prep_geometry = (mode == MODE_PREP) & (prep_step == 3'd0);
  assign prep_position = mode == MODE_PREP;
  assign prep_done     = (mode == MODE_PREP) & (prep_step == PREP_LAST);

  clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (begin_picture | core_rst),
    .scan_en (scan_en),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    if (core_rst) begin
      picture_count     <= 16'd0;
      pic_number        <= 16'd0;
      pic_width         <= 12'd0;
      pic_height        <= 12'd0;
      pic_lambda_luma   <= 16'd0;
      pic_lambda_chroma <= 16'd0;
      pic_alf_enable    <= 3'd0;
      pic_esao_enable   <= 3'd0;
    end else begin
      picture_count     <= picture_count + 16'd1;
      pic_number        <= picture_count;
      pic_width         <= {width8_limited, 3'b000};
      pic_height        <= {height8_limited, 3'b000};
      pic_lambda_luma   <= cfg_word[39:24];
      pic_lambda_chroma <= cfg_word[55:40];
      pic_alf_enable    <= cfg_word[58:56];
      pic_esao_enable   <= cfg_word[61:59];
    end
  end

  // CTU counts, edge CTU sizes in units of 8 and region sizes in CTUs
  logic [8:0]  width8_less;
  logic [8:0]  height8_less;
  logic [5:0]  ctu_cols_last;
  logic [5:0]  ctu_rows_last;
  logic [3:0]  edge_width8;
  logic [3:0]  edge_height8;
  logic [3:0]  region_width;
  logic [3:0]  region_height;
  logic        geometry_gclk;

  assign width8_less       = pic_width[11:3] - 9'd1;
  assign height8_less      = pic_height[11:3] - 9'd1;

  clock_gate u_geometry_gate (
    .clk     (clk),
    .enable  (prep_geometry | core_rst),
    .scan_en (scan_en),
    .gclk    (geometry_gclk)
  );

  always_ff @(posedge geometry_gclk) begin
    if (core_rst) begin
      ctu_cols_last <= 6'd0;
      ctu_rows_last <= 6'd0;
      edge_width8   <= 4'd8;
      edge_height8  <= 4'd8;
      region_width  <= 4'd0;
      region_height <= 4'd0;
    end else begin
      ctu_cols_last <= width8_less[8:3];
      ctu_rows_last <= height8_less[8:3];
      edge_width8   <= {1'b0, width8_less[2:0]} + 4'd1;
      edge_height8  <= {1'b0, height8_less[2:0]} + 4'd1;
      region_width  <= 4'((width8_less[8:3] + 6'd2) >> 2);
      region_height <= 4'((height8_less[8:3] + 6'd2) >> 2);
    end
  end

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------

  // Present frame
  logic [1:0]  frame_comp;
  logic [5:0]  ctu_x;
  logic [5:0]  ctu_y;
  logic        ctu_x_last;
  logic        ctu_y_last;
  logic [1:0]  region_col;
  logic [1:0]  region_row;
  logic [3:0]  region_col_count;
  logic [3:0]  region_row_count;
  logic [4:0]  beats_last;
  logic [6:0]  rows_last;
  logic [6:0]  interior_end;
  logic [3:0]  frame_width;
  logic [3:0]  frame_height;
  logic [4:0]  frame_class;
  logic        frame_pic_last;

  // Following frame, recomputed every cycle
  logic [1:0]  next_comp;
  logic [5:0]  next_x;
  logic [5:0]  next_y;
  logic        next_x_last;
  logic        next_y_last;
  logic [1:0]  next_region_col;
  logic [1:0]  next_region_row;
  logic [3:0]  next_region_col_count;
  logic [3:0]  next_region_row_count;
  logic [4:0]  next_beats_last;
  logic [6:0]  next_rows_last;
  logic [6:0]  next_interior_end;
  logic [3:0]  next_width;
  logic [3:0]  next_height;
  logic [4:0]  next_class;
  logic        next_pic_last;

  logic [1:0]  step_comp;
  logic [5:0]  step_x;
  logic [5:0]  step_y;
  logic        step_x_last;
  logic        step_y_last;
  logic [1:0]  step_region_col;
  logic [1:0]  step_region_row;
  logic [3:0]  step_region_col_count;
  logic [3:0]  step_region_row_count;

  // Advance by one frame: Y, Cb, Cr, then the next CTU in raster order
  always_comb begin
    step_comp             = frame_comp + 2'd1;
    step_x                = ctu_x;
    step_y                = ctu_y;
    step_x_last           = ctu_x_last;
    step_y_last           = ctu_y_last;
    step_region_col       = region_col;
    step_region_row       = region_row;
    step_region_col_count = region_col_count;
    step_region_row_count = region_row_count;

    if (frame_comp == 2'd2) begin
      step_comp = 2'd0;
      if (!ctu_x_last) begin
        step_x      = ctu_x + 6'd1;
        step_x_last = (ctu_x + 6'd1) == ctu_cols_last;
        if (region_width != 4'd0) begin
          if (region_col_count == region_width - 4'd1) begin
            step_region_col_count = 4'd0;
            step_region_col       = (region_col == 2'd3) ? 2'd3 : region_col + 2'd1;
          end else begin
            step_region_col_count = region_col_count + 4'd1;
          end
        end
      end else begin
        step_x                = 6'd0;
        step_x_last           = ctu_cols_last == 6'd0;
        step_region_col       = (region_width == 4'd0) ? 2'd3 : 2'd0;
        step_region_col_count = 4'd0;
        step_y                = ctu_y + 6'd1;
        step_y_last           = (ctu_y + 6'd1) == ctu_rows_last;
        if (region_height != 4'd0) begin
          if (region_row_count == region_height - 4'd1) begin
            step_region_row_count = 4'd0;
            step_region_row       = (region_row == 2'd3) ? 2'd3 : region_row + 2'd1;
          end else begin
            step_region_row_count = region_row_count + 4'd1;
          end
        end
      end
    end

    if (prep_position) begin
      step_comp             = 2'd0;
      step_x                = 6'd0;
      step_y                = 6'd0;
      step_x_last           = ctu_cols_last == 6'd0;
      step_y_last           = ctu_rows_last == 6'd0;
      step_region_col       = (region_width == 4'd0) ? 2'd3 : 2'd0;
      step_region_row       = (region_height == 4'd0) ? 2'd3 : 2'd0;
      step_region_col_count = 4'd0;
      step_region_row_count = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    next_comp             <= step_comp;
    next_x                <= step_x;
    next_y                <= step_y;
    next_x_last           <= step_x_last;
    next_y_last           <= step_y_last;
    next_region_col       <= step_region_col;
    next_region_row       <= step_region_row;
    next_region_col_count <= step_region_col_count;
    next_region_row_count <= step_region_row_count;
  end

  // Frame size of the following frame, one cycle behind its position
  logic [3:0]  size_width8;
  logic [3:0]  size_height8;
  logic        size_luma;

  assign size_width8  = next_x_last ? edge_width8 : 4'd8;
  assign size_height8 = next_y_last ? edge_height8 : 4'd8;
  assign size_luma    = next_comp == 2'd0;

  always_ff @(posedge clk) begin
    if (size_luma) begin
      next_beats_last   <= {size_width8, 1'b1};
      next_rows_last    <= {size_height8[3:0], 3'b101};
      next_interior_end <= {size_height8[3:0], 3'b011};
      next_width        <= {size_width8[2:0], 1'b0} - 4'd1;
      next_height       <= {size_height8[2:0], 1'b0} - 4'd1;
      next_class        <= {1'b0, region_number(next_region_row, next_region_col)};
    end else begin
      next_beats_last   <= {1'b0, size_width8} + 5'd1;
      next_rows_last    <= {1'b0, size_height8, 2'b01} + 7'd4;
      next_interior_end <= {1'b0, size_height8, 2'b11};
      next_width        <= size_width8 - 4'd1;
      next_height       <= size_height8 - 4'd1;
      next_class        <= (next_comp == 2'd1) ? 5'd16 : 5'd17;
    end
    next_pic_last <= (next_comp == 2'd2) & next_x_last & next_y_last;
  end

  // --------------------------------------------------------------------------
  // Expected tag
  // --------------------------------------------------------------------------

  logic [4:0]  beat_col;
  logic [6:0]  beat_row;
  logic [1:0]  col_phase;
  logic        col_last;
  logic        row_last;
  logic        interior;
  logic        expect_start;
  logic        expect_end;
  logic        forward;
  logic        frame_change;
  logic        frame_gclk;
  logic        count_gclk;

  assign expect_end   = frame_pic_last & row_last & col_last;
  assign expect_tag   = {frame_comp, beat_row, beat_col, expect_end, expect_start};
  assign frame_change = forward & col_last & row_last;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_change | prep_done | core_rst),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    if (core_rst) begin
      frame_comp       <= 2'd0;
      ctu_x            <= 6'd0;
      ctu_y            <= 6'd0;
      ctu_x_last       <= 1'b0;
      ctu_y_last       <= 1'b0;
      region_col       <= 2'd0;
      region_row       <= 2'd0;
      region_col_count <= 4'd0;
      region_row_count <= 4'd0;
      beats_last       <= 5'd0;
      rows_last        <= 7'd0;
      interior_end     <= 7'd0;
      frame_width      <= 4'd0;
      frame_height     <= 4'd0;
      frame_class      <= 5'd0;
      frame_pic_last   <= 1'b0;
    end else begin
      frame_comp       <= next_comp;
      ctu_x            <= next_x;
      ctu_y            <= next_y;
      ctu_x_last       <= next_x_last;
      ctu_y_last       <= next_y_last;
      region_col       <= next_region_col;
      region_row       <= next_region_row;
      region_col_count <= next_region_col_count;
      region_row_count <= next_region_row_count;
      beats_last       <= next_beats_last;
      rows_last        <= next_rows_last;
      interior_end     <= next_interior_end;
      frame_width      <= next_width;
      frame_height     <= next_height;
      frame_class      <= next_class;
      frame_pic_last   <= next_pic_last;
    end
  end

  // Beat and row counters
  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (forward | prep_done | core_rst),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (core_rst | prep_done) begin
      beat_col     <= 5'd0;
      beat_row     <= 7'd0;
      col_phase    <= 2'd0;
      col_last     <= 1'b0;
      row_last     <= 1'b0;
      interior     <= 1'b0;
      expect_start <= ~core_rst;
    end else begin
      expect_start <= 1'b0;
      if (!col_last) begin
        beat_col  <= beat_col + 5'd1;
        col_phase <= (col_phase == 2'd2) ? 2'd0 : col_phase + 2'd1;
        col_last  <= (beat_col + 5'd1) == beats_last;
      end else begin
        beat_col  <= 5'd0;
        col_phase <= 2'd0;
        col_last  <= 1'b0;
        if (!row_last) begin
          beat_row <= beat_row + 7'd1;
          row_last <= (beat_row + 7'd1) == rows_last;
          interior <= ((beat_row + 7'd1) == 7'd3) | (interior & ((beat_row + 7'd1) != interior_end));
        end else begin
          beat_row <= 7'd0;
          row_last <= 1'b0;
          interior <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag check and picture control
  // --------------------------------------------------------------------------

  logic forward_ready;
  logic tag_error;
  logic abort;
  logic picture_end;
  logic msg_pending;
  logic msg_wait_end;
  logic msg_wait_next;
  logic esao_seen;
  logic init_done;

  assign forward_ready = ~beat_valid | beat_ready;
  assign init_done     = cfg_loaded & esao_seen & ~esao_busy;

  always_comb begin
    pop           = 1'b0;
    forward       = 1'b0;
    tag_error     = 1'b0;
    abort         = 1'b0;
    begin_picture = 1'b0;
    case (mode)
      MODE_RUN: begin
        if (head_valid) begin
          if (match) begin
            pop     = forward_ready;
            forward = forward_ready;
          end else begin
            // An out-of-place start beat stays at the head for the next picture
            tag_error = 1'b1;
            abort     = 1'b1;
            pop       = ~head[80];
          end
        end
      end
      MODE_SEEK: begin
        if (head_valid) begin
          if (head_start) begin
            begin_picture = ~msg_pending;
          end else begin
            pop = 1'b1;
          end
        end
      end
      MODE_IDLE: begin
        if (head_valid) begin
          if (head_start) begin
            begin_picture = ~msg_pending;
          end else begin
            pop       = 1'b1;
            tag_error = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign picture_end   = forward & expect_end;
  assign msg_wait_next = (msg_wait_end | picture_end) & ~msg_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mode         <= MODE_INIT;
      prep_step    <= 3'd0;
      msg_pending  <= 1'b0;
      msg_wait_end <= 1'b0;
      esao_seen    <= 1'b0;
      tag_errors   <= 8'd0;
      pic_start    <= 1'b0;
      flush        <= 1'b0;
      pic_abort    <= 1'b0;
    end else begin
      pic_start <= begin_picture;
      flush     <= abort;
      pic_abort <= flush;

      if (esao_busy) begin
        esao_seen <= 1'b1;
      end

      if (tag_error && tag_errors != 8'hFF) begin
        tag_errors <= tag_errors + 8'd1;
      end

      if (abort | picture_end) begin
        msg_pending <= 1'b1;
      end else if (msg_done) begin
        msg_pending <= 1'b0;
      end

      msg_wait_end <= msg_wait_next;

      case (mode)
        MODE_INIT: begin
          if (init_done) begin
            mode <= MODE_SEEK;
          end
        end
        MODE_SEEK, MODE_IDLE: begin
          if (begin_picture) begin
            mode      <= MODE_PREP;
            prep_step <= 3'd0;
          end else if (tag_error) begin
            mode <= MODE_SEEK;
          end
        end
        MODE_PREP: begin
          prep_step <= prep_step + 3'd1;
          if (prep_done) begin
            mode <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (abort) begin
            mode <= MODE_SEEK;
          end else if (picture_end) begin
            mode <= MODE_IDLE;
          end
        end
        default: begin
          mode <= MODE_INIT;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // A beat with the end flag closes the port at once. The flag is only known
  // to be the picture end once the checker reaches it, so the hold is lifted
  // there, and the result message keeps the port closed after a real end.
  logic end_hold;
  logic end_hold_next;
  logic ready_next;

  assign end_hold_next = (end_hold & ~(pop & head[81])) | (accept & smp_data[81]);
  assign ready_next    = ~core_rst & (mode != MODE_INIT) & ~msg_wait_next & ~end_hold_next
                         & ((queue_count_next + {1'b0, accept}) <= 2'd1);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      end_hold <= 1'b0;
    end else begin
      end_hold <= end_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat to the window
  // --------------------------------------------------------------------------

  logic forward_gclk;

  clock_gate u_forward_gate (
    .clk     (clk),
    .enable  (forward | core_rst),
    .scan_en (scan_en),
    .gclk    (forward_gclk)
  );

  always_ff @(posedge forward_gclk) begin
    beat_samples     <= head[79:0];
    beat_row_first   <= beat_col == 5'd0;
    beat_row_last    <= col_last;
    beat_interior    <= interior;
    beat_frame_first <= (beat_col == 5'd0) & (beat_row == 7'd0);
    beat_phase       <= col_phase;
    beat_comp        <= frame_comp;
    beat_class       <= frame_class;
    beat_width       <= frame_width;
    beat_height      <= frame_height;
    beat_pic_last    <= frame_pic_last;
  end

  always_ff @(posedge clk) begin
    if (core_rst | abort) begin
      beat_valid <= 1'b0;
    end else if (forward) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Registers start unknown, so the assertions wait for the first reset
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      assert_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (core_rst || !assert_armed) queue_count <= 2'd2);
  assert property (@(posedge clk) disable iff (core_rst || !assert_armed) !(queue_count == 2'd2 && port_valid && !pop));
  assert property (@(posedge clk) disable iff (core_rst || !assert_armed) !(pop && !head_valid));
  assert property (@(posedge clk) disable iff (core_rst || !assert_armed) !(forward && beat_valid && !beat_ready));
  assert property (@(posedge clk) disable iff (core_rst || !assert_armed) !(mode == MODE_RUN && beat_row > rows_last));

endmodule
