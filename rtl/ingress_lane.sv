// Ingress lane: port register, header check, lookup handshake and header rewrite.
module ingress_lane
  import sdvmux_pkg::*;
#(
  parameter int LANE = 0,
  parameter int CHANNELS = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           enable,              // low during the table sweep

  // INGRESS PORT
  input  logic [31:0]    ingress_tdata,
  input  logic [7:0]     ingress_tuser,
  input  logic           ingress_tlast,
  input  logic           ingress_tvalid,
  output logic           ingress_tready,

  // LOOKUP REQUEST
  output logic           request_valid,
  output logic [7:0]     request_session,
  output logic [12:0]    request_pid,
  output logic           request_payload,
  input  logic           request_grant,

  // LOOKUP RESULT
  input  logic           result_valid,
  input  lookup_result_t result,

  // PACKET STREAM
  output logic           packet_valid,
  output logic [31:0]    packet_data,
  output logic           packet_first,
  output logic           packet_last,
  output packet_info_t   packet_info,
  output pmt_context_t   packet_context,      // with the first word
  output logic [31:0]    lookahead_data,      // word after packet_data, unless packet_last

  // COUNT PULSES
  output logic           sync_error,
  output logic           length_error,
  output logic           pmt_error
);

  assign ingress_tready = 1'b0;
  assign request_valid = 1'b0;
  assign request_session = 8'd0;
  assign request_pid = 13'd0;
  assign request_payload = 1'b0;
  assign packet_valid = 1'b0;
  assign packet_data = 32'd0;
  assign packet_first = 1'b0;
  assign packet_last = 1'b0;
  assign packet_info = '0;
  assign packet_context = '0;
  assign lookahead_data = 32'd0;
  assign sync_error = 1'b0;
  assign length_error = 1'b0;
  assign pmt_error = 1'b0;

endmodule
