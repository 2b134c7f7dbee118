// Top-level smoke bench

`timescale 1ns/10ps

module top_smoke_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_BEATS = 4096;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] VERIFIED_ADDRESS = 12'h00C;
  localparam logic [11:0] FRAME_ADDRESS = 12'h010;
  localparam logic [11:0] SEGMENT_ADDRESS = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4252_4D43;
  localparam logic [31:0] CLEAR_COUNTS = 32'h0000_0002;
  localparam logic [31:0] STATUS_OPEN = 32'h0000_0007;
  localparam logic [31:0] STATUS_SCAN_LOCK = 32'h0000_0100;
  localparam logic [31:0] ROLLBACK_REQUEST = 32'h0000_0001;
  localparam logic [31:0] STATUS_SOFTWARE_ROLLBACK = 32'h0000_0263;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         hclk = 1'b0;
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

  logic [255:0] key_words [0:0];
  logic [31:0]  stream [0:MAX_WORDS-1];
  logic [127:0] segments [0:MAX_SEGMENTS-1];
  logic [159:0] frames [0:MAX_BEATS-1];

  string case_path = "tests/cases/small";
  int errors = 0;
  int segment_total = 0;
  int word_total = 0;
  int pass_total = 0;
  int frame_total = 0;
  int beat_total = 0;

  brume #(
    .NUM_ENGINES (2)
  ) dut (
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

  // Run clocks
  always #4.167 core_clk = ~core_clk;
  always #8.333 cfg_clk = ~cfg_clk;
  always #5.0 hclk = ~hclk;

  // Fail with a message
  task automatic fail(input string message);
    errors++;
    $display("top_smoke_tb: ERROR at %t: %s", $realtime, message);
  endtask

  // Model the fuse bank
  int fuse_index = 255;
  int sense_run = 0;
  int shift_run = 0;
  int fuse_reads = 0;

  assign fuse_data = key_words[0][fuse_index];

  always @(posedge core_clk) begin
    if (fuse_sense) begin
      fuse_index <= 255;
      sense_run <= sense_run + 1;
    end else begin
      if (sense_run != 0 && sense_run != 4) begin
        fail($sformatf("fuse_sense high for %0d cycles", sense_run));
      end
      sense_run <= 0;
    end
    if (fuse_shift) begin
      fuse_index <= (fuse_index + 255) % 256;
      shift_run <= shift_run + 1;
    end else begin
      if (shift_run == 256) begin
        fuse_reads <= fuse_reads + 1;
        $display("top_smoke_tb: fuse bank read %0d done at %t", fuse_reads + 1, $realtime);
      end else if (shift_run != 0) begin
        fail($sformatf("fuse_shift high for %0d cycles", shift_run));
      end
      shift_run <= 0;
    end
    if (fuse_sense && fuse_shift) begin
      fail("fuse_sense and fuse_shift together");
    end
  end

  // Drive the configuration port
  int send_index = 0;
  int send_limit = 0;

  always @(posedge cfg_clk) begin
    int next_index;
    next_index = send_index + ((cfg_valid && cfg_ready) ? 1 : 0);
    send_index <= next_index;
    cfg_valid <= next_index < send_limit;
    cfg_data <= stream[next_index % MAX_WORDS];
  end

  // Check frame-write beats
  int beat_index = 0;
  int beat_limit = 0;
  logic         held_valid = 1'b0;
  logic [160:0] held_beat;
  logic [7:0]   ready_pattern = 8'hA5;

  always @(posedge core_clk) begin
    ready_pattern <= {ready_pattern[6:0], ready_pattern[7] ^ ready_pattern[5] ^ ready_pattern[4] ^ ready_pattern[3]};
    fw_ready <= ready_pattern[0] | ready_pattern[2];
    if (held_valid && !(fw_valid && {fw_last, fw_addr, fw_data} == held_beat)) begin
      fail("offered beat changed before it was taken");
    end
    held_valid <= fw_valid && !fw_ready;
    held_beat <= {fw_last, fw_addr, fw_data};
    if (fw_valid && fw_ready) begin
      if (beat_index >= beat_limit) begin
        fail("unexpected beat");
      end else if ({fw_addr, fw_data} != frames[beat_index] || fw_last != (beat_index % 4 == 3)) begin
        fail($sformatf("beat %0d is %h %h last %b, expected %h", beat_index, fw_addr, fw_data, fw_last, frames[beat_index]));
      end
      beat_index <= beat_index + 1;
    end
  end

  // Check held test outputs
  logic hold_check = 1'b0;

  always @(posedge core_clk) begin
    if (hold_check && (cfg_ready || fw_valid || zeroize_req || fuse_sense || fuse_shift)) begin
      fail($sformatf("output active under test hold: cfg_ready %b fw_valid %b zeroize_req %b fuse %b%b", cfg_ready, fw_valid, zeroize_req, fuse_sense, fuse_shift));
    end
    if (scan_out != 16'h0 && !(test_mode && scan_en)) begin
      fail("scan_out active outside shift");
    end
  end

  // Drive one AHB address phase
  task automatic ahb_address(input logic write, input logic [11:0] address);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // Write one register
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #1;
    ahb_address(1'b1, address);
    @(posedge hclk);
    #1;
    ahb_idle();
    hwdata = value;
    @(posedge hclk);
    #1;
  endtask

  // Read one register
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge hclk);
    #1;
    ahb_address(1'b0, address);
    @(posedge hclk);
    #1;
    ahb_idle();
    @(posedge hclk);
    #1;
    value = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("AHB response not OKAY");
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
    end else begin
      $display("top_smoke_tb: %s reads %h", name, value);
    end
  endtask

  // Release hresetn with a write and two reads in its first cycles
  task automatic release_hresetn_with_access(input logic [31:0] control_value);
    logic [31:0] status_value;
    logic [31:0] id_value;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_address(1'b1, CONTROL_ADDRESS);
    @(posedge hclk);
    #1;
    hwdata = control_value;
    ahb_address(1'b0, STATUS_ADDRESS);
    @(posedge hclk);
    #1;
    ahb_address(1'b0, ID_ADDRESS);
    status_value = hrdata;
    @(posedge hclk);
    #1;
    ahb_idle();
    id_value = hrdata;
    if (status_value !== 32'h0) begin
      fail($sformatf("STATUS after hresetn reads %h, expected 0", status_value));
    end
    if (id_value !== ID_VALUE) begin
      fail($sformatf("ID after hresetn reads %h", id_value));
    end else begin
      $display("top_smoke_tb: write and reads in the first cycles after hresetn done");
    end
  endtask

  // Wait with a limit
  task automatic wait_port_open(input int limit, input string phase);
    int cycles = 0;
    while (!cfg_ready && cycles < limit) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (!cfg_ready) begin
      fail($sformatf("cfg_ready never rose (%s)", phase));
    end else begin
      $display("top_smoke_tb: port open after %0d cfg_clk cycles (%s)", cycles, phase);
    end
  endtask

  task automatic wait_beats(input int limit);
    int cycles = 0;
    while (beat_index < beat_limit && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (beat_index < beat_limit) begin
      fail($sformatf("%0d of %0d beats received", beat_index, beat_limit));
    end else begin
      $display("top_smoke_tb: %0d beats received and checked", beat_index);
    end
  endtask

  // Load the case
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("top_smoke_tb: no +case given, using %s", case_path);
    end
    for (int index = 0; index < MAX_SEGMENTS; index++) begin
      segments[index] = 128'h0;
    end
    $readmemh({case_path, ".key.hex"}, key_words);
    $readmemh({case_path, ".stream.hex"}, stream);
    $readmemh({case_path, ".segments.hex"}, segments);
    $readmemh({case_path, ".frames.hex"}, frames);
    for (int index = 0; index < MAX_SEGMENTS; index++) begin
      if (segments[index][95:64] != 32'h0) begin
        segment_total = index + 1;
        word_total = segments[index][127:96] + segments[index][95:64];
        if (segments[index][31:0] == 32'd1) begin
          pass_total++;
          frame_total += segments[index][63:32];
        end
      end
    end
    beat_total = 4 * frame_total;
    $display("top_smoke_tb: case %s, %0d segments, %0d words, %0d passing, %0d beats", case_path, segment_total, word_total, pass_total, beat_total);
    if (segment_total == 0 || pass_total != segment_total) begin
      $display("top_smoke_tb: FAIL case must hold only passing segments");
      $finish;
    end
  end

  // Run the scenario
  initial begin
    logic [31:0] first_words;

    // Reset every domain
    #200;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_hresetn_with_access(CLEAR_COUNTS);

    // Load key and open port
    wait_port_open(2000, "after reset");
    if (fuse_reads != 1) begin
      fail($sformatf("%0d fuse reads before the port opened", fuse_reads));
    end
    repeat (20) @(posedge hclk);
    expect_register(STATUS_ADDRESS, STATUS_OPEN, 32'hFFFF_FFFF, "STATUS");

    // Send every segment
    $display("top_smoke_tb: sending %0d words", word_total);
    beat_limit = beat_total;
    send_limit = word_total;
    wait_beats(200000);
    repeat (30) @(posedge hclk);
    expect_register(VERIFIED_ADDRESS, pass_total, 32'hFFFF_FFFF, "VERIFIED_COUNT");
    expect_register(FRAME_ADDRESS, frame_total, 32'hFFFF_FFFF, "FRAME_COUNT");
    expect_register(SEGMENT_ADDRESS, segment_total, 32'hFFFF_FFFF, "SEGMENT_COUNT");
    expect_register(STATUS_ADDRESS, STATUS_OPEN, 32'hFFFF_FFFF, "STATUS");

    // Reset the AHB side alone and clear counts at once
    $display("top_smoke_tb: hresetn alone");
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    release_hresetn_with_access(CLEAR_COUNTS);
    repeat (30) @(posedge hclk);
    expect_register(VERIFIED_ADDRESS, 32'h0, 32'hFFFF_FFFF, "VERIFIED_COUNT");
    expect_register(FRAME_ADDRESS, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT");
    expect_register(SEGMENT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SEGMENT_COUNT");
    expect_register(STATUS_ADDRESS, STATUS_OPEN, 32'hFFFF_FFFF, "STATUS");

    // Raise scan_en alone
    $display("top_smoke_tb: scan_en without test_mode");
    @(posedge core_clk);
    #1;
    scan_en = 1'b1;
    repeat (20) @(posedge core_clk);
    #1;
    if (dut.scan_enable_core !== 1'b0 || dut.scan_enable_cfg !== 1'b0 || dut.scan_enable_hclk !== 1'b0) begin
      fail("internal scan enable active without test_mode");
    end
    if (dut.key == 256'h0 || !cfg_ready) begin
      fail("scan_en alone disturbed the key or the port");
    end

    // Enter test mode with scan_en already high
    $display("top_smoke_tb: scan entry");
    test_mode = 1'b1;
    #1;
    if (dut.scan_enable_core !== 1'b0) begin
      fail("core scan enable active before the secret clear");
    end
    if (dut.scan_enable_cfg !== 1'b1 || dut.scan_enable_hclk !== 1'b1) begin
      fail("cfg or hclk scan enable inactive in shift");
    end
    hold_check = 1'b1;
    @(posedge core_clk);
    #1;
    if (dut.key !== 256'h0 || dut.hash_subkey !== 128'h0) begin
      fail("key or H not cleared at the first edge in test mode");
    end
    if (dut.scan_enable_core !== 1'b1) begin
      fail("core scan enable inactive after the secret clear");
    end
    repeat (50) @(posedge core_clk);

    // Leave test mode and offer the first segment again under the lock
    $display("top_smoke_tb: scan exit, lock held");
    first_words = segments[0][95:64];
    for (int index = 0; index < first_words; index++) begin
      stream[word_total + index] = stream[index];
    end
    #1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    send_limit = word_total + first_words;
    repeat (500) @(posedge core_clk);
    if (send_index != word_total) begin
      fail("words accepted under the scan lock");
    end
    expect_register(STATUS_ADDRESS, STATUS_SCAN_LOCK, 32'h0000_0104, "STATUS");
    hold_check = 1'b0;

    // Clear the lock with both port resets
    $display("top_smoke_tb: core and cfg reset after scan");
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #140;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_port_open(2000, "after scan");
    if (fuse_reads != 2) begin
      fail($sformatf("%0d fuse reads after the second reset, expected 2", fuse_reads));
    end

    // Take the first segment again
    beat_index = 0;
    beat_limit = 4 * segments[0][63:32];
    wait_beats(50000);

    // Request a rollback through CONTROL
    $display("top_smoke_tb: CONTROL.ROLLBACK");
    ahb_write(CONTROL_ADDRESS, ROLLBACK_REQUEST);
    repeat (30) @(posedge hclk);
    if (!zeroize_req || cfg_ready) begin
      fail($sformatf("after CONTROL.ROLLBACK zeroize_req is %b and cfg_ready is %b", zeroize_req, cfg_ready));
    end
    expect_register(STATUS_ADDRESS, STATUS_SOFTWARE_ROLLBACK, 32'hFFFF_FFFF, "STATUS");

    if (errors == 0) begin
      $display("top_smoke_tb: PASS");
    end else begin
      $display("top_smoke_tb: FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a stuck run
  initial begin
    #5000000;
    $display("top_smoke_tb: FAIL time-out");
    $finish;
  end

endmodule
