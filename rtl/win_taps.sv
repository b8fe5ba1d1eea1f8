// ============================================================================
// win_taps.sv  Tap sums, ESAO sign comparisons and error
// ============================================================================

module win_taps (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         centre_valid,
  input  logic [69:0]  centre_row,
  input  logic [29:0]  upper_row,
  input  logic [29:0]  lower_row,
  input  logic [10:0]  outer_sum,
  input  logic [10:0]  inner_sum,
  input  logic [9:0]   centre_orig,
  input  logic         centre_frame_first,
  input  logic         centre_frame_last,
  input  logic         centre_pic_last,
  input  logic [1:0]   centre_comp,
  input  logic [4:0]   centre_class,

  output logic         entry_valid,
  output logic [133:0] entry
);

  logic [9:0] centre [7];
  logic [9:0] upper  [3];
  logic [9:0] lower  [3];

  for (genvar i = 0; i < 7; i++) begin : g_centre
    assign centre[i] = centre_row[10 * i +: 10];
  end
  for (genvar i = 0; i < 3; i++) begin : g_neighbour
    assign upper[i] = upper_row[10 * i +: 10];
    assign lower[i] = lower_row[10 * i +: 10];
  end

  // --------------------------------------------------------------------------
  // Sums and comparisons
  // --------------------------------------------------------------------------

  logic [9:0]  neighbour [8];
  logic [10:0] taps [8];
  logic [9:0]  tap_centre;
  logic [9:0]  orig;
  logic [10:0] error;
  logic [7:0]  above;
  logic [7:0]  not_below;
  logic [3:0]  above_sum;
  logic [3:0]  not_below_sum;
  logic [3:0]  above_count;
  logic [3:0]  not_below_count;
  logic        frame_first;
  logic        frame_last;
  logic        pic_last;
  logic [1:0]  comp;
  logic [4:0]  class_number;
  logic        taps_gclk;

  assign neighbour[0] = upper[0];
  assign neighbour[1] = upper[1];
  assign neighbour[2] = upper[2];
  assign neighbour[3] = centre[2];
  assign neighbour[4] = centre[4];
  assign neighbour[5] = lower[0];
  assign neighbour[6] = lower[1];
  assign neighbour[7] = lower[2];

  // The class 8 + above - below is counted as above plus not below. The two
  // counts are registered and added as the entry is written.
  always_comb begin
    above_sum     = 4'd0;
    not_below_sum = 4'd0;
    for (int i = 0; i < 8; i++) begin
      above[i]      = centre[3] > neighbour[i];
      not_below[i]  = centre[3] >= neighbour[i];
      above_sum     = above_sum + {3'd0, above[i]};
      not_below_sum = not_below_sum + {3'd0, not_below[i]};
    end
  end

  clock_gate u_taps_gate (
    .clk     (clk),
    .enable  (centre_valid | rst),
    .scan_en (scan_en),
    .gclk    (taps_gclk)
  );

  always_ff @(posedge taps_gclk) begin
    taps[0]         <= outer_sum;
    taps[1]         <= inner_sum;
    taps[2]         <= {1'b0, upper[0]} + {1'b0, lower[2]};
    taps[3]         <= {1'b0, upper[1]} + {1'b0, lower[1]};
    taps[4]         <= {1'b0, upper[2]} + {1'b0, lower[0]};
    taps[5]         <= {1'b0, centre[0]} + {1'b0, centre[6]};
    taps[6]         <= {1'b0, centre[1]} + {1'b0, centre[5]};
    taps[7]         <= {1'b0, centre[2]} + {1'b0, centre[4]};
    tap_centre      <= centre[3];
    orig            <= centre_orig;
    error           <= {1'b0, centre_orig} - {1'b0, centre[3]};
    above_count     <= above_sum;
    not_below_count <= not_below_sum;
    frame_first     <= centre_frame_first;
    frame_last      <= centre_frame_last;
    pic_last        <= centre_pic_last;
    comp            <= centre_comp;
    class_number    <= centre_class;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= centre_valid;
    end
  end

  // --------------------------------------------------------------------------
  // ESAO class
  // --------------------------------------------------------------------------

  logic [4:0] esao_class;

  assign esao_class = {1'b0, above_count} + {1'b0, not_below_count};

  // Entry layout: taps t0..t7, t8, orig, ESAO class, error, comp, class, flags
  assign entry = {pic_last, frame_last, frame_first, class_number, comp, error, esao_class, orig,
                  tap_centre, taps[7], taps[6], taps[5], taps[4], taps[3], taps[2], taps[1], taps[0]};

endmodule
