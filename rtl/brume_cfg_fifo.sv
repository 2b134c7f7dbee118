// Configuration word FIFO

module brume_cfg_fifo #(
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                write_clk,
  input  logic                write_rst_n,
  input  logic                write_enable,
  input  logic [31:0]         write_data,
  input  logic                write_clear,
  output logic [DEPTH_LOG2:0] write_backlog,

  input  logic                read_clk,
  input  logic                read_rst_n,
  input  logic                read_enable,
  output logic [31:0]         read_data,
  output logic                read_available,
  input  logic                read_clear,
  input  logic                release_word
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [31:0]         memory_q [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer_q;
  logic [DEPTH_LOG2:0] write_gray_q;
  logic [DEPTH_LOG2:0] write_gray_sync;
  logic [DEPTH_LOG2:0] write_pointer_sync;
  logic [DEPTH_LOG2:0] read_pointer_q;
  logic [DEPTH_LOG2:0] release_pointer_q;
  logic [DEPTH_LOG2:0] release_gray_q;
  logic [DEPTH_LOG2:0] release_gray_sync;
  logic [DEPTH_LOG2:0] release_pointer_sync;
  logic [DEPTH_LOG2:0] write_pointer_next;
  logic [DEPTH_LOG2:0] release_pointer_next;

  function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Store words
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory_q[write_pointer_q[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // Advance the write pointer
  // The pointer has no asynchronous reset: a reset of the write side alone
  // must not make it jump while the read side samples it. It is cleared on
  // write_clk once the read side has stopped using it.
  assign write_pointer_next = write_pointer_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write_enable) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Cross the write pointer
  brume_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_synchronizer (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray_q),
    .q    (write_gray_sync)
  );

  assign write_pointer_sync = gray_to_binary(write_gray_sync);

  // Read words
  assign read_available = write_pointer_sync != read_pointer_q;
  assign read_data      = memory_q[read_pointer_q[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
    end else if (read_clear) begin
      read_pointer_q <= '0;
    end else if (read_enable) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  // Advance the release pointer
  // No asynchronous reset, for the same reason as the write pointer.
  assign release_pointer_next = release_pointer_q + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      release_pointer_q <= '0;
      release_gray_q    <= '0;
    end else if (release_word) begin
      release_pointer_q <= release_pointer_next;
      release_gray_q    <= release_pointer_next ^ (release_pointer_next >> 1);
    end
  end

  // Cross the release pointer
  brume_sync #(.WIDTH(DEPTH_LOG2 + 1)) release_pointer_synchronizer (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (release_gray_q),
    .q    (release_gray_sync)
  );

  assign release_pointer_sync = gray_to_binary(release_gray_sync);
  assign write_backlog        = write_pointer_q - release_pointer_sync;

endmodule
