// Brume-CFG testbench

`timescale 1ns/1ps

// Shared with the watchers bound to the SRAM macros and reset synchronizers
package brume_tb_pins;
  bit enabled = 1'b0;
  bit test_mode = 1'b0;
  int memories = 0;
  int memory_reads = 0;
  int synchronizers = 0;
  int reset_faults = 0;
  string events [$];
endpackage

module brume_tb;

  // Specification limits
  localparam int VERDICT_LIMIT = 22;
  localparam real PORT_BITS_LIMIT = 15.84;
  localparam logic [31:0] ID_VALUE = 32'h4252_4D43;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_VERIFIED = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h010;
  localparam logic [11:0] ADDRESS_SEGMENTS = 12'h014;
  localparam logic [31:0] CONTROL_ROLLBACK = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR_COUNTS = 32'h2;

  // STATUS fields
  localparam logic [31:0] KEY_LOADED = 32'h001;
  localparam logic [31:0] H_READY = 32'h002;
  localparam logic [31:0] PORT_OPEN = 32'h004;
  localparam logic [31:0] TAG_FAIL = 32'h008;
  localparam logic [31:0] HEADER_ERROR = 32'h010;
  localparam logic [31:0] ROLLBACK = 32'h020;
  localparam logic [31:0] ZEROIZE = 32'h040;
  localparam logic [31:0] ALARM = 32'h080;
  localparam logic [31:0] SCAN_LOCK = 32'h100;
  localparam logic [31:0] SW_ROLLBACK = 32'h200;
  localparam logic [31:0] FLAG_BITS = 32'h3FF;
  localparam logic [31:0] SLOT_BITS = 32'h0FFF_0000;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;
  localparam logic [31:0] READY_STATE = KEY_LOADED | H_READY | PORT_OPEN;

  // Case storage
  localparam int STREAM_DEPTH = 16384;
  localparam int BEAT_DEPTH = 4096;
  localparam int SEGMENT_DEPTH = 64;

  // Segment states seen by the host
  localparam int UNSENT = 0;
  localparam int ACCEPTED = 1;
  localparam int WRITTEN = 2;

  // Frame-write ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // Fuse protocol phases
  localparam int FUSE_IDLE = 0;
  localparam int FUSE_SENSE = 1;
  localparam int FUSE_GAP = 2;
  localparam int FUSE_SHIFT = 3;
  localparam int FUSE_DONE = 4;

  // Reset sets
  localparam int RESET_CFG = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_AHB = 4;

  // Ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic hresetn = 1'b0;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  wire cfg_ready;
  wire fw_valid;
  logic fw_ready = 1'b0;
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
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Drive hready from the slave unless a test holds it
  logic hready_forced = 1'b0;
  logic hready_value = 1'b1;
  logic [255:0] fuse_key = '0;

  // Input requests of the class tasks
  logic core_rst_n_request = 1'b1;
  logic cfg_rst_n_request = 1'b1;
  logic hresetn_request = 1'b1;
  logic test_mode_request = 1'b0;
  logic hsel_request = 1'b0;
  logic [11:0] haddr_request = '0;
  logic [1:0] htrans_request = 2'b00;
  logic hwrite_request = 1'b0;
  logic [2:0] hsize_request = 3'b010;
  logic [31:0] hwdata_request = '0;
  logic hready_forced_request = 1'b0;
  logic hready_value_request = 1'b1;

  // Random numbers
  logic [31:0] random_state = 32'h1234_5679;

  // Errors and progress
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  int error_limit = 12;
  bit finished = 1'b0;
  bit checks_enabled = 1'b0;

  // Clocks
  realtime period_ns = 8.333;
  realtime core_period = 8.333;
  realtime cfg_period = 16.666;
  realtime hclk_period = 10.0;
  realtime core_phase = 1.0;
  realtime cfg_phase = 3.0;
  realtime hclk_phase = 2.0;
  realtime core_edge = 0.0;
  realtime cfg_edge = 0.0;
  realtime hclk_edge = 0.0;
  bit clocks_enabled = 1'b0;

  // Case files
  logic [31:0] stream_memory [0:STREAM_DEPTH-1];
  logic [159:0] beat_memory [0:BEAT_DEPTH-1];
  logic [127:0] segment_memory [0:SEGMENT_DEPTH-1];
  logic [255:0] key_memory [0:0];
  int segment_total = 0;
  int beat_total = 0;
  int segment_start [SEGMENT_DEPTH];
  int segment_words [SEGMENT_DEPTH];
  int segment_frames [SEGMENT_DEPTH];
  int segment_outcome [SEGMENT_DEPTH];
  int segment_first_beat [SEGMENT_DEPTH];

  // Segment progress
  int segment_state [SEGMENT_DEPTH];
  bit segment_may [SEGMENT_DEPTH];
  realtime segment_accept_time [SEGMENT_DEPTH];
  int segment_verdict [SEGMENT_DEPTH];
  int expect_queue [$];
  int receive_beat = 0;

  // Configuration-port host
  bit host_enable = 1'b0;
  int host_list [$];
  int host_valid_percent = 100;
  bit host_wait_written = 1'b0;
  bit host_idle_offer = 1'b0;
  int host_segment = -1;
  int host_word = 0;
  int override_segment = -1;
  logic [31:0] override_header [0:3];
  logic host_valid_next = 1'b0;
  logic [31:0] host_data_next = '0;
  longint words_accepted = 0;
  realtime first_accept_time = -1.0;
  realtime last_accept_time = 0.0;
  bit zeroize_allowed = 1'b0;
  int failing_segment = -1;
  bit strict_cfg_reset = 1'b1;
  bit host_verbose = 1'b1;

  // Configuration-port checks
  bit previous_test_mode_cfg = 1'b0;
  bit previous_scan_lock_cfg = 1'b0;
  realtime test_mode_time = 0.0;
  realtime zeroize_time = 0.0;

  // Frame-write ready
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_stall = 0;

  // Frame-write receiver and core-side checks
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [31:0] previous_address = '0;
  logic [127:0] previous_data = '0;
  bit previous_last = 1'b0;
  bit previous_zeroize = 1'b0;
  bit previous_core_reset = 1'b0;
  bit previous_test_mode_core = 1'b0;
  bit scan_lock_model = 1'b0;
  bit zeroize_seen = 1'b0;
  int zeroize_beats = 0;
  int zeroize_verdict = -1;
  int fuse_phase = FUSE_IDLE;
  int fuse_count = 0;
  int fuse_reads = 0;
  realtime fuse_done_time = 0.0;
  longint beats_received = 0;
  longint segments_written = 0;
  realtime frame_times [$];
  realtime last_valid_time = 0.0;
  bit verdict_check = 1'b0;
  int verdict_worst = -1;
  int verdicts_measured = 0;
  bit steady_segment = 1'b0;

  // Segment boundaries
  bit boundary_armed = 1'b0;
  int boundary_segment = -1;
  realtime boundary_time = 0.0;
  int boundaries_checked = 0;

  // Resets
  realtime reset_time = 0.0;

  // Scan inputs
  bit scan_toggle = 1'b0;

  // One-edge test-mode pulses
  logic test_pulse_request = 1'b0;
  bit pulse_watch = 1'b0;
  string pulse_phase = "";
  realtime pulse_rise_time = 0.0;
  int pulse_edges = 0;
  int pulse_idle_edges = 0;
  int pulse_ready_edges = 0;
  int pulse_taken = 0;

  // Frame-write pins while no beat is offered
  longint core_cycle = 0;
  longint idle_cycles = 0;
  longint idle_faults = 0;

  // Reports of the bound watchers
  int watch_reports = 0;

  // Watchdog
  realtime watchdog_ns = 1.0e6;
  bit watchdog_armed = 1'b0;

  assign hready = hready_forced ? hready_value : hreadyout;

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
    .fw_ready(fw_ready),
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
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  brume_tb_fuse_bank fuse_bank (
    .clock(core_clk),
    .sense(fuse_sense),
    .shift(fuse_shift),
    .key(fuse_key),
    .data(fuse_data)
  );

  // Bench tasks, kept in a class because Verilator copies every module task
  // into each call and the C++ build would then take hours
  class Bench;

    // Step the xorshift generator
    static function automatic logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function automatic int random_below(int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    // Report progress, errors and the verdict
    static function automatic void note(string message);
      if (!finished)
        $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
    endfunction

    static function automatic void fail(string message);
      if (finished)
        return;
      error_count = error_count + 1;
      $display("[%0.1f ns] %s: ERROR %s", $realtime, test_name, message);
      if (error_count == error_limit) begin
        $display("[%0.1f ns] %s: stopped after %0d errors", $realtime, test_name, error_count);
        $display("BENCH FAIL");
        finished = 1'b1;
        $finish;
      end
    endfunction

    static function automatic void finish_run();
      if (finished)
        return;
      note($sformatf("%0d segment boundaries checked for a gap", boundaries_checked));
      watch_summary();
      if (finished)
        return;
      if (error_count == 0) begin
        note("all checks passed");
        $display("BENCH PASS");
      end else begin
        note($sformatf("%0d errors", error_count));
        $display("BENCH FAIL");
      end
      finished = 1'b1;
      $finish;
    endfunction

    // Report the pin watchers at the end of a run
    static function automatic void watch_summary();
      note($sformatf("%0d core cycles checked with fw_valid 0 outside test mode, %0d with fw_addr, fw_data or fw_last not 0",
                     idle_cycles, idle_faults));
      if (idle_faults > 0)
        fail($sformatf("fw_addr, fw_data or fw_last not 0 with fw_valid 0 in %0d core cycles", idle_faults));
`ifdef BRUME_TB_PINS
      note($sformatf("%0d SRAM macros watched, %0d reads in test mode", brume_tb_pins::memories,
                     brume_tb_pins::memory_reads));
      if (brume_tb_pins::memories != 12)
        fail($sformatf("%0d SRAM macros watched, the design has 12", brume_tb_pins::memories));
      if (brume_tb_pins::memory_reads > 0)
        fail($sformatf("%0d SRAM reads in test mode", brume_tb_pins::memory_reads));

      // Flattened netlists keep no synchronizer instance to bind to
      if (brume_tb_pins::synchronizers == 0)
        note("no reset synchronizer instance in this design, so the test-mode reset bypass is not checked");
      else
        note($sformatf("%0d reset synchronizer outputs watched, %0d differ from their port in test mode",
                       brume_tb_pins::synchronizers, brume_tb_pins::reset_faults));
      if (brume_tb_pins::reset_faults > 0)
        fail($sformatf("%0d reset synchronizer outputs differ from their port in test mode",
                       brume_tb_pins::reset_faults));
