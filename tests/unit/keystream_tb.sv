// Keystream unit testbench

`timescale 1ns / 10ps

module keystream_tb;

  parameter int NUM_ENGINES = 2;
  parameter string VECTORS = "keystream_vectors.hex";

  // AES-256 known answer from FIPS-197 (Advanced Encryption Standard), Appendix C.3
  localparam logic [255:0] KAT_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] KAT_PLAINTEXT = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] KAT_CIPHERTEXT = 128'h8ea2b7ca516745bfeafc49904b496089;

  localparam int MASK_LATENCY_LIMIT = 17;
  localparam int HASH_LATENCY_LIMIT = 18;

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         secret_clear;
  logic [255:0] key;
  logic         key_valid;
  logic [127:0] hash_subkey;
  logic         hash_subkey_valid;
  logic         segment_start;
  logic [127:0] segment_j0;
  logic [9:0]   segment_blocks;
  logic [127:0] counter_mask;
  logic         counter_mask_valid;
  logic         keystream_valid;
  logic [127:0] keystream_block;
  logic         keystream_ready;
  logic         segment_abort;
  logic         rollback;

  logic         kat_start;
  logic [127:0] kat_result;
  logic         kat_busy;
  logic         kat_final;

  logic [127:0] vectors [0:1023];
  logic [127:0] received [$];
  logic [127:0] masks [$];
  int           mask_cycles [$];
  int           read_cycles [$];
  int           cycle;
  int           errors;
  int           ready_percent;

  brume_keystream #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .clk                (clk),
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

  brume_aes_engine u_kat_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .secret_clear (1'b0),
    .start        (kat_start),
    .cancel       (1'b0),
    .block_in     (KAT_PLAINTEXT),
    .key          (KAT_KEY),
    .result       (kat_result),
    .busy         (kat_busy),
    .final_round  (kat_final)
  );

  // Run clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Record outputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (keystream_valid && keystream_ready) begin
      received.push_back(keystream_block);
      read_cycles.push_back(cycle);
    end
    if (counter_mask_valid) begin
      masks.push_back(counter_mask);
      mask_cycles.push_back(cycle);
    end
  end

  // Drive ready
  always @(negedge clk) begin
    keystream_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("keystream_tb: FAIL %s: got %032x, expected %032x", what, seen, expected);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    key_valid = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // Check engine against the known answer
  task automatic run_known_answer();
    int start_cycle;
    $display("keystream_tb: engine known answer, two blocks back to back");
    kat_start = 1'b1;
    start_cycle = cycle;
    wait_cycles(1);
    kat_start = 1'b0;
    while (!kat_final) begin
      wait_cycles(1);
    end
    if (cycle - start_cycle != 14) begin
      errors++;
      $display("keystream_tb: FAIL final round %0d cycles after start, expected 14", cycle - start_cycle);
    end
    wait_cycles(1);
    check("known answer block 1", kat_result, KAT_CIPHERTEXT);
    kat_start = 1'b1;
    wait_cycles(1);
    kat_start = 1'b0;
    wait_cycles(14);
    if (kat_busy) begin
      errors++;
      $display("keystream_tb: FAIL engine still busy 15 cycles after start");
    end
    check("known answer block 2", kat_result, KAT_CIPHERTEXT);
  endtask

  // Load key and check H
  task automatic load_key();
    int start_cycle;
    int timeout;
    key = {vectors[0], vectors[1]};
    key_valid = 1'b1;
    start_cycle = cycle;
    timeout = 0;
    while (!hash_subkey_valid && timeout < 100) begin
      wait_cycles(1);
      timeout++;
    end
    $display("keystream_tb: H valid %0d cycles after key_valid", cycle - start_cycle);
    if (!hash_subkey_valid || cycle - start_cycle > HASH_LATENCY_LIMIT) begin
      errors++;
      $display("keystream_tb: FAIL H not valid within %0d cycles", HASH_LATENCY_LIMIT);
    end
    check("H", hash_subkey, vectors[2]);
  endtask

  // Run one segment from the vector file
  task automatic run_segment(input int segment, inout int line, input int percent);
    logic [127:0] j0;
    int           blocks;
    int           taken;
    int           start_cycle;
    int           timeout;
    j0 = vectors[line];
    blocks = int'(vectors[line + 1]);
    taken = int'(vectors[line + 2]);
    $display("keystream_tb: segment %0d, J0 %032x, %0d blocks, %0d taken, ready %0d%%", segment, j0, blocks, taken, percent);
    received.delete();
    read_cycles.delete();
    masks.delete();
    mask_cycles.delete();
    ready_percent = percent;
    segment_j0 = j0;
    segment_blocks = 10'(blocks);
    segment_start = 1'b1;
    start_cycle = cycle;
    wait_cycles(1);
    segment_start = 1'b0;
    segment_j0 = 128'h0;
    segment_blocks = 10'd0;
    timeout = 0;
    while (received.size() < taken && timeout < 16 * blocks + 100) begin
      wait_cycles(1);
      timeout++;
    end
    if (taken < blocks) begin
      ready_percent = 0;
      segment_abort = 1'b1;
      wait_cycles(1);
      segment_abort = 1'b0;
    end
    if (masks.size() != 1) begin
      errors++;
      $display("keystream_tb: FAIL %0d counter_mask pulses, expected 1", masks.size());
    end else begin
      $display("keystream_tb: counter_mask %0d cycles after segment_start", mask_cycles[0] - start_cycle);
      check("counter_mask", masks[0], vectors[line + 3]);
      if (mask_cycles[0] - start_cycle > MASK_LATENCY_LIMIT) begin
        errors++;
        $display("keystream_tb: FAIL counter_mask later than %0d cycles", MASK_LATENCY_LIMIT);
      end
    end
    if (received.size() != taken) begin
      errors++;
      $display("keystream_tb: FAIL %0d keystream blocks, expected %0d", received.size(), taken);
    end
    for (int i = 0; i < received.size() && i < taken; i++) begin
      check($sformatf("keystream block %0d", i + 1), received[i], vectors[line + 4 + i]);
    end
    if (received.size() > 1) begin
      $display("keystream_tb: first block %0d cycles after segment_start, then %0.2f cycles a block", read_cycles[0] - start_cycle, real'(read_cycles[received.size() - 1] - read_cycles[0]) / real'(received.size() - 1));
    end
    if (percent == 100 && blocks >= 64) begin
      if ((read_cycles[received.size() - 1] - read_cycles[0]) > (received.size() - 1) * (NUM_ENGINES == 2 ? 8 : 15)) begin
        errors++;
        $display("keystream_tb: FAIL throughput below one block every %0d cycles", NUM_ENGINES == 2 ? 8 : 15);
      end
    end
    line = line + 4 + blocks;
  endtask

  // Check that no output follows an abort
  task automatic check_quiet(input string what, input int count);
    int blocks_before;
    int masks_before;
    blocks_before = received.size();
    masks_before = masks.size();
    ready_percent = 100;
    wait_cycles(count);
    if (received.size() != blocks_before || masks.size() != masks_before) begin
      errors++;
      $display("keystream_tb: FAIL output after %s", what);
    end
  endtask

  // Check every secret register is zero
  task automatic check_cleared();
    logic [127:0] any;
    any = hash_subkey | dut.gen_engine[0].u_engine.state_q | dut.gen_engine[0].u_engine.expansion_q[255:128] | dut.gen_engine[0].u_engine.expansion_q[127:0];
    any = any | dut.gen_engine[0].entry_q[0] | dut.gen_engine[0].entry_q[1];
    if (NUM_ENGINES == 2) begin
      any = any | dut.gen_engine[NUM_ENGINES - 1].u_engine.state_q | dut.gen_engine[NUM_ENGINES - 1].u_engine.expansion_q[255:128] | dut.gen_engine[NUM_ENGINES - 1].u_engine.expansion_q[127:0];
      any = any | dut.gen_engine[NUM_ENGINES - 1].entry_q[0] | dut.gen_engine[NUM_ENGINES - 1].entry_q[1];
    end
    if (any !== 128'h0 || hash_subkey_valid || keystream_valid) begin
      errors++;
      $display("keystream_tb: FAIL secret registers not cleared");
    end
  endtask

  // Run sequence
  initial begin
    int line;
    int segments;
    int timeout;
    errors = 0;
    cycle = 0;
    ready_percent = 100;
    test_mode = 1'b0;
    secret_clear = 1'b0;
    key = 256'h0;
    key_valid = 1'b0;
    segment_start = 1'b0;
    segment_j0 = 128'h0;
    segment_blocks = 10'd0;
    segment_abort = 1'b0;
    rollback = 1'b0;
    kat_start = 1'b0;
    $readmemh(VECTORS, vectors);
    $display("keystream_tb: NUM_ENGINES %0d, vectors from %s", NUM_ENGINES, VECTORS);
    apply_reset();

    run_known_answer();
    load_key();

    segments = int'(vectors[3]);
    line = 4;
    run_segment(0, line, 60);
    run_segment(1, line, 100);
    run_segment(2, line, 100);
    check_quiet("segment_abort", 40);
    run_segment(3, line, 35);

    $display("keystream_tb: rollback in mid-segment");
    line = 4;
    ready_percent = 100;
    received.delete();
    masks.delete();
    segment_j0 = vectors[line];
    segment_blocks = 10'(int'(vectors[line + 1]));
    segment_start = 1'b1;
    wait_cycles(1);
    segment_start = 1'b0;
    wait_cycles(30);
    rollback = 1'b1;
    wait_cycles(1);
    received.delete();
    masks.delete();
    segment_start = 1'b1;
    wait_cycles(1);
    segment_start = 1'b0;
    check_quiet("rollback", 40);
    rollback = 1'b0;

    $display("keystream_tb: secret clear with both engines busy");
    segment_start = 1'b1;
    wait_cycles(1);
    segment_start = 1'b0;
    ready_percent = 0;
    wait_cycles(10);
    secret_clear = 1'b1;
    wait_cycles(1);
    secret_clear = 1'b0;
    check_cleared();
    check_quiet("secret_clear", 40);

    $display("keystream_tb: reset and reload key");
    apply_reset();
    load_key();
    line = 4 + 4 + 8;
    run_segment(1, line, 100);

    if (segments != 4) begin
      errors++;
      $display("keystream_tb: FAIL vector file has %0d segments, expected 4", segments);
    end
    if (errors == 0) begin
      $display("keystream_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "keystream_tb: FAIL with %0d errors", errors);
    end
  end

endmodule
