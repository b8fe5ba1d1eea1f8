// ============================================================================
// four_state_tb.sv  Control outputs of the netlist known after reset
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Clocks, reset lengths and run length
  // --------------------------------------------------------------------------

  // The core period is the grade's (+clk_period=PS), 889 ps by default.
  int            CLK_PERIOD      = 889;
  localparam int RING_CLK_PERIOD = 5000;
  localparam int RST_CYCLES      = 8;
  localparam int RING_RST_CYCLES = 4;
  localparam int RUN_CYCLES      = 600;

  logic        clk         = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        ring_rst_n  = 1'b0;
  logic        smp_valid   = 1'b0;
  logic [95:0] smp_data    = '0;
  logic        res_ready   = 1'b1;
  logic        ring_si     = 1'b0;
  logic        ring_shift  = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = '0;
  logic        smp_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ring_so;
  logic [15:0] scan_out;

  initial begin
    void'($value$plusargs("clk_period=%d", CLK_PERIOD));
    forever begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  always begin
    #(RING_CLK_PERIOD / 2) ring_clk = 1'b1;
    #(RING_CLK_PERIOD - RING_CLK_PERIOD / 2) ring_clk = 1'b0;
  end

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
  // Resets at their minimum lengths
  // --------------------------------------------------------------------------

  // Both resets are low from time 0. Each is released at the falling edge of
  // its clock that ends its minimum length, counted in rising edges.
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RST_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks at every rising edge after the release
  // --------------------------------------------------------------------------

  // The outputs are taken as a register outside would sample them, before
  // the edge moves them.
  int  unknown_count [string];
  time unknown_first [string];
  int  core_checked = 0;
  int  ring_checked = 0;
  int  ready_cycle  = -1;
  int  cycle        = 0;

  task automatic unknown(input string name);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $time;
    end
    unknown_count[name]++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (core_released) begin
      core_checked++;
      if ($isunknown(smp_ready)) unknown("smp_ready");
      if ($isunknown(res_valid)) unknown("res_valid");
      if (res_valid === 1'b1 && $isunknown(res_data)) unknown("res_data while res_valid is 1");
      for (int chain = 0; chain < 15; chain++) begin
        if ($isunknown(scan_out[chain])) unknown($sformatf("scan_out[%0d]", chain));
      end
      if (smp_ready === 1'b1 && ready_cycle < 0) ready_cycle = cycle;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released) begin
      ring_checked++;
      if ($isunknown(ring_so)) unknown("ring_so");
      if ($isunknown(scan_out[15])) unknown("scan_out[15]");
    end
  end

  // --------------------------------------------------------------------------
  // Run and verdict
  // --------------------------------------------------------------------------

  initial begin
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("clk cycles checked %0d, ring_clk cycles checked %0d", core_checked, ring_checked);
    $display("smp_ready first high in clk cycle %0d (-1: never)", ready_cycle);
    foreach (unknown_count[name]) begin
      $display("FAIL %s unknown in %0d checks, first at %0t ps", name, unknown_count[name], unknown_first[name]);
    end
    if (core_checked == 0 || ring_checked == 0) begin
      $error("FOUR-STATE FAIL: a reset was never released");
    end else if (unknown_count.num() > 0) begin
      $error("FOUR-STATE FAIL: %0d outputs unknown after reset", unknown_count.num());
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
