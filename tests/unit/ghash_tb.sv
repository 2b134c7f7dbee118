// GHASH and tag unit testbench

module ghash_tb;

  localparam int CASE_DEPTH = 8192;

  typedef struct packed {
    int           edge_index;
    logic [127:0] value;
  } digest_expect_t;

  typedef struct packed {
    int   edge_index;
    logic pass;
  } verdict_expect_t;

  typedef struct packed {
    int           edge_index;
    logic         is_tag;
    logic [127:0] value;
  } side_event_t;

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         secret_clear;
  logic [127:0] hash_subkey;
  logic         hash_subkey_valid;
  logic         hash_valid;
  logic [127:0] hash_block;
  logic         hash_last;
  logic         hash_ready;
  logic         hash_done_block;
  logic         digest_valid;
  logic [127:0] digest;
  logic         segment_abort;
  logic         counter_mask_valid;
  logic [127:0] counter_mask;
  logic         tag_valid;
  logic [127:0] tag_block;
  logic         verdict_valid;
  logic         verdict_pass;

  int              edge_index;
  int              checks;
  int              errors;
  int              last_accept_edge;
  int              prev_issue_edge;
  logic            monitor_enable;
  int              done_expect [$];
  digest_expect_t  digest_expect [$];
  verdict_expect_t verdict_expect [$];
  side_event_t     side_events [$];
  logic [127:0]    segment_blocks [$];
  int              segment_gaps [$];
  logic [143:0]    case_memory [CASE_DEPTH];

  // Test case 2 of "The Galois/Counter Mode of Operation (GCM)" (McGrew and
  // Viega), Appendix B
  localparam logic [127:0] CASE2_SUBKEY = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
  localparam logic [127:0] CASE2_CIPHER = 128'h0388dace60b6a392f328c2b971b2fe78;
  localparam logic [127:0] CASE2_LENGTH = 128'h00000000000000000000000000000080;
  localparam logic [127:0] CASE2_GHASH = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;

  // Test case 4 of the same appendix
  localparam logic [127:0] CASE4_SUBKEY = 128'hb83b533708bf535d0aa6e52980d53b78;
  localparam logic [127:0] CASE4_HEADER0 = 128'hfeedfacedeadbeeffeedfacedeadbeef;
  localparam logic [127:0] CASE4_HEADER1 = 128'habaddad2000000000000000000000000;
  localparam logic [127:0] CASE4_CIPHER0 = 128'h42831ec2217774244b7221b784d0d49c;
  localparam logic [127:0] CASE4_CIPHER1 = 128'he3aa212f2c02a4e035c17e2329aca12e;
  localparam logic [127:0] CASE4_CIPHER2 = 128'h21d514b25466931c7d8f6a5aac84aa05;
  localparam logic [127:0] CASE4_CIPHER3 = 128'h1ba30b396a0aac973d58e09100000000;
  localparam logic [127:0] CASE4_LENGTH = 128'h00000000000000a000000000000001e0;
  localparam logic [127:0] CASE4_GHASH = 128'h698e57f70e6ecc7fd9463b7260a9ae5f;
  localparam logic [127:0] CASE4_X1 = 128'hed56aaf8a72d67049fdb9228edba1322;

  brume_ghash u_ghash (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .secret_clear      (secret_clear),
    .hash_subkey       (hash_subkey),
    .hash_subkey_valid (hash_subkey_valid),
    .hash_valid        (hash_valid),
    .hash_block        (hash_block),
    .hash_last         (hash_last),
    .hash_ready        (hash_ready),
    .hash_done_block   (hash_done_block),
    .digest_valid      (digest_valid),
    .digest            (digest),
    .segment_abort     (segment_abort)
  );

  brume_tag u_tag (
    .clk                (clk),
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

  // Run clock and edge count
  // The bench drives and reads the unit on falling edges and checks pulses
  // on rising edges. Rising edge k reads edge_index k, and the falling edge
  // after it reads k + 1, the edge that will sample what it drives.
  initial begin
    clk = 1'b0;
    edge_index = 0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
  end

  task automatic fail(input string message);
    $display("ghash_tb: MISS at edge %0d: %s", edge_index, message);
    errors++;
  endtask

  task automatic pass_check();
    checks++;
  endtask

  // Check pulses against expectations
  always @(posedge clk) begin
    if (monitor_enable) begin
      if (hash_done_block) begin
        if (done_expect.size() == 0) begin
          fail("hash_done_block not expected");
        end else if (done_expect[0] != edge_index) begin
          fail($sformatf("hash_done_block expected at edge %0d", done_expect[0]));
          void'(done_expect.pop_front());
        end else begin
          void'(done_expect.pop_front());
          pass_check();
        end
      end else if (done_expect.size() != 0 && done_expect[0] < edge_index) begin
        fail($sformatf("hash_done_block missing at edge %0d", done_expect[0]));
        void'(done_expect.pop_front());
      end

      if (digest_valid) begin
        if (digest_expect.size() == 0) begin
          fail("digest_valid not expected");
        end else begin
          if (digest_expect[0].edge_index != edge_index) begin
            fail($sformatf("digest_valid expected at edge %0d", digest_expect[0].edge_index));
          end else if (digest !== digest_expect[0].value) begin
            fail($sformatf("digest %032h, expected %032h", digest, digest_expect[0].value));
          end else begin
            pass_check();
          end
          void'(digest_expect.pop_front());
        end
      end else if (digest_expect.size() != 0 && digest_expect[0].edge_index < edge_index) begin
        fail($sformatf("digest_valid missing at edge %0d", digest_expect[0].edge_index));
        void'(digest_expect.pop_front());
      end

      if (verdict_valid) begin
        if (verdict_expect.size() == 0) begin
          fail("verdict_valid not expected");
        end else begin
          if (verdict_expect[0].edge_index != edge_index) begin
            fail($sformatf("verdict_valid expected at edge %0d", verdict_expect[0].edge_index));
          end else if (verdict_pass !== verdict_expect[0].pass) begin
            fail($sformatf("verdict_pass %0b, expected %0b", verdict_pass, verdict_expect[0].pass));
          end else begin
            pass_check();
          end
          void'(verdict_expect.pop_front());
        end
      end else if (verdict_expect.size() != 0 && verdict_expect[0].edge_index < edge_index) begin
        fail($sformatf("verdict_valid missing at edge %0d", verdict_expect[0].edge_index));
        void'(verdict_expect.pop_front());
      end
    end
  end

  // Drive masks and tags at their edges
  // Events are queued at least one edge ahead, so this block never races
  // the process that queues them.
  always @(negedge clk) begin
    tag_valid <= 1'b0;
    counter_mask_valid <= 1'b0;
    while (side_events.size() != 0 && side_events[0].edge_index <= edge_index) begin
      if (side_events[0].edge_index != edge_index) begin
        fail("side event scheduled too late");
      end
      if (side_events[0].is_tag) begin
        tag_valid <= 1'b1;
        tag_block <= side_events[0].value;
      end else begin
        counter_mask_valid <= 1'b1;
        counter_mask <= side_events[0].value;
      end
      void'(side_events.pop_front());
    end
  end

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained();
    while (done_expect.size() != 0 || digest_expect.size() != 0 || verdict_expect.size() != 0 ||
           side_events.size() != 0) begin
      @(negedge clk);
    end
    wait_edges(2);
  endtask

  task automatic stop_offer();
    hash_valid = 1'b0;
    hash_last = 1'b0;
  endtask

  // Offer one block and check that it is taken with no bubble
  // The offer is withdrawn after the edge that takes it. A following call
  // in the same time step offers the next block, so no edge sees a gap.
  task automatic send_block(input logic [127:0] data, input logic last, input int gap,
                            output int accept_edge);
    int offer_edge;
    int expected_edge;
    if (gap > 0) begin
      hash_valid = 1'b0;
      wait_edges(gap);
    end
    hash_valid = 1'b1;
    hash_block = data;
    hash_last = last;
    offer_edge = edge_index;
    while (!hash_ready) begin
      @(negedge clk);
    end
    accept_edge = edge_index;
    @(negedge clk);
    expected_edge = max_of(offer_edge, last_accept_edge + 8);
    if (accept_edge != expected_edge) begin
      fail($sformatf("block taken at edge %0d, expected %0d", accept_edge, expected_edge));
    end else begin
      pass_check();
    end
    last_accept_edge = accept_edge;
    done_expect.push_back(accept_edge + 9);
    stop_offer();
  endtask

  // Load a new H while the unit is idle
  task automatic load_subkey(input logic [127:0] subkey);
    wait_drained();
    stop_offer();
    hash_subkey_valid = 1'b0;
    wait_edges(1);
    hash_subkey = subkey;
    hash_subkey_valid = 1'b1;
    wait_edges(2);
  endtask

  task automatic send_mask_now(input logic [127:0] mask);
    side_events.push_back('{edge_index: edge_index + 1, is_tag: 1'b0, value: mask});
    wait_edges(2);
  endtask

  // Play segment_blocks with its tag
  // The tag comes tag_delay edges after the last block is taken, never
  // before the previous verdict is issued, and carries the next segment's
  // mask so that no mask overtakes an earlier tag.
  task automatic play_segment(input logic [127:0] expected_digest, input logic [127:0] tag,
                              input logic expected_pass, input int tag_delay,
                              input logic has_next_mask, input logic [127:0] next_mask);
    int accept_edge;
    int digest_edge;
    int tag_edge;
    for (int i = 0; i < segment_blocks.size(); i++) begin
      send_block(segment_blocks[i], i == segment_blocks.size() - 1, segment_gaps[i], accept_edge);
    end
    digest_edge = accept_edge + 9;
    digest_expect.push_back('{edge_index: digest_edge, value: expected_digest});
    tag_edge = max_of(accept_edge + tag_delay, prev_issue_edge);
    side_events.push_back('{edge_index: tag_edge, is_tag: 1'b1, value: tag});
    if (has_next_mask) begin
      side_events.push_back('{edge_index: tag_edge, is_tag: 1'b0, value: next_mask});
    end
    verdict_expect.push_back('{edge_index: max_of(tag_edge, digest_edge) + 2, pass: expected_pass});
    prev_issue_edge = max_of(tag_edge, digest_edge) + 1;
    segment_blocks.delete();
    segment_gaps.delete();
  endtask

  task automatic queue_block(input logic [127:0] data, input int gap);
    segment_blocks.push_back(data);
    segment_gaps.push_back(gap);
  endtask

  task automatic queue_case2();
    queue_block(CASE2_CIPHER, 0);
    queue_block(CASE2_LENGTH, 0);
  endtask

  task automatic queue_case4();
    queue_block(CASE4_HEADER0, 0);
    queue_block(CASE4_HEADER1, 0);
    queue_block(CASE4_CIPHER0, 0);
    queue_block(CASE4_CIPHER1, 0);
    queue_block(CASE4_CIPHER2, 0);
    queue_block(CASE4_CIPHER3, 0);
    queue_block(CASE4_LENGTH, 0);
  endtask

  task automatic pulse_abort();
    segment_abort = 1'b1;
    wait_edges(1);
    segment_abort = 1'b0;
    last_accept_edge = -1000;
  endtask

  task automatic apply_reset();
    stop_offer();
    monitor_enable = 1'b0;
    rst_n = 1'b0;
    wait_edges(3);
    rst_n = 1'b1;
    monitor_enable = 1'b1;
    wait_edges(2);
    last_accept_edge = -1000;
    prev_issue_edge = -1000;
  endtask

  task automatic check_zero(input string name, input logic [127:0] value);
    if (value !== 128'h0) begin
      fail($sformatf("%s not cleared: %032h", name, value));
    end else begin
      pass_check();
    end
  endtask

  // Play the reference model's cases
  task automatic play_cases(input string path);
    int index;
    int segments;
    logic [7:0] kind;
    logic [7:0] gap;
    logic [127:0] data;
    logic [127:0] expected_digest;
    logic has_next_mask;
    logic [127:0] next_mask;
    logic mask_sent;

    for (int i = 0; i < CASE_DEPTH; i++) begin
      case_memory[i] = {8'hff, 136'h0};
    end
    $readmemh(path, case_memory);
    if (case_memory[0][143:136] == 8'hff) begin
      fail($sformatf("no cases read from %s", path));
      return;
    end

    index = 0;
    segments = 0;
    mask_sent = 1'b0;
    while (index < CASE_DEPTH) begin
      {kind, gap, data} = case_memory[index];
      index++;
      case (kind)
        8'h00: break;
        8'h01: load_subkey(data);
        8'h02: queue_block(data, int'(gap));
        8'h03: queue_block(data, int'(gap));
        8'h04: expected_digest = data;
        8'h05: begin
          if (!mask_sent) begin
            send_mask_now(data);
          end
          mask_sent = 1'b0;
        end
        8'h06, 8'h07: begin
          has_next_mask = 1'b0;
          next_mask = 128'h0;
          for (int j = index; j < CASE_DEPTH; j++) begin
            if (case_memory[j][143:136] == 8'h05) begin
              has_next_mask = 1'b1;
              next_mask = case_memory[j][127:0];
              break;
            end
            if (case_memory[j][143:136] != 8'h01) begin
              break;
            end
          end
          play_segment(expected_digest, data, kind == 8'h06, int'(gap), has_next_mask, next_mask);
          mask_sent = has_next_mask;
          segments++;
          if (segments % 10 == 0) begin
            $display("ghash_tb: random segments played: %0d", segments);
          end
        end
        default: begin
          fail($sformatf("bad case record %0d kind %02h", index - 1, kind));
          break;
        end
      endcase
    end
    stop_offer();
    wait_drained();
    $display("ghash_tb: random segments played: %0d", segments);
  endtask

  initial begin
    string case_path;
    int accept_edge;
    int tag_edge;
    int verdict_delay;

    rst_n = 1'b0;
    monitor_enable = 1'b0;
    test_mode = 1'b0;
    secret_clear = 1'b0;
    hash_subkey = 128'h0;
    hash_subkey_valid = 1'b0;
    hash_valid = 1'b0;
    hash_block = 128'h0;
    hash_last = 1'b0;
    segment_abort = 1'b0;
    counter_mask_valid = 1'b0;
    counter_mask = 128'h0;
    tag_valid = 1'b0;
    tag_block = 128'h0;
    checks = 0;
    errors = 0;
    last_accept_edge = -1000;
    prev_issue_edge = -1000;
    @(negedge clk);
    apply_reset();

    // Verdict latency probe
    // The digest is held back so that the verdict comes verdict_delay cycles
    // after tag_valid. Up to 22 must pass, and 23 must fire verdict_in_time.
    if ($value$plusargs("verdict_delay=%d", verdict_delay)) begin
      $display("ghash_tb: probe: verdict %0d cycles after the tag", verdict_delay);
      load_subkey(CASE4_SUBKEY);
      send_mask_now(128'h1);
      tag_edge = edge_index + 1;
      side_events.push_back('{edge_index: tag_edge, is_tag: 1'b1, value: CASE4_X1 ^ 128'h1});
      wait_edges(tag_edge + verdict_delay - 11 - edge_index);
      send_block(CASE4_HEADER0, 1'b1, 0, accept_edge);
      digest_expect.push_back('{edge_index: accept_edge + 9, value: CASE4_X1});
      verdict_expect.push_back('{edge_index: tag_edge + verdict_delay, pass: 1'b1});
      wait_drained();
      if (errors != 0 || checks == 0) begin
        $fatal(1, "ghash_tb: FAIL, %0d checks, %0d misses", checks, errors);
      end
      $display("ghash_tb: PASS, %0d checks, %0d misses", checks, errors);
      $finish;
    end else begin
      // Published vectors, two segments back to back each
      $display("ghash_tb: phase 1: test cases 2 and 4, back to back");
      load_subkey(CASE2_SUBKEY);
      send_mask_now(128'h0123456789abcdef0011223344556677);
      queue_case2();
      play_segment(CASE2_GHASH, CASE2_GHASH ^ 128'h0123456789abcdef0011223344556677, 1'b1, 12,
                   1'b1, 128'h89abcdef0123456789abcdef01234567);
      queue_case2();
      play_segment(CASE2_GHASH, CASE2_GHASH ^ 128'h89abcdef0123456789abcdef01234567, 1'b1, 4,
                   1'b0, 128'h0);
      load_subkey(CASE4_SUBKEY);
      send_mask_now(128'hfedcba98765432100f1e2d3c4b5a6978);
      queue_case4();
      play_segment(CASE4_GHASH, CASE4_GHASH ^ 128'hfedcba98765432100f1e2d3c4b5a6978, 1'b1, 9,
                   1'b1, 128'h5555aaaa5555aaaa5555aaaa5555aaaa);
      queue_case4();
      play_segment(CASE4_GHASH, CASE4_GHASH ^ 128'h5555aaaa5555aaaa5555aaaa5555aaaa ^ 128'h1, 1'b0, 20,
                   1'b0, 128'h0);
      stop_offer();
      wait_drained();
      $display("ghash_tb: phase 1 done, %0d checks, %0d misses", checks, errors);

      // Reference model cases
      $display("ghash_tb: phase 2: reference model cases");
      if (!$value$plusargs("cases=%s", case_path)) begin
        fail("no +cases= file given");
      end else begin
        play_cases(case_path);
      end
      $display("ghash_tb: phase 2 done, %0d checks, %0d misses", checks, errors);

      // Abort in the middle of a block
      $display("ghash_tb: phase 3: segment_abort");
      load_subkey(CASE4_SUBKEY);
      send_block(CASE4_HEADER0, 1'b0, 0, accept_edge);
      send_block(CASE4_HEADER1, 1'b0, 0, accept_edge);
      send_block(CASE4_CIPHER0, 1'b0, 0, accept_edge);
      stop_offer();
      wait_edges(3);
      pulse_abort();
      void'(done_expect.pop_back());
      wait_edges(12);
      send_mask_now(128'h3);
      queue_case4();
      play_segment(CASE4_GHASH, CASE4_GHASH ^ 128'h3, 1'b1, 6, 1'b0, 128'h0);
      stop_offer();
      wait_drained();

      // Abort while idle inside a segment
      send_block(CASE4_HEADER0, 1'b0, 0, accept_edge);
      send_block(CASE4_HEADER1, 1'b0, 0, accept_edge);
      stop_offer();
      wait_drained();
      pulse_abort();
      send_mask_now(128'h4);
      queue_case4();
      play_segment(CASE4_GHASH, CASE4_GHASH ^ 128'h4, 1'b1, 14, 1'b0, 128'h0);
      stop_offer();
      wait_drained();

      // Abort in the cycle a block is offered
      send_block(CASE4_HEADER0, 1'b0, 0, accept_edge);
      stop_offer();
      wait_drained();
      hash_valid = 1'b1;
      hash_block = CASE4_HEADER1;
      hash_last = 1'b0;
      segment_abort = 1'b1;
      if (!hash_ready) begin
        fail("hash_ready low while idle");
      end
      wait_edges(1);
      stop_offer();
      segment_abort = 1'b0;
      last_accept_edge = -1000;
      wait_edges(12);
      send_mask_now(128'h5);
      queue_case4();
      play_segment(CASE4_GHASH, CASE4_GHASH ^ 128'h5, 1'b1, 3, 1'b0, 128'h0);
      stop_offer();
      wait_drained();

      // Abort with a tag waiting, then with a digest waiting
      side_events.push_back('{edge_index: edge_index + 1, is_tag: 1'b1, value: 128'h6});
      wait_edges(4);
      pulse_abort();
      send_block(CASE4_HEADER0, 1'b1, 0, accept_edge);
      stop_offer();
      digest_expect.push_back('{edge_index: accept_edge + 9, value: CASE4_X1});
      wait_edges(12);
      pulse_abort();
      send_mask_now(128'h7);
      queue_case4();
      play_segment(CASE4_GHASH, CASE4_GHASH ^ 128'h7, 1'b1, 2, 1'b0, 128'h0);
      stop_offer();
      wait_drained();
      $display("ghash_tb: phase 3 done, %0d checks, %0d misses", checks, errors);

      // Secret clear in the middle of a block
      $display("ghash_tb: phase 4: secret_clear");
      send_mask_now(128'h8);
      send_block(CASE4_HEADER0, 1'b0, 0, accept_edge);
      send_block(CASE4_HEADER1, 1'b0, 0, accept_edge);
      send_block(CASE4_CIPHER0, 1'b0, 0, accept_edge);
      stop_offer();
      side_events.push_back('{edge_index: edge_index + 1, is_tag: 1'b1, value: 128'h9});
      wait_edges(3);
      void'(done_expect.pop_back());
      test_mode = 1'b1;
      secret_clear = 1'b1;
      hash_subkey_valid = 1'b0;
      wait_edges(1);
      secret_clear = 1'b0;
      wait_edges(2);
      check_zero("H register", u_ghash.subkey_q);
      check_zero("operand register", u_ghash.operand_q);
      check_zero("accumulator", u_ghash.product_q);
      check_zero("mask register", u_tag.mask_q);
      check_zero("received tag register", u_tag.expected_q);
      check_zero("digest register", u_tag.digest_q);
      wait_edges(12);
      test_mode = 1'b0;
      apply_reset();
      load_subkey(CASE2_SUBKEY);
      send_mask_now(128'ha);
      queue_case2();
      play_segment(CASE2_GHASH, CASE2_GHASH ^ 128'ha, 1'b1, 10, 1'b0, 128'h0);
      stop_offer();
      wait_drained();
      $display("ghash_tb: phase 4 done, %0d checks, %0d misses", checks, errors);

      if (errors != 0 || checks == 0) begin
        $display("ghash_tb: FAIL, %0d checks, %0d misses", checks, errors);
        $fatal(1, "ghash_tb: FAIL");
      end
      $display("ghash_tb: PASS, %0d checks, %0d misses", checks, errors);
      $finish;
    end
  end

  // Bound run time
  initial begin
    #5000000;
    $fatal(1, "ghash_tb: FAIL, time-out");
  end

endmodule
