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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                       session_command,       // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                      row_read_data,         // bits 31 to 29 of each half are spare
  /* verilator lint_on UNUSEDSIGNAL */

  // STATE WORD WRITE AND READ
  output logic                              state_write_valid,
  output logic [7:0]                        state_write_session,
  output logic [63:0]                       state_write_data,
  input  logic                              state_write_ready,
  output logic                              state_read_valid,
  output logic [7:0]                        state_read_session,
  input  logic                              state_read_ready,
  input  logic                              state_read_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                       state_read_data,       // a LEAVE needs only bandwidth and slot
  /* verilator lint_on UNUSEDSIGNAL */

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

  // SECTION CONTEXT FREE AFTER A LEAVE
  output logic                              section_free_valid,
  output logic [7:0]                        section_free_session,

  // PROGRAM LIST WRITE
  output logic                              program_write_valid,
  output logic [$clog2(CHANNELS)+3:0]       program_write_address, // {version, channel, word}
  output logic [63:0]                       program_write_data,
  output logic [63:0]                       program_write_mask,
  input  logic                              program_write_ready
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int PROGRAM_ADDRESS_BITS = CHANNEL_BITS + 4;
  localparam int LANE_CHANNELS = CHANNELS / LANES;
  localparam int RECORDS = LANES;          // one change record for each egress lane
  localparam int CHECK_STEPS = 6;
  localparam logic [5:0] CHANNEL_COUNT = 6'(CHANNELS);

  typedef enum logic [3:0] {
    STATE_SWEEP,
    STATE_IDLE,
    STATE_CHECK,
    STATE_JOIN_WRITE,
    STATE_LEAVE_READ,
    STATE_LEAVE_WRITE,
    STATE_FLIP,
    STATE_MIRROR_READ,
    STATE_MIRROR_WRITE
  } controller_state_t;

  // Pending change awaiting its mirror copy
  typedef struct packed {
    logic        joining;                  // 0 for a LEAVE
    logic [7:0]  session;
    logic [5:0]  channel;
    logic        version;                  // live version after the flip
    logic [3:0]  slot;
    logic [12:0] pmt_pid;
    logic [15:0] program_number;
  } change_record_t;

  controller_state_t state;
  logic [2:0] check_step;

  // COMMAND REGISTER
  logic [63:9] command;                    // bits 8 to 0 are reserved in every command
  logic command_pending;
  logic command_take;
  logic command_clock;

  assign command_take = session_command_valid & session_command_ready;

  clock_gate u_command_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (command_take),
    .test_enable (test_enable),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= session_command[63:9];
    end
  end

  // Command fields
  logic [3:0] command_opcode;
  logic [7:0] command_session;
  logic [2:0] command_entry_index;
  map_entry_t command_entry;
  logic [5:0] command_channel;
  logic [15:0] command_program_number;
  logic [15:0] command_bandwidth;
  logic [4:0] command_version;

  assign command_opcode = command[63:60];
  assign command_session = command[59:52];
  assign command_entry_index = command[51:49];
  assign command_entry.valid = command[48];
  assign command_entry.kind = command[47:46];
  assign command_entry.input_pid = command[45:33];
  assign command_entry.output_pid = command[32:20];
  assign command_channel = command[51:46];
  assign command_program_number = command[45:30];
  assign command_bandwidth = command[29:14];
  assign command_version = command[13:9];

  // STAGING ROW
  logic [7:0] staging_session;
  logic [MAP_ENTRIES-1:0] staging_valid;
  map_entry_t [MAP_ENTRIES-1:0] staging_entry;
  logic [MAP_ENTRIES-1:0] staging_clock;
  logic [MAP_ENTRIES-1:0] staging_write;
  logic staging_clear;
  logic staging_map;
  logic staging_has_pmt;
  logic [12:0] staging_pmt_pid;

  for (genvar entry = 0; entry < MAP_ENTRIES; entry++) begin : g_staging
    assign staging_write[entry] = staging_map & (command_entry_index == entry);

    clock_gate u_entry_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (staging_write[entry]),
      .test_enable (test_enable),
      .gated_clock (staging_clock[entry])
    );

    map_entry_t entry_value;

    always_ff @(posedge staging_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= command_entry;
      end
    end

    assign staging_entry[entry] = entry_value;
  end

  // A MAP for another session drops every entry of the old one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_session <= '0;
      staging_valid <= '0;
    end else if (staging_map) begin
      staging_session <= command_session;
      for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
        if (staging_write[entry]) begin
          staging_valid[entry] <= command_entry.valid;
        end else if (staging_session != command_session) begin
          staging_valid[entry] <= 1'b0;
        end
      end
    end else if (staging_clear) begin
      staging_valid <= '0;
    end
  end

  // Lowest valid PMT entry
  always_comb begin
    staging_has_pmt = 1'b0;
    staging_pmt_pid = '0;
    for (int entry = MAP_ENTRIES - 1; entry >= 0; entry--) begin
      if (staging_valid[entry] && staging_entry[entry].kind == KIND_PMT) begin
        staging_has_pmt = 1'b1;
        staging_pmt_pid = staging_entry[entry].output_pid;
      end
    end
  end

  // CHANGE RECORDS
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_pat_seen;
  logic [RECORDS-1:0] record_eligible;
  change_record_t [RECORDS-1:0] record;
  logic [RECORDS-1:0] record_clock;
  logic [RECORDS-1:0] record_allocate;
  logic [RECORDS-1:0] record_free;
  logic [RECORDS-1:0] record_pat_hit;
  logic [RECORDS-1:0] record_candidate;
  change_record_t record_new;
  logic [1:0] record_lane;
  logic [1:0] mirror_index;
  logic [1:0] candidate_index;
  logic candidate_any;

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    clock_gate u_record_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (record_allocate[index]),
      .test_enable (test_enable),
      .gated_clock (record_clock[index])
    );

    change_record_t record_value;

    always_ff @(posedge record_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        record_value <= '0;
      end else begin
        record_value <= record_new;
      end
    end

    assign record[index] = record_value;

    assign record_pat_hit[index] = pat_sent_valid[index] & (pat_sent_channel[index] == record[index].channel);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_valid[index] <= 1'b0;
        record_pat_seen[index] <= 1'b0;
        record_eligible[index] <= 1'b0;
      end else begin
        if (record_allocate[index]) begin
          record_valid[index] <= 1'b1;
        end else if (record_free[index]) begin
          record_valid[index] <= 1'b0;
        end

        if (record_allocate[index]) begin
          record_pat_seen[index] <= 1'b0;
        end else if (record_valid[index] && record_pat_hit[index]) begin
          record_pat_seen[index] <= 1'b1;
        end

        record_eligible[index] <= record_valid[index] & record_pat_seen[index] & (record[index].channel < CHANNEL_COUNT) & old_version_idle[record[index].channel[CHANNEL_BITS-1:0]];
      end
    end
  end

  // The eligible flags lag a cycle, so a record freed last cycle is masked by its valid bit
  assign record_candidate = record_eligible & record_valid;

  always_comb begin
    candidate_any = 1'b0;
    candidate_index = '0;
    for (int index = RECORDS - 1; index >= 0; index--) begin
      if (record_candidate[index]) begin
        candidate_any = 1'b1;
        candidate_index = 2'(index);
      end
    end
  end

  // Egress lane of a channel
  function automatic logic [1:0] lane_of(input logic [5:0] channel);
    lane_of = 2'd0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (channel >= 6'(lane * LANE_CHANNELS)) begin
        lane_of = 2'(lane);
      end
    end
  endfunction

  // SESSION AND CHANNEL STATE
  logic [SESSIONS-1:0] joined;
  logic [CHANNELS-1:0][15:0] used_slots;
  logic [CHANNELS-1:0] channel_clock;
  logic [CHANNELS-1:0] channel_update;
  logic [16:0] committed_next;
  logic [15:0] used_next;
  logic joined_write;
  logic joined_value;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign channel_update[channel] = (state == STATE_FLIP) & (flip_channel == channel);

    clock_gate u_channel_gate (
      .clock       (clk),
      .rst_n       (rst_n),
      .enable      (channel_update[channel]),
      .test_enable (test_enable),
      .gated_clock (channel_clock[channel])
    );

    logic [16:0] committed_value;
    logic [15:0] used_value;

    always_ff @(posedge channel_clock[channel] or negedge rst_n) begin
      if (!rst_n) begin
        committed_value <= '0;
        used_value <= '0;
      end else begin
        committed_value <= committed_next;
        used_value <= used_next;
      end
    end

    assign committed[channel] = committed_value;
    assign used_slots[channel] = used_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joined <= '0;
    end else if (joined_write) begin
      for (int session = 0; session < SESSIONS; session++) begin
        if (flip_session == 8'(session)) begin
          joined[session] <= joined_value;
        end
      end
    end
  end

  // CHECK PIPELINE
  logic check_joined;
  logic check_session_busy;
  logic check_lane_busy;
  logic check_staging_match;
  logic check_staging_pmt;
  logic [12:0] check_pmt_pid;
  logic [5:0] check_channel;
  logic check_bad_channel;
  logic [16:0] check_committed;
  logic [15:0] check_capacity;
  logic [15:0] check_used;
  logic check_version;
  logic [16:0] check_sum;
  logic [3:0] check_slot;
  logic check_list_full;
  logic check_over;
  logic [CHANNEL_BITS-1:0] check_index;
  logic session_busy;

  assign check_index = check_channel[CHANNEL_BITS-1:0];
  assign channel_query_session = command_session;

  always_comb begin
    session_busy = 1'b0;
    for (int index = 0; index < RECORDS; index++) begin
      if (record_valid[index] && record[index].session == command_session) begin
        session_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_joined <= 1'b0;
      check_session_busy <= 1'b0;
      check_lane_busy <= 1'b0;
      check_staging_match <= 1'b0;
      check_staging_pmt <= 1'b0;
      check_pmt_pid <= '0;
      check_channel <= '0;
      check_bad_channel <= 1'b0;
      check_committed <= '0;
      check_capacity <= '0;
      check_used <= '0;
      check_version <= 1'b0;
      check_sum <= '0;
      check_slot <= '0;
      check_list_full <= 1'b0;
      check_over <= 1'b0;
    end else if (state == STATE_CHECK) begin
      case (check_step)
        3'd0: begin
          check_joined <= joined[command_session];
          check_session_busy <= session_busy;
          check_staging_match <= staging_session == command_session;
          check_staging_pmt <= staging_has_pmt;
          check_pmt_pid <= staging_pmt_pid;
        end
        3'd1: begin
          // The query has been presented since the command was taken, so a registered answer is ready too
          check_channel <= (command_opcode == COMMAND_JOIN) ? command_channel : channel_query_value;
          check_bad_channel <= command_channel >= CHANNEL_COUNT;
        end
        3'd2: begin
          check_committed <= committed[check_index];
          check_capacity <= capacity[check_index];
          check_used <= used_slots[check_index];
          check_version <= live_version[check_index];
          // A busy channel holds its lane's record, so the record stands for the channel too
          check_lane_busy <= record_valid[lane_of(check_channel)] & (check_channel < CHANNEL_COUNT);
        end
        3'd3: begin
          check_sum <= check_committed + {1'b0, command_bandwidth};
          check_list_full <= &check_used;
          for (int slot = PROGRAM_SLOTS - 1; slot >= 0; slot--) begin
            if (!check_used[slot]) begin
              check_slot <= 4'(slot);
            end
          end
        end
        3'd4: begin
          check_over <= check_sum > {1'b0, check_capacity};
        end
        default: begin
        end
      endcase
    end
  end

  // DECISION
  logic decide;
  logic [3:0] decision_code;
  logic decision_start;

  assign decide = (state == STATE_CHECK) & (check_step == 3'(CHECK_STEPS - 1));

  always_comb begin
    decision_code = STATUS_OK;
    decision_start = 1'b0;
    case (command_opcode)
      COMMAND_MAP: begin
      end
      COMMAND_QUERY: begin
      end
      COMMAND_JOIN: begin
        if (check_session_busy || check_lane_busy) begin
          decision_code = STATUS_BUSY;
        end else if (check_bad_channel) begin
          decision_code = STATUS_BAD_CHANNEL;
        end else if (check_joined) begin
          decision_code = STATUS_NOT_FREE;
        end else if (!check_staging_match || !check_staging_pmt) begin
          decision_code = STATUS_NO_MAP;
        end else if (check_over) begin
          decision_code = STATUS_OVER_CAPACITY;
        end else if (check_list_full) begin
          decision_code = STATUS_LIST_FULL;
        end else begin
          decision_start = 1'b1;
        end
      end
      COMMAND_LEAVE: begin
        // A session that is not joined has no channel to be busy
        if (check_session_busy || (check_joined && check_lane_busy)) begin
          decision_code = STATUS_BUSY;
        end else if (!check_joined) begin
          decision_code = STATUS_NOT_JOINED;
        end else begin
          decision_start = 1'b1;
        end
      end
      default: begin
        decision_code = STATUS_BAD_COMMAND;
      end
    endcase
  end

  assign staging_map = decide & (command_opcode == COMMAND_MAP);

  // OPERATION REGISTERS
  // Every table access of a command or a mirror copy takes its session, channel, version and slot from here.
  logic [7:0] operation_session;
  logic [5:0] operation_channel;
  logic operation_version;                 // version written, the one not live
  logic [3:0] operation_slot;
  program_entry_t operation_entry;
  logic operation_join;
  logic operation_row_staging;
  logic operation_row_hold;
  logic [15:0] leave_bandwidth;
  logic write_started;

  logic row_pending;
  logic state_pending;
  logic counter_pending;
  logic program_pending;
  logic state_read_pending;
  logic row_read_pending;
  logic set_channel_pulse;
  logic flip_pulse;
  logic writes_done;
  logic mirror_start;
  logic command_start;
  logic mirror_owed;
  logic finish;
  logic [31:0] finish_status;

  assign writes_done = ~row_pending & ~state_pending & ~counter_pending & ~program_pending;
  assign mirror_start = (state == STATE_IDLE) & candidate_any & (~command_pending | mirror_owed);
  assign command_start = (state == STATE_IDLE) & command_pending & ~mirror_start;

  // Row hold for the mirror copy of a JOIN
  logic [MAP_ENTRIES-1:0][28:0] row_hold;
  logic row_hold_clock;
  logic row_hold_load;

  assign row_hold_load = (state == STATE_MIRROR_READ) & row_read_data_valid;

  clock_gate u_row_hold_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (row_hold_load),
    .test_enable (test_enable),
    .gated_clock (row_hold_clock)
  );

  always_ff @(posedge row_hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_hold <= '0;
    end else begin
      for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
        row_hold[entry] <= row_read_data[32*entry +: 29];
      end
    end
  end

  // SWEEP COUNTERS
  logic [8:0] sweep_row;
  logic [7:0] sweep_state;
  logic [7:0] sweep_counter;
  logic [PROGRAM_ADDRESS_BITS-1:0] sweep_program;
  logic sweep_row_done;
  logic sweep_state_done;
  logic sweep_counter_done;
  logic sweep_program_done;
  logic sweep_end;

  assign sweep_end = sweep_row_done & sweep_state_done & sweep_counter_done & sweep_program_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_row <= '0;
      sweep_state <= '0;
      sweep_counter <= '0;
      sweep_program <= '0;
      sweep_row_done <= 1'b0;
      sweep_state_done <= 1'b0;
      sweep_counter_done <= 1'b0;
      sweep_program_done <= 1'b0;
    end else if (state == STATE_SWEEP) begin
      if (row_write_valid && row_write_ready) begin
        sweep_row <= sweep_row + 9'd1;
        sweep_row_done <= &sweep_row;
      end
      if (state_write_valid && state_write_ready) begin
        sweep_state <= sweep_state + 8'd1;
        sweep_state_done <= &sweep_state;
      end
      if (counter_write_valid && counter_write_ready) begin
        sweep_counter <= sweep_counter + 8'd1;
        sweep_counter_done <= &sweep_counter;
      end
      if (program_write_valid && program_write_ready) begin
        sweep_program <= sweep_program + 1'b1;
        sweep_program_done <= &sweep_program;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SWEEP;
      check_step <= '0;
      operation_session <= '0;
      operation_channel <= '0;
      operation_version <= 1'b0;
      operation_slot <= '0;
      operation_entry <= '0;
      operation_join <= 1'b0;
      operation_row_staging <= 1'b0;
      operation_row_hold <= 1'b0;
      leave_bandwidth <= '0;
      write_started <= 1'b0;
      row_pending <= 1'b0;
      state_pending <= 1'b0;
      counter_pending <= 1'b0;
      program_pending <= 1'b0;
      state_read_pending <= 1'b0;
      row_read_pending <= 1'b0;
      set_channel_pulse <= 1'b0;
      flip_pulse <= 1'b0;
      mirror_owed <= 1'b0;
      mirror_index <= '0;
    end else begin
      set_channel_pulse <= 1'b0;
      flip_pulse <= 1'b0;

      // Handshakes
      if (row_write_ready) begin
        row_pending <= 1'b0;
      end
      if (state_write_ready) begin
        state_pending <= 1'b0;
      end
      if (counter_write_ready) begin
        counter_pending <= 1'b0;
      end
      if (program_write_ready) begin
        program_pending <= 1'b0;
      end
      if (state_read_ready) begin
        state_read_pending <= 1'b0;
      end
      if (row_read_ready) begin
        row_read_pending <= 1'b0;
      end

      if (finish) begin
        mirror_owed <= 1'b1;
      end

      case (state)
        STATE_SWEEP: begin
          if (sweep_end) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (mirror_start) begin
            mirror_owed <= 1'b0;
            mirror_index <= candidate_index;
            operation_session <= record[candidate_index].session;
            operation_channel <= record[candidate_index].channel;
            operation_version <= ~record[candidate_index].version;
            operation_slot <= record[candidate_index].slot;
            operation_entry.valid <= record[candidate_index].joining;
            operation_entry.reserved <= '0;
            operation_entry.pmt_pid <= record[candidate_index].pmt_pid;
            operation_entry.program_number <= record[candidate_index].program_number;
            operation_join <= record[candidate_index].joining;
            operation_row_staging <= 1'b0;
            operation_row_hold <= record[candidate_index].joining;
            if (record[candidate_index].joining) begin
              row_read_pending <= 1'b1;
              state <= STATE_MIRROR_READ;
            end else begin
              row_pending <= 1'b1;
              program_pending <= 1'b1;
              state <= STATE_MIRROR_WRITE;
            end
          end else if (command_start) begin
            check_step <= '0;
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          check_step <= check_step + 3'd1;
          if (decide) begin
            operation_session <= command_session;
            operation_channel <= check_channel;
            operation_version <= ~check_version;
            operation_slot <= check_slot;
            operation_entry.valid <= command_opcode == COMMAND_JOIN;
            operation_entry.reserved <= '0;
            operation_entry.pmt_pid <= check_pmt_pid;
            operation_entry.program_number <= command_program_number;
            operation_join <= command_opcode == COMMAND_JOIN;
            operation_row_staging <= command_opcode == COMMAND_JOIN;
            operation_row_hold <= 1'b0;
            write_started <= 1'b0;
            if (!decision_start) begin
              state <= STATE_IDLE;
            end else if (command_opcode == COMMAND_JOIN) begin
              // The session's channel is set a cycle ahead of its row write
              set_channel_pulse <= 1'b1;
              state_pending <= 1'b1;
              counter_pending <= 1'b1;
              program_pending <= 1'b1;
              state <= STATE_JOIN_WRITE;
            end else begin
              state_read_pending <= 1'b1;
              state <= STATE_LEAVE_READ;
            end
          end
        end

        STATE_JOIN_WRITE: begin
          if (!write_started) begin
            write_started <= 1'b1;
            row_pending <= 1'b1;
          end else if (writes_done) begin
            flip_pulse <= 1'b1;
            state <= STATE_FLIP;
          end
        end

        STATE_LEAVE_READ: begin
          if (state_read_data_valid && !state_read_pending) begin
            leave_bandwidth <= state_read_data[47:32];
            operation_slot <= state_read_data[31:28];
            row_pending <= 1'b1;
            program_pending <= 1'b1;
            state <= STATE_LEAVE_WRITE;
          end
        end

        STATE_LEAVE_WRITE: begin
          if (writes_done) begin
            flip_pulse <= 1'b1;
            state <= STATE_FLIP;
          end
        end

        STATE_FLIP: begin
          state <= STATE_IDLE;
        end

        STATE_MIRROR_READ: begin
          if (row_read_data_valid && !row_read_pending) begin
            row_pending <= 1'b1;
            program_pending <= 1'b1;
            state <= STATE_MIRROR_WRITE;
          end
        end

        STATE_MIRROR_WRITE: begin
          if (writes_done) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // FLIP EFFECTS
  assign joined_write = state == STATE_FLIP;
  assign joined_value = operation_join;
  assign staging_clear = (state == STATE_FLIP) & operation_join;
  assign committed_next = operation_join ? check_sum : check_committed - {1'b0, leave_bandwidth};
  assign used_next = operation_join ? (check_used | (16'd1 << operation_slot)) : (check_used & ~(16'd1 << operation_slot));

  always_comb begin
    record_allocate = '0;
    record_free = '0;
    for (int record_index = 0; record_index < RECORDS; record_index++) begin
      if (state == STATE_FLIP && record_lane == $bits(record_lane)'(record_index)) begin
        record_allocate[record_index] = 1'b1;
      end
      if (state == STATE_MIRROR_WRITE && writes_done && mirror_index == $bits(mirror_index)'(record_index)) begin
        record_free[record_index] = 1'b1;
      end
    end
  end

  assign record_lane = lane_of(operation_channel);

  assign record_new.joining = operation_join;
  assign record_new.session = operation_session;
  assign record_new.channel = operation_channel;
  assign record_new.version = operation_version;
  assign record_new.slot = operation_slot;
  assign record_new.pmt_pid = operation_entry.pmt_pid;
  assign record_new.program_number = operation_entry.program_number;

  // STATUS
  assign finish = decide & ~decision_start | (state == STATE_FLIP);

  always_comb begin
    finish_status = '0;
    finish_status[31:28] = command_opcode;
    finish_status[23:16] = command_session;
    if (decide) begin
      finish_status[27:24] = decision_code;
    end else begin
      finish_status[27:24] = STATUS_OK;
    end
    if (command_opcode == COMMAND_QUERY) begin
      finish_status[15] = check_joined;
      finish_status[14] = check_session_busy;
      finish_status[13:8] = check_joined ? check_channel : 6'd0;
    end
  end

  logic status_clock;

  clock_gate u_status_gate (
    .clock       (clk),
    .rst_n       (rst_n),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clock (status_clock)
  );

  // Every output leaves from a register, the reserved bits too, so that its port has a timing arc.
  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      session_status <= '0;
    end else begin
      session_status <= finish_status;
    end
  end

  logic status_take;
  logic command_pending_next;
  logic status_valid_next;

  assign status_take = session_status_valid & session_status_ready;
  assign command_pending_next = command_take | (command_pending & ~finish);
  assign status_valid_next = finish | (session_status_valid & ~status_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      session_status_valid <= 1'b0;
      session_command_ready <= 1'b0;
      sweep_active <= 1'b1;
    end else begin
      command_pending <= command_pending_next;
      session_status_valid <= status_valid_next;
      if (state == STATE_SWEEP) begin
        sweep_active <= ~sweep_end;
        // The lanes' tready follows sweep_active through one register, so ready rises a cycle later too
        session_command_ready <= 1'b0;
      end else begin
        session_command_ready <= ~command_pending_next & ~status_valid_next;
      end
    end
  end

  // TABLE PORTS
  logic sweeping;

  assign sweeping = state == STATE_SWEEP;

  assign row_write_valid = sweeping ? ~sweep_row_done : row_pending;
  assign row_write_version = sweeping ? sweep_row[8] : operation_version;
  assign row_write_session = sweeping ? sweep_row[7:0] : operation_session;

  always_comb begin
    row_write_data = '0;
    for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
      row_write_data[32*entry +: 29] = ({29{operation_row_staging & ~sweeping}} & staging_entry[entry] & {29{staging_valid[entry]}}) | ({29{operation_row_hold & ~sweeping}} & row_hold[entry]);
    end
  end

  assign row_read_valid = row_read_pending;
  assign row_read_version = ~operation_version;
  assign row_read_session = operation_session;

  session_state_t join_state;

  assign join_state.program_number = command_program_number;
  assign join_state.bandwidth = command_bandwidth;
  assign join_state.program_slot = operation_slot;
  assign join_state.output_version = command_version;
  assign join_state.input_version = '0;
  assign join_state.input_version_valid = 1'b0;
  assign join_state.pmt_seen = 1'b0;
  assign join_state.reserved = '0;

  assign state_write_valid = sweeping ? ~sweep_state_done : state_pending;
  assign state_write_session = sweeping ? sweep_state : operation_session;
  assign state_write_data = sweeping ? 64'd0 : join_state;

  assign state_read_valid = state_read_pending;
  assign state_read_session = operation_session;

  assign counter_write_valid = sweeping ? ~sweep_counter_done : counter_pending;
  assign counter_write_session = sweeping ? sweep_counter : operation_session;
  assign counter_write_data = '0;

  assign program_write_valid = sweeping ? ~sweep_program_done : program_pending;
  assign program_write_address = sweeping ? sweep_program : {operation_version, operation_channel[CHANNEL_BITS-1:0], operation_slot[3:1]};
  assign program_write_data = sweeping ? 64'd0 : {operation_entry, operation_entry};
  assign program_write_mask = (sweeping | operation_slot[0]) ? {{32{1'b1}}, (sweeping ? 32'hffff_ffff : 32'd0)} : {32'd0, {32{1'b1}}};

  // SECTION FREE
  // The lanes free the session's section contexts when the mirror copy of its LEAVE is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      section_free_valid <= 1'b0;
      section_free_session <= 8'd0;
    end else begin
      section_free_valid <= (state == STATE_MIRROR_WRITE) && writes_done && !operation_join;
      section_free_session <= operation_session;
    end
  end

  // LOOKUP NOTICES
  assign set_channel_valid = set_channel_pulse;
  assign set_channel_session = operation_session;
  assign set_channel_value = operation_channel;

  assign flip_valid = flip_pulse;
  assign flip_channel = operation_channel;
  assign flip_version = operation_version;
  assign flip_session = operation_session;

endmodule
