// ============================================================================
// solver.sv  ALF and ESAO solver with result message sequencer
// ============================================================================

module solver (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // Picture configuration
  input  logic [15:0]  pic_number,
  input  logic [11:0]  pic_width,
  input  logic [11:0]  pic_height,
  input  logic [15:0]  pic_lambda_luma,
  input  logic [15:0]  pic_lambda_chroma,
  input  logic [2:0]   pic_alf_enable,
  input  logic [2:0]   pic_esao_enable,
  input  logic         stats_done,
  input  logic         pic_abort,

  // Correlation statistics
  output logic         stat_rd_en,
  output logic [7:0]   stat_rd_addr,
  input  logic [255:0] stat_rd_data,

  // ESAO statistics
  output logic         esao_rd_en,
  output logic         esao_rd_clear,
  output logic [7:0]   esao_rd_addr,
  output logic         esao_clear_start,
  input  logic [255:0] esao_rd_data,
  input  logic         esao_busy,

  // Result words
  output logic         word_valid,
  output logic [63:0]  word_data,
  input  logic         word_ready,
  output logic         msg_done
);

  import tamega_pkg::*;

  // ==========================================================================
  // Working store map
  // ==========================================================================

  localparam logic [6:0] GROUP_BASE = 7'd90;
  localparam logic [6:0] PAIR_BASE  = 7'd106;

  // ==========================================================================
  // Control states
  // ==========================================================================

  typedef enum logic [4:0] {
    T_IDLE,
    T_REGION_FIT,
    T_REGION_WAIT,
    T_REGION_WRITE,
    T_PAIR_FIT,
    T_FIT_WAIT,
    T_COST,
    T_CHROMA_FIT,
    T_CHROMA_WAIT,
    T_CHROMA_J,
    T_INIT,
    T_SCAN,
    T_MERGE,
    T_LEFT_FIT,
    T_RIGHT_FIT,
    T_WAIT_SURVEY,
    T_HEADER,
    T_ALF,
    T_MAP,
    T_COEF_FIT,
    T_COEF_WAIT,
    T_COEF_A,
    T_COEF_B,
    T_ESAO_WORD,
    T_CLASS_START,
    T_CLASS_WAIT,
    T_OFFSET,
    T_TRAILER,
    T_TRAILER_WAIT,
    T_ABORT_WAIT,
    T_ABORT_CLEAR
  } state_t;

  typedef enum logic [1:0] {
    RETURN_PAIR,
    RETURN_LEFT,
    RETURN_RIGHT
  } return_t;

  state_t      state;
  return_t     cost_return;
  logic [3:0]  step;
  logic [4:0]  region;
  logic [3:0]  cost_left;
  logic [3:0]  cost_right;
  logic [1:0]  component;
  logic [4:0]  class_number;
  logic        half;
  logic [3:0]  filter;
  logic [4:0]  group_pointer;
  logic        invalid;
  logic        busy_seen;
  logic [3:0]  abort_count;

  // ==========================================================================
  // Fit engine, ESAO engine and working store
  // ==========================================================================

  logic         fit_start;
  logic [4:0]   fit_first;
  logic [4:0]   fit_last;
  logic         fit_busy;
  logic         fit_done;
  logic [63:0]  fit_delta;
  logic [55:0]  fit_taps;
  logic [11:0]  fit_centre;
  logic         fit_store_ce;
  logic         fit_store_we;
  logic [6:0]   fit_store_addr;
  logic [63:0]  fit_store_wdata;
  logic         top_store_ce;
  logic         top_store_we;
  logic [6:0]   top_store_addr;
  logic [63:0]  top_store_wdata;
  logic [63:0]  store_rdata;

  solver_fit u_fit (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .fit_start    (fit_start),
    .fit_first    (fit_first),
    .fit_last     (fit_last),
    .fit_busy     (fit_busy),
    .fit_done     (fit_done),
    .fit_delta    (fit_delta),
    .fit_taps     (fit_taps),
    .fit_centre   (fit_centre),
    .stat_rd_en   (stat_rd_en),
    .stat_rd_addr (stat_rd_addr),
    .stat_rd_data (stat_rd_data),
    .store_ce     (fit_store_ce),
    .store_we     (fit_store_we),
    .store_addr   (fit_store_addr),
    .store_wdata  (fit_store_wdata),
    .store_rdata  (store_rdata)
  );

  sram_128x64 u_solve_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fit_busy ? fit_store_ce    : top_store_ce),
    .we      (fit_busy ? fit_store_we    : top_store_we),
    .addr    (fit_busy ? fit_store_addr  : top_store_addr),
    .wdata   (fit_busy ? fit_store_wdata : top_store_wdata),
    .rdata   (store_rdata)
  );

  logic        survey_start;
  logic        survey_done;
  logic [8:0]  survey_log2;
  logic [2:0]  survey_negative;
  logic        class_start;
  logic        class_done;
  logic [63:0] class_offsets;
  logic [2:0]  esao_log2;
  logic        esao_on;

  solver_esao u_esao_engine (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .lambda_luma     (pic_lambda_luma),
    .lambda_chroma   (pic_lambda_chroma),
    .survey_start    (survey_start),
    .survey_done     (survey_done),
    .survey_log2     (survey_log2),
    .survey_negative (survey_negative),
    .class_start     (class_start),
    .class_component (component),
    .class_index     (class_number),
    .class_log2      (esao_log2),
    .class_compute   (esao_on),
    .class_done      (class_done),
    .class_offsets   (class_offsets),
    .esao_rd_en      (esao_rd_en),
    .esao_rd_clear   (esao_rd_clear),
    .esao_rd_addr    (esao_rd_addr),
    .esao_rd_data    (esao_rd_data)
  );

  // Component 3 never occurs; it selects nothing.
  always_comb begin
    esao_log2 = '0;
    esao_on   = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (component == 2'(c)) begin
        esao_log2 = survey_log2[3*c +: 3];
        esao_on   = pic_esao_enable[c] & survey_negative[c];
      end
    end
  end

  // ==========================================================================
  // Group boundaries
  // ==========================================================================

  logic [15:0] starts;
  logic [15:0] best_starts;
  logic [4:0]  group_count;
  logic [4:0]  best_count;
  logic [3:0]  merge_left;
  logic [3:0]  merge_right;
  logic [4:0]  after_left;
  logic [4:0]  after_right;
  logic [3:0]  before_left;
  logic [4:0]  coef_end;

  function automatic logic [4:0] next_start(input logic [15:0] bounds, input logic [4:0] from);
    logic [4:0] found;
    found = 5'd16;
    for (int r = 15; r >= 0; r--) begin
      if (bounds[r] && (5'(r) > from)) begin
        found = 5'(r);
      end
    end
    return found;
  endfunction

  function automatic logic [3:0] previous_start(input logic [15:0] bounds, input logic [3:0] from);
    logic [3:0] found;
    found = 4'd0;
    for (int r = 0; r < 16; r++) begin
      if (bounds[r] && (4'(r) < from)) begin
        found = 4'(r);
      end
    end
    return found;
  endfunction

  assign merge_right = 4'(next_start(starts, {1'b0, merge_left}));
  assign after_left  = next_start(starts, {1'b0, merge_left});
  assign after_right = next_start(starts, after_left);
  assign before_left = previous_start(starts, merge_left);
  assign coef_end    = next_start(best_starts, group_pointer);

  // ==========================================================================
  // Arithmetic registers
  // ==========================================================================

  logic               alf_on;
  logic [4:0]         alf_count;
  logic signed [65:0] alu;
  logic signed [67:0] delta_sum;
  logic signed [71:0] best_total;
  logic signed [63:0] min_cost;
  logic [29:0]        rate;
  logic [1:0]         chroma_negative;
  logic               min_found;
  logic [1:0]         scan_valid;
  logic [3:0]         scan_position [2];
  logic signed [63:0] scan_data;
  logic               scan_less;
  logic signed [71:0] merge_j;
  logic               compare_pending;
  logic signed [71:0] merge_total;
  logic signed [65:0] chroma_total;
  logic               pair_valid;

  assign merge_total  = 72'(delta_sum) + 72'($signed({1'b0, rate}));
  assign chroma_total = 66'($signed(fit_delta)) + 66'(pic_lambda_chroma) * 66'd896;
  // Scan reads are registered before the compare, so the scan takes 17 cycles
  logic [4:0] scan_count;
  logic       scan_read;

  assign pair_valid = starts[scan_count[3:0]] && ((starts >> scan_count[3:0]) > 16'd1);
  assign scan_read  = (state == T_SCAN) && (scan_count < 5'd15) && pair_valid;
  assign scan_less  = !min_found || (scan_data < min_cost);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      scan_count <= '0;
      scan_valid <= '0;
    end else begin
      scan_count <= (state == T_SCAN) ? scan_count + 5'd1 : 5'd0;
      scan_valid <= {scan_valid[0], scan_read};
    end
  end

  logic scan_clk;

  clock_gate u_scan_gate (
    .clk     (clk),
    .enable  ((state == T_SCAN) | core_rst),
    .scan_en (scan_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_position[0] <= scan_count[3:0];
    scan_position[1] <= scan_position[0];
    scan_data        <= $signed(store_rdata);
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic word_free;
  logic emit;
  logic [63:0] next_word;

  assign word_free = !word_valid || word_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state         <= T_IDLE;
      cost_return   <= RETURN_PAIR;
      step          <= '0;
      region        <= '0;
      cost_left     <= '0;
      cost_right    <= '0;
      component     <= '0;
      class_number  <= '0;
      half          <= 1'b0;
      filter        <= '0;
      group_pointer <= '0;
      invalid       <= 1'b0;
      busy_seen     <= 1'b0;
      abort_count   <= '0;
      starts        <= '1;
      best_starts   <= '1;
      group_count   <= 5'd16;
      best_count    <= 5'd16;
      merge_left    <= '0;
      min_found     <= 1'b0;
      compare_pending <= 1'b0;
      chroma_negative <= '0;
    end else begin
      if (compare_pending) begin
        compare_pending <= 1'b0;
        if (merge_j <= best_total) begin
          best_starts <= starts;
          best_count  <= group_count;
        end
      end
      case (state)
        T_IDLE: begin
          if (pic_abort) begin
            state       <= T_ABORT_WAIT;
            invalid     <= 1'b1;
            abort_count <= '0;
          end else if (stats_done) begin
            state       <= T_REGION_FIT;
            invalid     <= 1'b0;
            region      <= '0;
            starts      <= '1;
            group_count <= 5'd16;
          end
        end

        // Region and pair fits
        T_REGION_FIT: begin
          state <= T_REGION_WAIT;
        end
        T_REGION_WAIT: begin
          if (fit_done) begin
            state <= T_REGION_WRITE;
          end
        end
        T_REGION_WRITE: begin
          region <= region + 5'd1;
          if (region == 5'd15) begin
            state  <= T_PAIR_FIT;
            region <= '0;
          end else begin
            state <= T_REGION_FIT;
          end
        end
        T_PAIR_FIT: begin
          state       <= T_FIT_WAIT;
          cost_left   <= region[3:0];
          cost_right  <= region[3:0] + 4'd1;
          cost_return <= RETURN_PAIR;
        end
        T_LEFT_FIT: begin
          state       <= T_FIT_WAIT;
          cost_left   <= before_left;
          cost_right  <= merge_left;
          cost_return <= RETURN_LEFT;
        end
        T_RIGHT_FIT: begin
          state       <= T_FIT_WAIT;
          cost_left   <= merge_left;
          cost_right  <= after_left[3:0];
          cost_return <= RETURN_RIGHT;
        end
        T_FIT_WAIT: begin
          if (fit_done) begin
            state <= T_COST;
            step  <= '0;
          end
        end
        T_COST: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            case (cost_return)
              RETURN_PAIR: begin
                region <= region + 5'd1;
                if (region == 5'd14) begin
                  state  <= T_CHROMA_FIT;
                  region <= '0;
                end else begin
                  state <= T_PAIR_FIT;
                end
              end
              RETURN_LEFT: begin
                if (after_left != 5'd16) begin
                  state <= T_RIGHT_FIT;
                end else if (group_count != 5'd1) begin
                  state <= T_SCAN;
                  step  <= '0;
                end else begin
                  state <= T_WAIT_SURVEY;
                end
              end
              default: begin
                if (group_count != 5'd1) begin
                  state <= T_SCAN;
                  step  <= '0;
                end else begin
                  state <= T_WAIT_SURVEY;
                end
              end
            endcase
          end
        end

        // Chroma fits and J(16)
        T_CHROMA_FIT: begin
          state <= T_CHROMA_WAIT;
        end
        T_CHROMA_WAIT: begin
          if (fit_done) begin
            state <= T_CHROMA_J;
          end
        end
        T_CHROMA_J: begin
          if (region[0]) begin
            chroma_negative[1] <= chroma_total < 0;
          end else begin
            chroma_negative[0] <= chroma_total < 0;
          end
          region <= region + 5'd1;
          if (region[0]) begin
            state <= T_INIT;
            step  <= '0;
          end else begin
            state <= T_CHROMA_FIT;
          end
        end
        T_INIT: begin
          step <= step + 4'd1;
          if (step == 4'd1) begin
            best_starts <= starts;
            best_count  <= group_count;
            state       <= T_SCAN;
            step        <= '0;
          end
        end

        // Greedy merge of the cheapest adjacent pair
        T_SCAN: begin
          if (scan_count == 5'd0) begin
            min_found <= 1'b0;
          end
          if (scan_valid[1] && scan_less) begin
            min_found  <= 1'b1;
            merge_left <= scan_position[1];
          end
          if (scan_count == 5'd16) begin
            state <= T_MERGE;
            step  <= '0;
          end
        end
        T_MERGE: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            for (int r = 0; r < 16; r++) begin
              if (merge_right == 4'(r)) begin
                starts[r] <= 1'b0;
              end
            end
            group_count <= group_count - 5'd1;
          end
          if (step == 4'd4) begin
            compare_pending <= 1'b1;
            if (merge_left != 4'd0) begin
              state <= T_LEFT_FIT;
            end else if (after_left != 5'd16) begin
              state <= T_RIGHT_FIT;
            end else if (group_count != 5'd1) begin
              state <= T_SCAN;
              step  <= '0;
            end else begin
              state <= T_WAIT_SURVEY;
            end
          end
        end
        T_WAIT_SURVEY: begin
          if (survey_done) begin
            state <= T_HEADER;
          end
        end

        // Message
        T_HEADER: begin
          if (word_free) begin
            component <= '0;
            state     <= invalid ? T_TRAILER : T_ALF;
          end
        end
        T_ALF: begin
          if (word_free) begin
            filter        <= '0;
            group_pointer <= '0;
            half          <= 1'b0;
            if (!alf_on) begin
              state <= T_ESAO_WORD;
            end else if (component == 2'd0) begin
              state <= T_MAP;
            end else begin
              state <= T_COEF_FIT;
            end
          end
        end
        T_MAP: begin
          if (word_free) begin
            half <= 1'b1;
            if (half) begin
              state <= T_COEF_FIT;
            end
          end
        end
        T_COEF_FIT: begin
          state <= T_COEF_WAIT;
        end
        T_COEF_WAIT: begin
          if (fit_done) begin
            state <= T_COEF_A;
          end
        end
        T_COEF_A: begin
          if (word_free) begin
            state <= T_COEF_B;
          end
        end
        T_COEF_B: begin
          if (word_free) begin
            filter        <= filter + 4'd1;
            group_pointer <= coef_end;
            if ((component == 2'd0) && (5'(filter) + 5'd1 != best_count)) begin
              state <= T_COEF_FIT;
            end else begin
              state <= T_ESAO_WORD;
            end
          end
        end
        T_ESAO_WORD: begin
          if (word_free) begin
            class_number <= '0;
            state        <= T_CLASS_START;
          end
        end
        T_CLASS_START: begin
          half  <= 1'b0;
          state <= T_CLASS_WAIT;
        end
        T_CLASS_WAIT: begin
          if (class_done) begin
            if (esao_on) begin
              state <= T_OFFSET;
            end else begin
              if (class_number != 5'd16) begin
                class_number <= class_number + 5'd1;
                state        <= T_CLASS_START;
              end else if (component != 2'd2) begin
                component <= component + 2'd1;
                state     <= T_ALF;
              end else begin
                state <= T_TRAILER;
              end
            end
          end
        end
        T_OFFSET: begin
          if (word_free) begin
            half <= 1'b1;
            if (half || (esao_log2 != 3'd4)) begin
              if (class_number != 5'd16) begin
                class_number <= class_number + 5'd1;
                state        <= T_CLASS_START;
              end else if (component != 2'd2) begin
                component <= component + 2'd1;
                state     <= T_ALF;
              end else begin
                state <= T_TRAILER;
              end
            end
          end
        end
        T_TRAILER: begin
          if (word_free) begin
            state <= T_TRAILER_WAIT;
          end
        end
        T_TRAILER_WAIT: begin
          if (word_ready) begin
            state <= T_IDLE;
          end
        end

        // Invalid picture
        T_ABORT_WAIT: begin
          if (abort_count != 4'd7) begin
            abort_count <= abort_count + 4'd1;
          end else if (!esao_busy) begin
            state     <= T_ABORT_CLEAR;
            busy_seen <= 1'b0;
          end
        end
        default: begin
          if (esao_busy) begin
            busy_seen <= 1'b1;
          end else if (busy_seen) begin
            state <= T_HEADER;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Fit requests
  // ==========================================================================

  assign fit_start = (state == T_REGION_FIT) | (state == T_PAIR_FIT) | (state == T_CHROMA_FIT)
                   | (state == T_LEFT_FIT) | (state == T_RIGHT_FIT) | (state == T_COEF_FIT);

  always_comb begin
    fit_first = region;
    fit_last  = region;
    case (state)
      T_PAIR_FIT: begin
        fit_last = region + 5'd1;
      end
      T_CHROMA_FIT: begin
        fit_first = 5'd16 + region;
        fit_last  = 5'd16 + region;
      end
      T_LEFT_FIT: begin
        fit_first = {1'b0, before_left};
        fit_last  = after_left - 5'd1;
      end
      T_RIGHT_FIT: begin
        fit_first = {1'b0, merge_left};
        fit_last  = after_right - 5'd1;
      end
      T_COEF_FIT: begin
        if (component == 2'd0) begin
          fit_first = group_pointer;
          fit_last  = coef_end - 5'd1;
        end else begin
          fit_first = 5'd15 + 5'(component);
          fit_last  = 5'd15 + 5'(component);
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Store accesses of the merge
  // ==========================================================================

  always_comb begin
    top_store_ce    = 1'b0;
    top_store_we    = 1'b0;
    top_store_addr  = GROUP_BASE + 7'(region[3:0]);
    top_store_wdata = alu[63:0];
    case (state)
      T_REGION_WRITE: begin
        top_store_ce    = 1'b1;
        top_store_we    = 1'b1;
        top_store_wdata = fit_delta;
      end
      T_COST: begin
        top_store_ce = step != 4'd2;
        top_store_we = step == 4'd3;
        case (step)
          4'd0:    top_store_addr = GROUP_BASE + 7'(cost_left);
          4'd1:    top_store_addr = GROUP_BASE + 7'(cost_right);
          default: top_store_addr = PAIR_BASE + 7'(cost_left);
        endcase
      end
      T_SCAN: begin
        top_store_ce   = scan_read;
        top_store_addr = PAIR_BASE + 7'(scan_count[3:0]);
      end
      T_MERGE: begin
        top_store_ce = (step != 4'd2) && (step != 4'd4);
        top_store_we = step == 4'd3;
        case (step)
          4'd1:    top_store_addr = GROUP_BASE + 7'(merge_right);
          default: top_store_addr = GROUP_BASE + 7'(merge_left);
        endcase
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Sums and costs
  // ==========================================================================

  logic alu_clk;
  logic alu_enable;

  assign alu_enable = (state == T_COST) | (state == T_MERGE) | (state == T_SCAN);

  clock_gate u_alu_gate (
    .clk     (clk),
    .enable  (alu_enable | core_rst),
    .scan_en (scan_en),
    .gclk    (alu_clk)
  );

  always_ff @(posedge alu_clk) begin
    case (state)
      T_COST: begin
        if (step == 4'd1) begin
          alu <= 66'($signed(fit_delta)) - 66'($signed(store_rdata));
        end else if (step == 4'd2) begin
          alu <= alu - 66'($signed(store_rdata));
        end
      end
      T_SCAN: begin
        if (scan_valid[1] && scan_less) begin
          min_cost <= scan_data;
        end
      end
      T_MERGE: begin
        if (step == 4'd1) begin
          alu <= 66'(min_cost) + 66'($signed(store_rdata));
        end else if (step == 4'd2) begin
          alu <= alu + 66'($signed(store_rdata));
        end
      end
      default: begin
      end
    endcase
  end

  logic total_clk;
  logic total_enable;

  assign total_enable = (state == T_IDLE) | (state == T_REGION_WRITE) | (state == T_INIT)
                      | ((state == T_MERGE) && ((step == 4'd3) || (step == 4'd4)))
                      | compare_pending;

  clock_gate u_total_gate (
    .clk     (clk),
    .enable  (total_enable | core_rst),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    case (state)
      T_IDLE: begin
        delta_sum <= '0;
      end
      T_REGION_WRITE: begin
        delta_sum <= delta_sum + 68'($signed(fit_delta));
      end
      T_INIT: begin
        if (step == 4'd0) begin
          rate <= 30'(pic_lambda_luma) * 30'd14640;
        end else begin
          best_total <= merge_total;
        end
      end
      T_MERGE: begin
        if (step == 4'd3) begin
          delta_sum <= delta_sum + 68'(min_cost);
          rate      <= rate - 30'(pic_lambda_luma) * 30'd896;
        end else begin
          merge_j <= merge_total;
        end
      end
      default: begin
      end
    endcase
    if (compare_pending && (merge_j <= best_total)) begin
      best_total <= merge_j;
    end
  end

  // ==========================================================================
  // Result words
  // ==========================================================================

  logic [31:0]       map_fields;
  logic [15:0]       word_count;
  logic [8:0]        width_field;
  logic [8:0]        height_field;

  assign alf_on       = (component == 2'd0) ? (pic_alf_enable[0] & best_total[71])
                      : (component == 2'd1) ? (pic_alf_enable[1] & chroma_negative[0])
                      : (component == 2'd2) ? (pic_alf_enable[2] & chroma_negative[1])
                                            : 1'b0;
  assign alf_count    = !alf_on ? 5'd0 : (component == 2'd0) ? best_count : 5'd1;
  assign width_field  = pic_width[11:3] - 9'd1;
  assign height_field = pic_height[11:3] - 9'd1;

  always_comb begin
    logic [3:0] index;
    map_fields = '0;
    index      = '0;
    for (int r = 0; r < 16; r++) begin
      if ((r != 0) && best_starts[r]) begin
        index = index + 4'd1;
      end
      if (r / 8 == int'(half)) begin
        map_fields[4*(r%8) +: 4] = index;
      end
    end
  end

  always_comb begin
    emit      = 1'b0;
    next_word = '0;
    case (state)
      T_HEADER: begin
        emit      = 1'b1;
        next_word = {WORD_HEADER, pic_number, !invalid, invalid, pic_alf_enable, pic_esao_enable,
                     width_field, height_field, 18'd0};
      end
      T_ALF: begin
        emit      = 1'b1;
        next_word = {WORD_ALF, component, alf_on, alf_count, 52'd0};
      end
      T_MAP: begin
        emit      = 1'b1;
        next_word = {WORD_MAP, 2'd0, half, 25'd0, map_fields};
      end
      T_COEF_A: begin
        emit      = 1'b1;
        next_word = {WORD_COEF_A, component, filter, 12'd0, fit_taps[41:0]};
      end
      T_COEF_B: begin
        emit      = 1'b1;
        next_word = {WORD_COEF_B, component, filter, 28'd0, fit_centre, fit_taps[55:42]};
      end
      T_ESAO_WORD: begin
        emit      = 1'b1;
        next_word = {WORD_ESAO, component, esao_on, esao_on ? esao_log2 : 3'd0, 54'd0};
      end
      T_OFFSET: begin
        emit      = 1'b1;
        next_word = {WORD_OFFSET, component, class_number, half, 20'd0,
                     half ? class_offsets[63:32] : class_offsets[31:0]};
      end
      T_TRAILER: begin
        emit      = 1'b1;
        next_word = {WORD_TRAILER, pic_number, 28'd0, word_count + 16'd1};
      end
      default: begin
      end
    endcase
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  ((emit & word_free) | core_rst),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= next_word;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
      word_count <= '0;
    end else begin
      if (emit && word_free) begin
        word_valid <= 1'b1;
        word_count <= (state == T_HEADER) ? 16'd1 : word_count + 16'd1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Strobes
  // ==========================================================================

  assign survey_start = (state == T_IDLE) && !pic_abort && stats_done;
  assign class_start  = state == T_CLASS_START;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      msg_done         <= 1'b0;
      esao_clear_start <= 1'b0;
    end else begin
      msg_done         <= (state == T_TRAILER_WAIT) && word_ready;
      esao_clear_start <= (state == T_ABORT_WAIT) && (abort_count == 4'd7) && !esao_busy;
    end
  end

endmodule
