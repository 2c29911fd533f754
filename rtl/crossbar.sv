// Four-by-four read crossbar between the egress buffers and the egress lanes.
module crossbar (
  input  logic                   clk,
  input  logic                   rst_n,

  // LANE REQUESTS, BY EGRESS LANE
  input  logic [3:0]             request_valid,
  input  logic [3:0][1:0]        request_buffer,
  input  logic [3:0][3:0]        request_slot,
  input  logic [3:0][5:0]        request_word,
  input  logic [3:0][8:0]        request_address,
  output logic [3:0]             request_grant,
  output logic [3:0][31:0]       response_data,

  // BUFFER PORTS, BY INGRESS LANE
  input  logic [3:0]             write_active,
  input  logic [3:0][3:0]        write_slot,
  input  logic [3:0][5:0]        write_count,
  output logic [3:0]             read_enable,
  output logic [3:0][8:0]        read_address,
  input  logic [3:0][31:0]       read_data
);

endmodule
