// Egress lane: packet order, PAT insertion, stale drop and the AXI4-Stream master.
module egress_lane #(
  parameter int LANE = 0,
  parameter int CHANNELS = 32
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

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

  import sdvmux_pkg::*;

  localparam int LANE_CHANNELS = CHANNELS / 4;
  localparam int DEST_WIDTH = $clog2(LANE_CHANNELS);
  localparam int FIRST_CHANNEL = LANE * LANE_CHANNELS;
  localparam int SLOT_WORDS = 48;
  localparam int FIFO_DEPTH = 3;
  localparam int LAST_WORD = PACKET_WORDS - 1;

  typedef struct packed {
    logic [DEST_WIDTH-1:0] dest;
    logic                  last;
    logic                  release_sent;      // last word of a data packet
    logic                  version;
  } word_tag_t;

  typedef struct packed {
    logic [31:0] data;
    word_tag_t   tag;
  } lane_word_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_COUNT,
    STATE_EMIT
  } lane_state_t;

  function automatic logic [8:0] slot_base(input logic [3:0] slot);
    slot_base = 9'd0;
    for (int s = 0; s < BUFFER_SLOTS; s++) begin
      if (slot == 4'(s)) begin
        slot_base = 9'(s * SLOT_WORDS);
      end
    end
  endfunction

  lane_state_t state;
  logic        credit_ok;
  logic        issue_read;
  logic        issue_pat;
  word_tag_t   issue_tag;

  // CHANNEL STATE
  logic [LANE_CHANNELS-1:0][4:0]  pat_version;
  logic [LANE_CHANNELS-1:0][3:0]  pat_continuity;
  logic [3:0]                     pat_continuity_value;
  logic [LANE_CHANNELS-1:0]       table_version;
  logic [LANE_CHANNELS-1:0][7:0]  changed_session;
  logic [LANE_CHANNELS-1:0]       stale_armed;
  logic [LANE_CHANNELS-1:0]       flip_due;
  logic [LANE_CHANNELS-1:0]       periodic_due;
  logic [LANE_CHANNELS-1:0][15:0] pat_periods;
  logic [LANE_CHANNELS-1:0][7:0]  pat_phase;
  logic [7:0]                     prescaler;
  logic [LANE_CHANNELS-1:0]       flip_hit;
  logic [LANE_CHANNELS-1:0]       pat_start_hit;
  logic [LANE_CHANNELS-1:0]       pat_restart_hit;
  logic                           pat_due_any;
  logic [DEST_WIDTH-1:0]          due_channel;

  always_comb begin
    for (int i = 0; i < LANE_CHANNELS; i++) begin
      flip_hit[i] = flip_valid && flip_channel == 6'(FIRST_CHANNEL + i);
    end
  end

  // A flip takes effect on the channel state at once. No data packet is chosen while the
  // flip's PAT is due, so the stale rule only meets packets after that PAT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_due <= '0;
    end else begin
      for (int i = 0; i < LANE_CHANNELS; i++) begin
        if (flip_hit[i]) begin
          flip_due[i] <= 1'b1;
        end else if (pat_start_hit[i]) begin
          flip_due[i] <= 1'b0;
        end
      end
    end
  end

  // The continuity counter of the PAT being sent is held in pat_continuity_value, so one
  // incrementer serves every channel.
  for (genvar i = 0; i < LANE_CHANNELS; i++) begin : g_channel
    logic flip_clock;
    logic restart_clock;

    clock_gate u_flip_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (flip_hit[i]),
      .test_enable (test_enable),
      .gated_clock (flip_clock)
    );

    always_ff @(posedge flip_clock or negedge rst_n) begin
      if (!rst_n) begin
        pat_version[i] <= 5'd0;
        table_version[i] <= 1'b0;
        changed_session[i] <= 8'd0;
        stale_armed[i] <= 1'b0;
      end else begin
        pat_version[i] <= pat_version[i] + 5'd1;
        table_version[i] <= flip_version;
        changed_session[i] <= flip_session;
        stale_armed[i] <= 1'b1;
      end
    end

    clock_gate u_restart_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (pat_restart_hit[i]),
      .test_enable (test_enable),
      .gated_clock (restart_clock)
    );

    always_ff @(posedge restart_clock or negedge rst_n) begin
      if (!rst_n) begin
        pat_continuity[i] <= 4'd0;
        pat_phase[i] <= 8'd0;
      end else begin
        pat_continuity[i] <= pat_continuity_value + 4'd1;
        pat_phase[i] <= prescaler;
      end
    end
  end

  // PERIODIC PATS
  // A channel counts the 256-cycle periods since its last PAT. The lane's prescaler stands in for
  // the low byte of each count, so a period ends when the prescaler comes back to the value it had
  // at the channel's last PAT. The prescaler starts at 1, so that the phase after reset is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler <= 8'd1;
    end else begin
      prescaler <= prescaler + 8'd1;
    end
  end

  for (genvar i = 0; i < LANE_CHANNELS; i++) begin : g_period
    logic period_end;
    logic period_clock;

    assign period_end = prescaler == pat_phase[i] && pat_periods[i] != 16'hffff;

    clock_gate u_period_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (pat_restart_hit[i] | period_end),
      .test_enable (test_enable),
      .gated_clock (period_clock)
    );

    always_ff @(posedge period_clock or negedge rst_n) begin
      if (!rst_n) begin
        pat_periods[i] <= 16'd0;
      end else if (pat_restart_hit[i]) begin
        pat_periods[i] <= 16'd0;
      end else begin
        pat_periods[i] <= pat_periods[i] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      periodic_due <= '0;
    end else begin
      for (int i = 0; i < LANE_CHANNELS; i++) begin
        if (pat_restart_hit[i]) begin
          periodic_due[i] <= 1'b0;
        end else begin
          periodic_due[i] <= pat_interval[FIRST_CHANNEL + i] != 16'd0
                             && pat_periods[i] >= pat_interval[FIRST_CHANNEL + i];
        end
      end
    end
  end

  always_comb begin
    pat_due_any = 1'b0;
    due_channel = '0;
    for (int i = LANE_CHANNELS - 1; i >= 0; i--) begin
      if (flip_due[i] || periodic_due[i]) begin
        pat_due_any = 1'b1;
        due_channel = DEST_WIDTH'(i);
      end
    end
  end

  // PACKET CHOICE
  // The head chosen here goes to the buffer macro in the same cycle, so the request does not
  // wait for the stale check. A read made for a stale packet is discarded on return.
  logic [1:0]            last_buffer;
  logic [1:0]            chosen_buffer;
  logic                  chosen_found;
  queue_entry_t          chosen_entry;
  logic [DEST_WIDTH-1:0] chosen_dest;
  logic                  chosen_stale;
  logic                  data_start;
  logic                  stale_take;
  logic                  packet_take;
  logic                  drop_hold_valid;
  logic [5:0]            drop_hold_channel;
  logic                  drop_hold_version;
  logic                  sent_event;

  always_comb begin
    chosen_buffer = 2'd0;
    chosen_found = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      logic [1:0] candidate;
      candidate = last_buffer + 2'(k);
      if (!chosen_found && queue_valid[candidate]) begin
        chosen_buffer = candidate;
        chosen_found = 1'b1;
      end
    end
  end

  assign chosen_entry = queue_head[chosen_buffer];
  assign chosen_dest = DEST_WIDTH'(chosen_entry.channel - 6'(FIRST_CHANNEL));

  always_comb begin
    chosen_stale = 1'b0;
    for (int i = 0; i < LANE_CHANNELS; i++) begin
      if (chosen_entry.channel == 6'(FIRST_CHANNEL + i)
          && stale_armed[i]
          && chosen_entry.version != table_version[i]
          && chosen_entry.session == changed_session[i]) begin
        chosen_stale = 1'b1;
      end
    end
  end

  // The pop does not wait for the stale check either. A held drop release stops the choice
  // instead, so every head taken can be dropped.
  assign data_start = state == STATE_IDLE && !pat_due_any && chosen_found && credit_ok && !drop_hold_valid;
  assign stale_take = data_start & chosen_stale;
  assign packet_take = data_start & ~chosen_stale;

  assign queue_pop = data_start ? (4'd1 << chosen_buffer) : 4'd0;

  // DATA PACKET READS
  logic [1:0]            data_buffer;
  logic [3:0]            data_slot;
  logic [5:0]            data_word;
  logic [8:4]            data_address;          // bits 3 to 0 are those of data_word, since slot bases are multiples of 16
  logic [DEST_WIDTH-1:0] data_dest;
  logic                  data_version;
  logic                  data_last_read;
  logic [8:0]            chosen_base;

  assign chosen_base = slot_base(chosen_entry.slot);

  always_comb begin
    // Word 0 is never ahead of an open writer, whose count is at least 1, so the registered slot
    // stands in for the chosen one and keeps the writer check off the path to the macro.
    if (state == STATE_IDLE) begin
      read_request_valid = data_start;
      read_request_buffer = chosen_buffer;
      read_request_slot = data_slot;
      read_request_word = 6'd0;
      read_request_address = chosen_base;
    end else begin
      read_request_valid = state == STATE_DATA && credit_ok;
      read_request_buffer = data_buffer;
      read_request_slot = data_slot;
      read_request_word = data_word;
      read_request_address = {data_address, data_word[3:0]};
    end
  end

  assign issue_read = read_request_valid & read_grant & ~(state == STATE_IDLE && chosen_stale);
  assign data_last_read = state == STATE_DATA && read_grant && data_word == 6'(LAST_WORD);

  logic take_clock;

  clock_gate u_take_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (packet_take),
    .test_enable (test_enable),
    .gated_clock (take_clock)
  );

  always_ff @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      data_buffer <= 2'd0;
      data_slot <= 4'd0;
      data_dest <= '0;
      data_version <= 1'b0;
    end else begin
      data_buffer <= chosen_buffer;
      data_slot <= chosen_entry.slot;
      data_dest <= chosen_dest;
      data_version <= chosen_entry.version;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word <= 6'd0;
      data_address <= 5'd0;
      last_buffer <= 2'd3;
    end else begin
      if (packet_take) begin
        data_word <= read_grant ? 6'd1 : 6'd0;
        data_address <= chosen_base[8:4];
      end else if (state == STATE_DATA && read_grant) begin
        data_word <= data_word + 6'd1;
        data_address <= data_address + 5'(data_word[3:0] == 4'hF);
      end
      if (stale_take || packet_take) begin
        last_buffer <= chosen_buffer;
      end
    end
  end

  // SLOT RELEASE TO THE BUFFERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release_valid <= 4'd0;
      slot_release_slot <= 4'd0;
    end else begin
      slot_release_valid <= 4'd0;
      if (stale_take) begin
        slot_release_valid <= 4'd1 << chosen_buffer;
        slot_release_slot <= chosen_entry.slot;
      end else if (data_last_read) begin
        slot_release_valid <= 4'd1 << data_buffer;
        slot_release_slot <= data_slot;
      end
    end
  end

  // PAT CONTROL
  logic [DEST_WIDTH-1:0] pat_channel;
  logic [5:0]            pat_channel_number;

  assign pat_channel_number = 6'(FIRST_CHANNEL) + 6'(pat_channel);
  logic                  pat_flip;
  logic [4:0]            pat_version_value;
  logic                  pat_table_version;
  logic [3:0]            count_issued;
  logic [3:0]            count_received;
  logic [15:0]           program_valid;
  logic [4:0]            program_count;
  logic [5:0]            pat_word;
  logic                  pat_start;

  assign pat_start = state == STATE_IDLE && pat_due_any;

  always_comb begin
    for (int i = 0; i < LANE_CHANNELS; i++) begin
      pat_start_hit[i] = pat_start && due_channel == DEST_WIDTH'(i);
      pat_restart_hit[i] = issue_pat && pat_word == 6'd0 && pat_channel == DEST_WIDTH'(i);
    end
  end

  // PROGRAM LIST READS
  // The list is read twice: once to count the programs for section_length, then again while
  // the programs are sent. Only words that hold a valid program are read the second time.
  logic [7:0]  fetch_left;
  logic [2:0]  fetch_word;
  logic        fetch_wait;
  logic [1:0][15:0] fetch_number;
  logic [1:0][12:0] fetch_pid;
  logic [1:0]  fetch_remaining;
  logic        fetch_request;
  logic        count_request;
  logic [2:0]  fetched_word;

  always_comb begin
    fetch_word = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (fetch_left[j]) begin
        fetch_word = 3'(j);
      end
    end
  end

  assign count_request = state == STATE_COUNT && !count_issued[3];
  assign fetch_request = state == STATE_EMIT && fetch_remaining == 2'd0 && !fetch_wait && fetch_left != 8'd0;
  assign program_read_valid = count_request | fetch_request;
  assign program_read_address = {pat_table_version, pat_channel_number[4:0], count_request ? count_issued[2:0] : fetch_word};

  // PAT WORDS
  logic [31:0]    pat_crc;
  logic [7:0]     pat_previous;
  logic [15:0]    program_number;
  logic [12:0]    program_pid;
  logic [31:0]    program_item;
  logic [7:0]     section_length;
  logic           word_program;
  logic           word_crc;
  logic [5:0]     crc_word_index;
  logic [31:0]    pat_data;
  logic [31:0]    crc_data;
  logic [31:0]    crc_seed;
  logic [2:0]     crc_bytes;
  logic [31:0]    crc_next;
  logic [15:0]    pat_tsid;

  assign program_number = fetch_remaining[0] ? fetch_number[0] : fetch_number[1];
  assign program_pid = fetch_remaining[0] ? fetch_pid[0] : fetch_pid[1];

  assign program_item = {program_number, 3'b111, program_pid};
  assign section_length = 8'd9 + {1'b0, program_count, 2'b00};
  assign crc_word_index = 6'd3 + {1'b0, program_count};
  assign word_program = pat_word >= 6'd3 && pat_word < crc_word_index;
  assign word_crc = pat_word == crc_word_index;

  always_comb begin
    pat_tsid = 16'd0;
    for (int i = 0; i < LANE_CHANNELS; i++) begin
      if (pat_channel == DEST_WIDTH'(i)) begin
        pat_tsid = tsid[FIRST_CHANNEL + i];
      end
    end
  end

  always_comb begin
    crc_seed = pat_crc;
    crc_bytes = 3'd4;
    if (pat_word == 6'd1) begin
      crc_data = {8'h00, 8'hb0, section_length, 8'h00};
      crc_seed = 32'hffffffff;
      crc_bytes = 3'd3;
    end else if (pat_word == 6'd2) begin
      crc_data = {pat_tsid, 2'b11, pat_version_value, 1'b1, 8'h00};
    end else if (word_crc) begin
      crc_data = {pat_previous, 24'h000000};
      crc_bytes = 3'd1;
    end else begin
      crc_data = {pat_previous, program_item[31:8]};
    end
  end

  crc32_word u_crc (
    .crc_in     (crc_seed),
    .data       (crc_data),
    .byte_count (crc_bytes),
    .crc_out    (crc_next)
  );

  always_comb begin
    if (pat_word == 6'd0) begin
      pat_data = {8'h47, 8'h40, 8'h00, 4'h1, pat_continuity_value};
    end else if (pat_word == 6'd1) begin
      pat_data = {8'h00, 8'h00, 8'hb0, section_length};
    end else if (pat_word == 6'd2 || word_program) begin
      pat_data = crc_data;
    end else if (word_crc) begin
      pat_data = {pat_previous, crc_next[31:8]};
    end else if (pat_word == crc_word_index + 6'd1) begin
      pat_data = {pat_previous, 24'hffffff};
    end else begin
      pat_data = 32'hffffffff;
    end
  end

  assign issue_pat = state == STATE_EMIT && credit_ok && !(word_program && fetch_remaining == 2'd0);

  logic start_clock;

  clock_gate u_start_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (pat_start),
    .test_enable (test_enable),
    .gated_clock (start_clock)
  );

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      pat_channel <= '0;
      pat_flip <= 1'b0;
      pat_version_value <= 5'd0;
      pat_continuity_value <= 4'd0;
      pat_table_version <= 1'b0;
    end else begin
      pat_channel <= due_channel;
      pat_flip <= flip_due[due_channel];
      pat_version_value <= pat_version[due_channel];
      pat_continuity_value <= pat_continuity[due_channel];
      pat_table_version <= table_version[due_channel];
    end
  end

  // The CRC is loaded only on the words that it covers.
  logic crc_clock;

  clock_gate u_crc_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (issue_pat & (pat_word == 6'd1 | pat_word == 6'd2 | word_program)),
    .test_enable (test_enable),
    .gated_clock (crc_clock)
  );

  always_ff @(posedge crc_clock or negedge rst_n) begin
    if (!rst_n) begin
      pat_crc <= 32'd0;
    end else begin
      pat_crc <= crc_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_issued <= 4'd0;
      count_received <= 4'd0;
      program_valid <= 16'd0;
      program_count <= 5'd0;
      pat_word <= 6'd0;
      pat_previous <= 8'd0;
      fetch_left <= 8'd0;
      fetch_wait <= 1'b0;
      fetched_word <= 3'd0;
      fetch_remaining <= 2'd0;
    end else begin
      if (pat_start) begin
        count_issued <= 4'd0;
        count_received <= 4'd0;
        program_count <= 5'd0;
        pat_word <= 6'd0;
        pat_previous <= 8'd0;
        fetch_wait <= 1'b0;
        fetch_remaining <= 2'd0;
      end

      // counting pass
      if (count_request && program_read_ready) begin
        count_issued <= count_issued + 4'd1;
      end
      if (state == STATE_COUNT && program_read_data_valid) begin
        count_received <= count_received + 4'd1;
        for (int j = 0; j < 8; j++) begin
          if (count_received[2:0] == 3'(j)) begin
            program_valid[2 * j +: 2] <= {program_read_data[63], program_read_data[31]};
          end
        end
        program_count <= program_count + 5'(program_read_data[63]) + 5'(program_read_data[31]);
      end
      if (state == STATE_COUNT && count_received[3]) begin
        for (int j = 0; j < 8; j++) begin
          fetch_left[j] <= |program_valid[2 * j +: 2];
        end
      end

      // sending pass
      if (fetch_request && program_read_ready) begin
        for (int j = 0; j < 8; j++) begin
          if (fetch_word == 3'(j)) begin
            fetch_left[j] <= 1'b0;
          end
        end
        fetched_word <= fetch_word;
        fetch_wait <= 1'b1;
      end
      if (state == STATE_EMIT && program_read_data_valid) begin
        fetch_remaining <= program_valid[2 * fetched_word +: 2];
        fetch_wait <= 1'b0;
      end
      if (issue_pat) begin
        pat_word <= pat_word + 6'd1;
        if (word_program) begin
          pat_previous <= program_item[7:0];
          if (fetch_remaining[0]) begin
            fetch_remaining[0] <= 1'b0;
          end else begin
            fetch_remaining[1] <= 1'b0;
          end
        end
        if (word_crc) begin
          pat_previous <= crc_next[7:0];
        end
      end
    end
  end

  // The pair of programs carries no reset, it is read only under fetch_remaining.
  logic fetch_clock;

  clock_gate u_fetch_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (state == STATE_EMIT & program_read_data_valid),
    .test_enable (test_enable),
    .gated_clock (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    for (int k = 0; k < 2; k++) begin
      fetch_number[k] <= program_read_data[32 * k +: 16];
      fetch_pid[k] <= program_read_data[32 * k + 16 +: 13];
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pat_start) begin
            state <= STATE_COUNT;
          end else if (packet_take) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (data_last_read) begin
            state <= STATE_IDLE;
          end
        end
        STATE_COUNT: begin
          if (count_received[3]) begin
            state <= STATE_EMIT;
          end
        end
        default: begin
          if (issue_pat && pat_word == 6'(LAST_WORD)) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pat_sent_valid <= 1'b0;
      pat_sent_channel <= 6'd0;
    end else begin
      pat_sent_valid <= issue_pat && pat_word == 6'(LAST_WORD) && pat_flip;
      pat_sent_channel <= pat_channel_number;
    end
  end

  // ISSUE PIPELINE
  // A read returns two cycles after its grant and a PAT word one cycle after it is made. The
  // counting pass keeps a PAT at least two cycles behind the last read.
  logic       read_stage_1;
  logic       read_stage_2;
  word_tag_t  read_tag_1;
  word_tag_t  read_tag_2;
  logic       pat_stage;
  logic [31:0] pat_stage_data;                // its tag is read_tag_1, loaded from the same issue_tag

  always_comb begin
    if (state == STATE_EMIT) begin
      issue_tag.dest = pat_channel;
      issue_tag.last = pat_word == 6'(LAST_WORD);
      issue_tag.release_sent = 1'b0;
      issue_tag.version = pat_table_version;
    end else if (state == STATE_IDLE) begin
      issue_tag.dest = chosen_dest;
      issue_tag.last = 1'b0;
      issue_tag.release_sent = 1'b0;
      issue_tag.version = chosen_entry.version;
    end else begin
      issue_tag.dest = data_dest;
      issue_tag.last = data_word == 6'(LAST_WORD);
      issue_tag.release_sent = data_word == 6'(LAST_WORD);
      issue_tag.version = data_version;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
      read_tag_1 <= '0;
      read_tag_2 <= '0;
      pat_stage <= 1'b0;
      pat_stage_data <= '0;
    end else begin
      read_stage_1 <= issue_read;
      read_stage_2 <= read_stage_1;
      read_tag_1 <= issue_tag;
      read_tag_2 <= read_tag_1;
      pat_stage <= issue_pat;
      pat_stage_data <= pat_data;
    end
  end

  // OUTPUT FIFO
  logic                             in_valid;
  lane_word_t                       in_word;
  lane_word_t [FIFO_DEPTH-1:0]      fifo_entries;
  logic [1:0]                       fifo_read;
  logic [1:0]                       fifo_write;
  logic [1:0]                       fifo_count;
  logic                             fifo_empty;
  logic                             fifo_push;
  logic                             fifo_pop;
  logic                             forward_valid;
  lane_word_t                       forward_word;
  lane_word_t                       out_word;
  lane_word_t                       skid_word;
  logic                             out_valid;
  logic                             skid_valid;

  assign in_valid = read_stage_2 | pat_stage;
  assign in_word = read_stage_2 ? {read_data, read_tag_2} : {pat_stage_data, read_tag_1};
  assign fifo_empty = fifo_count == 2'd0;
  assign forward_valid = ~skid_valid & (~fifo_empty | in_valid);
  assign forward_word = fifo_empty ? in_word : fifo_entries[fifo_read];
  assign fifo_pop = ~skid_valid & ~fifo_empty;
  assign fifo_push = in_valid & (skid_valid | ~fifo_empty);

  // Reads and PAT words are issued only while the FIFO has room for every word still on its way.
  assign credit_ok = 3'(fifo_count) + 3'(read_stage_1) + 3'(read_stage_2) + 3'(pat_stage) < 3'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    logic entry_clock;

    clock_gate u_entry_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (fifo_push & fifo_write == 2'(k)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fifo_entries[k] <= in_word;
    end
  end

  // OUTPUT SKID REGISTER
  // egress_tready drives only the load of the output register and the skid flag, because the
  // port leaves 2.68 ns inside the block.
  logic out_load;

  assign out_load = ~out_valid | egress_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_word <= '0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | forward_valid;
        out_word <= skid_valid ? skid_word : forward_word;
      end
      if (skid_valid) begin
        skid_valid <= ~out_load;
      end else begin
        skid_valid <= forward_valid & ~out_load;
      end
    end
  end

  logic skid_clock;

  clock_gate u_skid_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (~skid_valid),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= forward_word;
  end

  assign egress_tdata = out_word.data;
  assign egress_tdest = out_word.tag.dest;
  assign egress_tlast = out_word.tag.last;
  assign egress_tvalid = out_valid;

  // RELEASES
  // The last word of a data packet is known taken one cycle later, from registered copies of
  // the ready and of the word on the port.
  logic                  ready_seen;
  logic                  shown_release;
  logic [DEST_WIDTH-1:0] shown_dest;
  logic                  shown_version;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      shown_release <= 1'b0;
      shown_dest <= '0;
      shown_version <= 1'b0;
    end else begin
      ready_seen <= egress_tready;
      shown_release <= out_valid & out_word.tag.release_sent;
      shown_dest <= out_word.tag.dest;
      shown_version <= out_word.tag.version;
    end
  end

  assign sent_event = ready_seen & shown_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_hold_valid <= 1'b0;
      drop_hold_channel <= 6'd0;
      drop_hold_version <= 1'b0;
      release_valid <= 1'b0;
      release_channel <= 6'd0;
      release_version <= 1'b0;
      stale_drop <= 1'b0;
    end else begin
      if (sent_event) begin
        release_valid <= 1'b1;
        release_channel <= 6'(FIRST_CHANNEL) + 6'(shown_dest);
        release_version <= shown_version;
      end else begin
        release_valid <= drop_hold_valid;
        release_channel <= drop_hold_channel;
        release_version <= drop_hold_version;
      end
      if (stale_take) begin
        drop_hold_valid <= 1'b1;
        drop_hold_channel <= chosen_entry.channel;
        drop_hold_version <= chosen_entry.version;
      end else if (!sent_event) begin
        drop_hold_valid <= 1'b0;
      end
      stale_drop <= stale_take;
    end
  end

endmodule
