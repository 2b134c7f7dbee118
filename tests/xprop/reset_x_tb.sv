// Four-state reset check
`timescale 1ns/1ps

module reset_x_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic hresetn;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = 32'h0;
  logic fuse_data = 1'b0;
  logic fw_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = 32'h0;
  logic hready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;

  wire cfg_ready;
  wire fuse_sense;
  wire fuse_shift;
  wire fw_valid;
  wire [31:0] fw_addr;
  wire [127:0] fw_data;
  wire fw_last;
  wire zeroize_req;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [15:0] scan_out;

  integer cycle = 0;
  integer errors = 0;
  integer skip_reset = 0;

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

  // Run the three clocks apart
  always #4.1665 core_clk = ~core_clk;
  always #8.333 cfg_clk = ~cfg_clk;
  always #5.0 hclk = ~hclk;

  // Check every control output once the resets have acted
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > 40) begin
      if (^{cfg_ready, fuse_sense, fuse_shift, fw_valid, fw_last, zeroize_req, hreadyout, hresp, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("reset_x: ERROR cycle %0d: cfg_ready %b fuse_sense %b fuse_shift %b fw_valid %b fw_last %b zeroize_req %b hreadyout %b hresp %b scan_out %h",
                   cycle, cfg_ready, fuse_sense, fuse_shift, fw_valid, fw_last, zeroize_req, hreadyout, hresp, scan_out);
      end
    end
  end

  // Hold every reset for its minimum length, then run through the key load
  initial begin
    if ($value$plusargs("skip_reset=%d", skip_reset) && skip_reset != 0) begin
      $display("reset_x: resets left released, so the check must fail");
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      hresetn = 1'b1;
    end
    // Assert the resets with an edge, since flops start unknown
    #1;
    if (skip_reset == 0) begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      hresetn = 1'b0;
    end
    $display("reset_x: resets asserted");
    #200;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    $display("reset_x: resets released");
    #4000;
    $display("reset_x: %0d core cycles checked, %0d with an unknown control output", cycle - 40, errors);
    if (errors == 0 && cycle > 400)
      $display("reset_x: 1 passed, 0 failed");
    else
      $display("reset_x: 0 passed, 1 failed");
    $finish;
  end

endmodule
