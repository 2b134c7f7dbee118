// Event counters

module brume_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        verdict_valid,
  input  logic        verdict_pass,
  input  logic        discard,
  input  logic        frame_taken,
  input  logic        slot_grant,
  output logic [31:0] verified_count,
  output logic [31:0] frame_count,
  output logic [31:0] segment_count
);

  logic        verified_event;
  logic [31:0] verified_count_q;
  logic [31:0] frame_count_q;
  logic [31:0] segment_count_q;

  // Count only verdicts that mark a slot verified
  // A pass that meets a rollback in the same cycle loses its slot, so it is
  // not counted.
  assign verified_event = verdict_valid & verdict_pass & ~discard;

  // Count events, clear first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verified_count_q <= 32'h0;
      frame_count_q <= 32'h0;
      segment_count_q <= 32'h0;
    end else if (clear) begin
      verified_count_q <= 32'h0;
      frame_count_q <= 32'h0;
      segment_count_q <= 32'h0;
    end else begin
      if (verified_event) begin
        verified_count_q <= verified_count_q + 32'h1;
      end
      if (frame_taken) begin
        frame_count_q <= frame_count_q + 32'h1;
      end
      if (slot_grant) begin
        segment_count_q <= segment_count_q + 32'h1;
      end
    end
  end

  assign verified_count = verified_count_q;
  assign frame_count = frame_count_q;
  assign segment_count = segment_count_q;

endmodule
