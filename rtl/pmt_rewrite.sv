// In-line rewrite of PMT sections on one lane's packet stream.
module pmt_rewrite
  import sdvmux_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // LANE STREAM
  input  logic         packet_valid,
  input  logic [31:0]  packet_data,
  input  logic         packet_first,
  input  logic         packet_last,
  input  packet_info_t packet_info,
  input  pmt_context_t packet_context,     // with the first word
  input  logic [31:0]  lookahead_data,     // word after packet_data, unless packet_last

  // BUFFER STREAM
  output logic         rewritten_valid,
  output logic [31:0]  rewritten_data,
  output logic         rewritten_first,
  output logic         rewritten_last,
  output packet_info_t rewritten_info
);

  assign rewritten_valid = 1'b0;
  assign rewritten_data = 32'd0;
  assign rewritten_first = 1'b0;
  assign rewritten_last = 1'b0;
  assign rewritten_info = '0;

endmodule
