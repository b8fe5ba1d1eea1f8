// ============================================================================
// win_step.sv  Word buffers, column stepping and the 7x7 window
// ============================================================================

module win_step (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         capture_valid,
  input  logic [1:0]   capture_index,
  input  logic         capture_swap,
  input  logic [59:0]  read_data0,
  input  logic [59:0]  read_data1,

  input  logic         unit_start,
  input  logic [5:0]   unit_mask,
  input  logic         unit_first,
  input  logic         unit_last,
  input  logic [1:0]   unit_comp,
  input  logic [4:0]   unit_class,
  input  logic         unit_pic_last,

  input  logic         credit,
  output logic         transfer,
  output logic         emit,

  output logic         centre_valid,
  output logic [69:0]  centre_row,
  output logic [29:0]  upper_row,
  output logic [29:0]  lower_row,
  output logic [10:0]  outer_sum,
  output logic [10:0]  inner_sum,
  output logic [9:0]   centre_orig,
  output logic         centre_frame_first,
  output logic         centre_frame_last,
  output logic         centre_pic_last,
  output logic [1:0]   centre_comp,
  output logic [4:0]   centre_class
);

  // --------------------------------------------------------------------------
  // Next-word registers
  // --------------------------------------------------------------------------

  logic [59:0] next_rows [7];
  logic [59:0] next_orig;
  logic        next_full;
  logic [59:0] even_data;
  logic [59:0] odd_data;

  assign even_data = capture_swap ? read_data1 : read_data0;
  assign odd_data  = capture_swap ? read_data0 : read_data1;

  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic capture_gclk;

    clock_gate u_capture_gate (
      .clk     (clk),
      .enable  ((capture_valid & (capture_index == 2'(i))) | rst),
      .scan_en (scan_en),
      .gclk    (capture_gclk)
    );

    logic [59:0] even_word;
    logic [59:0] odd_word;

    always_ff @(posedge capture_gclk) begin
      even_word <= even_data;
      odd_word  <= odd_data;
    end

    assign next_rows[2 * i] = even_word;
    if (i < 3) begin : g_odd
      assign next_rows[2 * i + 1] = odd_word;
    end else begin : g_orig
      assign next_orig = odd_word;
    end
  end

  logic [5:0] next_mask;
  logic       next_first;
  logic       next_last;
  logic [1:0] next_comp;
  logic [4:0] next_class;
  logic       next_pic_last;
  logic       unit_gclk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_start | rst),
    .scan_en (scan_en),
    .gclk    (unit_gclk)
  );

  always_ff @(posedge unit_gclk) begin
    next_mask     <= unit_mask;
    next_first    <= unit_first;
    next_last     <= unit_last;
    next_comp     <= unit_comp;
    next_class    <= unit_class;
    next_pic_last <= unit_pic_last;
  end

  // --------------------------------------------------------------------------
  // Column stepping
  // --------------------------------------------------------------------------

  logic [59:0] cur_rows [7];
  logic [59:0] cur_orig;
  logic        cur_valid;
  logic [2:0]  cur_step;
  logic [5:0]  cur_mask;
  logic        cur_first;
  logic        cur_last;
  logic [1:0]  cur_comp;
  logic [4:0]  cur_class;
  logic        cur_pic_last;
  logic        step;
  logic        cur_gclk;

  assign step     = cur_valid & (~cur_mask[0] | credit);
  assign emit     = step & cur_mask[0];
  assign transfer = next_full & (~cur_valid | (step & (cur_step == 3'd5)));

  always_ff @(posedge clk) begin
    if (rst) begin
      next_full <= 1'b0;
      cur_valid <= 1'b0;
      cur_step  <= 3'd0;
    end else begin
      if (capture_valid & (capture_index == 2'd3)) begin
        next_full <= 1'b1;
      end else if (transfer) begin
        next_full <= 1'b0;
      end
      if (transfer) begin
        cur_valid <= 1'b1;
        cur_step  <= 3'd0;
      end else if (step) begin
        cur_valid <= cur_step != 3'd5;
        cur_step  <= cur_step + 3'd1;
      end
    end
  end

  clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (transfer | step | rst),
    .scan_en (scan_en),
    .gclk    (cur_gclk)
  );

  always_ff @(posedge cur_gclk) begin
    if (transfer) begin
      cur_rows     <= next_rows;
      cur_orig     <= next_orig;
      cur_mask     <= next_mask;
      cur_first    <= next_first;
      cur_last     <= next_last;
      cur_comp     <= next_comp;
      cur_class    <= next_class;
      cur_pic_last <= next_pic_last;
    end else begin
      for (int i = 0; i < 7; i++) begin
        cur_rows[i] <= {10'd0, cur_rows[i][59:10]};
      end
      cur_orig  <= {10'd0, cur_orig[59:10]};
      cur_mask  <= {1'b0, cur_mask[5:1]};
      cur_first <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Window registers
  // --------------------------------------------------------------------------

  // Each step shifts in column x+3. Row y keeps x-3 to x+3, rows y-1 and y+1
  // keep x-1 to x+3, and the outer pairs are summed on entry and delayed to x.
  logic [9:0]  row_centre [7];
  logic [9:0]  row_upper  [5];
  logic [9:0]  row_lower  [5];
  logic [10:0] sum_outer  [4];
  logic [10:0] sum_inner  [4];
  logic [9:0]  orig_delay [4];
  logic        window_gclk;

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (step | rst),
    .scan_en (scan_en),
    .gclk    (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    for (int i = 0; i < 6; i++) begin
      row_centre[i] <= row_centre[i + 1];
    end
    row_centre[6] <= cur_rows[3][9:0];
    for (int i = 0; i < 4; i++) begin
      row_upper[i] <= row_upper[i + 1];
      row_lower[i] <= row_lower[i + 1];
    end
    row_upper[4] <= cur_rows[2][9:0];
    row_lower[4] <= cur_rows[4][9:0];
    for (int i = 0; i < 3; i++) begin
      sum_outer[i]  <= sum_outer[i + 1];
      sum_inner[i]  <= sum_inner[i + 1];
      orig_delay[i] <= orig_delay[i + 1];
    end
    sum_outer[3]  <= {1'b0, cur_rows[0][9:0]} + {1'b0, cur_rows[6][9:0]};
    sum_inner[3]  <= {1'b0, cur_rows[1][9:0]} + {1'b0, cur_rows[5][9:0]};
    orig_delay[3] <= cur_orig[9:0];

    centre_frame_first <= cur_first;
    centre_frame_last  <= cur_last & cur_mask[0] & ~cur_mask[1];
    centre_pic_last    <= cur_last & cur_mask[0] & ~cur_mask[1] & cur_pic_last;
    centre_comp        <= cur_comp;
    centre_class       <= cur_class;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= emit;
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_centre
    assign centre_row[10 * i +: 10] = row_centre[i];
  end
  for (genvar i = 0; i < 3; i++) begin : g_neighbour
    assign upper_row[10 * i +: 10] = row_upper[i];
    assign lower_row[10 * i +: 10] = row_lower[i];
  end

  assign outer_sum   = sum_outer[0];
  assign inner_sum   = sum_inner[0];
  assign centre_orig = orig_delay[0];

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

  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(capture_valid && capture_index == 2'd0 && next_full && !transfer));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(unit_start && next_full && !transfer));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(emit && !credit));

endmodule
