// Egress lane: packet order, PAT insertion, stale drop and the AXI4-Stream master.
module egress_lane #(
  parameter int LANE = 0,
  parameter int CHANNELS = 32
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // AXI4-STREAM MASTER
  output logic [31:0]                           egress_tdata,
  output logic [$clog2(CHANNELS/4)-1:0]         egress_tdest,
  output logic                                  egress_tlast,
  output logic                                  egress_tvalid,
  input  logic                                  egress_tready,

  // BUFFER QUEUES, BY INGRESS LANE
  input  logic [3:0]                            queue_valid,
  input  sdvmux_pkg::queue_entry_t [3:0]        queue_head,
  output logic [3:0]                            queue_pop,
  output logic [3:0]                            slot_release_valid,
  output logic [3:0]                            slot_release_slot,

  // CROSSBAR READ
  output logic                                  read_request_valid,
  output logic [1:0]                            read_request_buffer,
  output logic [3:0]                            read_request_slot,
  output logic [5:0]                            read_request_word,
  output logic [8:0]                            read_request_address,
  input  logic                                  read_grant,
  input  logic [31:0]                           read_data,

  // PROGRAM LIST READ
  output logic                                  program_read_valid,
  output logic [8:0]                            program_read_address,
  input  logic                                  program_read_ready,
  input  logic                                  program_read_data_valid,
  input  logic [63:0]                           program_read_data,

  // FLIP NOTICE AND PAT SENT
  input  logic                                  flip_valid,
  input  logic [5:0]                            flip_channel,
  input  logic                                  flip_version,
  input  logic [7:0]                            flip_session,
  output logic                                  pat_sent_valid,
  output logic [5:0]                            pat_sent_channel,

  // RELEASE AND STALE COUNT
  output logic                                  release_valid,
  output logic [5:0]                            release_channel,
  output logic                                  release_version,
  output logic                                  stale_drop,

  // CONFIGURATION
  input  logic [CHANNELS-1:0][15:0]             pat_interval,
  input  logic [CHANNELS-1:0][15:0]             tsid
);

endmodule
