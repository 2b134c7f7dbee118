// Fault-injection bench

`timescale 1ns/1ps

module faultinject_tb;

  // Segments of the small case: P before, A injected, B after
  localparam int SEGMENTS = 3;
  localparam int TARGET = 1;
  localparam int BEATS_PER_SEGMENT = 4;
  localparam int BEATS = SEGMENTS * BEATS_PER_SEGMENT;
  localparam int WORD_LIMIT = 256;
  localparam int CYCLE_LIMIT = 4096;

  // Clock halves, kept at an exact 1:2 ratio between core_clk and cfg_clk
  localparam realtime CORE_HALF = 4.167;
  localparam realtime CFG_HALF = 8.334;
  localparam realtime HCLK_HALF = 5.0;
  localparam realtime CORE_PHASE = 1.0;
  localparam realtime CFG_PHASE = 3.0;
  localparam realtime HCLK_PHASE = 2.0;

  // STATUS fields
  localparam int TAG_FAIL = 3;
  localparam int ROLLBACK = 5;
  localparam int ZEROIZE = 6;
  localparam int ALARM = 7;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;

  // Phases of segment A
  localparam int PHASES = 4;
  localparam int PHASE_NONE = 0;
  localparam int PHASE_HEADER = 1;
  localparam int PHASE_CIPHER = 2;
  localparam int PHASE_TAG = 3;
  localparam int PHASE_VERDICT = 4;
  localparam int PHASE_LIVE = 5;

  // Liveness rules, in the order of write_sites.py
  localparam int RULE_COUNT = 29;
  localparam int RULE_TAP = 13;
  localparam int RULE_FIGURE = 28;

  // Outcome classes
  localparam int CLASS_DETECTED = 0;
  localparam int CLASS_MASKED = 1;
  localparam int CLASS_TAG_FAIL = 2;
  localparam int CLASS_ROLLBACK = 3;
  localparam int CLASS_LATE = 4;
  localparam int CLASS_WRONG = 5;
  localparam int CLASS_STALL = 6;
  localparam int CLASS_COUNT = 7;

  // Ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  wire cfg_ready;
  wire fw_valid;
  wire [31:0] fw_addr;
  wire [127:0] fw_data;
  wire fw_last;
  wire zeroize_req;
  wire fuse_sense;
  wire fuse_shift;
  wire fuse_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [15:0] scan_out;
  logic [255:0] fuse_key = '0;

  assign hready = hreadyout;

  brume dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .fw_valid(fw_valid),
    .fw_ready(1'b1),
    .fw_addr(fw_addr),
    .fw_data(fw_data),
    .fw_last(fw_last),
    .zeroize_req(zeroize_req),
    .fuse_sense(fuse_sense),
    .fuse_shift(fuse_shift),
    .fuse_data(fuse_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'h0),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  brume_tb_fuse_bank fuse_bank (
    .clock(core_clk),
    .sense(fuse_sense),
    .shift(fuse_shift),
    .key(fuse_key),
    .data(fuse_data)
  );

  `include "faultinject_sites.svh"

  // Case
  logic [31:0] stream_memory [0:WORD_LIMIT-1];
  logic [127:0] segment_memory [0:7];
  logic [159:0] beat_memory [0:31];
  logic [255:0] key_memory [0:0];
  logic [31:0] host_words [0:WORD_LIMIT-1];
  int host_total = 0;

  // Run state
  bit clocks_on = 1'b0;
  bit run_active = 1'b0;
  int core_cycle = 0;
  int host_word = 0;
  int accept_cycle [WORD_LIMIT];
  int beats = 0;
  int beat_cycle [BEATS];
  int wrong_beats = 0;
  int zeroize_cycle = -1;
  logic [31:0] status_read = '0;

  // Golden run and its schedule
  int golden_accept [WORD_LIMIT];
  int golden_beat [BEATS];
  int golden_end = 0;
  int window_first = 0;
  int window_last = 0;
  int phase_of [CYCLE_LIMIT];
  bit live_of [CYCLE_LIMIT][RULE_COUNT];
  int owner_of [CYCLE_LIMIT][RULE_COUNT];
  int phase_first [PHASES + 1];
  int phase_last [PHASES + 1];
  bit dumping = 1'b0;
  string dump_lines [CYCLE_LIMIT];

  // Random numbers
  logic [31:0] random_state = 32'h1234_5679;
  int seed = 1;
  string mode = "campaign";
  int bench_errors = 0;

  // Tallies of single-bit upsets: register by phase
  int single_injected [REGISTER_COUNT][PHASES + 2];
  int single_detected [REGISTER_COUNT][PHASES + 2];
  int single_idle [REGISTER_COUNT][PHASES + 2];
  int single_idle_alarm [REGISTER_COUNT][PHASES + 2];
  int single_escaped [REGISTER_COUNT][PHASES + 2];
  int single_class [REGISTER_COUNT][CLASS_COUNT];
  int latency_sum = 0;
  int latency_count = 0;
  int latency_worst = 0;
  int escapes_listed = 0;
  int waiting_injected = 0;
  int waiting_alarm = 0;

  // Tallies of multi-bit upsets and logic faults
  int multi_class [REGISTER_COUNT][CLASS_COUNT];
  int logic_class [LOGIC_GROUP_COUNT][CLASS_COUNT];
  int logic_injected [LOGIC_GROUP_COUNT];

  // Free-running clocks that restart at fixed phases in every run
  initial forever begin
    wait (clocks_on);
    #(CORE_PHASE);
    while (clocks_on) begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial forever begin
    wait (clocks_on);
    #(CFG_PHASE);
    while (clocks_on) begin
      cfg_clk = 1'b1;
      #(CFG_HALF);
      cfg_clk = 1'b0;
      #(CFG_HALF);
    end
  end

  initial forever begin
    wait (clocks_on);
    #(HCLK_PHASE);
    while (clocks_on) begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // Count core cycles from the release of core_rst_n
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Offer the case's words one per cfg_clk cycle
  always @(posedge cfg_clk) begin
    if (run_active) begin
      if (cfg_valid && cfg_ready) begin
        accept_cycle[host_word] = core_cycle;
        host_word = host_word + 1;
      end
      cfg_valid <= host_word < host_total;
      cfg_data <= host_words[host_word < host_total ? host_word : 0];
    end else begin
      cfg_valid <= 1'b0;
    end
  end

  // Take every beat and compare it with the case
  always @(posedge core_clk) begin
    if (run_active) begin
      if (fw_valid) begin
        if (beats < BEATS) begin
          beat_cycle[beats] = core_cycle;
          if ({fw_addr, fw_data} != beat_memory[beats] || fw_last != (beats % BEATS_PER_SEGMENT == 3))
            wrong_beats = wrong_beats + 1;
        end else begin
          wrong_beats = wrong_beats + 1;
        end
        beats = beats + 1;
      end
      if (zeroize_req && zeroize_cycle < 0)
        zeroize_cycle = core_cycle;
    end
  end

  // Put a fault in and take it out
  // A process without delays does this, because writes from the run task's
  // process, which waits on events, slow the whole model down several times.
  int fault_sites [$];
  int fault_kind = 0;
  int fault_cycle = 0;
  int fault_release = 0;
  bit fault_armed = 1'b0;
  bit fault_forced = 1'b0;

  always @(negedge core_clk) begin
    if (fault_armed && core_cycle == fault_cycle) begin
      if (fault_kind == 1) begin
        foreach (fault_sites[i])
          flip_site(fault_sites[i]);
      end else begin
        force_logic(fault_sites[0]);
        fault_forced = 1'b1;
      end
      fault_armed = 1'b0;
    end
    if (fault_forced && core_cycle == fault_release) begin
      release_logic(fault_sites[0]);
      fault_forced = 1'b0;
    end
  end

  // Record the register sites for the mapping check
  always @(negedge core_clk) begin
    if (dumping && core_cycle >= window_first && core_cycle <= window_last) begin
      string line;
      line = "";
      for (int site = 0; site < SITE_COUNT; site++)
        line = {line, read_site(site) ? "1" : "0"};
      dump_lines[core_cycle] = line;
    end
  end