`else
      note("SRAM and reset synchronizer pins are watched only in builds with BRUME_TB_PINS");
`endif
    endfunction

    // Round a time to the 1 ps precision
    static function automatic realtime round_ps(realtime value);
      return $floor(value * 1000.0 + 0.5) / 1000.0;
    endfunction

    static function automatic bit near_edge(realtime last, realtime period);
      realtime offset;
      realtime fall;
      offset = $realtime - last;
      fall = round_ps(round_ps(period) / 2.0);
      return offset < 0.03 || (offset < period && period - offset < 0.03)
             || (offset > fall - 0.03 && offset < fall + 0.03);
    endfunction

    // Move an asynchronous reset edge off every clock edge
    static task automatic wait_clear_of_edges();
      while (near_edge(core_edge, core_period) || near_edge(cfg_edge, cfg_period)
             || near_edge(hclk_edge, hclk_period))
        #0.05;
    endtask

    // Derive the minimum reset length
    static function automatic realtime slow_period();
      return (core_period > cfg_period) ? core_period : cfg_period;
    endfunction

    static function automatic realtime minimum_reset();
      return 8.0 * slow_period();
    endfunction

    // Count core_clk edges after start up to and including stop
    static function automatic int core_cycles_between(realtime start, realtime stop);
      return int'($ceil((stop - start) / core_period - 1.0e-6));
    endfunction

    // Stop when a case file is missing
    static task automatic require_file(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $display("[%0.1f ns] %s: ERROR cannot read %s", $realtime, test_name, path);
        $display("BENCH FAIL");
        finished = 1'b1;
        $finish;
        wait (!finished);
      end
      $fclose(handle);
    endtask

    // Size a legal segment in words
    static function automatic int expected_words(int frames);
      return 4 * (2 + (frames + 3) / 4 + 4 * frames + 1);
    endfunction

    // Load a case and index its segments and beats
    static task automatic load_case(input string name);
      string base;
      int beat;
      bit passing;
      base = {"tests/cases/", name};

      // Clear the previous case
      for (int i = 0; i < STREAM_DEPTH; i++)
        stream_memory[i] = '0;
      for (int i = 0; i < BEAT_DEPTH; i++)
        beat_memory[i] = '0;
      for (int i = 0; i < SEGMENT_DEPTH; i++)
        segment_memory[i] = '0;

      // Read the four files
      require_file({base, ".key.hex"});
      require_file({base, ".stream.hex"});
      require_file({base, ".segments.hex"});
      require_file({base, ".frames.hex"});
      $readmemh({base, ".key.hex"}, key_memory);
      $readmemh({base, ".stream.hex"}, stream_memory);
      $readmemh({base, ".segments.hex"}, segment_memory);
      $readmemh({base, ".frames.hex"}, beat_memory);
      fuse_key = key_memory[0];

      // Index the segments and their expected beats
      segment_total = 0;
      beat = 0;
      passing = 1'b1;
      for (int s = 0; s < SEGMENT_DEPTH; s++) begin
        segment_start[s] = int'(segment_memory[s][127:96]);
        segment_words[s] = int'(segment_memory[s][95:64]);
        segment_frames[s] = int'(segment_memory[s][63:32]);
        segment_outcome[s] = int'(segment_memory[s][31:0]);
        segment_first_beat[s] = -1;
        segment_state[s] = UNSENT;
        segment_may[s] = 1'b0;
        segment_verdict[s] = -1;
        segment_accept_time[s] = 0.0;
        if (segment_words[s] != 0) begin
          segment_total = s + 1;
          if (segment_outcome[s] != 1)
            passing = 1'b0;
          if (passing) begin
            segment_first_beat[s] = beat;
            beat = beat + 4 * segment_frames[s];
          end
          if (segment_outcome[s] != 2 && segment_words[s] != expected_words(segment_frames[s]))
            fail($sformatf("case %s segment %0d: %0d words for %0d frames", name, s,
                           segment_words[s], segment_frames[s]));
        end
      end
      beat_total = beat;

      // Check that the beat file holds exactly the passing prefix
      if (segment_total == 0)
        fail($sformatf("case %s has no segments", name));
      if (beat > 0 && beat_memory[beat - 1] == '0)
        fail($sformatf("case %s: frames file is shorter than its passing segments", name));
      if (beat < BEAT_DEPTH && beat_memory[beat] != '0)
        fail($sformatf("case %s: frames file is longer than its passing segments", name));
      expect_queue.delete();
      receive_beat = 0;
      host_segment = -1;
      note($sformatf("case %s: %0d segments, %0d expected beats", name, segment_total, beat_total));
    endtask

    // Return the word that the host sends, with an optional replaced block 0
    static function automatic logic [31:0] host_word_value(int segment, int word);
      if (segment == override_segment && word < 4)
        return override_header[word];
      return stream_memory[segment_start[segment] + word];
    endfunction

    static function automatic bit header_illegal(int segment);
      logic [31:0] first;
      first = host_word_value(segment, 0);
      return first[15:0] == 16'd0 || first[15:0] > 16'd128 || first[31:16] != 16'd0
             || host_word_value(segment, 1) != '0 || host_word_value(segment, 2) != '0
             || host_word_value(segment, 3) != '0;
    endfunction

    static function automatic int segment_expected(int segment);
      if (header_illegal(segment))
        return 2;
      return segment_outcome[segment];
    endfunction

    // Pick the first listed segment not yet taken
    static function automatic void host_pick();
      host_segment = -1;
      if (host_wait_written && expect_queue.size() != 0)
        return;
      foreach (host_list[i]) begin
        if (segment_state[host_list[i]] == UNSENT) begin
          host_segment = host_list[i];
          host_word = 0;
          return;
        end
      end
    endfunction

    // Plan the word offered in the next cycle
    static function automatic void host_plan();
      if (host_segment < 0 && host_enable)
        host_pick();
      if (host_enable && host_segment >= 0 && (host_valid_percent >= 100 || random_below(100) < host_valid_percent)) begin
        host_valid_next = 1'b1;
        host_data_next = host_word_value(host_segment, host_word);
      end else if (host_enable && host_segment < 0 && host_idle_offer) begin
        host_valid_next = 1'b1;
        host_data_next = stream_memory[0];
      end else begin
        host_valid_next = 1'b0;
        host_data_next = random_word();
      end
    endfunction

    // Restart with a header after a reset
    static function automatic void host_abort();
      host_segment = -1;
      host_plan();
    endfunction

    // Account for a taken word
    static function automatic void host_accept(logic [31:0] word);
      int segment;
      if (host_segment < 0) begin
        words_accepted = words_accepted + 1;
        if (!host_idle_offer)
          fail("a word was taken outside any segment");
        return;
      end
      segment = host_segment;
      if (word !== host_word_value(segment, host_word))
        fail($sformatf("taken word %08h is not the offered word %08h", word,
                       host_word_value(segment, host_word)));
      if (fuse_phase != FUSE_DONE)
        fail("a word was taken before the key was read");
      words_accepted = words_accepted + 1;
      if (first_accept_time < 0.0)
        first_accept_time = $realtime;
      last_accept_time = $realtime;

      // Expect the rollback once an illegal block 0 is in
      if (host_word == 3 && header_illegal(segment)) begin
        zeroize_allowed = 1'b1;
        note($sformatf("illegal header block 0 of segment %0d taken", segment));
      end
      host_word = host_word + 1;

      // Close the segment
      if (host_word == segment_words[segment]) begin
        segment_state[segment] = ACCEPTED;
        segment_accept_time[segment] = $realtime;
        segment_verdict[segment] = -1;
        if (host_verbose)
          note($sformatf("segment %0d (N = %0d) taken", segment, segment_frames[segment]));
        case (segment_expected(segment))
          1: begin
            segment_may[segment] = 1'b0;
            if (segment_first_beat[segment] >= 0)
              expect_queue.push_back(segment);
          end
          0: begin
            zeroize_allowed = 1'b1;
            failing_segment = segment;
          end
          default: ;
        endcase
        host_segment = -1;
      end
    endfunction

    static function automatic bit beat_matches(int segment, int beat, logic [31:0] address, logic [127:0] data);
      logic [159:0] expected;
      expected = beat_memory[segment_first_beat[segment] + beat];
      return expected[159:128] == address && expected[127:0] == data;
    endfunction

    // Find the segment that a beat at a segment boundary belongs to
    static function automatic int head_segment(logic [31:0] address, logic [127:0] data);
      int segment;
      while (expect_queue.size() != 0) begin
        segment = expect_queue[0];
        if (receive_beat == 0 && segment_may[segment] && !beat_matches(segment, 0, address, data)) begin
          note($sformatf("segment %0d was aborted by the reset", segment));
          segment_state[segment] = UNSENT;
          void'(expect_queue.pop_front());
        end else begin
          return segment;
        end
      end
      return -1;
    endfunction

    // Check a taken beat against the scoreboard
    static function automatic void receive(logic [31:0] address, logic [127:0] data, logic last);
      int segment;
      logic [159:0] expected;
      beats_received = beats_received + 1;
      if (last) begin
        frame_times.push_back($realtime);
      end
      segment = head_segment(address, data);
      if (segment < 0) begin
        fail($sformatf("unexpected beat: address %08h data %032h last %0b", address, data, last));
        return;
      end
      expected = beat_memory[segment_first_beat[segment] + receive_beat];
      if (address !== expected[159:128] || data !== expected[127:0] || last !== (receive_beat % 4 == 3))
        fail($sformatf("segment %0d beat %0d: got %08h %032h last %0b, expected %08h %032h last %0b",
                       segment, receive_beat, address, data, last, expected[159:128], expected[127:0],
                       receive_beat % 4 == 3));
      receive_beat = receive_beat + 1;
      if (receive_beat == 4 * segment_frames[segment]) begin
        segment_state[segment] = WRITTEN;
        void'(expect_queue.pop_front());
        receive_beat = 0;
        segments_written = segments_written + 1;
        boundary_armed = 1'b1;
        boundary_time = $realtime;
        boundary_segment = expect_queue.size() != 0 ? expect_queue[0] : -1;
        if (host_verbose)
          note($sformatf("segment %0d written, %0d frames", segment, segment_frames[segment]));
      end
    endfunction

    // Measure the verdict at the first beat of a segment
    static function automatic void valid_rose(logic [31:0] address, logic [127:0] data);
      int segment;
      int cycles;
      if (receive_beat != 0)
        return;
      segment = head_segment(address, data);
      if (segment < 0 || segment_verdict[segment] >= 0)
        return;
      if (!beat_matches(segment, 0, address, data))
        return;
      cycles = core_cycles_between(segment_accept_time[segment], $realtime - core_period);
      segment_verdict[segment] = cycles;
      if (verdict_check) begin
        verdicts_measured = verdicts_measured + 1;
        if (cycles > verdict_worst)
          verdict_worst = cycles;
        if (cycles > VERDICT_LIMIT)
          fail($sformatf("segment %0d verdict took %0d cycles", segment, cycles));
        if (host_verbose)
          note($sformatf("segment %0d verdict in %0d cycles", segment, cycles));
      end
    endfunction

    // Check that a verified segment follows the last beat of the one before
    static function automatic void boundary_check(bit valid);
      int segment;
      int cycles;
      segment = boundary_segment;
      if (segment < 0 || segment_may[segment] || segment_state[segment] != ACCEPTED)
        return;
      if (expect_queue.size() == 0 || expect_queue[0] != segment || receive_beat != 0)
        return;
      cycles = core_cycles_between(segment_accept_time[segment], boundary_time);
      if (cycles < VERDICT_LIMIT)
        return;
      boundaries_checked = boundaries_checked + 1;
      if (!valid)
        fail($sformatf("segment %0d not offered in the cycle after the last beat before it, %0d cycles after its tag",
                       segment, cycles));
    endfunction

    // Follow the sense and shift sequence
    static function automatic void fuse_check(bit sense, bit shift);
      if (sense && shift)
        fail("fuse_sense and fuse_shift are both high");
      case (fuse_phase)
        FUSE_IDLE: begin
          if (sense) begin
            fuse_phase = FUSE_SENSE;
            fuse_count = 1;
          end else if (shift) begin
            fail("fuse_shift rose before fuse_sense");
          end
        end
        FUSE_SENSE: begin
          if (sense) begin
            fuse_count = fuse_count + 1;
          end else begin
            if (fuse_count != 4)
              fail($sformatf("fuse_sense was high for %0d cycles", fuse_count));
            fuse_phase = shift ? FUSE_SHIFT : FUSE_GAP;
            fuse_count = shift ? 1 : 0;
          end
        end
        FUSE_GAP: begin
          if (sense)
            fail("fuse_sense rose twice");
          if (shift) begin
            fuse_phase = FUSE_SHIFT;
            fuse_count = 1;
          end
        end
        FUSE_SHIFT: begin
          if (sense)
            fail("fuse_sense rose during the shift");
          if (shift) begin
            fuse_count = fuse_count + 1;
          end else begin
            if (fuse_count != 256)
              fail($sformatf("fuse_shift was high for %0d cycles", fuse_count));
            fuse_phase = FUSE_DONE;
            fuse_reads = fuse_reads + 1;
            fuse_done_time = $realtime;
            note($sformatf("key read over the fuse interface (read %0d)", fuse_reads));
          end
        end
        default: begin
          if (sense || shift)
            fail("the fuse bank was read twice after one core_rst_n");
        end
      endcase
    endfunction

    // AHB master
    static task automatic ahb_idle();
      hsel_request = 1'b0;
      htrans_request = 2'b00;
      hwrite_request = 1'b0;
      haddr_request = '0;
    endtask

    static task automatic ahb_address(input logic [11:0] address, input logic write);
      hsel_request = 1'b1;
      haddr_request = address;
      htrans_request = 2'b10;
      hwrite_request = write;
      hsize_request = 3'b010;
    endtask

    // Read or write one register, driving between rising edges
    static task automatic read_register(input logic [11:0] address, output logic [31:0] value);
      @(posedge hclk);
      ahb_address(address, 1'b0);
      @(posedge hclk);
      ahb_idle();
      @(posedge hclk);
      value = hrdata;
    endtask

    static task automatic write_register(input logic [11:0] address, input logic [31:0] value);
      @(posedge hclk);
      ahb_address(address, 1'b1);
      @(posedge hclk);
      ahb_idle();
      hwdata_request = value;
      @(posedge hclk);
      hwdata_request = random_word();
    endtask

    // Write twice on consecutive cycles
    static task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_value,
                              input logic [11:0] second_address, input logic [31:0] second_value);
      @(posedge hclk);
      ahb_address(first_address, 1'b1);
      @(posedge hclk);
      ahb_address(second_address, 1'b1);
      hwdata_request = first_value;
      @(posedge hclk);
      ahb_idle();
      hwdata_request = second_value;
      @(posedge hclk);
      hwdata_request = random_word();
    endtask

    static function automatic string status_text(logic [31:0] status);
      return $sformatf("%08h (key %0b h %0b open %0b tag %0b header %0b rollback %0b zeroize %0b alarm %0b lock %0b software %0b slots %0d %0d %0d %0d)",
                       status, status[0], status[1], status[2], status[3], status[4], status[5],
                       status[6], status[7], status[8], status[9], status[18:16], status[21:19],
                       status[24:22], status[27:25]);
    endfunction

    // Read STATUS and check the fields that always hold
    static task automatic read_status(output logic [31:0] status);
      read_register(ADDRESS_STATUS, status);
      if (status[15:10] != '0 || status[31:28] != '0)
        fail($sformatf("STATUS reserved bits set: %s", status_text(status)));
      if (status[18:16] > 3'd4 || status[21:19] > 3'd4 || status[24:22] > 3'd4 || status[27:25] > 3'd4)
        fail($sformatf("STATUS slot code out of range: %s", status_text(status)));
      if ((status & ALARM) != 0)
        fail($sformatf("STATUS.ALARM set: %s", status_text(status)));
      if (status[2] && (!status[0] || !status[1] || status[5] || status[8]))
        fail($sformatf("STATUS.PORT_OPEN disagrees with its conditions: %s", status_text(status)));
    endtask

    // Wait for a renewal of the snapshot, then compare STATUS
    static task automatic expect_status(input string what, input logic [31:0] mask, input logic [31:0] value);
      logic [31:0] status;
      repeat (24) @(posedge hclk);
      read_status(status);
      if ((status & mask) != (value & mask))
        fail($sformatf("%s: STATUS %s, expected %08h under mask %08h", what, status_text(status), value, mask));
      else
        note($sformatf("%s: STATUS %08h", what, status));
    endtask

    static task automatic expect_counters(input string what, input int verified, input int frames, input int segments);
      logic [31:0] value;
      repeat (24) @(posedge hclk);
      read_register(ADDRESS_VERIFIED, value);
      if (verified >= 0 && value != 32'(verified))
        fail($sformatf("%s: VERIFIED_COUNT %0d, expected %0d", what, value, verified));
      read_register(ADDRESS_FRAMES, value);
      if (frames >= 0 && value != 32'(frames))
        fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, value, frames));
      read_register(ADDRESS_SEGMENTS, value);
      if (segments >= 0 && value != 32'(segments))
        fail($sformatf("%s: SEGMENT_COUNT %0d, expected %0d", what, value, segments));
      note($sformatf("%s: counters checked", what));
    endtask

    // Assert core_rst_n and drop what the core discards
    static task automatic assert_core_reset();
      wait_clear_of_edges();
      core_rst_n_request = 1'b0;
      reset_time = $realtime;
      foreach (expect_queue[i])
        segment_state[expect_queue[i]] = UNSENT;
      expect_queue.delete();
      receive_beat = 0;
      zeroize_allowed = 1'b0;
      zeroize_seen = 1'b0;
      zeroize_beats = 0;
      zeroize_verdict = -1;
      failing_segment = -1;
      frame_times.delete();
      host_abort();
    endtask

    static task automatic release_core_reset();
      wait_clear_of_edges();
      core_rst_n_request = 1'b1;
    endtask

    static task automatic assert_cfg_reset();
      int segment;
      wait_clear_of_edges();
      cfg_rst_n_request = 1'b0;
      reset_time = $realtime;

      // Keep only segments whose tag is surely in the core
      foreach (expect_queue[i]) begin
        segment = expect_queue[i];
        if (!(i == 0 && receive_beat > 0)
            && !(strict_cfg_reset && $realtime - segment_accept_time[segment] >= (VERDICT_LIMIT + 2) * core_period))
          segment_may[segment] = 1'b1;
      end
      host_abort();
    endtask

    static task automatic release_cfg_reset();
      wait_clear_of_edges();
      cfg_rst_n_request = 1'b1;
    endtask

    // Pulse one reset
    static task automatic pulse_core_reset(input realtime length);
      assert_core_reset();
      #(length);
      release_core_reset();
    endtask

    static task automatic pulse_cfg_reset(input realtime length);
      assert_cfg_reset();
      #(length);
      release_cfg_reset();
    endtask

    static task automatic pulse_ahb_reset(input int cycles);
      @(posedge hclk);
      hresetn_request = 1'b0;
      ahb_idle();
      repeat (cycles) @(posedge hclk);
      hresetn_request = 1'b1;
    endtask

    // Apply a set of resets, each at the minimum length, with random overlap
    static task automatic apply_resets(input int set, input realtime spread);
      realtime core_delay;
      realtime cfg_delay;
      int ahb_delay;
      core_delay = spread * real'(random_below(1000)) / 1000.0;
      cfg_delay = spread * real'(random_below(1000)) / 1000.0;
      ahb_delay = int'(spread / hclk_period) > 0 ? random_below(int'(spread / hclk_period)) : 0;
      fork
        if ((set & RESET_CORE) != 0) begin
          #(core_delay);
          pulse_core_reset(minimum_reset());
        end
        if ((set & RESET_CFG) != 0) begin
          #(cfg_delay);
          pulse_cfg_reset(minimum_reset());
        end
        if ((set & RESET_AHB) != 0) begin
          repeat (ahb_delay) @(posedge hclk);
          pulse_ahb_reset(4);
        end
      join
    endtask

    static function automatic string reset_text(int set);
      string text;
      text = "";
      if ((set & RESET_CFG) != 0)
        text = {text, " cfg_rst_n"};
      if ((set & RESET_CORE) != 0)
        text = {text, " core_rst_n"};
      if ((set & RESET_AHB) != 0)
        text = {text, " hresetn"};
      return text;
    endfunction

    // Start the clocks and hold every reset for the slow clock's minimum
    static task automatic power_on(input realtime release_spacing);
      #0.5;
      core_rst_n_request = 1'b0;
      cfg_rst_n_request = 1'b0;
      hresetn_request = 1'b0;
      clocks_enabled = 1'b1;
      #(2.0 * slow_period() + 2.0 * hclk_period);
      checks_enabled = 1'b1;
      brume_tb_pins::enabled = 1'b1;
      #(minimum_reset());
      @(posedge hclk);
      hresetn_request = 1'b1;
      @(negedge hclk);
      release_core_reset();
      #(release_spacing);
      release_cfg_reset();
      note("resets released");
    endtask

    // Segment lists
    static task automatic host_send(input int first, input int last);
      host_list.delete();
      for (int s = first; s <= last; s++) begin
        host_list.push_back(s);
        segment_state[s] = UNSENT;
      end
      host_enable = 1'b1;
    endtask

    static function automatic bit all_written();
      foreach (host_list[i])
        if (segment_expected(host_list[i]) == 1 && segment_state[host_list[i]] != WRITTEN)
          return 1'b0;
      return 1'b1;
    endfunction

    static function automatic bit only_uncertain_left();
      if (host_segment >= 0)
        return 1'b0;
      foreach (host_list[i])
        if (segment_state[host_list[i]] == UNSENT)
          return 1'b0;
      foreach (expect_queue[i])
        if (!segment_may[expect_queue[i]])
          return 1'b0;
      return expect_queue.size() != 0;
    endfunction

    // Wait until every listed passing segment is written
    static task automatic wait_written(input string what, input int limit);
      int waited;
      waited = 0;
      while (!all_written()) begin
        @(posedge core_clk);
        waited = waited + 1;

        // Resend a kept-or-aborted segment once the writer has been idle long enough
        if (only_uncertain_left() && $realtime - last_valid_time > 400.0 * core_period
            && $realtime - last_accept_time > 400.0 * core_period) begin
          foreach (expect_queue[i]) begin
            segment_state[expect_queue[i]] = UNSENT;
            note($sformatf("segment %0d was aborted by the reset; the host resends it", expect_queue[i]));
          end
          expect_queue.delete();
          receive_beat = 0;
        end
        if (waited > limit) begin
          fail($sformatf("%s: segments not written after %0d cycles", what, limit));
          foreach (host_list[i])
            if (segment_state[host_list[i]] != WRITTEN)
              note($sformatf("segment %0d state %0d", host_list[i], segment_state[host_list[i]]));
          return;
        end
      end
      note($sformatf("%s: %0d segments written", what, host_list.size()));
    endtask

    static task automatic wait_zeroize(input string what, input int limit);
      int waited;
      waited = 0;
      while (!zeroize_seen) begin
        @(posedge core_clk);
        waited = waited + 1;
        if (waited > limit) begin
          fail($sformatf("%s: zeroize_req did not rise", what));
          return;
        end
      end
    endtask

    // Offer words for a while and check that none is taken
    static task automatic check_port_closed(input string what, input int cycles);
      longint earlier;
      repeat (8) @(posedge cfg_clk);
      earlier = words_accepted;
      repeat (cycles) @(posedge cfg_clk);
      if (!cfg_valid)
        fail($sformatf("%s: the host offered no word", what));
      if (words_accepted != earlier)
        fail($sformatf("%s: %0d words taken while the port had to stay closed", what, words_accepted - earlier));
      else
        note($sformatf("%s: the port stayed closed for %0d cycles", what, cycles));
    endtask

    // Wait until the host is at a word of a segment
    static task automatic wait_host_word(input int segment, input int word, input int limit);
      int waited;
      waited = 0;
      while (!(host_segment == segment && host_word >= word)) begin
        @(negedge cfg_clk);
        waited = waited + 1;
        if (waited > limit) begin
          fail($sformatf("segment %0d word %0d was never reached", segment, word));
          return;
        end
      end
    endtask

    static task automatic wait_beats_idle(input int cycles);
      while ($realtime - last_valid_time < cycles * core_period)
        @(posedge core_clk);
    endtask

    // Set the nominal clocks from +period_ns
    static task automatic nominal_clocks();
      core_period = round_ps(period_ns);
      cfg_period = round_ps(2.0 * period_ns);
      hclk_period = round_ps(period_ns * 10.0 / 8.333);
    endtask

    // Full segments back to back at the nominal clocks
    static task automatic run_workload();
      real bits;
      nominal_clocks();
      load_case("workload");
      verdict_check = 1'b1;
      ready_mode = READY_HIGH;
      host_send(0, segment_total - 1);
      power_on(0.0);
      wait_written("workload", 40000);

      // Report the figures
      bits = 32.0 * real'(words_accepted) / ((last_accept_time - first_accept_time) / core_period);
      $display("FIGURE port_bits_per_cycle %0.3f", bits);
      $display("FIGURE verdict_cycles %0d", verdict_worst);
      $display("FIGURE traffic_start_ns %0.1f", first_accept_time);
      $display("FIGURE traffic_end_ns %0.1f", $realtime);
      if (bits < PORT_BITS_LIMIT)
        fail($sformatf("port throughput %0.3f bits per cycle is under %0.2f", bits, PORT_BITS_LIMIT));
      if (verdicts_measured != segment_total)
        fail($sformatf("verdict measured on %0d of %0d segments", verdicts_measured, segment_total));
      if (verdict_worst > VERDICT_LIMIT)
        fail($sformatf("worst verdict %0d cycles", verdict_worst));
      expect_counters("after the workload", segment_total, 128 * segment_total, segment_total);
      expect_status("after the workload", ALL_BITS, READY_STATE);
    endtask

    // Tag failure with the next segment filling
    static task automatic tag_failure_phase(input string name, input int ready, input bit check_verdict,
                                     input int verified);
      logic [31:0] value;
      host_enable = 1'b0;
      load_case(name);
      ready_mode = ready;
      ready_percent = 40;
      verdict_check = check_verdict;
      host_send(0, segment_total - 1);
      pulse_core_reset(minimum_reset());
      wait_zeroize(name, 20000);
      if (failing_segment != 1)
        fail($sformatf("%s: rollback came with segment %0d as the failing one", name, failing_segment));
      if (check_verdict && (zeroize_verdict < 0 || zeroize_verdict > VERDICT_LIMIT))
        fail($sformatf("%s: zeroize_req came %0d cycles after the tag", name, zeroize_verdict));
      host_idle_offer = 1'b1;
      check_port_closed(name, 400);
      host_idle_offer = 1'b0;
      if (ready == READY_LOW && fw_valid)
        note($sformatf("%s: a beat is held at the rollback", name));

      // Let the offered beat go, then nothing more may follow
      ready_mode = READY_HIGH;
      repeat (300) @(posedge core_clk);
      if (fw_valid)
        fail($sformatf("%s: fw_valid is still high after the rollback", name));
      if (ready != READY_LOW && segment_state[0] != WRITTEN)
        fail($sformatf("%s: segment 0 was not written before the failure", name));
      expect_status(name, ALL_BITS, KEY_LOADED | H_READY | TAG_FAIL | ROLLBACK | ZEROIZE);
      read_register(ADDRESS_VERIFIED, value);
      if (value != 32'(verified))
        fail($sformatf("%s: VERIFIED_COUNT %0d, expected %0d", name, value, verified));
      read_register(ADDRESS_SEGMENTS, value);
      if (value < 32'd2 || value > 32'd3)
        fail($sformatf("%s: SEGMENT_COUNT %0d, expected 2 or 3", name, value));
      read_register(ADDRESS_FRAMES, value);
      if (value != 32'(frame_times.size()))
        fail($sformatf("%s: FRAME_COUNT %0d, %0d frames were taken", name, value, frame_times.size()));

      // Keep the rollback through the other two resets
      if (ready == READY_LOW) begin
        pulse_cfg_reset(minimum_reset());
        pulse_ahb_reset(4);
        host_idle_offer = 1'b1;
        check_port_closed({name, " after cfg_rst_n and hresetn"}, 200);
        host_idle_offer = 1'b0;
        if (!zeroize_req)
          fail($sformatf("%s: zeroize_req fell at cfg_rst_n or hresetn", name));
        expect_status({name, " after cfg_rst_n and hresetn"}, ALL_BITS,
                      KEY_LOADED | H_READY | TAG_FAIL | ROLLBACK | ZEROIZE);
      end
    endtask

    static task automatic run_tagfail();
      nominal_clocks();
      load_case("tagfail");
      power_on(0.0);
      tag_failure_phase("tagfail", READY_LOW, 1'b0, 1);
      tag_failure_phase("cipherfail", READY_LOW, 1'b0, 1);
      tag_failure_phase("aadfail", READY_LOW, 1'b0, 1);
      tag_failure_phase("cipherfail", READY_HIGH, 1'b1, 1);
      tag_failure_phase("aadfail", READY_RANDOM, 1'b0, 1);
    endtask

    // Back-pressure with every slot busy
    static task automatic run_backpressure();
      logic [31:0] status;
      int busy;
      int polls;
      int taken;
      int waited;
      int checked;
      nominal_clocks();
      load_case("small");
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      host_valid_percent = 70;
      host_send(0, segment_total - 1);
      power_on(0.0);
      wait_written("small, random fw_ready", 20000);

      // Fill all four slots with the writer stopped
      ready_mode = READY_LOW;
      host_valid_percent = 100;
      host_send(0, segment_total - 1);
      repeat (600) @(posedge cfg_clk);
      taken = 0;
      for (int s = 0; s < segment_total; s++)
        taken = taken + int'(segment_state[s] != UNSENT);
      if (taken < 4)
        fail($sformatf("only %0d segments taken with fw_ready low, four slots expected", taken));
      else
        note($sformatf("%0d segments taken with fw_ready low", taken));
      busy = 0;
      polls = 0;
      while (busy < 4 && polls < 200) begin
        read_status(status);
        busy = int'(status[18:16] != 0) + int'(status[21:19] != 0) + int'(status[24:22] != 0)
               + int'(status[27:25] != 0);
        polls = polls + 1;
      end
      if (busy < 4)
        fail($sformatf("four slots never busy: %s", status_text(status)));
      else
        note($sformatf("all four slots busy: %s", status_text(status)));
      check_port_closed("slots full", 200);
      ready_mode = READY_BURSTS;
      ready_percent = 60;
      wait_written("small, after full slots", 40000);

      // Hold the writer until the first four segments of mixed wait
      host_enable = 1'b0;
      load_case("mixed");
      pulse_core_reset(minimum_reset());
      ready_mode = READY_LOW;
      host_valid_percent = 90;
      host_send(0, segment_total - 1);
      waited = 0;
      while (segment_state[3] == UNSENT && waited < 20000) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (segment_state[3] == UNSENT)
        fail("mixed: four segments never waited for the writer");
      repeat (2 * VERDICT_LIMIT) @(posedge core_clk);

      // Release the writer and expect no gap between the waiting segments
      checked = boundaries_checked;
      ready_mode = READY_HIGH;
      waited = 0;
      while (segment_state[3] != WRITTEN && waited < 20000) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (boundaries_checked - checked < 3)
        fail($sformatf("mixed: %0d of 3 boundaries between waiting segments checked", boundaries_checked - checked));
      else
        note("mixed: the four waiting segments followed one another with no gap");

      // Run every frame count with bursts of back-pressure
      ready_mode = READY_BURSTS;
      ready_percent = 70;
      wait_written("mixed, bursts", 150000);
      expect_counters("mixed", segment_total, 394, segment_total);
      expect_status("mixed", ALL_BITS, READY_STATE);
    endtask

    // Illegal headers
    static task automatic illegal_header_variant(input string name, input string what, input bit back_to_back,
                                          input bit replace, input logic [31:0] word0, input logic [31:0] word1,
                                          input logic [31:0] word2, input logic [31:0] word3);
      logic [31:0] value;
      host_enable = 1'b0;
      load_case(name);
      override_segment = replace ? 1 : -1;
      override_header[0] = word0;
      override_header[1] = word1;
      override_header[2] = word2;
      override_header[3] = word3;
      note($sformatf("illegal header: %s", what));
      if (!header_illegal(1))
        fail("the variant's header is legal");
      ready_mode = READY_HIGH;
      host_wait_written = !back_to_back;
      host_send(0, segment_total - 1);
      pulse_core_reset(minimum_reset());
      wait_zeroize(what, 20000);
      host_idle_offer = 1'b1;
      check_port_closed(what, 300);
      host_idle_offer = 1'b0;
      wait_beats_idle(50);
      if (!back_to_back && segment_state[0] != WRITTEN)
        fail($sformatf("%s: segment 0 was not written", what));
      expect_status(what, ALL_BITS, KEY_LOADED | H_READY | HEADER_ERROR | ROLLBACK | ZEROIZE);
      read_register(ADDRESS_SEGMENTS, value);
      if (value != 32'd1)
        fail($sformatf("%s: SEGMENT_COUNT %0d, expected 1", what, value));
      if (!back_to_back)
        expect_counters(what, 1, 4, 1);
      host_wait_written = 1'b0;
      override_segment = -1;
    endtask

    static task automatic run_badheader();
      logic [31:0] count_word;
      nominal_clocks();
      load_case("badheader");
      power_on(0.0);
      count_word = stream_memory[segment_start[1]];
      illegal_header_variant("badheader", "N = 129, back to back", 1'b1, 1'b0, '0, '0, '0, '0);
      illegal_header_variant("badheader", "N = 129", 1'b0, 1'b0, '0, '0, '0, '0);
      illegal_header_variant("reserved", "word 2 of block 0 nonzero", 1'b0, 1'b0, '0, '0, '0, '0);
      illegal_header_variant("badheader", "N = 0", 1'b0, 1'b1, 32'h0000_0000, '0, '0, '0);
      illegal_header_variant("badheader", "N = 65535", 1'b0, 1'b1, 32'h0000_FFFF, '0, '0, '0);
      illegal_header_variant("badheader", "N = 4 with bit 16 set", 1'b0, 1'b1, 32'h0001_0004, '0, '0, '0);
      illegal_header_variant("badheader", "N = 4 with bit 31 set", 1'b0, 1'b1, 32'h8000_0004, '0, '0, '0);
      illegal_header_variant("badheader", "N = 4 with word 1 bit 0 set", 1'b0, 1'b1, 32'h0000_0004,
                             32'h0000_0001, '0, '0);
      illegal_header_variant("badheader", "N = 4 with word 3 bit 31 set", 1'b0, 1'b1, 32'h0000_0004,
                             '0, '0, 32'h8000_0000);
      if (count_word != 32'h0000_0081)
        fail($sformatf("badheader segment 1 block 0 is %08h", count_word));
    endtask

    // Poll STATUS through the start-up and check its order
    static task automatic watch_startup(input string what, input int limit);
      logic [31:0] status;
      realtime issued;
      int polls;
      polls = 0;
      status = '0;
      while (!status[2] && polls < limit) begin
        issued = $realtime;
        read_status(status);
        if (status[0] && fuse_phase != FUSE_DONE)
          fail($sformatf("%s: STATUS.KEY_LOADED before the fuse read ended", what));
        if (status[1] && !status[0])
          fail($sformatf("%s: STATUS.H_READY without KEY_LOADED", what));
        if (status[2] && issued < fuse_done_time)
          fail($sformatf("%s: STATUS.PORT_OPEN before the key was read", what));
        polls = polls + 1;
      end
      if (!status[2])
        fail($sformatf("%s: STATUS.PORT_OPEN never set", what));
    endtask

    // First word at the release of the resets, and the fuse protocol
    static task automatic run_startup();
      realtime released;
      nominal_clocks();
      load_case("small");
      ready_mode = READY_HIGH;

      // Release core and port together with the first word offered
      host_send(0, 1);
      power_on(0.0);
      released = $realtime;
      watch_startup("together", 400);
      wait_written("first word offered at release", 20000);
      note($sformatf("first word taken %0d core cycles after the release",
                     core_cycles_between(released, first_accept_time)));
      if (first_accept_time < fuse_done_time)
        fail("the first word was taken before the key was read");

      // Release the port side first
      assert_core_reset();
      assert_cfg_reset();
      #(minimum_reset());
      host_send(2, 3);
      release_cfg_reset();
      #(20.0 * cfg_period);
      release_core_reset();
      wait_written("port side released first", 20000);

      // Release the core first and the port after the key is in
      assert_core_reset();
      assert_cfg_reset();
      #(minimum_reset());
      host_send(4, 5);
      release_core_reset();
      #(400.0 * core_period);
      if (fuse_phase != FUSE_DONE)
        fail("the fuse read did not end within 400 cycles");
      release_cfg_reset();
      wait_written("core released first", 20000);

      // Cut the fuse shift with a minimum core reset
      assert_core_reset();
      #(minimum_reset());
      host_send(6, 7);
      release_core_reset();
      while (!(fuse_phase == FUSE_SHIFT && fuse_count == 100))
        @(posedge core_clk);
      note("core_rst_n during the fuse shift");
      pulse_core_reset(minimum_reset());
      watch_startup("after a cut shift", 400);
      wait_written("after a cut shift", 20000);

      // Cut the fuse sense
      assert_core_reset();
      #(minimum_reset());
      host_send(0, segment_total - 1);
      release_core_reset();
      while (!(fuse_phase == FUSE_SENSE && fuse_count == 2))
        @(posedge core_clk);
      note("core_rst_n during the fuse sense");
      pulse_core_reset(minimum_reset());
      wait_written("after a cut sense", 30000);
      if (fuse_reads != 5)
        fail($sformatf("%0d complete fuse reads, expected 5", fuse_reads));
      expect_counters("start-up", segment_total, segment_total, segment_total);
    endtask

    // Each reset alone at block 200 of a full segment
    static task automatic run_resetalone();
      logic [31:0] value;
      nominal_clocks();
      load_case("mixed");
      strict_cfg_reset = 1'b1;

      // Port reset alone with a verified segment waiting
      ready_mode = READY_LOW;
      host_list.delete();
      host_list.push_back(3);
      host_list.push_back(11);
      host_enable = 1'b1;
      power_on(0.0);
      wait_host_word(11, 800, 20000);
      note("cfg_rst_n alone at block 200 of segment 11");
      assert_cfg_reset();
      repeat (30) @(posedge hclk);
      read_status(value);
      if ((value & FLAG_BITS) != (KEY_LOADED | H_READY))
        fail($sformatf("STATUS during cfg_rst_n: %s", status_text(value)));
      #(40.0 * cfg_period - 30.0 * hclk_period);
      release_cfg_reset();
      repeat (200) @(posedge core_clk);
      ready_mode = READY_HIGH;
      wait_written("after cfg_rst_n alone", 20000);
      host_list.delete();
      host_list.push_back(10);
      segment_state[10] = UNSENT;
      wait_written("a full segment after cfg_rst_n", 20000);
      expect_status("after cfg_rst_n alone", ALL_BITS, READY_STATE);

      // Core reset alone while a segment is partly sent
      ready_mode = READY_RANDOM;
      ready_percent = 8;
      host_list.delete();
      host_list.push_back(5);
      host_list.push_back(9);
      host_list.push_back(11);
      segment_state[5] = UNSENT;
      segment_state[9] = UNSENT;
      segment_state[11] = UNSENT;
      wait_host_word(11, 800, 20000);
      note($sformatf("core_rst_n alone at block 200 of segment 11, %0d beats of segment %0d sent",
                     receive_beat, expect_queue.size() != 0 ? expect_queue[0] : -1));
      pulse_core_reset(20.0 * cfg_period);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      wait_written("after core_rst_n alone", 40000);
      expect_counters("after core_rst_n alone", -1, -1, -1);

      // AHB reset alone, then an access in its first cycle
      ready_mode = READY_HIGH;
      host_send(6, 6);
      wait_written("segment 6", 20000);
      host_send(11, 11);
      wait_host_word(11, 800, 20000);
      note("hresetn alone at block 200 of segment 11");
      @(posedge hclk);
      hresetn_request = 1'b0;
      ahb_idle();
      repeat (10) @(posedge hclk);
      hresetn_request = 1'b1;
      ahb_address(ADDRESS_CONTROL, 1'b1);
      @(posedge hclk);
      ahb_address(ADDRESS_ID, 1'b0);
      hwdata_request = CONTROL_CLEAR_COUNTS;
      @(posedge hclk);
      ahb_idle();
      @(posedge hclk);
      if (hrdata != ID_VALUE)
        fail($sformatf("ID read as %08h after hresetn", hrdata));
      wait_written("after hresetn alone", 20000);
      expect_counters("after hresetn alone", 1, 128, 0);
      expect_status("after hresetn alone", ALL_BITS, READY_STATE);
      read_register(ADDRESS_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID read as %08h", value));
    endtask

    // Minimum-length resets from random states
    static task automatic run_resetmin();
      int sets [0:6];
      int set;
      int first;
      int count;
      int words;
      string extra;
      nominal_clocks();
      load_case("mixed");
      strict_cfg_reset = 1'b0;
      host_verbose = 1'b0;
      sets[0] = RESET_CFG;
      sets[1] = RESET_CORE;
      sets[2] = RESET_AHB;
      sets[3] = RESET_CFG | RESET_CORE;
      sets[4] = RESET_CFG | RESET_CORE | RESET_AHB;
      sets[5] = RESET_CORE | RESET_AHB;
      sets[6] = RESET_CFG | RESET_AHB;
      host_send(0, 0);
      power_on(0.0);
      wait_written("start", 20000);
      for (int iteration = 0; iteration < 14; iteration++) begin

        // Start random traffic
        set = sets[(iteration + seed) % 7];
        first = random_below(8);
        count = 2 + random_below(2);
        ready_mode = random_below(3) == 0 ? READY_HIGH : (random_below(2) == 0 ? READY_RANDOM : READY_BURSTS);
        ready_percent = 20 + random_below(70);
        host_valid_percent = 60 + random_below(41);
        host_send(first, first + count - 1);
        words = 0;
        for (int s = first; s < first + count; s++)
          words = words + segment_words[s];

        // Add a full segment on every other iteration
        extra = "";
        if (iteration % 2 == 0) begin
          extra = " and 11";
          host_list.push_back(11);
          segment_state[11] = UNSENT;
          words = words + segment_words[11];
        end

        // Reset at a random point of the traffic
        repeat (random_below(words + 40)) @(posedge cfg_clk);
        note($sformatf("iteration %0d: segments %0d to %0d%s,%s at minimum length", iteration, first,
                       first + count - 1, extra, reset_text(set)));
        apply_resets(set, random_below(2) == 0 ? 0.0 : 4.0 * slow_period());
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        wait_written($sformatf("iteration %0d", iteration), 60000);
        expect_status($sformatf("iteration %0d", iteration), FLAG_BITS, READY_STATE);
      end

      // End with a full segment
      ready_mode = READY_HIGH;
      host_send(11, 11);
      wait_written("full segment after the resets", 20000);

      expect_status("after the resets", ALL_BITS, READY_STATE);
    endtask

    // Sweep the reset instant over the crossing of a segment's last tag word
    static task automatic run_resetsweep();
      int sets [0:2];
      int last;
      realtime target;
      realtime offset;
      realtime start;
      nominal_clocks();
      load_case("mixed");
      strict_cfg_reset = 1'b1;
      host_verbose = 1'b0;
      sets[0] = RESET_CFG;
      sets[1] = RESET_CORE;
      sets[2] = RESET_CFG | RESET_CORE;
      ready_mode = READY_HIGH;
      host_send(0, 0);
      power_on(0.0);
      wait_written("start", 20000);
      last = segment_words[3] - 1;
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < 25; step++) begin
          start = $realtime;
          host_send(3, 4);
          wait_host_word(3, last - 1, 20000);
          offset = (step - 4) * core_period / 2.0;
          target = cfg_edge + 2.0 * cfg_period + offset;
          #(target - $realtime);
          apply_resets(sets[kind], 0.0);
          if (segment_accept_time[3] > start && segment_accept_time[3] < reset_time)
            note($sformatf("%s %0.2f ns after the last tag word", reset_text(sets[kind]),
                           reset_time - segment_accept_time[3]));
          else
            note($sformatf("%s before the last tag word", reset_text(sets[kind])));
          wait_written($sformatf("sweep step %0d", step), 20000);
        end
      end

      // Sweep cfg_rst_n over the next header with the port backlog full
      note("cfg_rst_n swept with cfg_clk at 8.5 ns");
      cfg_period = 8.5;
      for (int step = 0; step < 48; step++) begin
        host_send(3, 4);
        wait_host_word(3, last - 1, 20000);
        target = cfg_edge + 2.0 * cfg_period + step * core_period / 2.0;
        if (target > $realtime)
          #(target - $realtime);
        apply_resets(RESET_CFG, 0.0);
        wait_written($sformatf("fast sweep step %0d", step), 20000);
      end
      cfg_period = 2.0 * core_period;

      // Sweep a second reset over the port's reopening
      for (int kind = 0; kind < 4; kind++) begin
        note($sformatf("second%s swept over the reopening after%s", reset_text(sets[kind % 2]),
                       reset_text(sets[kind / 2])));
        for (int step = 0; step < 32; step++) begin
          apply_resets(sets[kind / 2], 0.0);
          #(step * core_period);
          apply_resets(sets[kind % 2], 0.0);
          host_send(step % 3, step % 3);
          wait_written($sformatf("reopening step %0d", step), 20000);
        end
      end
      host_verbose = 1'b1;
      host_send(11, 11);
      wait_written("full segment after the sweep", 20000);
      expect_status("after the sweep", ALL_BITS, READY_STATE);
    endtask

    // Count the frames taken up to a time
    static function automatic longint frames_until(realtime limit);
      longint count;
      count = 0;
      foreach (frame_times[i])
        if (frame_times[i] <= limit)
          count = count + 1;
      return count;
    endfunction

    // Check that a write had no effect
    static task automatic expect_ignored_write(input string what);
      repeat (100) @(posedge core_clk);
      if (zeroize_req)
        fail($sformatf("%s acted", what));
    endtask

    // AHB registers and meeting requests
    static task automatic run_ahb();
      logic [31:0] value;
      logic [31:0] status;
      longint taken;
      realtime clear_time;
      int beats_before;
      int outcomes [0:4];
      nominal_clocks();
      load_case("small");
      ready_mode = READY_HIGH;
      host_send(0, segment_total - 1);
      power_on(0.0);
      wait_written("small", 20000);

      // Check ID, CONTROL, unmapped space and the counters
      read_register(ADDRESS_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID read as %08h", value));
      read_register(ADDRESS_CONTROL, value);
      if (value != '0)
        fail($sformatf("CONTROL read as %08h", value));
      for (int i = 1; i < 4; i++) begin
        read_register(ADDRESS_ID | 12'(i), value);
        if (value != ID_VALUE)
          fail($sformatf("ID read as %08h at address %03h", value, i));
      end
      @(posedge hclk);
      ahb_address(ADDRESS_ID, 1'b0);
      hsize_request = 3'b000;
      @(posedge hclk);
      ahb_idle();
      hsize_request = 3'b010;
      @(posedge hclk);
      if (hrdata != ID_VALUE)
        fail($sformatf("ID read as %08h with a byte transfer", hrdata));
      for (int i = 0; i < 6; i++) begin
        logic [11:0] address;
        address = (i == 0) ? 12'h018 : (i == 1) ? 12'h01C : (i == 2) ? 12'h104 : (i == 3) ? 12'h404
                  : (i == 4) ? 12'h804 : 12'hFFC;
        read_register(address, value);
        if (value != '0)
          fail($sformatf("unmapped address %03h read as %08h", address, value));
        write_register(address, 32'hFFFF_FFFF);
      end
      expect_ignored_write("a write to an unmapped address");
      expect_counters("small", segment_total, segment_total, segment_total);
      expect_status("small", ALL_BITS, READY_STATE);

      // Check transfers that must not be taken
      @(posedge hclk);
      ahb_address(ADDRESS_CONTROL, 1'b1);
      hsel_request = 1'b0;
      @(posedge hclk);
      ahb_idle();
      hwdata_request = CONTROL_ROLLBACK;
      expect_ignored_write("a write with hsel low");
      @(posedge hclk);
      ahb_address(ADDRESS_CONTROL, 1'b1);
      htrans_request = 2'b01;
      @(posedge hclk);
      ahb_idle();
      hwdata_request = CONTROL_ROLLBACK;
      expect_ignored_write("a BUSY write");
      @(posedge hclk);
      ahb_address(ADDRESS_CONTROL, 1'b1);
      htrans_request = 2'b00;
      @(posedge hclk);
      ahb_idle();
      hwdata_request = CONTROL_ROLLBACK;
      expect_ignored_write("an IDLE write");
      @(posedge hclk);
      ahb_address(ADDRESS_CONTROL, 1'b1);
      hready_forced_request = 1'b1;
      hready_value_request = 1'b0;
      @(posedge hclk);
      ahb_idle();
      hready_forced_request = 1'b0;
      hwdata_request = CONTROL_ROLLBACK;
      expect_ignored_write("a write with hready low");
      @(posedge hclk);
      ahb_address(ADDRESS_CONTROL, 1'b0);
      @(posedge hclk);
      ahb_idle();
      hwdata_request = CONTROL_ROLLBACK;
      expect_ignored_write("a read of CONTROL");

      // Check the snapshot age while frames are counted
      host_enable = 1'b0;
      pulse_core_reset(minimum_reset());
      expect_counters("after core_rst_n", 0, 0, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      host_send(0, segment_total - 1);
      while (!all_written()) begin
        read_register(ADDRESS_FRAMES, value);
        if (longint'(value) > frames_until($realtime)
            || longint'(value) < frames_until($realtime - 18.0 * hclk_period - 2.0 * core_period))
          fail($sformatf("FRAME_COUNT %0d outside %0d to %0d", value,
                         frames_until($realtime - 18.0 * hclk_period - 2.0 * core_period),
                         frames_until($realtime)));
      end
      note("FRAME_COUNT snapshot stayed within 16 hclk cycles");

      // Clear the counters while frames are taken
      ready_mode = READY_HIGH;
      host_send(0, segment_total - 1);
      taken = segments_written;
      while (segments_written < taken + 3)
        @(posedge core_clk);
      repeat (random_below(20)) @(posedge hclk);
      clear_time = $realtime;
      taken = frames_until(clear_time);
      write_register(ADDRESS_CONTROL, CONTROL_CLEAR_COUNTS);
      wait_written("clear during traffic", 20000);
      repeat (40) @(posedge hclk);
      read_register(ADDRESS_FRAMES, value);
      if (longint'(value) > frames_until($realtime) - taken
          || longint'(value) < frames_until($realtime) - frames_until(clear_time + 40.0 * hclk_period + 40.0 * core_period))
        fail($sformatf("FRAME_COUNT %0d after CLEAR_COUNTS, %0d frames after the write", value,
                       frames_until($realtime) - taken));
      else
        note($sformatf("FRAME_COUNT %0d after CLEAR_COUNTS", value));

      // Write and read back in the first cycle after hresetn
      @(posedge hclk);
      hresetn_request = 1'b0;
      ahb_idle();
      repeat (4) @(posedge hclk);
      hresetn_request = 1'b1;
      ahb_address(ADDRESS_CONTROL, 1'b1);
      @(posedge hclk);
      ahb_address(ADDRESS_STATUS, 1'b0);
      hwdata_request = CONTROL_CLEAR_COUNTS;
      @(posedge hclk);
      ahb_idle();
      @(posedge hclk);
      if (hrdata != '0 && hrdata != READY_STATE)
        fail($sformatf("STATUS read as %08h right after hresetn", hrdata));
      expect_counters("CLEAR_COUNTS in the first cycle after hresetn", 0, 0, 0);
      expect_status("after hresetn", ALL_BITS, READY_STATE);
      @(posedge hclk);
      hresetn_request = 1'b0;
      ahb_idle();
      repeat (4) @(posedge hclk);
      hresetn_request = 1'b1;
      ahb_address(ADDRESS_ID, 1'b0);
      @(posedge hclk);
      ahb_idle();
      @(posedge hclk);
      if (hrdata != ID_VALUE)
        fail($sformatf("ID read as %08h in the first cycle after hresetn", hrdata));

      // Merge two requests written back to back
      host_send(0, 1);
      wait_written("before the merged requests", 20000);
      zeroize_allowed = 1'b1;
      write_pair(ADDRESS_CONTROL, CONTROL_ROLLBACK, ADDRESS_CONTROL | 12'h2, CONTROL_CLEAR_COUNTS);
      wait_zeroize("merged requests", 2000);
      expect_status("merged requests", ALL_BITS, KEY_LOADED | H_READY | ROLLBACK | ZEROIZE | SW_ROLLBACK);
      expect_counters("merged requests", 0, 0, 0);
      host_enable = 1'b0;

      // Roll back while a beat is held
      pulse_core_reset(minimum_reset());
      ready_mode = READY_LOW;
      host_send(0, 0);
      while (!fw_valid)
        @(posedge core_clk);
      repeat (5) @(posedge core_clk);
      zeroize_allowed = 1'b1;
      write_register(ADDRESS_CONTROL, CONTROL_ROLLBACK);
      wait_zeroize("rollback with a held beat", 2000);
      repeat (20) @(posedge core_clk);
      if (!fw_valid)
        fail("the held beat was withdrawn at the rollback");
      beats_before = int'(beats_received);
      ready_mode = READY_HIGH;
      repeat (20) @(posedge core_clk);
      if (int'(beats_received) != beats_before + 1)
        fail($sformatf("%0d beats taken after a rollback with a held beat", int'(beats_received) - beats_before));
      expect_status("rollback with a held beat", ALL_BITS, KEY_LOADED | H_READY | ROLLBACK | ZEROIZE | SW_ROLLBACK);
      host_enable = 1'b0;

      // Sweep the rollback request over a segment's verdict
      for (int i = 0; i < 5; i++)
        outcomes[i] = 0;
      host_verbose = 1'b0;
      for (int delay = 0; delay < 24; delay++) begin
        pulse_core_reset(minimum_reset());
        ready_mode = READY_HIGH;
        host_send(delay % segment_total, delay % segment_total);
        while (segment_state[delay % segment_total] == UNSENT)
          @(posedge hclk);
        repeat (delay) @(posedge hclk);
        beats_before = int'(beats_received);
        zeroize_allowed = 1'b1;
        write_register(ADDRESS_CONTROL, CONTROL_ROLLBACK);
        wait_zeroize("rollback near a verdict", 2000);
        repeat (40) @(posedge core_clk);
        if (int'(beats_received) - beats_before > 4)
          fail($sformatf("%0d beats of a one-frame segment", int'(beats_received) - beats_before));
        else
          outcomes[int'(beats_received) - beats_before] += 1;
        read_status(status);
        if ((status & FLAG_BITS) != (KEY_LOADED | H_READY | ROLLBACK | ZEROIZE | SW_ROLLBACK))
          fail($sformatf("rollback near a verdict: STATUS %s", status_text(status)));
        host_enable = 1'b0;
      end
      note($sformatf("rollback near a verdict: beats sent 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d", outcomes[0],
                     outcomes[1], outcomes[2], outcomes[3], outcomes[4]));
      host_verbose = 1'b1;

      // Recover with a core reset
      pulse_core_reset(minimum_reset());
      host_send(0, segment_total - 1);
      wait_written("after the rollbacks", 20000);
      expect_counters("after the rollbacks", segment_total, segment_total, segment_total);
    endtask

    // Hold verified segments across test mode, the first with a given beat offered
    static task automatic hold_across_scan_lock(input int first, input int last, input int taken);
      logic [31:0] status;
      logic [31:0] frames;
      logic [31:0] verified;
      string what;
      int reads;
      int waited;
      int sent;
      int sending;
      int polls;
      int frames_sent;
      what = $sformatf("beat %0d of segment %0d held", taken, first);
      reads = fuse_reads;
      frames_sent = 0;
      for (int segment = first; segment <= last; segment++)
        frames_sent = frames_sent + segment_frames[segment];

      // Take the beats ahead of the held one
      // Each edge is sampled 0.1 ns late so that the receiver has already counted its beat, and
      // fw_ready falls at the next falling edge with exactly the wanted beats taken.
      ready_mode = (taken > 0) ? READY_HIGH : READY_LOW;
      host_send(first, last);
      waited = 0;
      while (taken > 0 && !(expect_queue.size() != 0 && expect_queue[0] == first && receive_beat == taken)
             && waited < 20000) begin
        @(posedge core_clk);
        #0.1;
        waited = waited + 1;
      end
      ready_mode = READY_LOW;

      // Wait for every segment to be verified
      sent = 0;
      polls = 0;
      while (sent < last - first + 1 && polls < 200) begin
        read_status(status);
        sent = 0;
        for (int slot = 0; slot < 4; slot++)
          sent = sent + int'(status[16 + 3 * slot +: 3] == 3'd3 || status[16 + 3 * slot +: 3] == 3'd4);
        polls = polls + 1;
      end

      // Read the held state once the snapshot has been renewed
      repeat (24) @(posedge hclk);
      read_status(status);
      read_register(ADDRESS_FRAMES, frames);
      read_register(ADDRESS_VERIFIED, verified);
      sent = 0;
      sending = 0;
      for (int slot = 0; slot < 4; slot++) begin
        sent = sent + int'(status[16 + 3 * slot +: 3] == 3'd3);
        sending = sending + int'(status[16 + 3 * slot +: 3] == 3'd4);
      end
      if (sending != 1 || sent != last - first || !fw_valid || receive_beat != taken
          || fw_last !== (taken % 4 == 3))
        fail($sformatf("%s: one segment sending and %0d verified expected, fw_valid %0b, fw_last %0b, %0d beats taken: %s",
                       what, last - first, fw_valid, fw_last, receive_beat, status_text(status)));
      else
        note($sformatf("%s, fw_last %0b: %s", what, fw_last, status_text(status)));

      // Enter test mode without shifting, then raise fw_ready under the scan lock
      @(posedge core_clk);
      test_mode_request = 1'b1;
      repeat (20) @(posedge core_clk);
      test_mode_request = 1'b0;
      ready_mode = READY_HIGH;
      note($sformatf("%s: test mode left, fw_ready high under the scan lock", what));
      repeat (400) @(posedge core_clk);
      expect_status({what, " under the scan lock"}, SLOT_BITS | SCAN_LOCK, (status & SLOT_BITS) | SCAN_LOCK);
      expect_counters({what, " under the scan lock"}, int'(verified), int'(frames), -1);

      // Leave the lock and resend the segments whole
      pulse_core_reset(minimum_reset());
      pulse_cfg_reset(minimum_reset());
      wait_written({what, ", resent after the scan lock"}, 20000);
      expect_status({what, ", resent after the scan lock"}, ALL_BITS, READY_STATE);
      expect_counters({what, ", resent after the scan lock"}, last - first + 1, frames_sent, last - first + 1);
      if (fuse_reads != reads + 1)
        fail($sformatf("%s: %0d fuse reads, expected %0d", what, fuse_reads, reads + 1));
    endtask

    // Enter test mode in each core cycle around a segment's verdict
    // One step sets the scan lock in the cycle where the segment verifies, before its first beat is offered.
    // No beat may be offered under the lock, so that slot must not start sending, which a single edge of test
    // mode shows. With a longer test mode the state is read while test_mode is 1 and must not move after it.
    static task automatic sweep_scan_entry(input int first_delay, input int last_delay, input bit read_in_test);
      logic [31:0] status_test;
      logic [31:0] frames_test;
      logic [31:0] verified_test;
      logic [31:0] status;
      logic [31:0] frames_before;
      logic [2:0] state;
      string what;
      string length;
      int segment;
      int reads;
      int waited;
      bit offered;
      int outcomes [0:4];
      for (int i = 0; i < 5; i++)
        outcomes[i] = 0;
      length = read_in_test ? "while STATUS is read" : "for one edge";
      host_verbose = 1'b0;
      note($sformatf("test mode %s, entered %0d to %0d core cycles after a segment's last tag word", length,
                     first_delay, last_delay));
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        segment = delay % segment_total;
        what = $sformatf("test mode %s, %0d cycles after segment %0d", length, delay, segment);
        reads = fuse_reads;
        repeat (24) @(posedge hclk);
        read_register(ADDRESS_FRAMES, frames_before);

        // Send one segment and enter test mode a set number of cycles after its last word
        ready_mode = READY_LOW;
        host_send(segment, segment);
        waited = 0;
        while (segment_state[segment] == UNSENT && waited < 20000) begin
          @(posedge core_clk);
          waited = waited + 1;
        end
        if (segment_state[segment] == UNSENT)
          fail($sformatf("%s: the segment was not taken", what));
        repeat (delay) @(posedge core_clk);
        #0.1;
        offered = fw_valid;

        // Hold the port in reset over a one-edge test mode
        // With the port open, cfg_ready returns for up to two cfg_clk cycles after test_mode falls, until
        // the lock reaches the port domain, and words are taken under the lock. The interface forbids that,
        // and the scanpulse run checks it.
        if (!read_in_test)
          assert_cfg_reset();
        test_mode_request = 1'b1;

        // Read the state that test mode froze, or leave after one edge
        if (read_in_test) begin
          repeat (24) @(posedge hclk);
          read_status(status_test);
          read_register(ADDRESS_FRAMES, frames_test);
          read_register(ADDRESS_VERIFIED, verified_test);
          test_mode_request = 1'b0;
        end else begin
          @(posedge core_clk);
          test_mode_request = 1'b0;
          #(minimum_reset());
          release_cfg_reset();
        end

        // Raise fw_ready under the scan lock
        ready_mode = READY_HIGH;
        repeat (400) @(posedge core_clk);
        repeat (24) @(posedge hclk);
        read_status(status);
        state = 3'd0;
        for (int slot = 0; slot < 4; slot++)
          if (status[16 + 3 * slot +: 3] != 3'd0)
            state = status[16 + 3 * slot +: 3];
        if (state <= 3'd4)
          outcomes[state] += 1;
        if ((status & SCAN_LOCK) == 0)
          fail($sformatf("%s: STATUS %s without the scan lock", what, status_text(status)));
        if (state == 3'd4 && !offered)
          fail($sformatf("%s: the slot is sending with no beat offered: %s", what, status_text(status)));
        if (read_in_test && (status & SLOT_BITS) != (status_test & SLOT_BITS))
          fail($sformatf("%s: slot states moved under the scan lock from %s to %s", what, status_text(status_test),
                         status_text(status)));
        expect_counters({what, ", under the scan lock"}, read_in_test ? int'(verified_test) : -1, int'(frames_before),
                        -1);
        if (read_in_test && frames_test != frames_before)
          fail($sformatf("%s: FRAME_COUNT %0d in test mode, %0d before", what, frames_test, frames_before));

        // Leave the lock and resend the segment whole
        pulse_core_reset(minimum_reset());
        pulse_cfg_reset(minimum_reset());
        wait_written({what, ", resent after the scan lock"}, 20000);
        expect_counters({what, ", resent after the scan lock"}, 1, segment_frames[segment], 1);
        if (fuse_reads != reads + 1)
          fail($sformatf("%s: %0d fuse reads, expected %0d", what, fuse_reads, reads + 1));
      end
      note($sformatf("test mode %s: slots complete %0d, verified %0d, sending %0d under the scan lock", length,
                     outcomes[2], outcomes[3], outcomes[4]));
      host_verbose = 1'b1;
    endtask

    // Enter test mode over the reads of a four-frame segment in each slot
    // A frame address is read only with the first beat of each frame, so a given entry into test mode may
    // meet no such read. Entries from 0 to 27 core cycles after the last tag word cover the reads around
    // the verdict and the first frames sent. Slots are allocated from slot 0 after core_rst_n, so shorter
    // segments ahead place the tested one in the wanted slot.
    static task automatic sweep_scan_reads();
      localparam int TESTED = 3;
      string what;
      int waited;
      host_enable = 1'b0;
      load_case("mixed");
      host_verbose = 1'b0;
      note($sformatf("test mode entered 0 to 27 core cycles after the last tag word of segment %0d in each slot",
                     TESTED));
      for (int slot = 0; slot < 4; slot++) begin
        for (int delay = 0; delay < 28; delay++) begin
          what = $sformatf("test mode %0d cycles after the last tag word in slot %0d", delay, slot);

          // Leave the lock and fill the slots ahead
          host_enable = 1'b0;
          pulse_core_reset(minimum_reset());
          pulse_cfg_reset(minimum_reset());
          ready_mode = READY_HIGH;
          if (slot > 0) begin
            host_send(0, slot - 1);
            wait_written({what, ", segments ahead"}, 20000);
          end

          // Send the tested segment and enter test mode after its last word
          host_send(TESTED, TESTED);
          waited = 0;
          while (segment_state[TESTED] == UNSENT && waited < 20000) begin
            @(posedge core_clk);
            waited = waited + 1;
          end
          if (segment_state[TESTED] == UNSENT)
            fail($sformatf("%s: the segment was not taken", what));
          repeat (delay) @(posedge core_clk);
          test_mode_request = 1'b1;
          repeat (8) @(posedge core_clk);
          test_mode_request = 1'b0;
          repeat (4) @(posedge core_clk);
        end
      end

      // Leave the lock and check a working block
      host_enable = 1'b0;
      pulse_core_reset(minimum_reset());
      pulse_cfg_reset(minimum_reset());
      host_verbose = 1'b1;
      host_send(0, TESTED);
      wait_written("after test mode over the reads", 20000);
      note($sformatf("test mode over the reads: %0d SRAM reads in test mode", brume_tb_pins::memory_reads));
    endtask

    // Scan entry and exit
    static task automatic run_scan();
      realtime saved_core;
      realtime saved_cfg;
      realtime saved_hclk;
      nominal_clocks();
      load_case("small");
      ready_mode = READY_HIGH;

      // Toggle scan_en with test_mode low during traffic
      scan_toggle = 1'b1;
      host_send(0, 3);
      power_on(0.0);
      wait_written("scan_en toggling in functional mode", 20000);
      scan_toggle = 1'b0;

      // Enter test mode and shift at 25 MHz
      saved_core = core_period;
      saved_cfg = cfg_period;
      saved_hclk = hclk_period;
      override_segment = 4;
      override_header[0] = 32'h0;
      override_header[1] = 32'h0;
      override_header[2] = 32'h0;
      override_header[3] = 32'h0;
      host_send(4, 7);
      wait_zeroize("illegal header before scan entry", 2000);
      wait_beats_idle(50);
      core_period = 40.0;
      cfg_period = 40.0;
      hclk_period = 40.0;
      @(posedge core_clk);
      test_mode_request = 1'b1;
      repeat (2) @(posedge core_clk);
      scan_toggle = 1'b1;
      note("test mode entered, shifting");
      repeat (600) @(posedge core_clk);
      scan_toggle = 1'b0;
      repeat (4) @(posedge core_clk);

      // Pulse the three resets in test mode, where they bypass the synchronizers
      note("cfg_rst_n, core_rst_n and hresetn pulsed in test mode");
      fork
        pulse_core_reset(minimum_reset());
        begin
          #(2.0 * core_period);
          pulse_cfg_reset(minimum_reset());
        end
        pulse_ahb_reset(4);
      join
      repeat (40) @(posedge core_clk);
      if (fuse_reads != 1)
        fail($sformatf("%0d fuse reads after a core_rst_n in test mode, expected 1", fuse_reads));
      expect_status("after core_rst_n in test mode", ALL_BITS, SCAN_LOCK);

      // Release the port reset at the edge before test mode ends
      pulse_cfg_reset(minimum_reset());
      @(negedge cfg_clk);
      test_mode_request = 1'b0;
      core_period = saved_core;
      cfg_period = saved_cfg;
      hclk_period = saved_hclk;
      note("test mode left");

      // Stay locked until core_rst_n
      check_port_closed("after scan exit", 500);
      pulse_ahb_reset(4);
      expect_status("after scan exit", SCAN_LOCK | PORT_OPEN, SCAN_LOCK);
      pulse_cfg_reset(minimum_reset());
      check_port_closed("after cfg_rst_n under the scan lock", 500);
      expect_status("after cfg_rst_n under the scan lock", SCAN_LOCK | PORT_OPEN, SCAN_LOCK);
      override_segment = -1;
      pulse_core_reset(minimum_reset());
      wait_written("after core_rst_n", 20000);
      expect_status("after core_rst_n", ALL_BITS, READY_STATE);
      if (fuse_reads != 2)
        fail($sformatf("%0d fuse reads, expected 2", fuse_reads));

      // Hold segments across test mode at three beats
      // With the third beat held the frame's last beat waits right behind it, and with the last beat
      // held no segment follows. Neither may be counted as a frame when fw_ready rises under the lock.
      hold_across_scan_lock(0, 1, 0);
      hold_across_scan_lock(2, 3, 2);
      hold_across_scan_lock(4, 4, 3);
      sweep_scan_entry(10, 22, 1'b0);
      sweep_scan_entry(10, 22, 1'b1);
      sweep_scan_reads();
    endtask

    // Check one cfg_clk edge from test_mode rising to core_rst_n
    static function automatic void pulse_edge(bit valid, bit ready, bit test);
      pulse_edges = pulse_edges + 1;
      if (!valid)
        pulse_idle_edges = pulse_idle_edges + 1;
      if (ready) begin
        pulse_ready_edges = pulse_ready_edges + 1;
        if (valid)
          pulse_taken = pulse_taken + 1;
        fail($sformatf("%s: cfg_ready is 1 at cfg_clk edge %0d, %0.3f ns after test_mode rose, test_mode %0b%s",
                       pulse_phase, pulse_edges, $realtime - pulse_rise_time, test, valid ? ", word taken" : ""));
      end
    endfunction

    // Wait for the key, H and an open port after the resets
    static task automatic wait_port_open(input string what, input int reads);
      longint earlier;
      int waited;
      earlier = words_accepted;
      waited = 0;
      while ((fuse_reads == reads || words_accepted == earlier) && waited < 4000) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (fuse_reads != reads + 1 || words_accepted == earlier)
        fail($sformatf("%s: %0d fuse reads and %0d words taken after the resets", what, fuse_reads - reads,
                       words_accepted - earlier));
    endtask

    // Raise test_mode for exactly one core_clk rising edge with the port open
    // The pulse is one core period long and starts clear of every core_clk and cfg_clk edge, so it holds
    // exactly one rising core_clk edge. Every cfg_clk edge is checked from the rise until core_rst_n.
    static task automatic scan_pulse(input string what, output bit failed, output bit offered);
      logic [31:0] status;
      int ready_before;
      int taken_before;
      while (near_edge(core_edge, core_period) || near_edge(cfg_edge, cfg_period))
        #0.05;
      pulse_phase = $sformatf("%s, test_mode rose %0.3f ns after cfg_clk", what, $realtime - cfg_edge);
      if (cfg_edge - last_accept_time > 0.001 || !cfg_valid)
        fail($sformatf("%s: no word was taken at the cfg_clk edge before test_mode rose", pulse_phase));
      offered = fw_valid;
      ready_before = pulse_ready_edges;
      taken_before = pulse_taken;

      // Pulse test_mode
      pulse_rise_time = $realtime;
      pulse_edges = 0;
      pulse_idle_edges = 0;
      pulse_watch = 1'b1;
      test_pulse_request = 1'b1;
      #(core_period);
      test_pulse_request = 1'b0;
      if (!scan_lock_model)
        fail($sformatf("%s: no core_clk rising edge in test mode", pulse_phase));

      // Read the scan lock once the snapshot has been renewed
      repeat (24) @(posedge hclk);
      read_status(status);
      if ((status & SCAN_LOCK) == 0)
        fail($sformatf("%s: STATUS %s without the scan lock", pulse_phase, status_text(status)));

      // Leave test mode
      wait_clear_of_edges();
      pulse_watch = 1'b0;
      if (pulse_idle_edges != 0)
        fail($sformatf("%s: the host offered no word at %0d of %0d cfg_clk edges", pulse_phase, pulse_idle_edges,
                       pulse_edges));
      failed = pulse_ready_edges != ready_before;
      note($sformatf("%s: %0d cfg_clk edges checked, cfg_ready 1 at %0d, %0d words taken", pulse_phase,
                     pulse_edges, pulse_ready_edges - ready_before, pulse_taken - taken_before));
      pulse_core_reset(minimum_reset());
      pulse_cfg_reset(minimum_reset());
    endtask

    // One-edge test mode with the port open
    static task automatic run_scanpulse();
      string what;
      int phases;
      int failing;
      int offered_count;
      int reads;
      int steps;
      int waited;
      bit failed;
      bit offered;
      nominal_clocks();
      load_case("small");
      ready_mode = READY_LOW;
      host_verbose = 1'b0;
      host_send(0, segment_total - 1);
      phases = 0;
      failing = 0;
      reads = fuse_reads;
      power_on(0.0);

      // Sweep the pulse over one cfg_clk period
      steps = 32;
      note($sformatf("test mode pulsed at %0d phases over one cfg_clk period", steps));
      for (int step = 0; step < steps; step++) begin
        what = $sformatf("phase %0d", step);
        wait_port_open(what, reads);
        repeat (4) @(posedge cfg_clk);
        #(0.1 + step * cfg_period / steps);
        reads = fuse_reads;
        scan_pulse(what, failed, offered);
        phases = phases + 1;
        failing = failing + int'(failed);
        host_send(0, segment_total - 1);
      end

      // Sweep the pulse over the verdict of a one-frame segment
      // The writer is held off, so the first beat of segment 0 is offered from its verdict on.
      offered_count = 0;
      note("test mode pulsed in each core cycle from 10 to 24 cycles after the last tag word of segment 0");
      for (int delay = 10; delay <= 24; delay++) begin
        what = $sformatf("%0d core cycles after segment 0", delay);
        wait_port_open(what, reads);
        waited = 0;
        while (segment_state[0] == UNSENT && waited < 20000) begin
          @(posedge core_clk);
          waited = waited + 1;
        end
        if (segment_state[0] == UNSENT)
          fail($sformatf("%s: segment 0 was not taken", what));
        repeat (delay) @(posedge core_clk);
        #(core_period / 4.0);
        reads = fuse_reads;
        scan_pulse(what, failed, offered);
        phases = phases + 1;
        failing = failing + int'(failed);
        offered_count = offered_count + int'(offered);
        host_send(0, segment_total - 1);
      end
      note($sformatf("first beat of segment 0 offered before test_mode rose in %0d of 15 verdict phases",
                     offered_count));
      note($sformatf("%0d of %0d phases failed, cfg_ready 1 at %0d cfg_clk edges, %0d words taken under the scan lock",
                     failing, phases, pulse_ready_edges, pulse_taken));

      // Check a working block after the last pulse
      host_verbose = 1'b1;
      ready_mode = READY_HIGH;
      wait_written("after the pulses", 20000);
      expect_counters("after the pulses", segment_total, segment_total, segment_total);
      expect_status("after the pulses", ALL_BITS, READY_STATE);
    endtask

    // Port clock faster than half the core clock
    static task automatic run_fastcfg();
      real bits;
      longint words_before;
      realtime start;
      nominal_clocks();
      load_case("workload");
      verdict_check = 1'b1;
      ready_mode = READY_HIGH;
      cfg_period = 10.0;
      host_send(0, 2);
      power_on(0.0);
      wait_written("cfg_clk at 10 ns", 30000);
      bits = 32.0 * real'(words_accepted) / ((last_accept_time - first_accept_time) / core_period);
      note($sformatf("%0.3f bits per core cycle at 10 ns, worst verdict %0d", bits, verdict_worst));

      // Rerun at 8.5 ns
      host_enable = 1'b0;
      wait_beats_idle(50);
      cfg_period = 8.5;
      words_before = words_accepted;
      start = $realtime;
      host_send(3, 5);
      wait_written("cfg_clk at 8.5 ns", 30000);
      bits = 32.0 * real'(words_accepted - words_before) / ((last_accept_time - start) / core_period);
      note($sformatf("%0.3f bits per core cycle at 8.5 ns, worst verdict %0d", bits, verdict_worst));

      // Run every frame count at 8.5 ns under back-pressure
      verdict_check = 1'b0;
      host_enable = 1'b0;
      load_case("mixed");
      pulse_core_reset(minimum_reset());
      ready_mode = READY_BURSTS;
      ready_percent = 70;
      host_send(0, 9);
      wait_written("mixed at 8.5 ns", 60000);
      expect_status("cfg_clk at 8.5 ns", ALL_BITS, READY_STATE);
    endtask

    // Carry FRAME_COUNT into bit 16
    // GHASH takes a frame every 32 core cycles, so 65,536 frames take about
    // 2.2 million core cycles. The sign-off runs this alone as an extra bench,
    // outside the twelve main runs and their time budget.
    static task automatic run_framecount();
      localparam int SEGMENTS = 512;
      int sent;
      int last;
      nominal_clocks();
      load_case("workload");
      ready_mode = READY_HIGH;
      power_on(0.0);
      host_verbose = 1'b0;
      note($sformatf("%0d full segments, %0d frames", SEGMENTS, 128 * SEGMENTS));

      // Slow hclk while the AHB is idle
      // Every clock edge costs an evaluation of the whole design, so hclk at
      // 100 ns nearly halves the run time.
      hclk_period = 100.0;

      // Send rounds of the case's segments
      sent = 0;
      while (sent < SEGMENTS) begin
        last = (SEGMENTS - sent < segment_total) ? SEGMENTS - sent - 1 : segment_total - 1;
        host_send(0, last);
        sent = sent + last + 1;
        wait_written($sformatf("%0d frames", 128 * sent), 40000);
      end

      // Check the counters past the carry at the nominal hclk
      hclk_period = round_ps(period_ns * 10.0 / 8.333);
      host_verbose = 1'b1;
      expect_counters("FRAME_COUNT into bit 16", SEGMENTS, 128 * SEGMENTS, SEGMENTS);
      expect_status("FRAME_COUNT into bit 16", ALL_BITS, READY_STATE);
    endtask

  endclass

  // Apply the class tasks' requests to the inputs from module processes.
  // A write made inside a class task can leave the design's combinational
  // logic stale in Verilator, so no class task writes an input.

  // Follow the asynchronous reset requests at once
  always @(posedge core_rst_n_request or negedge core_rst_n_request)
    core_rst_n = core_rst_n_request;

  always @(posedge cfg_rst_n_request or negedge cfg_rst_n_request)
    cfg_rst_n = cfg_rst_n_request;

  // Drive the AHB inputs between rising hclk edges
  always @(negedge hclk) begin
    hresetn = hresetn_request;
    hsel = hsel_request;
    haddr = haddr_request;
    htrans = htrans_request;
    hwrite = hwrite_request;
    hsize = hsize_request;
    hwdata = hwdata_request;
    hready_forced = hready_forced_request;
    hready_value = hready_value_request;
  end

  // Change test_mode between rising core_clk edges, or at once for a timed pulse
  always @(negedge core_clk or posedge test_pulse_request or negedge test_pulse_request)
    test_mode = test_mode_request || test_pulse_request;

  // Generate the three clocks, with periods that a run may change
  initial begin : core_clock
    realtime full;
    realtime high;
    wait (clocks_enabled);
    #(core_phase);
    forever begin
      full = Bench::round_ps(core_period);
      high = Bench::round_ps(full / 2.0);
      core_clk = 1'b1;
      core_edge = $realtime;
      #(high);
      core_clk = 1'b0;
      #(full - high);
    end
  end

  initial begin : cfg_clock
    realtime full;
    realtime high;
    wait (clocks_enabled);
    #(cfg_phase);
    forever begin
      full = Bench::round_ps(cfg_period);
      high = Bench::round_ps(full / 2.0);
      cfg_clk = 1'b1;
      cfg_edge = $realtime;
      #(high);
      cfg_clk = 1'b0;
      #(full - high);
    end
  end

  initial begin : ahb_clock
    realtime full;
    realtime high;
    wait (clocks_enabled);
    #(hclk_phase);
    forever begin
      full = Bench::round_ps(hclk_period);
      high = Bench::round_ps(full / 2.0);
      hclk = 1'b1;
      hclk_edge = $realtime;
      #(high);
      hclk = 1'b0;
      #(full - high);
    end
  end

  // Apply the host's word between rising edges, and check that cfg_ready ignores it
  always @(negedge cfg_clk) begin
    logic ready_earlier;
    logic [2:0] held_earlier;
    ready_earlier = cfg_ready;
    held_earlier = {cfg_rst_n, core_rst_n, test_mode};
    cfg_valid = host_valid_next;
    cfg_data = host_data_next;
    #0.01;
    if (checks_enabled && cfg_ready !== ready_earlier && held_earlier == {cfg_rst_n, core_rst_n, test_mode})
      Bench::fail("cfg_ready changed with cfg_valid");
  end

  // Check that cfg_ready is low where the core reset clears the scan lock
  always @(negedge core_rst_n) begin
    #0.01;
    if (checks_enabled && scan_lock_model && cfg_ready)
      Bench::fail("cfg_ready is high where the scan lock clears");
  end

  // Check the port's ready and take words
  always @(posedge cfg_clk) begin
    if (checks_enabled) begin
      if ((!cfg_rst_n || !core_rst_n) && cfg_ready)
        Bench::fail("cfg_ready is high while a port reset is asserted");
      if ((previous_test_mode_cfg || previous_scan_lock_cfg) && cfg_ready)
        Bench::fail($sformatf("cfg_ready is high %0.1f ns after test_mode rose", $realtime - test_mode_time));
      if (zeroize_seen && $realtime - zeroize_time > 4.0 * cfg_period && cfg_ready)
        Bench::fail("cfg_ready is high after the rollback");
    end
    previous_test_mode_cfg = test_mode;
    previous_scan_lock_cfg = scan_lock_model;
    if (checks_enabled && cfg_valid && cfg_ready)
      Bench::host_accept(cfg_data);
    Bench::host_plan();
  end

  // Drive fw_ready between rising edges, and check that fw_valid ignores it
  always @(negedge core_clk) begin
    logic valid_earlier;
    logic [1:0] held_earlier;
    valid_earlier = fw_valid;
    held_earlier = {core_rst_n, test_mode};
    case (ready_mode)
      READY_HIGH: fw_ready = 1'b1;
      READY_LOW: fw_ready = 1'b0;
      READY_RANDOM: fw_ready = Bench::random_below(100) < ready_percent;
      default: begin
        if (ready_stall > 0) begin
          ready_stall = ready_stall - 1;
          fw_ready = 1'b0;
        end else if (Bench::random_below(64) == 0) begin
          ready_stall = Bench::random_below(300);
          fw_ready = 1'b0;
        end else begin
          fw_ready = Bench::random_below(100) < ready_percent;
        end
      end
    endcase
    #0.01;
    if (checks_enabled && fw_valid !== valid_earlier && held_earlier == {core_rst_n, test_mode})
      Bench::fail("fw_valid changed with fw_ready");
  end

  // Check the frame-write pins in every cycle without a beat
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (checks_enabled && !test_mode && fw_valid !== 1'b1) begin
      idle_cycles = idle_cycles + 1;
      if (fw_addr !== '0 || fw_data !== '0 || fw_last !== 1'b0) begin
        idle_faults = idle_faults + 1;
        if (idle_faults <= 4)
          Bench::fail($sformatf("core cycle %0d, fw_valid 0: fw_addr %08h fw_data %032h fw_last %0b (core_rst_n %0b zeroize_req %0b)",
                                core_cycle, fw_addr, fw_data, fw_last, core_rst_n, zeroize_req));
      end
    end
  end

  // Pass test mode to the bound watchers and report what they saw
  always @(test_mode)
    brume_tb_pins::test_mode = test_mode;

  always @(posedge core_clk or posedge cfg_clk) begin
    while (brume_tb_pins::events.size() != 0) begin
      watch_reports = watch_reports + 1;
      if (watch_reports <= 4)
        Bench::fail(brume_tb_pins::events.pop_front());
      else
        void'(brume_tb_pins::events.pop_front());
    end
  end

  // Check the core-side outputs and take beats
  always @(posedge core_clk) begin
    bit valid;
    bit ready;
    bit zeroize;
    bit blocked;
    valid = fw_valid;
    ready = fw_ready;
    zeroize = zeroize_req;
    blocked = previous_test_mode_core || scan_lock_model;
    if (checks_enabled) begin

      // Check outputs held by reset and test mode
      if (!core_rst_n && (valid || zeroize || fuse_sense || fuse_shift))
        Bench::fail("a core output is active while core_rst_n is asserted");
      if (core_rst_n && blocked && (valid || zeroize || fuse_sense || fuse_shift))
        Bench::fail($sformatf("a core output is active %0.1f ns after test_mode rose", $realtime - test_mode_time));
      if (!test_mode && scan_out !== '0)
        Bench::fail($sformatf("scan_out is %04h with test_mode at 0", scan_out));
      if (test_mode && previous_test_mode_core && !scan_en && scan_out !== '0)
        Bench::fail($sformatf("scan_out is %04h while not shifting", scan_out));

      // Check the valid/ready hold rule
      if (core_rst_n && previous_core_reset && previous_valid && !previous_ready && !test_mode) begin
        if (!valid)
          Bench::fail("fw_valid fell before its beat was taken");
        else if (fw_addr !== previous_address || fw_data !== previous_data || fw_last !== previous_last)
          Bench::fail("an offered beat changed before it was taken");
      end

      // Check the rollback rules
      if (core_rst_n && zeroize) begin
        if (!previous_zeroize && !zeroize_seen) begin
          zeroize_seen = 1'b1;
          zeroize_time = $realtime - core_period;
          if (!zeroize_allowed)
            Bench::fail("zeroize_req rose with no failure or rollback request");
          if (failing_segment >= 0 && zeroize_allowed) begin
            zeroize_verdict = Bench::core_cycles_between(segment_accept_time[failing_segment], zeroize_time);
            Bench::note($sformatf("zeroize_req rose %0d cycles after segment %0d", zeroize_verdict,
                           failing_segment));
          end else begin
            Bench::note("zeroize_req rose");
          end
        end
        if (valid && !previous_valid && previous_zeroize)
          Bench::fail("fw_valid rose while zeroize_req was high");
        if (valid && zeroize_beats > 0)
          Bench::fail("fw_valid stayed high after the last beat under rollback");
        if (valid && ready)
          zeroize_beats = zeroize_beats + 1;
      end
      if (core_rst_n && previous_core_reset && previous_zeroize && !zeroize && !blocked && !test_mode)
        Bench::fail("zeroize_req fell without core_rst_n");

      // Follow the fuse protocol
      if (!core_rst_n) begin
        fuse_phase = FUSE_IDLE;
        fuse_count = 0;
      end else if (!blocked) begin
        Bench::fuse_check(fuse_sense, fuse_shift);
      end

      // Check that beats follow on consecutive cycles while fw_ready stays high
      if (!ready)
        steady_segment = 1'b0;
      if (core_rst_n && previous_core_reset && !zeroize && !blocked && !test_mode && steady_segment && receive_beat > 0
          && previous_valid && previous_ready && !valid)
        Bench::fail($sformatf("a gap after beat %0d of a segment with fw_ready held at 1", receive_beat));

      // Check the first beat after a segment boundary
      if (boundary_armed) begin
        boundary_armed = 1'b0;
        if (core_rst_n && previous_core_reset && !zeroize && !previous_zeroize && !blocked && !test_mode)
          Bench::boundary_check(valid);
      end

      // Take beats
      if (core_rst_n && valid && ready && receive_beat == 0)
        steady_segment = ready_mode == READY_HIGH;
      if (core_rst_n && valid && !previous_valid)
        Bench::valid_rose(fw_addr, fw_data);
      if (core_rst_n && valid)
        last_valid_time = $realtime;
      if (core_rst_n && valid && ready)
        Bench::receive(fw_addr, fw_data, fw_last);
    end

    // Track the scan lock
    // The timing bound on the lock's gate into cfg_ready rests on the pin being low wherever the lock changes.
    if (checks_enabled && test_mode && !scan_lock_model && cfg_ready)
      Bench::fail("cfg_ready is high where the scan lock sets");
    if (test_mode)
      scan_lock_model = 1'b1;
    else if (!core_rst_n)
      scan_lock_model = 1'b0;

    previous_valid = valid && core_rst_n;
    previous_ready = ready;
    previous_address = fw_addr;
    previous_data = fw_data;
    previous_last = fw_last;
    previous_zeroize = zeroize && core_rst_n;
    previous_core_reset = core_rst_n;
    previous_test_mode_core = test_mode;
  end

  // Watch the port through a test-mode pulse
  always @(posedge cfg_clk) begin
    if (checks_enabled && pulse_watch)
      Bench::pulse_edge(cfg_valid, cfg_ready, test_mode);
  end

  // Note when test mode begins
  always @(posedge test_mode)
    test_mode_time = $realtime;

  // AHB checks
  always @(posedge hclk) begin
    if (checks_enabled && (hreadyout !== 1'b1 || hresp !== 1'b0))
      Bench::fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
  end

  // Toggle the scan inputs
  always @(negedge core_clk) begin
    if (scan_toggle) begin
      scan_en = Bench::random_below(4) != 0;
      scan_in = 16'(Bench::random_word());
    end else begin
      scan_en = 1'b0;
    end
  end

  // Stop a run that hangs
  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    Bench::fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    Bench::finish_run();
  end

  // Select and start the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", error_limit));
    random_state = 32'h9E37_79B9 ^ 32'(seed * 747796405);
    if (random_state == '0)
      random_state = 32'h1;
    core_phase = 0.5 + real'(Bench::random_below(1000)) / 1000.0;
    cfg_phase = core_phase + 1.0 + real'(Bench::random_below(5000)) / 1000.0;
    hclk_phase = 0.5 + real'(Bench::random_below(9000)) / 1000.0;
    for (int i = 0; i < 4; i++)
      override_header[i] = '0;
    Bench::note($sformatf("seed %0d, core_clk %0.3f ns", seed, period_ns));
    case (test_name)
      "workload": watchdog_ns = 400.0e3;
      "fastcfg": watchdog_ns = 400.0e3;
      "framecount": watchdog_ns = 25.0e6;
      default: watchdog_ns = 2.0e6;
    endcase
    watchdog_armed = 1'b1;
    case (test_name)
      "workload": Bench::run_workload();
      "tagfail": Bench::run_tagfail();
      "backpressure": Bench::run_backpressure();
      "badheader": Bench::run_badheader();
      "startup": Bench::run_startup();
      "resetalone": Bench::run_resetalone();
      "resetmin": Bench::run_resetmin();
      "resetsweep": Bench::run_resetsweep();
      "ahb": Bench::run_ahb();
      "scan": Bench::run_scan();
      "scanpulse": Bench::run_scanpulse();
      "fastcfg": Bench::run_fastcfg();
      "framecount": Bench::run_framecount();
      default: Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::finish_run();
  end

endmodule

`ifdef BRUME_TB_PINS

// SRAM read watcher
module brume_tb_memory_watch (
  input logic clock,
  input logic enable,
  input logic read
);

  initial
    brume_tb_pins::memories = brume_tb_pins::memories + 1;

  // Flag every read at a rising clock edge in test mode
  always @(posedge clock) begin
    if (brume_tb_pins::enabled && brume_tb_pins::test_mode && enable === 1'b1 && read === 1'b1) begin
      brume_tb_pins::memory_reads = brume_tb_pins::memory_reads + 1;
      brume_tb_pins::events.push_back($sformatf("%m: SRAM read at %0.3f ns with test_mode at 1", $realtime));
    end
  end

endmodule

// Reset synchronizer output watcher
module brume_tb_reset_watch (
  input logic port,
  input logic reset
);

  initial
    brume_tb_pins::synchronizers = brume_tb_pins::synchronizers + 1;

  // Compare the output with its port once both have settled
  always @(port or reset or brume_tb_pins::test_mode) begin
    #0.001;
    if (brume_tb_pins::enabled && brume_tb_pins::test_mode && reset !== port) begin
      brume_tb_pins::reset_faults = brume_tb_pins::reset_faults + 1;
      brume_tb_pins::events.push_back($sformatf("%m: reset %b with its port at %b at %0.3f ns in test mode", reset,
                                                port, $realtime));
    end
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist brume_tb_memory_watch memory_watch (.clock(A_CLK), .enable(A_MEN), .read(A_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist brume_tb_memory_watch memory_watch (.clock(A_CLK), .enable(A_MEN), .read(A_REN));
bind brume_reset_sync brume_tb_reset_watch reset_watch (.port(rst_n_in), .reset(rst_n_out));

`endif
