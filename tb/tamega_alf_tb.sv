// ============================================================================
// tamega_alf_tb.sv  Self-checking top-level testbench of tamega_alf
// ============================================================================

module tamega_alf_tb;

  // --------------------------------------------------------------------------
  // Limits and constants
  // --------------------------------------------------------------------------

  localparam int          MAX_BEATS         = 1 << 21;
  localparam int          MAX_RESULTS       = 1 << 16;
  localparam int          MAX_PICTURES      = 1024;
  localparam int          RING_PERIOD_PS    = 5000;
  localparam int          DRIVE_PS          = 100;
  localparam int          RING_BITS         = 96;
  localparam int          COMMIT_RING_WAIT  = 24;
  localparam int          STATUS_RING_QUIET = 64;
  localparam int          CORE_RESET_MIN    = 8;
  localparam int          RING_RESET_MIN    = 4;
  localparam int          CORE_HOLD_EDGE    = 5;
  localparam int          RING_HOLD_EDGE    = 5;
  localparam int          RING_FIRST_EDGE   = 4;
  localparam logic [15:0] START_TAG         = 16'h0001;
  localparam int          ESAO_CLEAR_CYCLES = 204;

  // smp_ready loads 1 at edge 211 after rst_n rises (synchronizer 2, port stage 1, core stage 2,
  // ESAO clear 204, init mode exit 1, ready register 1) and is first seen 1 at the next edge
  localparam int          FIRST_READY_EDGE  = 212;

  // The configuration reload ends within the clear only if ring_rst_n is high from this edge on
  localparam int          RING_SETTLED_EDGE = 100;

  localparam longint      STALL_CYCLES      = 200000;
  localparam longint      RUN_CYCLES        = 60000000;
  localparam logic [63:0] DEFAULT_CONFIG    = {2'b00, 3'd7, 3'd7, 16'd32, 16'd64, 12'd2160, 12'd3840};

  // rst_n sweep over more than one status loop of six ring cycles, and the gap between resets
  localparam int          SWEEP_STEP_PS     = 100;
  localparam int          SWEEP_SPAN_PS     = 40000;
  localparam int          SWEEP_GAP_RING    = 90;

  localparam logic [3:0]  WORD_HEADER       = 4'h1;
  localparam logic [3:0]  WORD_TRAILER      = 4'hF;

  localparam int          SINK_ALWAYS       = 0;
  localparam int          SINK_RANDOM       = 1;
  localparam int          SINK_HOLD         = 2;
  localparam int          SINK_LIMIT        = 3;
  localparam int          SINK_BURSTS       = 4;
  localparam int          SINK_SLOW         = 5;
  localparam int          SLOW_SINK_PERIOD  = 512;
  localparam int          HOLD_CYCLES       = 20000;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        smp_valid;
  logic [95:0] smp_data;
  logic        smp_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        ring_si;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_so;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tamega_alf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_ready   (smp_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .ring_si     (ring_si),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_so     (ring_so),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string       test_name;
  string       case_list;
  string       cases_dir;
  int unsigned rng_state;
  int          period_ps;
  int          clk_high_ps;
  int          clk_low_ps;
  int          ring_phase_ps;
  longint      cycle;
  realtime     last_clk_rise;
  realtime     last_ring_rise;
  bit          finished;
  int          lanes;

  // Case files
  logic [95:0]  beat_mem    [MAX_BEATS];
  logic [63:0]  result_mem  [MAX_RESULTS];
  logic [127:0] picture_mem [MAX_PICTURES];
  string        case_name;
  int           picture_count;
  int           beat_first   [MAX_PICTURES];
  int           result_first [MAX_PICTURES];

  // Expected result words, in order
  typedef struct packed {
    logic [63:0] word;
    logic [63:0] alternative;
    int          index;
    int          send;
    bit          final_word;
  } expected_t;

  expected_t   expected_queue [$];
  bit          matched_alternative;

  // Sends and measurements
  int          send_count;
  longint      send_last_beat [int];
  bit          send_measured  [int];
  longint      latency_max;
  longint      ksample_max;
  int          send_progress;
  longint      last_transfer_cycle;

  // Sink and source behaviour
  int          sink_mode;
  int          sink_percent;
  int          sink_limit;
  int          sink_hold;
  bit          source_random;
  int          source_percent;

  // Port monitor state
  bit          armed;
  int          core_low_edges;
  int          core_high_edges;
  bit          core_reset_done;
  int          core_reset_length;
  bit          ring_settled;
  int          ring_low_edges;
  bit          in_message;
  int          message_length;
  logic [15:0] message_number;
  int          messages_done;
  longint      words_accepted;
  longint      beats_accepted;
  bit          result_pending;
  logic [63:0] result_pending_data;

  // What the bench believes the design holds
  int          pictures_begun;
  int          tag_errors_expected;
  logic [63:0] core_config;
  logic [63:0] shadow_config;
  logic [63:0] chain_config;
  logic [63:0] chain_mask;
  bit          chain_default;
  event        last_shift_driven;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
      $finish;
    end
  endtask

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int unsigned name_hash(input string text);
    int unsigned hash;
    hash = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ int'(text[i])) * 32'h01000193;
    end
    return hash;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration words and picture geometry
  // --------------------------------------------------------------------------

  function automatic int config_width(input logic [63:0] config_word);
    int width;
    width = int'(config_word[11:0]) & ~7;
    if (width < 8) width = 8;
    if (width > 3840) width = 3840;
    return width;
  endfunction

  function automatic int config_height(input logic [63:0] config_word);
    int height;
    height = int'(config_word[23:12]) & ~7;
    if (height < 8) height = 8;
    if (height > 2160) height = 2160;
    return height;
  endfunction

  // Fields of a HEADER word that follow from the configuration
  function automatic logic [23:0] header_view(input logic [63:0] config_word);
    logic [23:0] view;
    view[23:21] = config_word[58:56];
    view[20:18] = config_word[61:59];
    view[17:9]  = 9'(config_width(config_word) / 8 - 1);
    view[8:0]   = 9'(config_height(config_word) / 8 - 1);
    return view;
  endfunction

  function automatic logic [63:0] invalid_header(input logic [63:0] config_word, input int number);
    logic [63:0] word;
    word        = '0;
    word[63:60] = WORD_HEADER;
    word[59:44] = 16'(number);
    word[43]    = 1'b0;
    word[42]    = 1'b1;
    word[41:18] = header_view(config_word);
    return word;
  endfunction

  function automatic logic [63:0] trailer_word(input int number, input int length);
    logic [63:0] word;
    word        = '0;
    word[63:60] = WORD_TRAILER;
    word[59:44] = 16'(number);
    word[15:0]  = 16'(length);
    return word;
  endfunction

  function automatic logic [63:0] random_config();
    logic [63:0] word;
    word        = '0;
    word[11:0]  = 12'(8 * random_range(1, 480));
    word[23:12] = 12'(8 * random_range(1, 270));
    word[39:24] = 16'(random_word());
    word[55:40] = 16'(random_word());
    word[58:56] = 3'(random_word());
    word[61:59] = 3'(random_word());
    return word;
  endfunction

  // Every field seen in a HEADER differs, so a mix of two words shows
  function automatic bit views_apart(input logic [63:0] first, input logic [63:0] second);
    logic [23:0] a;
    logic [23:0] b;
    a = header_view(first);
    b = header_view(second);
    return a[23:21] != b[23:21] && a[20:18] != b[20:18] && a[17:9] != b[17:9] && a[8:0] != b[8:0];
  endfunction

  function automatic logic [63:0] config_apart(input logic [63:0] first, input logic [63:0] second);
    logic [63:0] word;
    do begin
      word = random_config();
    end while (!views_apart(word, first) || !views_apart(word, second));
    return word;
  endfunction

  function automatic int ctu_columns(input logic [63:0] config_word);
    return (config_width(config_word) + 63) / 64;
  endfunction

  function automatic int ctu_rows(input logic [63:0] config_word);
    return (config_height(config_word) + 63) / 64;
  endfunction

  function automatic int ctu_luma_width(input logic [63:0] config_word, input int index);
    int x;
    x = index % ctu_columns(config_word);
    return (config_width(config_word) - 64 * x) < 64 ? config_width(config_word) - 64 * x : 64;
  endfunction

  function automatic int ctu_luma_height(input logic [63:0] config_word, input int index);
    int y;
    y = index / ctu_columns(config_word);
    return (config_height(config_word) - 64 * y) < 64 ? config_height(config_word) - 64 * y : 64;
  endfunction

  // Interior samples of one CTU, Y plus Cb plus Cr
  function automatic longint ctu_centres(input logic [63:0] config_word, input int index);
    longint width;
    longint height;
    width  = longint'(ctu_luma_width(config_word, index));
    height = longint'(ctu_luma_height(config_word, index));
    return width * height + 2 * (width / 2) * (height / 2);
  endfunction

  function automatic int frame_beats(input int width, input int height);
    return (height + 6) * ((width + 6 + 3) / 4);
  endfunction

  function automatic int ctu_beats(input logic [63:0] config_word, input int index);
    int width;
    int height;
    width  = ctu_luma_width(config_word, index);
    height = ctu_luma_height(config_word, index);
    return frame_beats(width, height) + 2 * frame_beats(width / 2, height / 2);
  endfunction

  function automatic logic [15:0] beat_tag(input int comp, input int row, input int column,
                                           input bit first, input bit last);
    return {2'(comp), 7'(row), 5'(column), last, first};
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  function automatic int picture_beats(input int k);
    return int'(picture_mem[k][127:96]);
  endfunction

  function automatic int picture_results(input int k);
    return int'(picture_mem[k][95:64]);
  endfunction

  function automatic logic [63:0] picture_config(input int k);
    return picture_mem[k][63:0];
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string path;
    int    beats;
    int    results;
    path = {cases_dir, "/", name};
    require_file({path, "/pictures.hex"});
    require_file({path, "/beats.hex"});
    require_file({path, "/results.hex"});

    for (int i = 0; i < MAX_PICTURES; i++) picture_mem[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = '1;
    for (int i = 0; i < MAX_RESULTS; i++) result_mem[i] = '1;
    $readmemh({path, "/pictures.hex"}, picture_mem);
    $readmemh({path, "/beats.hex"}, beat_mem);
    $readmemh({path, "/results.hex"}, result_mem);

    picture_count = 0;
    beats         = 0;
    results       = 0;
    while (picture_count < MAX_PICTURES && picture_mem[picture_count] !== '1) begin
      beat_first[picture_count]   = beats;
      result_first[picture_count] = results;
      beats   += picture_beats(picture_count);
      results += picture_results(picture_count);
      picture_count++;
    end
    if (picture_count == 0) fail($sformatf("case %s has no picture", name));
    if (beats > MAX_BEATS || results > MAX_RESULTS) fail($sformatf("case %s is too large", name));
    if (beat_mem[beats - 1] === '1 || (beats < MAX_BEATS && beat_mem[beats] !== '1))
      fail($sformatf("case %s: beats.hex does not hold %0d beats", name, beats));
    if (results > 0 && result_mem[results - 1] === '1)
      fail($sformatf("case %s: results.hex does not hold %0d words", name, results));
    if (results < MAX_RESULTS && result_mem[results] !== '1)
      fail($sformatf("case %s: results.hex holds more than %0d words", name, results));
    case_name = name;
    $display("case %s: %0d pictures, %0d beats, %0d result words", name, picture_count, beats, results);
  endtask

  // The tags of a well-formed picture follow the frame order of the specification
  task automatic check_case_layout(input int k);
    logic [63:0] config_word;
    int          index;
    int          total;
    int          width;
    int          height;
    logic [15:0] tag;
    config_word = picture_config(k);
    total = 0;
    for (int n = 0; n < ctu_columns(config_word) * ctu_rows(config_word); n++) total += ctu_beats(config_word, n);
    if (total != picture_beats(k))
      fail($sformatf("case %s picture %0d: %0d beats, the configuration gives %0d", case_name, k, picture_beats(k), total));
    index = beat_first[k];
    for (int n = 0; n < ctu_columns(config_word) * ctu_rows(config_word); n++) begin
      for (int comp = 0; comp < 3; comp++) begin
        width  = comp == 0 ? ctu_luma_width(config_word, n) : ctu_luma_width(config_word, n) / 2;
        height = comp == 0 ? ctu_luma_height(config_word, n) : ctu_luma_height(config_word, n) / 2;
        for (int row = 0; row < height + 6; row++) begin
          for (int column = 0; column < (width + 9) / 4; column++) begin
            tag = beat_tag(comp, row, column, index == beat_first[k], index == beat_first[k] + total - 1);
            if (beat_mem[index][95:80] !== tag)
              fail($sformatf("case %s picture %0d beat %0d: tag %h, the specification gives %h",
                             case_name, k, index, beat_mem[index][95:80], tag));
            index++;
          end
        end
      end
    end
    if (picture_results(k) > 0) begin
      if (result_mem[result_first[k]][63:60] != WORD_HEADER ||
          result_mem[result_first[k] + picture_results(k) - 1][63:60] != WORD_TRAILER)
        fail($sformatf("case %s picture %0d: its results are not one message", case_name, k));
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected words
  // --------------------------------------------------------------------------

  // A picture sent again, or after a reset, takes the number the design gives it
  task automatic expect_picture(input int k, input int number, input int send);
    expected_t entry;
    for (int i = 0; i < picture_results(k); i++) begin
      entry.word        = result_mem[result_first[k] + i];
      entry.index       = result_first[k] + i;
      entry.send        = send;
      entry.final_word  = i == picture_results(k) - 1;
      if (number >= 0 && (entry.word[63:60] == WORD_HEADER || entry.word[63:60] == WORD_TRAILER))
        entry.word[59:44] = 16'(number);
      entry.alternative = entry.word;
      expected_queue.push_back(entry);
    end
  endtask

  task automatic expect_invalid(input logic [63:0] config_word, input logic [63:0] alternative, input int number);
    expected_t entry;
    entry.word        = invalid_header(config_word, number);
    entry.alternative = invalid_header(alternative, number);
    entry.index       = -1;
    entry.send        = -1;
    entry.final_word  = 1'b0;
    expected_queue.push_back(entry);
    entry.word        = trailer_word(number, 2);
    entry.alternative = entry.word;
    entry.final_word  = 1'b1;
    expected_queue.push_back(entry);
  endtask

  // --------------------------------------------------------------------------
  // Clock-domain port monitor, scoreboard and sink
  // --------------------------------------------------------------------------

  task automatic check_message(input logic [63:0] word);
    logic [3:0] kind;
    kind = word[63:60];
    if (!(kind inside {4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hF}))
      fail($sformatf("result word %0d %h has no legal type", words_accepted, word));
    if (!in_message) begin
      if (kind != WORD_HEADER)
        fail($sformatf("result word %0d %h starts a message but is no HEADER", words_accepted, word));
      in_message     = 1'b1;
      message_length = 1;
      message_number = word[59:44];
    end else begin
      if (kind == WORD_HEADER)
        fail($sformatf("result word %0d %h is a HEADER inside a message", words_accepted, word));
      message_length++;
      if (kind == WORD_TRAILER) begin
        if (int'(word[15:0]) != message_length)
          fail($sformatf("TRAILER %h counts %0d words, the message had %0d", word, word[15:0], message_length));
        if (word[59:44] != message_number)
          fail($sformatf("TRAILER %h carries picture %0d, its HEADER %0d", word, word[59:44], message_number));
        in_message = 1'b0;
        messages_done++;
      end
    end
  endtask

  task automatic check_result(input logic [63:0] word);
    expected_t entry;
    if (expected_queue.size() == 0)
      fail($sformatf("result word %0d %h arrived where none was expected", words_accepted, word));
    entry = expected_queue.pop_front();
    if (word === entry.alternative && entry.alternative !== entry.word) begin
      matched_alternative = 1'b1;
    end else if (word !== entry.word) begin
      if (entry.index >= 0)
        fail($sformatf("mismatch at result word %0d (line %0d of %s/results.hex): expected %h, got %h",
                       words_accepted, entry.index + 1, case_name, entry.word, word));
      else if (entry.alternative !== entry.word)
        fail($sformatf("mismatch at result word %0d (invalid picture): expected %h or %h, got %h",
                       words_accepted, entry.word, entry.alternative, word));
      else
        fail($sformatf("mismatch at result word %0d (invalid picture): expected %h, got %h",
                       words_accepted, entry.word, word));
    end else if (entry.alternative !== entry.word) begin
      matched_alternative = 1'b0;
    end
    if (entry.final_word && entry.send >= 0 && send_measured[entry.send]) begin
      if (cycle - send_last_beat[entry.send] > latency_max) latency_max = cycle - send_last_beat[entry.send];
    end
  endtask

  always @(posedge clk) begin : core_monitor
    bit smp_transfer;
    bit res_transfer;
    bit next_ready;

    // Reset phases, counted in rising edges
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) begin
        core_reset_done   = 1'b1;
        core_reset_length = core_low_edges;
        ring_settled      = 1'b1;
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    if (core_high_edges >= RING_SETTLED_EDGE && ring_rst_n !== 1'b1) ring_settled = 1'b0;

    smp_transfer = smp_valid === 1'b1 && smp_ready === 1'b1;
    res_transfer = res_valid === 1'b1 && res_ready === 1'b1;

    if (armed) begin
      if ($isunknown(smp_ready)) fail("smp_ready is unknown after reset");
      if ($isunknown(res_valid)) fail("res_valid is unknown after reset");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail("res_data is unknown while res_valid is 1");
      if (core_low_edges >= CORE_HOLD_EDGE && smp_transfer)
        fail($sformatf("a sample beat was taken at rising edge %0d of rst_n low", core_low_edges));
      if (core_low_edges >= CORE_HOLD_EDGE && res_transfer)
        fail($sformatf("a result word was taken at rising edge %0d of rst_n low", core_low_edges));
      if (core_reset_done && core_low_edges == 0 && core_high_edges <= ESAO_CLEAR_CYCLES && smp_transfer)
        fail($sformatf("a sample beat was taken %0d edges after rst_n rose, within the ESAO clear", core_high_edges));

      // First smp_ready after a reset of at least the minimum length
      if (core_reset_done && core_low_edges == 0 && core_reset_length >= CORE_RESET_MIN) begin
        if (core_high_edges < FIRST_READY_EDGE && smp_ready !== 1'b0)
          fail($sformatf("smp_ready is %b at rising edge %0d after rst_n rose, before edge %0d",
                         smp_ready, core_high_edges, FIRST_READY_EDGE));
        if (core_high_edges == FIRST_READY_EDGE && ring_settled && smp_ready !== 1'b1)
          fail($sformatf("smp_ready is %b at rising edge %0d after rst_n rose, where it must first be 1",
                         smp_ready, FIRST_READY_EDGE));
      end
      if (result_pending && core_low_edges == 0 && core_high_edges > 0) begin
        if (res_valid !== 1'b1) fail("res_valid fell before its word was taken");
        if (res_data !== result_pending_data)
          fail($sformatf("res_data changed from %h to %h before it was taken", result_pending_data, res_data));
      end
    end

    if (smp_transfer) begin
      beats_accepted++;
      last_transfer_cycle = cycle;
    end
    if (res_transfer) begin
      last_transfer_cycle = cycle;
      if (armed) begin
        check_message(res_data);
        check_result(res_data);
      end
      words_accepted++;
    end
    result_pending      = res_valid === 1'b1 && res_ready !== 1'b1;
    result_pending_data = res_data;

    // The reset has reached every port register by now
    if (core_low_edges == CORE_HOLD_EDGE) begin
      armed = 1'b1;
      expected_queue.delete();
      in_message          = 1'b0;
      messages_done       = 0;
      pictures_begun      = 0;
      tag_errors_expected = 0;
      result_pending      = 1'b0;
    end

    if (cycle - last_transfer_cycle > STALL_CYCLES)
      fail($sformatf("watchdog: no transfer on either stream for %0d cycles", STALL_CYCLES));
    if (cycle > RUN_CYCLES) fail($sformatf("watchdog: the run passed %0d cycles", RUN_CYCLES));

    // Sink
    case (sink_mode)
      SINK_ALWAYS: next_ready = 1'b1;
      SINK_RANDOM: next_ready = random_percent(sink_percent);
      SINK_HOLD:   next_ready = 1'b0;
      SINK_LIMIT:  next_ready = words_accepted < longint'(sink_limit);
      SINK_SLOW:   next_ready = cycle % SLOW_SINK_PERIOD == 0;
      default: begin
        if (sink_hold > 0) begin
          sink_hold--;
          next_ready = 1'b0;
        end else if (random_percent(2)) begin
          sink_hold  = random_range(1, 400);
          next_ready = 1'b0;
        end else begin
          next_ready = random_percent(sink_percent);
        end
      end
    endcase
    res_ready <= #(DRIVE_PS * 1ps) next_ready;
  end

  always @(smp_ready or res_valid or res_data) begin
    if (armed && $realtime != last_clk_rise) fail("smp_ready, res_valid or res_data changed away from a rising clk edge");
  end

  // --------------------------------------------------------------------------
  // Ring-domain port monitor
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_rst_n !== 1'b1) ring_low_edges++;
    else ring_low_edges = 0;
    if (armed && ring_low_edges == 0 && $isunknown(ring_so)) fail("ring_so is unknown");
    if (ring_low_edges >= RING_HOLD_EDGE && ring_so !== 1'b0)
      fail($sformatf("ring_so is %b at rising ring_clk edge %0d of ring_rst_n low", ring_so, ring_low_edges));
  end

  always @(ring_so) begin
    if (armed && $realtime != last_ring_rise) fail("ring_so changed away from a rising ring_clk edge");
  end

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------

  // Called just after a rising edge; returns just after the edge that takes the beat
  task automatic send_beat(input logic [95:0] beat);
    if (source_random) begin
      while (!random_percent(source_percent)) begin
        smp_valid <= #(DRIVE_PS * 1ps) 1'b0;
        @(posedge clk);
      end
    end
    smp_valid <= #(DRIVE_PS * 1ps) 1'b1;
    smp_data  <= #(DRIVE_PS * 1ps) beat;
    do @(posedge clk); while (smp_ready !== 1'b1);
  endtask

  task automatic source_idle();
    smp_valid <= #(DRIVE_PS * 1ps) 1'b0;
  endtask

  // One picture of the loaded case; number < 0 keeps the numbers of results.hex
  task automatic send_picture(input int k, input int number, input bit measure);
    logic [63:0] config_word;
    int          send;
    int          ctu;
    int          ctus;
    longint      second_ctu_cycle;
    longint      last_ctu_cycle;
    longint      samples;
    logic [95:0] beat;

    config_word   = picture_config(k);
    ctus          = ctu_columns(config_word) * ctu_rows(config_word);
    send          = send_count++;
    send_measured[send] = measure;
    send_progress = 0;
    ctu           = 0;
    @(posedge clk);
    for (int i = 0; i < picture_beats(k); i++) begin
      beat = beat_mem[beat_first[k] + i];
      send_beat(beat);
      if (i == 0) begin
        expect_picture(k, number < 0 ? -1 : pictures_begun, send);
        pictures_begun++;
      end else if (beat[95:94] == 2'd0 && beat[93:87] == 7'd0 && beat[86:82] == 5'd0) begin
        ctu++;
      end
      if (i > 0 && ctu == 1 && beat[95:80] == beat_tag(0, 0, 0, 1'b0, 1'b0)) second_ctu_cycle = cycle;
      if (i > 0 && ctu == ctus - 1 && beat[95:80] == beat_tag(0, 0, 0, 1'b0, 1'b0)) last_ctu_cycle = cycle;
      send_progress = i + 1;
    end
    send_last_beat[send] = cycle;
    source_idle();

    if (measure && ctus >= 3) begin
      samples = 0;
      for (int n = 1; n < ctus - 1; n++) samples += ctu_centres(config_word, n);
      samples = ((last_ctu_cycle - second_ctu_cycle) * 1000 + samples / 2) / samples;
      $display("picture %0d of %s: %0d cycles per 1000 samples over CTUs 1 to %0d",
               k, case_name, samples, ctus - 2);
      if (samples > ksample_max) ksample_max = samples;
    end
  endtask

  // A start beat followed by a beat out of place gives an invalid picture, whose HEADER shows
  // the configuration the core committed, so a configuration is seen in a few hundred cycles.
  task automatic send_probe(input logic [63:0] config_word, input logic [63:0] alternative);
    logic [95:0] beat;
    @(posedge clk);
    beat = {beat_tag(0, 0, 0, 1'b1, 1'b0), 16'(random_word()), 32'(random_word()), 32'(random_word())};
    send_beat(beat);
    expect_invalid(config_word, alternative, pictures_begun);
    pictures_begun++;
    tag_errors_expected++;
    beat = {beat_tag(0, 0, 2, 1'b0, 1'b0), 16'(random_word()), 32'(random_word()), 32'(random_word())};
    send_beat(beat);
    source_idle();
  endtask

  task automatic wait_results();
    do @(negedge clk); while (expected_queue.size() != 0 || in_message);
  endtask

  task automatic probe(input logic [63:0] config_word);
    send_probe(config_word, config_word);
    wait_results();
  endtask

  // The core holds one of two words, complete; the bench follows the one seen
  task automatic probe_either(input logic [63:0] first, input logic [63:0] second, input bit second_allowed);
    send_probe(first, second_allowed ? second : first);
    wait_results();
    core_config = second_allowed && matched_alternative ? second : first;
  endtask

  // --------------------------------------------------------------------------
  // Register ring host
  // --------------------------------------------------------------------------

  // Drives one ring cycle from just after a rising edge, returns ring_so seen at the next edge
  task automatic ring_cycle(input bit shift, input bit serial, input bit update, output logic seen);
    ring_shift  <= #(DRIVE_PS * 1ps) shift;
    ring_si     <= #(DRIVE_PS * 1ps) serial;
    ring_update <= #(DRIVE_PS * 1ps) update;
    @(posedge ring_clk);
    seen = ring_so;
  endtask

  // Shifts a word in LSB first and reads the old chain back. ring_so shows bit i of the old
  // chain two edges after the cycle that drives shift bit i, so the read runs two cycles on.
  // With now set the first bit is driven at once, for an access right after ring_rst_n rises.
  task automatic ring_access(input logic [95:0] word, input bit update, input bit now, output logic [95:0] previous);
    logic seen;
    if (!now) @(posedge ring_clk);
    for (int j = 0; j < RING_BITS + 2; j++) begin
      if (j == RING_BITS - 1) -> last_shift_driven;
      ring_cycle(j < RING_BITS, j < RING_BITS ? word[j] : 1'b0, update && j == RING_BITS, seen);
      if (j >= 2) previous[j - 2] = seen;
    end
  endtask

  task automatic check_chain(input logic [95:0] previous, input string when);
    if (chain_default) begin
      if (previous !== {32'h0, DEFAULT_CONFIG})
        fail($sformatf("ring read %h %s, its defaults are %h", previous, when, {32'h0, DEFAULT_CONFIG}));
    end else begin
      if ((previous[63:0] & chain_mask) !== (chain_config & chain_mask))
        fail($sformatf("ring bits [63:0] read %h %s, %h was written", previous[63:0], when, chain_config));
      if (previous[95:88] !== 8'h0)
        fail($sformatf("ring bits [95:88] read %h %s, reserved reads 0", previous[95:88], when));
    end
  endtask

  task automatic write_config(input logic [63:0] config_word, input bit wait_commit, input bit now,
                              input bit check = 1'b1);
    logic [95:0] previous;
    ring_access({32'h0, config_word}, 1'b1, now, previous);
    if (check) check_chain(previous, "before a write");
    chain_config  = config_word;
    chain_mask    = '1;
    chain_default = 1'b0;
    shadow_config = config_word;
    if (wait_commit) begin
      repeat (COMMIT_RING_WAIT) @(posedge ring_clk);
      core_config = config_word;
    end
  endtask

  // Status is copied to the ring about every 30 ring cycles, so it is read after a quiet time
  task automatic check_status(input int tag_errors_low, input int tag_errors_high);
    logic [95:0] previous;
    logic        seen;
    if ((chain_config & chain_mask) !== (core_config & chain_mask) || chain_default)
      fail("bench: the ring chain no longer holds the committed configuration");
    repeat (STATUS_RING_QUIET) @(posedge ring_clk);
    @(posedge ring_clk);
    ring_cycle(1'b0, 1'b0, 1'b1, seen);
    ring_cycle(1'b0, 1'b0, 1'b0, seen);
    repeat (4) @(posedge ring_clk);
    ring_access({32'h0, chain_config}, 1'b0, 1'b0, previous);
    check_chain(previous, "for the status");
    if (previous[79:64] !== 16'(messages_done))
      fail($sformatf("pictures_done reads %0d, %0d messages were taken since rst_n", previous[79:64], messages_done));
    if (int'(previous[87:80]) < tag_errors_low || int'(previous[87:80]) > tag_errors_high)
      fail($sformatf("tag_errors reads %0d, expected %0d to %0d", previous[87:80], tag_errors_low, tag_errors_high));
    $display("status: pictures_done %0d, tag_errors %0d", previous[79:64], previous[87:80]);
    repeat (COMMIT_RING_WAIT) @(posedge ring_clk);
  endtask

  task automatic check_status_exact();
    check_status(tag_errors_expected > 255 ? 255 : tag_errors_expected, tag_errors_expected > 255 ? 255 : tag_errors_expected);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // An asynchronous reset edge is kept 50 ps from every rising clock edge, so the bench and the
  // design count the same edges
  task automatic avoid_edges();
    real since_clk;
    real since_ring;
    forever begin
      since_clk  = ($realtime - last_clk_rise) / 1ps;
      since_ring = ($realtime - last_ring_rise) / 1ps;
      if (since_clk >= 50.0 && since_clk <= real'(period_ps - 50) &&
          since_ring >= 50.0 && since_ring <= real'(RING_PERIOD_PS - 50)) break;
      #(37ps);
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    avoid_edges();
    rst_n = 1'b0;
    #(cycles * period_ps * 1ps);
    rst_n = 1'b1;
  endtask

  // The ring's reset stages take three edges, so the first access is sampled at the fourth
  task automatic pulse_ring_reset(input int cycles);
    avoid_edges();
    ring_rst_n = 1'b0;
    #(cycles * RING_PERIOD_PS * 1ps);
    ring_rst_n = 1'b1;
    chain_default = 1'b1;
    shadow_config = DEFAULT_CONFIG;
    repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
  endtask

  // Both fall together; each is held for its own length
  task automatic pulse_both_resets(input int core_cycles, input int ring_cycles);
    avoid_edges();
    fork
      pulse_core_reset(core_cycles);
      pulse_ring_reset(ring_cycles);
    join
  endtask

  task automatic ring_reset_soon(input int cycles);
    @(posedge ring_clk);
    #(random_range(100, RING_PERIOD_PS - 400) * 1ps);
    pulse_ring_reset(cycles);
  endtask

  // After rst_n the core reloads the shadow
  task automatic after_core_reset();
    core_config = shadow_config;
  endtask

  task automatic start_from_reset();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(random_range(100, RING_PERIOD_PS - 100) * 1ps);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(random_range(1, period_ps - 1) * 1ps);
    rst_n = 1'b1;
    chain_default = 1'b1;
    shadow_config = DEFAULT_CONFIG;
    core_config   = DEFAULT_CONFIG;

    // The first ring access right after the reset is the ring_reset run's own case
    repeat (8) @(posedge ring_clk);
  endtask

  // Random inputs with both resets released, then both resets: nothing is judged before them
  task automatic start_from_random(input bit minimum);
    int cycles;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    sink_mode    = SINK_RANDOM;
    sink_percent = 50;
    cycles       = random_range(30, 400);
    fork
      begin
        repeat (cycles) begin
          @(posedge clk);
          smp_valid <= #(DRIVE_PS * 1ps) random_percent(50);
          smp_data  <= #(DRIVE_PS * 1ps) {random_word(), random_word(), random_word()};
        end
        smp_valid <= #(DRIVE_PS * 1ps) 1'b0;
      end
      begin
        repeat (cycles / 5 + 1) begin
          @(posedge ring_clk);
          ring_si     <= #(DRIVE_PS * 1ps) random_percent(50);
          ring_shift  <= #(DRIVE_PS * 1ps) random_percent(50);
          ring_update <= #(DRIVE_PS * 1ps) random_percent(10);
        end
        ring_shift  <= #(DRIVE_PS * 1ps) 1'b0;
        ring_update <= #(DRIVE_PS * 1ps) 1'b0;
      end
    join
    @(posedge clk);
    #(random_range(1, period_ps - 1) * 1ps);
    sink_mode = SINK_ALWAYS;
    if (minimum) pulse_both_resets(CORE_RESET_MIN, RING_RESET_MIN);
    else pulse_both_resets(random_range(CORE_RESET_MIN, 40), random_range(RING_RESET_MIN, 10));
    after_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Every picture of the listed cases in order, each configuration written before its first beat
  task automatic run_cases(input string names, input bit renumber, input bit layout);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name  = names.substr(start, i - 1);
        start = i + 1;
        load_case(name);
        for (int k = 0; k < picture_count; k++) begin
          if (layout) check_case_layout(k);
        end
        for (int k = 0; k < picture_count; k++) begin
          write_config(picture_config(k), 1'b1, 1'b0);
          send_picture(k, renumber ? 0 : -1, sink_mode == SINK_ALWAYS && !source_random);
        end
        wait_results();
      end
    end
  endtask

  task automatic test_workload();
    start_from_reset();
    run_cases(case_list == "" ? "workload" : case_list, 1'b1, 1'b1);
    check_status_exact();
    if (ksample_max < 0) fail("no workload picture has three CTUs to measure");
    $display("FIGURE cycles_per_ksample %0d", ksample_max);
    $display("FIGURE latency_cycles %0d", latency_max);

    // Throughput of 54/L cycles per sample
    if (lanes < 18 || lanes > 27) fail($sformatf("+lanes=%0d is outside the lane counts 18 to 27", lanes));
    if (ksample_max * lanes > 54000)
      fail($sformatf("cycles_per_ksample %0d is above 54000/L = %0.1f at L = %0d", ksample_max, 54000.0 / lanes, lanes));
  endtask

  task automatic test_plain(input string names);
    start_from_reset();
    run_cases(case_list == "" ? names : case_list, 1'b1, 1'b1);
    check_status_exact();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_one_ctu();
    start_from_random(1'b0);
    run_cases(case_list == "" ? "one_ctu" : case_list, 1'b1, 1'b1);
    check_status_exact();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_backpressure();
    source_random  = 1'b1;
    source_percent = 60;
    sink_percent   = 50;
    start_from_reset();
    sink_mode = SINK_BURSTS;
    run_cases(case_list == "" ? "edge_ctus" : case_list, 1'b1, 1'b1);

    // A sink that takes one word in 512 cycles keeps the result path full, so every word waits
    sink_mode = SINK_SLOW;
    run_cases(case_list == "" ? "one_ctu" : case_list, 1'b1, 1'b1);

    // The sink stops with two words of a message left in the result path. The next message
    // then waits at its third word behind them, and once they are taken, at its fifth.
    source_random = 1'b0;
    sink_stop_after(picture_results(0) - 2);
    send_picture(0, 0, 1'b0);
    send_picture(0, 0, 1'b0);
    repeat (HOLD_CYCLES) @(posedge clk);
    sink_limit += 2;
    repeat (HOLD_CYCLES) @(posedge clk);
    sink_mode = SINK_ALWAYS;
    wait_results();
    check_status_exact();
  endtask

  // The tag rules of the specification applied to the whole case: the tag error count, and
  // whether each message is valid, in order
  task automatic predict_tags(output int tag_errors, output int messages, output logic [MAX_PICTURES-1:0] valid);
    typedef enum {DISCARD_QUIET, BETWEEN, DISCARD, PICTURE} tag_state_t;
    tag_state_t  state;
    logic [63:0] config_word;
    logic [15:0] tag;
    logic [15:0] expected;
    int          x;
    int          y;
    int          comp;
    int          row;
    int          column;
    int          index;
    int          width;
    int          height;
    bit          last;
    bit          begin_picture;

    state      = DISCARD_QUIET;
    tag_errors = 0;
    messages   = 0;
    valid      = '0;
    for (int k = 0; k < picture_count; k++) begin
      for (int i = 0; i < picture_beats(k); i++) begin
        tag           = beat_mem[beat_first[k] + i][95:80];
        begin_picture = 1'b0;
        if (state == PICTURE && tag == START_TAG) begin
          tag_errors++;
          messages++;
          begin_picture = 1'b1;
        end else if (state != PICTURE && tag == START_TAG) begin
          begin_picture = 1'b1;
        end else if (state == BETWEEN) begin
          tag_errors++;
          state = DISCARD;
        end
        if (begin_picture) begin
          config_word = picture_config(k);
          x      = 0;
          y      = 0;
          comp   = 0;
          row    = 0;
          column = 0;
          index  = 0;
          state  = PICTURE;
        end
        if (state == PICTURE) begin
          width    = comp == 0 ? ctu_luma_width(config_word, x + y * ctu_columns(config_word))
                               : ctu_luma_width(config_word, x + y * ctu_columns(config_word)) / 2;
          height   = comp == 0 ? ctu_luma_height(config_word, x + y * ctu_columns(config_word))
                               : ctu_luma_height(config_word, x + y * ctu_columns(config_word)) / 2;
          last     = x == ctu_columns(config_word) - 1 && y == ctu_rows(config_word) - 1 && comp == 2 &&
                     row == height + 5 && column == (width + 9) / 4 - 1;
          expected = beat_tag(comp, row, column, index == 0, last);
          if (tag != expected) begin
            tag_errors++;
            valid[messages] = 1'b0;
            messages++;
            state = DISCARD;
          end else begin
            index++;
            column++;
            if (column == (width + 9) / 4) begin
              column = 0;
              row++;
              if (row == height + 6) begin
                row = 0;
                comp++;
                if (comp == 3) begin
                  comp = 0;
                  x++;
                  if (x == ctu_columns(config_word)) begin
                    x = 0;
                    y++;
                  end
                end
              end
            end
            if (last) begin
              valid[messages] = 1'b1;
              messages++;
              state = BETWEEN;
            end
          end
        end
      end
    end
  endtask

  // Malformed streams keep the numbering of the reference model, so each case starts from reset
  task automatic malformed_case(input string name);
    int                      predicted_errors;
    int                      predicted_messages;
    logic [MAX_PICTURES-1:0] predicted_valid;
    int                      message;
    logic [63:0]             word;

    start_from_reset();
    load_case(name);
    predict_tags(predicted_errors, predicted_messages, predicted_valid);
    message = 0;
    for (int i = 0; i < result_first[picture_count - 1] + picture_results(picture_count - 1); i++) begin
      word = result_mem[i];
      if (word[63:60] == WORD_HEADER) begin
        if (message >= predicted_messages || word[43] != predicted_valid[message])
          fail($sformatf("message %0d of %s/results.hex (line %0d) is %s, the tag rules give %s", message, case_name,
                         i + 1, word[43] ? "valid" : "invalid",
                         message >= predicted_messages ? "no message" : predicted_valid[message] ? "valid" : "invalid"));
        message++;
      end
    end
    if (message != predicted_messages)
      fail($sformatf("%s/results.hex holds %0d messages, the tag rules give %0d", case_name, message, predicted_messages));
    $display("tag rules: %0d messages, %0d tag errors", predicted_messages, predicted_errors);

    for (int k = 0; k < picture_count; k++) begin
      write_config(picture_config(k), 1'b1, 1'b0);
      send_picture(k, -1, 1'b0);
    end
    wait_results();
    tag_errors_expected = predicted_errors;
    check_status_exact();
  endtask

  task automatic test_malformed();
    string names;
    int    start;
    names = case_list == "" ? "malformed,malformed_rows" : case_list;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        malformed_case(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  // The sink takes offset more words of the next message, then stops; rst_n falls while the
  // following word waits, with res_ready low or high during the reset
  task automatic sink_stop_after(input int offset);
    sink_limit = int'(words_accepted) + offset;
    sink_mode  = SINK_LIMIT;
  endtask

  task automatic reset_at_limit(input bit ready_in_reset);
    do @(negedge clk); while (!(words_accepted >= longint'(sink_limit) && res_valid === 1'b1));
    #(random_range(0, period_ps / 2 - 1) * 1ps);
    sink_mode = ready_in_reset ? SINK_ALWAYS : SINK_HOLD;
    pulse_core_reset(random_range(CORE_RESET_MIN, CORE_RESET_MIN + 4));
    after_core_reset();
    sink_mode = SINK_ALWAYS;
    repeat (300) @(posedge clk);
    if (expected_queue.size() != 0 || in_message) fail("bench: a message survived rst_n");
  endtask

  // rst_n alone: in mid-picture, at offsets within a result message and in each cycle of a
  // ring-to-core transfer, then a whole picture
  task automatic test_core_reset();
    logic [63:0] first_config;
    logic [63:0] next_config;
    int          cut;
    int          offset;

    start_from_reset();
    load_case(case_list == "" ? "one_ctu" : case_list);
    check_case_layout(0);
    first_config = picture_config(0);
    write_config(first_config, 1'b1, 1'b0);

    // Mid-picture; the rest of the picture follows and is discarded without an error
    cut = random_range(picture_beats(0) / 5, picture_beats(0) * 4 / 5);
    send_progress = 0;
    fork
      send_picture(0, 0, 1'b0);
      begin
        wait (send_progress >= cut);
        @(posedge clk);
        #(random_range(1, period_ps - 1) * 1ps);
        pulse_core_reset(CORE_RESET_MIN);
        after_core_reset();
      end
    join
    repeat (2000) @(posedge clk);
    wait_results();
    check_status_exact();
    $display("rst_n at beat %0d of %0d", cut, picture_beats(0));

    // Offsets 0 and 1 of an invalid picture's two-word message
    for (offset = 0; offset < 2; offset++) begin
      sink_stop_after(offset);
      send_probe(core_config, core_config);
      reset_at_limit(offset == 1);
    end

    // Offsets inside a whole message, the last one with only the TRAILER left
    offset = random_range(2, picture_results(0) - 2);
    sink_stop_after(offset);
    send_picture(0, 0, 1'b0);
    reset_at_limit(1'b0);
    sink_stop_after(picture_results(0) - 1);
    send_picture(0, 0, 1'b0);
    reset_at_limit(1'b1);
    $display("rst_n at words 0, 1, %0d and %0d of messages", offset, picture_results(0) - 1);

    // In each cycle of a ring-to-core transfer; the reload brings the shadow back complete
    for (offset = 0; offset < 36; offset++) begin
      next_config = config_apart(core_config, core_config);
      fork
        write_config(next_config, 1'b0, 1'b0);
        begin
          @(last_shift_driven);
          #(offset * period_ps * 1ps + 1ps);
          pulse_core_reset(CORE_RESET_MIN + offset % 3);
        end
      join
      repeat (COMMIT_RING_WAIT) @(posedge ring_clk);
      after_core_reset();
      probe(next_config);
    end

    // Again during the reload that follows a reset
    for (offset = 1; offset < 36; offset += 3) begin
      next_config = config_apart(core_config, core_config);
      write_config(next_config, 1'b1, 1'b0);
      @(posedge clk);
      #(random_range(1, period_ps - 1) * 1ps);
      pulse_core_reset(CORE_RESET_MIN);
      #(offset * period_ps * 1ps);
      pulse_core_reset(CORE_RESET_MIN + offset % 2);
      after_core_reset();
      probe(next_config);
    end

    // After one and after two updates
    next_config = config_apart(core_config, core_config);
    write_config(next_config, 1'b1, 1'b0);
    pulse_core_reset(CORE_RESET_MIN);
    after_core_reset();
    probe(next_config);
    write_config(config_apart(core_config, core_config), 1'b1, 1'b0);
    write_config(first_config, 1'b1, 1'b0);
    pulse_core_reset(CORE_RESET_MIN);
    after_core_reset();

    // The picture waits with valid high, so its first beat goes at the first edge allowed
    send_picture(0, 0, 1'b0);
    wait_results();
    check_status_exact();
  endtask

  // ring_rst_n alone: mid-traffic, during a configuration transfer, after one and two updates,
  // and each followed by a ring access in the first ring cycle
  task automatic test_ring_reset();
    logic [63:0] first_config;
    logic [63:0] old_config;
    logic [63:0] next_config;
    realtime     sampled;
    realtime     fall;
    int          committed;

    start_from_reset();
    load_case(case_list == "" ? "one_ctu" : case_list);
    check_case_layout(0);
    first_config = picture_config(0);
    write_config(first_config, 1'b1, 1'b0);
    committed = 0;

    send_progress = 0;
    fork
      send_picture(0, 0, 1'b0);
      begin
        wait (send_progress >= picture_beats(0) / 2);
        ring_reset_soon(RING_RESET_MIN);
      end
    join
    wait_results();

    // No configuration is written: the core still holds the one in effect before
    send_picture(0, 0, 1'b0);
    wait_results();
    probe(first_config);

    // During a transfer. Where ring_rst_n falls before the edge that samples ring_update, the
    // core must keep its old configuration; later it may hold either, complete.
    for (int offset = 0; offset < 28; offset++) begin
      old_config  = core_config;
      next_config = config_apart(old_config, DEFAULT_CONFIG);
      fork
        write_config(next_config, 1'b0, 1'b0, 1'b0);
        begin
          @(last_shift_driven);
          sampled = $realtime + 2 * RING_PERIOD_PS * 1ps;
          #(offset * period_ps * 1ps + 1ps);
          fall = $realtime;
          pulse_ring_reset(RING_RESET_MIN + offset % 5);
        end
      join
      chain_default = 1'b1;
      shadow_config = DEFAULT_CONFIG;
      repeat (COMMIT_RING_WAIT) @(posedge ring_clk);
      probe_either(old_config, next_config, fall >= sampled);
      if (core_config === next_config) committed++;

      // First ring cycle after the reset ends
      if (offset % 4 == 3) begin
        next_config = config_apart(core_config, DEFAULT_CONFIG);
        ring_reset_soon(RING_RESET_MIN);
        write_config(next_config, 1'b1, 1'b1);
      end else begin
        write_config(config_apart(core_config, DEFAULT_CONFIG), 1'b1, 1'b0);
      end
      probe(core_config);
    end

    $display("ring_rst_n across a transfer: the new configuration was committed at %0d of 28 steps", committed);

    // After one and after two updates
    ring_reset_soon(RING_RESET_MIN);
    write_config(config_apart(core_config, DEFAULT_CONFIG), 1'b1, 1'b1);
    ring_reset_soon(RING_RESET_MIN + 3);
    probe(core_config);
    write_config(config_apart(core_config, DEFAULT_CONFIG), 1'b1, 1'b0);
    write_config(config_apart(core_config, DEFAULT_CONFIG), 1'b1, 1'b0);
    ring_reset_soon(RING_RESET_MIN + 1);
    probe(core_config);

    // The whole picture, with its configuration written in the first ring cycle
    ring_reset_soon(RING_RESET_MIN);
    write_config(first_config, 1'b1, 1'b1);
    send_picture(0, 0, 1'b0);
    wait_results();
    check_status_exact();
  endtask

  // Both resets at their minimum lengths, from a random start and in each cycle of a transfer;
  // the shadow returns to its defaults and the core reloads them
  task automatic test_both_resets();
    logic [63:0] next_config;

    start_from_random(1'b1);
    probe(DEFAULT_CONFIG);
    load_case(case_list == "" ? "one_ctu" : case_list);
    check_case_layout(0);

    for (int offset = 0; offset < 34; offset++) begin
      next_config = config_apart(core_config, DEFAULT_CONFIG);
      write_config(next_config, 1'b1, 1'b0);
      probe(next_config);
      next_config = config_apart(core_config, DEFAULT_CONFIG);
      fork
        write_config(next_config, 1'b0, 1'b0, 1'b0);
        begin
          @(last_shift_driven);
          #(offset * period_ps * 1ps + 1ps);
          pulse_both_resets(CORE_RESET_MIN, RING_RESET_MIN);
        end
      join
      chain_default = 1'b1;
      shadow_config = DEFAULT_CONFIG;
      core_config   = DEFAULT_CONFIG;
      probe(DEFAULT_CONFIG);
    end

    write_config(picture_config(0), 1'b1, 1'b0);
    send_picture(0, 0, 1'b0);
    wait_results();
    check_status_exact();
  endtask

  // A second ring_update a few ring cycles after the first. The chain is shifted between them,
  // so the second shadow is the first shifted down, and the bits that enter fall in the reserved field.
  task automatic double_update(input logic [63:0] target, input int shifts);
    logic [95:0] previous;
    logic        seen;
    ring_access({32'h0, target << shifts}, 1'b1, 1'b0, previous);
    check_chain(previous, "before a double update");
    for (int i = 0; i < shifts; i++) ring_cycle(1'b1, 1'b0, 1'b0, seen);
    ring_cycle(1'b0, 1'b0, 1'b1, seen);
    ring_cycle(1'b0, 1'b0, 1'b0, seen);
    chain_config  = target;
    chain_mask    = 64'hFFFF_FFFF_FFFF_FFFF >> shifts;
    chain_default = 1'b0;
    shadow_config = target;
    repeat (COMMIT_RING_WAIT) @(posedge ring_clk);
    core_config = target;
  endtask

  task automatic test_config_update();
    logic [63:0] target;

    start_from_reset();
    load_case(case_list == "" ? "config_update" : case_list);
    for (int k = 0; k < picture_count; k++) check_case_layout(k);

    // Each next configuration is written mid-way through the picture before it
    write_config(picture_config(0), 1'b1, 1'b0);
    for (int k = 0; k < picture_count; k++) begin
      send_progress = 0;
      fork
        send_picture(k, 0, 1'b0);
        begin
          if (k + 1 < picture_count) begin
            wait (send_progress >= picture_beats(k) / 2);
            write_config(picture_config(k + 1), 1'b1, 1'b0);
          end
        end
      join
    end
    wait_results();

    // Second update while the first transfer is in flight, after 0, 1 and 2 shifts
    for (int shifts = 0; shifts < 3; shifts++) begin
      for (int count = 0; count < 4; count++) begin
        do target = config_apart(core_config, core_config);
        while (shifts > 0 && !views_apart(target, target << shifts));
        double_update(target, shifts);
        probe(target);
      end
    end

    // Then a whole picture on a configuration reached this way
    double_update(picture_config(0), 2);
    send_picture(0, 0, 1'b0);
    wait_results();
    check_status_exact();
  endtask

  // rst_n alone at the given offset after the first ring_clk edge a whole gap after the previous
  // fall. A reset can move the status loop, so the offset is taken from the previous fall and not
  // from a fixed grid, and the sweep then meets the loop at every phase.
  task automatic status_reset_after(input realtime previous, input int offset_ps, output realtime fall);
    realtime start;
    start = previous + SWEEP_GAP_RING * RING_PERIOD_PS * 1ps;
    if ($realtime > start) fail("bench: the probe after a swept rst_n overran its gap");
    #(start - $realtime);
    @(posedge ring_clk);
    #(offset_ps * 1ps);
    avoid_edges();
    fall = $realtime;
    pulse_core_reset(CORE_RESET_MIN);
    after_core_reset();
  endtask

  // rst_n alone at phases swept across the status handshake. The probe after each reset raises
  // both counts and the next reset clears them, so the status hold changes at its first load
  // after a reset and again after the probe, while the ring keeps copying it.
  task automatic test_status_reset();
    realtime fall;
    int      resets;

    start_from_reset();
    load_case(case_list == "" ? "one_ctu" : case_list);
    check_case_layout(0);
    write_config(picture_config(0), 1'b1, 1'b0);
    send_picture(0, 0, 1'b0);
    wait_results();
    check_status_exact();

    fall   = $realtime;
    resets = 0;
    for (int offset = 0; offset <= SWEEP_SPAN_PS; offset += SWEEP_STEP_PS) begin
      status_reset_after(fall, offset, fall);
      resets++;
      probe(core_config);
    end
    $display("rst_n at %0d phases, %0d ps apart, over %0d ring cycles", resets, SWEEP_STEP_PS, SWEEP_SPAN_PS / RING_PERIOD_PS);
    check_status_exact();

    // The core still takes a whole picture
    send_picture(0, 0, 1'b0);
    wait_results();
    check_status_exact();
  endtask

  // --------------------------------------------------------------------------
  // Clocks and main sequence
  // --------------------------------------------------------------------------

  initial begin : main
    real         period_ns;
    int unsigned seed;

    finished            = 1'b0;
    cycle               = 0;
    armed               = 1'b0;
    core_low_edges      = 0;
    core_high_edges     = 0;
    core_reset_done     = 1'b0;
    core_reset_length   = 0;
    ring_settled        = 1'b0;
    ring_low_edges      = 0;
    in_message          = 1'b0;
    messages_done       = 0;
    words_accepted      = 0;
    beats_accepted      = 0;
    result_pending      = 1'b0;
    send_count          = 0;
    send_progress       = 0;
    latency_max         = -1;
    ksample_max         = -1;
    last_transfer_cycle = 0;
    pictures_begun      = 0;
    tag_errors_expected = 0;
    matched_alternative = 1'b0;
    chain_config        = DEFAULT_CONFIG;
    chain_mask          = '1;
    chain_default       = 1'b1;
    shadow_config       = DEFAULT_CONFIG;
    core_config         = DEFAULT_CONFIG;
    sink_mode           = SINK_ALWAYS;
    sink_percent        = 100;
    sink_limit          = 0;
    sink_hold           = 0;
    source_random       = 1'b0;
    source_percent      = 100;

    clk         = 1'b0;
    ring_clk    = 1'b0;
    smp_valid   = 1'b0;
    smp_data    = '0;
    res_ready   = 1'b1;
    ring_si     = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_list)) case_list = "";
    if (!$value$plusargs("cases_dir=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("seed=%d", seed)) seed = name_hash(test_name);
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 18;
    rng_state = seed == 0 ? 32'h1234_5678 : seed;
    rst_n      = test_name == "one_ctu" || test_name == "both_resets";
    ring_rst_n = rst_n;

    period_ps     = int'(period_ns * 1000.0);
    clk_high_ps   = period_ps / 2;
    clk_low_ps    = period_ps - clk_high_ps;
    ring_phase_ps = 1000 + 2 * random_range(0, 1400) + 1;
    $display("test %s, clk %0d ps, ring_clk %0d ps from %0d ps, seed %0d",
             test_name, period_ps, RING_PERIOD_PS, ring_phase_ps, seed);

    fork
      forever begin
        #(clk_low_ps * 1ps);
        cycle         = cycle + 1;
        last_clk_rise = $realtime;
        clk           = 1'b1;
        #(clk_high_ps * 1ps);
        clk = 1'b0;
      end
      begin
        #(ring_phase_ps * 1ps);
        forever begin
          last_ring_rise = $realtime;
          ring_clk       = 1'b1;
          #((RING_PERIOD_PS / 2) * 1ps);
          ring_clk = 1'b0;
          #((RING_PERIOD_PS / 2) * 1ps);
        end
      end
    join_none

    case (test_name)
      "workload":      test_workload();
      "one_ctu":       test_one_ctu();
      "edge":          test_plain("edge_ctus,edge_widths");
      "backpressure":  test_backpressure();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "both_resets":   test_both_resets();
      "config_update": test_config_update();
      "malformed":     test_malformed();
      "flat":          test_plain("flat_max,flat_zero,dark_ctu");
      "large_small":   test_plain("large_small");
      "wide":          test_plain("wide_3840,lambda_off");
      "status_reset":  test_status_reset();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected_queue.size() != 0) fail($sformatf("%0d result words never arrived", expected_queue.size()));
    $display("%0d beats and %0d result words taken in %0d cycles", beats_accepted, words_accepted, cycle);

    // $finish takes effect only at the end of the time step, so a failure seen in this process
    // must not be followed by a verdict
    wait (!finished);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
