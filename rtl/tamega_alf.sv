// ============================================================================
// tamega_alf.sv  ALF and ESAO parameter estimator, top level
// ============================================================================

module tamega_alf #(
  parameter int L = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  output logic        smp_ready,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int ROWS   = L / 3;
  localparam int PERIOD = 54 / L;

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // Resets
  logic                       port_rst;
  logic                       core_rst;
  logic                       ring_rst;

  // Configuration and status
  logic [63:0]                shadow;
  logic                       shadow_written;
  logic [23:0]                status;
  logic [63:0]                cfg_word;
  logic                       cfg_loaded;
  logic [7:0]                 tag_errors;
  logic [15:0]                pictures_done;

  // Picture control
  logic                       pic_start;
  logic [15:0]                pic_number;
  logic [11:0]                pic_width;
  logic [11:0]                pic_height;
  logic [15:0]                pic_lambda_luma;
  logic [15:0]                pic_lambda_chroma;
  logic [2:0]                 pic_alf_enable;
  logic [2:0]                 pic_esao_enable;
  logic                       pic_abort;
  logic                       flush;
  logic                       msg_done;

  // Beats to the window
  logic                       beat_valid;
  logic                       beat_ready;
  logic [79:0]                beat_samples;
  logic                       beat_row_first;
  logic                       beat_row_last;
  logic                       beat_interior;
  logic                       beat_frame_first;
  logic [1:0]                 beat_phase;
  logic [1:0]                 beat_comp;
  logic [4:0]                 beat_class;
  logic [3:0]                 beat_width;
  logic [3:0]                 beat_height;
  logic                       beat_pic_last;

  // Tap FIFO head
  logic                       tap_valid;
  logic                       tap_pop;
  logic [98:0]                tap_t;
  logic [9:0]                 tap_orig;
  logic [4:0]                 tap_esao_class;
  logic [3:0]                 tap_band;
  logic [10:0]                tap_error;
  logic [1:0]                 tap_comp;
  logic [4:0]                 tap_class;
  logic                       tap_frame_first;
  logic                       tap_frame_last;
  logic                       tap_pic_last;

  // Lane rows
  logic [ROWS*99-1:0]         row_t;
  logic [ROWS*10-1:0]         row_orig;
  logic [ROWS*PERIOD-1:0]     row_slot;
  logic [ROWS-1:0]            row_acc_valid;
  logic [ROWS-1:0]            row_acc_first;
  logic [ROWS-1:0]            row_clock_en;
  logic [L*PERIOD*34-1:0]     lane_totals;

  // Fold
  logic                       fold_capture;
  logic [4:0]                 fold_class;
  logic                       fold_pic_last;
  logic                       fold_busy;
  logic                       stat_rd_en;
  logic [7:0]                 stat_rd_addr;
  logic [255:0]               stat_rd_data;
  logic                       stats_done;

  // ESAO
  logic                       esao_request;
  logic [4:0]                 esao_class;
  logic [3:0]                 esao_band;
  logic [10:0]                esao_error;
  logic [1:0]                 esao_comp;
  logic                       esao_rd_en;
  logic                       esao_rd_clear;
  logic [7:0]                 esao_rd_addr;
  logic [255:0]               esao_rd_data;
  logic                       esao_clear_start;
  logic                       esao_busy;

  // Result words
  logic                       word_valid;
  logic [63:0]                word_data;
  logic                       word_ready;

  // --------------------------------------------------------------------------
  // Reset stages
  // --------------------------------------------------------------------------

  core_reset u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst (port_rst),
    .core_rst (core_rst)
  );

  ring_reset u_ring_reset (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_rst   (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Sample interface and window
  // --------------------------------------------------------------------------

  smp_if u_smp_if (
    .clk               (clk),
    .port_rst          (port_rst),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_ready         (smp_ready),
    .cfg_word          (cfg_word),
    .cfg_loaded        (cfg_loaded),
    .esao_busy         (esao_busy),
    .msg_done          (msg_done),
    .pic_start         (pic_start),
    .pic_number        (pic_number),
    .pic_width         (pic_width),
    .pic_height        (pic_height),
    .pic_lambda_luma   (pic_lambda_luma),
    .pic_lambda_chroma (pic_lambda_chroma),
    .pic_alf_enable    (pic_alf_enable),
    .pic_esao_enable   (pic_esao_enable),
    .pic_abort         (pic_abort),
    .flush             (flush),
    .tag_errors        (tag_errors),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_samples      (beat_samples),
    .beat_row_first    (beat_row_first),
    .beat_row_last     (beat_row_last),
    .beat_interior     (beat_interior),
    .beat_frame_first  (beat_frame_first),
    .beat_phase        (beat_phase),
    .beat_comp         (beat_comp),
    .beat_class        (beat_class),
    .beat_width        (beat_width),
    .beat_height       (beat_height),
    .beat_pic_last     (beat_pic_last)
  );

  win #(
    .L (L)
  ) u_win (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .flush            (flush),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_samples     (beat_samples),
    .beat_row_first   (beat_row_first),
    .beat_row_last    (beat_row_last),
    .beat_interior    (beat_interior),
    .beat_frame_first (beat_frame_first),
    .beat_phase       (beat_phase),
    .beat_comp        (beat_comp),
    .beat_class       (beat_class),
    .beat_width       (beat_width),
    .beat_height      (beat_height),
    .beat_pic_last    (beat_pic_last),
    .tap_valid        (tap_valid),
    .tap_pop          (tap_pop),
    .tap_t            (tap_t),
    .tap_orig         (tap_orig),
    .tap_esao_class   (tap_esao_class),
    .tap_band         (tap_band),
    .tap_error        (tap_error),
    .tap_comp         (tap_comp),
    .tap_class        (tap_class),
    .tap_frame_first  (tap_frame_first),
    .tap_frame_last   (tap_frame_last),
    .tap_pic_last     (tap_pic_last)
  );

  // --------------------------------------------------------------------------
  // Lane sequencer and lanes
  // --------------------------------------------------------------------------

  lane_seq #(
    .L (L)
  ) u_seq (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .flush           (flush),
    .tap_valid       (tap_valid),
    .tap_pop         (tap_pop),
    .tap_t           (tap_t),
    .tap_orig        (tap_orig),
    .tap_esao_class  (tap_esao_class),
    .tap_band        (tap_band),
    .tap_error       (tap_error),
    .tap_comp        (tap_comp),
    .tap_class       (tap_class),
    .tap_frame_first (tap_frame_first),
    .tap_frame_last  (tap_frame_last),
    .tap_pic_last    (tap_pic_last),
    .row_t           (row_t),
    .row_orig        (row_orig),
    .row_slot        (row_slot),
    .row_acc_valid   (row_acc_valid),
    .row_acc_first   (row_acc_first),
    .row_clock_en    (row_clock_en),
    .fold_capture    (fold_capture),
    .fold_class      (fold_class),
    .fold_pic_last   (fold_pic_last),
    .fold_busy       (fold_busy),
    .esao_request    (esao_request),
    .esao_class      (esao_class),
    .esao_band       (esao_band),
    .esao_error      (esao_error),
    .esao_comp       (esao_comp)
  );

  // Lane n computes terms PERIOD*n to PERIOD*n+PERIOD-1 from row n/3
  for (genvar n = 0; n < L; n++) begin : u_lane
    localparam int ROW = n / 3;

    lane #(
      .INDEX  (n),
      .PERIOD (PERIOD)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .clock_en      (row_clock_en[ROW]),
      .row_t         (row_t[99*ROW +: 99]),
      .row_orig      (row_orig[10*ROW +: 10]),
      .row_slot      (row_slot[PERIOD*ROW +: PERIOD]),
      .row_acc_valid (row_acc_valid[ROW]),
      .row_acc_first (row_acc_first[ROW]),
      .acc_total     (lane_totals[PERIOD*34*n +: PERIOD*34])
    );
  end

  // --------------------------------------------------------------------------
  // Fold and ESAO
  // --------------------------------------------------------------------------

  fold u_fold (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .pic_start     (pic_start),
    .fold_capture  (fold_capture),
    .fold_class    (fold_class),
    .fold_pic_last (fold_pic_last),
    .lane_totals   (lane_totals),
    .fold_busy     (fold_busy),
    .stat_rd_en    (stat_rd_en),
    .stat_rd_addr  (stat_rd_addr),
    .stat_rd_data  (stat_rd_data),
    .stats_done    (stats_done)
  );

  esao #(
    .L (L)
  ) u_esao (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .esao_request     (esao_request),
    .esao_class       (esao_class),
    .esao_band        (esao_band),
    .esao_error       (esao_error),
    .esao_comp        (esao_comp),
    .esao_rd_en       (esao_rd_en),
    .esao_rd_clear    (esao_rd_clear),
    .esao_rd_addr     (esao_rd_addr),
    .esao_rd_data     (esao_rd_data),
    .esao_clear_start (esao_clear_start),
    .esao_busy        (esao_busy)
  );

  // --------------------------------------------------------------------------
  // Solver and result interface
  // --------------------------------------------------------------------------

  solver u_solver (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .pic_number        (pic_number),
    .pic_width         (pic_width),
    .pic_height        (pic_height),
    .pic_lambda_luma   (pic_lambda_luma),
    .pic_lambda_chroma (pic_lambda_chroma),
    .pic_alf_enable    (pic_alf_enable),
    .pic_esao_enable   (pic_esao_enable),
    .stats_done        (stats_done),
    .pic_abort         (pic_abort),
    .stat_rd_en        (stat_rd_en),
    .stat_rd_addr      (stat_rd_addr),
    .stat_rd_data      (stat_rd_data),
    .esao_rd_en        (esao_rd_en),
    .esao_rd_clear     (esao_rd_clear),
    .esao_rd_addr      (esao_rd_addr),
    .esao_clear_start  (esao_clear_start),
    .esao_rd_data      (esao_rd_data),
    .esao_busy         (esao_busy),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_ready        (word_ready),
    .msg_done          (msg_done)
  );

  res_if u_res_if (
    .clk           (clk),
    .port_rst      (port_rst),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .pictures_done (pictures_done)
  );

  // --------------------------------------------------------------------------
  // Register ring and configuration crossing
  // --------------------------------------------------------------------------

  ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_si        (ring_si),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_so        (ring_so),
    .shadow         (shadow),
    .shadow_written (shadow_written),
    .status         (status)
  );

  cfg_sync u_cfg_sync (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .shadow         (shadow),
    .shadow_written (shadow_written),
    .status         (status),
    .clk            (clk),
    .core_rst       (core_rst),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .cfg_word       (cfg_word),
    .cfg_loaded     (cfg_loaded),
    .tag_errors     (tag_errors),
    .pictures_done  (pictures_done)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after placement, which connects scan_in and
  // drives scan_out.
  assign scan_out = '0;

endmodule
