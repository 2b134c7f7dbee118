// Clock gate model for unit benches

module brume_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latch;

    // Latch the enable while the clock is low
    always_latch begin
        if (!clk) begin
            enable_latch = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latch;

endmodule
