diff -ruN a/rtl/brume.sv b/rtl/brume.sv
--- a/rtl/brume.sv	2026-12-28 20:17:21.298768065 +0000
+++ b/rtl/brume.sv	2026-12-28 20:20:10.800919288 +0000
@@ -61,19 +61,23 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   logic [255:0] key;
+  logic [31:0]  key_parity;
   logic         key_valid;
   logic [127:0] hash_subkey;
   logic         hash_subkey_valid;
 
   logic         hash_valid;
   logic [127:0] hash_block;
+  logic         hash_parity;
   logic         hash_last;
   logic         hash_ready;
   logic         digest_valid;
+  logic         digest_inverse_load;
   logic [127:0] digest;
 
   logic         segment_start;
   logic [127:0] segment_j0;
+  logic         segment_j0_parity;
   logic [9:0]   segment_blocks;
   logic [127:0] counter_mask;
   logic         counter_mask_valid;
@@ -95,9 +99,15 @@
   logic         segment_abort;
   logic         header_error;
   logic         tag_valid;
+  logic         tag_inverse_load;
   logic [127:0] tag_block;
   logic         verdict_valid;
   logic         verdict_pass;
+  logic         pass_inverse;
+  logic [NUM_ENGINES-1:0] engine_check;
+  logic         ghash_check;
+  logic         alarm;
+  logic         alarm_seen;
 
   logic         abort_valid;
   logic [1:0]   abort_slot;
@@ -173,6 +183,7 @@
     .fuse_shift   (fuse_shift),
     .fuse_data    (fuse_data),
     .key          (key),
+    .key_parity   (key_parity),
     .key_valid    (key_valid)
   );
 
@@ -191,10 +202,12 @@
     .cfg_ready      (input_ready),
     .hash_valid     (hash_valid),
     .hash_block     (hash_block),
+    .hash_parity    (hash_parity),
     .hash_last      (hash_last),
     .hash_ready     (hash_ready),
     .segment_start  (segment_start),
     .segment_j0     (segment_j0),
+    .segment_j0_parity (segment_j0_parity),
     .segment_blocks (segment_blocks),
     .cipher_valid   (cipher_valid),
     .cipher_block   (cipher_block),
@@ -208,6 +221,7 @@
     .segment_abort  (segment_abort),
     .header_error   (header_error),
     .tag_valid      (tag_valid),
+    .tag_inverse_load (tag_inverse_load),
     .tag_block      (tag_block),
     .rollback       (rollback),
     .port_open      (port_open),
@@ -223,11 +237,13 @@
     .test_mode          (test_mode),
     .secret_clear       (secret_clear),
     .key                (key),
+    .key_parity         (key_parity),
     .key_valid          (key_valid),
     .hash_subkey        (hash_subkey),
     .hash_subkey_valid  (hash_subkey_valid),
     .segment_start      (segment_start),
     .segment_j0         (segment_j0),
+    .segment_j0_parity  (segment_j0_parity),
     .segment_blocks     (segment_blocks),
     .counter_mask       (counter_mask),
     .counter_mask_valid (counter_mask_valid),
@@ -235,7 +251,8 @@
     .keystream_block    (keystream_block),
     .keystream_ready    (keystream_ready),
     .segment_abort      (segment_abort),
-    .rollback           (rollback)
+    .rollback           (rollback),
+    .engine_check       (engine_check)
   );
 
   // GHASH
@@ -248,6 +265,7 @@
     .hash_subkey_valid (hash_subkey_valid),
     .hash_valid        (hash_valid),
     .hash_block        (hash_block),
+    .hash_parity       (hash_parity),
     .hash_last         (hash_last),
     .hash_ready        (hash_ready),
     // The input unit releases words from its own sequencer
@@ -255,8 +273,10 @@
     .hash_done_block   (),
     /* verilator lint_on PINCONNECTEMPTY */
     .digest_valid      (digest_valid),
+    .digest_inverse_load (digest_inverse_load),
     .digest            (digest),
-    .segment_abort     (segment_abort)
+    .segment_abort     (segment_abort),
+    .check             (ghash_check)
   );
 
   // Tag compare
@@ -267,14 +287,20 @@
     .counter_mask_valid (counter_mask_valid),
     .counter_mask       (counter_mask),
     .tag_valid          (tag_valid),
+    .tag_inverse_load   (tag_inverse_load),
     .tag_block          (tag_block),
     .digest_valid       (digest_valid),
+    .digest_inverse_load (digest_inverse_load),
     .digest             (digest),
     .verdict_valid      (verdict_valid),
     .verdict_pass       (verdict_pass),
+    .pass_inverse       (pass_inverse),
     .segment_abort      (segment_abort)
   );
 
+  // Collect the engine and GHASH checks
+  assign alarm = (|engine_check) | ghash_check;
+
   // Slot states and rollback
   brume_slots slots (
     .clk                    (core_clk),
@@ -293,9 +319,10 @@
     .written_slot           (written_slot),
     .verdict_valid          (verdict_valid),
     .verdict_pass           (verdict_pass),
+    .pass_inverse           (pass_inverse),
     .header_error           (header_error),
     .software_rollback      (rollback_request),
-    .alarm                  (1'b0),
+    .alarm                  (alarm),
     .send_start             (send_start),
     .send_start_slot        (send_start_slot),
     .send_done              (send_done),
@@ -312,7 +339,8 @@
     .slot_states            (slot_states),
     .tag_fail               (tag_fail),
     .header_error_seen      (header_error_seen),
-    .software_rollback_seen (software_rollback_seen)
+    .software_rollback_seen (software_rollback_seen),
+    .alarm_seen             (alarm_seen)
   );
 
   // Staging memory
@@ -399,7 +427,7 @@
     6'h00,
     software_rollback_seen,
     scan_lock,
-    1'b0,
+    alarm_seen,
     zeroize_req,
     rollback,
     header_error_seen,
diff -ruN a/rtl/brume_aes_engine.sv b/rtl/brume_aes_engine.sv
--- a/rtl/brume_aes_engine.sv	2026-12-28 20:17:21.298815467 +0000
+++ b/rtl/brume_aes_engine.sv	2026-12-28 20:28:17.600836737 +0000
@@ -9,6 +9,10 @@
   input  logic         cancel,
   input  logic [127:0] block_in,
   input  logic [255:0] key,
+  input  logic [31:0]  key_parity,
+  input  logic [15:0]  block_parity,
+  input  logic         block_expected,
+  output logic         check,
   output logic [127:0] result,
   output logic         busy,
   output logic         final_round
@@ -34,6 +38,26 @@
   logic [7:0]   round_constant;
   logic [31:0]  prefix [4];
   logic [127:0] expanded;
+  logic [15:0]  state_parity_q;
+  logic [15:0]  state_parity_next;
+  logic [31:0]  expansion_parity_q;
+  logic [31:0]  expansion_parity_next;
+  logic [15:0]  substituted_parity;
+  logic [15:0]  shifted_parity;
+  logic [15:0]  shifted_top;
+  logic [15:0]  mixed_parity;
+  logic [15:0]  operand_parity;
+  logic [3:0]   schedule_substituted_parity;
+  logic [3:0]   schedule_parity;
+  logic [15:0]  expanded_parity;
+  logic [3:0]   round_inverse_q;
+  logic         busy_seen_q;
+  logic         live;
+  logic [15:0]  state_error;
+  logic [15:0]  expansion_error;
+  logic         control_error;
+  logic         block_error;
+  logic         engine_check_q;
 
   function automatic logic [7:0] double_byte(input logic [7:0] value);
     double_byte = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
@@ -142,6 +166,80 @@
     end
   end
 
+  // Predict state parity per byte
+  // The prediction taps the S-box outputs and ends at state_parity_q, so
+  // nothing of it feeds back into the round loop.
+  for (genvar n = 0; n < 16; n++) begin : gen_substituted_parity
+    assign substituted_parity[n] = ^substituted[n];
+  end
+
+  for (genvar c = 0; c < 4; c++) begin : gen_parity_column
+    for (genvar r = 0; r < 4; r++) begin : gen_parity_row
+      assign shifted_parity[4 * c + r] = substituted_parity[4 * ((c + r) % 4) + r];
+      assign shifted_top[4 * c + r] = substituted[4 * ((c + r) % 4) + r][7];
+    end
+  end
+
+  for (genvar c = 0; c < 4; c++) begin : gen_mix_parity_column
+    for (genvar r = 0; r < 4; r++) begin : gen_mix_parity_row
+      assign mixed_parity[4 * c + r] = shifted_parity[4 * c + (r + 2) % 4] ^ shifted_parity[4 * c + (r + 3) % 4]
+                                     ^ shifted_top[4 * c + r] ^ shifted_top[4 * c + (r + 1) % 4];
+    end
+  end
+
+  for (genvar n = 0; n < 16; n++) begin : gen_state_parity
+    always_comb begin
+      if (secret_clear) begin
+        operand_parity[n] = 1'b0;
+      end else if (start) begin
+        operand_parity[n] = block_parity[n] ^ key_parity[n];
+      end else begin
+        operand_parity[n] = expansion_parity_q[16 + n];
+      end
+    end
+
+    assign state_parity_next[n] = (shifted_parity[n] & keep_shifted) ^ (mixed_parity[n] & keep_mixed) ^ operand_parity[n];
+  end
+
+  // Predict key expansion parity per byte
+  // The round constant has exactly one bit set, so it inverts byte 0's parity.
+  for (genvar n = 0; n < 4; n++) begin : gen_schedule_parity
+    assign schedule_substituted_parity[n] = ^schedule_substituted[n];
+  end
+
+  always_comb begin
+    if (round_q[0]) begin
+      schedule_parity = {~schedule_substituted_parity[1], schedule_substituted_parity[2], schedule_substituted_parity[3], schedule_substituted_parity[0]};
+    end else begin
+      schedule_parity = {schedule_substituted_parity[0], schedule_substituted_parity[1], schedule_substituted_parity[2], schedule_substituted_parity[3]};
+    end
+  end
+
+  for (genvar i = 0; i < 4; i++) begin : gen_expanded_parity
+    for (genvar b = 0; b < 4; b++) begin : gen_expanded_parity_byte
+      logic sum;
+
+      always_comb begin
+        sum = schedule_parity[3 - b];
+        for (int j = 0; j <= i; j++) begin
+          sum = sum ^ expansion_parity_q[4 * j + b];
+        end
+      end
+
+      assign expanded_parity[4 * i + b] = sum;
+    end
+  end
+
+  always_comb begin
+    if (secret_clear) begin
+      expansion_parity_next = 32'h0;
+    end else if (start) begin
+      expansion_parity_next = key_parity;
+    end else begin
+      expansion_parity_next = {expanded_parity, expansion_parity_q[31:16]};
+    end
+  end
+
   // Register state and key expansion
   // These registers have no hold path: the clock gate stops them when the
   // engine is idle, and state_next already holds the synchronous clear.
@@ -149,9 +247,13 @@
     if (!rst_n) begin
       state_q <= 128'h0;
       expansion_q <= 256'h0;
+      state_parity_q <= 16'h0;
+      expansion_parity_q <= 32'h0;
     end else begin
       state_q <= state_next;
       expansion_q <= expansion_next;
+      state_parity_q <= state_parity_next;
+      expansion_parity_q <= expansion_parity_next;
     end
   end
 
@@ -179,6 +281,61 @@
     end
   end
 
+  // Count the complemented round down
+  (* keep *)
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      round_inverse_q <= 4'b1111;
+    end else if (secret_clear || cancel) begin
+      round_inverse_q <= 4'b1111;
+    end else if (start) begin
+      round_inverse_q <= 4'b1110;
+    end else if (final_q) begin
+      round_inverse_q <= 4'b1111;
+    end else if (busy_q) begin
+      round_inverse_q <= round_inverse_q - 4'd1;
+    end
+  end
+
+  // Check while the engine is live
+  // busy_seen_q runs on the free-running clock. It covers the cycle in which
+  // the last state waits to be taken, and a busy_q that drops mid-block.
+  // final_q counts as live too, because a final_q set on an idle engine
+  // writes its old state into the keystream buffer every cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy_seen_q <= 1'b0;
+    end else begin
+      busy_seen_q <= busy_q;
+    end
+  end
+
+  assign live = busy_q | busy_seen_q | final_q;
+
+  for (genvar n = 0; n < 16; n++) begin : gen_state_check
+    assign state_error[n] = (^state_q[127 - 8 * n -: 8]) ^ state_parity_q[n];
+  end
+
+  // Compare bytes 16 to 31 only
+  // Bytes 0 to 15 feed the next expansion step, so their errors show in
+  // bytes 16 to 31 one cycle later.
+  for (genvar m = 16; m < 32; m++) begin : gen_expansion_check
+    assign expansion_error[m - 16] = (^expansion_q[255 - 8 * m -: 8]) ^ expansion_parity_q[m];
+  end
+
+  assign control_error = (round_inverse_q != ~round_q) | (final_q != (round_q == 4'd14)) | (busy_q != (round_q != 4'd0));
+  assign block_error = start & ((^block_parity) != block_expected);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      engine_check_q <= 1'b0;
+    end else begin
+      engine_check_q <= (live & ((|state_error) | (|expansion_error) | control_error)) | block_error;
+    end
+  end
+
+  assign check = engine_check_q;
+
   assign result = state_q;
   assign busy = busy_q;
   assign final_round = final_q;
diff -ruN a/rtl/brume_ghash.sv b/rtl/brume_ghash.sv
--- a/rtl/brume_ghash.sv	2026-12-28 20:17:21.299022167 +0000
+++ b/rtl/brume_ghash.sv	2026-12-28 20:24:28.417053918 +0000
@@ -9,12 +9,15 @@
   input  logic         hash_subkey_valid,
   input  logic         hash_valid,
   input  logic [127:0] hash_block,
+  input  logic         hash_parity,
   input  logic         hash_last,
   output logic         hash_ready,
   output logic         hash_done_block,
   output logic         digest_valid,
+  output logic         digest_inverse_load,
   output logic [127:0] digest,
-  input  logic         segment_abort
+  input  logic         segment_abort,
+  output logic         check
 );
 
   // The datapath holds field elements in polynomial order, the coefficient
