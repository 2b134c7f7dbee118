// Reset-domain crossing test
`timescale 1ns/1ps

// Nets of the control crossing that older RTL names differently
`ifndef RESETCROSS_REQUEST_RESET
`define RESETCROSS_REQUEST_RESET dut.control_sync.request_rst_n
`endif
`ifndef RESETCROSS_ACTION_INPUT
`define RESETCROSS_ACTION_INPUT (dut.control_sync.request_stage3_q ^ dut.control_sync.request_seen_q)
`endif
`define RESETCROSS_NAME(net) `"net`"

module reset_cross_watch #(
  parameter SIGNAL = "signal",
  parameter CLOCK = "clock",
  parameter int WIDTH = 1
) (
  input logic clock,
  input logic [WIDTH-1:0] watched,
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

  // Snapshot age
  localparam int SNAPSHOT_HCLK_CYCLES = 8;
  localparam int SNAPSHOT_CORE_CYCLES = 6;

  // Register map
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_VERIFIED_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_SEGMENT_COUNT = 12'h014;
  localparam logic [31:0] CONTROL_ROLLBACK = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR_COUNTS = 32'h2;
  localparam logic [31:0] READY_STATE = 32'h7;
  localparam logic [31:0] STATUS_KEY_LOADED = 32'h1;
  localparam logic [31:0] ROLLBACK_STATE = 32'h260;

  // Late detector reset and the points of the crossing
  localparam real LATE_RESET = 0.030;
  localparam real FLIGHT_PHASE = 3.0;
  localparam int FLIGHT_POINTS = 6;

  localparam int CASES = 4;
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
  bit action_armed = 1'b0;
  bit zeroize_armed = 1'b0;
  bit late_armed = 1'b0;
  bit late_done = 1'b0;
  int zeroize_rises = 0;
  realtime zeroize_time = -1.0;
  realtime late_time = -1.0;
  realtime core_edge_time = -1.0;
  logic [1:0] late_value = '0;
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

  reset_cross_watch #(.SIGNAL("the action register's input"), .CLOCK("core_clk"), .WIDTH(2)) action_watch (
    .clock(core_clk),
    .watched(`RESETCROSS_ACTION_INPUT),
    .armed(action_armed)
  );

  // Note the last core_clk edge
  always @(posedge core_clk)
    core_edge_time = $realtime;

  // Count zeroize requests
  always @(posedge zeroize_req) begin
    if (zeroize_armed) begin
      zeroize_rises = zeroize_rises + 1;
      zeroize_time = $realtime;
    end
  end

  // Hold the detector past its reset
  // Zero-delay simulation clears request_seen_q in the same instant as the register beside it. Hold its old value
  // for LATE_RESET after its reset falls, as a slower reset path would, then force the reset value and release it
  // at the next rising core_clk edge, once the reset has cleared it in the RTL too.
  always @(negedge `RESETCROSS_REQUEST_RESET) begin
    if (late_armed && !late_done) begin
      late_done = 1'b1;
      late_time = $realtime;
      late_value = dut.control_sync.request_seen_q;
      force dut.control_sync.request_seen_q = late_value;
      #(LATE_RESET);
      force dut.control_sync.request_seen_q = 2'b00;
      @(posedge core_clk);
      release dut.control_sync.request_seen_q;
    end
  end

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

  // Wait for the key and an open port
  task automatic wait_ready(input string what, output bit ready, output logic [31:0] status);
    int polls;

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

  // Reset the block and wait for the key and an open port
  task automatic bring_up(input string what, output bit ready);
    logic [31:0] status;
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
    wait_ready(what, ready, status);
  endtask

  // Pulse core_rst_n alone and wait for the key and an open port
  task automatic core_reset(input string what, output bit ready, output logic [31:0] status);
    $display("[%0.3f ns] reset_cross: %s: asserting core_rst_n alone for %0.3f ns", $realtime, what,
             PORT_RESET_LENGTH);
    core_rst_n = 1'b0;
    #(PORT_RESET_LENGTH);
    core_rst_n = 1'b1;
    wait_ready(what, ready, status);
  endtask

  // Wait out the snapshot age
  task automatic wait_snapshot();
    repeat (SNAPSHOT_HCLK_CYCLES) @(posedge hclk);
    repeat (SNAPSHOT_CORE_CYCLES) @(posedge core_clk);
  endtask

  // Read the three counters
  task automatic read_counts(output logic [31:0] verified, output logic [31:0] frames, output logic [31:0] segments);
    ahb_read(ADDRESS_VERIFIED_COUNT, verified);
    ahb_read(ADDRESS_FRAME_COUNT, frames);
    ahb_read(ADDRESS_SEGMENT_COUNT, segments);
  endtask

  // Name an offset from a core_clk edge
  function automatic string offset_name(input int offset);
    if (offset < 0)
      return $sformatf("%0d ps before", -offset);
    if (offset > 0)
      return $sformatf("%0d ps after", offset);
    return "at";
  endfunction

  // Assert hresetn alone at an offset from a core_clk rising edge
  // hresetn is synchronous to hclk, but hclk and core_clk drift against each other, so an hclk edge can meet a
  // core_clk edge at any offset. Drive hresetn at a time computed from a core_clk edge to reach a chosen offset, and
  // release it at an hclk edge after at least the minimum length.
  task automatic pulse_hresetn(input string what, input int offset, output bit placed);
    realtime edge_time;
    realtime reset_time;
    @(posedge core_clk);
    edge_time = $realtime + CORE_PERIOD;
    #(CORE_PERIOD + offset / 1000.0);
    hresetn = 1'b0;
    reset_time = $realtime;

    // Check the offset against the edge that came
    #(1.0);
    placed = core_edge_time > edge_time - 0.0005 && core_edge_time < edge_time + 0.0005
             && reset_time - core_edge_time > offset / 1000.0 - 0.0005
             && reset_time - core_edge_time < offset / 1000.0 + 0.0005;
    if (placed)
      $display("[%0.3f ns] reset_cross: %s: hresetn asserted alone %s the core_clk edge at %0.3f ns",
               reset_time, what, offset_name(offset), core_edge_time);
    else
      $display("[%0.3f ns] reset_cross: ERROR %s: hresetn asserted at %0.3f ns, %0.3f ns from the core_clk edge at %0.3f ns, not %0d ps",
               $realtime, what, reset_time, reset_time - core_edge_time, core_edge_time, offset);

    #(HRESET_CYCLES * HCLK_PERIOD - 1.0);
    @(posedge hclk);
    hresetn <= 1'b1;
    $display("[%0.3f ns] reset_cross: %s: hresetn released after %0.3f ns", $realtime, what, $realtime - reset_time);
  endtask

  // Report the late detector reset
  task automatic check_late_reset(input string what, input int request_bit, output bit held);
    held = late_done && late_value[request_bit] === 1'b1;
    if (held)
      $display("[%0.3f ns] reset_cross: %s: %s fell at %0.3f ns, request_seen_q held at %b for %0.3f ns", $realtime,
               what, `RESETCROSS_NAME(`RESETCROSS_REQUEST_RESET), late_time, late_value, LATE_RESET);
    else if (late_done)
      $display("[%0.3f ns] reset_cross: ERROR %s: %s fell at %0.3f ns with request_seen_q at %b, bit %0d not at 1",
               $realtime, what, `RESETCROSS_NAME(`RESETCROSS_REQUEST_RESET), late_time, late_value, request_bit);
    else
      $display("[%0.3f ns] reset_cross: ERROR %s: %s never fell, the late reset was not applied", $realtime, what,
               `RESETCROSS_NAME(`RESETCROSS_REQUEST_RESET));
  endtask

  // Record one case
  task automatic record_case(input string what, input bit good);
    if (good) begin
      passed = passed + 1;
      $display("reset_cross: %s passed", what);
    end else begin
      failed = failed + 1;
      $display("reset_cross: %s FAILED", what);
    end
  endtask

  // Close a watched case
  task automatic close_case(input string what, input bit exercised, input int wrong, input int changes,
                            input int faults);
    $display("reset_cross: %s: %0d changes checked, %0d off an edge of their clock", what, changes, faults);
    if (!exercised)
      $display("reset_cross: ERROR %s: the reset did not meet its condition", what);
    if (wrong != 0)
      $display("reset_cross: ERROR %s: %0d points with a wrong outcome", what, wrong);
    if (changes == 0)
      $display("reset_cross: ERROR %s: the watched signal never changed", what);
    record_case(what, exercised && wrong == 0 && changes > 0 && faults == 0);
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
      close_case("case A", 1'b0, 0, 0, 0);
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
    close_case("case A", exercised, 0, request_watch.changes, request_watch.faults);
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
      close_case("case B", 1'b0, 0, 0, 0);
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
    close_case("case B", exercised, 0, write_watch.changes, write_watch.faults);
  endtask

  // Check one offset with the rollback toggle at 1
  task automatic check_rollback_offset(input int offset, output bit good);
    string what;
    bit ready;
    bit placed;
    bit held;
    logic [31:0] status;
    int waited;

    what = $sformatf("case C, ROLLBACK %s the edge", offset_name(offset));
    good = 1'b0;

    // Raise the rollback toggle
    $display("[%0.3f ns] reset_cross: %s: writing CONTROL.ROLLBACK", $realtime, what);
    ahb_write(ADDRESS_CONTROL, CONTROL_ROLLBACK);

    // Wait for the rollback
    repeat (5) @(posedge core_clk);
    waited = 0;
    while (zeroize_req !== 1'b1 && waited < 200) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (zeroize_req !== 1'b1) begin
      $display("[%0.3f ns] reset_cross: ERROR %s: zeroize_req never rose", $realtime, what);
      return;
    end
    $display("[%0.3f ns] reset_cross: %s: zeroize_req high", $realtime, what);

    // Clear the rollback with core_rst_n alone
    core_reset(what, ready, status);
    if (!ready)
      return;
    if (zeroize_req !== 1'b0 || (status & ROLLBACK_STATE) != 0) begin
      $display("[%0.3f ns] reset_cross: ERROR %s: zeroize_req %b and STATUS %08h after core_rst_n", $realtime,
               what, zeroize_req, status);
      return;
    end
    $display("[%0.3f ns] reset_cross: %s: zeroize_req 0, request_seen_q %b", $realtime, what,
             dut.control_sync.request_seen_q);

    // Assert hresetn alone with the detector's reset late
    zeroize_rises = 0;
    zeroize_armed = 1'b1;
    late_done = 1'b0;
    late_armed = 1'b1;
    pulse_hresetn(what, offset, placed);
    wait_snapshot();
    ahb_read(ADDRESS_STATUS, status);
    late_armed = 1'b0;
    zeroize_armed = 1'b0;

    // Check that no rollback came of it
    check_late_reset(what, 0, held);
    if ((status & STATUS_KEY_LOADED) == 0)
      $display("[%0.3f ns] reset_cross: ERROR %s: STATUS %08h, the snapshot was not renewed", $realtime, what, status);
    if (zeroize_rises != 0 || zeroize_req !== 1'b0)
      $display("[%0.3f ns] reset_cross: ERROR %s: zeroize_req rose at %0.3f ns, no rollback was written", $realtime,
               what, zeroize_time);
    if ((status & ROLLBACK_STATE) != 0)
      $display("[%0.3f ns] reset_cross: ERROR %s: STATUS %08h shows a rollback", $realtime, what, status);
    good = placed && held && (status & STATUS_KEY_LOADED) != 0 && zeroize_rises == 0 && zeroize_req === 1'b0
           && (status & ROLLBACK_STATE) == 0;
    $display("[%0.3f ns] reset_cross: %s: %s, zeroize_req %b, STATUS %08h", $realtime, what,
             good ? "passed" : "FAILED", zeroize_req, status);
  endtask

  // Check one offset with the clear toggle at 1
  task automatic check_clear_offset(input int offset, output bit good);
    string what;
    bit placed;
    bit held;
    logic [31:0] status;
    logic [31:0] verified_before;
    logic [31:0] frames_before;
    logic [31:0] segments_before;
    logic [31:0] verified_after;
    logic [31:0] frames_after;
    logic [31:0] segments_after;
    int waited;

    what = $sformatf("case C, CLEAR_COUNTS %s the edge", offset_name(offset));
    good = 1'b0;

    // Raise the clear toggle
    $display("[%0.3f ns] reset_cross: %s: writing CONTROL.CLEAR_COUNTS", $realtime, what);
    ahb_write(ADDRESS_CONTROL, CONTROL_CLEAR_COUNTS);
    repeat (10) @(posedge core_clk);

    // Send the small case's stream
    host_word = 0;
    host_enable = 1'b1;
    waited = 0;
    while (host_word < STREAM_DEPTH && waited < 4 * STREAM_DEPTH) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
    host_enable = 1'b0;
    if (host_word < STREAM_DEPTH) begin
      $display("[%0.3f ns] reset_cross: ERROR %s: %0d of %0d words taken", $realtime, what, host_word, STREAM_DEPTH);
      return;
    end
    $display("[%0.3f ns] reset_cross: %s: %0d words taken", $realtime, what, host_word);

    // Read the counters once the last frame is out
    repeat (100) @(posedge core_clk);
    wait_snapshot();
    read_counts(verified_before, frames_before, segments_before);
    $display("[%0.3f ns] reset_cross: %s: VERIFIED_COUNT %0d, FRAME_COUNT %0d, SEGMENT_COUNT %0d, request_seen_q %b",
             $realtime, what, verified_before, frames_before, segments_before, dut.control_sync.request_seen_q);
    if (verified_before == 0 || frames_before == 0 || segments_before == 0) begin
      $display("[%0.3f ns] reset_cross: ERROR %s: a counter reads 0 after the stream", $realtime, what);
      return;
    end

    // Assert hresetn alone with the detector's reset late
    late_done = 1'b0;
    late_armed = 1'b1;
    pulse_hresetn(what, offset, placed);
    wait_snapshot();
    ahb_read(ADDRESS_STATUS, status);
    read_counts(verified_after, frames_after, segments_after);
    late_armed = 1'b0;

    // Check that the counters were kept
    check_late_reset(what, 1, held);
    if ((status & STATUS_KEY_LOADED) == 0)
      $display("[%0.3f ns] reset_cross: ERROR %s: STATUS %08h, the snapshot was not renewed", $realtime, what, status);
    if (verified_after != verified_before || frames_after != frames_before || segments_after != segments_before)
      $display("[%0.3f ns] reset_cross: ERROR %s: the counters changed, no clear was written", $realtime, what);
    good = placed && held && (status & STATUS_KEY_LOADED) != 0 && verified_after == verified_before
           && frames_after == frames_before && segments_after == segments_before;
    $display("[%0.3f ns] reset_cross: %s: %s, STATUS %08h, VERIFIED_COUNT %0d, FRAME_COUNT %0d, SEGMENT_COUNT %0d",
             $realtime, what, good ? "passed" : "FAILED", status, verified_after, frames_after, segments_after);
  endtask

  // Case C: hresetn alone with the request toggles resting at 1
  task automatic run_resting_case();
    int clear_offsets [4] = '{-25, -15, -5, 5};
    bit ready;
    bit good;
    int checked;
    int failures;

    checked = 0;
    failures = 0;
    bring_up("case C", ready);

    // Sweep the rollback across a core_clk edge
    for (int offset = -60; offset <= 20 && ready; offset += 5) begin
      check_rollback_offset(offset, good);
      checked = checked + 1;
      failures = failures + (good ? 0 : 1);
    end

    // Check the clear at a few offsets
    if (ready)
      bring_up("case C, CLEAR_COUNTS", ready);
    foreach (clear_offsets[index]) begin
      if (ready) begin
        check_clear_offset(clear_offsets[index], good);
        checked = checked + 1;
        failures = failures + (good ? 0 : 1);
      end
    end

    $display("reset_cross: case C: %0d offsets checked, %0d failed", checked, failures);
    record_case("case C", ready && checked > 0 && failures == 0);
  endtask

  // Case D: hresetn while a rollback request crosses into core
  task automatic run_flight_case();
    string what;
    bit ready;
    bit in_flight;
    bit crossing;
    bit covered;
    bit crossed;
    bit whole;
    bit untouched;
    string outcome;
    logic [31:0] status;
    realtime reset_time;
    realtime next_edge;
    int points;
    int wrong;
    int faults_before;

    points = 0;
    wrong = 0;
    crossing = 1'b0;
    crossed = 1'b0;
    ready = 1'b1;
    for (int edges = 0; edges < FLIGHT_POINTS && ready && !crossed; edges++) begin
      what = $sformatf("case D, point %0d", edges);
      bring_up(what, ready);
      if (!ready)
        break;

      // Write the request and follow its toggle
      zeroize_rises = 0;
      zeroize_armed = 1'b1;
      action_armed = 1'b1;
      faults_before = action_watch.faults;
      in_flight = 1'b0;
      $display("[%0.3f ns] reset_cross: %s: writing CONTROL.ROLLBACK", $realtime, what);
      fork
        ahb_write(ADDRESS_CONTROL, CONTROL_ROLLBACK);
        begin
          @(posedge dut.control_sync.request_toggle_q[0]);
          $display("[%0.3f ns] reset_cross: %s: request toggle high, asserting hresetn after %0d core_clk edges",
                   $realtime, what, edges);

          // Wait for the point of the crossing, away from any core_clk edge
          repeat (edges) @(posedge core_clk);
          if (edges == 0) begin
            next_edge = core_edge_time + CORE_PERIOD;
            if (next_edge - $realtime < 0.002)
              next_edge = next_edge + CORE_PERIOD;
            #((next_edge - $realtime) / 2.0);
          end else begin
            #(FLIGHT_PHASE);
          end

          // Assert hresetn while the request is in flight
          in_flight = dut.control_sync.request_toggle_q[0] !== dut.control_sync.request_seen_q[0];
          $display("[%0.3f ns] reset_cross: %s: toggle %b, first stage %b, request_sync %b, request_seen_q %b, action input %b",
                   $realtime, what, dut.control_sync.request_toggle_q[0], dut.control_sync.request_core_sync.stage1_q[0],
                   dut.control_sync.request_sync[0], dut.control_sync.request_seen_q[0], action_watch.watched);
          if (in_flight) begin
            crossing = crossing
                       || dut.control_sync.request_sync[0] !== dut.control_sync.request_seen_q[0];
            hresetn = 1'b0;
            reset_time = $realtime;
            $display("[%0.3f ns] reset_cross: %s: hresetn asserted %0.3f ns after the core_clk edge at %0.3f ns",
                     reset_time, what, reset_time - core_edge_time, core_edge_time);
            #(HRESET_CYCLES * HCLK_PERIOD);
            @(posedge hclk);
            hresetn <= 1'b1;
            $display("[%0.3f ns] reset_cross: %s: hresetn released after %0.3f ns", $realtime, what,
                     $realtime - reset_time);
          end
        end
      join

      // Stop once the request has reached the detector
      if (!in_flight) begin
        crossed = 1'b1;
        $display("[%0.3f ns] reset_cross: %s: the request has reached request_seen_q, the crossing is covered",
                 $realtime, what);
        repeat (40) @(posedge core_clk);
        action_armed = 1'b0;
        zeroize_armed = 1'b0;
        break;
      end

      // Watch through the release and the snapshot age
      repeat (40) @(posedge core_clk);
      wait_snapshot();
      ahb_read(ADDRESS_STATUS, status);
      action_armed = 1'b0;
      zeroize_armed = 1'b0;

      // Check that the rollback took effect whole or not at all
      whole = zeroize_req === 1'b1 && (status & ROLLBACK_STATE) == ROLLBACK_STATE;
      untouched = zeroize_rises == 0 && zeroize_req === 1'b0 && (status & STATUS_KEY_LOADED) != 0
                  && (status & ROLLBACK_STATE) == 0;
      points = points + 1;
      if (whole) begin
        outcome = "rollback taken whole";
      end else if (untouched) begin
        outcome = "no rollback";
      end else begin
        outcome = "partial rollback";
        wrong = wrong + 1;
        $display("[%0.3f ns] reset_cross: ERROR %s: zeroize_req %b, %0d rises, STATUS %08h, neither a whole rollback nor none",
                 $realtime, what, zeroize_req, zeroize_rises, status);
      end
      $display("[%0.3f ns] reset_cross: %s: %s, zeroize_req %b, STATUS %08h, %0d changes off a core_clk edge",
               $realtime, what, outcome, zeroize_req, status, action_watch.faults - faults_before);
    end

    covered = crossed && crossing;
    $display("reset_cross: case D: %0d points checked, %0d with a partial rollback", points, wrong);
    if (!crossed)
      $display("reset_cross: ERROR case D: the request never reached request_seen_q");
    if (!crossing)
      $display("reset_cross: ERROR case D: no point met the request between request_sync and request_seen_q");
    close_case("case D", covered && ready, wrong, action_watch.changes, action_watch.faults);
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    if (!finished) begin
      $display("[%0.3f ns] reset_cross: ERROR watchdog expired", $realtime);
      $display("reset_cross: %0d passed, %0d failed", passed, CASES - passed);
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
      $display("reset_cross: 0 passed, %0d failed", CASES);
      finished = 1'b1;
      $finish;
    end
    $readmemh("tests/cases/small.key.hex", key_memory);
    $readmemh("tests/cases/small.stream.hex", stream_memory);
    fuse_key = key_memory[0];

    #0.5;
    $display("reset_cross: request reset %s, action input %s", `RESETCROSS_NAME(`RESETCROSS_REQUEST_RESET),
             `RESETCROSS_NAME(`RESETCROSS_ACTION_INPUT));
    run_request_case();
    run_port_case();
    run_resting_case();
    run_flight_case();
    finished = 1'b1;
    $display("reset_cross: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
