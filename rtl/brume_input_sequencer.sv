// Segment sequencer

module brume_input_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         secret_clear,

  input  logic         run,
  input  logic         clear_pointers,
  output logic         hold,

  input  logic         read_available,
  input  logic [31:0]  read_data,
  output logic         read_enable,
  output logic         release_word,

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

  input  logic         rollback
);

  localparam logic [2:0] PHASE_HEADER  = 3'd0;
  localparam logic [2:0] PHASE_COUNTER = 3'd1;
  localparam logic [2:0] PHASE_ADDRESS = 3'd2;
  localparam logic [2:0] PHASE_CIPHER  = 3'd3;
  localparam logic [2:0] PHASE_TAG     = 3'd4;

  logic [2:0]   phase_q;
  logic [1:0]   word_q;
  logic [9:0]   blocks_left_q;
  logic [7:0]   frames_q;
  logic [6:0]   address_count_q;
  logic         header_bad_q;
  logic         halted_q;
  logic [127:0] assembly_q;

  logic         hash_valid_q;
  logic         hash_length_q;
  logic         hash_in_flight_q;
  logic         length_pending_q;
  logic         length_in_flight_q;
  logic         cipher_valid_q;
  logic [127:0] cipher_block_q;
  logic         cipher_in_flight_q;

  logic         request_q;
  logic         granted_q;
  logic         start_q;
  logic         tag_valid_q;
  logic         address_write_q;
  logic [7:0]   address_index_q;
  logic [31:0]  address_word_q;
  logic         header_error_q;

  logic         running_q;
  logic         abort_needed_q;
  logic         abort_pending_q;
  logic [1:0]   abort_wait_q;
  logic         abort_q;

  logic         ghash_active_q;
  logic [2:0]   ghash_step_q;
  logic         ghash_words_q;
  logic         ghash_in_flight_q;
  logic [3:0]   release_pending_q;

  logic         word_last;
  logic         assembly_free;
  logic         hash_free;
  logic         cipher_free;
  logic         complete_allowed;
  logic         pop;
  logic         complete;
  logic         bad_word;
  logic         header_bad;
  logic         hash_take;
  logic         load_block;
  logic         load_length;
  logic         tag_done;
  logic         stop_seen;
  logic         grant_taken;
  logic         release_tick;
  logic         abort_ready;
  logic [5:0]   address_blocks;
  logic [127:0] block;
  logic [127:0] length_block;
  logic         packer_clk;

  // Check destinations of the completing word
  assign word_last     = word_q == 2'd3;
  assign hash_take     = hash_valid_q && hash_ready;
  assign assembly_free = !(hash_valid_q && !hash_length_q) || hash_ready;
  assign hash_free     = !hash_valid_q || hash_ready;
  assign cipher_free   = !cipher_valid_q || cipher_ready;

  always_comb begin
    case (phase_q)
      PHASE_HEADER:  complete_allowed = hash_free && !length_pending_q && !request_q;
      PHASE_COUNTER: complete_allowed = hash_free && granted_q && !cipher_valid_q;
      PHASE_ADDRESS: complete_allowed = hash_free;
      PHASE_CIPHER:  complete_allowed = hash_free && cipher_free;
      default:       complete_allowed = 1'b1;
    endcase
  end

  // Pop a word
  assign pop = read_available && run && !rollback && !halted_q && !test_mode
            && (word_q != 2'd0 || assembly_free)
            && (!word_last || complete_allowed);

  assign complete    = pop && word_last;
  assign read_enable = pop;
  assign block       = {assembly_q[127:32], read_data};

  // Check header block 0
  always_comb begin
    if (word_q == 2'd0) begin
      bad_word = read_data[31:16] != 16'd0 || read_data[15:0] == 16'd0 || read_data[15:0] > 16'd128;
    end else begin
      bad_word = read_data != 32'd0;
    end
  end

  assign header_bad = header_bad_q || bad_word;

  // Build the length block
  assign address_blocks = 6'((frames_q + 8'd3) >> 2);
  assign length_block   = {51'd0, address_blocks + 6'd2, 7'd0, 47'd0, frames_q, 9'd0};

  // Mark segment events
  assign tag_done    = complete && phase_q == PHASE_TAG;
  assign load_block  = complete && phase_q != PHASE_TAG && !(phase_q == PHASE_HEADER && header_bad);
  assign load_length = length_pending_q && hash_free && !load_block && !(stop_seen && length_in_flight_q);
  assign stop_seen   = running_q && !run;
  assign grant_taken = slot_request && slot_grant;

  // Gate the packer clock
  brume_clock_gate packer_gate (
    .clk        (clk),
    .enable     ((read_available && run) || secret_clear),
    .test_enable(test_mode),
    .gated_clk  (packer_clk)
  );

  // Pack words into a block
  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_q     <= '0;
      cipher_block_q <= '0;
    end else if (secret_clear) begin
      assembly_q     <= '0;
      cipher_block_q <= '0;
    end else if (pop) begin
      case (word_q)
        2'd0:    assembly_q[127:96] <= read_data;
        2'd1:    assembly_q[95:64] <= read_data;
        2'd2:    assembly_q[63:32] <= read_data;
        default: assembly_q[31:0] <= read_data;
      endcase
      if (complete && phase_q == PHASE_CIPHER) begin
        cipher_block_q <= block;
      end
    end
  end

  // Parse the segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q         <= PHASE_HEADER;
      word_q          <= '0;
      blocks_left_q   <= '0;
      frames_q        <= '0;
      address_count_q <= '0;
      header_bad_q    <= 1'b0;
      halted_q        <= 1'b0;
      header_error_q  <= 1'b0;
    end else begin
      header_error_q <= 1'b0;
      if (stop_seen) begin
        phase_q      <= PHASE_HEADER;
        word_q       <= '0;
        header_bad_q <= 1'b0;
      end else if (pop) begin
        word_q <= word_q + 1'b1;
        if (phase_q == PHASE_HEADER) begin
          header_bad_q <= header_bad && !word_last;
        end
        if (phase_q == PHASE_ADDRESS) begin
          address_count_q <= address_count_q + 1'b1;
        end
        if (complete) begin
          case (phase_q)
            PHASE_HEADER: begin
              if (header_bad) begin
                header_error_q <= 1'b1;
                halted_q       <= 1'b1;
              end else begin
                phase_q         <= PHASE_COUNTER;
                frames_q        <= assembly_q[103:96];
                address_count_q <= '0;
              end
            end
            PHASE_COUNTER: begin
              phase_q       <= PHASE_ADDRESS;
              blocks_left_q <= 10'(address_blocks) - 10'd1;
            end
            PHASE_ADDRESS: begin
              if (blocks_left_q == 10'd0) begin
                phase_q       <= PHASE_CIPHER;
                blocks_left_q <= {frames_q, 2'b00} - 10'd1;
              end else begin
                blocks_left_q <= blocks_left_q - 10'd1;
              end
            end
            PHASE_CIPHER: begin
              if (blocks_left_q == 10'd0) begin
                phase_q <= PHASE_TAG;
              end else begin
                blocks_left_q <= blocks_left_q - 10'd1;
              end
            end
            default: begin
              phase_q <= PHASE_HEADER;
            end
          endcase
        end
      end
    end
  end

  // Write frame addresses and tag words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_write_q <= 1'b0;
      address_index_q <= '0;
      address_word_q  <= '0;
    end else begin
      address_write_q <= pop && (phase_q == PHASE_ADDRESS || phase_q == PHASE_TAG);
      if (pop && phase_q == PHASE_ADDRESS) begin
        address_index_q <= {1'b0, address_count_q};
        address_word_q  <= read_data;
      end else if (pop && phase_q == PHASE_TAG) begin
        address_index_q <= {6'b100000, word_q};
        address_word_q  <= read_data;
      end
    end
  end

  // Hold blocks for GHASH and staging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_valid_q       <= 1'b0;
      hash_length_q      <= 1'b0;
      hash_in_flight_q   <= 1'b0;
      length_pending_q   <= 1'b0;
      length_in_flight_q <= 1'b0;
      cipher_valid_q     <= 1'b0;
      cipher_in_flight_q <= 1'b0;
    end else begin
      if (load_block) begin
        hash_valid_q     <= 1'b1;
        hash_length_q    <= 1'b0;
        hash_in_flight_q <= 1'b1;
      end else if (load_length) begin
        hash_valid_q     <= 1'b1;
        hash_length_q    <= 1'b1;
        hash_in_flight_q <= length_in_flight_q && !tag_done;
      end else if (hash_take) begin
        hash_valid_q <= 1'b0;
      end else if (stop_seen && hash_in_flight_q) begin
        hash_valid_q <= 1'b0;
      end else if (tag_done) begin
        hash_in_flight_q <= 1'b0;
      end

      if (complete && phase_q == PHASE_CIPHER && blocks_left_q == 10'd0) begin
        length_pending_q   <= 1'b1;
        length_in_flight_q <= 1'b1;
      end else if (load_length) begin
        length_pending_q <= 1'b0;
      end else if (stop_seen && length_in_flight_q) begin
        length_pending_q <= 1'b0;
      end else if (tag_done) begin
        length_in_flight_q <= 1'b0;
      end

      if (complete && phase_q == PHASE_CIPHER) begin
        cipher_valid_q     <= 1'b1;
        cipher_in_flight_q <= 1'b1;
      end else if (cipher_valid_q && cipher_ready) begin
        cipher_valid_q <= 1'b0;
      end else if (stop_seen && cipher_in_flight_q) begin
        cipher_valid_q <= 1'b0;
      end else if (tag_done) begin
        cipher_in_flight_q <= 1'b0;
      end
    end
  end

  // Request a slot and start the keystream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q   <= 1'b0;
      granted_q   <= 1'b0;
      start_q     <= 1'b0;
      tag_valid_q <= 1'b0;
    end else begin
      start_q     <= complete && phase_q == PHASE_COUNTER;
      tag_valid_q <= tag_done;
      if (stop_seen || tag_done) begin
        request_q <= 1'b0;
        granted_q <= 1'b0;
      end else if (load_block && phase_q == PHASE_HEADER) begin
        request_q <= 1'b1;
      end else if (grant_taken) begin
        request_q <= 1'b0;
        granted_q <= 1'b1;
      end
    end
  end

  // Follow the block in GHASH
  // GHASH takes the digits of a block most significant first, two steps a
  // word, so a word is counted as hashed every second step after the take.
  assign release_tick = ghash_active_q && ghash_words_q && ghash_step_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ghash_active_q    <= 1'b0;
      ghash_step_q      <= '0;
      ghash_words_q     <= 1'b0;
      ghash_in_flight_q <= 1'b0;
    end else begin
      if (hash_take) begin
        ghash_active_q    <= 1'b1;
        ghash_step_q      <= '0;
        ghash_words_q     <= !hash_length_q;
        ghash_in_flight_q <= hash_in_flight_q && !tag_done;
      end else begin
        if (ghash_active_q) begin
          ghash_active_q <= ghash_step_q != 3'd7;
          ghash_step_q   <= ghash_step_q + 1'b1;
        end
        if (tag_done) begin
          ghash_in_flight_q <= 1'b0;
        end
      end
    end
  end

  // Release words to the port side
  assign release_word = run && release_pending_q != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending_q <= '0;
    end else if (clear_pointers) begin
      release_pending_q <= '0;
    end else if (run) begin
      release_pending_q <= release_pending_q - 4'(release_word) + 4'(release_tick) + (tag_done ? 4'd4 : 4'd0);
    end
  end

  // Abort the segment in flight
  // The abort clears GHASH and the keystream, so it waits until a completed
  // segment has no block left in either.
  assign abort_ready = !(cipher_valid_q && !cipher_in_flight_q)
                    && !(length_pending_q && !length_in_flight_q)
                    && !(hash_valid_q && !hash_in_flight_q)
                    && !(ghash_active_q && !ghash_in_flight_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q       <= 1'b0;
      abort_needed_q  <= 1'b0;
      abort_pending_q <= 1'b0;
      abort_wait_q    <= '0;
      abort_q         <= 1'b0;
    end else begin
      running_q <= run;
      abort_q   <= 1'b0;
      if (stop_seen) begin
        abort_pending_q <= abort_needed_q || grant_taken || (hash_take && hash_in_flight_q);
        abort_needed_q  <= 1'b0;
        abort_wait_q    <= '0;
      end else if (abort_pending_q) begin
        if (!abort_ready) begin
          abort_wait_q <= '0;
        end else if (abort_wait_q == 2'd3) begin
          abort_q         <= 1'b1;
          abort_pending_q <= 1'b0;
        end else begin
          abort_wait_q <= abort_wait_q + 1'b1;
        end
      end else if (tag_done) begin
        abort_needed_q <= 1'b0;
      end else if (grant_taken || start_q || (hash_take && hash_in_flight_q)) begin
        abort_needed_q <= 1'b1;
      end
    end
  end

  assign hold = running_q || abort_pending_q;

  // Drive the outputs
  assign hash_valid     = hash_valid_q;
  assign hash_block     = hash_length_q ? length_block : assembly_q;
  assign hash_last      = hash_length_q;
  assign segment_start  = start_q;
  assign segment_j0     = assembly_q;
  assign segment_blocks = {frames_q, 2'b00};
  assign cipher_valid   = cipher_valid_q;
  assign cipher_block   = cipher_block_q;
  assign address_write  = address_write_q;
  assign address_index  = address_index_q;
  assign address_word   = address_word_q;
  assign slot_request   = request_q && run;
  assign segment_frames = frames_q;
  assign segment_abort  = abort_q;
  assign header_error   = header_error_q;
  assign tag_valid      = tag_valid_q;
  assign tag_block      = assembly_q;

endmodule
