// GHASH multiplier

module brume_ghash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         secret_clear,
  input  logic [127:0] hash_subkey,
  input  logic         hash_subkey_valid,
  input  logic         hash_valid,
  input  logic [127:0] hash_block,
  input  logic         hash_last,
  output logic         hash_ready,
  output logic         hash_done_block,
  output logic         digest_valid,
  output logic [127:0] digest,
  input  logic         segment_abort
);

  // The datapath holds field elements in polynomial order, the coefficient
  // of x^i at bit i. GCM puts the coefficient of x^0 in the first bit of a
  // block (NIST SP 800-38D, "Recommendation for Block Cipher Modes of
  // Operation: Galois/Counter Mode", section 6.3), which is bit 127 here, so
  // every block, H and the digest are bit-reversed at the ports.
  function automatic logic [127:0] reverse_bits(input logic [127:0] value);
    for (int i = 0; i < 128; i++) begin
      reverse_bits[i] = value[127 - i];
    end
  endfunction

  // Fold 16 coefficients of x^128 to x^143 back with x^128 = x^7 + x^2 + x + 1
  function automatic logic [127:0] fold_overflow(input logic [15:0] overflow);
    logic [127:0] wide;
    wide = {112'h0, overflow};
    fold_overflow = wide ^ (wide << 1) ^ (wide << 2) ^ (wide << 7);
  endfunction

  logic         subkey_loaded_q;
  logic         busy_q;
  logic [2:0]   step_q;
  logic         last_q;
  logic         chain_q;
  logic         done_q;
  logic         digest_valid_q;
  logic [127:0] subkey_q;
  logic [127:0] operand_q;
  logic [127:0] product_q;
  logic         gated_clk;
  logic         datapath_enable;
  logic         subkey_load;
  logic         first_step;
  logic         last_step;
  logic         accept;
  logic [15:0]  digit;
  logic [127:0] subkey_shifted [16];
  logic [127:0] digit_product;
  logic [127:0] product_shifted;
  logic [127:0] step_result;
  logic [127:0] carry_value;

  // Decode step
  assign first_step = busy_q & (step_q == 3'd0);
  assign last_step = busy_q & (step_q == 3'd7);
  assign hash_ready = ~busy_q | last_step;
  assign accept = hash_valid & hash_ready;
  assign subkey_load = hash_subkey_valid & ~subkey_loaded_q;

  // Gate datapath clock
  assign datapath_enable = busy_q | hash_valid | subkey_load | segment_abort | secret_clear;

  brume_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Form H times x^k for each digit bit
  // These depend on the H register alone, so they are at most three XOR
  // levels deep and settle while the digit bits fan out.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      subkey_shifted[k] = (subkey_q << k) ^ fold_overflow(16'(subkey_q >> (128 - k)));
    end
  end

  // Multiply digit by H
  // One step of the MSB-first recursion W = W x + u_i V (equation (2), section
  // 2.1 of "A Super-Serial Galois Fields Multiplier for FPGAs and its
  // Application to Public-Key Algorithms"), taken 16 bits of u at a time:
  // W = W x^16 + D H, with D the most significant digit still unused.
  assign digit = operand_q[127:112];

  always_comb begin
    digit_product = 128'h0;
    for (int k = 0; k < 16; k++) begin
      digit_product = digit_product ^ ({128{digit[k]}} & subkey_shifted[k]);
    end
  end

  // Shift partial product by x^16
  // The first step of a block starts from zero, so the register still holds
  // the previous result for the digest port during that step.
  assign product_shifted = first_step ? 128'h0 : (product_q << 16) ^ fold_overflow(product_q[127:112]);
  assign step_result = product_shifted ^ digit_product;

  // Select accumulator for next block
  // Masks from registers replace a two-level select, because this sits at
  // the end of the longest path.
  assign carry_value = ({128{busy_q & ~last_q}} & step_result) ^ ({128{~busy_q & chain_q}} & product_q);

  // Hold H
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      subkey_q <= 128'h0;
    end else if (secret_clear) begin
      subkey_q <= 128'h0;
    end else if (subkey_load) begin
      subkey_q <= reverse_bits(hash_subkey);
    end
  end

  // Load and shift operand
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_q <= 128'h0;
    end else if (secret_clear || segment_abort) begin
      operand_q <= 128'h0;
    end else if (accept) begin
      operand_q <= carry_value ^ reverse_bits(hash_block);
    end else begin
      operand_q <= operand_q << 16;
    end
  end

  // Accumulate product
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= 128'h0;
    end else if (secret_clear || segment_abort) begin
      product_q <= 128'h0;
    end else if (busy_q) begin
      product_q <= step_result;
    end
  end

  // Track H load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subkey_loaded_q <= 1'b0;
    end else if (secret_clear) begin
      subkey_loaded_q <= 1'b0;
    end else begin
      subkey_loaded_q <= hash_subkey_valid;
    end
  end

  // Sequence steps
  // A block offered in the cycle of segment_abort is taken and dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 3'd0;
      last_q <= 1'b0;
      chain_q <= 1'b0;
    end else if (secret_clear || segment_abort) begin
      busy_q <= 1'b0;
      step_q <= 3'd0;
      last_q <= 1'b0;
      chain_q <= 1'b0;
    end else if (accept) begin
      busy_q <= 1'b1;
      step_q <= 3'd0;
      last_q <= hash_last;
    end else if (busy_q) begin
      busy_q <= ~last_step;
      step_q <= step_q + 3'd1;
      chain_q <= ~last_q;
    end
  end

  // Flag finished block and digest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      digest_valid_q <= 1'b0;
    end else if (secret_clear || segment_abort) begin
      done_q <= 1'b0;
      digest_valid_q <= 1'b0;
    end else begin
      done_q <= last_step;
      digest_valid_q <= last_step & last_q;
    end
  end

  assign hash_done_block = done_q;
  assign digest_valid = digest_valid_q;
  assign digest = reverse_bits(product_q);

endmodule
