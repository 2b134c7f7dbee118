// Staging unit testbench

`timescale 1ns / 1ps

module staging_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_lock = 1'b0;
    logic         secret_clear = 1'b0;

    logic         slot_request = 1'b0;
    logic [7:0]   segment_frames = '0;
    logic         segment_abort = 1'b0;
    logic         tag_valid = 1'b0;
    logic         verdict_valid = 1'b0;
    logic         verdict_pass = 1'b0;
    logic         header_error = 1'b0;
    logic         software_rollback = 1'b0;
    logic         cipher_valid = 1'b0;
    logic [127:0] cipher_block = '0;
    logic         keystream_valid = 1'b0;
    logic [127:0] keystream_block = '0;
    logic         address_write = 1'b0;
    logic [7:0]   address_index = '0;
    logic [31:0]  address_word = '0;
    logic         fw_ready = 1'b0;

    logic         slot_grant;
    logic [1:0]   slot_granted;
    logic         cipher_ready;
    logic         keystream_ready;
    logic         slot_written;
    logic [1:0]   written_slot;
    logic         abort_valid;
    logic [1:0]   abort_slot;
    logic [3:0]   slot_ready;
    logic [3:0]   slot_released;
    logic [31:0]  slot_frames;
    logic         discard;
    logic         rollback;
    logic         zeroize_req;
    logic         port_open;
    logic [11:0]  slot_states;
    logic         tag_fail;
    logic         header_error_seen;
    logic         software_rollback_seen;
    logic         read_request;
    logic [1:0]   read_slot;
    logic [8:0]   read_index;
    logic [127:0] read_data;
    logic [31:0]  read_address;
    logic         send_start;
    logic [1:0]   send_start_slot;
    logic         send_done;
    logic [1:0]   send_done_slot;
    logic         frame_taken;
    logic         fw_valid;
    logic [31:0]  fw_addr;
    logic [127:0] fw_data;
    logic         fw_last;

    brume_slots slots (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .scan_lock              (scan_lock),
        .key_loaded             (1'b1),
        .hash_subkey_valid      (1'b1),
        .slot_request           (slot_request),
        .segment_frames         (segment_frames),
        .slot_grant             (slot_grant),
        .slot_granted           (slot_granted),
        .segment_abort          (segment_abort),
        .tag_valid              (tag_valid),
        .slot_written           (slot_written),
        .written_slot           (written_slot),
        .verdict_valid          (verdict_valid),
        .verdict_pass           (verdict_pass),
        .header_error           (header_error),
        .software_rollback      (software_rollback),
        .alarm                  (1'b0),
        .send_start             (send_start),
        .send_start_slot        (send_start_slot),
        .send_done              (send_done),
        .send_done_slot         (send_done_slot),
        .abort_valid            (abort_valid),
        .abort_slot             (abort_slot),
        .slot_ready             (slot_ready),
        .slot_released          (slot_released),
        .slot_frames            (slot_frames),
        .discard                (discard),
        .rollback               (rollback),
        .zeroize_req            (zeroize_req),
        .port_open              (port_open),
        .slot_states            (slot_states),
        .tag_fail               (tag_fail),
        .header_error_seen      (header_error_seen),
        .software_rollback_seen (software_rollback_seen)
    );

    brume_staging staging (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .secret_clear    (secret_clear),
        .slot_grant      (slot_grant),
        .slot_granted    (slot_granted),
        .segment_frames  (segment_frames),
        .abort_valid     (abort_valid),
        .abort_slot      (abort_slot),
        .discard         (discard),
        .cipher_valid    (cipher_valid),
        .cipher_block    (cipher_block),
        .cipher_ready    (cipher_ready),
        .keystream_valid (keystream_valid),
        .keystream_block (keystream_block),
        .keystream_ready (keystream_ready),
        .address_write   (address_write),
        .address_index   (address_index),
        .address_word    (address_word),
        .slot_written    (slot_written),
        .written_slot    (written_slot),
        .read_request    (read_request),
        .read_slot       (read_slot),
        .read_index      (read_index),
        .read_data       (read_data),
        .read_address    (read_address)
    );

    brume_frame_writer writer (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_lock       (scan_lock),
        .secret_clear    (secret_clear),
        .slot_ready      (slot_ready),
        .slot_released   (slot_released),
        .slot_frames     (slot_frames),
        .discard         (discard),
        .read_request    (read_request),
        .read_slot       (read_slot),
        .read_index      (read_index),
        .read_data       (read_data),
        .read_address    (read_address),
        .send_start      (send_start),
        .send_start_slot (send_start_slot),
        .send_done       (send_done),
        .send_done_slot  (send_done_slot),
        .frame_taken     (frame_taken),
        .fw_valid        (fw_valid),
        .fw_ready        (fw_ready),
        .fw_addr         (fw_addr),
        .fw_data         (fw_data),
        .fw_last         (fw_last)
    );

    always #5 clk = ~clk;

    // Segment descriptions
    typedef struct {
        int id;
        int frames;
        bit pass;
        int abort_at;
        bit header_error;
        int verdict_delay;
        bit measure;
    } segment_t;

    typedef struct {
        logic [127:0] data;
        logic [31:0]  address;
        bit           last;
        bit           segment_end;
        int           id;
        int           index;
    } beat_t;

    typedef struct {
        int id;
        bit pass;
        longint cycle;
        int frames;
    } verdict_t;

    typedef struct {
        int id;
        int index;
    } key_t;

    segment_t pending[$];
    beat_t    expected[$];
    verdict_t verdicts[$];
    key_t     keys[$];

    int errors = 0;
    longint cycle = 0;
    int next_id = 1;
    int expected_slot = 0;
    int beats_taken = 0;
    int frames_counted = 0;
    int last_beats_taken = 0;
    int beats_before_scan = 0;

    // Stimulus controls
    int ready_mode = 0;
    int ready_percent = 70;
    int keystream_percent = 90;
    int cipher_percent = 40;
    bit rollback_on_offer = 1'b0;
    bit rollback_with_verdict = 1'b0;

    // Input agent state
    int phase = 0;
    segment_t current;
    int word_index = 0;
    int block_index = 0;
    bit cipher_offered = 1'b0;
    int current_slot = 0;
    longint last_verdict_cycle = 0;

    // Output checker state
    bit held_previous = 1'b0;
    logic [127:0] held_data;
    logic [31:0]  held_address;
    logic         held_last;
    bit rolled_back = 1'b0;
    bit expect_next_beat = 1'b0;
    longint verdict_cycle_of [int];
    bit measure_of [int];
    int measured = 0;
    int worst_verdict_to_valid = 0;
    bit offered_previous = 1'b0;

    function automatic logic [127:0] pattern(input int id, input int index, input int kind);
        logic [31:0]  x;
        logic [127:0] value;
        x = 32'(id) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA77 ^ 32'(kind) * 32'hC2B2_AE3D ^ 32'h1234_5678;
        for (int k = 0; k < 4; k++) begin
            x ^= x << 13;
            x ^= x >> 17;
            x ^= x << 5;
            value[32 * k +: 32] = x;
        end
        return value;
    endfunction

    function automatic logic [31:0] frame_address(input int id, input int frame);
        logic [127:0] value;
        value = pattern(id, frame, 3);
        return value[31:0];
    endfunction

    function automatic bit chance(input int percent);
        return ($urandom_range(99) < percent);
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("[%0t] ERROR cycle %0d: %s", $time, cycle, message);
    endtask

    // Queue the beats of a verified segment
    task automatic expect_segment(input int id, input int frames);
        beat_t beat;
        for (int index = 0; index < 4 * frames; index++) begin
            beat.data = pattern(id, index, 1);
            beat.address = frame_address(id, index / 4);
            beat.last = (index % 4) == 3;
            beat.segment_end = index == 4 * frames - 1;
            beat.id = id;
            beat.index = index;
            expected.push_back(beat);
        end
    endtask

    task automatic clear_model();
        pending.delete();
        expected.delete();
        verdicts.delete();
        keys.delete();
        phase = 0;
        cipher_offered = 1'b0;
        expected_slot = 0;
        held_previous = 1'b0;
        rolled_back = 1'b0;
        expect_next_beat = 1'b0;
        offered_previous = 1'b0;
    endtask

    // Drive and check one cycle
    always @(negedge clk) begin
        cycle++;
        slot_request <= 1'b0;
        segment_abort <= 1'b0;
        tag_valid <= 1'b0;
        verdict_valid <= 1'b0;
        verdict_pass <= 1'b0;
        header_error <= 1'b0;
        software_rollback <= 1'b0;
        address_write <= 1'b0;
        keystream_valid <= 1'b0;
        cipher_valid <= 1'b0;

        if (rst_n) begin
            // Step the input agent
            case (phase)
                0: begin
                    if (pending.size() != 0 && !rolled_back) begin
                        current = pending.pop_front();
                        if (current.header_error) begin
                            header_error <= 1'b1;
                        end else begin
                            phase = 1;
                        end
                    end
                end
                1: begin
                    slot_request <= 1'b1;
                    segment_frames <= 8'(current.frames);
                end
                2: begin
                    if (chance(60)) begin
                        address_write <= 1'b1;
                        address_index <= 8'(word_index);
                        address_word <= (word_index < current.frames) ? frame_address(current.id, word_index) : 32'd0;
                        word_index++;
                        if (word_index == 4 * ((current.frames + 3) / 4)) begin
                            phase = 3;
                            block_index = 0;
                        end
                    end
                end
                3: begin
                    if (!cipher_offered && current.abort_at == block_index) begin
                        segment_abort <= 1'b1;
                        for (int k = keys.size() - 1; k >= 0; k--) begin
                            if (keys[k].id == current.id) begin
                                keys.delete(k);
                            end
                        end
                        $display("[%0t] abort segment %0d in slot %0d at block %0d", $time, current.id, current_slot, block_index);
                        phase = 0;
                    end else begin
                        if (!cipher_offered && chance(cipher_percent)) begin
                            cipher_offered = 1'b1;
                        end
                        if (cipher_offered) begin
                            cipher_valid <= 1'b1;
                            cipher_block <= pattern(current.id, block_index, 1) ^ pattern(current.id, block_index, 2);
                        end
                    end
                end
                4: begin
                    if (chance(60)) begin
                        address_write <= 1'b1;
                        address_index <= 8'(128 + word_index);
                        address_word <= frame_address(current.id, 1000 + word_index);
                        word_index++;
                        if (word_index == 4) begin
                            phase = 5;
                        end
                    end
                end
                5: begin
                    verdict_t verdict;
                    tag_valid <= 1'b1;
                    verdict.id = current.id;
                    verdict.pass = current.pass;
                    verdict.frames = current.frames;
                    verdict.cycle = cycle + current.verdict_delay;
                    if (verdict.cycle <= last_verdict_cycle) begin
                        verdict.cycle = last_verdict_cycle + 1;
                    end
                    last_verdict_cycle = verdict.cycle;
                    verdicts.push_back(verdict);
                    phase = 0;
                end
                default: begin
                    phase = 0;
                end
            endcase

            // Offer keystream in counter order
            if (keys.size() != 0 && chance(keystream_percent)) begin
                keystream_valid <= 1'b1;
                keystream_block <= pattern(keys[0].id, keys[0].index, 2);
            end

            // Give the verdict when due
            if (verdicts.size() != 0 && verdicts[0].cycle <= cycle) begin
                verdict_t verdict;
                verdict = verdicts.pop_front();
                verdict_valid <= 1'b1;
                verdict_pass <= verdict.pass;
                if (rollback_with_verdict) begin
                    software_rollback <= 1'b1;
                    rolled_back = 1'b1;
                    $display("[%0t] software rollback in the verdict cycle of segment %0d", $time, verdict.id);
                end else if (verdict.pass && !rolled_back) begin
                    if (expected.size() == 0 && !fw_valid) begin
                        verdict_cycle_of[verdict.id] = cycle;
                    end
                    expect_segment(verdict.id, verdict.frames);
                end else if (!verdict.pass) begin
                    rolled_back = 1'b1;
                    $display("[%0t] tag failure of segment %0d", $time, verdict.id);
                end
            end
        end

        // Drive the frame-write receiver
        case (ready_mode)
            0: fw_ready <= chance(ready_percent);
            1: fw_ready <= 1'b1;
            default: fw_ready <= 1'b0;
        endcase

        #1;
        if (rst_n) begin
            check_cycle();
        end
    end

    // Resolve transfers and check the outputs, just before the next edge
    task automatic check_cycle();
        bit taken;

        // Record grants
        if (phase == 1 && slot_grant) begin
            if (slot_granted != 2'(expected_slot)) begin
                fail($sformatf("slot %0d granted, expected %0d", slot_granted, expected_slot));
            end
            current_slot = slot_granted;
            expected_slot = (expected_slot + 1) % 4;
            for (int index = 0; index < 4 * current.frames; index++) begin
                key_t key;
                key.id = current.id;
                key.index = index;
                keys.push_back(key);
            end
            word_index = 0;
            phase = 2;
        end

        // Move the slot pointer back over an abort
        if (segment_abort) begin
            expected_slot = current_slot;
        end

        // Record ciphertext and keystream transfers
        if (cipher_valid && cipher_ready) begin
            cipher_offered = 1'b0;
            block_index++;
            if (block_index == 4 * current.frames) begin
                phase = 4;
                word_index = 0;
            end
        end
        if (keystream_valid && keystream_ready) begin
            void'(keys.pop_front());
        end
        if (cipher_valid != keystream_ready || keystream_valid != cipher_ready) begin
            fail("ciphertext and keystream handshakes disagree");
        end

        // Roll back while a beat waits
        if (rollback_on_offer && fw_valid && !fw_ready && !rolled_back) begin
            software_rollback = 1'b1;
            rolled_back = 1'b1;
            $display("[%0t] software rollback with a beat offered and not taken", $time);
        end

        // Check the valid/ready hold rule
        if (held_previous && !test_mode && !scan_lock) begin
            if (!fw_valid) begin
                fail("fw_valid fell before the beat was taken");
            end else if (fw_data !== held_data || fw_addr !== held_address || fw_last !== held_last) begin
                fail("offered beat changed before it was taken");
            end
        end

        // Check that no beat is offered in test or under the scan lock
        if ((test_mode || scan_lock) && (fw_valid || zeroize_req)) begin
            fail("fw_valid or zeroize_req active in test or under the scan lock");
        end

        // Check that rollback stops new beats
        if (rolled_back && rollback && fw_valid && !held_previous) begin
            fail("new beat offered after the rollback");
        end

        // Check beats on consecutive cycles with fw_ready held
        if (expect_next_beat && !fw_valid && !rolled_back) begin
            fail("gap inside a segment with fw_ready held at 1");
        end
        expect_next_beat = 1'b0;

        // Measure verdict to first fw_valid
        if (fw_valid && !offered_previous && expected.size() != 0 && expected[0].index == 0) begin
            if (measure_of.exists(expected[0].id) && verdict_cycle_of.exists(expected[0].id)) begin
                int delay;
                delay = int'(cycle - verdict_cycle_of[expected[0].id]);
                measured++;
                if (delay > worst_verdict_to_valid) begin
                    worst_verdict_to_valid = delay;
                end
                if (delay > 1) begin
                    fail($sformatf("first fw_valid of segment %0d came %0d cycles after its verdict", expected[0].id, delay));
                end
            end
        end

        // Check the taken beat
        taken = fw_valid && fw_ready;
        if (taken) begin
            if (expected.size() == 0) begin
                fail($sformatf("unexpected beat, address %h", fw_addr));
            end else begin
                beat_t beat;
                beat = expected.pop_front();
                if (fw_data !== beat.data) begin
                    fail($sformatf("segment %0d beat %0d data %h, expected %h", beat.id, beat.index, fw_data, beat.data));
                end
                if (fw_addr !== beat.address) begin
                    fail($sformatf("segment %0d beat %0d address %h, expected %h", beat.id, beat.index, fw_addr, beat.address));
                end
                if (fw_last !== beat.last) begin
                    fail($sformatf("segment %0d beat %0d fw_last %b", beat.id, beat.index, fw_last));
                end
                if (ready_mode == 1 && !beat.segment_end) begin
                    expect_next_beat = 1'b1;
                end
                beats_taken++;
                if (fw_last) begin
                    last_beats_taken++;
                end
            end
        end

        if (frame_taken) begin
            frames_counted++;
        end

        held_previous = fw_valid && !fw_ready;
        held_data = fw_data;
        held_address = fw_addr;
        held_last = fw_last;
        offered_previous = fw_valid;
    endtask

    // Queue one segment
    task automatic add_segment(input int frames, input bit pass = 1'b1, input int abort_at = -1, input int verdict_delay = -1, input bit measure = 1'b0);
        segment_t segment;
        segment.id = next_id++;
        segment.frames = frames;
        segment.pass = pass;
        segment.abort_at = abort_at;
        segment.header_error = 1'b0;
        segment.verdict_delay = (verdict_delay < 0) ? $urandom_range(2, 20) : verdict_delay;
        segment.measure = measure;
        if (measure) begin
            measure_of[segment.id] = 1'b1;
        end
        pending.push_back(segment);
    endtask

    task automatic add_header_error();
        segment_t segment;
        segment.id = next_id++;
        segment.frames = 0;
        segment.pass = 1'b0;
        segment.abort_at = -1;
        segment.header_error = 1'b1;
        segment.verdict_delay = 0;
        segment.measure = 1'b0;
        pending.push_back(segment);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Wait until every queued segment is sent
    task automatic wait_drained(input string name, input int limit = 200000);
        int waited;
        waited = 0;
        while ((pending.size() != 0 || phase != 0 || verdicts.size() != 0 || expected.size() != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(20);
        if (waited >= limit) begin
            fail($sformatf("%s: timed out with %0d beats still expected", name, expected.size()));
        end
        if (slot_states != 12'd0) begin
            fail($sformatf("%s: slots not free at the end, states %h", name, slot_states));
        end
    endtask

    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        #1;
        if (fw_valid || zeroize_req || slot_states != 12'd0) begin
            fail("core reset did not clear fw_valid, zeroize_req and the slots at once");
        end
        clear_model();
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic check_status(input string name, input bit want_tag_fail, input bit want_header_error, input bit want_software);
        if (!rollback || !zeroize_req) begin
            fail($sformatf("%s: rollback %b zeroize_req %b", name, rollback, zeroize_req));
        end
        if (tag_fail != want_tag_fail || header_error_seen != want_header_error || software_rollback_seen != want_software) begin
            fail($sformatf("%s: status tag_fail %b header_error %b sw_rollback %b", name, tag_fail, header_error_seen, software_rollback_seen));
        end
        if (slot_states != 12'd0) begin
            fail($sformatf("%s: slots not free after rollback, states %h", name, slot_states));
        end
        if (port_open) begin
            fail($sformatf("%s: port open after rollback", name));
        end
    endtask

    // Check SRAM enables and the secret registers in test mode
    task automatic check_test_mode();
        int reads;
        reads = 0;
        for (int k = 0; k < 12; k++) begin
            @(negedge clk);
            #1;
            if (read_request) begin
                reads++;
            end
            if (staging.slot[0].low.memory_enable || staging.slot[0].high.memory_enable || staging.slot[0].frame_address.memory_enable
                || staging.slot[1].low.memory_enable || staging.slot[1].high.memory_enable || staging.slot[1].frame_address.memory_enable
                || staging.slot[2].low.memory_enable || staging.slot[2].high.memory_enable || staging.slot[2].frame_address.memory_enable
                || staging.slot[3].low.memory_enable || staging.slot[3].high.memory_enable || staging.slot[3].frame_address.memory_enable) begin
                fail("SRAM enabled in test mode");
            end
        end
        if (reads == 0) begin
            fail("test mode case: no read was requested, so the SRAM block was not exercised");
        end
        $display("staging_tb: %0d reads requested in test mode, none reached an SRAM", reads);
        if (staging.plaintext_q != '0 || writer.out_data_q != '0 || writer.buffer_data_q != '0) begin
            fail("plaintext registers not cleared by secret_clear");
        end
        if (staging.capture_low_q != '0 || staging.capture_high_q != '0 || read_data != '0) begin
            fail("captured SRAM data not forced to 0 in test mode");
        end
    endtask

    initial begin
        int frame_choices [] = '{1, 2, 3, 4, 5, 7, 8, 16, 33, 128};

        $display("staging_tb: reset");
        wait_cycles(5);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(5);

        $display("staging_tb: mixed segments, random fw_ready");
        ready_mode = 0;
        ready_percent = 70;
        for (int k = 0; k < 14; k++) begin
            add_segment(frame_choices[$urandom_range(frame_choices.size() - 1)]);
        end
        wait_drained("mixed");
        $display("staging_tb: mixed done, %0d beats taken", beats_taken);

        $display("staging_tb: fw_ready held at 1, delayed verdicts");
        ready_mode = 1;
        for (int k = 0; k < 6; k++) begin
            add_segment(1 + $urandom_range(9), 1'b1, -1, 40, 1'b1);
        end
        wait_drained("held ready");
        if (measured < 3) begin
            fail($sformatf("verdict to fw_valid measured on only %0d segments", measured));
        end
        $display("staging_tb: held ready done, worst verdict to fw_valid %0d cycles on %0d segments", worst_verdict_to_valid, measured);

        $display("staging_tb: fw_ready held at 1, back-to-back segments");
        for (int k = 0; k < 6; k++) begin
            add_segment(1 + $urandom_range(6), 1'b1, -1, 2);
        end
        wait_drained("back to back");

        $display("staging_tb: one-frame segments, heavy back-pressure");
        ready_mode = 0;
        ready_percent = 25;
        cipher_percent = 100;
        for (int k = 0; k < 16; k++) begin
            add_segment(1, 1'b1, -1, $urandom_range(1, 6));
        end
        wait_drained("one frame");
        cipher_percent = 40;

        $display("staging_tb: keystream late, verdict before the last plaintext write");
        keystream_percent = 8;
        ready_percent = 60;
        for (int k = 0; k < 4; k++) begin
            add_segment(2, 1'b1, -1, 1);
        end
        wait_drained("late keystream");
        keystream_percent = 90;

        $display("staging_tb: all four slots busy");
        ready_mode = 2;
        for (int k = 0; k < 5; k++) begin
            add_segment(2 + k);
        end
        wait_cycles(800);
        for (int s = 0; s < 4; s++) begin
            if (slot_states[3 * s +: 3] < 3'd2) begin
                fail($sformatf("slot %0d state %0d while four segments wait", s, slot_states[3 * s +: 3]));
            end
        end
        if (phase != 1 || slot_grant) begin
            fail("fifth segment was not held waiting for a slot");
        end
        $display("staging_tb: slot states %h, fifth header waiting", slot_states);
        ready_mode = 0;
        ready_percent = 50;
        wait_drained("four busy");

        $display("staging_tb: abort of a filling slot with verified slots kept");
        ready_mode = 2;
        add_segment(3);
        add_segment(4, 1'b1, 9);
        add_segment(2);
        add_segment(5, 1'b1, 0);
        add_segment(1);
        wait_cycles(900);
        ready_mode = 0;
        ready_percent = 60;
        wait_drained("abort");

        $display("staging_tb: rollback with a beat offered and fw_ready low");
        ready_mode = 0;
        ready_percent = 40;
        add_segment(6);
        add_segment(6);
        wait_cycles(40);
        while (!(fw_valid && expected.size() > 5)) begin
            @(posedge clk);
        end
        rollback_on_offer = 1'b1;
        wait_cycles(300);
        rollback_on_offer = 1'b0;
        check_status("rollback in flight", 1'b0, 1'b0, 1'b1);
        if (expected.size() == 0) begin
            fail("rollback in flight: the whole segment was sent");
        end
        $display("staging_tb: rollback stopped with %0d beats unsent", expected.size());
        core_reset();

        $display("staging_tb: tag failure while the next segment fills");
        ready_mode = 0;
        ready_percent = 70;
        add_segment(2, 1'b0, -1, 30);
        add_segment(8);
        wait_cycles(600);
        check_status("tag failure", 1'b1, 1'b0, 1'b0);
        core_reset();

        $display("staging_tb: rollback in the verdict cycle");
        ready_mode = 1;
        rollback_with_verdict = 1'b1;
        add_segment(2, 1'b1, -1, 30);
        wait_cycles(400);
        rollback_with_verdict = 1'b0;
        check_status("rollback with verdict", 1'b0, 1'b0, 1'b1);
        core_reset();

        $display("staging_tb: illegal header");
        add_header_error();
        wait_cycles(20);
        check_status("header error", 1'b0, 1'b1, 1'b0);
        core_reset();

        $display("staging_tb: core reset while sending");
        ready_mode = 0;
        ready_percent = 30;
        add_segment(16);
        add_segment(3);
        while (!(fw_valid && expected.size() > 0 && expected.size() < 50)) begin
            @(posedge clk);
        end
        $display("staging_tb: core reset with %0d beats unsent", expected.size());
        core_reset();
        add_segment(2);
        wait_drained("after core reset");

        $display("staging_tb: scan lock with a rollback latched");
        beats_before_scan = beats_taken;
        ready_mode = 2;
        add_segment(3);
        wait_cycles(300);
        if (!fw_valid) begin
            fail("scan case: no beat offered before the scan lock");
        end
        @(negedge clk);
        #2;
        software_rollback = 1'b1;
        rolled_back = 1'b1;
        @(negedge clk);
        #2;
        if (!zeroize_req) begin
            fail("scan case: zeroize_req not raised by the rollback");
        end
        scan_lock = 1'b1;
        #1;
        if (fw_valid || zeroize_req) begin
            fail("scan lock did not hold fw_valid and zeroize_req at 0");
        end
        wait_cycles(10);
        core_reset();
        scan_lock = 1'b0;

        $display("staging_tb: test mode entry while a slot is prefetched");
        ready_mode = 0;
        add_segment(3, 1'b1, -1, 80);
        while (slot_ready == 4'd0) begin
            @(posedge clk);
        end
        @(negedge clk);
        #2;
        test_mode = 1'b1;
        scan_lock = 1'b1;
        secret_clear = 1'b1;
        @(negedge clk);
        #2;
        secret_clear = 1'b0;
        check_test_mode();
        @(negedge clk);
        test_mode = 1'b0;
        wait_cycles(150);
        if (beats_taken != beats_before_scan) begin
            fail("beats sent after test mode under the scan lock");
        end
        core_reset();
        scan_lock = 1'b0;
        ready_mode = 0;
        add_segment(2);
        wait_drained("after scan");

        $display("staging_tb: %0d beats and %0d frames taken", beats_taken, frames_counted);
        if (frames_counted != last_beats_taken) begin
            fail($sformatf("frame_taken counted %0d frames for %0d last beats taken", frames_counted, last_beats_taken));
        end
        if (errors == 0) begin
            $display("staging_tb: PASS");
            $finish;
        end else begin
            $display("staging_tb: FAIL with %0d errors", errors);
            $fatal(1, "staging_tb failed");
        end
    end

    initial begin
        #50ms;
        $display("staging_tb: FAIL, simulation time limit");
        $fatal(1, "time limit");
    end

endmodule