@@ -57,6 +60,15 @@
   logic [127:0] product_shifted;
   logic [127:0] step_result;
   logic [127:0] carry_value;
+  logic         digest_inverse_load_q;
+  logic [15:0]  subkey_parity_q;
+  logic [15:0]  subkey_parity;
+  logic         product_parity_q;
+  logic         operand_parity_q;
+  logic         step_parity;
+  logic         carry_parity;
+  logic         live;
+  logic         ghash_check_q;
 
   // Decode step
   assign first_step = busy_q & (step_q == 3'd0);
@@ -109,14 +121,34 @@
   // the end of the longest path.
   assign carry_value = ({128{busy_q & ~last_q}} & step_result) ^ ({128{~busy_q & chain_q}} & product_q);
 
+  // Predict the step's parity
+  // The fold term x^7 + x^2 + x + 1 has even weight, so a shift by x^k mod P
+  // keeps the parity of the k-bit truncation: P(A x^k mod P) = P(A[127-k:0]).
+  // H's truncated parities are taken at its load, from the port's bit order.
+  for (genvar k = 0; k < 16; k++) begin : gen_subkey_parity
+    assign subkey_parity[k] = ^hash_subkey[127:k];
+  end
+
+  always_comb begin
+    step_parity = ~first_step & (^product_q[111:0]);
+    for (int k = 0; k < 16; k++) begin
+      step_parity = step_parity ^ (digit[k] & subkey_parity_q[k]);
+    end
+  end
+
+  assign carry_parity = (busy_q & ~last_q & step_parity) ^ (~busy_q & chain_q & product_parity_q);
+
   // Hold H
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       subkey_q <= 128'h0;
+      subkey_parity_q <= 16'h0;
     end else if (secret_clear) begin
       subkey_q <= 128'h0;
+      subkey_parity_q <= 16'h0;
     end else if (subkey_load) begin
       subkey_q <= reverse_bits(hash_subkey);
+      subkey_parity_q <= subkey_parity;
     end
   end
 
@@ -124,12 +156,16 @@
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       operand_q <= 128'h0;
+      operand_parity_q <= 1'b0;
     end else if (secret_clear || segment_abort) begin
       operand_q <= 128'h0;
+      operand_parity_q <= 1'b0;
     end else if (accept) begin
       operand_q <= carry_value ^ reverse_bits(hash_block);
+      operand_parity_q <= carry_parity ^ hash_parity;
     end else begin
       operand_q <= operand_q << 16;
+      operand_parity_q <= operand_parity_q ^ (^digit);
     end
   end
 
@@ -137,10 +173,13 @@
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       product_q <= 128'h0;
+      product_parity_q <= 1'b0;
     end else if (secret_clear || segment_abort) begin
       product_q <= 128'h0;
+      product_parity_q <= 1'b0;
     end else if (busy_q) begin
       product_q <= step_result;
+      product_parity_q <= step_parity;
     end
   end
 
@@ -179,22 +218,59 @@
     end
   end
 
-  // Flag finished block and digest
+  // Flag finished block
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       done_q <= 1'b0;
-      digest_valid_q <= 1'b0;
     end else if (secret_clear || segment_abort) begin
       done_q <= 1'b0;
-      digest_valid_q <= 1'b0;
     end else begin
       done_q <= last_step;
+    end
+  end
+
+  // Load the digest and its complement on enables of their own
+  // Yosys honours keep on the cells of a process, and it merges an unkept
+  // flip-flop into a kept one with the same inputs, so both carry it.
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      digest_valid_q <= 1'b0;
+    end else if (secret_clear || segment_abort) begin
+      digest_valid_q <= 1'b0;
+    end else begin
       digest_valid_q <= last_step & last_q;
     end
   end
 
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      digest_inverse_load_q <= 1'b0;
+    end else if (secret_clear || segment_abort) begin
+      digest_inverse_load_q <= 1'b0;
+    end else begin
+      digest_inverse_load_q <= last_step & last_q;
+    end
+  end
+
+  // Check accumulator, operand and H while a hash is live
+  // The result runs on the free-running clock, because the datapath gate
+  // closes after the last step of a segment.
+  assign live = busy_q | chain_q | digest_valid_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ghash_check_q <= 1'b0;
+    end else begin
+      ghash_check_q <= live & (((^product_q) ^ product_parity_q) | ((^operand_q) ^ operand_parity_q) | ((^subkey_q) ^ subkey_parity_q[0]));
+    end
+  end
+
   assign hash_done_block = done_q;
   assign digest_valid = digest_valid_q;
+  assign digest_inverse_load = digest_inverse_load_q;
+  assign check = ghash_check_q;
   assign digest = reverse_bits(product_q);
 
 endmodule
diff -ruN a/rtl/brume_input.sv b/rtl/brume_input.sv
--- a/rtl/brume_input.sv	2026-12-28 20:17:21.299060313 +0000
+++ b/rtl/brume_input.sv	2026-12-28 20:18:14.296479642 +0000
@@ -16,11 +16,13 @@
 
   output logic         hash_valid,
   output logic [127:0] hash_block,
+  output logic         hash_parity,
   output logic         hash_last,
   input  logic         hash_ready,
 
   output logic         segment_start,
   output logic [127:0] segment_j0,
+  output logic         segment_j0_parity,
   output logic [9:0]   segment_blocks,
 
   output logic         cipher_valid,
@@ -38,6 +40,7 @@
   output logic         header_error,
 
   output logic         tag_valid,
+  output logic         tag_inverse_load,
   output logic [127:0] tag_block,
 
   input  logic         rollback,
@@ -225,10 +228,12 @@
     .release_word  (release_word),
     .hash_valid    (hash_valid),
     .hash_block    (hash_block),
+    .hash_parity   (hash_parity),
     .hash_last     (hash_last),
     .hash_ready    (hash_ready),
     .segment_start (segment_start),
     .segment_j0    (segment_j0),
+    .segment_j0_parity(segment_j0_parity),
     .segment_blocks(segment_blocks),
     .cipher_valid  (cipher_valid),
     .cipher_block  (cipher_block),
@@ -242,6 +247,7 @@
     .segment_abort (segment_abort),
     .header_error  (header_error),
     .tag_valid     (tag_valid),
+    .tag_inverse_load(tag_inverse_load),
     .tag_block     (tag_block),
     .rollback      (rollback)
   );
