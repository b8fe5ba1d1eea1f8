// ============================================================================
// cfg_sync.sv  Configuration and status crossing between clocks
// ============================================================================

module cfg_sync (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [63:0] shadow,
  input  logic        shadow_written,
  output logic [23:0] status,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  output logic [63:0] cfg_word,
  output logic        cfg_loaded,
  input  logic [7:0]  tag_errors,
  input  logic [15:0] pictures_done
);

  logic        request;
  logic        pending;
  logic        start;
  logic        acknowledge_ring;
  logic        loaded_ring;
  logic [63:0] transfer;
  logic        transfer_enable;
  logic        transfer_clk;

  logic        request_core;
  logic        ring_rst_n_core;
  logic        ring_reset_core;
  logic        capture_start;
  logic        handshake_rst;
  logic        captured;
  logic        commit_due;
  logic        commit;
  logic        acknowledge;
  logic [63:0] capture;
  logic        capture_clk;
  logic        cfg_clk;

  logic        status_request;
  logic        status_ack_ring;
  logic        status_capture;
  logic        status_enable;
  logic        status_clk;
  logic        status_request_core;
  logic        status_acknowledge;
  logic        status_load;
  logic [23:0] status_hold;
  logic        status_hold_clk;

  // ==========================================================================
  // Ring to core: ring side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------

  // The synchronizers of this crossing carry no reset, so that each side keeps
  // seeing the true state of the other while only one side is in reset.
  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  sync_2ff u_loaded_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (cfg_loaded),
    .q   (loaded_ring)
  );

  // --------------------------------------------------------------------------
  // Pending flag and request
  // --------------------------------------------------------------------------

  // A transfer starts from idle only, for a written shadow or for a reload.
  assign start = ~request & ~acknowledge_ring & (pending | ~loaded_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b0;
    end else if (shadow_written) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer register
  // --------------------------------------------------------------------------

  // No reset term is needed: the shadow takes its defaults at the first edge
  // of a ring reset, and the transfer register copies them at the second.
  assign transfer_enable = start | ring_rst;

  clock_gate u_transfer_gate (
    .clk     (ring_clk),
    .enable  (transfer_enable),
    .scan_en (scan_en),
    .gclk    (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer <= shadow;
  end

  // ==========================================================================
  // Ring to core: core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers from the ring
  // --------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_core)
  );

  sync_2ff u_ring_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core)
  );

  assign ring_reset_core = ~ring_rst_n_core;

  // This side of the handshake takes its view of a ring reset like core_rst.
  assign handshake_rst = core_rst | ring_reset_core;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // A capture takes a request seen rising: the acknowledge is low only after
  // the request has been seen low.
  assign capture_start = request_core & ~acknowledge & ~captured & ~commit_due;

  // No reset: the capture register is read only at a commit.
  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_start),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= transfer;
  end

  // --------------------------------------------------------------------------
  // Commit guard
  // --------------------------------------------------------------------------

  // A ring reset seen from the capture edge to the commit edge drops the
  // capture without a commit.
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      captured   <= 1'b0;
      commit_due <= 1'b0;
    end else begin
      captured   <= capture_start;
      commit_due <= captured;
    end
  end

  assign commit = commit_due & ~ring_reset_core;

  // --------------------------------------------------------------------------
  // Committed configuration
  // --------------------------------------------------------------------------

  // No reset: cfg_word is read only while cfg_loaded is 1.
  clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (commit),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_word <= capture;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_loaded <= 1'b0;
    end else if (commit) begin
      cfg_loaded <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------

  // Either reset sets the acknowledge rather than clearing it, so a reset
  // never cuts an acknowledge short, and after the reset a capture waits until
  // the request has been seen low. A request answered by the reset is lost,
  // which is safe because this side holds no data: after core_rst the reload
  // sends the shadow again, and a ring reset returns the shadow to its
  // defaults.
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      acknowledge <= 1'b1;
    end else if (commit_due) begin
      acknowledge <= 1'b1;
    end else if (~request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Core to ring: status
  // ==========================================================================

  // The status uses the same handshake with the roles of the data reversed:
  // the ring requests, the core loads the hold and acknowledges, and the ring
  // copies the hold when it sees the acknowledge.

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  sync_2ff u_status_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (status_acknowledge),
    .q   (status_ack_ring)
  );

  // The request runs without pause, so a copy follows each load.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_request <= 1'b0;
    end else if (~status_request & ~status_ack_ring) begin
      status_request <= 1'b1;
    end else if (status_ack_ring) begin
      status_request <= 1'b0;
    end
  end

  assign status_capture = status_request & status_ack_ring;
  assign status_enable  = status_capture | ring_rst;

  clock_gate u_status_gate (
    .clk     (ring_clk),
    .enable  (status_enable),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_rst) begin
      status <= '0;
    end else begin
      status <= status_hold;
    end
  end

  // Registers start unknown, so the assertion waits for the first ring reset
  logic status_assert_armed = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_assert_armed <= 1'b1;
    end
  end

  // Each copy takes a hold that has not changed since the two synchronizer
  // edges before it
  a_status_settled : assert property (@(posedge ring_clk) disable iff (ring_rst || !status_assert_armed)
    status_capture |-> $stable(status_hold) && $past($stable(status_hold)));

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  sync_2ff u_status_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_request),
    .q   (status_request_core)
  );

  // core_rst leaves the status handshake alone, so the ring never sees an
  // acknowledge that a reset cut short and its copies stay in step. The hold
  // takes the counts as they are, cleared or not.
  assign status_load = status_request_core & ~status_acknowledge;

  // The ring reset view sets the acknowledge, as on the configuration side.
  // The ring loads no copy while it is in reset, and an answer to a request
  // that the ring reset cut short then merges into the set acknowledge.
  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      status_acknowledge <= 1'b1;
    end else if (status_load) begin
      status_acknowledge <= 1'b1;
    end else if (~status_request_core) begin
      status_acknowledge <= 1'b0;
    end
  end

  // No reset: the ring copies the hold only behind a load.
  clock_gate u_status_hold_gate (
    .clk     (clk),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= {tag_errors, pictures_done};
  end

endmodule
