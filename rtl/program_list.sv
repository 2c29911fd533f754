// Program lists of every channel in both versions, one write port and four read ports.
module program_list #(
  parameter int CHANNELS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_hold,

  // CONTROLLER WRITE PORT
  input  logic                   program_write_valid,
  input  logic [8:0]             program_write_address,
  input  logic [63:0]            program_write_data,
  input  logic [63:0]            program_write_mask,
  output logic                   program_write_ready,

  // EGRESS LANE READ PORTS
  input  logic [3:0]             program_read_valid,
  input  logic [3:0][8:0]        program_read_address,
  output logic [3:0]             program_read_ready,
  output logic [3:0]             program_read_data_valid,
  output logic [63:0]            program_read_data
);

endmodule
