// ============================================================================
// win.sv  Line buffers, 7x7 window and tap FIFO
// ============================================================================

module win #(
  parameter int L = 18
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [79:0] beat_samples,
  input  logic        beat_row_first,
  input  logic        beat_row_last,
  input  logic        beat_interior,
  input  logic        beat_frame_first,
  input  logic [1:0]  beat_phase,
  input  logic [1:0]  beat_comp,
  input  logic [4:0]  beat_class,
  input  logic [3:0]  beat_width,
  input  logic [3:0]  beat_height,
  input  logic        beat_pic_last,

  output logic        tap_valid,
  input  logic        tap_pop,
  output logic [98:0] tap_t,
  output logic [9:0]  tap_orig,
  output logic [4:0]  tap_esao_class,
  output logic [3:0]  tap_band,
  output logic [10:0] tap_error,
  output logic [1:0]  tap_comp,
  output logic [4:0]  tap_class,
  output logic        tap_frame_first,
  output logic        tap_frame_last,
  output logic        tap_pic_last
);

  // Sizes that follow the sample period of 54/L cycles. At two cycles a
  // sample the ten steps without a centre at a chroma row change take five
  // pops, so the FIFO keeps seven entries behind its head instead of four.
  localparam int PERIOD     = 54 / L;
  localparam int FIFO_DEPTH = (PERIOD == 2) ? 7 : 4;

  logic rst;

  assign rst = core_rst | flush;

  // --------------------------------------------------------------------------
  // Input packing
  // --------------------------------------------------------------------------

  logic        row_slot_free;
  logic        orig_slot_free;
  logic        desc_free;
  logic        row_start;
  logic        orig_start;
  logic        desc_load;
  logic        row_done;
  logic        write_request;
  logic        write_macro;
  logic [6:0]  write_addr;
  logic [59:0] write_data;
  logic        write_grant;

  win_pack #(
    .PERIOD (PERIOD)
  ) u_win_pack (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_samples     (beat_samples),
    .beat_row_first   (beat_row_first),
    .beat_row_last    (beat_row_last),
    .beat_interior    (beat_interior),
    .beat_frame_first (beat_frame_first),
    .beat_phase       (beat_phase),
    .row_slot_free    (row_slot_free),
    .orig_slot_free   (orig_slot_free),
    .desc_free        (desc_free),
    .row_start        (row_start),
    .orig_start       (orig_start),
    .desc_load        (desc_load),
    .row_done         (row_done),
    .write_request    (write_request),
    .write_macro      (write_macro),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_grant      (write_grant)
  );

  // --------------------------------------------------------------------------
  // Read sequencing
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       read_request;
  logic [1:0] read_index;
  logic       read_swap;
  logic [6:0] read_addr0;
  logic [6:0] read_addr1;
  logic       unit_start;
  logic [5:0] unit_mask;
  logic       unit_first;
  logic       unit_last;
  logic [1:0] unit_comp;
  logic [4:0] unit_class;
  logic       unit_pic_last;

  win_fetch u_win_fetch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .desc_load      (desc_load),
    .desc_comp      (beat_comp),
    .desc_class     (beat_class),
    .desc_width     (beat_width),
    .desc_height    (beat_height),
    .desc_pic_last  (beat_pic_last),
    .desc_free      (desc_free),
    .row_start      (row_start),
    .orig_start     (orig_start),
    .row_done       (row_done),
    .row_slot_free  (row_slot_free),
    .orig_slot_free (orig_slot_free),
    .transfer       (transfer),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_swap      (read_swap),
    .read_addr0     (read_addr0),
    .read_addr1     (read_addr1),
    .unit_start     (unit_start),
    .unit_mask      (unit_mask),
    .unit_first     (unit_first),
    .unit_last      (unit_last),
    .unit_comp      (unit_comp),
    .unit_class     (unit_class),
    .unit_pic_last  (unit_pic_last)
  );

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  // Reads take both macros for four cycles per word column, and a write goes
  // to its macro in any other cycle. Every macro input comes from a register.
  logic        buf_ce    [2];
  logic        buf_we    [2];
  logic [6:0]  buf_addr  [2];
  logic [63:0] buf_wdata [2];
  logic [63:0] buf_rdata [2];
  logic        buf_write [2];
  logic [6:0]  read_addr [2];

  assign write_grant  = write_request & ~read_request;
  assign read_addr[0] = read_addr0;
  assign read_addr[1] = read_addr1;

  for (genvar m = 0; m < 2; m++) begin : g_port
    logic wdata_gclk;

    assign buf_write[m] = write_grant & (write_macro == 1'(m));

    always_ff @(posedge clk) begin
      if (rst) begin
        buf_ce[m] <= 1'b0;
        buf_we[m] <= 1'b0;
      end else begin
        buf_ce[m] <= read_request | buf_write[m];
        buf_we[m] <= buf_write[m];
      end
      buf_addr[m] <= read_request ? read_addr[m] : write_addr;
    end

    clock_gate u_wdata_gate (
      .clk     (clk),
      .enable  (buf_write[m] | rst),
      .scan_en (scan_en),
      .gclk    (wdata_gclk)
    );

    logic [63:0] wdata;

    always_ff @(posedge wdata_gclk) begin
      wdata <= {4'd0, write_data};
    end

    assign buf_wdata[m] = wdata;
  end

  sram_128x64 u_win_buf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buf_ce[0]),
    .we      (buf_we[0]),
    .addr    (buf_addr[0]),
    .wdata   (buf_wdata[0]),
    .rdata   (buf_rdata[0])
  );

  sram_128x64 u_win_buf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buf_ce[1]),
    .we      (buf_we[1]),
    .addr    (buf_addr[1]),
    .wdata   (buf_wdata[1]),
    .rdata   (buf_rdata[1])
  );

  // Read data arrives in the second cycle after the request
  logic       issue_valid;
  logic [1:0] issue_index;
  logic       issue_swap;
  logic       capture_valid;
  logic [1:0] capture_index;
  logic       capture_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      issue_valid   <= read_request;
      capture_valid <= issue_valid;
    end
    issue_index   <= read_index;
    issue_swap    <= read_swap;
    capture_index <= issue_index;
    capture_swap  <= issue_swap;
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic        credit;
  logic        emit;
  logic        centre_valid;
  logic [69:0] centre_row;
  logic [29:0] upper_row;
  logic [29:0] lower_row;
  logic [10:0] outer_sum;
  logic [10:0] inner_sum;
  logic [9:0]  centre_orig;
  logic        centre_frame_first;
  logic        centre_frame_last;
  logic        centre_pic_last;
  logic [1:0]  centre_comp;
  logic [4:0]  centre_class;

  win_step u_win_step (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .capture_valid      (capture_valid),
    .capture_index      (capture_index),
    .capture_swap       (capture_swap),
    .read_data0         (buf_rdata[0][59:0]),
    .read_data1         (buf_rdata[1][59:0]),
    .unit_start         (unit_start),
    .unit_mask          (unit_mask),
    .unit_first         (unit_first),
    .unit_last          (unit_last),
    .unit_comp          (unit_comp),
    .unit_class         (unit_class),
    .unit_pic_last      (unit_pic_last),
    .credit             (credit),
    .transfer           (transfer),
    .emit               (emit),
    .centre_valid       (centre_valid),
    .centre_row         (centre_row),
    .upper_row          (upper_row),
    .lower_row          (lower_row),
    .outer_sum          (outer_sum),
    .inner_sum          (inner_sum),
    .centre_orig        (centre_orig),
    .centre_frame_first (centre_frame_first),
    .centre_frame_last  (centre_frame_last),
    .centre_pic_last    (centre_pic_last),
    .centre_comp        (centre_comp),
    .centre_class       (centre_class)
  );

  // --------------------------------------------------------------------------
  // Taps and FIFO
  // --------------------------------------------------------------------------

  logic         entry_valid;
  logic [133:0] entry;
  logic [133:0] head;

  win_taps u_win_taps (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .centre_valid       (centre_valid),
    .centre_row         (centre_row),
    .upper_row          (upper_row),
    .lower_row          (lower_row),
    .outer_sum          (outer_sum),
    .inner_sum          (inner_sum),
    .centre_orig        (centre_orig),
    .centre_frame_first (centre_frame_first),
    .centre_frame_last  (centre_frame_last),
    .centre_pic_last    (centre_pic_last),
    .centre_comp        (centre_comp),
    .centre_class       (centre_class),
    .entry_valid        (entry_valid),
    .entry              (entry)
  );

  win_fifo #(
    .WIDTH (134),
    .DEPTH (FIFO_DEPTH)
  ) u_win_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .emit        (emit),
    .credit      (credit),
    .write_valid (entry_valid),
    .write_data  (entry),
    .head_valid  (tap_valid),
    .head        (head),
    .pop         (tap_pop)
  );

  assign tap_t           = {1'b0, head[97:0]};
  assign tap_orig        = head[107:98];
  assign tap_esao_class  = head[112:108];
  assign tap_band        = head[97:94];
  assign tap_error       = head[123:113];
  assign tap_comp        = head[125:124];
  assign tap_class       = head[130:126];
  assign tap_frame_first = head[131];
  assign tap_frame_last  = head[132];
  assign tap_pic_last    = head[133];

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

  // One access per macro and cycle: a write never meets a read
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(read_request && write_grant));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(buf_write[0] && buf_write[1]));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) buf_we[0] |-> !issue_valid);
  assert property (@(posedge clk) disable iff (rst || !assert_armed) buf_we[1] |-> !issue_valid);

endmodule
