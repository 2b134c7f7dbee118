// Configuration port input

module brume_input (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         secret_clear,
  input  logic         scan_lock,

  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,

  output logic         hash_valid,
  output logic [127:0] hash_block,
  output logic         hash_last,
  input  logic         hash_ready,

  output logic         segment_start,
  output logic [127:0] segment_j0,
  output logic [9:0]   segment_blocks,

  output logic         cipher_valid,
  output logic [127:0] cipher_block,
  input  logic         cipher_ready,

  output logic         address_write,
  output logic [7:0]   address_index,
  output logic [31:0]  address_word,

  output logic         slot_request,
  input  logic         slot_grant,
  output logic [7:0]   segment_frames,
  output logic         segment_abort,
  output logic         header_error,

  output logic         tag_valid,
  output logic [127:0] tag_block,

  input  logic         rollback,
  input  logic         port_open,
  output logic         port_running
);

  // Backlog limit in words accepted and not yet hashed
  // Nominal pacing holds 10 to 11 words in the loop from the pins through
  // GHASH and back to this side. With cfg_clk at core_clk the same count
  // lets GHASH fall at most a few cycles behind, so the verdict stays within
  // 22 cycles. A limit of 10 throttles nominal pacing and 12 misses the
  // verdict at the fast ratio.
  localparam int BACKLOG_LIMIT = 11;
  localparam int DEPTH_LOG2    = 4;

  logic                cfg_reset_n;
  logic                cfg_core_reset_n;
  logic                ready_reset_n;
  logic                pin_valid_q;
  logic [31:0]         pin_data_q;
  logic                cfg_ready_q;
  (* keep *) logic     lock_stage1_noscan;
  (* keep *) logic     lock_stage2_noscan;
  logic [DEPTH_LOG2:0] write_backlog;
  logic [DEPTH_LOG2+1:0] backlog;
  logic                port_open_sync;
  logic [1:0]          core_state_sync;
  logic [1:0]          cfg_state_sync;
  logic                cfg_stop;
  logic                cfg_clear;
  logic                cfg_run;
  logic                cfg_clear_pointers;
  logic                core_stop;
  logic                core_clear;
  logic                core_run;
  logic                core_clear_pointers;
  logic                core_hold;
  logic                read_enable;
  logic [31:0]         read_data;
  logic                read_available;
  logic                release_word;

  // Synchronize the port reset
  brume_reset_sync cfg_reset_synchronizer (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_reset_n)
  );

  // Synchronize the core reset for the port side
  brume_reset_sync core_reset_synchronizer (
    .clk      (cfg_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_core_reset_n)
  );

  // Take the scan lock into the port domain
  // The stages stay off the scan chains, so that shifting cannot clear them.
  // test_mode sets both stages at once, so the port is closed from scan
  // entry with no core_clk register on the path to cfg_ready. Once test_mode
  // falls, the first stage samples the lock, which holds both stages set
  // until core_rst_n clears the lock; a port reset alone does not open the
  // port under the lock. A test mode with no core_clk edge sets no lock, and
  // the port opens again two cfg_clk edges after test_mode falls. The stages
  // have no reset: they take the cleared lock within two cfg_clk edges of
  // core_rst_n and hold the port closed until then. From power-up they are
  // unknown only while cfg_ready_q is held at 0 by the resets.
  always_ff @(posedge cfg_clk or posedge test_mode) begin
    if (test_mode) begin
      lock_stage1_noscan <= 1'b1;
      lock_stage2_noscan <= 1'b1;
    end else begin
      lock_stage1_noscan <= scan_lock;
      lock_stage2_noscan <= lock_stage1_noscan;
    end
  end

  // Register the port pins
  // cfg_ready also clears at once with the core reset, so that no word is
  // taken while the core is in reset. The core reset reaches it through its
  // own synchronizer on cfg_clk, so both resets release on a cfg_clk edge.
  // Only cfg_clk registers and test_mode drive cfg_ready, so the port's
  // output delay holds on every path to it.
  assign ready_reset_n = cfg_reset_n && cfg_core_reset_n;
  assign cfg_ready     = cfg_ready_q && !test_mode && !lock_stage2_noscan;

  // The pin registers have no reset and are the FIFO's only write controls.
  // A port reset asserted between edges then cannot cut a write: a word taken
  // before it is written whole at the next edge, and cfg_ready, which the
  // reset clears at once, lets no further word in.
  always_ff @(posedge cfg_clk) begin
    pin_valid_q <= cfg_valid && cfg_ready && cfg_run;
    pin_data_q  <= cfg_data;
  end

  // Take the peer state into the port side
  brume_sync #(.WIDTH(3)) cfg_side_synchronizer (
    .clk  (cfg_clk),
    .rst_n(cfg_reset_n),
    .d    ({port_open, core_stop, core_clear}),
    .q    ({port_open_sync, core_state_sync})
  );

  brume_input_handshake cfg_handshake (
    .clk           (cfg_clk),
    .rst_n         (cfg_reset_n),
    .peer_stop     (core_state_sync[1]),
    .peer_clear    (core_state_sync[0]),
    .hold          (1'b0),
    .stop          (cfg_stop),
    .clear         (cfg_clear),
    .run           (cfg_run),
    .clear_pointers(cfg_clear_pointers)
  );

  // Open the port below the backlog limit
  // A word can be taken in the cycle where ready is computed, so that word
  // is counted in advance.
  assign backlog = (DEPTH_LOG2 + 2)'(write_backlog) + (DEPTH_LOG2 + 2)'(pin_valid_q) + (DEPTH_LOG2 + 2)'(cfg_ready_q);

  always_ff @(posedge cfg_clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      cfg_ready_q <= 1'b0;
    end else begin
      cfg_ready_q <= cfg_run && port_open_sync && backlog < (DEPTH_LOG2 + 2)'(BACKLOG_LIMIT);
    end
  end

  // Cross words into the core
  brume_cfg_fifo #(.DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .write_clk     (cfg_clk),
    .write_rst_n   (cfg_reset_n),
    .write_enable  (pin_valid_q),
    .write_data    (pin_data_q),
    .write_clear   (cfg_clear_pointers),
    .write_backlog (write_backlog),
    .read_clk      (core_clk),
    .read_rst_n    (rst_n),
    .read_enable   (read_enable),
    .read_data     (read_data),
    .read_available(read_available),
    .read_clear    (core_clear_pointers),
    .release_word  (release_word)
  );

  // Take the peer state into the core
  brume_sync #(.WIDTH(2)) core_side_synchronizer (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    ({cfg_stop, cfg_clear}),
    .q    (cfg_state_sync)
  );

  brume_input_handshake core_handshake (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .peer_stop     (cfg_state_sync[1]),
    .peer_clear    (cfg_state_sync[0]),
    .hold          (core_hold),
    .stop          (core_stop),
    .clear         (core_clear),
    .run           (core_run),
    .clear_pointers(core_clear_pointers)
  );

  // Report both sides running
  assign port_running = core_run;

  // Sequence the segment
  brume_input_sequencer sequencer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .secret_clear  (secret_clear),
    .run           (core_run),
    .clear_pointers(core_clear_pointers),
    .hold          (core_hold),
    .read_available(read_available),
    .read_data     (read_data),
    .read_enable   (read_enable),
    .release_word  (release_word),
    .hash_valid    (hash_valid),
    .hash_block    (hash_block),
    .hash_last     (hash_last),
    .hash_ready    (hash_ready),
    .segment_start (segment_start),
    .segment_j0    (segment_j0),
    .segment_blocks(segment_blocks),
    .cipher_valid  (cipher_valid),
    .cipher_block  (cipher_block),
    .cipher_ready  (cipher_ready),
    .address_write (address_write),
    .address_index (address_index),
    .address_word  (address_word),
    .slot_request  (slot_request),
    .slot_grant    (slot_grant),
    .segment_frames(segment_frames),
    .segment_abort (segment_abort),
    .header_error  (header_error),
    .tag_valid     (tag_valid),
    .tag_block     (tag_block),
    .rollback      (rollback)
  );

endmodule
