// Scan entry and scan lock

module brume_test_control (
  input  logic        clk,
  input  logic        rst_n,
  // test_mode clears the entry flag asynchronously and sets the lock at an edge
  /* verilator lint_off SYNCASYNCNET */
  input  logic        test_mode,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  output logic        secret_clear,
  output logic        scan_lock,
  output logic        scan_enable_core,
  output logic        scan_enable_cfg,
  output logic        scan_enable_hclk,
  output logic [15:0] scan_out
);

  localparam int CORE_CHAINS = 13;
  localparam int CFG_CHAINS = 2;
  localparam int CHAINS = 16;

  (* keep *) logic clear_done_noscan;
  (* keep *) logic scan_lock_noscan;

  // Mark first edge in test mode
  // The flag is held clear by test_mode itself, so the secret clear is
  // repeated on every scan entry. It must stay off the scan chains.
  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      clear_done_noscan <= 1'b0;
    end else begin
      clear_done_noscan <= 1'b1;
    end
  end

  assign secret_clear = test_mode & ~clear_done_noscan;

  // Set scan lock
  // Only the core reset clears the lock, and it must stay off the scan
  // chains so that shifted state cannot release it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_lock_noscan <= 1'b0;
    end else if (test_mode) begin
      scan_lock_noscan <= 1'b1;
    end
  end

  assign scan_lock = scan_lock_noscan;

  // Build scan enables
  // Kept cells give the scan stitcher fixed nets, and synthesis cannot fold
  // the core enable into scan_en while the secret clear is pending.
  (* keep *) sg13g2_and3_1 scan_enable_core_and (
    .X (scan_enable_core),
    .A (scan_en),
    .B (test_mode),
    .C (clear_done_noscan)
  );

  (* keep *) sg13g2_and2_1 scan_enable_cfg_and (
    .X (scan_enable_cfg),
    .A (scan_en),
    .B (test_mode)
  );

  (* keep *) sg13g2_and2_1 scan_enable_hclk_and (
    .X (scan_enable_hclk),
    .A (scan_en),
    .B (test_mode)
  );

  // Gate chain outputs
  // Each chain tail is tied low until the scan stitcher connects the last
  // flop of the chain to the A pin of its output gate.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : chain_output
    (* keep *) logic tail;
    logic enable;

    if (chain < CORE_CHAINS) begin : core_domain
      assign enable = scan_enable_core;
    end else if (chain < CORE_CHAINS + CFG_CHAINS) begin : cfg_domain
      assign enable = scan_enable_cfg;
    end else begin : hclk_domain
      assign enable = scan_enable_hclk;
    end

    (* keep *) sg13g2_tielo tail_tie (
      .L_LO (tail)
    );

    (* keep *) sg13g2_and2_1 output_and (
      .X (scan_out[chain]),
      .A (tail),
      .B (enable)
    );
  end

endmodule
