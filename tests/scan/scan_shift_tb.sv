// Scan shift bench on the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MARKER_ONES = 5;
  localparam real CORE_HALF = 4.1665;
  localparam real CFG_HALF = 8.333;
  localparam real HCLK_HALF = 5.0;
  localparam real SHIFT_HALF = 20.0;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam int STATUS_POLLS = 400;
  localparam int MAX_WORDS = 16384;

  // Functional clocks run until test mode and the bench drives them after
  // Each chain has one clock, so all three clocks pulse together in shift.
  logic functional = 1'b1;
  logic core_running = 1'b0;
  logic cfg_running = 1'b0;
  logic hclk_running = 1'b0;
  logic core_test_clock = 1'b0;
  logic shift_clock = 1'b0;

  logic         core_clk;
  logic         cfg_clk;
  logic         hclk;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = 32'h0;
  logic         cfg_ready;
  logic         fuse_sense;
  logic         fuse_shift;
  logic         fuse_data;
  logic         fw_valid;
  logic         fw_ready = 1'b1;
  logic [31:0]  fw_addr;
  logic [127:0] fw_data;
  logic         fw_last;
  logic         zeroize_req;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 12'h0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = 32'h0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  logic [255:0] fuse_key = '0;
  logic [255:0] key_memory [0:0];
  logic [31:0]  stream [0:MAX_WORDS-1];

  int     errors = 0;
  int     lengths [CHAINS];
  int     parities [CHAINS];
  string  domains [CHAINS];
  logic   observed [CHAINS][];

  assign core_clk = functional ? core_running : core_test_clock | shift_clock;
  assign cfg_clk = functional ? cfg_running : shift_clock;
  assign hclk = functional ? hclk_running : shift_clock;

  brume dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready),
    .fuse_sense  (fuse_sense),
    .fuse_shift  (fuse_shift),
    .fuse_data   (fuse_data),
    .fw_valid    (fw_valid),
    .fw_ready    (fw_ready),
    .fw_addr     (fw_addr),
    .fw_data     (fw_data),
    .fw_last     (fw_last),
    .zeroize_req (zeroize_req),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  brume_tb_fuse_bank fuse_bank (
    .clock (core_clk),
    .sense (fuse_sense),
    .shift (fuse_shift),
    .key   (fuse_key),
    .data  (fuse_data)
  );

  // Take the clear-done hook that the tracer writes for the netlist
  `include "clear_bypass.svh"

  // Run functional clocks
  always #(CORE_HALF) core_running = functional & ~core_running;
  always #(CFG_HALF) cfg_running = functional & ~cfg_running;
  always #(HCLK_HALF) hclk_running = functional & ~hclk_running;

  // Report an error
  task automatic fail(input string message);
    errors++;
    $display("scan_shift_tb: ERROR at %t: %s", $realtime, message);
  endtask

  // Read STATUS over AHB
  task automatic read_status(output logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = STATUS_ADDRESS;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    value = hrdata;
  endtask

  // Offer words on the port until the given number is taken
  task automatic send_words(input int count);
    int sent;
    logic taken;
    sent = 0;
    while (sent < count) begin
      @(negedge cfg_clk);
      cfg_valid = 1'b1;
      cfg_data = stream[sent];
      #(CFG_HALF - 1.0);
      taken = cfg_ready;
      @(posedge cfg_clk);
      if (taken) begin
        sent++;
      end
    end
    @(negedge cfg_clk);
    cfg_valid = 1'b0;
  endtask

  // Give the bit that a chain's input takes at a shift cycle
  // Five ones never occur in 0011, so they fix the flush alignment, and the
  // chain number after them tells crossed chains apart.
  function automatic logic pattern_bit(input int chain, input int cycle, input int length);
    if (cycle >= length) begin
      return 1'b0;
    end else if (cycle < MARKER_ONES) begin
      return 1'b1;
    end else if (cycle < MARKER_ONES + 5) begin
      return chain[cycle - MARKER_ONES];
    end else if (cycle == MARKER_ONES + 5) begin
      return 1'b0;
    end
    return ((cycle - MARKER_ONES - 6) >> 1) & 1;
  endfunction

  // Read the traced chains
  task automatic read_chains(input string path);
    int file;
    int count;
    int chain;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: FAIL cannot read %s", path);
    end
    void'($fgets(line, file));
    if ($fscanf(file, "%d\n", count) != 1 || count != CHAINS) begin
      $fatal(1, "scan_shift_tb: FAIL %s does not list %0d chains", path, CHAINS);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %s %d %d\n", chain, domains[index], lengths[index], parities[index]) != 4 || chain != index) begin
        $fatal(1, "scan_shift_tb: FAIL cannot read chain %0d from %s", index, path);
      end
      if (lengths[index] < 1 || lengths[index] > MAX_LENGTH) begin
        $fatal(1, "scan_shift_tb: FAIL chain %0d has length %0d", index, lengths[index]);
      end
    end
    $fclose(file);
  endtask

  // Stop the run if it hangs
  initial begin
    #1ms;
    $fatal(1, "scan_shift_tb: FAIL watchdog");
  end

  initial begin
    string chains_path;
    string key_path;
    string results_path;
    string stream_path;
    int words;
    bit bypass_clear;
    logic [31:0] status;
    int longest;
    int pattern_length;
    int cycles;
    int file;

    if (!$value$plusargs("chains=%s", chains_path) || !$value$plusargs("key=%s", key_path)
        || !$value$plusargs("results=%s", results_path)) begin
      $fatal(1, "scan_shift_tb: FAIL needs +chains=, +key= and +results=");
    end
    $timeformat(-9, 1, " ns", 0);
    bypass_clear = $test$plusargs("bypass_clear");
    read_chains(chains_path);
    $readmemh(key_path, key_memory);
    fuse_key = key_memory[0];
    $display("scan_shift_tb: key %h from %s", fuse_key, key_path);
    words = 0;
    if ($value$plusargs("stream=%s", stream_path)) begin
      if (!$value$plusargs("words=%d", words) || words < 1 || words > MAX_WORDS) begin
        $fatal(1, "scan_shift_tb: FAIL +stream= needs +words= from 1 to %0d", MAX_WORDS);
      end
      $readmemh(stream_path, stream, 0, words - 1);
    end

    // Reset and release
    repeat (20) @(posedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("scan_shift_tb: resets released at %t", $realtime);

    // Wait for the key, H and the open port
    status = '0;
    for (int poll = 0; poll < STATUS_POLLS && status[2:0] != 3'b111; poll++) begin
      repeat (16) @(posedge hclk);
      read_status(status);
    end
    if (status[2:0] != 3'b111) begin
      $fatal(1, "scan_shift_tb: FAIL STATUS %h, the key, H or the open port never came", status);
    end
    $display("scan_shift_tb: STATUS %h at %t, key loaded, H ready and port open", status, $realtime);

    // Leave segment data in flight with a verified frame held on the bus
    if (words > 0) begin
      fw_ready = 1'b0;
      send_words(words);
      repeat (40) @(posedge core_clk);
      read_status(status);
      $display("scan_shift_tb: %0d words of %s taken, fw_valid %b, STATUS %h", words, stream_path, fw_valid, status);
    end

    // Stop the functional clocks low
    @(negedge core_running);
    functional = 1'b0;
    #(SHIFT_HALF);

    // Enter test mode with one core edge at scan_en 0
    if (bypass_clear) begin
      $display("scan_shift_tb: holding the clear-done flop set, so the scan-entry clear is bypassed");
      hold_clear_done(1'b1);
    end
    test_mode = 1'b1;
    #(SHIFT_HALF);
    core_test_clock = 1'b1;
    #(SHIFT_HALF);
    core_test_clock = 1'b0;
    #(SHIFT_HALF);
    if (bypass_clear) begin
      hold_clear_done(1'b0);
    end
    $display("scan_shift_tb: test mode entered with one core_clk edge at %t", $realtime);
    if (scan_out !== 16'h0) begin
      fail($sformatf("scan_out is %h with scan_en low", scan_out));
    end
    if ({cfg_ready, fw_valid, zeroize_req, fuse_sense, fuse_shift} !== 5'b0) begin
      fail("a functional output is active in test mode");
    end

    // Shift a pattern longer than every chain through all chains at once
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    pattern_length = longest + 16;
    cycles = longest + pattern_length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain] = new[cycles];
    end
    scan_en = 1'b1;
    #(SHIFT_HALF);
    $display("scan_shift_tb: shifting %0d cycles at 25 MHz, pattern of %0d bits", cycles, pattern_length);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle, pattern_length);
      end
      #(SHIFT_HALF - 5.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #5.0;
      shift_clock = 1'b1;
      #(SHIFT_HALF);
      shift_clock = 1'b0;
      if (cycle % 256 == 255) begin
        $display("scan_shift_tb: %0d shift cycles done", cycle + 1);
      end
    end
    scan_en = 1'b0;

    // Check each flush and write the first unload
    file = $fopen(results_path, "w");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: FAIL cannot write %s", results_path);
    end
    $fdisplay(file, "// Written by tests/scan/scan_shift_tb.sv%s", bypass_clear ? " with the clear bypassed" : "");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      string unload;
      mismatches = 0;
      first = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = pattern_bit(chain, cycle - lengths[chain], pattern_length) ^ parities[chain][0];
        if (observed[chain][cycle] !== expected) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      unload = "";
      for (int cycle = 0; cycle < lengths[chain]; cycle++) begin
        unload = {unload, observed[chain][cycle] ? "1" : "0"};
      end
      if (mismatches != 0) begin
        fail($sformatf("chain %0d flush: %0d bits differ, first at shift cycle %0d", chain, mismatches, first));
      end
      $display("scan_shift_tb: chain %0d %s length %0d flush %s", chain, domains[chain], lengths[chain],
               mismatches == 0 ? "PASS" : "FAIL");
      $fdisplay(file, "%0d %s %0d %0d %s", chain, mismatches == 0 ? "PASS" : "FAIL", mismatches, first, unload);
    end
    $fclose(file);

    $display("scan_shift_tb: %s with %0d errors", errors == 0 ? "DONE" : "FAIL", errors);
    $finish;
  end

endmodule
