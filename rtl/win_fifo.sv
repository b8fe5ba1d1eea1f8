// ============================================================================
// win_fifo.sv  Tap FIFO with a registered head entry
// ============================================================================

module win_fifo #(
  parameter int WIDTH = 134,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             emit,
  output logic             credit,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam int INDEX_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Credit
  // --------------------------------------------------------------------------

  // Entries in the head, the storage and the two window stages behind it. The
  // window steps a centre only while this is below the capacity, so the
  // storage never overflows. The pop of the same cycle is left out on purpose
  // to keep the tap_pop input off the stepping path.
  logic [COUNT_BITS-1:0] occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + COUNT_BITS'(emit) - COUNT_BITS'(pop);
    end
  end

  assign credit = occupancy < COUNT_BITS'(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] stored;
  logic                  head_free;
  logic                  reload;
  logic                  bypass;
  logic                  store;

  assign head_free = ~head_valid | pop;
  assign reload    = head_free & (stored != '0);
  assign bypass    = head_free & (stored == '0) & write_valid;
  assign store     = write_valid & ~bypass;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_gclk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((store & (write_index == INDEX_BITS'(i))) | rst),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_gclk) begin
      data <= write_data;
    end

    assign storage[i] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (store) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (reload) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      stored     <= stored + COUNT_BITS'(store) - COUNT_BITS'(reload);
      head_valid <= reload | bypass | (head_valid & ~pop);
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  logic head_gclk;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (reload | bypass | rst),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head <= reload ? storage[read_index] : write_data;
  end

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

  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(pop && !head_valid));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) !(store && stored == COUNT_BITS'(DEPTH) && !reload));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) occupancy <= COUNT_BITS'(DEPTH + 1));
  assert property (@(posedge clk) disable iff (rst || !assert_armed) stored <= COUNT_BITS'(DEPTH));

endmodule
