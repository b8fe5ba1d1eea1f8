// ============================================================================
// solver_fit.sv  Fixed-point LDL^T fit of one group statistic
// ============================================================================

module solver_fit (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // Fit request
  input  logic         fit_start,
  input  logic [4:0]   fit_first,
  input  logic [4:0]   fit_last,
  output logic         fit_busy,
  output logic         fit_done,
  output logic [63:0]  fit_delta,
  output logic [55:0]  fit_taps,
  output logic [11:0]  fit_centre,

  // Statistics read port
  output logic         stat_rd_en,
  output logic [7:0]   stat_rd_addr,
  input  logic [255:0] stat_rd_data,

  // Working store
  output logic         store_ce,
  output logic         store_we,
  output logic [6:0]   store_addr,
  output logic [63:0]  store_wdata,
  input  logic [63:0]  store_rdata
);

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef enum logic [4:0] {
    S_IDLE,
    S_GATHER,
    S_NORM,
    S_INITW,
    S_PRODW,
    S_LW,
    S_LD,
    S_INITD,
    S_PRODD,
    S_LY,
    S_INITC,
    S_PRODC,
    S_INITE,
    S_ACCE,
    S_INITT,
    S_PRODT,
    S_ELO,
    S_EHI,
    S_DIAGT,
    S_DRAIN
  } state_t;

  typedef enum logic [2:0] {
    POST_NONE,
    POST_W,
    POST_L,
    POST_D,
    POST_T,
    POST_E
  } post_kind_t;

  typedef enum logic [2:0] {
    A_W,
    A_C,
    A_Q,
    A_Q2,
    A_CONST
  } a_select_t;

  typedef enum logic [2:0] {
    B_G,
    B_L,
    B_P,
    B_TLO,
    B_THI,
    B_NEG24
  } b_select_t;

  typedef struct packed {
    logic       valid;
    post_kind_t post;
    logic       to_c;
    logic [3:0] index;
    logic [6:0] address;
    logic [5:0] amount;
  } post_tag_t;

  typedef struct packed {
    logic select;
    logic load;
    logic shift;
  } acc_tag_t;

  typedef struct packed {
    a_select_t  a_select;
    logic [3:0] a_index;
    b_select_t  b_select;
    logic [3:0] b_index;
    logic       capture_diag;
  } operand_tag_t;

  localparam logic [6:0] L_BASE = 7'd54;

  // Row start of term (i, j), i <= j, in the upper triangle
  function automatic logic [6:0] term_address(input logic [3:0] i, input logic [3:0] j);
    logic [6:0] base;
    case (i)
      4'd0:    base = 7'd0;
      4'd1:    base = 7'd9;
      4'd2:    base = 7'd17;
      4'd3:    base = 7'd24;
      4'd4:    base = 7'd30;
      4'd5:    base = 7'd35;
      4'd6:    base = 7'd39;
      4'd7:    base = 7'd42;
      default: base = 7'd44;
    endcase
    return base + 7'(j - i);
  endfunction

  // Store word of L(r, c), r > c
  function automatic logic [6:0] lower_address(input logic [3:0] r, input logic [3:0] c);
    logic [6:0] base;
    case (r)
      4'd1:    base = 7'd0;
      4'd2:    base = 7'd1;
      4'd3:    base = 7'd3;
      4'd4:    base = 7'd6;
      4'd5:    base = 7'd10;
      4'd6:    base = 7'd15;
      4'd7:    base = 7'd21;
      default: base = 7'd28;
    endcase
    return L_BASE + base + 7'(c);
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [68:0] value);
    if (value > 69'sd2147483647) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -69'sd2147483648) begin
      return 32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  state_t     state;
  logic [3:0] row;
  logic [3:0] col;
  logic [3:0] inner;
  logic       singular_stop;
  logic       issue;
  logic       pipeline_empty;

  // ==========================================================================
  // Gather
  // ==========================================================================

  logic [4:0]  class_span;
  logic [3:0]  word;
  logic [4:0]  word_cycle;
  logic [7:0]  read_address;
  logic [7:0]  first_address;
  logic [7:0]  span_offset;
  logic        word_last;
  logic        gather_read;

  assign span_offset   = {class_span, 3'b000} + {class_span, 3'b000} - {2'b00, class_span, 1'b0};
  assign first_address = {fit_first, 3'b000} + {fit_first, 3'b000} - {2'b00, fit_first, 1'b0};
  assign word_last     = (word != 4'd13) && (word_cycle == class_span + 5'd3);
  assign gather_read   = (state == S_GATHER) && (word_cycle <= class_span);

  assign stat_rd_en   = gather_read;
  assign stat_rd_addr = read_address;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      class_span   <= '0;
      word         <= '0;
      word_cycle   <= '0;
      read_address <= '0;
    end else if (fit_start && (state == S_IDLE)) begin
      class_span   <= fit_last - fit_first;
      word         <= '0;
      word_cycle   <= '0;
      read_address <= first_address;
    end else if (state == S_GATHER) begin
      if (word_last) begin
        word         <= word + 4'd1;
        word_cycle   <= '0;
        read_address <= read_address - span_offset + 8'd1;
      end else begin
        word_cycle <= word_cycle + 5'd1;
        if (word_cycle < class_span) begin
          read_address <= read_address + 8'd14;
        end
      end
    end
  end

  // Read data arrives two cycles after the request
  logic [1:0] arrival_valid;
  logic [1:0] arrival_first;
  logic [1:0] arrival_last;
  logic [3:0] arrival_word [2];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      arrival_valid <= '0;
      arrival_first <= '0;
      arrival_last  <= '0;
    end else begin
      arrival_valid <= {arrival_valid[0], gather_read};
      arrival_first <= {arrival_first[0], word_cycle == 5'd0};
      arrival_last  <= {arrival_last[0], word_cycle == class_span};
    end
  end

  always_ff @(posedge clk) begin
    arrival_word[0] <= word;
    arrival_word[1] <= arrival_word[0];
  end

  logic        sum_clk;
  logic [63:0] group_sum [4];

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (arrival_valid[1] | core_rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int n = 0; n < 4; n++) begin
      group_sum[n] <= (arrival_first[1] ? 64'd0 : group_sum[n]) + stat_rd_data[64*n +: 64];
    end
  end

  // Four writes after the last class of a word, one term a cycle
  logic [3:0] write_step;
  logic [3:0] write_word;
  logic [1:0] write_term;
  logic [6:0] write_address;
  logic       gather_write;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_step <= '0;
    end else begin
      write_step <= {write_step[2:0], arrival_valid[1] & arrival_last[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid[1] & arrival_last[1]) begin
      write_word <= arrival_word[1];
    end
  end

  always_comb begin
    write_term = 2'd0;
    for (int n = 0; n < 4; n++) begin
      if (write_step[n]) begin
        write_term = 2'(n);
      end
    end
  end

  assign write_address = {1'b0, write_word, write_term};
  assign gather_write  = (|write_step) && (write_address < 7'd54);

  // Largest term: bitlen of the OR of all terms is bitlen of the maximum
  logic        or_clk;
  logic [63:0] term_or;
  logic [5:0]  shift;
  logic [6:0]  or_length;

  clock_gate u_or_gate (
    .clk     (clk),
    .enable  (gather_write | (state == S_IDLE) | core_rst),
    .scan_en (scan_en),
    .gclk    (or_clk)
  );

  always_ff @(posedge or_clk) begin
    if (state == S_IDLE) begin
      term_or <= '0;
    end else begin
      term_or <= term_or | group_sum[write_term];
    end
  end

  always_comb begin
    or_length = 7'd0;
    for (int b = 0; b < 64; b++) begin
      if (term_or[b]) begin
        or_length = 7'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_NORM) begin
      shift <= (or_length > 7'd31) ? 6'(or_length - 7'd31) : 6'd0;
    end
  end

  // ==========================================================================
  // Register files
  // ==========================================================================

  logic signed [31:0] w_file [9];
  logic signed [31:0] c_file [9];
  logic signed [6:0]  q_file [8];
  logic signed [11:0] q_centre;
  logic        [30:0] p_file [9];
  logic        [4:0]  e_file [9];
  logic signed [47:0] t_value;
  logic        [30:0] diag;

  // Reads by constant index, so that no index can pass the end of a file
  logic        [3:0]  col_before;
  logic        [4:0]  e_before_col;
  logic signed [31:0] w_at_a;
  logic signed [31:0] c_at_a;
  logic        [30:0] p_at_b;

  assign col_before = col - 4'd1;

  always_comb begin
    e_before_col = '0;
    for (int k = 0; k < 9; k++) begin
      if (col_before == 4'(k)) begin
        e_before_col = e_file[k];
      end
    end
  end

  // ==========================================================================
  // Op decode
  // ==========================================================================

  logic         op_reads_store;
  logic [6:0]   op_store_address;
  logic         op_dep;
  logic         op_needs_p;
  logic [3:0]   op_p_index;
  post_tag_t    op_post;
  acc_tag_t     op_acc;
  operand_tag_t op_operand;

  always_comb begin
    op_reads_store   = 1'b0;
    op_store_address = '0;
    op_dep           = 1'b0;
    op_needs_p       = 1'b0;
    op_p_index       = '0;
    op_post          = '{valid: 1'b1, post: POST_NONE, to_c: 1'b0, index: 4'd0, address: 7'd0, amount: 6'd0};
    op_acc           = '{select: 1'b0, load: 1'b0, shift: 1'b0};
    op_operand       = '{a_select: A_CONST, a_index: 4'd0, b_select: B_G, b_index: 4'd0,
                         capture_diag: 1'b0};
    case (state)
      S_INITW: begin
        op_reads_store   = 1'b1;
        op_store_address = (row == 4'd9) ? 7'(7'd45 + 7'(col)) : term_address(col, row);
        op_acc.load      = 1'b1;
        if (col == 4'd0) begin
          op_post.post  = POST_W;
          op_post.index = col;
        end
      end
      S_PRODW: begin
        op_reads_store      = 1'b1;
        op_store_address    = lower_address(col, inner);
        op_dep              = inner == col - 4'd1;
        op_operand.a_select = A_W;
        op_operand.a_index  = inner;
        op_operand.b_select = B_L;
        if (inner == col - 4'd1) begin
          op_post.post  = POST_W;
          op_post.index = col;
        end
      end
      S_LW, S_LD, S_LY: begin
        op_dep              = state != S_LW;
        op_needs_p          = 1'b1;
        op_p_index          = col - 4'd1;
        op_operand.a_select = A_W;
        op_operand.a_index  = col - 4'd1;
        op_operand.b_select = B_P;
        op_operand.b_index  = col - 4'd1;
        op_acc.load         = 1'b1;
        op_post.post        = POST_L;
        op_post.index       = col - 4'd1;
        op_post.to_c        = row == 4'd9;
        op_post.address     = lower_address(row, col - 4'd1);
        op_post.amount      = ((row == 4'd9) ? 6'd45 : 6'd37) - 6'(e_before_col);
      end
      S_INITD: begin
        op_reads_store          = 1'b1;
        op_store_address        = term_address(row, row);
        op_operand.capture_diag = 1'b1;
        op_acc.load             = 1'b1;
        if (row == 4'd0) begin
          op_post.post = POST_D;
        end
      end
      S_PRODD: begin
        op_reads_store      = 1'b1;
        op_store_address    = lower_address(row, inner);
        op_dep              = inner == row - 4'd1;
        op_operand.a_select = A_W;
        op_operand.a_index  = inner;
        op_operand.b_select = B_L;
        if (inner == row - 4'd1) begin
          op_post.post = POST_D;
        end
      end
      S_INITC: begin
        op_dep              = row == 4'd8;
        op_operand.a_select = A_C;
        op_operand.a_index  = row;
        op_operand.b_select = B_NEG24;
        op_acc.load         = 1'b1;
        if (row == 4'd8) begin
          op_post.post  = POST_W;
          op_post.to_c  = 1'b1;
          op_post.index = row;
        end
      end
      S_PRODC: begin
        op_reads_store      = 1'b1;
        op_store_address    = lower_address(inner, row);
        op_dep              = inner == row + 4'd1;
        op_operand.a_select = A_C;
        op_operand.a_index  = inner;
        op_operand.b_select = B_L;
        if (inner == row + 4'd1) begin
          op_post.post  = POST_W;
          op_post.to_c  = 1'b1;
          op_post.index = row;
        end
      end
      S_INITE: begin
        op_reads_store     = 1'b1;
        op_store_address   = 7'd44;
        op_dep             = 1'b1;
        op_operand.a_index = 4'd1;
        op_acc             = '{select: 1'b1, load: 1'b1, shift: 1'b0};
      end
      S_ACCE: begin
        op_reads_store     = 1'b1;
        op_store_address   = 7'd53;
        op_operand.a_index = 4'd2;
        op_acc.select      = 1'b1;
      end
      S_INITT: begin
        op_reads_store     = 1'b1;
        op_store_address   = 7'(7'd45 + 7'(row));
        op_operand.a_index = 4'd3;
        op_acc.load        = 1'b1;
      end
      S_PRODT: begin
        op_reads_store      = 1'b1;
        op_store_address    = term_address(col, row);
        op_operand.a_select = A_Q2;
        op_operand.a_index  = col;
      end
      S_ELO, S_EHI: begin
        op_dep              = state == S_ELO;
        op_operand.a_select = A_Q;
        op_operand.a_index  = row - 4'd1;
        op_operand.b_select = (state == S_ELO) ? B_TLO : B_THI;
        op_acc              = '{select: 1'b1, load: 1'b0, shift: state == S_EHI};
        if ((state == S_EHI) && (row == 4'd9)) begin
          op_post.post = POST_E;
        end
      end
      S_DIAGT: begin
        op_reads_store      = 1'b1;
        op_store_address    = term_address(row, row);
        op_operand.a_select = A_Q;
        op_operand.a_index  = row;
        op_post.post        = POST_T;
      end
      default: begin
        op_post.valid = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Issue and stalls
  // ==========================================================================

  post_tag_t    tag_r_post;
  post_tag_t    tag_m1_post;
  post_tag_t    tag_m2_post;
  post_tag_t    tag_a_post;
  post_tag_t    tag_p_post;
  acc_tag_t     tag_r_acc;
  acc_tag_t     tag_m1_acc;
  acc_tag_t     tag_m2_acc;
  acc_tag_t     tag_a_acc;
  operand_tag_t tag_r_operand;
  logic [3:0]   p_count;
  logic         post_in_flight;
  logic         store_write_now;
  logic         stall;

  assign post_in_flight = (tag_r_post.valid  && (tag_r_post.post  != POST_NONE))
                        | (tag_m1_post.valid && (tag_m1_post.post != POST_NONE))
                        | (tag_m2_post.valid && (tag_m2_post.post != POST_NONE))
                        | (tag_a_post.valid  && (tag_a_post.post  != POST_NONE));

  assign store_write_now = tag_p_post.valid && (tag_p_post.post == POST_L) && !tag_p_post.to_c;

  assign stall = (op_dep && post_in_flight)
               | (op_needs_p && (p_count <= op_p_index))
               | (op_reads_store && store_write_now);

  assign issue = op_post.valid && !stall && !singular_stop;

  assign pipeline_empty = !(tag_r_post.valid | tag_m1_post.valid | tag_m2_post.valid
                            | tag_a_post.valid | tag_p_post.valid);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= S_IDLE;
      row   <= '0;
      col   <= '0;
      inner <= '0;
    end else if (singular_stop) begin
      state <= S_DRAIN;
    end else begin
      case (state)
        S_IDLE: begin
          if (fit_start) begin
            state <= S_GATHER;
          end
        end
        S_GATHER: begin
          if ((word == 4'd13) && (word_cycle == class_span + 5'd4)) begin
            state <= S_NORM;
          end
        end
        S_NORM: begin
          state <= S_INITD;
          row   <= '0;
        end
        S_DRAIN: begin
          if (pipeline_empty) begin
            state <= S_IDLE;
          end
        end
        default: begin
          if (issue) begin
            case (state)
              S_INITW: begin
                if (col == 4'd0) begin
                  col <= 4'd1;
                  if (row == 4'd1) begin
                    state <= S_LD;
                  end else begin
                    state <= S_INITW;
                  end
                end else begin
                  state <= S_PRODW;
                  inner <= '0;
                end
              end
              S_PRODW: begin
                if (inner == col - 4'd1) begin
                  state <= S_LW;
                end else begin
                  inner <= inner + 4'd1;
                end
              end
              S_LW: begin
                col <= col + 4'd1;
                if ((row == 4'd9) && (col == 4'd8)) begin
                  col   <= 4'd9;
                  state <= S_LY;
                end else if ((row != 4'd9) && (col + 4'd1 == row)) begin
                  state <= S_LD;
                end else begin
                  state <= S_INITW;
                end
              end
              S_LD: begin
                state <= S_INITD;
              end
              S_INITD: begin
                if (row == 4'd0) begin
                  row   <= 4'd1;
                  col   <= '0;
                  state <= S_INITW;
                end else begin
                  state <= S_PRODD;
                  inner <= '0;
                end
              end
              S_PRODD: begin
                if (inner == row - 4'd1) begin
                  row   <= row + 4'd1;
                  col   <= '0;
                  state <= S_INITW;
                end else begin
                  inner <= inner + 4'd1;
                end
              end
              S_LY: begin
                row   <= 4'd8;
                state <= S_INITC;
              end
              S_INITC: begin
                if (row == 4'd8) begin
                  row <= 4'd7;
                end else begin
                  state <= S_PRODC;
                  inner <= 4'd8;
                end
              end
              S_PRODC: begin
                if (inner == row + 4'd1) begin
                  if (row == 4'd0) begin
                    state <= S_INITE;
                  end else begin
                    row   <= row - 4'd1;
                    state <= S_INITC;
                  end
                end else begin
                  inner <= inner - 4'd1;
                end
              end
              S_INITE: begin
                state <= S_ACCE;
              end
              S_ACCE: begin
                row   <= '0;
                state <= S_INITT;
              end
              S_INITT: begin
                col <= '0;
                if (row == 4'd0) begin
                  state <= S_DIAGT;
                end else begin
                  state <= S_PRODT;
                end
              end
              S_PRODT: begin
                if (col == row - 4'd1) begin
                  state <= S_ELO;
                end else begin
                  col <= col + 4'd1;
                end
              end
              S_ELO: begin
                state <= S_EHI;
              end
              S_EHI: begin
                if (row == 4'd9) begin
                  state <= S_DRAIN;
                end else begin
                  state <= S_DIAGT;
                end
              end
              S_DIAGT: begin
                row <= row + 4'd1;
                if (row == 4'd8) begin
                  state <= S_ELO;
                end else begin
                  state <= S_INITT;
                end
              end
              default: begin
                state <= S_IDLE;
              end
            endcase
          end
        end
      endcase
    end
  end

  assign fit_busy = state != S_IDLE;
  assign fit_done = (state == S_DRAIN) && pipeline_empty;

  // ==========================================================================
  // Tag pipeline
  // ==========================================================================

  post_tag_t issue_post;

  always_comb begin
    issue_post       = op_post;
    issue_post.valid = issue;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tag_r_post.valid  <= 1'b0;
      tag_m1_post.valid <= 1'b0;
      tag_m2_post.valid <= 1'b0;
      tag_a_post.valid  <= 1'b0;
      tag_p_post.valid  <= 1'b0;
    end else begin
      tag_r_post  <= issue_post;
      tag_m1_post <= tag_r_post;
      tag_m2_post <= tag_m1_post;
      tag_a_post  <= tag_m2_post;
      tag_p_post  <= tag_a_post;
    end
  end

  always_ff @(posedge clk) begin
    tag_r_acc     <= op_acc;
    tag_m1_acc    <= tag_r_acc;
    tag_m2_acc    <= tag_m1_acc;
    tag_a_acc     <= tag_m2_acc;
    tag_r_operand <= op_operand;
  end

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic signed [31:0] a_value;
  logic signed [31:0] b_value;
  logic        [30:0] g_shifted;
  logic signed [11:0] q_selected;

  always_comb begin
    w_at_a = '0;
    c_at_a = '0;
    p_at_b = '0;
    for (int k = 0; k < 9; k++) begin
      if (tag_r_operand.a_index == 4'(k)) begin
        w_at_a = w_file[k];
        c_at_a = c_file[k];
      end
      if (tag_r_operand.b_index == 4'(k)) begin
        p_at_b = p_file[k];
      end
    end
  end

  assign g_shifted  = 31'(store_rdata >> shift);
  assign q_selected = (tag_r_operand.a_index == 4'd8) ? q_centre
                    : 12'(q_file[tag_r_operand.a_index[2:0]]);

  always_comb begin
    case (tag_r_operand.a_select)
      A_W:     a_value = w_at_a;
      A_C:     a_value = c_at_a;
      A_Q:     a_value = 32'(q_selected);
      A_Q2:    a_value = 32'(q_selected) <<< 1;
      default: begin
        case (tag_r_operand.a_index[1:0])
          2'd0:    a_value = -32'sd16777216;
          2'd1:    a_value = -32'sd4096;
          2'd2:    a_value = 32'sd8192;
          default: a_value = -32'sd128;
        endcase
      end
    endcase
    case (tag_r_operand.b_select)
      B_G:     b_value = {1'b0, g_shifted};
      B_L:     b_value = store_rdata[31:0];
      B_P:     b_value = {1'b0, p_at_b};
      B_TLO:   b_value = {1'b0, t_value[30:0]};
      B_THI:   b_value = 32'($signed(t_value[47:31]));
      default: b_value = -32'sd16777216;
    endcase
  end

  logic               operand_clk;
  logic signed [31:0] operand_a;
  logic signed [31:0] operand_b;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (tag_r_post.valid | core_rst),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= a_value;
    operand_b <= b_value;
  end

  logic diag_clk;

  clock_gate u_diag_gate (
    .clk     (clk),
    .enable  ((tag_r_post.valid & tag_r_operand.capture_diag) | core_rst),
    .scan_en (scan_en),
    .gclk    (diag_clk)
  );

  always_ff @(posedge diag_clk) begin
    diag <= g_shifted;
  end

  // ==========================================================================
  // Multiplier and accumulators
  // ==========================================================================

  logic signed [67:0] accumulator0;
  logic signed [67:0] accumulator1;

  solver_mac u_mac (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .operand_valid     (tag_m1_post.valid),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .product_valid     (tag_m2_post.valid),
    .accumulate_valid  (tag_a_post.valid),
    .accumulate_select (tag_a_acc.select),
    .accumulate_load   (tag_a_acc.load),
    .accumulate_shift  (tag_a_acc.shift),
    .accumulator0      (accumulator0),
    .accumulator1      (accumulator1)
  );

  // ==========================================================================
  // Post stage
  // ==========================================================================

  logic signed [43:0] acc_high;
  logic signed [68:0] negated;
  logic signed [31:0] w_result;
  logic signed [67:0] l_shifted;
  logic signed [31:0] l_result;
  logic               pivot_ok;
  logic               post_w;
  logic               post_l;
  logic               post_d;
  logic               post_t;
  logic               post_e;

  assign acc_high  = accumulator0[67:24];
  assign negated   = -69'(acc_high);
  assign w_result  = sat32(negated);
  assign l_shifted = accumulator0 >>> tag_p_post.amount;
  assign l_result  = sat32(69'(l_shifted));
  assign pivot_ok  = negated > $signed(69'(diag >> 16));

  assign post_w = tag_p_post.valid && (tag_p_post.post == POST_W);
  assign post_l = tag_p_post.valid && (tag_p_post.post == POST_L);
  assign post_d = tag_p_post.valid && (tag_p_post.post == POST_D);
  assign post_t = tag_p_post.valid && (tag_p_post.post == POST_T);
  assign post_e = tag_p_post.valid && (tag_p_post.post == POST_E);

  // The stop is registered to keep the pivot test off the issue path
  always_ff @(posedge clk) begin
    if (core_rst) begin
      singular_stop <= 1'b0;
    end else begin
      singular_stop <= post_d && !pivot_ok;
    end
  end

  // Rounding of c to 1/64, half away from zero, one cycle after its post.
  // For negative c, -((-c + 512) >> 10) equals (c + 511) >> 10.
  logic               round_valid;
  logic [2:0]         round_index;
  logic signed [31:0] round_value;
  logic signed [32:0] round_sum;
  logic signed [22:0] q_rounded;
  logic signed [6:0]  q_clipped;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= post_w && tag_p_post.to_c && (tag_p_post.index != 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    round_index <= tag_p_post.index[2:0];
  end

  assign round_value = c_file[{1'b0, round_index}];
  assign round_sum   = 33'(round_value) + (round_value[31] ? 33'sd511 : 33'sd512);
  assign q_rounded   = 23'(round_sum >>> 10);
  assign q_clipped   = (q_rounded > 23'sd63) ? 7'sd63
                     : (q_rounded < -23'sd64) ? -7'sd64
                     : q_rounded[6:0];

  logic w_clk;
  logic c_clk;
  logic q_clk;

  clock_gate u_w_gate (
    .clk     (clk),
    .enable  ((post_w & ~tag_p_post.to_c) | core_rst),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  clock_gate u_c_gate (
    .clk     (clk),
    .enable  (((post_w | post_l) & tag_p_post.to_c) | core_rst),
    .scan_en (scan_en),
    .gclk    (c_clk)
  );

  clock_gate u_q_gate (
    .clk     (clk),
    .enable  (round_valid | singular_stop | core_rst),
    .scan_en (scan_en),
    .gclk    (q_clk)
  );

  always_ff @(posedge w_clk) begin
    if (post_w) begin
      w_file[tag_p_post.index] <= w_result;
    end
  end

  always_ff @(posedge c_clk) begin
    if (post_w) begin
      c_file[tag_p_post.index] <= w_result;
    end else if (post_l) begin
      c_file[tag_p_post.index] <= l_result;
    end
  end

  always_ff @(posedge q_clk) begin
    if (core_rst | singular_stop) begin
      for (int n = 0; n < 8; n++) begin
        q_file[n] <= '0;
      end
    end else if (round_valid) begin
      q_file[round_index] <= q_clipped;
    end
  end

  // Centre tap from the clipped taps, so the taps sum to 64
  logic signed [11:0] tap_sum;

  always_comb begin
    tap_sum = '0;
    for (int n = 0; n < 8; n++) begin
      tap_sum = tap_sum + 12'(q_file[n]);
    end
  end

  always_ff @(posedge clk) begin
    q_centre <= 12'sd64 - (tap_sum <<< 1);
  end

  logic t_clk;

  clock_gate u_t_gate (
    .clk     (clk),
    .enable  (post_t | core_rst),
    .scan_en (scan_en),
    .gclk    (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_value <= accumulator0[47:0];
  end

  // dD = (dD' << s) >> 8
  logic               delta_clk;
  logic signed [63:0] delta_shifted;

  assign delta_shifted = (shift >= 6'd8) ? 64'(accumulator1 <<< (shift - 6'd8))
                                         : 64'(accumulator1 >>> (6'd8 - shift));

  clock_gate u_delta_gate (
    .clk     (clk),
    .enable  (post_e | singular_stop | core_rst),
    .scan_en (scan_en),
    .gclk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (post_e) begin
      fit_delta <= delta_shifted;
    end else begin
      fit_delta <= '0;
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      fit_taps[7*n +: 7] = q_file[n];
    end
  end

  assign fit_centre = q_centre;

  // ==========================================================================
  // Pivot reciprocals
  // ==========================================================================

  logic        recip_done;
  logic [30:0] reciprocal;
  logic [4:0]  exponent;

  solver_recip u_recip (
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .start      (post_d & pivot_ok),
    .pivot      (negated[30:0]),
    .done       (recip_done),
    .reciprocal (reciprocal),
    .exponent   (exponent)
  );

  logic p_clk;

  clock_gate u_p_gate (
    .clk     (clk),
    .enable  (recip_done | core_rst),
    .scan_en (scan_en),
    .gclk    (p_clk)
  );

  always_ff @(posedge p_clk) begin
    if (recip_done) begin
      p_file[p_count] <= reciprocal;
      e_file[p_count] <= exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p_count <= '0;
    end else if (fit_start && (state == S_IDLE)) begin
      p_count <= '0;
    end else if (recip_done) begin
      p_count <= p_count + 4'd1;
    end
  end

  // ==========================================================================
  // Store port
  // ==========================================================================

  always_comb begin
    store_ce    = 1'b0;
    store_we    = 1'b0;
    store_addr  = op_store_address;
    store_wdata = 64'(signed'(l_result));
    if (gather_write) begin
      store_ce    = 1'b1;
      store_we    = 1'b1;
      store_addr  = write_address;
      store_wdata = group_sum[write_term];
    end else if (store_write_now) begin
      store_ce   = 1'b1;
      store_we   = 1'b1;
      store_addr = tag_p_post.address;
    end else if (issue && op_reads_store) begin
      store_ce = 1'b1;
    end
  end

endmodule
