// Reset-domain crossing test
`timescale 1ns/1ps

module reset_cross_watch #(
  parameter SIGNAL = "signal",
  parameter CLOCK = "clock"
) (
  input logic clock,
  input logic watched,
  input logic armed
);

  realtime edge_time = -1.0;
  int changes = 0;
  int faults = 0;

  // Note each rising edge
  always @(posedge clock)
    edge_time = $realtime;

  // Flag a change away from an edge
  // Flops update in the NBA region, after the edge above has been noted in the active region, so a change that a
  // clock edge causes always sees its own edge time here.
  always @(watched) begin
    if (armed) begin
      changes = changes + 1;
      if ($realtime != edge_time) begin
        faults = faults + 1;
        if (faults <= 8)
          $display("reset_cross: ERROR %s changed to %b at %0.3f ns, off %s, whose last rising edge was at %0.3f ns",
                   SIGNAL, watched, $realtime, CLOCK, edge_time);
      end else if (changes <= 16) begin
        $display("reset_cross: %s changed to %b at %0.3f ns, a %s edge", SIGNAL, watched, $realtime, CLOCK);
      end
    end
  end

endmodule

module reset_cross_tb;

  // Nominal clocks, with each period split into whole picoseconds
  localparam real CORE_PERIOD = 8.333;
  localparam real CORE_HIGH = 4.167;
  localparam real CFG_PERIOD = 16.666;
  localparam real CFG_HIGH = 8.333;
  localparam real HCLK_PERIOD = 10.0;
  localparam real HCLK_HIGH = 5.0;
  localparam real CORE_PHASE = 1.0;
  localparam real CFG_PHASE = 3.7;
  localparam real HCLK_PHASE = 2.3;

  // Minimum reset lengths
  localparam int HRESET_CYCLES = 4;
  localparam real PORT_RESET_LENGTH = 8.0 * CFG_PERIOD;

  // Place of the port reset inside its cfg_clk cycle
  localparam real PORT_RESET_OFFSET = 5.0;

  // Register map
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [31:0] CONTROL_ROLLBACK = 32'h1;
  localparam logic [31:0] READY_STATE = 32'h7;

  localparam int STREAM_DEPTH = 256;
  localparam real WATCHDOG_NS = 500.0e3;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic fw_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire cfg_ready;
  wire fuse_sense;
  wire fuse_shift;
  wire fuse_data;
  wire fw_valid;
  wire [31:0] fw_addr;
  wire [127:0] fw_data;
  wire fw_last;
  wire zeroize_req;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [15:0] scan_out;

  logic [255:0] key_memory [0:0];
  logic [31:0] stream_memory [0:STREAM_DEPTH-1];
  logic [255:0] fuse_key = '0;

  bit host_enable = 1'b0;
  int host_word = 0;

  bit request_armed = 1'b0;
  bit write_armed = 1'b0;
  int passed = 0;
  int failed = 0;
  bit finished = 1'b0;

  assign hready = hreadyout;

  brume dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .hclk(hclk), .hresetn(hresetn),
    .cfg_valid(cfg_valid), .cfg_data(cfg_data), .cfg_ready(cfg_ready),
    .fuse_sense(fuse_sense), .fuse_shift(fuse_shift), .fuse_data(fuse_data),
    .fw_valid(fw_valid), .fw_ready(fw_ready), .fw_addr(fw_addr), .fw_data(fw_data), .fw_last(fw_last),
    .zeroize_req(zeroize_req),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  brume_tb_fuse_bank fuse_bank (
    .clock(core_clk),
    .sense(fuse_sense),
    .shift(fuse_shift),
    .key(fuse_key),
    .data(fuse_data)
  );

  // Watch the crossing signals
  reset_cross_watch #(.SIGNAL("slots.software_rollback"), .CLOCK("core_clk")) request_watch (
    .clock(core_clk),
    .watched(dut.slots.software_rollback),
    .armed(request_armed)
  );

  reset_cross_watch #(.SIGNAL("input_unit.fifo.write_enable"), .CLOCK("cfg_clk")) write_watch (
    .clock(cfg_clk),
    .watched(dut.input_unit.fifo.write_enable),
    .armed(write_armed)
  );

  // Run the three clocks apart
  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HIGH);
      cfg_clk = 1'b0;
      #(CFG_PERIOD - CFG_HIGH);
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_HIGH);
      hclk = 1'b0;
      #(HCLK_PERIOD - HCLK_HIGH);
    end
  end

  // Offer stream words between rising edges
  always @(negedge cfg_clk) begin
    cfg_valid = host_enable && host_word < STREAM_DEPTH;
    cfg_data = stream_memory[host_word % STREAM_DEPTH];
  end

  // Count the words taken
  always @(posedge cfg_clk) begin
    if (cfg_valid === 1'b1 && cfg_ready === 1'b1)
      host_word = host_word + 1;
  end

  // AHB master, driving between rising edges
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    @(negedge hclk);
    hwdata = '0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    value = hrdata;
  endtask

  // Reset the block and wait for the key and an open port
  task automatic bring_up(input string what, output bit ready);
    logic [31:0] status;
    int polls;
    $display("[%0.3f ns] reset_cross: %s: asserting core_rst_n, cfg_rst_n and hresetn", $realtime, what);
    host_enable = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    @(posedge hclk);
    hresetn <= 1'b0;
    #(2.0 * PORT_RESET_LENGTH);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;

    // Poll STATUS until KEY_LOADED, H_READY and PORT_OPEN read 1
    status = '0;
    polls = 0;
    while ((status & READY_STATE) != READY_STATE && polls < 400) begin
      repeat (20) @(posedge hclk);
      ahb_read(ADDRESS_STATUS, status);
      polls = polls + 1;
    end
    ready = (status & READY_STATE) == READY_STATE;
    if (ready)
      $display("[%0.3f ns] reset_cross: %s: STATUS %08h, key loaded and port open", $realtime, what, status);
    else
      $display("[%0.3f ns] reset_cross: ERROR %s: STATUS %08h after %0d polls, the port never opened",
               $realtime, what, status, polls);
  endtask

  // Record one case
  task automatic close_case(input string what, input bit exercised, input int changes, input int faults);
    $display("reset_cross: %s: %0d changes checked, %0d off an edge of their clock", what, changes, faults);
    if (!exercised)
      $display("reset_cross: ERROR %s: the reset did not meet its condition", what);
    if (changes == 0)
      $display("reset_cross: ERROR %s: the watched signal never changed", what);
    if (exercised && changes > 0 && faults == 0) begin
      passed = passed + 1;
      $display("reset_cross: %s passed", what);
    end else begin
      failed = failed + 1;
      $display("reset_cross: %s FAILED", what);
    end
  endtask

  // Case A: hresetn in the core cycle of a rollback request
  task automatic run_request_case();
    bit ready;
    bit exercised;
    bit request_at_reset;
    realtime rise_time;
    realtime reset_time;
    int waited;

    bring_up("case A", ready);
    if (!ready) begin
      close_case("case A", 1'b0, 0, 0);
      return;
    end

    // Write the request until an hclk edge falls inside its core cycle
    exercised = 1'b0;
    request_armed = 1'b1;
    for (int attempt = 1; attempt <= 6 && !exercised; attempt++) begin
      $display("[%0.3f ns] reset_cross: case A: writing CONTROL.ROLLBACK, attempt %0d", $realtime, attempt);
      ahb_write(ADDRESS_CONTROL, CONTROL_ROLLBACK);

      // Wait for the request at the slot unit
      waited = 0;
      while (dut.slots.software_rollback !== 1'b1 && waited < 200) begin
        @(dut.slots.software_rollback or posedge core_clk);
        waited = waited + 1;
      end
      if (dut.slots.software_rollback !== 1'b1) begin
        $display("[%0.3f ns] reset_cross: ERROR case A: the request never reached the slot unit", $realtime);
        break;
      end
      rise_time = $realtime;
      $display("[%0.3f ns] reset_cross: case A: request high at the slot unit from the core_clk edge at %0.3f ns",
               $realtime, request_watch.edge_time);

      // Assert hresetn at the next hclk edge if it lies inside the request's cycle
      @(posedge hclk);
      reset_time = $realtime;
      request_at_reset = dut.slots.software_rollback === 1'b1;
      if (request_at_reset && request_watch.edge_time == rise_time && reset_time > rise_time
          && reset_time - rise_time < CORE_PERIOD - 0.0005) begin
        hresetn <= 1'b0;
        exercised = 1'b1;
        $display("[%0.3f ns] reset_cross: case A: hresetn asserted at an hclk edge, %0.3f ns after the core_clk edge at %0.3f ns and %0.3f ns before the next at %0.3f ns, request %b",
                 reset_time, reset_time - rise_time, rise_time, rise_time + CORE_PERIOD - reset_time,
                 rise_time + CORE_PERIOD, request_at_reset);
        repeat (HRESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
        $display("[%0.3f ns] reset_cross: case A: hresetn released after %0d hclk cycles", $realtime, HRESET_CYCLES);
      end else begin
        $display("[%0.3f ns] reset_cross: case A: the next hclk edge is %0.3f ns after the request's core_clk edge, outside its cycle (request %b), writing again",
                 reset_time, reset_time - rise_time, request_at_reset);
        repeat (20) @(posedge core_clk);
      end
    end

    // Watch through the release
    repeat (40) @(posedge core_clk);
    request_armed = 1'b0;
    close_case("case A", exercised, request_watch.changes, request_watch.faults);
  endtask

  // Case B: cfg_rst_n while a word waits in the pin register
  task automatic run_port_case();
    bit ready;
    bit exercised;
    bit word_waiting;
    realtime edge_time;
    realtime reset_time;
    int waited;

    bring_up("case B", ready);
    if (!ready) begin
      close_case("case B", 1'b0, 0, 0);
      return;
    end

    // Send the small case's stream
    host_word = 0;
    host_enable = 1'b1;
    write_armed = 1'b1;
    $display("[%0.3f ns] reset_cross: case B: sending the small case's stream", $realtime);
    waited = 0;
    while (host_word < 12 && waited < 2000) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
    $display("[%0.3f ns] reset_cross: case B: %0d words taken", $realtime, host_word);

    // Assert cfg_rst_n inside a cycle whose pin register holds a word
    exercised = 1'b0;
    for (int cycle = 0; cycle < 40 && !exercised; cycle++) begin
      @(posedge cfg_clk);
      edge_time = $realtime;
      #(PORT_RESET_OFFSET);
      word_waiting = dut.input_unit.pin_valid_q === 1'b1;
      if (word_waiting && write_watch.edge_time == edge_time) begin
        reset_time = $realtime;
        cfg_rst_n = 1'b0;
        host_enable = 1'b0;
        exercised = 1'b1;
        $display("[%0.3f ns] reset_cross: case B: cfg_rst_n asserted %0.3f ns after the cfg_clk edge at %0.3f ns and %0.3f ns before the next at %0.3f ns, pin_valid_q %b, word %0d",
                 reset_time, reset_time - edge_time, edge_time, edge_time + CFG_PERIOD - reset_time,
                 edge_time + CFG_PERIOD, word_waiting, host_word);
      end
    end
    if (!exercised) begin
      $display("[%0.3f ns] reset_cross: ERROR case B: no cfg_clk cycle with a word in the pin register", $realtime);
    end else begin
      #(PORT_RESET_LENGTH);
      cfg_rst_n = 1'b1;
      $display("[%0.3f ns] reset_cross: case B: cfg_rst_n released after %0.3f ns", $realtime,
               $realtime - reset_time);
    end

    // Watch through the release
    repeat (40) @(posedge cfg_clk);
    write_armed = 1'b0;
    close_case("case B", exercised, write_watch.changes, write_watch.faults);
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    if (!finished) begin
      $display("[%0.3f ns] reset_cross: ERROR watchdog expired", $realtime);
      $display("reset_cross: %0d passed, %0d failed", passed, 2 - passed);
      $finish;
    end
  end

  // Check that a case file can be read
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  initial begin
    // Read the small case
    if (!readable("tests/cases/small.key.hex") || !readable("tests/cases/small.stream.hex")) begin
      $display("reset_cross: ERROR cannot read tests/cases/small.key.hex or tests/cases/small.stream.hex");
      $display("reset_cross: 0 passed, 2 failed");
      finished = 1'b1;
      $finish;
    end
    $readmemh("tests/cases/small.key.hex", key_memory);
    $readmemh("tests/cases/small.stream.hex", stream_memory);
    fuse_key = key_memory[0];

    #0.5;
    run_request_case();
    run_port_case();
    finished = 1'b1;
    $display("reset_cross: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
