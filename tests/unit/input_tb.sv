// Input unit testbench

`timescale 1ps / 1ps

module input_tb;

  localparam int CORE_PERIOD   = 8000;
  localparam int BACKLOG_LIMIT = 11;
  localparam int VERDICT_LIMIT = 22;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  int   cfg_half = 8000;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic rst_n;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always begin
    #(cfg_half);
    cfg_clk = ~cfg_clk;
  end

  brume_reset_sync core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  // Device under test
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data  = '0;
  logic         cfg_ready;
  logic         hash_valid;
  logic [127:0] hash_block;
  logic         hash_last;
  logic         hash_ready;
  logic         segment_start;
  logic [127:0] segment_j0;
  logic [9:0]   segment_blocks;
  logic         cipher_valid;
  logic [127:0] cipher_block;
  logic         cipher_ready = 1'b1;
  logic         address_write;
  logic [7:0]   address_index;
  logic [31:0]  address_word;
  logic         slot_request;
  logic         slot_grant = 1'b0;
  logic [7:0]   segment_frames;
  logic         segment_abort;
  logic         header_error;
  logic         tag_valid;
  logic [127:0] tag_block;
  logic         port_open = 1'b0;

  brume_input dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (1'b0),
    .secret_clear  (1'b0),
    .scan_lock     (1'b0),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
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
    .rollback      (1'b0),
    .port_open     (port_open)
  );

  // Scenario settings
  int  errors = 0;
  int  checks = 0;
  bit  stalls = 0;
  bit  nominal = 0;
  bit  measure_verdict = 0;
  int  valid_percent = 100;
  int  frames_max = 8;
  int  segments_target = 0;
  int  segments_sent = 0;
  bit  host_enable = 0;
  bit  host_restart = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // Expected events per channel
  // Channels: 0 hash, 1 cipher, 2 address, 3 tag, 4 start, 5 slot
  logic [159:0] expected_value [int];
  int           expected_segment [int];
  int           expected_count [6];
  int           cursor [6];
  bit           segment_aborted [$];
  bit           segment_dead [$];
  bit           segment_granted [$];
  bit           segment_tagged [$];
  bit           segment_started [$];
  bit           segment_flushed [$];
  longint       segment_tag_cycle [$];
  int           verdict_worst = 0;
  int           verdicts = 0;

  function automatic void expect_event(input int channel, input int segment, input logic [159:0] value);
    expected_value[channel * 1000000 + expected_count[channel]] = value;
    expected_segment[channel * 1000000 + expected_count[channel]] = segment;
    expected_count[channel]++;
  endfunction

  function automatic int observe(input int channel, input logic [159:0] value);
    int segment;
    forever begin
      if (cursor[channel] >= expected_count[channel]) begin
        fail($sformatf("channel %0d: unexpected event %h", channel, value));
        return -1;
      end
      segment = expected_segment[channel * 1000000 + cursor[channel]];
      if (segment_flushed[segment]) begin
        cursor[channel]++;
        continue;
      end
      if (expected_value[channel * 1000000 + cursor[channel]] == value) begin
        if (segment_aborted[segment] && channel == 3) begin
          fail($sformatf("aborted segment %0d produced its tag", segment));
        end
        cursor[channel]++;
        return segment;
      end
      if (!(segment_aborted[segment] || segment_dead[segment])) begin
        fail($sformatf("channel %0d segment %0d event %0d: got %h expected %h", channel, segment,
                       cursor[channel], value, expected_value[channel * 1000000 + cursor[channel]]));
        cursor[channel]++;
        return -1;
      end
      while (cursor[channel] < expected_count[channel]
             && expected_segment[channel * 1000000 + cursor[channel]] == segment) begin
        cursor[channel]++;
      end
    end
  endfunction

  // Host segments
  logic [31:0] host_words [$];
  int          host_index = 0;
  int          host_segment = -1;
  logic [31:0] accepted_words [$];
  longint      core_cycle = 0;
  longint      first_accept_cycle = -1;
  longint      last_accept_cycle = 0;
  longint      accepted_count = 0;
  int          trigger_word = -1;
  event        trigger;

  function automatic int random_frames();
    int pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return $urandom_range(1, 128);
    end
    return $urandom_range(1, frames_max);
  endfunction

  function automatic void make_segment(input int frames);
    logic [31:0]  words [$];
    logic [127:0] blocks [$];
    logic [127:0] j0;
    logic [127:0] tag;
    int           address_blocks;
    int           segment;
    address_blocks = (frames + 3) / 4;
    segment = segment_aborted.size();
    segment_aborted.push_back(0);
    segment_dead.push_back(0);
    segment_granted.push_back(0);
    segment_tagged.push_back(0);
    segment_started.push_back(0);
    segment_flushed.push_back(0);
    segment_tag_cycle.push_back(0);
    words.push_back(32'(frames));
    words.push_back(0);
    words.push_back(0);
    words.push_back(0);
    for (int i = 0; i < 4; i++) begin
      words.push_back($urandom());
    end
    for (int i = 0; i < 4 * address_blocks; i++) begin
      words.push_back(i < frames ? $urandom() : 32'd0);
    end
    for (int i = 0; i < 16 * frames; i++) begin
      words.push_back($urandom());
    end
    for (int i = 0; i < 4; i++) begin
      words.push_back($urandom());
    end
    for (int b = 0; b < words.size() / 4; b++) begin
      blocks.push_back({words[4 * b], words[4 * b + 1], words[4 * b + 2], words[4 * b + 3]});
    end
    j0  = blocks[1];
    tag = blocks[blocks.size() - 1];
    for (int b = 0; b < blocks.size() - 1; b++) begin
      expect_event(0, segment, {32'd0, blocks[b]});
    end
    expect_event(0, segment, {31'd0, 1'b1, 64'(128 * (2 + address_blocks)), 64'(512 * frames)});
    for (int b = 2 + address_blocks; b < blocks.size() - 1; b++) begin
      expect_event(1, segment, {32'd0, blocks[b]});
    end
    for (int i = 0; i < 4 * address_blocks; i++) begin
      expect_event(2, segment, {120'd0, 8'(i), words[8 + i]});
    end
    for (int i = 0; i < 4; i++) begin
      expect_event(2, segment, {120'd0, 8'(128 + i), words[words.size() - 4 + i]});
    end
    expect_event(3, segment, {32'd0, tag});
    expect_event(4, segment, {22'd0, 10'(4 * frames), j0});
    expect_event(5, segment, {152'd0, 8'(frames)});
    host_words   = words;
    host_index   = 0;
    host_segment = segment;
  endfunction

  // Drive the port
  always @(posedge cfg_clk) begin
    if (cfg_valid && cfg_ready) begin
      if (!cfg_rst_n || !core_rst_n || !dut.cfg_run) begin
        fail("word taken while a side is in reset or the handshake is open");
      end
      accepted_words.push_back(cfg_data);
      segment_started[host_segment] = 1;
      accepted_count++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = core_cycle;
      end
      last_accept_cycle = core_cycle;
      if (accepted_count == longint'(trigger_word)) begin
        ->trigger;
      end
      host_index++;
      if (host_index == host_words.size()) begin
        segment_tag_cycle[host_segment] = core_cycle;
        segments_sent++;
        host_words.delete();
      end
    end
    if (host_restart) begin
      host_restart = 0;
      if (host_words.size() != 0 && !segment_started[host_segment]) begin
        segment_aborted[host_segment] = 1;
        segment_dead[host_segment] = 1;
      end
      host_words.delete();
    end
    if (host_enable && host_words.size() == 0 && segments_sent < segments_target) begin
      make_segment(nominal ? (segments_sent % 4 == 3 ? 1 + segments_sent % 7 : 128) : random_frames());
    end
    if (host_words.size() != 0 && ($urandom_range(1, 100) <= valid_percent)) begin
      cfg_valid <= 1'b1;
      cfg_data  <= host_words[host_index];
    end else begin
      cfg_valid <= 1'b0;
      cfg_data  <= $urandom();
    end
  end

  always @(negedge cfg_rst_n or negedge core_rst_n) begin
    host_restart = 1;
  end

  // Ideal GHASH: one block per 8 cycles
  logic   ghash_busy = 1'b0;
  int     ghash_step = 0;
  longint last_take = -1;
  int     bubbles = 0;
  int     hashed_words = 0;
  int     backlog_worst = 0;

  assign hash_ready = !ghash_busy || ghash_step == 7;

  always @(posedge core_clk) begin
    int segment;
    int verdict;
    core_cycle++;
    if (!rst_n) begin
      ghash_busy <= 1'b0;
      ghash_step <= 0;
    end else if (hash_valid && hash_ready) begin
      segment = observe(0, {31'd0, hash_last, hash_block});
      if (nominal && last_take >= 0 && core_cycle - last_take != 8) begin
        bubbles++;
        if (bubbles <= 5) begin
          $display("  bubble: take %0d cycles after the previous one", core_cycle - last_take);
        end
      end
      last_take = core_cycle;
      if (ghash_busy && ghash_step == 7 && !hash_last_taken) begin
        hashed_words += 4;
      end
      if (hash_last && segment >= 0 && measure_verdict && segment_tag_cycle[segment] > 0) begin
        verdict = int'(core_cycle - segment_tag_cycle[segment]) + 8 + 2 + 1;
        verdicts++;
        if (verdict > verdict_worst) begin
          verdict_worst = verdict;
        end
        if (verdict > VERDICT_LIMIT) begin
          fail($sformatf("segment %0d verdict %0d cycles after its last tag word", segment, verdict));
        end
      end
      ghash_busy <= 1'b1;
      ghash_step <= 0;
    end else if (ghash_busy) begin
      if (ghash_step == 7) begin
        ghash_busy <= 1'b0;
        if (!hash_last_taken) begin
          hashed_words += 4;
        end
      end
      ghash_step <= ghash_step + 1;
    end
  end

  bit hash_last_taken = 0;

  always @(posedge core_clk) begin
    if (hash_valid && hash_ready) begin
      hash_last_taken <= hash_last;
    end
  end

  // Staging, slots and tag models
  int grant_delay = 0;
  int flush_countdown = 0;
  bit reset_pending = 0;
  int aborts = 0;
  int tags_seen = 0;

  always @(posedge core_clk) begin
    int segment;
    if (rst_n) begin
      if (cipher_valid && cipher_ready) begin
        void'(observe(1, {32'd0, cipher_block}));
      end
      if (address_write) begin
        void'(observe(2, {120'd0, address_index, address_word}));
      end
      if (tag_valid) begin
        segment = observe(3, {32'd0, tag_block});
        if (segment >= 0) begin
          segment_tagged[segment] = 1;
          tags_seen++;
          hashed_words += 4;
        end
      end
      if (segment_start) begin
        void'(observe(4, {22'd0, segment_blocks, segment_j0}));
      end
      if (slot_request && slot_grant) begin
        segment = observe(5, {152'd0, segment_frames});
        if (segment >= 0) begin
          segment_granted[segment] = 1;
        end
      end
      if (segment_abort) begin
        aborts++;
        if (dut.core_run) begin
          fail("segment_abort outside the reset handshake");
        end
      end
      if (header_error) begin
        fail("header_error on a legal header");
      end
    end
    if (flush_countdown > 0) begin
      flush_countdown--;
      if (flush_countdown == 0) begin
        for (int s = 0; s < segment_aborted.size(); s++) begin
          if (segment_aborted[s] || segment_dead[s]) begin
            segment_flushed[s] = 1;
          end
        end
      end
    end
    if (reset_pending && !(rst_n && dut.core_run)) begin
      reset_pending = 0;
      accepted_words.delete();
      flush_countdown = 4;
      for (int s = 0; s < segment_aborted.size(); s++) begin
        if (segment_started[s] && !segment_tagged[s]) begin
          segment_aborted[s] = 1;
        end
        if (segment_started[s] && !core_rst_n) begin
          segment_dead[s] = 1;
        end
      end
    end
    cipher_ready <= stalls ? ($urandom_range(0, 9) < 7) : 1'b1;
    if (slot_request && !slot_grant) begin
      if (grant_delay == 0) begin
        slot_grant  <= 1'b1;
        grant_delay <= stalls ? $urandom_range(0, 12) : 0;
      end else begin
        grant_delay <= grant_delay - 1;
      end
    end else begin
      slot_grant <= 1'b0;
    end
  end

  // Check every popped word
  int pops = 0;

  always @(negedge cfg_rst_n or negedge core_rst_n) begin
    reset_pending = 1;
  end

  always @(posedge core_clk) begin
    if (rst_n && dut.read_enable) begin
      pops++;
      if (accepted_words.size() == 0) begin
        fail($sformatf("popped %h with no word outstanding", dut.read_data));
      end else begin
        if (dut.read_data != accepted_words[0]) begin
          fail($sformatf("popped %h, expected %h", dut.read_data, accepted_words[0]));
        end
        void'(accepted_words.pop_front());
      end
    end
  end

  // Track the backlog
  always @(posedge core_clk) begin
    int backlog;
    backlog = int'(accepted_count) - hashed_words;
    if (measure_verdict && backlog > backlog_worst) begin
      backlog_worst = backlog;
    end
  end

  // Reset drivers
  task automatic pulse_reset(input bit which_core, input int cycles);
    if (which_core) begin
      core_rst_n = 1'b0;
    end else begin
      cfg_rst_n = 1'b0;
    end
    #(cycles * 2 * cfg_half + $urandom_range(0, 999));
    if (which_core) begin
      core_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b1;
    end
  endtask

  task automatic wait_reopen(input string label);
    int waited = 0;
    while (!cfg_ready && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!cfg_ready) begin
      fail($sformatf("%s: port did not reopen", label));
    end
  endtask

  // Run one scenario
  task automatic settle_and_check(input string label);
    int idle = 0;
    longint start_cycle = core_cycle;
    while (idle < 400) begin
      @(posedge core_clk);
      if (host_words.size() == 0 && segments_sent >= segments_target && !hash_valid && !ghash_busy
          && !dut.read_available && !cipher_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
      if (core_cycle - start_cycle > 400000) begin
        fail($sformatf("%s: time-out", label));
        break;
      end
    end
    for (int c = 0; c < 6; c++) begin
      while (cursor[c] < expected_count[c]) begin
        int segment = expected_segment[c * 1000000 + cursor[c]];
        if (!(segment_aborted[segment] || segment_dead[segment])) begin
          fail($sformatf("%s: channel %0d segment %0d left %0d events unseen", label, c, segment,
                         expected_count[c] - cursor[c]));
          break;
        end
        cursor[c]++;
      end
    end
  endtask

  task automatic start_scenario(input int cfg_period, input int open_delay);
    host_enable = 0;
    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    port_open   = 1'b0;
    repeat (4) @(posedge core_clk);
    cfg_half = cfg_period / 2;
    repeat (20) @(posedge cfg_clk);
    expected_value.delete();
    expected_segment.delete();
    for (int c = 0; c < 6; c++) begin
      expected_count[c] = 0;
      cursor[c] = 0;
    end
    segment_aborted.delete();
    segment_dead.delete();
    segment_granted.delete();
    segment_tagged.delete();
    segment_started.delete();
    segment_flushed.delete();
    segment_tag_cycle.delete();
    accepted_words.delete();
    host_words.delete();
    segments_sent      = 0;
    accepted_count     = 0;
    hashed_words       = 0;
    first_accept_cycle = -1;
    last_take          = -1;
    bubbles            = 0;
    aborts             = 0;
    trigger_word       = -1;
    if ($urandom_range(0, 1)) begin
      cfg_rst_n = 1'b1;
      #($urandom_range(0, 20000));
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #($urandom_range(0, 20000));
      cfg_rst_n = 1'b1;
    end
    fork
      begin
        repeat (open_delay) @(posedge core_clk);
        port_open = 1'b1;
      end
    join_none
    host_enable = 1;
  endtask

  // Fuse bank model and key loader
  logic         key_rst_n = 1'b0;
  logic         key_test_mode = 1'b0;
  logic         key_scan_lock = 1'b0;
  logic         key_secret_clear = 1'b0;
  logic         fuse_sense;
  logic         fuse_shift;
  logic         fuse_data;
  logic [255:0] key;
  logic         key_valid;
  logic [255:0] fuse_bank = '0;
  logic [255:0] fuse_register = '0;
  int           sense_cycles = 0;
  int           shift_cycles = 0;
  int           shift_before_sense = 0;

  brume_key_loader key_loader (
    .clk         (core_clk),
    .rst_n       (key_rst_n),
    .test_mode   (key_test_mode),
    .scan_lock   (key_scan_lock),
    .secret_clear(key_secret_clear),
    .fuse_sense  (fuse_sense),
    .fuse_shift  (fuse_shift),
    .fuse_data   (fuse_data),
    .key         (key),
    .key_valid   (key_valid)
  );

  assign fuse_data = fuse_register[255];

  always @(posedge core_clk) begin
    if (fuse_sense) begin
      sense_cycles++;
      if (shift_cycles != 0) begin
        shift_before_sense++;
      end
      fuse_register <= fuse_bank;
    end else if (fuse_shift) begin
      shift_cycles++;
      fuse_register <= {fuse_register[254:0], 1'b0};
    end
  end

  task automatic check_fuse_read(input string label);
    sense_cycles = 0;
    shift_cycles = 0;
    shift_before_sense = 0;
    fuse_bank = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    @(negedge core_clk);
    key_rst_n = 1'b1;
    @(posedge core_clk);
    if (fuse_sense || fuse_shift) begin
      fail($sformatf("%s: fuse control high in the first cycle after reset", label));
    end
    repeat (300) @(posedge core_clk);
    checks++;
    if (sense_cycles != 4 || shift_cycles != 256 || shift_before_sense != 0) begin
      fail($sformatf("%s: sense %0d cycles, shift %0d cycles", label, sense_cycles, shift_cycles));
    end
    if (!key_valid || key != fuse_bank) begin
      fail($sformatf("%s: key %h valid %0d, fuse bank %h", label, key, key_valid, fuse_bank));
    end
  endtask

  task automatic test_key_loader();
    $display("key loader: fuse protocol");
    for (int run = 0; run < 4; run++) begin
      key_rst_n = 1'b0;
      repeat (3) @(posedge core_clk);
      check_fuse_read($sformatf("fuse read %0d", run));
    end

    $display("key loader: secret clear");
    @(negedge core_clk);
    key_secret_clear = 1'b1;
    @(negedge core_clk);
    key_secret_clear = 1'b0;
    checks++;
    if (key != '0 || key_valid) begin
      fail("secret_clear left the key");
    end

    $display("key loader: test mode and scan lock");
    key_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    key_test_mode = 1'b1;
    @(negedge core_clk);
    key_rst_n = 1'b1;
    for (int i = 0; i < 50; i++) begin
      @(negedge core_clk);
      if (fuse_sense || fuse_shift || key_valid) begin
        fail("fuse control high in test mode");
        break;
      end
      if (i == 20) begin
        key_test_mode = 1'b0;
        key_scan_lock = 1'b1;
      end
    end
    checks++;
    key_scan_lock = 1'b0;
    key_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    check_fuse_read("read after scan lock");
  endtask

  // Scenario runs
  task automatic report(input string label);
    $display("  %s: %0d segments sent, %0d tags, %0d aborts, %0d pops, errors so far %0d",
             label, segments_sent, tags_seen, aborts, pops, errors);
  endtask

  task automatic run_nominal(input int phase);
    $display("nominal pacing: cfg_clk at half of core_clk, phase %0d ps, word every cfg cycle", phase);
    nominal = 1;
    stalls = 0;
    measure_verdict = 1;
    valid_percent = 100;
    segments_target = 8;
    start_scenario(2 * CORE_PERIOD, 40);
    cfg_half = CORE_PERIOD + phase;
    @(posedge cfg_clk);
    cfg_half = CORE_PERIOD;
    settle_and_check("nominal");
    checks++;
    begin
      real bits_per_cycle = 32.0 * real'(accepted_count - 1) / real'(last_accept_cycle - first_accept_cycle);
      $display("  throughput %0.3f bits per core cycle over %0d words", bits_per_cycle, accepted_count);
      if (bits_per_cycle < 15.84) begin
        fail($sformatf("throughput %0.3f below 15.84", bits_per_cycle));
      end
    end
    $display("  GHASH bubbles %0d, worst verdict %0d cycles", bubbles, verdict_worst);
    if (bubbles != 0) begin
      fail($sformatf("%0d bubbles in the GHASH stream", bubbles));
    end
    report("nominal");
    nominal = 0;
  endtask

  task automatic run_fast(input int cfg_period, input int segments);
    $display("full rate: cfg_clk period %0d ps, core_clk %0d ps", cfg_period, CORE_PERIOD);
    stalls = 0;
    measure_verdict = 1;
    valid_percent = 100;
    frames_max = 128;
    segments_target = segments;
    verdict_worst = 0;
    start_scenario(cfg_period, 40);
    settle_and_check("full rate");
    $display("  worst verdict %0d cycles over %0d segments", verdict_worst, verdicts);
    report("full rate");
    verdicts = 0;
    frames_max = 8;
  endtask

  task automatic run_random(input int scenario);
    int cfg_period = $urandom_range(CORE_PERIOD + 1, 2 * CORE_PERIOD);
    stalls = 1;
    measure_verdict = 0;
    valid_percent = $urandom_range(30, 100);
    segments_target = $urandom_range(4, 12);
    $display("random pacing %0d: cfg_clk period %0d ps, valid %0d%%", scenario, cfg_period, valid_percent);
    start_scenario(cfg_period, $urandom_range(1, 300));
    settle_and_check("random");
    report("random");
  endtask

  task automatic run_random_resets(input int scenario);
    int cfg_period = $urandom_range(CORE_PERIOD + 1, 2 * CORE_PERIOD);
    int resets = $urandom_range(2, 6);
    stalls = $urandom_range(0, 1);
    measure_verdict = 0;
    valid_percent = $urandom_range(50, 100);
    segments_target = 1000;
    $display("random resets %0d: cfg_clk period %0d ps, %0d resets", scenario, cfg_period, resets);
    start_scenario(cfg_period, $urandom_range(1, 100));
    for (int r = 0; r < resets; r++) begin
      int kind = $urandom_range(0, 2);
      repeat ($urandom_range(20, 3000)) @(posedge core_clk);
      if (kind == 2) begin
        fork
          pulse_reset(1'b1, $urandom_range(8, 20));
          pulse_reset(1'b0, $urandom_range(8, 20));
        join
      end else begin
        pulse_reset(kind == 1, $urandom_range(8, 20));
      end
      wait_reopen("random reset");
    end
    segments_target = segments_sent + 2;
    settle_and_check("random resets");
    report("random resets");
  endtask

  task automatic run_reset_sweep(input bit which_core, input bit at_tag, input int step);
    int cfg_period = (step % 3 == 0) ? 2 * CORE_PERIOD : $urandom_range(CORE_PERIOD + 1, 2 * CORE_PERIOD);
    stalls = 0;
    measure_verdict = 0;
    valid_percent = 100;
    frames_max = 2;
    segments_target = 1000;
    start_scenario(cfg_period, 10);
    if (at_tag) begin
      while (!(segments_sent >= 1 && host_words.size() != 0 && host_index >= 1)) begin
        @(posedge cfg_clk);
      end
      trigger_word = int'(accepted_count) + host_words.size() - host_index;
    end else begin
      trigger_word = 30;
    end
    @(trigger);
    #(step * CORE_PERIOD / 4 + 1);
    pulse_reset(which_core, 8);
    wait_reopen("reset sweep");
    segments_target = segments_sent + 2;
    settle_and_check("reset sweep");
    frames_max = 8;
  endtask

  task automatic finish_run();
    // A word counts as hashed here only when its block finishes, up to one
    // block later than the digit schedule that the port side follows.
    $display("backlog worst %0d words accepted and not hashed (limit %0d plus one block)", backlog_worst, BACKLOG_LIMIT);
    if (backlog_worst > BACKLOG_LIMIT + 4) begin
      fail("backlog over the limit");
    end
    if (errors == 0) begin
      $display("PASS input unit bench");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL input unit bench: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  endtask

  task automatic run_traffic();
    for (int phase = 100; phase < 2 * CORE_PERIOD; phase += 1900) begin
      run_nominal(phase);
    end
    run_fast(CORE_PERIOD + 300, 6);
    run_fast(CORE_PERIOD * 5 / 4, 4);
    run_fast(CORE_PERIOD * 3 / 2, 4);
    run_fast(CORE_PERIOD * 2 - 300, 4);
    if ($test$plusargs("quick")) begin
      finish_run();
    end
    for (int s = 0; s < 12; s++) begin
      run_random(s);
    end
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("input unit bench, seed %0d", seed);

    test_key_loader();

    if (!$test$plusargs("resets_only")) begin
      run_traffic();
    end
    for (int s = 0; s < 12; s++) begin
      run_random_resets(s);
    end
    $display("reset sweep: each quarter core cycle across a word's crossing");
    for (int which_core = 0; which_core < 2; which_core++) begin
      for (int at_tag = 0; at_tag < 2; at_tag++) begin
        for (int step = 0; step < 48; step++) begin
          run_reset_sweep(which_core[0], at_tag[0], step);
        end
        $display("  %s reset at %s word: 48 points, errors so far %0d",
                 which_core ? "core" : "cfg", at_tag ? "last tag" : "a ciphertext", errors);
      end
    end

    finish_run();
  end

endmodule
