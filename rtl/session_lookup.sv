// Shared session lookup pipeline with the PID-map, state and counter tables.
module session_lookup
  import sdvmux_pkg::*;
#(
  parameter int CHANNELS = 32
) (
  input  logic                  clk,
  input  logic                  array_clk,      // channel array, may be another stagger group's clock
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  test_hold,

  // LANE REQUESTS
  input  logic [3:0]            request_valid,
  input  logic [3:0]            request_prior,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]            set_channel_value,   // bit 5 is read only above 32 channels
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int STATE_QUEUE_DEPTH = 4;
  localparam int COUNTER_QUEUE_DEPTH = 8;
  localparam int LANE_CHANNELS = CHANNELS / 4;

  // SESSION CHANNEL ARRAY
  // Each session keeps only the bits that a channel number of this build needs.
  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  logic [5:0]   session_channel [256];

  for (genvar session = 0; session < 256; session++) begin : g_session
    logic                    channel_clock;
    logic [CHANNEL_BITS-1:0] channel;

    clock_gate u_channel_gate (
      .clock       (array_clk),
      .rst_n       (rst_n),
      .enable      (set_channel_valid && (set_channel_session == 8'(session))),
      .test_enable (test_enable),
      .gated_clock (channel_clock)
    );

    always_ff @(posedge channel_clock or negedge rst_n) begin
      if (!rst_n) begin
        channel <= '0;
      end else begin
        channel <= set_channel_value[CHANNEL_BITS-1:0];
      end
    end

    assign session_channel[session] = 6'(channel);
  end

  assign channel_query_value = session_channel[channel_query_session];

  // LIVE VERSIONS
  // A lookup granted in the cycle of a flip already takes the new version.
  logic [CHANNELS-1:0] flip_hit;
  logic [CHANNELS-1:0] live_next;
  logic [63:0]         live_select;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      flip_hit[channel] = flip_valid && (flip_channel == 6'(channel));
    end
    live_next = live_version ^ flip_hit;
    live_select = 64'(live_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_version <= '0;
    end else begin
      live_version <= live_next;
    end
  end

  // WRITE QUEUE STATUS
  logic [$clog2(COUNTER_QUEUE_DEPTH+1)-1:0] counter_count;
  logic [$clog2(STATE_QUEUE_DEPTH+1)-1:0]   state_count;
  logic                                     counter_room;
  logic                                     counter_room_shared;
  logic                                     counter_room_write;
  logic                                     state_room;
  logic                                     state_room_two;
  logic                                     s2_valid;
  logic                                     s3_valid;
  logic                                     s2_pmt_valid;
  logic                                     s3_pmt_valid;

  // A lookup reserves a counter entry at its grant and a PMT merge a state entry at its read, so
  // neither queue can overflow. Priority lookups may take every counter entry. Other lookups leave
  // four and controller writes three, so a burst of priority lookups always finds three free
  // entries (ARBITRATION).
  always_comb begin
    counter_room = (int'(counter_count) + int'(s2_valid) + int'(s3_valid)) < COUNTER_QUEUE_DEPTH;
    counter_room_shared = (int'(counter_count) + int'(s2_valid) + int'(s3_valid)) < (COUNTER_QUEUE_DEPTH - 4);
    counter_room_write = (int'(counter_count) + int'(s2_valid) + int'(s3_valid)) < (COUNTER_QUEUE_DEPTH - 3);
    state_room = (int'(state_count) + int'(s2_pmt_valid) + int'(s3_pmt_valid)) < STATE_QUEUE_DEPTH;
    state_room_two = (int'(state_count) + int'(s2_pmt_valid) + int'(s3_pmt_valid)) < (STATE_QUEUE_DEPTH - 1);
  end

  // ARBITRATION
  // Requests with priority go first, each set in rotation. A lane asks with priority at most once
  // in 47 cycles, so at most four priority requests meet. Other requests and controller writes
  // leave the counter queue with at least three free entries, and the PMT hold stops only other
  // requests. So the first three of a burst of priority requests are granted in consecutive
  // cycles; the fourth waits at most two cycles more for a drain, since a drain needs a cycle
  // without a grant whose previous cycle had none, and takes the entry that it frees. A priority
  // request thus waits at most 5 cycles, and a grant is never made to another request while a
  // priority one waits.
  logic [1:0] first_lane;
  logic [3:0] prior_valid;
  logic       prior_any;
  logic [3:0] eligible;
  logic       grant_any;
  logic [1:0] grant_lane;
  logic       pmt_urgent;

  always_comb begin
    prior_valid = request_valid & request_prior;
    prior_any = |prior_valid;
    eligible = prior_any ? prior_valid : request_valid;
    grant_lane = first_lane;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[first_lane + 2'(offset)]) begin
        grant_lane = first_lane + 2'(offset);
      end
    end
    grant_any = prior_any ? counter_room : (|request_valid) && counter_room_shared && !pmt_urgent;
    request_grant = grant_any ? 4'd1 << grant_lane : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else if (grant_any) begin
      first_lane <= grant_lane + 1'b1;
    end
  end

  // CHANNEL AND VERSION
  // One select of the channel array serves the lookup. Its index is the session of the lane that
  // the rotation picks among the requests, which is the lane granted whenever a grant is made; the
  // queue room and PMT hold only decide whether the grant is made, so they stay out of the
  // select's index. One read port on the array, not one for each lane, keeps the array and the
  // select's collecting wires small (the PID maps' address path of release 1.0).
  logic [3:0]  pick;
  logic [7:0]  pick_session;
  logic [5:0]  pick_channel;
  logic        pick_version;
  logic [7:0]  lookup_session;
  logic [12:0] lookup_pid;
  logic        lookup_payload;
  logic [5:0]  lookup_channel;
  logic        lookup_version;

  always_comb begin
    pick = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[first_lane + 2'(offset)]) begin
        pick = 4'd1 << (first_lane + 2'(offset));
      end
    end

    pick_session = '0;
    for (int lane = 0; lane < 4; lane++) begin
      pick_session = pick_session | ({8{pick[lane]}} & request_session[lane]);
    end
    pick_channel = session_channel[pick_session];
    pick_version = live_select[pick_channel];

    lookup_session = '0;
    lookup_pid = '0;
    lookup_payload = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lookup_session = lookup_session | ({8{request_grant[lane]}} & request_session[lane]);
      lookup_pid = lookup_pid | ({13{request_grant[lane]}} & request_pid[lane]);
      lookup_payload = lookup_payload | (request_grant[lane] & request_payload[lane]);
    end
    lookup_channel = {6{grant_any}} & pick_channel;
    lookup_version = grant_any & pick_version;
  end

  // A grant is always the picked lane.
  grant_is_pick : assert property (@(posedge clk) disable iff (!rst_n) grant_any |-> request_grant == pick);

  // PMT ACCEPT HOLDING
  logic [3:0]      pmt_pending;
  logic [3:0][7:0] pmt_session;
  logic [3:0][4:0] pmt_input_version;
  logic [3:0][4:0] pmt_output_version;
  logic [1:0]      pmt_first;
  logic [3:0]      pmt_pick;
  logic [1:0]      pmt_pick_source;
  logic [7:0]      pmt_pick_session;
  logic [4:0]      pmt_pick_input_version;
  logic [4:0]      pmt_pick_output_version;
  logic            pmt_read_go;

  always_comb begin
    pmt_pick = '0;
    pmt_pick_source = pmt_first;
    for (int offset = 3; offset >= 0; offset--) begin
      if (pmt_pending[pmt_first + 2'(offset)]) begin
        pmt_pick_source = pmt_first + 2'(offset);
      end
    end
    if (|pmt_pending) begin
      pmt_pick = 4'd1 << pmt_pick_source;
    end
    pmt_pick_session = pmt_session[pmt_pick_source];
    pmt_pick_input_version = pmt_input_version[pmt_pick_source];
    pmt_pick_output_version = pmt_output_version[pmt_pick_source];
    pmt_read_go = (|pmt_pending) && !grant_any && state_room_two;
  end

  // A buffer takes at most one packet in 47 cycles, and a held accept waits only for a few lookup
  // grants and queue drains, so a holder is free again long before its buffer's next accept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pmt_pending <= '0;
      pmt_session <= '0;
      pmt_input_version <= '0;
      pmt_output_version <= '0;
      pmt_first <= '0;
    end else begin
      for (int source = 0; source < 4; source++) begin
        if (pmt_accept_valid[source]) begin
          pmt_pending[source] <= 1'b1;
          pmt_session[source] <= pmt_accept_session[source];
          pmt_input_version[source] <= pmt_accept_input_version[source];
          pmt_output_version[source] <= pmt_accept_output_version[source];
        end else if (pmt_read_go && pmt_pick[source]) begin
          pmt_pending[source] <= 1'b0;
        end
      end
      if (pmt_read_go) begin
        pmt_first <= pmt_pick_source + 1'b1;
      end
    end
  end

  // Lanes within their rate never fill eight cycles in a row. Beyond it, accepts that have waited
  // eight cycles stop grants without priority and controller reads until every holder is empty.
  logic [3:0] pmt_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pmt_wait <= '0;
    end else if (!(|pmt_pending)) begin
      pmt_wait <= '0;
    end else if (!pmt_urgent) begin
      pmt_wait <= pmt_wait + 1'b1;
    end
  end

  assign pmt_urgent = pmt_wait[3];

  // The holders are empty in reset, so the check needs no reset term.
  held_accept_kept : assert property (@(posedge clk) (pmt_accept_valid & pmt_pending & ~(pmt_pick & {4{pmt_read_go}})) == '0);

  // MACRO PORT SHARING
  // Lookups come first. A queue drains only when its macro was not read in this cycle or the
  // last one, so every queued write that a read missed is still queued when the read merges.
  logic        row_write_go;
  logic        row_read_go;
  logic        state_read_go;
  logic        state_read_now;
  logic        state_read_last;
  logic [7:0]  state_read_address;
  logic        state_drain;
  logic        counter_drain;
  logic        state_empty;
  logic        counter_empty;
  logic [7:0]  state_head_session;
  logic [7:0]  counter_head_session;
  logic [63:0] state_head_data;
  logic [31:0] counter_head_data;
  logic        s2_row_read;
  logic        s2_state_read;

  always_comb begin
    row_write_ready = !grant_any;
    row_write_go = row_write_valid && !grant_any;
    row_read_ready = !grant_any && !row_write_valid;
    row_read_go = row_read_valid && row_read_ready;

    state_read_ready = !grant_any && !pmt_read_go && !pmt_urgent;
    state_read_go = state_read_valid && state_read_ready;
    state_read_now = grant_any || pmt_read_go || state_read_go;
    state_read_last = s2_valid || s2_pmt_valid || s2_state_read;
    if (grant_any) begin
      state_read_address = lookup_session;
    end else if (pmt_read_go) begin
      state_read_address = pmt_pick_session;
    end else begin
      state_read_address = state_read_session;
    end
    state_drain = !state_empty && !state_read_now && !state_read_last;
    counter_drain = !counter_empty && !grant_any && !s2_valid;
  end

  // PID-MAP MACROS
  logic         map_enable;
  logic [8:0]   map_address;
  logic [255:0] map_read_data;

  always_comb begin
    map_enable = grant_any || row_write_go || row_read_go;
    if (grant_any) begin
      map_address = {lookup_version, lookup_session};
    end else if (row_write_valid) begin
      map_address = {row_write_version, row_write_session};
    end else begin
      map_address = {row_read_version, row_read_session};
    end
  end

  sram_1p_512x64 u_pid_map_0 (
    .clk        (clk),
    .test_hold  (test_hold),
    .enable     (map_enable),
    .write      (row_write_go),
    .address    (map_address),
    .write_data (row_write_data[63:0]),
    .write_mask ({64{1'b1}}),
    .read_data  (map_read_data[63:0])
  );

  sram_1p_512x64 u_pid_map_1 (
    .clk        (clk),
    .test_hold  (test_hold),
    .enable     (map_enable),
    .write      (row_write_go),
    .address    (map_address),
    .write_data (row_write_data[127:64]),
    .write_mask ({64{1'b1}}),
    .read_data  (map_read_data[127:64])
  );

  sram_1p_512x64 u_pid_map_2 (
    .clk        (clk),
    .test_hold  (test_hold),
    .enable     (map_enable),
    .write      (row_write_go),
    .address    (map_address),
    .write_data (row_write_data[191:128]),
    .write_mask ({64{1'b1}}),
    .read_data  (map_read_data[191:128])
  );

  sram_1p_512x64 u_pid_map_3 (
    .clk        (clk),
    .test_hold  (test_hold),
    .enable     (map_enable),
    .write      (row_write_go),
    .address    (map_address),
    .write_data (row_write_data[255:192]),
    .write_mask ({64{1'b1}}),
    .read_data  (map_read_data[255:192])
  );

  // STATE AND COUNTER MACROS
  logic [63:0] state_read_data_raw;
  logic [31:0] counter_read_data_raw;

  sram_1p_256x64 u_state_ram (
    .clk        (clk),
    .test_hold  (test_hold),
    .enable     (state_read_now || state_drain),
    .write      (state_drain),
    .address    (state_drain ? state_head_session : state_read_address),
    .write_data (state_head_data),
    .read_data  (state_read_data_raw)
  );

  sram_1p_256x32 u_counter_ram (
    .clk        (clk),
    .test_hold  (test_hold),
    .enable     (grant_any || counter_drain),
    .write      (counter_drain),
    .address    (counter_drain ? counter_head_session : lookup_session),
    .write_data (counter_head_data),
    .read_data  (counter_read_data_raw)
  );

  // STAGE 2
  logic [3:0]  s2_lane;
  logic [12:0] s2_pid;
  logic        s2_payload;
  logic [5:0]  s2_channel;
  logic        s2_version;
  logic [7:0]  s2_session;
  logic [4:0]  s2_pmt_input_version;
  logic [4:0]  s2_pmt_output_version;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_row_read <= 1'b0;
      s2_state_read <= 1'b0;
      s2_pmt_valid <= 1'b0;
      s2_lane <= '0;
      s2_pid <= '0;
      s2_payload <= 1'b0;
      s2_channel <= '0;
      s2_version <= 1'b0;
      s2_session <= '0;
      s2_pmt_input_version <= '0;
      s2_pmt_output_version <= '0;
    end else begin
      s2_valid <= grant_any;
      s2_row_read <= row_read_go;
      s2_state_read <= state_read_go;
      s2_pmt_valid <= pmt_read_go;
      s2_lane <= request_grant;
      s2_pid <= lookup_pid;
      s2_payload <= lookup_payload;
      s2_channel <= lookup_channel;
      s2_version <= lookup_version;
      s2_session <= state_read_address;
      s2_pmt_input_version <= pmt_pick_input_version;
      s2_pmt_output_version <= pmt_pick_output_version;
    end
  end

  // PIN CAPTURE
  logic [255:0] row_capture;
  logic [63:0]  state_capture;
  logic [31:0]  counter_capture;

  // The capture flops take the macro outputs every cycle on the macros' own clock. The outputs
  // hold between reads, and a gated capture clock raced the macro model's next read in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_capture <= '0;
      state_capture <= '0;
      counter_capture <= '0;
    end else begin
      row_capture <= map_read_data;
      state_capture <= state_read_data_raw;
      counter_capture <= counter_read_data_raw;
    end
  end

  // STAGE 3
  logic [3:0]  s3_lane;
  logic [12:0] s3_pid;
  logic        s3_payload;
  logic [5:0]  s3_channel;
  logic        s3_version;
  logic [7:0]  s3_session;
  logic        s3_row_read;
  logic        s3_state_read;
  logic [4:0]  s3_pmt_input_version;
  logic [4:0]  s3_pmt_output_version;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_row_read <= 1'b0;
      s3_state_read <= 1'b0;
      s3_pmt_valid <= 1'b0;
      s3_lane <= '0;
      s3_pid <= '0;
      s3_payload <= 1'b0;
      s3_channel <= '0;
      s3_version <= 1'b0;
      s3_session <= '0;
      s3_pmt_input_version <= '0;
      s3_pmt_output_version <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_row_read <= s2_row_read;
      s3_state_read <= s2_state_read;
      s3_pmt_valid <= s2_pmt_valid;
      s3_lane <= s2_lane;
      s3_pid <= s2_pid;
      s3_payload <= s2_payload;
      s3_channel <= s2_channel;
      s3_version <= s2_version;
      s3_session <= s2_session;
      s3_pmt_input_version <= s2_pmt_input_version;
      s3_pmt_output_version <= s2_pmt_output_version;
    end
  end

  assign row_read_data_valid = s3_row_read;
  assign row_read_data = row_capture;

  // NEWEST STATE AND COUNTERS
  logic           state_search_hit;
  logic [63:0]    state_search_data;
  logic           counter_search_hit;
  logic [31:0]    counter_search_data;
  session_state_t state_newest;
  logic [31:0]    counter_newest;

  assign state_newest = state_search_hit ? state_search_data : state_capture;
  assign counter_newest = counter_search_hit ? counter_search_data : counter_capture;

  // ENTRY MATCH
  map_entry_t [7:0] row_entry;
  logic [7:0]       entry_hit;
  logic [2:0]       entry_index;
  logic             entry_found;
  logic [12:0]      entry_output_pid;
  logic             entry_pmt;
  logic             forward;
  logic [3:0]       continuity_old;
  logic [3:0]       continuity_new;
  logic [31:0]      counter_merged;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      row_entry[entry] = row_capture[32*entry +: $bits(map_entry_t)];
      entry_hit[entry] = row_entry[entry].valid && (row_entry[entry].input_pid == s3_pid);
    end

    entry_index = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (entry_hit[entry]) begin
        entry_index = 3'(entry);
      end
    end
    entry_found = |entry_hit;
    entry_output_pid = row_entry[entry_index].output_pid;
    entry_pmt = row_entry[entry_index].kind == KIND_PMT;
    forward = entry_found && (entry_pmt || state_newest.pmt_seen);

    continuity_old = counter_newest[4*entry_index +: 4];
    continuity_new = continuity_old + {3'b000, s3_payload};

    // Written nibble by nibble at constant places, because one tool dropped a write at a variable
    // place in this block
    for (int entry = 0; entry < 8; entry++) begin
      counter_merged[4*entry +: 4] = (entry_index == 3'(entry)) ? continuity_new : counter_newest[4*entry +: 4];
    end
  end

  // PMT MERGE
  session_state_t state_merged;

  always_comb begin
    state_merged = state_newest;
    state_merged.pmt_seen = 1'b1;
    state_merged.input_version = s3_pmt_input_version;
    state_merged.input_version_valid = 1'b1;
    state_merged.output_version = s3_pmt_output_version;
  end

  // QUEUE INPUTS
  // Controller writes wait while stage 3 may push, so each queue takes one write a cycle and a
  // merge never misses a controller write made in the same cycle.
  logic        counter_load;
  logic        counter_push;
  logic [7:0]  counter_push_session;
  logic [31:0] counter_push_data;
  logic        state_load;
  logic        state_push;
  logic [7:0]  state_push_session;
  logic [63:0] state_push_data;

  always_comb begin
    counter_write_ready = counter_room_write && !s3_valid;
    counter_load = s3_valid || (counter_write_valid && counter_write_ready);
    counter_push = (s3_valid && forward && s3_payload) || (counter_write_valid && counter_write_ready);
    counter_push_session = s3_valid ? s3_session : counter_write_session;
    counter_push_data = s3_valid ? counter_merged : counter_write_data;

    state_write_ready = state_room && !s3_pmt_valid;
    state_load = s3_pmt_valid || (state_write_valid && state_write_ready);
    state_push = s3_pmt_valid || (state_write_valid && state_write_ready);
    state_push_session = s3_pmt_valid ? s3_session : state_write_session;
    state_push_data = s3_pmt_valid ? state_merged : state_write_data;
  end

  lookup_write_queue #(
    .WIDTH (64),
    .DEPTH (STATE_QUEUE_DEPTH)
  ) u_state_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (state_load),
    .push           (state_push),
    .push_session   (state_push_session),
    .push_data      (state_push_data),
    .pop            (state_drain),
    .empty          (state_empty),
    .head_session   (state_head_session),
    .head_data      (state_head_data),
    .count          (state_count),
    .search_session (s3_session),
    .search_hit     (state_search_hit),
    .search_data    (state_search_data)
  );

  lookup_write_queue #(
    .WIDTH (32),
    .DEPTH (COUNTER_QUEUE_DEPTH)
  ) u_counter_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (counter_load),
    .push           (counter_push),
    .push_session   (counter_push_session),
    .push_data      (counter_push_data),
    .pop            (counter_drain),
    .empty          (counter_empty),
    .head_session   (counter_head_session),
    .head_data      (counter_head_data),
    .count          (counter_count),
    .search_session (s3_session),
    .search_hit     (counter_search_hit),
    .search_data    (counter_search_data)
  );

  // RESULT REGISTER
  logic           result_clock;
  lookup_result_t result_next;

  always_comb begin
    result_next.forward = forward;
    result_next.pid = entry_output_pid;
    result_next.continuity = continuity_new;
    result_next.channel = s3_channel;
    result_next.version = s3_version;
    result_next.pmt = entry_found && entry_pmt;
    result_next.pmt_context.map = row_entry;
    result_next.pmt_context.program_number = state_newest.program_number;
    result_next.pmt_context.output_version = state_newest.output_version;
    result_next.pmt_context.input_version = state_newest.input_version;
    result_next.pmt_context.input_version_valid = state_newest.input_version_valid;
  end

  clock_gate u_result_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (s3_valid),
    .test_enable (test_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= result_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= s3_lane & {4{s3_valid}};
    end
  end

  // STATE READ RESULT
  logic state_result_clock;

  clock_gate u_state_result_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (s3_state_read),
    .test_enable (test_enable),
    .gated_clock (state_result_clock)
  );

  always_ff @(posedge state_result_clock or negedge rst_n) begin
    if (!rst_n) begin
      state_read_data <= '0;
    end else begin
      state_read_data <= state_newest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_data_valid <= 1'b0;
    end else begin
      state_read_data_valid <= s3_state_read;
    end
  end

  // BUFFER RELEASE HOLDING
  // A buffer gives at most one release a header, and its ingress lane waits for one lookup's result
  // before it takes the next header, so the pulses are at least four cycles apart. The holders are
  // served one a cycle in rotation, so each is empty, or served in that cycle, when its next pulse
  // comes. Egress lanes are not held, because a stale drop can follow a sent packet at once.
  logic [3:0]      buffer_held;
  logic [3:0][5:0] buffer_held_channel;
  logic [3:0]      buffer_held_version;
  logic [1:0]      buffer_turn;
  logic [3:0]      buffer_pick;
  logic [1:0]      buffer_pick_source;
  logic            buffer_apply;
  logic [5:0]      buffer_apply_channel;
  logic            buffer_apply_version;

  always_comb begin
    buffer_pick = '0;
    buffer_pick_source = buffer_turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (buffer_held[buffer_turn + 2'(offset)]) begin
        buffer_pick_source = buffer_turn + 2'(offset);
      end
    end
    if (|buffer_held) begin
      buffer_pick = 4'd1 << buffer_pick_source;
    end
    buffer_apply = |buffer_held;
    buffer_apply_channel = buffer_held_channel[buffer_pick_source];
    buffer_apply_version = buffer_held_version[buffer_pick_source];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_held <= '0;
      buffer_held_channel <= '0;
      buffer_held_version <= '0;
      buffer_turn <= '0;
    end else begin
      for (int source = 0; source < 4; source++) begin
        if (release_valid[source]) begin
          buffer_held[source] <= 1'b1;
          buffer_held_channel[source] <= release_channel[source];
          buffer_held_version[source] <= release_version[source];
        end else if (buffer_pick[source]) begin
          buffer_held[source] <= 1'b0;
        end
      end
      if (buffer_apply) begin
        buffer_turn <= buffer_pick_source + 1'b1;
      end
    end
  end

  // The holders are empty in reset, so the check needs no reset term.
  held_release_kept : assert property (@(posedge clk) (release_valid[3:0] & buffer_held & ~buffer_pick) == '0);

  // IN-FLIGHT COUNTS
  // Egress lane e only ever releases channels of its own lane, so each count takes one egress
  // release and one held buffer release a cycle. A held release is still in its count, so the
  // old version cannot read as idle before it is applied. Idle is judged from the registered
  // counts, with the result cycle counted as busy, so it comes at most a cycle later still.
  logic [CHANNELS-1:0][1:0][5:0] inflight;
  logic [CHANNELS-1:0][1:0][5:0] inflight_next;
  logic                          inflight_increment;
  logic                          pipeline_busy;
  logic [CHANNELS-1:0]           old_version_idle_next;

  always_comb begin
    inflight_increment = (|result_valid) && result.forward;
    pipeline_busy = grant_any || s2_valid || s3_valid || inflight_increment;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int version = 0; version < 2; version++) begin
        logic added;
        logic egress_released;
        logic buffer_released;
        logic [1:0] step;                  // +1, 0, -1 or -2
        added = inflight_increment && (result.channel == 6'(channel)) && (result.version == version[0]);
        egress_released = release_valid[4 + channel / LANE_CHANNELS] && (release_channel[4 + channel / LANE_CHANNELS] == 6'(channel)) && (release_version[4 + channel / LANE_CHANNELS] == version[0]);
        buffer_released = buffer_apply && (buffer_apply_channel == 6'(channel)) && (buffer_apply_version == version[0]);
        step[0] = added ^ egress_released ^ buffer_released;
        step[1] = (egress_released && buffer_released) || ((egress_released ^ buffer_released) && !added);
        inflight_next[channel][version] = inflight[channel][version] + {{4{step[1]}}, step};
      end
      old_version_idle_next[channel] = (inflight[channel][!live_next[channel]] == '0) && !pipeline_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      old_version_idle <= '1;
    end else begin
      inflight <= inflight_next;
      old_version_idle <= old_version_idle_next;
    end
  end

  // COUNT CHECKS
  // A channel's old version reads as idle only with its count at zero and no lookup of that
  // version in the match stages, where the count has not yet risen (model case L4).
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_count_check
    old_version_idle_exact : assert property (@(posedge clk) disable iff (!rst_n)
      old_version_idle[channel] |-> (inflight[channel][!live_version[channel]] == '0)
        && !(s2_valid && (s2_channel == 6'(channel)) && (s2_version != live_version[channel]))
        && !(s3_valid && (s3_channel == 6'(channel)) && (s3_version != live_version[channel])));

    for (genvar version = 0; version < 2; version++) begin : g_version
      // A channel holds at most 16 packets (four slots in each of four buffers), so a count that
      // falls below zero wraps far past the bound.
      inflight_in_range : assert property (@(posedge clk) disable iff (!rst_n)
        inflight_next[channel][version] <= 6'd20);
    end
  end

  // ROW CHANNEL CHECK
  // Each PID-map row is marked with its session's channel flop at the write. A forwarded packet's
  // row must carry the channel that its lookup read from the flop (model case L1). The marks feed
  // only the check, so synthesis removes them.
  logic [5:0] row_channel [2][256];
  logic [5:0] s2_row_channel;
  logic [5:0] s3_row_channel;

  always_ff @(posedge clk) begin
    if (row_write_go) begin
      row_channel[row_write_version][row_write_session] <= session_channel[row_write_session];
    end
    s2_row_channel <= row_channel[lookup_version][lookup_session];
    s3_row_channel <= s2_row_channel;
  end

  forwarded_row_channel : assert property (@(posedge clk) disable iff (!rst_n)
    s3_valid && forward |-> s3_row_channel == s3_channel);

  // NEWEST VALUE CHECKS
  // Shadow copies take every push into the two write queues, which is the order of the writes. A
  // read at the match must see the newest value pushed before its match cycle (model case L2).
  // Only words pushed since the core reset are compared, and the copies too are removed in
  // synthesis.
  logic [63:0]  state_shadow [256];
  logic [31:0]  counter_shadow [256];
  logic [255:0] state_shadow_valid;
  logic [255:0] counter_shadow_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_shadow_valid <= '0;
      counter_shadow_valid <= '0;
    end else begin
      if (state_push) begin
        state_shadow_valid[state_push_session] <= 1'b1;
      end
      if (counter_push) begin
        counter_shadow_valid[counter_push_session] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_push) begin
      state_shadow[state_push_session] <= state_push_data;
    end
    if (counter_push) begin
      counter_shadow[counter_push_session] <= counter_push_data;
    end
  end

  newest_state_read : assert property (@(posedge clk) disable iff (!rst_n)
    (s3_valid || s3_pmt_valid || s3_state_read) && state_shadow_valid[s3_session]
      |-> state_newest == state_shadow[s3_session]);

  newest_counter_read : assert property (@(posedge clk) disable iff (!rst_n)
    s3_valid && counter_shadow_valid[s3_session] |-> counter_newest == counter_shadow[s3_session]);

endmodule
