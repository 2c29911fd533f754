// Register ring node: frame forwarding and the ring side of the register handshake.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // REGISTER HANDSHAKE
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_write_data,
  input  logic        access_acknowledge,   // core domain
  input  logic [15:0] access_read_data,     // core domain, held while acknowledge is high
  input  logic        access_error          // core domain, held while acknowledge is high
);

endmodule