diff -ruN a/rtl/brume_input_sequencer.sv b/rtl/brume_input_sequencer.sv
--- a/rtl/brume_input_sequencer.sv	2026-12-28 20:17:21.299139805 +0000
+++ b/rtl/brume_input_sequencer.sv	2026-12-28 20:24:23.816955095 +0000
@@ -17,11 +17,13 @@
 
   output logic         hash_valid,
   output logic [127:0] hash_block,
+  output logic         hash_parity,
   output logic         hash_last,
   input  logic         hash_ready,
 
   output logic         segment_start,
   output logic [127:0] segment_j0,
+  output logic         segment_j0_parity,
   output logic [9:0]   segment_blocks,
 
   output logic         cipher_valid,
@@ -39,6 +41,7 @@
   output logic         header_error,
 
   output logic         tag_valid,
+  output logic         tag_inverse_load,
   output logic [127:0] tag_block,
 
   input  logic         rollback
@@ -58,6 +61,7 @@
   logic         header_bad_q;
   logic         halted_q;
   logic [127:0] assembly_q;
+  logic         block_parity_q;
 
   logic         hash_valid_q;
   logic         hash_length_q;
@@ -72,6 +76,7 @@
   logic         granted_q;
   logic         start_q;
   logic         tag_valid_q;
+  logic         tag_inverse_load_q;
   logic         address_write_q;
   logic [7:0]   address_index_q;
   logic [31:0]  address_word_q;
@@ -188,6 +193,19 @@
     end
   end
 
