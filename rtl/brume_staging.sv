// Staging memory

module brume_staging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         secret_clear,

    input  logic         slot_grant,
    input  logic [1:0]   slot_granted,
    input  logic [7:0]   segment_frames,
    input  logic         abort_valid,
    input  logic [1:0]   abort_slot,
    input  logic         discard,

    input  logic         cipher_valid,
    input  logic [127:0] cipher_block,
    output logic         cipher_ready,
    input  logic         keystream_valid,
    input  logic [127:0] keystream_block,
    output logic         keystream_ready,

    input  logic         address_write,
    input  logic [7:0]   address_index,
    input  logic [31:0]  address_word,

    output logic         slot_written,
    output logic [1:0]   written_slot,

    input  logic         read_request,
    input  logic [1:0]   read_slot,
    input  logic [8:0]   read_index,
    output logic [127:0] read_data,
    output logic [31:0]  read_address
);

    logic         write_clock;
    logic         write_enable;

    logic         active_valid_q;
    logic [1:0]   active_slot_q;
    logic [8:0]   active_index_q;
    logic [8:0]   active_final_q;
    logic         queued_valid_q;
    logic [1:0]   queued_slot_q;
    logic [8:0]   queued_final_q;
    logic [1:0]   input_slot_q;

    logic         active_valid_next;
    logic [1:0]   active_slot_next;
    logic [8:0]   active_index_next;
    logic [8:0]   active_final_next;
    logic         queued_valid_next;
    logic [1:0]   queued_slot_next;
    logic [8:0]   queued_final_next;

    logic [7:0]   frames_minus_one;
    logic [8:0]   granted_final;
    logic         take;
    logic         store;
    logic         finish;
    logic         store_aborted;

    logic         plain_valid_q;
    logic [127:0] plaintext_q;
    logic [1:0]   plain_slot_q;
    logic [8:0]   plain_index_q;
    logic         plain_last_q;

    logic         address_write_q;
    logic [1:0]   address_slot_q;
    logic [7:0]   address_index_q;
    logic [31:0]  address_word_q;

    logic [3:0]        data_write_hit;
    logic [3:0]        data_read_hit;
    logic [3:0]        data_access;
    logic [3:0][8:0]   data_address;
    logic [3:0]        tag_write_hit;
    logic [3:0]        tag_read_hit;
    logic [3:0]        tag_access;
    logic [3:0][7:0]   tag_address;
    logic              address_read;
    logic [3:0][63:0]  low_out;
    logic [3:0][63:0]  high_out;
    logic [3:0][31:0]  word_out;

    logic [1:0]        data_select_q;
    logic [1:0]        word_select_q;
    logic              memory_channel_q;
    logic              capture_channel_q;
    logic [1:0][63:0]  capture_low_q;
    logic [1:0][63:0]  capture_high_q;
    logic [1:0][31:0]  capture_word_q;

    // Pair ciphertext with keystream
    assign take = cipher_valid & keystream_valid;
    assign cipher_ready = keystream_valid;
    assign keystream_ready = cipher_valid;

    // Place the block in the active segment
    assign store = take & active_valid_q & ~discard;
    assign finish = store & (active_index_q == active_final_q);
    assign store_aborted = abort_valid & (abort_slot == active_slot_q);

    // Derive the last block index 4N-1
    assign frames_minus_one = segment_frames - 8'd1;
    assign granted_final = {frames_minus_one[6:0], 2'b11};

    // Track active and queued segments
    always_comb begin
        active_valid_next = active_valid_q;
        active_slot_next = active_slot_q;
        active_index_next = active_index_q;
        active_final_next = active_final_q;
        queued_valid_next = queued_valid_q;
        queued_slot_next = queued_slot_q;
        queued_final_next = queued_final_q;

        // Count stored blocks
        if (store) begin
            active_index_next = active_index_q + 9'd1;
        end

        // Retire the finished segment
        if (finish) begin
            active_valid_next = queued_valid_q;
            active_slot_next = queued_slot_q;
            active_index_next = '0;
            active_final_next = queued_final_q;
            queued_valid_next = 1'b0;
        end

        // Drop the aborted segment
        if (abort_valid & queued_valid_next & (queued_slot_next == abort_slot)) begin
            queued_valid_next = 1'b0;
        end else if (abort_valid & active_valid_next & (active_slot_next == abort_slot)) begin
            active_valid_next = 1'b0;
        end

        // Accept the granted segment
        if (slot_grant & ~active_valid_next) begin
            active_valid_next = 1'b1;
            active_slot_next = slot_granted;
            active_index_next = '0;
            active_final_next = granted_final;
        end else if (slot_grant) begin
            queued_valid_next = 1'b1;
            queued_slot_next = slot_granted;
            queued_final_next = granted_final;
        end

        // Drop everything on rollback
        if (discard) begin
            active_valid_next = 1'b0;
            queued_valid_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_valid_q <= 1'b0;
            active_slot_q <= '0;
            active_index_q <= '0;
            active_final_q <= '0;
            queued_valid_q <= 1'b0;
            queued_slot_q <= '0;
            queued_final_q <= '0;
            input_slot_q <= '0;
        end else begin
            active_valid_q <= active_valid_next;
            active_slot_q <= active_slot_next;
            active_index_q <= active_index_next;
            active_final_q <= active_final_next;
            queued_valid_q <= queued_valid_next;
            queued_slot_q <= queued_slot_next;
            queued_final_q <= queued_final_next;
            if (slot_grant) begin
                input_slot_q <= slot_granted;
            end
        end
    end

    // Gate the write registers
    assign write_enable = cipher_valid | address_write | secret_clear;

    brume_clock_gate write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_mode),
        .gated_clk   (write_clock)
    );

    // Register the plaintext
    always_ff @(posedge write_clock or negedge rst_n) begin
        if (!rst_n) begin
            plaintext_q <= '0;
            plain_slot_q <= '0;
            plain_index_q <= '0;
            plain_last_q <= 1'b0;
        end else if (secret_clear) begin
            plaintext_q <= '0;
            plain_slot_q <= '0;
            plain_index_q <= '0;
            plain_last_q <= 1'b0;
        end else if (take) begin
            plaintext_q <= cipher_block ^ keystream_block;
            plain_slot_q <= active_slot_q;
            plain_index_q <= active_index_q;
            plain_last_q <= finish;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plain_valid_q <= 1'b0;
        end else begin
            plain_valid_q <= store & ~store_aborted & ~secret_clear;
        end
    end

    // Register the address and tag words
    always_ff @(posedge write_clock or negedge rst_n) begin
        if (!rst_n) begin
            address_slot_q <= '0;
            address_index_q <= '0;
            address_word_q <= '0;
        end else if (address_write) begin
            address_slot_q <= input_slot_q;
            address_index_q <= address_index;
            address_word_q <= address_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_write_q <= 1'b0;
        end else begin
            address_write_q <= address_write & ~discard;
        end
    end

    // Report the last block of a slot
    assign slot_written = plain_valid_q & plain_last_q;
    assign written_slot = plain_slot_q;

    // Read the frame address with beat 0 of each frame
    assign address_read = read_request & (read_index[1:0] == 2'd0);

    // Drive the SRAM pins, writes first
    generate
        for (genvar s = 0; s < 4; s++) begin : slot
            assign data_write_hit[s] = plain_valid_q & (plain_slot_q == s);
            assign data_read_hit[s] = read_request & (read_slot == s);
            assign data_access[s] = data_write_hit[s] | data_read_hit[s];
            assign data_address[s] = data_write_hit[s] ? plain_index_q : read_index;

            assign tag_write_hit[s] = address_write_q & (address_slot_q == s);
            assign tag_read_hit[s] = address_read & (read_slot == s);
            assign tag_access[s] = tag_write_hit[s] | tag_read_hit[s];
            assign tag_address[s] = tag_write_hit[s] ? address_index_q : {1'b0, read_index[8:2]};

            brume_sram_512x64 low (
                .clk        (clk),
                .test_mode  (test_mode),
                .access     (data_access[s]),
                .write      (data_write_hit[s]),
                .address    (data_address[s]),
                .write_data (plaintext_q[63:0]),
                .read_data  (low_out[s])
            );

            brume_sram_512x64 high (
                .clk        (clk),
                .test_mode  (test_mode),
                .access     (data_access[s]),
                .write      (data_write_hit[s]),
                .address    (data_address[s]),
                .write_data (plaintext_q[127:64]),
                .read_data  (high_out[s])
            );

            brume_sram_256x32 frame_address (
                .clk        (clk),
                .test_mode  (test_mode),
                .access     (tag_access[s]),
                .write      (tag_write_hit[s]),
                .address    (tag_address[s]),
                .write_data (address_word_q),
                .read_data  (word_out[s])
            );
        end
    endgenerate

    // Remember which SRAM of each pair was read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_select_q <= '0;
            word_select_q <= '0;
            memory_channel_q <= 1'b0;
            capture_channel_q <= 1'b0;
        end else begin
            if (read_request & ~read_slot[1]) begin
                data_select_q[0] <= read_slot[0];
            end
            if (read_request & read_slot[1]) begin
                data_select_q[1] <= read_slot[0];
            end
            if (address_read & ~read_slot[1]) begin
                word_select_q[0] <= read_slot[0];
            end
            if (address_read & read_slot[1]) begin
                word_select_q[1] <= read_slot[0];
            end
            if (read_request) begin
                memory_channel_q <= read_slot[1];
            end
            capture_channel_q <= memory_channel_q;
        end
    end

    // Capture read data beside the SRAM pins
    // Only the pair select and the test mode force may sit between A_DOUT
    // and these flops, because the 512x64 clock-to-output leaves about 1.8 ns.
    // They load every cycle and rely on the SRAM holding its output.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_low_q <= '0;
            capture_high_q <= '0;
            capture_word_q <= '0;
        end else begin
            for (int pair = 0; pair < 2; pair++) begin
                capture_low_q[pair] <= (data_select_q[pair] ? low_out[2 * pair + 1] : low_out[2 * pair]) & {64{~test_mode}};
                capture_high_q[pair] <= (data_select_q[pair] ? high_out[2 * pair + 1] : high_out[2 * pair]) & {64{~test_mode}};
                capture_word_q[pair] <= (word_select_q[pair] ? word_out[2 * pair + 1] : word_out[2 * pair]) & {32{~test_mode}};
            end
        end
    end

    // Select the channel of the captured beat
    assign read_data = capture_channel_q ? {capture_high_q[1], capture_low_q[1]} : {capture_high_q[0], capture_low_q[0]};
    assign read_address = capture_channel_q ? capture_word_q[1] : capture_word_q[0];

endmodule
