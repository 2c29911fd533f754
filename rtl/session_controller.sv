// Session command decoder, table writer, channel flipper and mirror scheduler.
module session_controller
  import sdvmux_pkg::*;
#(
  parameter int CHANNELS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // SESSION PORT
  input  logic [63:0]                       session_command,
  input  logic                              session_command_valid,
  output logic                              session_command_ready,
  output logic [31:0]                       session_status,
  output logic                              session_status_valid,
  input  logic                              session_status_ready,

  // CONFIGURATION
  input  logic [CHANNELS-1:0][15:0]         capacity,
  output logic [CHANNELS-1:0][16:0]         committed,
  output logic                              sweep_active,

  // PID MAP ROW WRITE
  output logic                              row_write_valid,
  output logic                              row_write_version,
  output logic [7:0]                        row_write_session,
  output logic [255:0]                      row_write_data,
  input  logic                              row_write_ready,

  // PID MAP ROW READ
  output logic                              row_read_valid,
  output logic                              row_read_version,
  output logic [7:0]                        row_read_session,
  input  logic                              row_read_ready,
  input  logic                              row_read_data_valid,
  input  logic [255:0]                      row_read_data,

  // STATE WORD WRITE AND READ
  output logic                              state_write_valid,
  output logic [7:0]                        state_write_session,
  output logic [63:0]                       state_write_data,
  input  logic                              state_write_ready,
  output logic                              state_read_valid,
  output logic [7:0]                        state_read_session,
  input  logic                              state_read_ready,
  input  logic                              state_read_data_valid,
  input  logic [63:0]                       state_read_data,

  // COUNTER WORD WRITE
  output logic                              counter_write_valid,
  output logic [7:0]                        counter_write_session,
  output logic [31:0]                       counter_write_data,
  input  logic                              counter_write_ready,

  // SESSION CHANNEL
  output logic                              set_channel_valid,
  output logic [7:0]                        set_channel_session,
  output logic [5:0]                        set_channel_value,
  output logic [7:0]                        channel_query_session,
  input  logic [5:0]                        channel_query_value,

  // FLIP AND MIRROR CONDITIONS
  output logic                              flip_valid,
  output logic [5:0]                        flip_channel,
  output logic                              flip_version,
  output logic [7:0]                        flip_session,
  input  logic [CHANNELS-1:0]               live_version,
  input  logic [CHANNELS-1:0]               old_version_idle,
  input  logic [3:0]                        pat_sent_valid,
  input  logic [3:0][5:0]                   pat_sent_channel,

  // PROGRAM LIST WRITE
  output logic                              program_write_valid,
  output logic [$clog2(CHANNELS)+3:0]       program_write_address, // {version, channel, word}
  output logic [63:0]                       program_write_data,
  output logic [63:0]                       program_write_mask,
  input  logic                              program_write_ready
);

endmodule
