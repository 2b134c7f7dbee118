// Staging slot states

module brume_slots (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_lock,
    input  logic        key_loaded,
    input  logic        hash_subkey_valid,

    input  logic        slot_request,
    input  logic [7:0]  segment_frames,
    output logic        slot_grant,
    output logic [1:0]  slot_granted,
    input  logic        segment_abort,
    input  logic        tag_valid,
    input  logic        slot_written,
    input  logic [1:0]  written_slot,
    input  logic        verdict_valid,
    input  logic        verdict_pass,

    input  logic        header_error,
    input  logic        software_rollback,
    input  logic        alarm,

    input  logic        send_start,
    input  logic [1:0]  send_start_slot,
    input  logic        send_done,
    input  logic [1:0]  send_done_slot,

    output logic        abort_valid,
    output logic [1:0]  abort_slot,
    output logic [3:0]  slot_ready,
    output logic [3:0]  slot_released,
    output logic [31:0] slot_frames,
    output logic        discard,
    output logic        rollback,
    output logic        zeroize_req,
    output logic        port_open,

    output logic [11:0] slot_states,
    output logic        tag_fail,
    output logic        header_error_seen,
    output logic        software_rollback_seen
);

    localparam logic [2:0] FREE = 3'd0;
    localparam logic [2:0] FILLING = 3'd1;
    localparam logic [2:0] COMPLETE = 3'd2;
    localparam logic [2:0] VERIFIED = 3'd3;
    localparam logic [2:0] SENDING = 3'd4;

    logic [3:0][2:0] state_q;
    logic [3:0][2:0] state_next;
    logic [3:0][7:0] frames_q;
    logic [3:0]      tag_seen_q;
    logic [3:0]      tag_seen_next;
    logic [3:0]      written_q;
    logic [3:0]      written_next;
    logic [3:0]      passed_q;
    logic [3:0]      passed_next;

    logic [1:0]      allocate_pointer_q;
    logic [1:0]      verify_pointer_q;
    logic            fill_open_q;
    logic [1:0]      fill_slot_q;

    logic            rollback_q;
    logic            zeroize_q;
    logic            port_open_q;
    logic            tag_fail_q;
    logic            header_error_q;
    logic            software_rollback_q;

    logic            rollback_cause;
    logic            verdict_fail;
    logic [3:0]      verify_now;
    logic [3:0]      tag_now;
    logic [3:0]      written_now;

    // Collect rollback causes
    assign verdict_fail = verdict_valid & ~verdict_pass;
    assign rollback_cause = verdict_fail | header_error | software_rollback | alarm;
    assign discard = rollback_q | rollback_cause;

    // Allocate round robin
    assign slot_grant = slot_request & (state_q[allocate_pointer_q] == FREE) & ~discard & ~scan_lock & ~test_mode;
    assign slot_granted = allocate_pointer_q;

    // Abort the segment still waiting for its tag
    assign abort_valid = segment_abort & fill_open_q;
    assign abort_slot = fill_slot_q;

    // Decode per-slot events
    generate
        for (genvar s = 0; s < 4; s++) begin : event_decode
            assign verify_now[s] = verdict_valid & verdict_pass & (verify_pointer_q == 2'(s));
            assign tag_now[s] = tag_valid & fill_open_q & (fill_slot_q == 2'(s));
            assign written_now[s] = slot_written & (written_slot == 2'(s));
            assign slot_ready[s] = (state_q[s] == COMPLETE) | (state_q[s] == VERIFIED);
            assign slot_released[s] = ((state_q[s] == VERIFIED) | (state_q[s] == SENDING) | ((state_q[s] == COMPLETE) & verify_now[s]));
            assign slot_frames[8 * s +: 8] = frames_q[s];
        end
    endgenerate

    // Step each slot
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            state_next[s] = state_q[s];
            tag_seen_next[s] = tag_seen_q[s] | tag_now[s];
            written_next[s] = written_q[s] | (written_now[s] & (state_q[s] == FILLING));
            passed_next[s] = passed_q[s] | verify_now[s];

            case (state_q[s])
                FILLING: begin
                    if (tag_seen_next[s] & written_next[s]) begin
                        state_next[s] = passed_next[s] ? VERIFIED : COMPLETE;
                    end
                end
                COMPLETE: begin
                    if (verify_now[s]) begin
                        state_next[s] = VERIFIED;
                    end
                end
                VERIFIED: begin
                    if (send_done & (send_done_slot == 2'(s))) begin
                        state_next[s] = FREE;
                    end else if (send_start & (send_start_slot == 2'(s))) begin
                        state_next[s] = SENDING;
                    end
                end
                SENDING: begin
                    if (send_done & (send_done_slot == 2'(s))) begin
                        state_next[s] = FREE;
                    end
                end
                default: begin
                    state_next[s] = state_q[s];
                end
            endcase

            // Start filling the granted slot
            if (slot_grant & (allocate_pointer_q == 2'(s))) begin
                state_next[s] = FILLING;
                tag_seen_next[s] = 1'b0;
                written_next[s] = 1'b0;
                passed_next[s] = 1'b0;
            end

            // Free the aborted slot
            if (abort_valid & (fill_slot_q == 2'(s))) begin
                state_next[s] = FREE;
            end

            // Free every slot on rollback
            if (discard) begin
                state_next[s] = FREE;
            end

            // Clear the flags of a free slot
            if (state_next[s] == FREE) begin
                tag_seen_next[s] = 1'b0;
                written_next[s] = 1'b0;
                passed_next[s] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
            frames_q <= '0;
            tag_seen_q <= '0;
            written_q <= '0;
            passed_q <= '0;
        end else begin
            state_q <= state_next;
            tag_seen_q <= tag_seen_next;
            written_q <= written_next;
            passed_q <= passed_next;
            if (slot_grant) begin
                frames_q[allocate_pointer_q] <= segment_frames;
            end
        end
    end

    // Move the allocation, fill and verdict pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_pointer_q <= '0;
            verify_pointer_q <= '0;
            fill_open_q <= 1'b0;
            fill_slot_q <= '0;
        end else if (discard) begin
            fill_open_q <= 1'b0;
        end else if (abort_valid) begin
            allocate_pointer_q <= fill_slot_q;
            fill_open_q <= 1'b0;
        end else begin
            if (slot_grant) begin
                allocate_pointer_q <= allocate_pointer_q + 2'd1;
                fill_open_q <= 1'b1;
                fill_slot_q <= allocate_pointer_q;
            end else if (tag_valid) begin
                fill_open_q <= 1'b0;
            end
            if (verdict_valid) begin
                verify_pointer_q <= verify_pointer_q + 2'd1;
            end
        end
    end

    // Latch the rollback and its causes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rollback_q <= 1'b0;
            zeroize_q <= 1'b0;
            port_open_q <= 1'b0;
            tag_fail_q <= 1'b0;
            header_error_q <= 1'b0;
            software_rollback_q <= 1'b0;
        end else begin
            rollback_q <= discard;
            zeroize_q <= zeroize_q | rollback_cause;
            port_open_q <= key_loaded & hash_subkey_valid & ~discard & ~scan_lock & ~test_mode;
            tag_fail_q <= tag_fail_q | verdict_fail;
            header_error_q <= header_error_q | header_error;
            software_rollback_q <= software_rollback_q | software_rollback;
        end
    end

    // Hold zeroize inactive in test and under the scan lock
    // The gate follows the flop because scan shifting can load it with any value.
    assign zeroize_req = zeroize_q & ~test_mode & ~scan_lock;

    assign rollback = rollback_q;
    assign port_open = port_open_q;
    assign tag_fail = tag_fail_q;
    assign header_error_seen = header_error_q;
    assign software_rollback_seen = software_rollback_q;
    assign slot_states = {state_q[3], state_q[2], state_q[1], state_q[0]};

endmodule
