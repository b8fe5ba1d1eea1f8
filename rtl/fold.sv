// ============================================================================
// fold.sv  Fold buffer and correlation statistics memories
// ============================================================================

module fold (
  input  logic            clk,
  input  logic            core_rst,
  input  logic            scan_en,
  input  logic            pic_start,

  input  logic            fold_capture,
  input  logic [4:0]      fold_class,
  input  logic            fold_pic_last,
  input  logic [1835:0]   lane_totals,
  output logic            fold_busy,

  input  logic            stat_rd_en,
  input  logic [7:0]      stat_rd_addr,
  output logic [255:0]    stat_rd_data,
  output logic            stats_done
);

  localparam int LAST_STEP = 29;

  // ==========================================================================
  // Fold buffer
  // ==========================================================================

  logic          buffer_clk;
  logic [1835:0] buffer;
  logic [2175:0] buffer_words;

  clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (fold_capture | core_rst),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= lane_totals;
  end

  // Terms 54 and 55 read as zero, and so do the words that step 0 and 1 index
  assign buffer_words = {340'b0, buffer};

  // ==========================================================================
  // Fold control
  // ==========================================================================

  logic        running;
  logic [4:0]  step;
  logic [7:0]  base;
  logic        first;
  logic        picture_end;
  logic [17:0] written;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
      step    <= '0;
    end else if (fold_capture) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      running <= (step != 5'(LAST_STEP));
      step    <= step + 5'd1;
    end
  end

  logic class_written;

  always_comb begin
    class_written = 1'b0;
    for (int c = 0; c < 18; c++) begin
      if (fold_class == 5'(c)) begin
        class_written = written[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fold_capture) begin
      base  <= 8'd14 * {3'b0, fold_class};
      first <= ~class_written;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      picture_end <= 1'b0;
    end else if (fold_capture) begin
      picture_end <= fold_pic_last;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | pic_start) begin
      written <= '0;
    end else begin
      for (int c = 0; c < 18; c++) begin
        if (fold_capture && (fold_class == 5'(c))) begin
          written[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stats_done <= 1'b0;
    end else begin
      stats_done <= running & (step == 5'(LAST_STEP)) & picture_end;
    end
  end

  assign fold_busy = running;

  // ==========================================================================
  // Fold steps
  // ==========================================================================

  // Reads on even steps 0 to 26, writes on odd steps 3 to 29
  logic       read_step;
  logic       load_step;
  logic       sum_step;
  logic       write_step;
  logic [3:0] read_word;
  logic [3:0] write_word;
  logic       fold_access;
  logic [7:0] fold_addr;

  assign read_step  = running & ~step[0] & (step <= 5'd26);
  assign load_step  = running &  step[0] & (step <= 5'd27);
  assign sum_step   = running & ~step[0] & (step >= 5'd2);
  assign write_step = running &  step[0] & (step >= 5'd3);
  assign read_word  = step[4:1];
  assign write_word = step[4:1] - 4'd1;

  assign fold_access = (read_step & ~first) | write_step;
  assign fold_addr   = base + {4'b0, write_step ? write_word : read_word};

  // ==========================================================================
  // Correlation memories
  // ==========================================================================

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem0_rdata;
  logic [127:0] mem1_rdata;
  logic [255:0] sum;

  assign mem_ce   = fold_access | stat_rd_en;
  assign mem_we   = write_step;
  assign mem_addr = fold_access ? fold_addr : stat_rd_addr;

  sram_256x128 u_corr_mem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (sum[127:0]),
    .rdata   (mem0_rdata)
  );

  sram_256x128 u_corr_mem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (sum[255:128]),
    .rdata   (mem1_rdata)
  );

  // ==========================================================================
  // Solver read mask
  // ==========================================================================

  // Terms 54 and 55 need no mask, because every fold writes them as zero
  logic solver_hit;

  always_comb begin
    solver_hit = 1'b0;
    for (int c = 0; c < 18; c++) begin
      if ((stat_rd_addr >= 8'(14 * c)) && (stat_rd_addr <= 8'(14 * c + 13))) begin
        solver_hit = written[c];
      end
    end
  end

  // Mask of the next read data: zero for a first fold and unwritten classes
  logic mask;
  logic solver_read;

  always_ff @(posedge clk) begin
    if (running) begin
      mask <= ~first;
    end else begin
      mask <= solver_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      solver_read <= 1'b0;
    end else begin
      solver_read <= stat_rd_en;
    end
  end

  // ==========================================================================
  // Read register, shared by the fold engine and the solver port
  // ==========================================================================

  logic         read_clk;
  logic [255:0] read_data;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (load_step | solver_read | core_rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {mem1_rdata, mem0_rdata} & {256{mask}};
  end

  assign stat_rd_data = read_data;

  // ==========================================================================
  // Sum register
  // ==========================================================================

  logic         sum_clk;
  logic [135:0] word_terms;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_step | core_rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  assign word_terms = buffer_words[136*write_word +: 136];

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 4; k++) begin
      sum[64*k +: 64] <= read_data[64*k +: 64] + {30'b0, word_terms[34*k +: 34]};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Registers start unknown, so the assertions wait for the first reset
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      assert_armed <= 1'b1;
    end
  end

  a_corr_port : assert property (@(posedge clk) disable iff (core_rst || !assert_armed)
    !(stat_rd_en && fold_access));

  a_corr_idle : assert property (@(posedge clk) disable iff (core_rst || !assert_armed)
    !(stat_rd_en && running));

endmodule
