// Tag check

module brume_tag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         secret_clear,
  input  logic         counter_mask_valid,
  input  logic [127:0] counter_mask,
  input  logic         tag_valid,
  input  logic [127:0] tag_block,
  input  logic         digest_valid,
  input  logic [127:0] digest,
  output logic         verdict_valid,
  output logic         verdict_pass,
  input  logic         segment_abort
);

  logic [127:0] mask_q;
  logic [127:0] expected_q;
  logic [127:0] digest_q;
  logic         tag_present_q;
  logic         digest_present_q;
  logic         verdict_valid_q;
  logic         verdict_pass_q;
  logic [4:0]   tag_wait_q;
  logic         verdict_issue;

  assign verdict_issue = tag_present_q & digest_present_q;

  // Hold latest E(K, J0)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= 128'h0;
    end else if (secret_clear) begin
      mask_q <= 128'h0;
    end else if (counter_mask_valid) begin
      mask_q <= counter_mask;
    end
  end

  // Store received tag
  // The tag takes the mask of its own segment as it arrives and is kept as
  // tag xor E(K, J0), so the compare needs no second mask register and a
  // mask for the next segment can arrive at any time after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_q <= 128'h0;
    end else if (secret_clear) begin
      expected_q <= 128'h0;
    end else if (tag_valid) begin
      expected_q <= tag_block ^ mask_q;
    end
  end

  // Store digest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digest_q <= 128'h0;
    end else if (secret_clear) begin
      digest_q <= 128'h0;
    end else if (digest_valid) begin
      digest_q <= digest;
    end
  end

  // Pair tag and digest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_present_q <= 1'b0;
      digest_present_q <= 1'b0;
    end else if (secret_clear || segment_abort) begin
      tag_present_q <= 1'b0;
      digest_present_q <= 1'b0;
    end else begin
      tag_present_q <= tag_valid | (tag_present_q & ~verdict_issue);
      digest_present_q <= digest_valid | (digest_present_q & ~verdict_issue);
    end
  end

  // Compare computed and received tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid_q <= 1'b0;
      verdict_pass_q <= 1'b0;
    end else if (secret_clear || segment_abort) begin
      verdict_valid_q <= 1'b0;
      verdict_pass_q <= 1'b0;
    end else begin
      verdict_valid_q <= verdict_issue;
      verdict_pass_q <= verdict_issue & (digest_q == expected_q);
    end
  end

  assign verdict_valid = verdict_valid_q;
  assign verdict_pass = verdict_pass_q;

  // Count cycles since tag
  // This counter feeds only the assertion below. Synthesis must remove the
  // assertion (chformal -remove), which removes the counter with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wait_q <= 5'd0;
    end else if (tag_valid) begin
      tag_wait_q <= 5'd1;
    end else if (tag_present_q && tag_wait_q != 5'd31) begin
      tag_wait_q <= tag_wait_q + 5'd1;
    end else if (!tag_present_q) begin
      tag_wait_q <= 5'd0;
    end
  end

  // Check verdict latency
  // The tag flag clears in the cycle the verdict appears, so it may be set
  // for at most 21 cycles after tag_valid. Both terms are reset registers,
  // so the check needs no reset guard.
  always @(posedge clk) begin
    verdict_in_time: assert (!tag_present_q || tag_wait_q < 5'd22);
  end

endmodule
