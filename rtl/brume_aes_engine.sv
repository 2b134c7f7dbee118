// AES-256 encryption engine

module brume_aes_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         secret_clear,
  input  logic         start,
  input  logic         cancel,
  input  logic [127:0] block_in,
  input  logic [255:0] key,
  output logic [127:0] result,
  output logic         busy,
  output logic         final_round
);

  logic         gated_clk;
  logic         clock_enable;
  logic [127:0] state_q;
  logic [127:0] state_next;
  logic [255:0] expansion_q;
  logic [255:0] expansion_next;
  logic [3:0]   round_q;
  logic         busy_q;
  logic         final_q;
  logic [7:0]   substituted [16];
  logic [7:0]   shifted [16];
  logic [7:0]   mixed [16];
  logic [127:0] round_operand;
  logic         keep_shifted;
  logic         keep_mixed;
  logic [7:0]   schedule_substituted [4];
  logic [31:0]  schedule_word;
  logic [7:0]   round_constant;
  logic [31:0]  prefix [4];
  logic [127:0] expanded;

  function automatic logic [7:0] double_byte(input logic [7:0] value);
    double_byte = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // Gate clock while idle
  assign clock_enable = start | busy_q | secret_clear;

  brume_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Substitute bytes
  for (genvar n = 0; n < 16; n++) begin : gen_round_sbox
    brume_aes_sbox u_sbox (
      .byte_in  (state_q[127 - 8 * n -: 8]),
      .byte_out (substituted[n])
    );
  end

  // Shift rows
  for (genvar c = 0; c < 4; c++) begin : gen_shift_column
    for (genvar r = 0; r < 4; r++) begin : gen_shift_row
      assign shifted[4 * c + r] = substituted[4 * ((c + r) % 4) + r];
    end
  end

  // Mix columns
  // Each byte's MixColumns output is kept as its own byte XOR the term
  // below, so the final round drops only this term.
  for (genvar c = 0; c < 4; c++) begin : gen_mix_column
    logic [7:0] column_sum;

    assign column_sum = shifted[4 * c] ^ shifted[4 * c + 1] ^ shifted[4 * c + 2] ^ shifted[4 * c + 3];

    for (genvar r = 0; r < 4; r++) begin : gen_mix_row
      assign mixed[4 * c + r] = column_sum ^ double_byte(shifted[4 * c + r] ^ shifted[4 * c + (r + 1) % 4]);
    end
  end

  // Select round key or load value
  // The load, final-round and clear selects all come from registers or
  // ports, so they gate the round terms and pick the key operand in parallel
  // with the S-boxes instead of muxing the round result.
  assign keep_shifted = ~start & ~secret_clear;
  assign keep_mixed = ~start & ~final_q & ~secret_clear;

  always_comb begin
    if (secret_clear) begin
      round_operand = 128'h0;
    end else if (start) begin
      round_operand = block_in ^ key[255:128];
    end else begin
      round_operand = expansion_q[127:0];
    end
  end

  // Add round key
  for (genvar n = 0; n < 16; n++) begin : gen_add_key
    assign state_next[127 - 8 * n -: 8] = (shifted[n] & {8{keep_shifted}}) ^ (mixed[n] & {8{keep_mixed}}) ^ round_operand[127 - 8 * n -: 8];
  end

  // Substitute schedule word
  for (genvar n = 0; n < 4; n++) begin : gen_schedule_sbox
    brume_aes_sbox u_sbox (
      .byte_in  (expansion_q[31 - 8 * n -: 8]),
      .byte_out (schedule_substituted[n])
    );
  end

  // Rotate and add round constant
  // Odd rounds produce the words at a multiple of eight, which take
  // RotWord and Rcon. Rotation is applied after SubWord, which commutes.
  assign round_constant = 8'h01 << round_q[3:1];

  always_comb begin
    if (round_q[0]) begin
      schedule_word = {schedule_substituted[1] ^ round_constant, schedule_substituted[2], schedule_substituted[3], schedule_substituted[0]};
    end else begin
      schedule_word = {schedule_substituted[0], schedule_substituted[1], schedule_substituted[2], schedule_substituted[3]};
    end
  end

  // Expand next four words
  // The older words are summed ahead, so each new word is one XOR after
  // the schedule word instead of a chain of four.
  assign prefix[0] = expansion_q[255:224];
  assign prefix[1] = expansion_q[255:224] ^ expansion_q[223:192];
  assign prefix[2] = prefix[1] ^ expansion_q[191:160];
  assign prefix[3] = prefix[1] ^ expansion_q[191:160] ^ expansion_q[159:128];

  for (genvar n = 0; n < 4; n++) begin : gen_expand
    assign expanded[127 - 32 * n -: 32] = prefix[n] ^ schedule_word;
  end

  always_comb begin
    if (secret_clear) begin
      expansion_next = 256'h0;
    end else if (start) begin
      expansion_next = key;
    end else begin
      expansion_next = {expansion_q[127:0], expanded};
    end
  end

  // Register state and key expansion
  // These registers have no hold path: the clock gate stops them when the
  // engine is idle, and state_next already holds the synchronous clear.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 128'h0;
      expansion_q <= 256'h0;
    end else begin
      state_q <= state_next;
      expansion_q <= expansion_next;
    end
  end

  // Count rounds
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_q <= 4'd0;
      busy_q <= 1'b0;
      final_q <= 1'b0;
    end else if (secret_clear || cancel) begin
      round_q <= 4'd0;
      busy_q <= 1'b0;
      final_q <= 1'b0;
    end else if (start) begin
      round_q <= 4'd1;
      busy_q <= 1'b1;
      final_q <= 1'b0;
    end else if (final_q) begin
      round_q <= 4'd0;
      busy_q <= 1'b0;
      final_q <= 1'b0;
    end else if (busy_q) begin
      round_q <= round_q + 4'd1;
      final_q <= (round_q == 4'd13);
    end
  end

  assign result = state_q;
  assign busy = busy_q;
  assign final_round = final_q;

endmodule
