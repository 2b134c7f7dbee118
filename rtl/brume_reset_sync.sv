// Reset synchronizer

module brume_reset_sync #(
  // 0: assert at once and release after two edges.
  // 1: assert and release after two edges, so that the output changes only at
  //    clock edges. Its registers then clear only just after an edge, and the
  //    registers that sample them see no change between edges.
  parameter bit EDGE_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  (* keep *) logic stage1_q;
  (* keep *) logic stage2_q;

  generate
    if (EDGE_ASSERT) begin : edge_assert
      // Sample the reset port as data
      // Both stages have no reset. All clocks run during reset, so the
      // minimum reset length clears them.
      always_ff @(posedge clk) begin
        stage1_q <= rst_n_in;
        stage2_q <= stage1_q;
      end
    end else begin : async_assert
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
    end
  endgenerate

  // Hand the reset to the port in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
