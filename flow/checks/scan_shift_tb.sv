// ============================================================================
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Shift clocks and chains
  // --------------------------------------------------------------------------

  localparam int SHIFT_PERIOD = 10000;
  localparam int CHAINS       = 16;
  localparam int RING_CHAIN   = 15;
  localparam int STAGGER      = 3;
  localparam int MAX_REPORTS  = 20;

  logic        clk         = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        scan_en     = 1'b1;
  logic [15:0] scan_in     = '0;
  logic        smp_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ring_so;
  logic [15:0] scan_out;

  // Both clocks shift at 100 MHz, in phase, with the functional inputs held.
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

  tamega_alf dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .smp_valid   (1'b0),
    .smp_data    (96'd0),
    .smp_ready   (smp_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (1'b0),
    .ring_si     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_so     (ring_so),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------

  // One line a chain: chain, length, parity of its inversions
  int lengths  [CHAINS];
  int parities [CHAINS];
  int longest  = 0;

  initial begin
    string path;
    int    file;
    int    chain;
    int    length;
    int    parity;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: cannot read %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, length, parity) != 3 || chain != line || length < 1) begin
        $fatal(1, "SCAN FAIL: line %0d of %s is not 'chain length parity'", line + 1, path);
      end
      lengths[chain]  = length;
      parities[chain] = parity;
      if (length > longest) longest = length;
    end
    $fclose(file);
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // 64 alternating bits, a one walking through zeros and a zero walking
  // through ones, each as long as the longest chain, then pairs. Chain k
  // starts STAGGER*k cycles after chain 0, so two outputs that are swapped
  // do not match.
  function automatic logic pattern_bit(int chain, int index);
    int t = index - STAGGER * chain;
    if (t < 0) return 1'b0;
    if (t < 64) return t[0];
    t -= 64;
    if (t <= longest) return t == 0;
    t -= longest + 1;
    if (t <= longest) return t != 0;
    t -= longest + 1;
    return t[1];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // After the rising edge i, scan_out of a chain of length n holds the bit
  // that entered at edge i - n + 1, inverted by the chain's parity, and is
  // unknown before edge n, since the netlist starts from X.
  int failures = 0;
  int checked  = 0;

  task automatic report(input string text);
    failures++;
    if (failures <= MAX_REPORTS) $display("FAIL %s", text);
  endtask

  initial begin
    int cycles;
    logic expected;

    #1;
    cycles = STAGGER * (CHAINS - 1) + 64 + 2 * (longest + 1) + 64 + longest;
    $display("longest chain %0d, shifting %0d cycles", longest, cycles);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < lengths[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            report($sformatf("scan_out[%0d] is known after %0d edges, before its length %0d",
                             chain, edge_count, lengths[chain]));
          end
        end else begin
          expected = pattern_bit(chain, edge_count - lengths[chain]) ^ parities[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            report($sformatf("scan_out[%0d] after %0d edges is %b, expected %b",
                             chain, edge_count, scan_out[chain], expected));
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
    end

    $display("scan_out bits compared %0d", checked);
    if (failures > 0) begin
      $error("SCAN FAIL: %0d mismatches", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