`ifdef FAULTINJECT_RTL
  // Trace of the RTL in the golden run
  bit tracing = 1'b0;
  bit trace_engine_busy [CYCLE_LIMIT][2];
  bit trace_engine_live [CYCLE_LIMIT][2];
  bit trace_engine_start [CYCLE_LIMIT][2];
  bit trace_segment_start [CYCLE_LIMIT];
  bit trace_ghash_live [CYCLE_LIMIT];
  bit trace_ghash_busy [CYCLE_LIMIT];
  logic [15:0] trace_digit [CYCLE_LIMIT];
  bit trace_digest_valid [CYCLE_LIMIT];
  bit trace_fresh [CYCLE_LIMIT][4];
  bit trace_verdict [CYCLE_LIMIT];
  bit trace_pop [CYCLE_LIMIT];
  bit trace_tag_done [CYCLE_LIMIT];
  int trace_phase [CYCLE_LIMIT];

  always @(negedge core_clk) begin
    if (tracing && core_cycle < CYCLE_LIMIT) begin
      trace_engine_busy[core_cycle][0] = dut.keystream.gen_engine[0].u_engine.busy_q;
      trace_engine_busy[core_cycle][1] = dut.keystream.gen_engine[1].u_engine.busy_q;
      trace_engine_live[core_cycle][0] = dut.keystream.gen_engine[0].u_engine.live;
      trace_engine_live[core_cycle][1] = dut.keystream.gen_engine[1].u_engine.live;
      trace_engine_start[core_cycle][0] = dut.keystream.start_q[0];
      trace_engine_start[core_cycle][1] = dut.keystream.start_q[1];
      trace_segment_start[core_cycle] = dut.input_unit.sequencer.start_q;
      trace_ghash_live[core_cycle] = dut.ghash.live;
      trace_ghash_busy[core_cycle] = dut.ghash.busy_q;
      trace_digit[core_cycle] = dut.ghash.digit;
      trace_digest_valid[core_cycle] = dut.ghash.digest_valid_q;
      trace_fresh[core_cycle][0] = dut.tag.digest_fresh_q;
      trace_fresh[core_cycle][1] = dut.tag.expected_fresh_q;
      trace_fresh[core_cycle][2] = dut.tag.digest_inverse_fresh_q;
      trace_fresh[core_cycle][3] = dut.tag.expected_inverse_fresh_q;
      trace_verdict[core_cycle] = dut.tag.verdict_valid_q;
      trace_pop[core_cycle] = dut.input_unit.sequencer.pop;
      trace_tag_done[core_cycle] = dut.input_unit.sequencer.tag_done;
      trace_phase[core_cycle] = int'(dut.input_unit.sequencer.phase_q);
    end
  end
`endif

  // Step the xorshift generator
  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_HEADER: return "header/AAD";
      PHASE_CIPHER: return "ciphertext";
      PHASE_TAG: return "tag";
      PHASE_VERDICT: return "verdict";
      PHASE_LIVE: return "live";
      default: return "none";
    endcase
  endfunction

  function automatic string class_name(int outcome);
    case (outcome)
      CLASS_DETECTED: return "alarm";
      CLASS_MASKED: return "no effect";
      CLASS_TAG_FAIL: return "tag failure without ALARM";
      CLASS_ROLLBACK: return "rollback without ALARM";
      CLASS_LATE: return "ALARM after a beat of the segment hit";
      CLASS_WRONG: return "wrong beat offered";
      default: return "stalled without rollback";
    endcase
  endfunction

  // Stop the bench on an error of its own
  task automatic bench_error(input string message);
    bench_errors = bench_errors + 1;
    $display("faultinject: BENCH ERROR %s", message);
    if (bench_errors >= 8) begin
      $display("FAULTINJECT ABORTED");
      $finish;
    end
  endtask

  // Read STATUS over AHB
  task automatic read_status();
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    haddr = ADDRESS_STATUS;
    htrans = 2'b10;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    status_read = hrdata;
  endtask

  // Run the three segments from reset, with one fault put in
  // kind 0 is the golden run, 1 a set of flips, 2 a stuck net.
  task automatic run_once(input int kind, input int cycle, input int sites [$], input int hold);
    int quiet;

    // Stop the clocks, hold every reset and restart the clocks from fixed phases
    clocks_on = 1'b0;
    run_active = 1'b0;
    cfg_valid = 1'b0;
    fault_armed = 1'b0;
    #40;
    if (fault_forced) begin
      bench_error("a forced net was still held at the end of a run");
      fault_forced = 1'b0;
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    #10;
    clocks_on = 1'b1;
    repeat (20) @(posedge core_clk);
    @(posedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycle = 0;
    host_word = 0;
    beats = 0;
    wrong_beats = 0;
    zeroize_cycle = -1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    run_active = 1'b1;

    // Arm the fault, which the injector puts in at the falling edge of its cycle
    if (kind != 0) begin
      fault_sites = sites;
      fault_kind = kind;
      fault_cycle = cycle;
      fault_release = cycle + hold;
      fault_armed = 1'b1;
    end

    // Run until every beat is out, the rollback has settled or the limit
    quiet = 0;
    while (core_cycle < golden_end + 300) begin
      @(posedge core_clk);
      if (zeroize_cycle >= 0)
        quiet = quiet + 1;
      if (quiet > 16 || (kind != 0 && beats >= BEATS && core_cycle >= golden_end))
        break;
      if (kind == 0 && beats >= BEATS && core_cycle >= beat_cycle[BEATS - 1] + 20)
        break;
    end
    repeat (16) @(posedge hclk);
    read_status();
    run_active = 1'b0;

    // Check that the run followed the golden run up to the fault
    if (kind != 0) begin
      for (int word = 0; word < host_total; word++)
        if (golden_accept[word] < cycle && (word >= host_word || accept_cycle[word] != golden_accept[word])) begin
          bench_error($sformatf("run with a fault at cycle %0d took word %0d apart from the golden run", cycle, word));
          break;
        end
      for (int beat = 0; beat < BEATS; beat++)
        if (golden_beat[beat] < cycle && (beat >= beats || beat_cycle[beat] != golden_beat[beat])) begin
          bench_error($sformatf("run with a fault at cycle %0d offered beat %0d apart from the golden run", cycle, beat));
          break;
        end
    end
  endtask

  // Sort a finished run into its outcome class
  function automatic int outcome(input int owner);
    bit rollback;
    rollback = status_read[ROLLBACK] || status_read[ZEROIZE] || zeroize_req || zeroize_cycle >= 0;
    if (wrong_beats > 0)
      return CLASS_WRONG;
    if (status_read[ALARM] && status_read[ROLLBACK] && status_read[ZEROIZE] && zeroize_req)
      return (owner >= 0 && beats > BEATS_PER_SEGMENT * owner) ? CLASS_LATE : CLASS_DETECTED;
    if (status_read[TAG_FAIL])
      return CLASS_TAG_FAIL;
    if (rollback)
      return CLASS_ROLLBACK;
    if (beats == BEATS)
      return CLASS_MASKED;
    return CLASS_STALL;
  endfunction

  // Derive the phases, liveness and owners from the RTL trace
  task automatic derive_schedule();
`ifdef FAULTINJECT_RTL
    int tags;
    int verdicts;
    int digests;
    int started;
    int engine_owner [2];
    int start_owner [CYCLE_LIMIT];
    int ghash_owner [CYCLE_LIMIT];
    int tag_owner [CYCLE_LIMIT];
    int engine_block_owner [CYCLE_LIMIT][2];
    int last;
    last = golden_end < CYCLE_LIMIT ? golden_end : CYCLE_LIMIT - 1;

    // Owners: an engine start belongs to the segment of its issue cycle
    tags = 0;
    verdicts = 0;
    digests = 0;
    started = 0;
    engine_owner[0] = -1;
    engine_owner[1] = -1;
    window_first = -1;
    window_last = -1;
    for (int c = 0; c <= last; c++) begin
      start_owner[c] = -1;
      for (int e = 0; e < 2; e++) begin
        engine_block_owner[c][e] = engine_owner[e];
        if (trace_engine_start[c][e]) begin
          engine_owner[e] = started - 1;
          start_owner[c] = started - 1;
        end
      end
      ghash_owner[c] = digests;
      tag_owner[c] = verdicts;
      phase_of[c] = PHASE_NONE;
      if (tags == TARGET && trace_pop[c] && window_first < 0)
        window_first = c;
      if (window_first >= 0 && window_last < 0) begin
        if (tags == TARGET)
          phase_of[c] = trace_phase[c] == 3 ? PHASE_CIPHER : trace_phase[c] == 4 ? PHASE_TAG : PHASE_HEADER;
        else
          phase_of[c] = PHASE_VERDICT;
        if (trace_verdict[c] && verdicts == TARGET)
          window_last = c;
      end
      if (trace_segment_start[c])
        started = started + 1;
      if (trace_tag_done[c])
        tags = tags + 1;
      if (trace_verdict[c])
        verdicts = verdicts + 1;
      if (trace_digest_valid[c])
        digests = digests + 1;
    end
    if (window_first < 0 || window_last < 0)
      bench_error("the golden run shows no window for segment A");

    // Liveness and owner by rule
    for (int c = 0; c <= last; c++) begin
      int next_start [3];
      int next_ghash;
      int next_tap [16];
      for (int rule = 0; rule < RULE_COUNT; rule++) begin
        live_of[c][rule] = 1'b0;
        owner_of[c][rule] = -1;
      end
      next_start[0] = -1;
      next_start[1] = -1;
      next_start[2] = -1;
      next_ghash = -1;
      for (int k = 0; k < 16; k++)
        next_tap[k] = -1;
      for (int s = c; s <= last; s++) begin
        for (int k = 1; k < 16; k++)
          if (trace_ghash_busy[s] && trace_digit[s][k] && next_tap[k] < 0)
            next_tap[k] = ghash_owner[s];
        for (int e = 0; e < 2; e++)
          if (trace_engine_start[s][e] && next_start[e] < 0)
            next_start[e] = start_owner[s];
        if ((trace_engine_start[s][0] || trace_engine_start[s][1]) && next_start[2] < 0)
          next_start[2] = start_owner[s];
        if (trace_ghash_live[s] && next_ghash < 0)
          next_ghash = ghash_owner[s];
      end
      for (int e = 0; e < 2; e++) begin
        live_of[c][3 * e] = trace_engine_live[c][e];
        owner_of[c][3 * e] = engine_block_owner[c][e];
        live_of[c][3 * e + 1] = trace_engine_busy[c][e];
        owner_of[c][3 * e + 1] = engine_block_owner[c][e];
        live_of[c][3 * e + 2] = 1'b1;
        owner_of[c][3 * e + 2] = trace_engine_live[c][e] ? engine_block_owner[c][e] : next_start[e];
      end
      live_of[c][6] = 1'b1;
      owner_of[c][6] = next_start[2];
      live_of[c][7] = trace_ghash_live[c];
      owner_of[c][7] = ghash_owner[c];
      live_of[c][8] = 1'b1;
      owner_of[c][8] = next_ghash;
      for (int copy = 0; copy < 4; copy++) begin
        live_of[c][9 + copy] = trace_fresh[c][copy];
        owner_of[c][9 + copy] = tag_owner[c];
      end
      for (int k = 1; k < 16; k++) begin
        live_of[c][RULE_TAP + k - 1] = next_tap[k] >= 0;
        owner_of[c][RULE_TAP + k - 1] = next_tap[k];
      end
    end
`endif
  endtask

  // Write and read the schedule, so that a netlist runs the RTL's windows
  task automatic write_schedule(input string path);
    int handle;
    handle = $fopen(path, "w");
    if (handle == 0) begin
      bench_error($sformatf("cannot write %s", path));
      return;
    end
    $fdisplay(handle, "window %0d %0d %0d %0d", window_first, window_last, golden_end, host_total);
    for (int word = 0; word < host_total; word++)
      $fdisplay(handle, "accept %0d %0d", word, golden_accept[word]);
    for (int beat = 0; beat < BEATS; beat++)
      $fdisplay(handle, "beat %0d %0d", beat, golden_beat[beat]);
    for (int c = window_first; c <= window_last; c++) begin
      string line;
      line = $sformatf("cycle %0d %0d", c, phase_of[c]);
      for (int rule = 0; rule < RULE_COUNT; rule++)
        line = {line, $sformatf(" %0d %0d", live_of[c][rule], owner_of[c][rule])};
      $fdisplay(handle, "%s", line);
    end
    for (int c = window_first; c <= window_last; c++)
      $fdisplay(handle, "dump %0d %s", c, dump_lines[c]);
    $fclose(handle);
  endtask

  task automatic read_schedule(input string path);
    int handle;
    int count;
    int index;
    int value;
    int live;
    int owner;
    int first;
    int last;
    int end_cycle;
    int total;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_error($sformatf("cannot read %s", path));
      $display("FAULTINJECT ABORTED");
      $finish;
    end
    count = $fscanf(handle, "window %d %d %d %d\n", first, last, end_cycle, total);
    if (count != 4 || total != host_total) begin
      bench_error($sformatf("%s does not begin with the window of this case", path));
      $display("FAULTINJECT ABORTED");
      $finish;
    end
    for (int word_index = 0; word_index < total; word_index++) begin
      count = $fscanf(handle, "accept %d %d\n", index, value);
      if (count != 2 || index != word_index)
        bench_error($sformatf("%s: bad accept line %0d", path, word_index));
      golden_accept[word_index] = value;
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      count = $fscanf(handle, "beat %d %d\n", index, value);
      if (count != 2 || index != beat)
        bench_error($sformatf("%s: bad beat line %0d", path, beat));
      golden_beat[beat] = value;
    end
    for (int c = first; c <= last; c++) begin
      count = $fscanf(handle, "cycle %d %d", index, value);
      if (count != 2 || index != c)
        bench_error($sformatf("%s: bad cycle line %0d", path, c));
      phase_of[c] = value;
      for (int rule = 0; rule < RULE_COUNT; rule++) begin
        count = $fscanf(handle, " %d %d", live, owner);
        if (count != 2)
          bench_error($sformatf("%s: short cycle line %0d", path, c));
        live_of[c][rule] = live != 0;
        owner_of[c][rule] = owner;
      end
      count = $fscanf(handle, "\n");
    end
    for (int c = first; c <= last; c++) begin
      count = $fscanf(handle, "dump %d %s\n", index, text);
      if (count != 2 || index != c || text.len() != SITE_COUNT)
        bench_error($sformatf("%s: bad dump line %0d", path, c));
      dump_lines[c] = text;
    end
    $fclose(handle);
    window_first = first;
    window_last = last;
    golden_end = end_cycle;
  endtask

  // Index the cycles of each phase
  task automatic index_phases();
    for (int phase = 0; phase <= PHASES; phase++) begin
      phase_first[phase] = -1;
      phase_last[phase] = -1;
    end
    for (int c = window_first; c <= window_last; c++) begin
      if (phase_first[phase_of[c]] < 0)
        phase_first[phase_of[c]] = c;
      phase_last[phase_of[c]] = c;
    end
    for (int phase = 1; phase <= PHASES; phase++) begin
      if (phase_first[phase] < 0)
        bench_error($sformatf("segment A has no %s phase in the golden run", phase_name(phase)));
      else
        $display("faultinject: phase %-10s cycles %0d to %0d", phase_name(phase), phase_first[phase], phase_last[phase]);
    end
  endtask

  // Pick a cycle of a phase
  function automatic int phase_cycle(input int phase);
    int cycle;
    for (int tries = 0; tries < 1000; tries++) begin
      cycle = phase_first[phase] + random_below(phase_last[phase] - phase_first[phase] + 1);
      if (phase_of[cycle] == phase)
        return cycle;
    end
    return phase_first[phase];
  endfunction

  // Flip one register bit in a cycle and sort the run
  task automatic inject_single(input int site, input int phase, input int cycle, inout int done);
    int sites [$];
    int register;
    int rule;
    int owner;
    bit live;
    int result;
    register = site_register[site];
    rule = site_rule[site];
    live = rule != RULE_FIGURE && live_of[cycle][rule];
    owner = rule != RULE_FIGURE ? owner_of[cycle][rule] : -1;
    if (live && owner < 0)
      bench_error($sformatf("%s[%0d] is live in cycle %0d but its work belongs to no segment",
                            register_name[register], site_bit[site], cycle));
    sites.push_back(site);
    run_once(1, cycle, sites, 0);
    result = outcome(live ? owner : -1);
    single_injected[register][phase]++;
    single_class[register][result]++;
    if (result == CLASS_DETECTED && zeroize_cycle >= cycle) begin
      latency_sum = latency_sum + zeroize_cycle - cycle;
      latency_count = latency_count + 1;
      if (zeroize_cycle - cycle > latency_worst)
        latency_worst = zeroize_cycle - cycle;
    end

    // Count bytes 0 to 15 of the key expansion hit in the cycle after the final round, where they are idle
    if ((rule == 1 || rule == 4) && !live && live_of[cycle][rule - 1]) begin
      waiting_injected++;
      if (result == CLASS_DETECTED)
        waiting_alarm++;
    end

    if (live && result == CLASS_DETECTED) begin
      single_detected[register][phase]++;
    end else if (!live && (result == CLASS_MASKED || result == CLASS_DETECTED)) begin
      single_idle[register][phase]++;
      if (result != CLASS_MASKED)
        single_idle_alarm[register][phase]++;
    end else begin
      single_escaped[register][phase]++;
      if (rule != RULE_FIGURE || escapes_listed < 400) begin
        string label;
        label = rule == RULE_FIGURE ? "FIGURE MISS" : "ESCAPE";
        $display("faultinject: %s %s[%0d] %s cycle %0d live %0d owner %0d: %s (%0d beats, STATUS %08h)",
                 label, register_name[register], site_bit[site], phase_name(phase), cycle, live, owner,
                 class_name(result), beats, status_read);
        if (rule == RULE_FIGURE)
          escapes_listed = escapes_listed + 1;
      end
    end
    done = done + 1;
  endtask

  // Flip every bit of every register once in each phase, and each target bit once more while it is live
  // Most cycles of a phase find the tag operands idle, since a copy is live only from its load to the verdict,
  // so without the live pick few of their bits would ever be flipped while they matter.
  task automatic single_campaign(input int phases_per_bit, input int site_step, input bit live_pick);
    int order [PHASES];
    int live_cycles [$];
    int rule;
    int done;
    done = 0;
    for (int site = 0; site < SITE_COUNT; site += site_step) begin
      rule = site_rule[site];

      // Shuffle the phases
      for (int phase = 0; phase < PHASES; phase++)
        order[phase] = phase + 1;
      for (int phase = PHASES - 1; phase > 0; phase--) begin
        int other;
        int swap;
        other = random_below(phase + 1);
        swap = order[phase];
        order[phase] = order[other];
        order[other] = swap;
      end
      for (int pick = 0; pick < phases_per_bit; pick++)
        inject_single(site, order[pick], phase_cycle(order[pick]), done);

      // Pick a cycle of the window in which the bit is live
      if (live_pick && register_target[site_register[site]]) begin
        live_cycles.delete();
        for (int c = window_first; c <= window_last; c++)
          if (live_of[c][rule])
            live_cycles.push_back(c);
        if (live_cycles.size() == 0)
          bench_error($sformatf("%s[%0d] is live in no cycle of the window", register_name[site_register[site]],
                                site_bit[site]));
        else
          inject_single(site, PHASE_LIVE, live_cycles[random_below(live_cycles.size())], done);
      end
      if (site % 256 >= 256 - site_step) begin
        $display("faultinject: %0d of %0d register bits, %0d single-bit runs", site + 1, SITE_COUNT, done);
        $fflush();
      end
    end
  endtask

  // Flip two or three bits of one register at once
  task automatic multi_campaign(input int count);
    int sites [$];
    int register;
    int width;
    int bits;
    int cycle;
    int result;
    for (int run = 0; run < count; run++) begin
      do
        register = random_below(REGISTER_COUNT);
      while (!register_target[register] || register_width[register] < 3);
      width = register_width[register];
      bits = 2 + run % 2;
      sites.delete();
      while (sites.size() < bits) begin
        int site;
        bit taken;
        site = register_first[register] + random_below(width);
        taken = 1'b0;
        foreach (sites[i])
          if (sites[i] == site)
            taken = 1'b1;
        if (!taken)
          sites.push_back(site);
      end
      cycle = phase_cycle(1 + random_below(PHASES));
      run_once(1, cycle, sites, 0);
      result = outcome(-1);
      multi_class[register][result]++;
      if (result == CLASS_WRONG || result == CLASS_STALL)
        $display("faultinject: FIGURE MULTI %s, %0d bits at cycle %0d: %s", register_name[register], bits, cycle,
                 class_name(result));
      if (run % 100 == 99) begin
        $display("faultinject: %0d of %0d multi-bit runs", run + 1, count);
        $fflush();
      end
    end
  endtask

  // Hold a net at a value for one to four cycles
  task automatic logic_campaign(input int count);
    int sites [$];
    int site;
    int cycle;
    int hold;
    int result;
    for (int run = 0; run < count; run++) begin
      site = random_below(LOGIC_COUNT);
      hold = 1 + random_below(4);
      logic_value = random_below(2) == 1;
      cycle = phase_cycle(1 + random_below(PHASES));
      sites.delete();
      sites.push_back(site);
      run_once(2, cycle, sites, hold);
      result = outcome(-1);
      logic_class[logic_group[site]][result]++;
      logic_injected[logic_group[site]]++;
      if (result == CLASS_WRONG || result == CLASS_STALL)
        $display("faultinject: FIGURE LOGIC %s stuck at %0d for %0d cycles from cycle %0d: %s", logic_name[site],
                 logic_value, hold, cycle, class_name(result));
      if (run % 100 == 99) begin
        $display("faultinject: %0d of %0d logic runs", run + 1, count);
        $fflush();
      end
    end
  endtask

  // Print the tables that run.sh reads
  task automatic report();
    int total [5];
    for (int i = 0; i < 5; i++)
      total[i] = 0;
    $display("faultinject: single-bit upsets by register: injected, detected, idle (no alarm needed), escapes");
    for (int register = 0; register < REGISTER_COUNT; register++) begin
      int sum [4];
      string phases;
      for (int i = 0; i < 4; i++)
        sum[i] = 0;
      phases = "";
      for (int phase = 1; phase <= PHASE_LIVE; phase++) begin
        sum[0] += single_injected[register][phase];
        sum[1] += single_detected[register][phase];
        sum[2] += single_idle[register][phase];
        sum[3] += single_escaped[register][phase];
        phases = {phases, $sformatf(" %0d/%0d/%0d/%0d", single_injected[register][phase],
                                    single_detected[register][phase], single_idle[register][phase],
                                    single_escaped[register][phase])};
      end
      $display("FI_REGISTER %s|%s|%0d|%0d|%0d|%0d|%0d|%0d|%s", register_name[register],
               register_target[register] ? "target" : "figure", register_width[register], sum[0], sum[1], sum[2],
               sum[3], single_idle_alarm[register][1] + single_idle_alarm[register][2]
                       + single_idle_alarm[register][3] + single_idle_alarm[register][4]
                       + single_idle_alarm[register][5], phases);
      if (register_target[register]) begin
        total[0] += sum[0];
        total[1] += sum[1];
        total[2] += sum[2];
        total[3] += sum[3];
      end
    end
    for (int register = 0; register < REGISTER_COUNT; register++) begin
      string line;
      line = "";
      for (int kind = 0; kind < CLASS_COUNT; kind++)
        line = {line, $sformatf("|%0d", single_class[register][kind])};
      $display("FI_CLASS %s%s", register_name[register], line);
    end
    for (int phase = 1; phase <= PHASE_LIVE; phase++) begin
      int sum [4];
      for (int i = 0; i < 4; i++)
        sum[i] = 0;
      for (int register = 0; register < REGISTER_COUNT; register++) begin
        if (!register_target[register])
          continue;
        sum[0] += single_injected[register][phase];
        sum[1] += single_detected[register][phase];
        sum[2] += single_idle[register][phase];
        sum[3] += single_escaped[register][phase];
      end
      $display("FI_PHASE %s|%0d|%0d|%0d|%0d", phase_name(phase), sum[0], sum[1], sum[2], sum[3]);
    end
    for (int register = 0; register < REGISTER_COUNT; register++) begin
      string line;
      int sum;
      sum = 0;
      line = "";
      for (int kind = 0; kind < CLASS_COUNT; kind++) begin
        line = {line, $sformatf("|%0d", multi_class[register][kind])};
        sum += multi_class[register][kind];
      end
      if (sum > 0)
        $display("FI_MULTI %s%s", register_name[register], line);
    end
    for (int group = 0; group < LOGIC_GROUP_COUNT; group++) begin
      string line;
      line = "";
      for (int kind = 0; kind < CLASS_COUNT; kind++)
        line = {line, $sformatf("|%0d", logic_class[group][kind])};
      if (logic_injected[group] > 0)
        $display("FI_LOGIC %s%s", logic_group_name[group], line);
    end
    if (latency_count > 0)
      $display("faultinject: alarm latency from the flip to zeroize_req, mean %0.2f cycles, worst %0d cycles",
               real'(latency_sum) / real'(latency_count), latency_worst);
    $display("faultinject: %0d upsets of key expansion bytes 0 to 15 fell in an engine's waiting cycle after its final round and count as idle, %0d of them with an alarm",
             waiting_injected, waiting_alarm);
    $display("FI_TOTAL %0d|%0d|%0d|%0d", total[0], total[1], total[2], total[3]);
  endtask

  // Load the case, run the golden run, then the campaigns
  initial begin
    string schedule_in;
    string schedule_out;
    int phases_per_bit;
    int multi_runs;
    int logic_runs;
    int site_step;
    int live_pick;
    int start_time;
    int sites [$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%s", mode));
    phases_per_bit = PHASES;
    multi_runs = 400;
    logic_runs = 400;
    site_step = 1;
    live_pick = 1;
    void'($value$plusargs("phases=%d", phases_per_bit));
    void'($value$plusargs("live=%d", live_pick));
    void'($value$plusargs("site_step=%d", site_step));
    void'($value$plusargs("multi=%d", multi_runs));
    void'($value$plusargs("logic=%d", logic_runs));
    schedule_in = "";
    schedule_out = "";
    void'($value$plusargs("schedule_in=%s", schedule_in));
    void'($value$plusargs("schedule_out=%s", schedule_out));
    random_state = 32'h9E37_79B9 ^ 32'(seed * 747796405);
    if (random_state == '0)
      random_state = 32'h1;
    load_sites();
    $display("faultinject: seed %0d, %0d register bits, %0d logic sites", seed, SITE_COUNT, LOGIC_COUNT);

    // Read the small case
    $readmemh("tests/cases/small.key.hex", key_memory);
    $readmemh("tests/cases/small.stream.hex", stream_memory);
    $readmemh("tests/cases/small.segments.hex", segment_memory);
    $readmemh("tests/cases/small.frames.hex", beat_memory);
    fuse_key = key_memory[0];
    host_total = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int first;
      int words;
      first = int'(segment_memory[segment][127:96]);
      words = int'(segment_memory[segment][95:64]);
      if (words != 32 || segment_memory[segment][31:0] != 1) begin
        $display("faultinject: BENCH ERROR tests/cases/small does not hold three passing one-frame segments");
        $display("FAULTINJECT ABORTED");
        $finish;
      end
      for (int word = 0; word < words; word++)
        host_words[host_total + word] = stream_memory[first + word];
      host_total = host_total + words;
    end

    // Golden run
    start_time = $time;
`ifdef FAULTINJECT_RTL
    tracing = 1'b1;
`endif
    golden_end = CYCLE_LIMIT - 310;
    run_once(0, 0, sites, 0);
`ifdef FAULTINJECT_RTL
    tracing = 1'b0;
`endif
    if (beats != BEATS || wrong_beats != 0 || zeroize_cycle >= 0 || status_read[ALARM] || status_read[ROLLBACK]) begin
      $display("faultinject: BENCH ERROR the golden run offered %0d beats, %0d wrong, STATUS %08h", beats,
               wrong_beats, status_read);
      $display("FAULTINJECT ABORTED");
      $finish;
    end
    for (int word = 0; word < host_total; word++)
      golden_accept[word] = accept_cycle[word];
    for (int beat = 0; beat < BEATS; beat++)
      golden_beat[beat] = beat_cycle[beat];
    $display("faultinject: golden run: %0d words, %0d beats, last beat in cycle %0d, STATUS %08h", host_total, beats,
             beat_cycle[BEATS - 1], status_read);

    // Take the windows from this run on RTL, or from the RTL's schedule
    if (schedule_in == "") begin
`ifndef FAULTINJECT_RTL
      $display("faultinject: BENCH ERROR a bench without the RTL trace needs +schedule_in");
      $display("FAULTINJECT ABORTED");
      $finish;
`endif
      golden_end = beat_cycle[BEATS - 1] + 20;
      derive_schedule();
    end else begin
      read_schedule(schedule_in);
      for (int word = 0; word < host_total; word++)
        if (accept_cycle[word] != golden_accept[word])
          bench_error($sformatf("golden run took word %0d in cycle %0d, the schedule in %0d", word,
                                accept_cycle[word], golden_accept[word]));
      for (int beat = 0; beat < BEATS; beat++)
        if (beat_cycle[beat] != golden_beat[beat])
          bench_error($sformatf("golden run offered beat %0d in cycle %0d, the schedule in %0d", beat,
                                beat_cycle[beat], golden_beat[beat]));
    end
    $display("faultinject: window of segment A: cycles %0d to %0d", window_first, window_last);
    index_phases();

    // Record the register sites over the window and compare them with the schedule's
    begin
      string expected [CYCLE_LIMIT];
      int mismatches;
      for (int c = window_first; c <= window_last; c++)
        expected[c] = dump_lines[c];
      dumping = 1'b1;
      run_once(0, 0, sites, 0);
      dumping = 1'b0;
      mismatches = 0;
      if (schedule_in != "") begin
        for (int c = window_first; c <= window_last; c++)
          for (int site = 0; site < SITE_COUNT; site++)
            if (dump_lines[c][site] != expected[c][site]) begin
              mismatches++;
              if (mismatches <= 10)
                $display("faultinject: BENCH ERROR %s[%0d] reads %s in cycle %0d, the RTL %s",
                         register_name[site_register[site]], site_bit[site], dump_lines[c].substr(site, site),
                         c, expected[c].substr(site, site));
            end
        if (mismatches > 0)
          bench_error($sformatf("%0d register bit values differ from the RTL's over the window", mismatches));
        else
          $display("faultinject: every register bit matches the RTL in each cycle of the window");
      end
    end
    if (schedule_out != "")
      write_schedule(schedule_out);
    if (bench_errors > 0) begin
      $display("FAULTINJECT ABORTED");
      $finish;
    end
    $display("faultinject: golden runs took %0d ns of simulated time", ($time - start_time));

    // Campaigns
    if (mode == "campaign") begin
      $display("faultinject: single-bit upsets in every %0d register bit, %0d phases each%s", site_step, phases_per_bit,
               live_pick != 0 ? ", and once more in a live cycle for a target" : "");
      single_campaign(phases_per_bit, site_step, live_pick != 0);
      $display("faultinject: %0d multi-bit runs", multi_runs);
      multi_campaign(multi_runs);
      $display("faultinject: %0d logic runs", logic_runs);
      logic_campaign(logic_runs);
      report();
    end
    if (bench_errors > 0)
      $display("FAULTINJECT ABORTED");
    else
      $display("FAULTINJECT DONE");
    $finish;
  end

endmodule
