// Shared session lookup pipeline with the PID-map, state and counter tables.
module session_lookup
  import sdvmux_pkg::*;
#(
  parameter int CHANNELS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  test_hold,

  // LANE REQUESTS
  input  logic [3:0]            request_valid,
  input  logic [3:0][7:0]       request_session,
  input  logic [3:0][12:0]      request_pid,
  input  logic [3:0]            request_payload,
  output logic [3:0]            request_grant,

  // LANE RESULTS
  output logic [3:0]            result_valid,
  output lookup_result_t        result,

  // SESSION CHANNEL
  input  logic                  set_channel_valid,
  input  logic [7:0]            set_channel_session,
  input  logic [5:0]            set_channel_value,
  input  logic [7:0]            channel_query_session,
  output logic [5:0]            channel_query_value,

  // FLIP AND VERSION STATUS
  input  logic                  flip_valid,
  input  logic [5:0]            flip_channel,
  output logic [CHANNELS-1:0]   live_version,
  output logic [CHANNELS-1:0]   old_version_idle,

  // PID-MAP ROW PORTS
  input  logic                  row_write_valid,
  input  logic                  row_write_version,
  input  logic [7:0]            row_write_session,
  input  logic [255:0]          row_write_data,
  output logic                  row_write_ready,
  input  logic                  row_read_valid,
  input  logic                  row_read_version,
  input  logic [7:0]            row_read_session,
  output logic                  row_read_ready,
  output logic                  row_read_data_valid,
  output logic [255:0]          row_read_data,

  // STATE PORTS
  input  logic                  state_write_valid,
  input  logic [7:0]            state_write_session,
  input  logic [63:0]           state_write_data,
  output logic                  state_write_ready,
  input  logic                  state_read_valid,
  input  logic [7:0]            state_read_session,
  output logic                  state_read_ready,
  output logic                  state_read_data_valid,
  output logic [63:0]           state_read_data,

  // COUNTER PORT
  input  logic                  counter_write_valid,
  input  logic [7:0]            counter_write_session,
  input  logic [31:0]           counter_write_data,
  output logic                  counter_write_ready,

  // RELEASES
  input  logic [7:0]            release_valid,
  input  logic [7:0][5:0]       release_channel,
  input  logic [7:0]            release_version,

  // PMT ACCEPTS
  input  logic [3:0]            pmt_accept_valid,
  input  logic [3:0][7:0]       pmt_accept_session,
  input  logic [3:0][4:0]       pmt_accept_input_version,
  input  logic [3:0][4:0]       pmt_accept_output_version
);

  assign request_grant = '0;
  assign result_valid = '0;
  assign result = '0;
  assign channel_query_value = '0;
  assign live_version = '0;
  assign old_version_idle = '0;
  assign row_write_ready = 1'b0;
  assign row_read_ready = 1'b0;
  assign row_read_data_valid = 1'b0;
  assign row_read_data = '0;
  assign state_write_ready = 1'b0;
  assign state_read_ready = 1'b0;
  assign state_read_data_valid = 1'b0;
  assign state_read_data = '0;
  assign counter_write_ready = 1'b0;

endmodule
