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
    logic         read_released_q;

    logic         credit_free;
    logic         read_allowed;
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

    logic         fw_valid_q;
    logic [127:0] out_data_q;
    logic [31:0]  out_address_q;
    logic [1:0]   out_slot_q;
    logic         out_final_q;
    logic         out_last_q;

    logic         take;
    logic         offered;
    logic         out_from_buffer;
    logic [1:0]   source_slot;
    logic         source_first;
    logic         source_ready;
    logic         out_load_idle;
    logic         out_free;
    logic         pop;
    logic         bypass;
    logic         push;
    logic         fw_valid_next;
    logic         offer_new;

    logic         send_start_q;
    logic [1:0]   send_start_slot_q;
    logic         send_done_q;
    logic [1:0]   send_done_slot_q;
    logic         frame_taken_q;

    // Count free buffer places, returning a credit the cycle after a take
    assign credit_free = (credit_q != 3'd0) | take_q;

    // Read no more beats of an unverified slot than the buffer holds
    // The output register takes only beats of verified slots, so those beats
    // cannot leave the buffer before the verdict.
    assign read_allowed = read_released_q | (read_index_q < 9'(BUFFER_DEPTH));
    assign issue = reading_q & credit_free & read_allowed & ~discard;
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
            read_released_q <= 1'b0;
        end else begin
            take_q <= take;
            credit_q <= credit_q + {2'b00, take_q} - {2'b00, issue};

            // Follow the verdict of the slot being read
            read_released_q <= slot_released[start ? send_pointer_q : read_slot_q];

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

    // Gate the beat buffer while no beat arrives
    assign buffer_enable = capture_valid_q | secret_clear;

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

    // Find the next beat at the buffer head, else in the capture register
    assign out_from_buffer = count_q != 2'd0;
    assign source_slot = out_from_buffer ? buffer_slot_q[head_q] : capture_slot_q;
    assign source_first = out_from_buffer ? buffer_first_q[head_q] : capture_first_q;

    // Pass on only a beat of a verified slot
    // Beats of a slot that waits for its verdict stay in the buffer, so no
    // unverified plaintext or frame address reaches the output register.
    assign source_ready = (out_from_buffer | incoming) & slot_released[source_slot] & ~discard & ~test_mode & ~scan_lock;

    assign out_free = ~fw_valid_q | take;
    assign pop = out_free & out_from_buffer & source_ready;
    assign bypass = out_free & ~out_from_buffer & source_ready;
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
        logic taken;
        logic held;
        logic load;
        logic valid;

        assign taken = taken_choice != 0;
        assign held = fw_valid_q & ~taken;
        assign load = ~held & source_ready;

        // Hold an offered beat until taken
        assign valid = held | load;
    end

    assign fw_valid_next = take ? choice[1].valid : choice[0].valid;
    assign offer_new = take ? choice[1].load : choice[0].load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fw_valid_q <= 1'b0;
        end else begin
            fw_valid_q <= fw_valid_next;
        end
    end

    // Gate the output register on a take and on a waiting beat
    // A take loads the next verified beat or clears the register, so the
    // enable needs no beat term after fw_ready. fw_ready arrives late at the
    // pin, and as a clock gate enable it reaches one cell instead of the 164
    // output flops. An idle register is also clocked while an unverified beat
    // waits, and then loads 0, which keeps the verdict off the enable. The
    // scan lock clears whatever the chains left.
    assign out_load_idle = (~fw_valid_q & (out_from_buffer | capture_valid_q)) | scan_lock;
    assign output_enable = out_load_idle | take;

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
            out_final_q <= 1'b0;
            out_last_q <= 1'b0;
        end else if (source_ready) begin
            out_data_q <= out_from_buffer ? buffer_data_q[head_q] : read_data;
            out_address_q <= out_from_buffer ? buffer_address_q[head_q] : incoming_address;
            out_slot_q <= source_slot;
            out_final_q <= out_from_buffer ? buffer_final_q[head_q] : capture_final_q;
            out_last_q <= out_from_buffer ? buffer_last_q[head_q] : capture_last_q;
        end else begin
            // Clear without a verified beat
            // Test mode opens the gate, so the first edge in test mode also
            // clears the register for the secret clear.
            out_data_q <= '0;
            out_address_q <= '0;
            out_slot_q <= '0;
            out_final_q <= 1'b0;
            out_last_q <= 1'b0;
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
            send_start_q <= offer_new & source_first;
            send_start_slot_q <= source_slot;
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
