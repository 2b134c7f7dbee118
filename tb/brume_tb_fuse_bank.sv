// Fuse bank model

`timescale 1ns/1ps

module brume_tb_fuse_bank (
  input  logic         clock,
  input  logic         sense,
  input  logic         shift,
  input  logic [255:0] key,
  output logic         data
);

  int sense_run = 0;
  int pointer = 0;
  bit loaded = 1'b0;
  logic [31:0] noise = 32'h2545_F491;

  // Sense and shift on the rising edge
  always @(posedge clock) begin
    if (sense) begin
      sense_run = sense_run + 1;
      loaded = 1'b0;
      if (sense_run >= 4) begin
        loaded = 1'b1;
        pointer = 255;
      end
    end else begin
      sense_run = 0;
      if (shift && loaded) begin
        pointer = pointer - 1;
        if (pointer < 0)
          loaded = 1'b0;
      end
    end
  end

  // Present the current bit, or noise while nothing is sensed
  always @(negedge clock) begin
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    data = loaded ? key[pointer] : noise[0];
  end

endmodule
