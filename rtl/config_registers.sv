// Configuration and count registers of the register ring, core side of its handshake.
module config_registers #(
  parameter int CHANNELS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      sweep_active,

  // COUNT PULSES
  input  logic [3:0]                sync_error,
  input  logic [3:0]                length_error,
  input  logic [3:0]                pmt_error,
  input  logic [3:0]                buffer_drop,
  input  logic [3:0]                stale_drop,

  // CHANNEL REGISTERS
  input  logic [CHANNELS-1:0][16:0] committed,
  output logic [CHANNELS-1:0][15:0] capacity,
  output logic [CHANNELS-1:0][15:0] tsid,
  output logic [CHANNELS-1:0][15:0] pat_interval,

  // RING HANDSHAKE
  input  logic                      access_request,       // ring domain
  input  logic                      access_write,
  input  logic [15:0]               access_address,
  input  logic [15:0]               access_write_data,
  output logic                      access_acknowledge,
  output logic [15:0]               access_read_data,
  output logic                      access_error
);

endmodule
