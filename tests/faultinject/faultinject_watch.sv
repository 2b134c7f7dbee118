// Check watcher

module faultinject_watch (
  input logic       clock,
  input logic       reset_n,
  input logic       test_mode,
  input logic       scan_lock,
  input logic       alarm,
  input logic [3:0] checks,
  input logic       verdict_valid,
  input logic       verdict_pass,
  input logic       pass_inverse
);

  longint watched = 0;
  longint fired = 0;

  // Look at the checks in every core cycle outside reset, test mode and the scan lock
  // Scan shifting may set the checks, and only core_rst_n clears what it set.
  always @(posedge clock) begin
    if (reset_n === 1'b1 && test_mode === 1'b0 && scan_lock === 1'b0) begin
      watched = watched + 1;
      if (alarm !== 1'b0 || checks !== 4'b0000 || (verdict_valid === 1'b1 && verdict_pass !== pass_inverse)) begin
        fired = fired + 1;
        if (fired <= 4)
          $display("[%0.1f ns] faultinject watch: a check is set: ALARM %b, engine 0 %b, engine 1 %b, GHASH %b, slots %b, verdict %b %b %b",
                   $realtime, alarm, checks[3], checks[2], checks[1], checks[0], verdict_valid, verdict_pass,
                   pass_inverse);
      end
    end
  end

  final
    $display("faultinject watch: %0d core cycles watched, %0d with a check set", watched, fired);

endmodule
