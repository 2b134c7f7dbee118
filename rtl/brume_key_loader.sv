// Fuse key loader

module brume_key_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_lock,
  input  logic         secret_clear,

  output logic         fuse_sense,
  output logic         fuse_shift,
  input  logic         fuse_data,

  output logic [255:0] key,
  output logic         key_valid
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_SENSE = 2'd1;
  localparam logic [1:0] STATE_SHIFT = 2'd2;
  localparam logic [1:0] STATE_DONE  = 2'd3;

  logic [1:0]   state_q;
  logic [7:0]   count_q;
  logic [255:0] key_q;
  logic         key_valid_q;
  logic         blocked;

  assign blocked = test_mode || scan_lock;

  // Sequence sense and shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      count_q <= '0;
    end else if (!blocked) begin
      case (state_q)
        STATE_IDLE: begin
          state_q <= STATE_SENSE;
          count_q <= 8'd3;
        end
        STATE_SENSE: begin
          if (count_q == 8'd0) begin
            state_q <= STATE_SHIFT;
            count_q <= 8'd255;
          end else begin
            count_q <= count_q - 1'b1;
          end
        end
        STATE_SHIFT: begin
          if (count_q == 8'd0) begin
            state_q <= STATE_DONE;
          end else begin
            count_q <= count_q - 1'b1;
          end
        end
        default: begin
          state_q <= STATE_DONE;
        end
      endcase
    end
  end

  // Shift in the key, most significant bit first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_q       <= '0;
      key_valid_q <= 1'b0;
    end else if (secret_clear) begin
      key_q       <= '0;
      key_valid_q <= 1'b0;
    end else if (!blocked) begin
      if (state_q == STATE_SHIFT) begin
        key_q <= {key_q[254:0], fuse_data};
      end
      key_valid_q <= state_q == STATE_DONE || (state_q == STATE_SHIFT && count_q == 8'd0);
    end
  end

  // Hold the fuse controls in test
  assign fuse_sense = state_q == STATE_SENSE && !blocked;
  assign fuse_shift = state_q == STATE_SHIFT && !blocked;
  assign key        = key_q;
  assign key_valid  = key_valid_q && !blocked;

endmodule
