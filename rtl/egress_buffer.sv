// Packet slot manager of one ingress lane's two-port buffer.
module egress_buffer #(
  parameter int LANE = 0,
  parameter int CHANNELS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_hold,

  // PACKET STREAM
  input  logic                              packet_valid,
  input  logic [31:0]                       packet_data,
  input  logic                              packet_first,
  input  logic                              packet_last,
  input  sdvmux_pkg::packet_info_t          packet_info,

  // DROP RELEASE AND COUNT
  output logic                              release_valid,
  output logic [5:0]                        release_channel,
  output logic                              release_version,
  output logic                              buffer_drop,

  // PMT ACCEPT
  output logic                              pmt_accept_valid,
  output logic [7:0]                        pmt_accept_session,
  output logic [4:0]                        pmt_accept_input_version,
  output logic [4:0]                        pmt_accept_output_version,

  // EGRESS QUEUES, BY EGRESS LANE
  output logic [3:0]                        queue_valid,
  output sdvmux_pkg::queue_entry_t [3:0]    queue_head,
  input  logic [3:0]                        queue_pop,
  input  logic [3:0]                        slot_release_valid,
  input  logic [3:0][3:0]                   slot_release_slot,

  // WRITE PROGRESS
  output logic                              write_active,
  output logic [3:0]                        write_slot,
  output logic [5:0]                        write_count,

  // READ PORT
  input  logic                              read_enable,
  input  logic [8:0]                        read_address,
  output logic [31:0]                       read_data
);

endmodule
