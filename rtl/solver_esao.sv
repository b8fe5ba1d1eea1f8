// ============================================================================
// solver_esao.sv  ESAO band-count choice and offsets
// ============================================================================

module solver_esao (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic [15:0]  lambda_luma,
  input  logic [15:0]  lambda_chroma,

  // First pass: J(N) of every component
  input  logic         survey_start,
  output logic         survey_done,
  output logic [8:0]   survey_log2,
  output logic [2:0]   survey_negative,

  // Second pass: offsets of one class, read with clear
  input  logic         class_start,
  input  logic [1:0]   class_component,
  input  logic [4:0]   class_index,
  input  logic [2:0]   class_log2,
  input  logic         class_compute,
  output logic         class_done,
  output logic [63:0]  class_offsets,

  // ESAO statistics read port
  output logic         esao_rd_en,
  output logic         esao_rd_clear,
  output logic [7:0]   esao_rd_addr,
  input  logic [255:0] esao_rd_data
);

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [3:0] {
    E_IDLE,
    E_READ,
    E_WAIT,
    E_CAPTURE,
    E_SELECT,
    E_PREPARE,
    E_STEP,
    E_CLASS_END,
    E_TAIL,
    E_CHOOSE
  } state_t;

  state_t      state;
  logic        survey;
  logic [1:0]  component;
  logic [4:0]  class_number;
  logic [1:0]  address;
  logic [2:0]  chosen_log2;
  logic        compute;
  logic [8:0]  job_mask;
  logic [8:0]  capture_mask;
  logic [3:0]  job;
  logic [1:0]  step;
  logic [2:0]  choose_step;
  logic        last_job;
  logic        last_address;
  logic        last_class;

  assign last_address = address == 2'd3;
  assign last_class   = class_number == 5'd16;
  assign last_job     = (job_mask == 9'd0);

  // Jobs of one address: 0-3 single bands, 4-5 pairs, 6 the four, 7 eight, 8 sixteen
  always_comb begin
    capture_mask = 9'd0;
    if (survey) begin
      capture_mask = {last_address, address[0], 7'h7F};
    end else if (compute) begin
      case (chosen_log2)
        3'd4:    capture_mask = 9'h00F;
        3'd3:    capture_mask = 9'h030;
        3'd2:    capture_mask = 9'h040;
        3'd1:    capture_mask = {1'b0, address[0], 7'h00};
        default: capture_mask = {last_address, 8'h00};
      endcase
    end
  end

  logic [3:0] next_job;

  always_comb begin
    next_job = 4'd0;
    for (int n = 8; n >= 0; n--) begin
      if (job_mask[n]) begin
        next_job = 4'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state        <= E_IDLE;
      survey       <= 1'b0;
      component    <= '0;
      class_number <= '0;
      address      <= '0;
      chosen_log2  <= '0;
      compute      <= 1'b0;
      job_mask     <= '0;
      job          <= '0;
      step         <= '0;
      choose_step  <= '0;
    end else begin
      case (state)
        E_IDLE: begin
          if (survey_start) begin
            state        <= E_READ;
            survey       <= 1'b1;
            component    <= '0;
            class_number <= '0;
            address      <= '0;
          end else if (class_start) begin
            state        <= E_READ;
            survey       <= 1'b0;
            component    <= class_component;
            class_number <= class_index;
            address      <= '0;
            chosen_log2  <= class_log2;
            compute      <= class_compute;
          end
        end
        E_READ: begin
          state <= E_WAIT;
        end
        E_WAIT: begin
          state <= E_CAPTURE;
        end
        E_CAPTURE: begin
          job_mask <= capture_mask;
          if (capture_mask != 9'd0) begin
            state <= E_SELECT;
          end else begin
            state <= E_READ;
            if (last_address) begin
              state <= E_CLASS_END;
            end
            address <= address + 2'd1;
          end
        end
        E_SELECT: begin
          job      <= next_job;
          job_mask <= job_mask & ~(9'd1 << next_job);
          state    <= E_PREPARE;
        end
        E_PREPARE: begin
          state <= E_STEP;
          step  <= '0;
        end
        E_STEP: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            if (!last_job) begin
              state <= E_SELECT;
            end else begin
              address <= address + 2'd1;
              if (!last_address) begin
                state <= E_READ;
              end else if (!survey) begin
                state <= E_CLASS_END;
              end else if (!last_class) begin
                state        <= E_READ;
                class_number <= class_number + 5'd1;
              end else begin
                state <= E_TAIL;
                step  <= '0;
              end
            end
          end
        end
        E_CLASS_END: begin
          state <= E_IDLE;
        end
        E_TAIL: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state       <= E_CHOOSE;
            choose_step <= '0;
          end
        end
        default: begin
          choose_step <= choose_step + 3'd1;
          if (choose_step == 3'd4) begin
            class_number <= '0;
            if (component == 2'd2) begin
              state  <= E_IDLE;
              survey <= 1'b0;
            end else begin
              state     <= E_READ;
              component <= component + 2'd1;
            end
          end
        end
      endcase
    end
  end

  assign class_done = state == E_CLASS_END;

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic [7:0] class_address;

  assign class_address = {component, 6'b000000} + {4'b0000, component, 2'b00}
                       + {1'b0, class_number, 2'b00};

  assign esao_rd_en    = state == E_READ;
  assign esao_rd_clear = !survey;
  assign esao_rd_addr  = class_address + 8'(address);

  // ==========================================================================
  // Entries of one address and the running sums of the class
  // ==========================================================================

  logic               entry_clk;
  logic        [22:0] entry_count [4];
  logic signed [33:0] entry_error [4];
  logic        [26:0] half_count;
  logic signed [37:0] half_error;
  logic        [26:0] whole_count;
  logic signed [37:0] whole_error;
  logic        [26:0] quad_count;
  logic signed [37:0] quad_error;

  assign quad_count = 27'(entry_count[0]) + 27'(entry_count[1])
                    + 27'(entry_count[2]) + 27'(entry_count[3]);
  assign quad_error = 38'(entry_error[0]) + 38'(entry_error[1])
                    + 38'(entry_error[2]) + 38'(entry_error[3]);

  clock_gate u_entry_gate (
    .clk     (clk),
    .enable  ((state == E_CAPTURE) | core_rst),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  // The sums take the previous address's four entries before they are replaced
  always_ff @(posedge entry_clk) begin
    for (int k = 0; k < 4; k++) begin
      entry_count[k] <= esao_rd_data[64*k+34 +: 23];
      entry_error[k] <= $signed(esao_rd_data[64*k +: 34]);
    end
    if (address[0]) begin
      half_count <= quad_count;
      half_error <= quad_error;
    end
    if (address == 2'd0) begin
      whole_count <= '0;
      whole_error <= '0;
    end else begin
      whole_count <= whole_count + quad_count;
      whole_error <= whole_error + quad_error;
    end
  end

  // ==========================================================================
  // Job operands
  // ==========================================================================

  logic [3:0]         use_entry;
  logic               use_half;
  logic               use_whole;
  logic        [26:0] select_count;
  logic signed [37:0] select_error;

  always_comb begin
    use_half  = 1'b0;
    use_whole = 1'b0;
    case (next_job)
      4'd0:    use_entry = 4'b0001;
      4'd1:    use_entry = 4'b0010;
      4'd2:    use_entry = 4'b0100;
      4'd3:    use_entry = 4'b1000;
      4'd4:    use_entry = 4'b0011;
      4'd5:    use_entry = 4'b1100;
      4'd6:    use_entry = 4'b1111;
      4'd7: begin
        use_entry = 4'b1111;
        use_half  = 1'b1;
      end
      default: begin
        use_entry = 4'b1111;
        use_whole = 1'b1;
      end
    endcase
  end

  always_comb begin
    select_count = (use_half ? half_count : 27'd0) + (use_whole ? whole_count : 27'd0);
    select_error = (use_half ? half_error : 38'sd0) + (use_whole ? whole_error : 38'sd0);
    for (int k = 0; k < 4; k++) begin
      select_count = select_count + (use_entry[k] ? 27'(entry_count[k]) : 27'd0);
      select_error = select_error + (use_entry[k] ? 38'(entry_error[k]) : 38'sd0);
    end
  end

  // ==========================================================================
  // Offset: q = min(7, (2|e| + n) / (2n)), three restoring steps
  // ==========================================================================

  logic               job_clk;
  logic        [26:0] job_count;
  logic signed [37:0] job_error;
  logic        [39:0] remainder;
  logic        [27:0] divisor;
  logic        [1:0]  quotient;
  logic        [37:0] error_magnitude;
  logic        [39:0] trial;
  logic        [39:0] scaled_divisor;
  logic               trial_fits;

  assign error_magnitude = job_error[37] ? 38'(-job_error) : 38'(job_error);
  assign scaled_divisor  = 40'(divisor) << (2'd2 - step);
  assign trial           = remainder - scaled_divisor;
  assign trial_fits      = remainder >= scaled_divisor;

  clock_gate u_job_gate (
    .clk     (clk),
    .enable  ((state == E_SELECT) | (state == E_PREPARE) | (state == E_STEP) | core_rst),
    .scan_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    case (state)
      E_SELECT: begin
        job_count <= select_count;
        job_error <= select_error;
      end
      E_PREPARE: begin
        remainder <= {error_magnitude, 1'b0} + 40'(job_count);
        divisor   <= {job_count, 1'b0};
        quotient  <= '0;
      end
      default: begin
        if (trial_fits) begin
          remainder <= trial;
        end
        quotient <= {quotient[0], trial_fits};
      end
    endcase
  end

  logic signed [3:0] offset;
  logic        [2:0] magnitude;

  assign magnitude = (job_count == 27'd0) ? 3'd0 : {quotient[1:0], trial_fits};
  assign offset    = job_error[37] ? -4'(magnitude) : 4'(magnitude);

  // ==========================================================================
  // Offsets of the second pass
  // ==========================================================================

  logic       offset_clk;
  logic       offset_write;
  logic [3:0] slot;

  assign offset_write = (state == E_STEP) && (step == 2'd2) && !survey;

  always_comb begin
    case (job)
      4'd0, 4'd1, 4'd2, 4'd3: slot = {address, job[1:0]};
      4'd4, 4'd5:             slot = {1'b0, address, job[0]};
      4'd6:                   slot = {2'b00, address};
      4'd7:                   slot = {3'b000, address[1]};
      default:                slot = 4'd0;
    endcase
  end

  clock_gate u_offset_gate (
    .clk     (clk),
    .enable  (offset_write | class_start | core_rst),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (class_start) begin
      class_offsets <= '0;
    end else if (offset_write) begin
      for (int band = 0; band < 16; band++) begin
        if (slot == 4'(band)) begin
          class_offsets[4*band +: 4] <= offset;
        end
      end
    end
  end

  // ==========================================================================
  // Cost n*o^2 - 2*o*e + lambda*bits(o) and J(N)
  // ==========================================================================

  logic               cost_clk;
  logic               cost_valid;
  logic               cost_sum_valid;
  logic [2:0]         cost_level;
  logic [2:0]         sum_level;
  logic signed [3:0]  cost_offset;
  logic        [26:0] cost_count;
  logic signed [37:0] cost_error;
  logic        [32:0] square_term;
  logic signed [41:0] cross_term;
  logic signed [40:0] cross_magnitude;
  logic        [19:0] rate_term;
  logic        [15:0] lambda;
  logic        [3:0]  offset_bits;
  logic        [5:0]  offset_square;

  assign lambda = (component == 2'd0) ? lambda_luma : lambda_chroma;

  logic offset_write_survey;

  assign offset_write_survey = (state == E_STEP) && (step == 2'd2) && survey;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cost_valid     <= 1'b0;
      cost_sum_valid <= 1'b0;
    end else begin
      cost_valid     <= offset_write_survey;
      cost_sum_valid <= cost_valid;
    end
  end

  // Level of J: 0 for N = 1 up to 4 for N = 16
  logic [2:0] job_level;

  always_comb begin
    case (job)
      4'd0, 4'd1, 4'd2, 4'd3: job_level = 3'd4;
      4'd4, 4'd5:             job_level = 3'd3;
      4'd6:                   job_level = 3'd2;
      4'd7:                   job_level = 3'd1;
      default:                job_level = 3'd0;
    endcase
  end

  clock_gate u_cost_gate (
    .clk     (clk),
    .enable  (offset_write_survey | cost_valid | core_rst),
    .scan_en (scan_en),
    .gclk    (cost_clk)
  );

  logic [2:0] cost_magnitude;

  assign cost_magnitude = cost_offset[3] ? 3'(-cost_offset) : 3'(cost_offset);
  assign offset_square  = 6'(cost_magnitude) * 6'(cost_magnitude);
  assign offset_bits    = (cost_magnitude == 3'd0) ? 4'd1 : 4'(cost_magnitude) + 4'd2;

  // |o| * e as three shifted terms, |o| being at most 7
  assign cross_magnitude = (cost_magnitude[0] ? 41'(cost_error) : 41'sd0)
                         + (cost_magnitude[1] ? 41'(cost_error) <<< 1 : 41'sd0)
                         + (cost_magnitude[2] ? 41'(cost_error) <<< 2 : 41'sd0);

  always_ff @(posedge cost_clk) begin
    if (offset_write_survey) begin
      cost_offset <= offset;
      cost_count  <= job_count;
      cost_error  <= job_error;
      cost_level  <= job_level;
    end
    if (cost_valid) begin
      square_term <= 33'(cost_count) * 33'(offset_square);
      cross_term  <= cost_offset[3] ? -42'(cross_magnitude) : 42'(cross_magnitude);
      rate_term   <= 20'(lambda) * 20'(offset_bits);
      sum_level   <= cost_level;
    end
  end

  logic               total_clk;
  logic signed [55:0] total [5];
  logic signed [55:0] cost;
  logic               total_init;

  assign cost       = 56'(square_term) - (56'(cross_term) <<< 1) + 56'(rate_term);
  assign total_init = survey && (state == E_READ) && (class_number == 5'd0) && (address == 2'd0);

  clock_gate u_total_gate (
    .clk     (clk),
    .enable  (total_init | cost_sum_valid | core_rst),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int l = 0; l < 5; l++) begin
      if (total_init) begin
        total[l] <= 56'(lambda) * 56'sd3;
      end else if (cost_sum_valid && (sum_level == 3'(l))) begin
        total[l] <= total[l] + cost;
      end
    end
  end

  // ==========================================================================
  // Choice: least J(N), a tie to the smaller N
  // ==========================================================================

  logic signed [55:0] best_total;
  logic        [2:0]  best_level;
  logic signed [55:0] step_total;

  always_comb begin
    step_total = '0;
    for (int l = 0; l < 5; l++) begin
      if (choose_step == 3'(l)) begin
        step_total = total[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == E_CHOOSE) begin
      if (choose_step == 3'd0) begin
        best_total <= total[0];
        best_level <= 3'd0;
      end else if (step_total < best_total) begin
        best_total <= step_total;
        best_level <= choose_step;
      end
    end
  end

  logic [1:0] result_component;
  logic       result_write;

  always_ff @(posedge clk) begin
    result_write     <= (state == E_CHOOSE) && (choose_step == 3'd4);
    result_component <= component;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      survey_log2     <= '0;
      survey_negative <= '0;
      survey_done     <= 1'b0;
    end else if (survey_start) begin
      survey_done <= 1'b0;
    end else if (result_write) begin
      survey_done <= result_component == 2'd2;
      for (int c = 0; c < 3; c++) begin
        if (result_component == 2'(c)) begin
          survey_log2[3*c +: 3] <= best_level;
          survey_negative[c]    <= best_total < 0;
        end
      end
    end
  end

endmodule
