// Frame writer

module brume_frame_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_lock,
    input  logic         secret_clear,

    input  logic [3:0]   slot_ready,
    input  logic [3:0]   slot_released,
    input  logic [31:0]  slot_frames,
    input  logic         discard,

    output logic         read_request,
    output logic [1:0]   read_slot,
    output logic [8:0]   read_index,
    input  logic [127:0] read_data,
    input  logic [31:0]  read_address,

    output logic         send_start,
    output logic [1:0]   send_start_slot,
    output logic         send_done,
    output logic [1:0]   send_done_slot,
    output logic         frame_taken,

    output logic         fw_valid,
    input  logic         fw_ready,
    output logic [31:0]  fw_addr,
    output logic [127:0] fw_data,
    output logic         fw_last
);

    localparam int BUFFER_DEPTH = 3;

    logic         buffer_clock;
    logic         output_enable;
    logic         output_clock;
    logic         buffer_enable;

    logic [1:0]   send_pointer_q;
    logic [3:0]   started_q;
    logic         reading_q;
    logic [1:0]   read_slot_q;
    logic [8:0]   read_index_q;
    logic [8:0]   read_final_q;
    logic [2:0]   credit_q;
    logic         take_q;

    logic         issue;
    logic         issue_final;
    logic         start;
    logic [7:0]   start_frames;
    logic [7:0]   frames_minus_one;

    logic         memory_valid_q;
    logic [1:0]   memory_slot_q;
    logic         memory_first_q;
    logic         memory_final_q;
    logic         memory_frame_q;
    logic         memory_last_q;
    logic         capture_valid_q;
    logic [1:0]   capture_slot_q;
    logic         capture_first_q;
    logic         capture_final_q;
    logic         capture_frame_q;
    logic         capture_last_q;

    logic         incoming;
    logic [31:0]  incoming_address;
    logic [31:0]  address_latch_q;

    logic [BUFFER_DEPTH-1:0][127:0] buffer_data_q;
    logic [BUFFER_DEPTH-1:0][31:0]  buffer_address_q;
    logic [BUFFER_DEPTH-1:0][1:0]   buffer_slot_q;
    logic [BUFFER_DEPTH-1:0]        buffer_first_q;
    logic [BUFFER_DEPTH-1:0]        buffer_final_q;
    logic [BUFFER_DEPTH-1:0]        buffer_last_q;
    logic [1:0]   head_q;
    logic [1:0]   tail_q;
    logic [1:0]   count_q;

    logic         out_full_q;
    logic         fw_valid_q;
    logic [127:0] out_data_q;
    logic [31:0]  out_address_q;
    logic [1:0]   out_slot_q;
    logic         out_first_q;
    logic         out_final_q;
    logic         out_last_q;

    logic         take;
    logic         offered;
    logic         out_from_buffer;
    logic         out_source;
    logic         out_load_idle;
    logic         out_load_taken;
    logic         out_load;
    logic         out_free;
    logic         pop;
    logic         bypass;
    logic         push;
    logic         out_full_next;
    logic [1:0]   out_slot_next;
    logic         out_first_next;
    logic         fw_valid_next;
    logic         offer_new;

    logic         send_start_q;
    logic [1:0]   send_start_slot_q;
    logic         send_done_q;
    logic [1:0]   send_done_slot_q;
    logic         frame_taken_q;

    // Count free buffer places, returning a credit the cycle after a take
    assign issue = reading_q & ((credit_q != 3'd0) | take_q) & ~discard;
    assign issue_final = issue & (read_index_q == read_final_q);

    // Start reading the next slot in order
    assign start = slot_ready[send_pointer_q] & ~started_q[send_pointer_q] & (~reading_q | issue_final) & ~discard;
    assign start_frames = slot_frames[8 * send_pointer_q +: 8];
    assign frames_minus_one = start_frames - 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_pointer_q <= '0;
            started_q <= '0;
            reading_q <= 1'b0;
            read_slot_q <= '0;
            read_index_q <= '0;
            read_final_q <= '0;
            credit_q <= 3'(BUFFER_DEPTH + 1);
            take_q <= 1'b0;
        end else begin
            take_q <= take;
            credit_q <= credit_q + {2'b00, take_q} - {2'b00, issue};

            if (discard) begin
                reading_q <= 1'b0;
                started_q <= '0;
            end else if (start) begin
                reading_q <= 1'b1;
                read_slot_q <= send_pointer_q;
                read_index_q <= '0;
                read_final_q <= {frames_minus_one[6:0], 2'b11};
                send_pointer_q <= send_pointer_q + 2'd1;
                started_q[send_pointer_q] <= 1'b1;
            end else if (issue_final) begin
                reading_q <= 1'b0;
            end else if (issue) begin
                read_index_q <= read_index_q + 9'd1;
            end

            // Rearm a slot once its last beat is taken
            if (send_done_q & ~discard) begin
                started_q[send_done_slot_q] <= 1'b0;
            end
        end
    end

    assign read_request = issue;
    assign read_slot = read_slot_q;
    assign read_index = read_index_q;

    // Follow each beat through the SRAM and its capture register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_valid_q <= 1'b0;
            memory_slot_q <= '0;
            memory_first_q <= 1'b0;
            memory_final_q <= 1'b0;
            memory_frame_q <= 1'b0;
            memory_last_q <= 1'b0;
            capture_valid_q <= 1'b0;
            capture_slot_q <= '0;
            capture_first_q <= 1'b0;
            capture_final_q <= 1'b0;
            capture_frame_q <= 1'b0;
            capture_last_q <= 1'b0;
        end else begin
            memory_valid_q <= issue;
            memory_slot_q <= read_slot_q;
            memory_first_q <= read_index_q == 9'd0;
            memory_final_q <= read_index_q == read_final_q;
            memory_frame_q <= read_index_q[1:0] == 2'd0;
            memory_last_q <= read_index_q[1:0] == 2'd3;
            capture_valid_q <= memory_valid_q & ~discard;
            capture_slot_q <= memory_slot_q;
            capture_first_q <= memory_first_q;
            capture_final_q <= memory_final_q;
            capture_frame_q <= memory_frame_q;
            capture_last_q <= memory_last_q;
        end
    end

    // Attach the frame address to every beat of the frame
    assign incoming = capture_valid_q & ~discard;
    assign incoming_address = capture_frame_q ? read_address : address_latch_q;

    // Gate the beat buffer while it is empty
    assign buffer_enable = capture_valid_q | out_full_q | secret_clear;

    brume_clock_gate buffer_gate (
        .clk         (clk),
        .enable      (buffer_enable),
        .test_enable (test_mode),
        .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock or negedge rst_n) begin
        if (!rst_n) begin
            address_latch_q <= '0;
        end else if (capture_valid_q & capture_frame_q) begin
            address_latch_q <= read_address;
        end
    end

    // Skid buffer and output register
    // fw_ready reaches only the output register load and the buffer pointers.
    // Every read is covered by a credit, so a beat never arrives at a full buffer.
    // A beat counts as taken only while fw_valid shows it, so fw_ready under the
    // scan lock takes nothing.
    assign take = offered & fw_ready;

    // Split the output load around fw_ready
    // The source and both load terms come from registers, so the late
    // fw_ready input passes a single gate before the load enables.
    assign out_from_buffer = count_q != 2'd0;
    assign out_source = ~discard & (out_from_buffer | incoming);
    assign out_load_idle = out_source & ~out_full_q;
    assign out_load_taken = out_source & offered;
    assign out_load = out_load_idle | (out_load_taken & fw_ready);
    assign out_free = ~out_full_q | take;
    assign pop = out_free & (count_q != 2'd0);
    assign bypass = out_free & (count_q == 2'd0) & incoming;
    assign push = incoming & ~bypass;

    // Write each incoming beat at the tail, kept only when pushed
    always_ff @(posedge buffer_clock or negedge rst_n) begin
        if (!rst_n) begin
            buffer_data_q <= '0;
            buffer_address_q <= '0;
            buffer_slot_q <= '0;
            buffer_first_q <= '0;
            buffer_final_q <= '0;
            buffer_last_q <= '0;
        end else if (secret_clear) begin
            buffer_data_q <= '0;
        end else if (incoming) begin
            buffer_data_q[tail_q] <= read_data;
            buffer_address_q[tail_q] <= incoming_address;
            buffer_slot_q[tail_q] <= capture_slot_q;
            buffer_first_q[tail_q] <= capture_first_q;
            buffer_final_q[tail_q] <= capture_final_q;
            buffer_last_q[tail_q] <= capture_last_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= '0;
            tail_q <= '0;
            count_q <= '0;
        end else if (discard) begin
            head_q <= '0;
            tail_q <= '0;
            count_q <= '0;
        end else begin
            if (pop) begin
                head_q <= (head_q == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : head_q + 2'd1;
            end
            if (push) begin
                tail_q <= (tail_q == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : tail_q + 2'd1;
            end
            count_q <= count_q + {1'b0, push} - {1'b0, pop};
        end
    end

    // Choose the next beat for the output register
    // fw_ready arrives late at the pin. The next beat is chosen from registers
    // alone for a beat taken and for one kept, and the take selects between
    // the two choices in front of the registers.
    for (genvar taken_choice = 0; taken_choice < 2; taken_choice++) begin : choice
        logic       taken;
        logic       held;
        logic       free;
        logic       from_buffer;
        logic       full;
        logic [1:0] slot;
        logic       first;
        logic       valid;

        assign taken = taken_choice != 0;
        assign held = fw_valid_q & ~taken;
        assign free = ~out_full_q | taken;
        assign from_buffer = free & (count_q != 2'd0);

        always_comb begin
            if (discard) begin
                full = held;
                slot = out_slot_q;
                first = out_first_q;
            end else if (from_buffer) begin
                full = 1'b1;
                slot = buffer_slot_q[head_q];
                first = buffer_first_q[head_q];
            end else if (free) begin
                full = incoming;
                slot = capture_slot_q;
                first = capture_first_q;
            end else begin
                full = 1'b1;
                slot = out_slot_q;
                first = out_first_q;
            end
        end

        // Offer a beat only from a verified slot, and hold it until taken
        assign valid = held | (full & slot_released[slot] & ~test_mode & ~scan_lock);
    end

    assign out_full_next = take ? choice[1].full : choice[0].full;
    assign out_slot_next = take ? choice[1].slot : choice[0].slot;
    assign out_first_next = take ? choice[1].first : choice[0].first;
    assign fw_valid_next = take ? choice[1].valid : choice[0].valid;
    assign offer_new = take ? choice[1].valid & ~choice[1].held : choice[0].valid & ~choice[0].held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_full_q <= 1'b0;
            fw_valid_q <= 1'b0;
        end else begin
            out_full_q <= out_full_next;
            fw_valid_q <= fw_valid_next;
        end
    end

    // Gate the output register on its load
    // The load depends on fw_ready, which arrives late at the pin. As a clock
    // gate enable it reaches one cell instead of the 160 output flops.
    assign output_enable = out_load | secret_clear;

    brume_clock_gate output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (test_mode),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            out_data_q <= '0;
            out_address_q <= '0;
            out_slot_q <= '0;
            out_first_q <= 1'b0;
            out_final_q <= 1'b0;
            out_last_q <= 1'b0;
        end else if (secret_clear) begin
            out_data_q <= '0;
        end else begin
            out_data_q <= out_from_buffer ? buffer_data_q[head_q] : read_data;
            out_address_q <= out_from_buffer ? buffer_address_q[head_q] : incoming_address;
            out_slot_q <= out_from_buffer ? buffer_slot_q[head_q] : capture_slot_q;
            out_first_q <= out_from_buffer ? buffer_first_q[head_q] : capture_first_q;
            out_final_q <= out_from_buffer ? buffer_final_q[head_q] : capture_final_q;
            out_last_q <= out_from_buffer ? buffer_last_q[head_q] : capture_last_q;
        end
    end

    // Report offered, taken and finished beats
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_start_q <= 1'b0;
            send_start_slot_q <= '0;
            send_done_q <= 1'b0;
            send_done_slot_q <= '0;
            frame_taken_q <= 1'b0;
        end else begin
            send_start_q <= offer_new & out_first_next;
            send_start_slot_q <= out_slot_next;
            send_done_q <= take & out_final_q;
            send_done_slot_q <= out_slot_q;
            frame_taken_q <= take & out_last_q;
        end
    end

    assign send_start = send_start_q;
    assign send_start_slot = send_start_slot_q;
    assign send_done = send_done_q;
    assign send_done_slot = send_done_slot_q;
    assign frame_taken = frame_taken_q;

    // Hold fw_valid inactive in test and under the scan lock
    // The gate follows the flop because scan shifting can load it with any value.
    assign offered = fw_valid_q & ~test_mode & ~scan_lock;
    assign fw_valid = offered;
    assign fw_addr = out_address_q;
    assign fw_data = out_data_q;
    assign fw_last = out_last_q;

endmodule
