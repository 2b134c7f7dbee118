// Brume-CFG top level

module brume #(
  parameter int NUM_ENGINES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,

  output logic         fuse_sense,
  output logic         fuse_shift,
  input  logic         fuse_data,

  output logic         fw_valid,
  input  logic         fw_ready,
  output logic [31:0]  fw_addr,
  output logic [127:0] fw_data,
  output logic         fw_last,

  output logic         zeroize_req,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  // hsize is not decoded, word transfers only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  // Chain inputs are connected by the scan stitcher
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic         rst_n;

  logic         secret_clear;
  logic         scan_lock;
  // Scan enables are connected by the scan stitcher
  /* verilator lint_off UNUSEDSIGNAL */
  logic         scan_enable_core;
  logic         scan_enable_cfg;
  logic         scan_enable_hclk;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [255:0] key;
  logic         key_valid;
  logic [127:0] hash_subkey;
  logic         hash_subkey_valid;

  logic         hash_valid;
  logic [127:0] hash_block;
  logic         hash_last;
  logic         hash_ready;
  logic         digest_valid;
  logic [127:0] digest;

  logic         segment_start;
  logic [127:0] segment_j0;
  logic [9:0]   segment_blocks;
  logic [127:0] counter_mask;
  logic         counter_mask_valid;
  logic         keystream_valid;
  logic [127:0] keystream_block;
  logic         keystream_ready;

  logic         cipher_valid;
  logic [127:0] cipher_block;
  logic         cipher_ready;
  logic         address_write;
  logic [7:0]   address_index;
  logic [31:0]  address_word;

  logic         slot_request;
  logic         slot_grant;
  logic [1:0]   slot_granted;
  logic [7:0]   segment_frames;
  logic         segment_abort;
  logic         header_error;
  logic         tag_valid;
  logic [127:0] tag_block;
  logic         verdict_valid;
  logic         verdict_pass;

  logic         abort_valid;
  logic [1:0]   abort_slot;
  logic         discard;
  logic         rollback;
  logic         port_open;
  logic         port_running;
  logic         input_ready;
  logic [3:0]   slot_ready;
  logic [3:0]   slot_released;
  logic [31:0]  slot_frames;
  logic [11:0]  slot_states;
  logic         tag_fail;
  logic         header_error_seen;
  logic         software_rollback_seen;
  logic         slot_written;
  logic [1:0]   written_slot;

  logic         read_request;
  logic [1:0]   read_slot;
  logic [8:0]   read_index;
  logic [127:0] read_data;
  logic [31:0]  read_address;
  logic         send_start;
  logic [1:0]   send_start_slot;
  logic         send_done;
  logic [1:0]   send_done_slot;
  logic         frame_taken;

  logic         rollback_write;
  logic         clear_counts_write;
  logic         rollback_request;
  logic         clear_counts_request;
  logic [31:0]  status;
  logic [31:0]  verified_count;
  logic [31:0]  frame_count;
  logic [31:0]  segment_count;
  logic [31:0]  status_snapshot;
  logic [31:0]  verified_snapshot;
  logic [31:0]  frame_snapshot;
  logic [31:0]  segment_snapshot;

  // Synchronize core reset
  brume_reset_sync core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Scan entry and lock
  brume_test_control test_control (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .secret_clear     (secret_clear),
    .scan_lock        (scan_lock),
    .scan_enable_core (scan_enable_core),
    .scan_enable_cfg  (scan_enable_cfg),
    .scan_enable_hclk (scan_enable_hclk),
    .scan_out         (scan_out)
  );

  // Key from the fuse bank
  brume_key_loader key_loader (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_lock    (scan_lock),
    .secret_clear (secret_clear),
    .fuse_sense   (fuse_sense),
    .fuse_shift   (fuse_shift),
    .fuse_data    (fuse_data),
    .key          (key),
    .key_valid    (key_valid)
  );

  // Configuration port and segment parser
  brume_input input_unit (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .secret_clear   (secret_clear),
    .scan_lock      (scan_lock),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_ready      (input_ready),
    .hash_valid     (hash_valid),
    .hash_block     (hash_block),
    .hash_last      (hash_last),
    .hash_ready     (hash_ready),
    .segment_start  (segment_start),
    .segment_j0     (segment_j0),
    .segment_blocks (segment_blocks),
    .cipher_valid   (cipher_valid),
    .cipher_block   (cipher_block),
    .cipher_ready   (cipher_ready),
    .address_write  (address_write),
    .address_index  (address_index),
    .address_word   (address_word),
    .slot_request   (slot_request),
    .slot_grant     (slot_grant),
    .segment_frames (segment_frames),
    .segment_abort  (segment_abort),
    .header_error   (header_error),
    .tag_valid      (tag_valid),
    .tag_block      (tag_block),
    .rollback       (rollback),
    .port_open      (port_open),
    .port_running   (port_running)
  );

  // Keystream engines
  brume_keystream #(
    .NUM_ENGINES (NUM_ENGINES)
  ) keystream (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .secret_clear       (secret_clear),
    .key                (key),
    .key_valid          (key_valid),
    .hash_subkey        (hash_subkey),
    .hash_subkey_valid  (hash_subkey_valid),
    .segment_start      (segment_start),
    .segment_j0         (segment_j0),
    .segment_blocks     (segment_blocks),
    .counter_mask       (counter_mask),
    .counter_mask_valid (counter_mask_valid),
    .keystream_valid    (keystream_valid),
    .keystream_block    (keystream_block),
    .keystream_ready    (keystream_ready),
    .segment_abort      (segment_abort),
    .rollback           (rollback)
  );

  // GHASH
  brume_ghash ghash (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .secret_clear      (secret_clear),
    .hash_subkey       (hash_subkey),
    .hash_subkey_valid (hash_subkey_valid),
    .hash_valid        (hash_valid),
    .hash_block        (hash_block),
    .hash_last         (hash_last),
    .hash_ready        (hash_ready),
    // The input unit releases words from its own sequencer
    /* verilator lint_off PINCONNECTEMPTY */
    .hash_done_block   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .digest_valid      (digest_valid),
    .digest            (digest),
    .segment_abort     (segment_abort)
  );

  // Tag compare
  brume_tag tag (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .secret_clear       (secret_clear),
    .counter_mask_valid (counter_mask_valid),
    .counter_mask       (counter_mask),
    .tag_valid          (tag_valid),
    .tag_block          (tag_block),
    .digest_valid       (digest_valid),
    .digest             (digest),
    .verdict_valid      (verdict_valid),
    .verdict_pass       (verdict_pass),
    .segment_abort      (segment_abort)
  );

  // Slot states and rollback
  brume_slots slots (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .scan_lock              (scan_lock),
    .key_loaded             (key_valid),
    .hash_subkey_valid      (hash_subkey_valid),
    .slot_request           (slot_request),
    .segment_frames         (segment_frames),
    .slot_grant             (slot_grant),
    .slot_granted           (slot_granted),
    .segment_abort          (segment_abort),
    .tag_valid              (tag_valid),
    .slot_written           (slot_written),
    .written_slot           (written_slot),
    .verdict_valid          (verdict_valid),
    .verdict_pass           (verdict_pass),
    .header_error           (header_error),
    .software_rollback      (rollback_request),
    .alarm                  (1'b0),
    .send_start             (send_start),
    .send_start_slot        (send_start_slot),
    .send_done              (send_done),
    .send_done_slot         (send_done_slot),
    .abort_valid            (abort_valid),
    .abort_slot             (abort_slot),
    .slot_ready             (slot_ready),
    .slot_released          (slot_released),
    .slot_frames            (slot_frames),
    .discard                (discard),
    .rollback               (rollback),
    .zeroize_req            (zeroize_req),
    .port_open              (port_open),
    .slot_states            (slot_states),
    .tag_fail               (tag_fail),
    .header_error_seen      (header_error_seen),
    .software_rollback_seen (software_rollback_seen)
  );

  // Staging memory
  brume_staging staging (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .secret_clear    (secret_clear),
    .slot_grant      (slot_grant),
    .slot_granted    (slot_granted),
    .segment_frames  (segment_frames),
    .abort_valid     (abort_valid),
    .abort_slot      (abort_slot),
    .discard         (discard),
    .cipher_valid    (cipher_valid),
    .cipher_block    (cipher_block),
    .cipher_ready    (cipher_ready),
    .keystream_valid (keystream_valid),
    .keystream_block (keystream_block),
    .keystream_ready (keystream_ready),
    .address_write   (address_write),
    .address_index   (address_index),
    .address_word    (address_word),
    .slot_written    (slot_written),
    .written_slot    (written_slot),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_index      (read_index),
    .read_data       (read_data),
    .read_address    (read_address)
  );

  // Frame-write bus
  brume_frame_writer frame_writer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_lock       (scan_lock),
    .secret_clear    (secret_clear),
    .slot_ready      (slot_ready),
    .slot_released   (slot_released),
    .slot_frames     (slot_frames),
    .discard         (discard),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_index      (read_index),
    .read_data       (read_data),
    .read_address    (read_address),
    .send_start      (send_start),
    .send_start_slot (send_start_slot),
    .send_done       (send_done),
    .send_done_slot  (send_done_slot),
    .frame_taken     (frame_taken),
    .fw_valid        (fw_valid),
    .fw_ready        (fw_ready),
    .fw_addr         (fw_addr),
    .fw_data         (fw_data),
    .fw_last         (fw_last)
  );

  // Event counters
  brume_counters counters (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .clear          (clear_counts_request),
    .verdict_valid  (verdict_valid),
    .verdict_pass   (verdict_pass),
    .discard        (discard),
    .frame_taken    (frame_taken),
    .slot_grant     (slot_grant),
    .verified_count (verified_count),
    .frame_count    (frame_count),
    .segment_count  (segment_count)
  );

  // Drive the port's ready
  // The input unit closes it under the scan lock, through a synchronizer.
  assign cfg_ready = input_ready;

  // Assemble status word
  assign status = {
    4'h0,
    slot_states,
    6'h00,
    software_rollback_seen,
    scan_lock,
    1'b0,
    zeroize_req,
    rollback,
    header_error_seen,
    tag_fail,
    port_open & port_running,
    hash_subkey_valid,
    key_valid
  };

  // Cross control and status
  brume_control_sync control_sync (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .rollback_write       (rollback_write),
    .clear_counts_write   (clear_counts_write),
    .status_snapshot      (status_snapshot),
    .verified_snapshot    (verified_snapshot),
    .frame_snapshot       (frame_snapshot),
    .segment_snapshot     (segment_snapshot),
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .rollback_request     (rollback_request),
    .clear_counts_request (clear_counts_request),
    .status               (status),
    .verified_count       (verified_count),
    .frame_count          (frame_count),
    .segment_count        (segment_count)
  );

  // AHB-Lite registers
  brume_regs regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .rollback_write     (rollback_write),
    .clear_counts_write (clear_counts_write),
    .status_snapshot    (status_snapshot),
    .verified_snapshot  (verified_snapshot),
    .frame_snapshot     (frame_snapshot),
    .segment_snapshot   (segment_snapshot)
  );

endmodule
