// Control and status crossing

module brume_control_sync (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rollback_write,
  input  logic        clear_counts_write,
  output logic [31:0] status_snapshot,
  output logic [31:0] verified_snapshot,
  output logic [31:0] frame_snapshot,
  output logic [31:0] segment_snapshot,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        rollback_request,
  output logic        clear_counts_request,
  input  logic [31:0] status,
  input  logic [31:0] verified_count,
  input  logic [31:0] frame_count,
  input  logic [31:0] segment_count
);

  logic         core_half_rst_n;
  logic         request_rst_n;
  logic [1:0]   action_write;
  logic [1:0]   request_toggle_q;
  logic [1:0]   request_ack_sync;
  logic [1:0]   request_sync;
  logic [1:0]   request_stage3_q;
  logic [1:0]   request_seen_q;
  logic [1:0]   action_q;
  logic         snapshot_toggle_q;
  logic         snapshot_ack_sync;
  logic [127:0] snapshot_bus_q;
  logic         snapshot_toggle_sync;
  logic         snapshot_seen_q;
  logic [127:0] snapshot_hclk_q;

  // Synchronize hresetn for the core half
  // The core half is reset by hresetn alone. A core reset then cannot make
  // it see an old request toggle as new and repeat an action. The snapshot
  // registers, which only hclk registers under hresetn capture, take the
  // reset at once.
  brume_reset_sync core_half_reset (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (core_half_rst_n)
  );

  // The request registers, which the action register samples, take hresetn
  // only at core_clk edges. The action register's input then changes only
  // just after an edge, and settles within the cycle.
  brume_reset_sync #(.EDGE_ASSERT(1'b1)) request_reset (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (request_rst_n)
  );

  // Launch requests
  // A write while the previous request of the same action is still in flight
  // is merged with it, so each action takes effect once.
  assign action_write = {clear_counts_write, rollback_write};

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_toggle_q <= 2'b00;
    end else begin
      request_toggle_q <= request_toggle_q ^ (action_write & ~(request_toggle_q ^ request_ack_sync));
    end
  end

  // Carry requests into core
  // hresetn clears the toggles at once, while the request reset takes it up
  // to three edges later. A third stage holds a cleared toggle back until
  // that reset has cleared the detector too, so a reset is never seen as a
  // request.
  brume_sync #(.WIDTH(2)) request_core_sync (
    .clk   (core_clk),
    .rst_n (request_rst_n),
    .d     (request_toggle_q),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request_stage3_q <= 2'b00;
    end else begin
      request_stage3_q <= request_sync;
    end
  end

  // Detect requests in core
  always_ff @(posedge core_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request_seen_q <= 2'b00;
    end else begin
      request_seen_q <= request_stage3_q;
    end
  end

  // Launch actions in core
  // The action register is reset by the core reset, which also resets every
  // register that takes the action, so hresetn cannot end an action pulse in
  // mid-cycle. Its input changes only at core_clk edges, so an action takes
  // effect whole or not at all.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      action_q <= 2'b00;
    end else begin
      action_q <= request_stage3_q ^ request_seen_q;
    end
  end

  assign rollback_request = action_q[0];
  assign clear_counts_request = action_q[1];

  // Return acknowledge to hclk
  brume_sync #(.WIDTH(2)) request_ack_hclk_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (request_seen_q),
    .q     (request_ack_sync)
  );

  // Load snapshot in core
  // The bus is held from this load until the hclk side acknowledges it,
  // which makes it a qualified bus for the capture below.
  always_ff @(posedge core_clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      snapshot_toggle_q <= 1'b0;
      snapshot_bus_q <= 128'h0;
    end else if (snapshot_toggle_q == snapshot_ack_sync) begin
      snapshot_toggle_q <= ~snapshot_toggle_q;
      snapshot_bus_q <= {status, verified_count, frame_count, segment_count};
    end
  end

  // Carry snapshot toggle into hclk
  brume_sync #(.WIDTH(1)) snapshot_hclk_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snapshot_toggle_q),
    .q     (snapshot_toggle_sync)
  );

  // Capture snapshot in hclk
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_seen_q <= 1'b0;
      snapshot_hclk_q <= 128'h0;
    end else if (snapshot_toggle_sync != snapshot_seen_q) begin
      snapshot_seen_q <= snapshot_toggle_sync;
      snapshot_hclk_q <= snapshot_bus_q;
    end
  end

  // Return snapshot acknowledge to core
  brume_sync #(.WIDTH(1)) snapshot_ack_core_sync (
    .clk   (core_clk),
    .rst_n (core_half_rst_n),
    .d     (snapshot_seen_q),
    .q     (snapshot_ack_sync)
  );

  assign status_snapshot = snapshot_hclk_q[127:96];
  assign verified_snapshot = snapshot_hclk_q[95:64];
  assign frame_snapshot = snapshot_hclk_q[63:32];
  assign segment_snapshot = snapshot_hclk_q[31:0];

endmodule