+  // Keep the parity of the hashed block from the popped words
+  // Word 0 loads it, so a block cut short or a tag word never carries into
+  // the next block.
+  always_ff @(posedge packer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_parity_q <= 1'b0;
+    end else if (secret_clear) begin
+      block_parity_q <= 1'b0;
+    end else if (pop && phase_q != PHASE_TAG) begin
+      block_parity_q <= (^read_data) ^ (block_parity_q & (word_q != 2'd0));
+    end
+  end
+
   // Parse the segment
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -328,10 +346,8 @@
       request_q   <= 1'b0;
       granted_q   <= 1'b0;
       start_q     <= 1'b0;
-      tag_valid_q <= 1'b0;
     end else begin
       start_q     <= complete && phase_q == PHASE_COUNTER;
-      tag_valid_q <= tag_done;
       if (stop_seen || tag_done) begin
         request_q <= 1'b0;
         granted_q <= 1'b0;
@@ -344,6 +360,27 @@
     end
   end
 
+  // Flag the tag for both copies
+  // Yosys honours keep on the cells of a process, and it merges an unkept
+  // flip-flop into a kept one with the same inputs, so both carry it.
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tag_valid_q <= 1'b0;
+    end else begin
+      tag_valid_q <= tag_done;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tag_inverse_load_q <= 1'b0;
+    end else begin
+      tag_inverse_load_q <= tag_done;
+    end
+  end
+
   // Follow the block in GHASH
   // GHASH takes the digits of a block most significant first, two steps a
   // word, so a word is counted as hashed every second step after the take.
@@ -430,9 +467,11 @@
   // Drive the outputs
   assign hash_valid     = hash_valid_q;
   assign hash_block     = hash_length_q ? length_block : assembly_q;
+  assign hash_parity    = hash_length_q ? ^{address_blocks + 6'd2, frames_q} : block_parity_q;
   assign hash_last      = hash_length_q;
   assign segment_start  = start_q;
   assign segment_j0     = assembly_q;
+  assign segment_j0_parity = block_parity_q;
   assign segment_blocks = {frames_q, 2'b00};
   assign cipher_valid   = cipher_valid_q;
   assign cipher_block   = cipher_block_q;
@@ -444,6 +483,7 @@
   assign segment_abort  = abort_q;
   assign header_error   = header_error_q;
   assign tag_valid      = tag_valid_q;
+  assign tag_inverse_load = tag_inverse_load_q;
   assign tag_block      = assembly_q;
 
 endmodule
diff -ruN a/rtl/brume_key_loader.sv b/rtl/brume_key_loader.sv
--- a/rtl/brume_key_loader.sv	2026-12-28 20:17:21.299182483 +0000
+++ b/rtl/brume_key_loader.sv	2026-12-28 20:17:54.041831204 +0000
@@ -12,6 +12,7 @@
   input  logic         fuse_data,
 
   output logic [255:0] key,
+  output logic [31:0]  key_parity,
   output logic         key_valid
 );
 
@@ -24,6 +25,8 @@
   logic [7:0]   count_q;
   logic [255:0] key_q;
   logic         key_valid_q;
+  logic [31:0]  key_parity_q;
+  logic [4:0]   shift_byte;
   logic         blocked;
 
   assign blocked = test_mode || scan_lock;
@@ -77,10 +80,27 @@
     end
   end
 
+  // Accumulate key byte parities from the fuse data
+  // Bit i of the shift lands in key bit 255-i, byte i/8. Taking the fuse
+  // data rather than key_q lets a later upset of key_q show at the next
+  // engine load.
+  assign shift_byte = ~count_q[7:3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      key_parity_q <= '0;
+    end else if (secret_clear) begin
+      key_parity_q <= '0;
+    end else if (!blocked && state_q == STATE_SHIFT) begin
+      key_parity_q[shift_byte] <= key_parity_q[shift_byte] ^ fuse_data;
+    end
+  end
+
   // Hold the fuse controls in test
   assign fuse_sense = state_q == STATE_SENSE && !blocked;
   assign fuse_shift = state_q == STATE_SHIFT && !blocked;
   assign key        = key_q;
+  assign key_parity = key_parity_q;
   assign key_valid  = key_valid_q && !blocked;
 
 endmodule
diff -ruN a/rtl/brume_keystream.sv b/rtl/brume_keystream.sv
--- a/rtl/brume_keystream.sv	2026-12-28 20:17:21.299214907 +0000
+++ b/rtl/brume_keystream.sv	2026-12-28 20:17:48.900747486 +0000
@@ -8,11 +8,13 @@
   input  logic         test_mode,
   input  logic         secret_clear,
   input  logic [255:0] key,
+  input  logic [31:0]  key_parity,
   input  logic         key_valid,
   output logic [127:0] hash_subkey,
   output logic         hash_subkey_valid,
   input  logic         segment_start,
   input  logic [127:0] segment_j0,
+  input  logic         segment_j0_parity,
   input  logic [9:0]   segment_blocks,
   output logic [127:0] counter_mask,
   output logic         counter_mask_valid,
@@ -20,7 +22,8 @@
   output logic [127:0] keystream_block,
   input  logic         keystream_ready,
   input  logic         segment_abort,
-  input  logic         rollback
+  input  logic         rollback,
+  output logic [NUM_ENGINES-1:0] engine_check
 );
 
   localparam logic FIRST_STREAM_ENGINE = (NUM_ENGINES == 2);
@@ -47,6 +50,12 @@
   logic [31:0]            start_counter_q;
   logic                   start_hash_q;
   logic [127:0]           engine_block;
+  logic                   issue_parity_q;
+  logic                   start_parity_q;
+  logic                   base_parity;
+  logic [31:0]            carry;
+  logic                   carry_parity;
+  logic [15:0]            block_parity;
   logic                   counter_mask_valid_q;
   logic                   job_mask_q;
   logic                   read_engine_q;
@@ -114,6 +123,8 @@
     end
   end
 
+  assign base_parity = new_segment ? segment_j0_parity : issue_parity_q;
+
   assign issue_item = (base_items_left != 11'd0) & ~hash_request_q & engine_free[base_engine] & (base_mask | engine_space[base_engine]);
   assign issue_engine_next = (NUM_ENGINES == 2) ? ~base_engine : 1'b0;
 
@@ -136,6 +147,27 @@
     end
   end
 
+  // Track the counter block's parity
+  // An inc32 flips the bits that take a carry, so the parity changes by the
+  // parity of the carries. The chain stands beside the adder.
+  assign carry[0] = 1'b1;
+
+  for (genvar k = 1; k < 32; k++) begin : gen_carry
+    assign carry[k] = carry[k - 1] & base_counter[k - 1];
+  end
+
+  assign carry_parity = ^carry;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_parity_q <= 1'b0;
+    end else if (issue_item) begin
+      issue_parity_q <= base_parity ^ carry_parity;
+    end else begin
+      issue_parity_q <= base_parity;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       j0_high_q <= 96'h0;
@@ -158,8 +190,23 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_parity_q <= 1'b0;
+    end else if (issue_hash) begin
+      start_parity_q <= 1'b0;
+    end else if (issue_item) begin
+      start_parity_q <= base_parity;
+    end
+  end
+
   assign engine_block = start_hash_q ? 128'h0 : {j0_high_q, start_counter_q};
 
+  // Take byte parities of the counter block for both engines
+  for (genvar n = 0; n < 16; n++) begin : gen_block_parity
+    assign block_parity[n] = ^engine_block[127 - 8 * n -: 8];
+  end
+
   // Engines and their buffers
   for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
     logic         chosen;
@@ -202,17 +249,21 @@
     end
 
     brume_aes_engine u_engine (
-      .clk          (clk),
-      .rst_n        (rst_n),
-      .test_mode    (test_mode),
-      .secret_clear (secret_clear),
-      .start        (start_q[e]),
-      .cancel       (cancel[e]),
-      .block_in     (engine_block),
-      .key          (key),
-      .result       (engine_result[e]),
-      .busy         (engine_busy[e]),
-      .final_round  (engine_final[e])
+      .clk            (clk),
+      .rst_n          (rst_n),
+      .test_mode      (test_mode),
+      .secret_clear   (secret_clear),
+      .start          (start_q[e]),
+      .cancel         (cancel[e]),
+      .block_in       (engine_block),
+      .key            (key),
+      .key_parity     (key_parity),
+      .block_parity   (block_parity),
+      .block_expected (start_parity_q),
+      .check          (engine_check[e]),
+      .result         (engine_result[e]),
+      .busy           (engine_busy[e]),
+      .final_round    (engine_final[e])
     );
 
     // Engine is free for a start in the next cycle
diff -ruN a/rtl/brume_slots.sv b/rtl/brume_slots.sv
--- a/rtl/brume_slots.sv	2026-12-28 20:17:21.299322456 +0000
+++ b/rtl/brume_slots.sv	2026-12-28 20:24:26.781494494 +0000
@@ -18,6 +18,7 @@
     input  logic [1:0]  written_slot,
     input  logic        verdict_valid,
     input  logic        verdict_pass,
+    input  logic        pass_inverse,
 
     input  logic        header_error,
     input  logic        software_rollback,
@@ -41,17 +42,19 @@
     output logic [11:0] slot_states,
     output logic        tag_fail,
     output logic        header_error_seen,
-    output logic        software_rollback_seen
+    output logic        software_rollback_seen,
+    output logic        alarm_seen
 );
 
-    localparam logic [2:0] FREE = 3'd0;
-    localparam logic [2:0] FILLING = 3'd1;
-    localparam logic [2:0] COMPLETE = 3'd2;
-    localparam logic [2:0] VERIFIED = 3'd3;
-    localparam logic [2:0] SENDING = 3'd4;
+    // Released states stand at distance 2 from the others
+    localparam logic [3:0] FREE = 4'b0000;
+    localparam logic [3:0] FILLING = 4'b0001;
+    localparam logic [3:0] COMPLETE = 4'b0010;
+    localparam logic [3:0] VERIFIED = 4'b1100;
+    localparam logic [3:0] SENDING = 4'b1101;
 
-    logic [3:0][2:0] state_q;
-    logic [3:0][2:0] state_next;
+    logic [3:0][3:0] state_q;
+    logic [3:0][3:0] state_next;
     logic [3:0][7:0] frames_q;
     logic [3:0]      tag_seen_q;
     logic [3:0]      tag_seen_next;
@@ -59,6 +62,14 @@
     logic [3:0]      written_next;
     logic [3:0]      passed_q;
     logic [3:0]      passed_next;
+    logic [3:0]      passed_inverse_q;
+    logic [3:0]      passed_inverse_next;
+    logic [3:0]      passed_view;
+    logic [3:0]      passed_inverse_view;
+    logic [3:0]      verdict_here;
+    logic [3:0]      code_error;
+    logic [3:0]      flag_error;
+    logic [3:0][2:0] state_number;
 
     logic [1:0]      allocate_pointer_q;
     logic [1:0]      verify_pointer_q;
@@ -71,17 +82,31 @@
     logic            tag_fail_q;
     logic            header_error_q;
     logic            software_rollback_q;
+    logic            alarm_q;
+    logic            slot_check_q;
 
     logic            rollback_cause;
+    logic            rollback_hold;
     logic            verdict_fail;
+    logic            verdict_split;
+    logic            verdict_error;
+    logic            alarm_any;
     logic [3:0]      verify_now;
     logic [3:0]      tag_now;
     logic [3:0]      written_now;
 
     // Collect rollback causes
-    assign verdict_fail = verdict_valid & ~verdict_pass;
-    assign rollback_cause = verdict_fail | header_error | software_rollback | alarm;
-    assign discard = rollback_q | rollback_cause;
+    // Only a verdict whose two comparisons both fail is a tag failure. Two
+    // results that disagree are an alarm.
+    assign verdict_fail = verdict_valid & ~verdict_pass & ~pass_inverse;
+    assign verdict_split = verdict_valid & (verdict_pass ^ pass_inverse);
+    assign alarm_any = alarm | slot_check_q | verdict_split;
+    assign rollback_cause = verdict_fail | header_error | software_rollback | alarm_any;
+
+    // Hold the rollback by the latch and the sticky causes
+    // Two flip-flops must then flip to reopen the port or drop zeroize_req.
+    assign rollback_hold = rollback_q | alarm_q | tag_fail_q | header_error_q | software_rollback_q;
+    assign discard = rollback_hold | rollback_cause;
 
     // Allocate round robin
     assign slot_grant = slot_request & (state_q[allocate_pointer_q] == FREE) & ~discard & ~scan_lock & ~test_mode;
@@ -94,12 +119,36 @@
     // Decode per-slot events
     generate
         for (genvar s = 0; s < 4; s++) begin : event_decode
-            assign verify_now[s] = verdict_valid & verdict_pass & (verify_pointer_q == 2'(s));
+            assign verdict_here[s] = verdict_valid & (verify_pointer_q == 2'(s));
+            assign verify_now[s] = verdict_here[s] & verdict_pass & pass_inverse;
             assign tag_now[s] = tag_valid & fill_open_q & (fill_slot_q == 2'(s));
             assign written_now[s] = slot_written & (written_slot == 2'(s));
             assign slot_ready[s] = (state_q[s] == COMPLETE) | (state_q[s] == VERIFIED);
-            assign slot_released[s] = ((state_q[s] == VERIFIED) | (state_q[s] == SENDING) | ((state_q[s] == COMPLETE) & verify_now[s]));
             assign slot_frames[8 * s +: 8] = frames_q[s];
+
+            // Release a slot by its code and both pass flags
+            // In the verdict cycle the results stand in for the flags they write.
+            assign passed_view[s] = passed_q[s] | (verdict_here[s] & verdict_pass);
+            assign passed_inverse_view[s] = passed_inverse_q[s] & ~(verdict_here[s] & pass_inverse);
+            assign slot_released[s] = ((state_q[s] == VERIFIED) | (state_q[s] == SENDING) | ((state_q[s] == COMPLETE) & verdict_here[s]))
+                                    & passed_view[s] & ~passed_inverse_view[s];
+
+            // Check codes and flag pairs
+            assign code_error[s] = (state_q[s] != FREE) & (state_q[s] != FILLING) & (state_q[s] != COMPLETE)
+                                 & (state_q[s] != VERIFIED) & (state_q[s] != SENDING);
+            assign flag_error[s] = (state_q[s] != FREE) & (passed_q[s] == passed_inverse_q[s]);
+
+            // Report the state by its number
+            always_comb begin
+                case (state_q[s])
+                    FREE:     state_number[s] = 3'd0;
+                    FILLING:  state_number[s] = 3'd1;
+                    COMPLETE: state_number[s] = 3'd2;
+                    VERIFIED: state_number[s] = 3'd3;
+                    SENDING:  state_number[s] = 3'd4;
+                    default:  state_number[s] = 3'd7;
+                endcase
+            end
         end
     endgenerate
 
@@ -109,12 +158,13 @@
             state_next[s] = state_q[s];
             tag_seen_next[s] = tag_seen_q[s] | tag_now[s];
             written_next[s] = written_q[s] | (written_now[s] & (state_q[s] == FILLING));
-            passed_next[s] = passed_q[s] | verify_now[s];
+            passed_next[s] = passed_view[s];
+            passed_inverse_next[s] = passed_inverse_view[s];
 
             case (state_q[s])
                 FILLING: begin
                     if (tag_seen_next[s] & written_next[s]) begin
-                        state_next[s] = passed_next[s] ? VERIFIED : COMPLETE;
+                        state_next[s] = (passed_next[s] & ~passed_inverse_next[s]) ? VERIFIED : COMPLETE;
                     end
                 end
                 COMPLETE: begin
@@ -145,6 +195,7 @@
                 tag_seen_next[s] = 1'b0;
                 written_next[s] = 1'b0;
                 passed_next[s] = 1'b0;
+                passed_inverse_next[s] = 1'b1;
             end
 
             // Free the aborted slot
@@ -162,6 +213,7 @@
                 tag_seen_next[s] = 1'b0;
                 written_next[s] = 1'b0;
                 passed_next[s] = 1'b0;
+                passed_inverse_next[s] = 1'b1;
             end
         end
     end
@@ -184,6 +236,16 @@
         end
     end
 
+    // Hold the complemented pass flags
+    (* keep *)
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            passed_inverse_q <= '1;
+        end else begin
+            passed_inverse_q <= passed_inverse_next;
+        end
+    end
+
     // Move the allocation, fill and verdict pointers
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -210,6 +272,21 @@
         end
     end
 
+    // Check the slots every cycle
+    // A verdict must find a filling or complete slot with its tag. After a
+    // rollback every slot is free, so a later verdict is not checked.
+    assign verdict_error = verdict_valid & ~rollback_q
+                         & (~tag_seen_q[verify_pointer_q]
+                            | ((state_q[verify_pointer_q] != FILLING) & (state_q[verify_pointer_q] != COMPLETE)));
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            slot_check_q <= 1'b0;
+        end else begin
+            slot_check_q <= (|code_error) | (|flag_error) | verdict_error;
+        end
+    end
+
     // Latch the rollback and its causes
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -219,6 +296,7 @@
             tag_fail_q <= 1'b0;
             header_error_q <= 1'b0;
             software_rollback_q <= 1'b0;
+            alarm_q <= 1'b0;
         end else begin
             rollback_q <= discard;
             zeroize_q <= zeroize_q | rollback_cause;
@@ -226,18 +304,20 @@
             tag_fail_q <= tag_fail_q | verdict_fail;
             header_error_q <= header_error_q | header_error;
             software_rollback_q <= software_rollback_q | software_rollback;
+            alarm_q <= alarm_q | alarm_any;
         end
     end
 
     // Hold zeroize inactive in test and under the scan lock
     // The gate follows the flop because scan shifting can load it with any value.
-    assign zeroize_req = zeroize_q & ~test_mode & ~scan_lock;
+    assign zeroize_req = (zeroize_q | rollback_hold) & ~test_mode & ~scan_lock;
 
-    assign rollback = rollback_q;
+    assign rollback = rollback_hold;
     assign port_open = port_open_q;
     assign tag_fail = tag_fail_q;
     assign header_error_seen = header_error_q;
     assign software_rollback_seen = software_rollback_q;
-    assign slot_states = {state_q[3], state_q[2], state_q[1], state_q[0]};
+    assign alarm_seen = alarm_q;
+    assign slot_states = {state_number[3], state_number[2], state_number[1], state_number[0]};
 
 endmodule
diff -ruN a/rtl/brume_tag.sv b/rtl/brume_tag.sv
--- a/rtl/brume_tag.sv	2026-12-28 20:17:21.299495114 +0000
+++ b/rtl/brume_tag.sv	2026-12-28 20:24:23.818028112 +0000
@@ -7,17 +7,28 @@
   input  logic         counter_mask_valid,
   input  logic [127:0] counter_mask,
   input  logic         tag_valid,
+  input  logic         tag_inverse_load,
   input  logic [127:0] tag_block,
   input  logic         digest_valid,
+  input  logic         digest_inverse_load,
   input  logic [127:0] digest,
   output logic         verdict_valid,
   output logic         verdict_pass,
+  output logic         pass_inverse,
   input  logic         segment_abort
 );
 
   logic [127:0] mask_q;
   logic [127:0] expected_q;
   logic [127:0] digest_q;
+  logic [127:0] expected_value;
+  logic [127:0] expected_inverse_q;
+  logic [127:0] digest_inverse_q;
+  logic         expected_fresh_q;
+  logic         digest_fresh_q;
+  logic         expected_inverse_fresh_q;
+  logic         digest_inverse_fresh_q;
+  logic         pass_inverse_q;
   logic         tag_present_q;
   logic         digest_present_q;
   logic         verdict_valid_q;
@@ -42,13 +53,40 @@
   // The tag takes the mask of its own segment as it arrives and is kept as
   // tag xor E(K, J0), so the compare needs no second mask register and a
   // mask for the next segment can arrive at any time after it.
+  assign expected_value = tag_block ^ mask_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       expected_q <= 128'h0;
     end else if (secret_clear) begin
       expected_q <= 128'h0;
     end else if (tag_valid) begin
-      expected_q <= tag_block ^ mask_q;
+      expected_q <= expected_value;
+    end
+  end
+
+  // Keep complemented copies on enables of their own
+  // Each copy has its own load enable, so one upset of an enable leaves at
+  // most one copy of an operand stale.
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      expected_inverse_q <= 128'h0;
+    end else if (secret_clear) begin
+      expected_inverse_q <= 128'h0;
+    end else if (tag_inverse_load) begin
+      expected_inverse_q <= ~expected_value;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      digest_inverse_q <= 128'h0;
+    end else if (secret_clear) begin
+      digest_inverse_q <= 128'h0;
+    end else if (digest_inverse_load) begin
+      digest_inverse_q <= ~digest;
     end
   end
 
@@ -77,22 +115,46 @@
     end
   end
 
-  // Compare computed and received tag
+  // Mark operands loaded since the last verdict
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      expected_fresh_q <= 1'b0;
+      digest_fresh_q <= 1'b0;
+      expected_inverse_fresh_q <= 1'b0;
+      digest_inverse_fresh_q <= 1'b0;
+    end else if (secret_clear || segment_abort) begin
+      expected_fresh_q <= 1'b0;
+      digest_fresh_q <= 1'b0;
+      expected_inverse_fresh_q <= 1'b0;
+      digest_inverse_fresh_q <= 1'b0;
+    end else begin
+      expected_fresh_q <= tag_valid | (expected_fresh_q & ~verdict_issue);
+      digest_fresh_q <= digest_valid | (digest_fresh_q & ~verdict_issue);
+      expected_inverse_fresh_q <= tag_inverse_load | (expected_inverse_fresh_q & ~verdict_issue);
+      digest_inverse_fresh_q <= digest_inverse_load | (digest_inverse_fresh_q & ~verdict_issue);
+    end
+  end
+
+  // Compare computed and received tag, and their complements
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       verdict_valid_q <= 1'b0;
       verdict_pass_q <= 1'b0;
+      pass_inverse_q <= 1'b0;
     end else if (secret_clear || segment_abort) begin
       verdict_valid_q <= 1'b0;
       verdict_pass_q <= 1'b0;
+      pass_inverse_q <= 1'b0;
     end else begin
       verdict_valid_q <= verdict_issue;
-      verdict_pass_q <= verdict_issue & (digest_q == expected_q);
+      verdict_pass_q <= verdict_issue & digest_fresh_q & expected_fresh_q & (digest_q == expected_q);
+      pass_inverse_q <= verdict_issue & digest_inverse_fresh_q & expected_inverse_fresh_q & (digest_inverse_q == expected_inverse_q);
     end
   end
 
   assign verdict_valid = verdict_valid_q;
   assign verdict_pass = verdict_pass_q;
+  assign pass_inverse = pass_inverse_q;
 
   // Count cycles since tag
   // This counter feeds only the assertion below. Synthesis must remove the
