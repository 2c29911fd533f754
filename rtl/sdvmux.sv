// Switched digital video session multiplexer, four ingress and four egress lanes.
// The channel count is the build's: each build's design JSON sets SDVMUX_CHANNELS for synthesis,
// the equivalence reference and the bench, and the RTL has no count of its own to fall back on.
module sdvmux #(
  parameter int CHANNELS = `SDVMUX_CHANNELS
) (
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,
  // INGRESS LANE 0
  input  logic [31:0] ingress0_tdata,
  input  logic [7:0]  ingress0_tuser,
  input  logic        ingress0_tlast,
  input  logic        ingress0_tvalid,
  output logic        ingress0_tready,
  // INGRESS LANE 1
  input  logic [31:0] ingress1_tdata,
  input  logic [7:0]  ingress1_tuser,
  input  logic        ingress1_tlast,
  input  logic        ingress1_tvalid,
  output logic        ingress1_tready,
  // INGRESS LANE 2
  input  logic [31:0] ingress2_tdata,
  input  logic [7:0]  ingress2_tuser,
  input  logic        ingress2_tlast,
  input  logic        ingress2_tvalid,
  output logic        ingress2_tready,
  // INGRESS LANE 3
  input  logic [31:0] ingress3_tdata,
  input  logic [7:0]  ingress3_tuser,
  input  logic        ingress3_tlast,
  input  logic        ingress3_tvalid,
  output logic        ingress3_tready,
  // EGRESS LANE 0
  output logic [31:0] egress0_tdata,
  output logic [$clog2(CHANNELS/4)-1:0] egress0_tdest,
  output logic        egress0_tlast,
  output logic        egress0_tvalid,
  input  logic        egress0_tready,
  // EGRESS LANE 1
  output logic [31:0] egress1_tdata,
  output logic [$clog2(CHANNELS/4)-1:0] egress1_tdest,
  output logic        egress1_tlast,
  output logic        egress1_tvalid,
  input  logic        egress1_tready,
  // EGRESS LANE 2
  output logic [31:0] egress2_tdata,
  output logic [$clog2(CHANNELS/4)-1:0] egress2_tdest,
  output logic        egress2_tlast,
  output logic        egress2_tvalid,
  input  logic        egress2_tready,
  // EGRESS LANE 3
  output logic [31:0] egress3_tdata,
  output logic [$clog2(CHANNELS/4)-1:0] egress3_tdest,
  output logic        egress3_tlast,
  output logic        egress3_tvalid,
  input  logic        egress3_tready,
  // SESSION PORT
  input  logic [63:0] session_command,
  input  logic        session_command_valid,
  output logic        session_command_ready,
  output logic [31:0] session_status,
  output logic        session_status_valid,
  input  logic        session_status_ready,
  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  // TEST
  input  logic        scan_clk0,
  input  logic        scan_clk1,
  input  logic        scan_clk2,
  input  logic        scan_clk3,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,              // reaches the flops once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  import sdvmux_pkg::*;

  localparam int LANE_CHANNELS = CHANNELS / 4;
  localparam int DEST_BITS = $clog2(LANE_CHANNELS);

  // STAGGER GROUPS
  // Lane g's units run on group g's clock, except where a unit is moved to even out the groups'
  // flop counts for the scan stagger. The assignment follows the channel count, since the
  // configuration registers (group 2), the controller (group 0), the lookup (group 1) and each
  // egress lane grow with it. At 24 channels (first synthesis) group 2 holds lane 0's rewrite and
  // group 3 lane 2's parse state. From 32 channels group 2's configuration registers have grown by
  // 384 flops, so lane 0's rewrite (447) moves to group 3 and lane 2's parse state (212) back to
  // its own lane's group 2 (doc/plan.rst, "Stagger groups at 32 channels").
  localparam bit WIDE_GROUPS = CHANNELS > 24;
  localparam int LOOKUP_GROUP = 1;
  localparam int CHANNEL_ARRAY_GROUP = 3;
  localparam int CONTROLLER_GROUP = 0;
  localparam int PROGRAM_LIST_GROUP = 0;
  localparam int CROSSBAR_GROUP = 0;
  localparam int CONFIG_GROUP = 2;
  localparam int REWRITE_GROUP [4] = '{WIDE_GROUPS ? 3 : 2, 1, 2, 3};
  localparam int SECTION_PARSE_GROUP [4] = '{0, 1, WIDE_GROUPS ? 2 : 3, 3};

  // CLOCK MUXES
  // One mux per stagger group, so each group's tree starts from its own root at the die centre.
  logic [3:0] group_clock;
  logic       ring_domain_clock;

  clock_mux u_core_clock_mux_0 (
    .functional_clock (core_clk),
    .test_clock       (scan_clk0),
    .test_mode        (test_mode),
    .clock            (group_clock[0])
  );

  clock_mux u_core_clock_mux_1 (
    .functional_clock (core_clk),
    .test_clock       (scan_clk1),
    .test_mode        (test_mode),
    .clock            (group_clock[1])
  );

  clock_mux u_core_clock_mux_2 (
    .functional_clock (core_clk),
    .test_clock       (scan_clk2),
    .test_mode        (test_mode),
    .clock            (group_clock[2])
  );

  clock_mux u_core_clock_mux_3 (
    .functional_clock (core_clk),
    .test_clock       (scan_clk3),
    .test_mode        (test_mode),
    .clock            (group_clock[3])
  );

  clock_mux u_ring_clock_mux (
    .functional_clock (ring_clk),
    .test_clock       (scan_clk3),
    .test_mode        (test_mode),
    .clock            (ring_domain_clock)
  );

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (group_clock[0]),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_domain_clock),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_reset_n)
  );

  // PORT BUNDLES
  logic [3:0][31:0]          ingress_tdata;
  logic [3:0][7:0]           ingress_tuser;
  logic [3:0]                ingress_tlast;
  logic [3:0]                ingress_tvalid;
  logic [3:0]                ingress_tready;
  logic [3:0][31:0]          egress_tdata;
  logic [3:0][DEST_BITS-1:0] egress_tdest;
  logic [3:0]                egress_tlast;
  logic [3:0]                egress_tvalid;
  logic [3:0]                egress_tready;

  assign ingress_tdata = {ingress3_tdata, ingress2_tdata, ingress1_tdata, ingress0_tdata};
  assign ingress_tuser = {ingress3_tuser, ingress2_tuser, ingress1_tuser, ingress0_tuser};
  assign ingress_tlast = {ingress3_tlast, ingress2_tlast, ingress1_tlast, ingress0_tlast};
  assign ingress_tvalid = {ingress3_tvalid, ingress2_tvalid, ingress1_tvalid, ingress0_tvalid};
  assign {ingress3_tready, ingress2_tready, ingress1_tready, ingress0_tready} = ingress_tready;
  assign {egress3_tdata, egress2_tdata, egress1_tdata, egress0_tdata} = egress_tdata;
  assign {egress3_tdest, egress2_tdest, egress1_tdest, egress0_tdest} = egress_tdest;
  assign {egress3_tlast, egress2_tlast, egress1_tlast, egress0_tlast} = egress_tlast;
  assign {egress3_tvalid, egress2_tvalid, egress1_tvalid, egress0_tvalid} = egress_tvalid;
  assign egress_tready = {egress3_tready, egress2_tready, egress1_tready, egress0_tready};

  // Scan chains are stitched in the layout, so the outputs are tied low here
  assign scan_out = 12'd0;

  // LOOKUP NETS
  logic [3:0]       request_valid;
  logic [3:0]       request_prior;
  logic [3:0][7:0]  request_session;
  logic [3:0][12:0] request_pid;
  logic [3:0]       request_payload;
  logic [3:0]       request_grant;
  logic [3:0]       result_valid;
  lookup_result_t   result;

  // CONTROLLER NETS
  logic                        sweep_active;
  logic                        row_write_valid;
  logic                        row_write_version;
  logic [7:0]                  row_write_session;
  logic [255:0]                row_write_data;
  logic                        row_write_ready;
  logic                        row_read_valid;
  logic                        row_read_version;
  logic [7:0]                  row_read_session;
  logic                        row_read_ready;
  logic                        row_read_data_valid;
  logic [255:0]                row_read_data;
  logic                        state_write_valid;
  logic [7:0]                  state_write_session;
  logic [63:0]                 state_write_data;
  logic                        state_write_ready;
  logic                        state_read_valid;
  logic [7:0]                  state_read_session;
  logic                        state_read_ready;
  logic                        state_read_data_valid;
  logic [63:0]                 state_read_data;
  logic                        counter_write_valid;
  logic [7:0]                  counter_write_session;
  logic [31:0]                 counter_write_data;
  logic                        counter_write_ready;
  logic                        set_channel_valid;
  logic [7:0]                  set_channel_session;
  logic [5:0]                  set_channel_value;
  logic [7:0]                  channel_query_session;
  logic [5:0]                  channel_query_value;
  logic                        flip_valid;
  logic [5:0]                  flip_channel;
  logic                        flip_version;
  logic [7:0]                  flip_session;
  logic [CHANNELS-1:0]         live_version;
  logic [CHANNELS-1:0]         old_version_idle;
  logic [3:0]                  pat_sent_valid;
  logic [3:0][5:0]             pat_sent_channel;
  logic                        program_write_valid;
  logic [8:0]                  program_write_address;
  logic [63:0]                 program_write_data;
  logic [63:0]                 program_write_mask;
  logic                        program_write_ready;
  logic                        section_free_valid;
  logic [7:0]                  section_free_session;

  // CONFIGURATION NETS
  logic [CHANNELS-1:0][15:0] capacity;
  logic [CHANNELS-1:0][16:0] committed;
  logic [CHANNELS-1:0][15:0] tsid;
  logic [CHANNELS-1:0][15:0] pat_interval;
  logic [3:0]                sync_error;
  logic [3:0]                length_error;
  logic [3:0]                pmt_error;
  logic [3:0]                buffer_drop;
  logic [3:0]                stale_drop;
  logic                      access_request;
  logic                      access_write;
  logic [15:0]               access_address;
  logic [15:0]               access_write_data;
  logic                      access_acknowledge;
  logic [15:0]               access_read_data;
  logic                      access_error;

  // RELEASES AND PMT ACCEPTS
  // Sources 0 to 3 are the buffers' drops, 4 to 7 the egress lanes' sends and stale drops.
  logic [7:0]       release_valid;
  logic [7:0][5:0]  release_channel;
  logic [7:0]       release_version;
  logic [3:0]       pmt_accept_valid;
  logic [3:0][7:0]  pmt_accept_session;
  logic [3:0][4:0]  pmt_accept_input_version;
  logic [3:0][4:0]  pmt_accept_output_version;

  // BUFFER AND EGRESS NETS
  // Queue and release nets are indexed [buffer][egress lane].
  logic [3:0][3:0]           queue_valid;
  queue_entry_t [3:0][3:0]   queue_head;
  logic [3:0][3:0]           queue_pop;
  logic [3:0][3:0]           slot_release_valid;
  logic [3:0][3:0][3:0]      slot_release_slot;
  logic [3:0][3:0]           egress_queue_valid;
  queue_entry_t [3:0][3:0]   egress_queue_head;
  logic [3:0][3:0]           egress_queue_pop;
  logic [3:0][3:0]           egress_slot_release_valid;
  logic [3:0][3:0]           egress_slot_release_slot;
  logic [3:0]                write_active;
  logic [3:0][3:0]           write_slot;
  logic [3:0][5:0]           write_count;
  logic [3:0]                buffer_read_enable;
  logic [3:0][8:0]           buffer_read_address;
  logic [3:0][31:0]          buffer_read_data;
  logic [3:0]                read_request_valid;
  logic [3:0][1:0]           read_request_buffer;
  logic [3:0][3:0]           read_request_slot;
  logic [3:0][5:0]           read_request_word;
  logic [3:0][8:0]           read_request_address;
  logic [3:0]                read_grant;
  logic [3:0][31:0]          read_response_data;
  logic [3:0]                program_read_valid;
  logic [3:0][8:0]           program_read_address;
  logic [3:0]                program_read_ready;
  logic [3:0]                program_read_data_valid;
  logic [63:0]               program_read_data;

  // LANES
  // Lane g and everything that serves it run on the clock of stagger group g.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         packet_valid;
    logic [31:0]  packet_data;
    logic         packet_first;
    logic         packet_last;
    packet_info_t packet_info;
    pmt_context_t packet_context;
    logic [31:0]  lookahead_data;
    logic         packet_length_error;
    logic         rewritten_valid;
    logic [31:0]  rewritten_data;
    logic         rewritten_first;
    logic         rewritten_last;
    packet_info_t rewritten_info;
    logic         rewritten_cancel;

    // section context nets
    logic [7:0]                  match_session;
    logic [SECTION_CONTEXTS-1:0] context_valid;
    logic [SECTION_CONTEXTS-1:0] context_serial;
    logic [SECTION_CONTEXTS-1:0] match_hit;
    logic [3:0]                  match_continuity;
    logic [9:0]                  match_end;
    logic [4:0]                  match_input_version;
    logic [4:0]                  match_output_version;
    logic                        close_valid;
    logic [1:0]                  close_index;
    logic                        open_valid;
    logic                        open_new;
    logic [1:0]                  open_index;
    logic [7:0]                  open_session;
    logic [3:0]                  open_continuity;
    logic [9:0]                  open_end;
    logic [4:0]                  open_input_version;
    logic [4:0]                  open_output_version;
    logic [1:0]                  parse_index;
    section_parse_t              parse_state;
    logic                        writeback_valid;
    logic [1:0]                  writeback_index;
    logic                        writeback_serial;
    logic                        writeback_close;
    logic [7:0]                  writeback_session;
    section_parse_t              writeback_state;
    logic                        section_drop_valid;
    logic [1:0]                  section_drop_index;
    logic                        section_drop_serial;

    ingress_lane #(
      .LANE     (lane),
      .CHANNELS (CHANNELS)
    ) u_ingress_lane (
      .clk                  (group_clock[lane]),
      .rst_n                (core_reset_n),
      .test_enable          (scan_en),
      .enable               (~sweep_active),
      .ingress_tdata        (ingress_tdata[lane]),
      .ingress_tuser        (ingress_tuser[lane]),
      .ingress_tlast        (ingress_tlast[lane]),
      .ingress_tvalid       (ingress_tvalid[lane]),
      .ingress_tready       (ingress_tready[lane]),
      .request_valid        (request_valid[lane]),
      .request_prior        (request_prior[lane]),
      .request_session      (request_session[lane]),
      .request_pid          (request_pid[lane]),
      .request_payload      (request_payload[lane]),
      .request_grant        (request_grant[lane]),
      .result_valid         (result_valid[lane]),
      .result               (result),
      .packet_valid         (packet_valid),
      .packet_data          (packet_data),
      .packet_first         (packet_first),
      .packet_last          (packet_last),
      .packet_info          (packet_info),
      .packet_context       (packet_context),
      .lookahead_data       (lookahead_data),
      .packet_length_error  (packet_length_error),
      .match_session        (match_session),
      .context_valid        (context_valid),
      .context_serial       (context_serial),
      .match_hit            (match_hit),
      .match_continuity     (match_continuity),
      .match_end            (match_end),
      .match_input_version  (match_input_version),
      .match_output_version (match_output_version),
      .close_valid          (close_valid),
      .close_index          (close_index),
      .open_valid           (open_valid),
      .open_new             (open_new),
      .open_index           (open_index),
      .open_session         (open_session),
      .open_continuity      (open_continuity),
      .open_end             (open_end),
      .open_input_version   (open_input_version),
      .open_output_version  (open_output_version),
      .sync_error           (sync_error[lane]),
      .length_error         (length_error[lane]),
      .pmt_error            (pmt_error[lane])
    );

    pmt_rewrite u_pmt_rewrite (
      .clk                 (group_clock[REWRITE_GROUP[lane]]),
      .rst_n               (core_reset_n),
      .test_enable         (scan_en),
      .packet_valid        (packet_valid),
      .packet_data         (packet_data),
      .packet_first        (packet_first),
      .packet_last         (packet_last),
      .packet_info         (packet_info),
      .packet_context      (packet_context),
      .lookahead_data      (lookahead_data),
      .packet_length_error (packet_length_error),
      .parse_index         (parse_index),
      .parse_state         (parse_state),
      .writeback_valid     (writeback_valid),
      .writeback_index     (writeback_index),
      .writeback_serial    (writeback_serial),
      .writeback_close     (writeback_close),
      .writeback_session   (writeback_session),
      .writeback_state     (writeback_state),
      .rewritten_valid     (rewritten_valid),
      .rewritten_data      (rewritten_data),
      .rewritten_first     (rewritten_first),
      .rewritten_last      (rewritten_last),
      .rewritten_info      (rewritten_info),
      .rewritten_cancel    (rewritten_cancel)
    );

    section_table u_section_table (
      .clk                  (group_clock[lane]),
      .parse_clk            (group_clock[SECTION_PARSE_GROUP[lane]]),
      .rst_n                (core_reset_n),
      .test_enable          (scan_en),
      .match_session        (match_session),
      .context_valid        (context_valid),
      .context_serial       (context_serial),
      .match_hit            (match_hit),
      .match_continuity     (match_continuity),
      .match_end            (match_end),
      .match_input_version  (match_input_version),
      .match_output_version (match_output_version),
      .close_valid          (close_valid),
      .close_index          (close_index),
      .open_valid           (open_valid),
      .open_new             (open_new),
      .open_index           (open_index),
      .open_session         (open_session),
      .open_continuity      (open_continuity),
      .open_end             (open_end),
      .open_input_version   (open_input_version),
      .open_output_version  (open_output_version),
      .parse_index          (parse_index),
      .parse_state          (parse_state),
      .writeback_valid      (writeback_valid),
      .writeback_index      (writeback_index),
      .writeback_serial     (writeback_serial),
      .writeback_close      (writeback_close),
      .writeback_session    (writeback_session),
      .writeback_state      (writeback_state),
      .drop_valid           (section_drop_valid),
      .drop_index           (section_drop_index),
      .drop_serial          (section_drop_serial),
      .free_valid           (section_free_valid),
      .free_session         (section_free_session)
    );

    egress_buffer #(
      .LANE     (lane),
      .CHANNELS (CHANNELS)
    ) u_egress_buffer (
      .clk                       (group_clock[lane]),
      .rst_n                     (core_reset_n),
      .test_enable               (scan_en),
      .test_hold                 (scan_en),
      .packet_valid              (rewritten_valid),
      .packet_data               (rewritten_data),
      .packet_first              (rewritten_first),
      .packet_last               (rewritten_last),
      .packet_info               (rewritten_info),
      .packet_cancel             (rewritten_cancel),
      .release_valid             (release_valid[lane]),
      .release_channel           (release_channel[lane]),
      .release_version           (release_version[lane]),
      .buffer_drop               (buffer_drop[lane]),
      .section_drop_valid        (section_drop_valid),
      .section_drop_index        (section_drop_index),
      .section_drop_serial       (section_drop_serial),
      .pmt_accept_valid          (pmt_accept_valid[lane]),
      .pmt_accept_session        (pmt_accept_session[lane]),
      .pmt_accept_input_version  (pmt_accept_input_version[lane]),
      .pmt_accept_output_version (pmt_accept_output_version[lane]),
      .queue_valid               (queue_valid[lane]),
      .queue_head                (queue_head[lane]),
      .queue_pop                 (queue_pop[lane]),
      .slot_release_valid        (slot_release_valid[lane]),
      .slot_release_slot         (slot_release_slot[lane]),
      .write_active              (write_active[lane]),
      .write_slot                (write_slot[lane]),
      .write_count               (write_count[lane]),
      .read_enable               (buffer_read_enable[lane]),
      .read_address              (buffer_read_address[lane]),
      .read_data                 (buffer_read_data[lane])
    );

    egress_lane #(
      .LANE     (lane),
      .CHANNELS (CHANNELS)
    ) u_egress_lane (
      .clk                     (group_clock[lane]),
      .rst_n                   (core_reset_n),
      .test_enable             (scan_en),
      .egress_tdata            (egress_tdata[lane]),
      .egress_tdest            (egress_tdest[lane]),
      .egress_tlast            (egress_tlast[lane]),
      .egress_tvalid           (egress_tvalid[lane]),
      .egress_tready           (egress_tready[lane]),
      .queue_valid             (egress_queue_valid[lane]),
      .queue_head              (egress_queue_head[lane]),
      .queue_pop               (egress_queue_pop[lane]),
      .slot_release_valid      (egress_slot_release_valid[lane]),
      .slot_release_slot       (egress_slot_release_slot[lane]),
      .read_request_valid      (read_request_valid[lane]),
      .read_request_buffer     (read_request_buffer[lane]),
      .read_request_slot       (read_request_slot[lane]),
      .read_request_word       (read_request_word[lane]),
      .read_request_address    (read_request_address[lane]),
      .read_grant              (read_grant[lane]),
      .read_data               (read_response_data[lane]),
      .program_read_valid      (program_read_valid[lane]),
      .program_read_address    (program_read_address[lane]),
      .program_read_ready      (program_read_ready[lane]),
      .program_read_data_valid (program_read_data_valid[lane]),
      .program_read_data       (program_read_data),
      .flip_valid              (flip_valid),
      .flip_channel            (flip_channel),
      .flip_version            (flip_version),
      .flip_session            (flip_session),
      .pat_sent_valid          (pat_sent_valid[lane]),
      .pat_sent_channel        (pat_sent_channel[lane]),
      .release_valid           (release_valid[4 + lane]),
      .release_channel         (release_channel[4 + lane]),
      .release_version         (release_version[4 + lane]),
      .stale_drop              (stale_drop[lane]),
      .pat_interval            (pat_interval),
      .tsid                    (tsid)
    );
  end

  // QUEUE AND RELEASE TRANSPOSE
  // Buffers index their queues by egress lane, and egress lanes index theirs by buffer.
  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_buffer_side
    for (genvar egress = 0; egress < 4; egress++) begin : g_egress_side
      assign egress_queue_valid[egress][buffer] = queue_valid[buffer][egress];
      assign egress_queue_head[egress][buffer] = queue_head[buffer][egress];
      assign queue_pop[buffer][egress] = egress_queue_pop[egress][buffer];
      assign slot_release_valid[buffer][egress] = egress_slot_release_valid[egress][buffer];
      assign slot_release_slot[buffer][egress] = egress_slot_release_slot[egress];
    end
  end

  // SHARED UNITS
  session_lookup #(
    .CHANNELS (CHANNELS)
  ) u_lookup (
    .clk                       (group_clock[LOOKUP_GROUP]),
    .array_clk                 (group_clock[CHANNEL_ARRAY_GROUP]),
    .rst_n                     (core_reset_n),
    .test_enable               (scan_en),
    .test_hold                 (scan_en),
    .request_valid             (request_valid),
    .request_prior             (request_prior),
    .request_session           (request_session),
    .request_pid               (request_pid),
    .request_payload           (request_payload),
    .request_grant             (request_grant),
    .result_valid              (result_valid),
    .result                    (result),
    .set_channel_valid         (set_channel_valid),
    .set_channel_session       (set_channel_session),
    .set_channel_value         (set_channel_value),
    .channel_query_session     (channel_query_session),
    .channel_query_value       (channel_query_value),
    .flip_valid                (flip_valid),
    .flip_channel              (flip_channel),
    .live_version              (live_version),
    .old_version_idle          (old_version_idle),
    .row_write_valid           (row_write_valid),
    .row_write_version         (row_write_version),
    .row_write_session         (row_write_session),
    .row_write_data            (row_write_data),
    .row_write_ready           (row_write_ready),
    .row_read_valid            (row_read_valid),
    .row_read_version          (row_read_version),
    .row_read_session          (row_read_session),
    .row_read_ready            (row_read_ready),
    .row_read_data_valid       (row_read_data_valid),
    .row_read_data             (row_read_data),
    .state_write_valid         (state_write_valid),
    .state_write_session       (state_write_session),
    .state_write_data          (state_write_data),
    .state_write_ready         (state_write_ready),
    .state_read_valid          (state_read_valid),
    .state_read_session        (state_read_session),
    .state_read_ready          (state_read_ready),
    .state_read_data_valid     (state_read_data_valid),
    .state_read_data           (state_read_data),
    .counter_write_valid       (counter_write_valid),
    .counter_write_session     (counter_write_session),
    .counter_write_data        (counter_write_data),
    .counter_write_ready       (counter_write_ready),
    .release_valid             (release_valid),
    .release_channel           (release_channel),
    .release_version           (release_version),
    .pmt_accept_valid          (pmt_accept_valid),
    .pmt_accept_session        (pmt_accept_session),
    .pmt_accept_input_version  (pmt_accept_input_version),
    .pmt_accept_output_version (pmt_accept_output_version)
  );

  session_controller #(
    .CHANNELS (CHANNELS)
  ) u_session_controller (
    .clk                   (group_clock[CONTROLLER_GROUP]),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .session_command       (session_command),
    .session_command_valid (session_command_valid),
    .session_command_ready (session_command_ready),
    .session_status        (session_status),
    .session_status_valid  (session_status_valid),
    .session_status_ready  (session_status_ready),
    .capacity              (capacity),
    .committed             (committed),
    .sweep_active          (sweep_active),
    .row_write_valid       (row_write_valid),
    .row_write_version     (row_write_version),
    .row_write_session     (row_write_session),
    .row_write_data        (row_write_data),
    .row_write_ready       (row_write_ready),
    .row_read_valid        (row_read_valid),
    .row_read_version      (row_read_version),
    .row_read_session      (row_read_session),
    .row_read_ready        (row_read_ready),
    .row_read_data_valid   (row_read_data_valid),
    .row_read_data         (row_read_data),
    .state_write_valid     (state_write_valid),
    .state_write_session   (state_write_session),
    .state_write_data      (state_write_data),
    .state_write_ready     (state_write_ready),
    .state_read_valid      (state_read_valid),
    .state_read_session    (state_read_session),
    .state_read_ready      (state_read_ready),
    .state_read_data_valid (state_read_data_valid),
    .state_read_data       (state_read_data),
    .counter_write_valid   (counter_write_valid),
    .counter_write_session (counter_write_session),
    .counter_write_data    (counter_write_data),
    .counter_write_ready   (counter_write_ready),
    .set_channel_valid     (set_channel_valid),
    .set_channel_session   (set_channel_session),
    .set_channel_value     (set_channel_value),
    .channel_query_session (channel_query_session),
    .channel_query_value   (channel_query_value),
    .flip_valid            (flip_valid),
    .flip_channel          (flip_channel),
    .flip_version          (flip_version),
    .flip_session          (flip_session),
    .live_version          (live_version),
    .old_version_idle      (old_version_idle),
    .pat_sent_valid        (pat_sent_valid),
    .pat_sent_channel      (pat_sent_channel),
    .section_free_valid    (section_free_valid),
    .section_free_session  (section_free_session),
    .program_write_valid   (program_write_valid),
    .program_write_address (program_write_address),
    .program_write_data    (program_write_data),
    .program_write_mask    (program_write_mask),
    .program_write_ready   (program_write_ready)
  );

  program_list #(
    .CHANNELS (CHANNELS)
  ) u_program_list (
    .clk                     (group_clock[PROGRAM_LIST_GROUP]),
    .rst_n                   (core_reset_n),
    .test_hold               (scan_en),
    .program_write_valid     (program_write_valid),
    .program_write_address   (program_write_address),
    .program_write_data      (program_write_data),
    .program_write_mask      (program_write_mask),
    .program_write_ready     (program_write_ready),
    .program_read_valid      (program_read_valid),
    .program_read_address    (program_read_address),
    .program_read_ready      (program_read_ready),
    .program_read_data_valid (program_read_data_valid),
    .program_read_data       (program_read_data)
  );

  crossbar u_crossbar (
    .clk             (group_clock[CROSSBAR_GROUP]),
    .rst_n           (core_reset_n),
    .request_valid   (read_request_valid),
    .request_buffer  (read_request_buffer),
    .request_slot    (read_request_slot),
    .request_word    (read_request_word),
    .request_address (read_request_address),
    .request_grant   (read_grant),
    .response_data   (read_response_data),
    .write_active    (write_active),
    .write_slot      (write_slot),
    .write_count     (write_count),
    .read_enable     (buffer_read_enable),
    .read_address    (buffer_read_address),
    .read_data       (buffer_read_data)
  );

  config_registers #(
    .CHANNELS (CHANNELS)
  ) u_config_registers (
    .clk                (group_clock[CONFIG_GROUP]),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .sweep_active       (sweep_active),
    .sync_error         (sync_error),
    .length_error       (length_error),
    .pmt_error          (pmt_error),
    .buffer_drop        (buffer_drop),
    .stale_drop         (stale_drop),
    .committed          (committed),
    .capacity           (capacity),
    .tsid               (tsid),
    .pat_interval       (pat_interval),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  // RING DOMAIN
  ring_node u_ring_node (
    .clk                (ring_domain_clock),
    .rst_n              (ring_reset_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

endmodule
