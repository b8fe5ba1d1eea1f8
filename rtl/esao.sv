// ============================================================================
// esao.sv  ESAO count and error-sum statistics
// ============================================================================

module esao #(
  parameter int L = 18
) (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic          esao_request,
  input  logic [4:0]    esao_class,
  input  logic [3:0]    esao_band,
  input  logic [10:0]   esao_error,
  input  logic [1:0]    esao_comp,

  input  logic          esao_rd_en,
  input  logic          esao_rd_clear,
  input  logic [7:0]    esao_rd_addr,
  output logic [255:0]  esao_rd_data,
  input  logic          esao_clear_start,
  output logic          esao_busy
);

  localparam int  PERIOD       = 54 / L;
  localparam int  LAST_ADDRESS = 203;

  // At a two-cycle period the write follows the read at once and the add
  // starts from the memory output.
  localparam bit  WRITE_DIRECT = (PERIOD == 2);

  // ==========================================================================
  // Request stage
  // ==========================================================================

  // Registered on arrival because the path from the lane rows is long
  logic        request;
  logic [4:0]  centre_class;
  logic [3:0]  centre_band;
  logic [10:0] centre_error;
  logic [1:0]  centre_comp;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end else begin
      request <= esao_request;
    end
  end

  always_ff @(posedge clk) begin
    centre_class <= esao_class;
    centre_band  <= esao_band;
    centre_error <= esao_error;
    centre_comp  <= esao_comp;
  end

  // ==========================================================================
  // Centre schedule
  // ==========================================================================

  logic       read_done;
  logic       write_pending;
  logic       centre_write;
  logic [5:0] centre_index;
  logic [7:0] centre_addr;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_done     <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_done     <= request;
      write_pending <= read_done;
    end
  end

  assign centre_write = WRITE_DIRECT ? read_done : write_pending;
  assign centre_index = {centre_comp, 4'b0} + {4'b0, centre_comp} + {1'b0, centre_class};
  assign centre_addr  = {centre_index, centre_band[3:2]};

  // ==========================================================================
  // Clear pass
  // ==========================================================================

  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (core_rst | esao_clear_start) begin
      esao_busy  <= 1'b1;
      clear_addr <= '0;
    end else if (esao_busy) begin
      esao_busy  <= (clear_addr != 8'(LAST_ADDRESS));
      clear_addr <= clear_addr + 8'd1;
    end
  end

  logic clear_write;

  assign clear_write = esao_busy & ~core_rst;

  // ==========================================================================
  // Solver port
  // ==========================================================================

  logic       solver_read;
  logic       solver_clear;
  logic [7:0] solver_addr;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      solver_read  <= 1'b0;
      solver_clear <= 1'b0;
    end else begin
      solver_read  <= esao_rd_en;
      solver_clear <= esao_rd_en & esao_rd_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (esao_rd_en) begin
      solver_addr <= esao_rd_addr;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [1:0]         centre_read_sel;
  logic [1:0]         centre_write_sel;
  logic [1:0]         mem_ce;
  logic [1:0]         mem_we;
  logic [7:0]         mem_addr;
  logic [127:0]       mem_wdata;
  logic [1:0][127:0]  mem_rdata;

  assign centre_read_sel  = {request & centre_band[1], request & ~centre_band[1]};
  assign centre_write_sel = {centre_write & centre_band[1], centre_write & ~centre_band[1]};

  always_comb begin
    if (esao_rd_en) begin
      mem_addr = esao_rd_addr;
    end else if (solver_clear) begin
      mem_addr = solver_addr;
    end else if (clear_write) begin
      mem_addr = clear_addr;
    end else begin
      mem_addr = centre_addr;
    end
  end

  // Registers start unknown, so the assertions wait for the first reset
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      assert_armed <= 1'b1;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_mem
    assign mem_ce[m] = centre_read_sel[m] | centre_write_sel[m] | clear_write | esao_rd_en | solver_clear;
    assign mem_we[m] = centre_write_sel[m] | clear_write | solver_clear;

    a_esao_port : assert property (@(posedge clk) disable iff (core_rst || !assert_armed)
      $onehot0({centre_read_sel[m], centre_write_sel[m], clear_write, esao_rd_en, solver_clear}));
  end

  sram_256x128 u_esao_mem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce[0]),
    .we      (mem_we[0]),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata[0])
  );

  sram_256x128 u_esao_mem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce[1]),
    .we      (mem_we[1]),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata[1])
  );

  // ==========================================================================
  // Read register, shared by the centre path and the solver port
  // ==========================================================================

  logic               read_clk;
  logic [1:0][127:0]  read_word;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  ((read_done & ~WRITE_DIRECT) | solver_read | core_rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= mem_rdata;
  end

  assign esao_rd_data = read_word;

  // ==========================================================================
  // Entry update
  // ==========================================================================

  logic [127:0] centre_word;
  logic [56:0]  entry;
  logic [22:0]  count;
  logic [33:0]  error_sum;
  logic [63:0]  entry_next;

  assign centre_word = WRITE_DIRECT ? mem_rdata[centre_band[1]] : read_word[centre_band[1]];
  assign entry       = centre_band[0] ? centre_word[120:64] : centre_word[56:0];
  assign count       = entry[56:34] + 23'd1;
  assign error_sum   = entry[33:0] + {{23{centre_error[10]}}, centre_error};
  assign entry_next  = {7'b0, count, error_sum};

  // Zero for the clear pass and the solver clear
  always_comb begin
    mem_wdata = '0;
    if (centre_write) begin
      if (centre_band[0]) begin
        mem_wdata = {entry_next, centre_word[63:0]};
      end else begin
        mem_wdata = {centre_word[127:64], entry_next};
      end
    end
  end

endmodule
