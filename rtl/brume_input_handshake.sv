// Port reset handshake

module brume_input_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_stop,
  input  logic peer_clear,
  input  logic hold,
  output logic stop,
  output logic clear,
  output logic run,
  output logic clear_pointers
);

  localparam logic [1:0] FLUSH_CYCLES = 2'd3;

  logic       stop_q;
  logic       clear_q;
  logic       peer_stop_q;
  logic       peer_clear_q;
  logic [1:0] flush_q;
  logic       peer_stable;

  // Qualify the peer state
  // Entering reset changes both peer bits at once, so a decision taken in
  // the wait state needs the same value on two samples.
  assign peer_stable = (peer_stop == peer_stop_q) && (peer_clear == peer_clear_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_stop_q  <= 1'b1;
      peer_clear_q <= 1'b0;
    end else begin
      peer_stop_q  <= peer_stop;
      peer_clear_q <= peer_clear;
    end
  end

  // Step through stop, cleared, wait and run
  assign clear_pointers = stop_q && !clear_q && peer_stop && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q  <= 1'b1;
      clear_q <= 1'b0;
      flush_q <= '0;
    end else begin
      case ({stop_q, clear_q})
        2'b00: begin
          if (peer_stop) begin
            stop_q <= 1'b1;
          end
        end
        2'b10: begin
          flush_q <= '0;
          if (clear_pointers) begin
            clear_q <= 1'b1;
          end
        end
        2'b11: begin
          if (!peer_clear) begin
            flush_q <= '0;
          end else if (flush_q == FLUSH_CYCLES) begin
            stop_q <= 1'b0;
          end else begin
            flush_q <= flush_q + 1'b1;
          end
        end
        default: begin
          if (peer_stable && !peer_stop) begin
            clear_q <= 1'b0;
          end else if (peer_stable && !peer_clear) begin
            stop_q  <= 1'b1;
            clear_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign stop  = stop_q;
  assign clear = clear_q;
  assign run   = !stop_q && !clear_q;

endmodule
