// Keystream generator

module brume_keystream #(
  parameter int NUM_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         secret_clear,
  input  logic [255:0] key,
  input  logic         key_valid,
  output logic [127:0] hash_subkey,
  output logic         hash_subkey_valid,
  input  logic         segment_start,
  input  logic [127:0] segment_j0,
  input  logic [9:0]   segment_blocks,
  output logic [127:0] counter_mask,
  output logic         counter_mask_valid,
  output logic         keystream_valid,
  output logic [127:0] keystream_block,
  input  logic         keystream_ready,
  input  logic         segment_abort,
  input  logic         rollback
);

  localparam logic FIRST_STREAM_ENGINE = (NUM_ENGINES == 2);

  logic                   flush;
  logic                   new_segment;
  logic                   key_valid_q;
  logic                   hash_request_q;
  logic [127:0]           hash_subkey_q;
  logic                   hash_subkey_valid_q;
  logic                   done_hash_q;
  logic [95:0]            j0_high_q;
  logic [31:0]            issue_counter_q;
  logic [10:0]            items_left_q;
  logic                   issue_mask_q;
  logic                   issue_engine_q;
  logic [31:0]            base_counter;
  logic [10:0]            base_items_left;
  logic                   base_mask;
  logic                   base_engine;
  logic                   issue_hash;
  logic                   issue_item;
  logic                   issue_engine_next;
  logic [31:0]            start_counter_q;
  logic                   start_hash_q;
  logic [127:0]           engine_block;
  logic                   counter_mask_valid_q;
  logic                   job_mask_q;
  logic                   read_engine_q;
  logic                   read_take;
  logic [NUM_ENGINES-1:0] start_q;
  logic [NUM_ENGINES-1:0] cancel;
  logic [NUM_ENGINES-1:0] engine_busy;
  logic [NUM_ENGINES-1:0] engine_final;
  logic [NUM_ENGINES-1:0] engine_free;
  logic [NUM_ENGINES-1:0] engine_space;
  logic [NUM_ENGINES-1:0] job_hash_q;
  logic [NUM_ENGINES-1:0] job_stream_q;
  logic [NUM_ENGINES-1:0] done_stream_q;
  logic [NUM_ENGINES-1:0] buffer_nonempty;
  logic [127:0]           engine_result [NUM_ENGINES];
  logic [127:0]           buffer_head [NUM_ENGINES];

  // Drop segment work
  assign flush = segment_abort | rollback | secret_clear;
  assign new_segment = segment_start & ~rollback & ~secret_clear;

  // Request H once the key is valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_request_q <= 1'b0;
    end else if (secret_clear || !key_valid) begin
      hash_request_q <= 1'b0;
    end else if (key_valid && !key_valid_q) begin
      hash_request_q <= 1'b1;
    end else if (issue_hash) begin
      hash_request_q <= 1'b0;
    end
  end

  assign issue_hash = hash_request_q & engine_free[0] & ~secret_clear;

  // Take segment or next item
  // A segment_start issues its E(K, J0) in the same cycle, so the mask
  // comes out 16 cycles later. Items are issued in counter order, each to
  // the next engine in turn.
  always_comb begin
    if (new_segment) begin
      base_counter = segment_j0[31:0];
      base_items_left = {1'b0, segment_blocks} + 11'd1;
      base_mask = 1'b1;
      base_engine = 1'b0;
    end else if (flush) begin
      base_counter = issue_counter_q;
      base_items_left = 11'd0;
      base_mask = 1'b0;
      base_engine = 1'b0;
    end else begin
      base_counter = issue_counter_q;
      base_items_left = items_left_q;
      base_mask = issue_mask_q;
      base_engine = issue_engine_q;
    end
  end

  assign issue_item = (base_items_left != 11'd0) & ~hash_request_q & engine_free[base_engine] & (base_mask | engine_space[base_engine]);
  assign issue_engine_next = (NUM_ENGINES == 2) ? ~base_engine : 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_counter_q <= 32'h0;
      items_left_q <= 11'd0;
      issue_mask_q <= 1'b0;
      issue_engine_q <= 1'b0;
    end else if (issue_item) begin
      issue_counter_q <= base_counter + 32'd1;
      items_left_q <= base_items_left - 11'd1;
      issue_mask_q <= 1'b0;
      issue_engine_q <= issue_engine_next;
    end else begin
      issue_counter_q <= base_counter;
      items_left_q <= base_items_left;
      issue_mask_q <= base_mask;
      issue_engine_q <= base_engine;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      j0_high_q <= 96'h0;
    end else if (new_segment) begin
      j0_high_q <= segment_j0[127:32];
    end
  end

  // Start chosen engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_counter_q <= 32'h0;
      start_hash_q <= 1'b0;
    end else if (issue_hash) begin
      start_counter_q <= 32'h0;
      start_hash_q <= 1'b1;
    end else if (issue_item) begin
      start_counter_q <= base_counter;
      start_hash_q <= 1'b0;
    end
  end

  assign engine_block = start_hash_q ? 128'h0 : {j0_high_q, start_counter_q};

  // Engines and their buffers
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
    logic         chosen;
    logic         buffer_write;
    logic         buffer_read;
    logic         write_pointer_q;
    logic         read_pointer_q;
    logic [1:0]   count_q;
    logic [127:0] entry_q [2];

    assign chosen = issue_item & (base_engine == e);
    assign cancel[e] = flush & (~job_hash_q[e] | secret_clear);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q[e] <= 1'b0;
      end else if (e == 0) begin
        start_q[e] <= issue_hash | chosen;
      end else begin
        start_q[e] <= chosen;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        job_hash_q[e] <= 1'b0;
        job_stream_q[e] <= 1'b0;
      end else if (secret_clear) begin
        job_hash_q[e] <= 1'b0;
        job_stream_q[e] <= 1'b0;
      end else if (e == 0 && issue_hash) begin
        job_hash_q[e] <= 1'b1;
        job_stream_q[e] <= 1'b0;
      end else if (chosen) begin
        job_hash_q[e] <= 1'b0;
        job_stream_q[e] <= ~base_mask;
      end else if (cancel[e]) begin
        job_stream_q[e] <= 1'b0;
      end
    end

    brume_aes_engine u_engine (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .secret_clear (secret_clear),
      .start        (start_q[e]),
      .cancel       (cancel[e]),
      .block_in     (engine_block),
      .key          (key),
      .result       (engine_result[e]),
      .busy         (engine_busy[e]),
      .final_round  (engine_final[e])
    );

    // Engine is free for a start in the next cycle
    assign engine_free[e] = ~start_q[e] & (~engine_busy[e] | engine_final[e]);

    // Reserve buffer room for every block in flight
    assign engine_space[e] = ({1'b0, count_q} + {2'b0, engine_busy[e] & job_stream_q[e]} + {2'b0, done_stream_q[e]}) < 3'd2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done_stream_q[e] <= 1'b0;
      end else begin
        done_stream_q[e] <= engine_final[e] & job_stream_q[e] & ~cancel[e];
      end
    end

    // Buffer two blocks
    assign buffer_write = done_stream_q[e] & ~flush;
    assign buffer_read = read_take & (read_engine_q == e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer_q <= 1'b0;
        read_pointer_q <= 1'b0;
        count_q <= 2'd0;
      end else if (flush) begin
        write_pointer_q <= 1'b0;
        read_pointer_q <= 1'b0;
        count_q <= 2'd0;
      end else begin
        if (buffer_write) begin
          write_pointer_q <= ~write_pointer_q;
        end
        if (buffer_read) begin
          read_pointer_q <= ~read_pointer_q;
        end
        count_q <= count_q + {1'b0, buffer_write} - {1'b0, buffer_read};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[0] <= 128'h0;
        entry_q[1] <= 128'h0;
      end else if (secret_clear) begin
        entry_q[0] <= 128'h0;
        entry_q[1] <= 128'h0;
      end else if (buffer_write) begin
        entry_q[write_pointer_q] <= engine_result[e];
      end
    end

    assign buffer_nonempty[e] = (count_q != 2'd0);
    assign buffer_head[e] = entry_q[read_pointer_q];
  end

  // Read buffers in counter order
  assign keystream_valid = buffer_nonempty[read_engine_q];
  assign keystream_block = buffer_head[read_engine_q];
  assign read_take = keystream_valid & keystream_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_engine_q <= FIRST_STREAM_ENGINE;
    end else if (flush || new_segment) begin
      read_engine_q <= FIRST_STREAM_ENGINE;
    end else if (read_take && NUM_ENGINES == 2) begin
      read_engine_q <= ~read_engine_q;
    end
  end

  // Hold H
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_hash_q <= 1'b0;
    end else begin
      done_hash_q <= engine_final[0] & job_hash_q[0] & ~cancel[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_subkey_q <= 128'h0;
      hash_subkey_valid_q <= 1'b0;
    end else if (secret_clear || !key_valid) begin
      hash_subkey_q <= 128'h0;
      hash_subkey_valid_q <= 1'b0;
    end else if (done_hash_q) begin
      hash_subkey_q <= engine_result[0];
      hash_subkey_valid_q <= 1'b1;
    end
  end

  assign hash_subkey = hash_subkey_q;
  assign hash_subkey_valid = hash_subkey_valid_q;

  // Flag E(K, J0)
  // counter_mask is engine 0's state, which holds E(K, J0) only in the
  // cycle of the pulse, because item 0 of every segment runs on engine 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_mask_q <= 1'b0;
    end else if (secret_clear || issue_hash) begin
      job_mask_q <= 1'b0;
    end else if (issue_item && base_engine == 1'b0) begin
      job_mask_q <= base_mask;
    end else if (cancel[0]) begin
      job_mask_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_mask_valid_q <= 1'b0;
    end else begin
      counter_mask_valid_q <= engine_final[0] & job_mask_q & ~cancel[0];
    end
  end

  assign counter_mask = engine_result[0];
  assign counter_mask_valid = counter_mask_valid_q;

endmodule
