// Reset synchronizer

module brume_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  (* keep *) logic stage1_q;
  (* keep *) logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Hand the reset to the port in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
