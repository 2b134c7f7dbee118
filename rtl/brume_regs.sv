// AHB-Lite register slave

module brume_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  // Leave haddr[1:0], htrans[0] and the upper write data undecoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        rollback_write,
  output logic        clear_counts_write,
  input  logic [31:0] status_snapshot,
  input  logic [31:0] verified_snapshot,
  input  logic [31:0] frame_snapshot,
  input  logic [31:0] segment_snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h4252_4D43;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] VERIFIED_WORD = 10'h003;
  localparam logic [9:0] FRAME_WORD = 10'h004;
  localparam logic [9:0] SEGMENT_WORD = 10'h005;

  logic        transfer;
  logic [9:0]  word_address;
  logic [31:0] read_value;
  logic        control_write_q;
  logic [31:0] hrdata_q;

  // Decode address phase
  assign transfer = hsel & hready & htrans[1];
  assign word_address = haddr[11:2];

  // Select read value
  always_comb begin
    case (word_address)
      ID_WORD:       read_value = ID_VALUE;
      STATUS_WORD:   read_value = status_snapshot;
      VERIFIED_WORD: read_value = verified_snapshot;
      FRAME_WORD:    read_value = frame_snapshot;
      SEGMENT_WORD:  read_value = segment_snapshot;
      default:       read_value = 32'h0;
    endcase
  end

  // Register read data and write select
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      control_write_q <= 1'b0;
      hrdata_q <= 32'h0;
    end else begin
      control_write_q <= transfer & hwrite & (word_address == CONTROL_WORD);
      if (transfer & ~hwrite) begin
        hrdata_q <= read_value;
      end
    end
  end

  // Decode control write in data phase
  assign rollback_write = control_write_q & hwdata[0];
  assign clear_counts_write = control_write_q & hwdata[1];

  // Drive response
  assign hrdata = hrdata_q;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule
