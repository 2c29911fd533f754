`timescale 1ns/1ps

package sdvmux_model_pkg;

  import mpeg_crc_pkg::*;

  // SIZES
  // The channel count is the block's parameter, found at run time from the ports, so arrays take the largest.
  localparam int MAX_CHANNELS = 48;
  localparam int LANES = 4;
  int channels = 24;
  int lane_channels = 6;
  int tdest_bits = 3;

  function automatic void set_channels(input int count);
    channels = count;
    lane_channels = count / LANES;
    tdest_bits = $clog2(lane_channels);
  endfunction

  localparam int SESSIONS = 256;
  localparam int PACKET_WORDS = 47;
  localparam int PACKET_BYTES = 188;
  localparam int NULL_PID = 13'h1FFF;

  // OPCODES AND STATUS CODES
  localparam bit [3:0] OP_MAP = 4'h1;
  localparam bit [3:0] OP_JOIN = 4'h2;
  localparam bit [3:0] OP_LEAVE = 4'h3;
  localparam bit [3:0] OP_QUERY = 4'h4;

  localparam bit [3:0] CODE_OK = 4'd0;
  localparam bit [3:0] CODE_BUSY = 4'd1;
  localparam bit [3:0] CODE_BAD_COMMAND = 4'd2;
  localparam bit [3:0] CODE_BAD_CHANNEL = 4'd3;
  localparam bit [3:0] CODE_NOT_FREE = 4'd4;
  localparam bit [3:0] CODE_NOT_JOINED = 4'd5;
  localparam bit [3:0] CODE_NO_MAP = 4'd6;
  localparam bit [3:0] CODE_OVER_CAPACITY = 4'd7;
  localparam bit [3:0] CODE_LIST_FULL = 4'd8;

  // REGISTER ADDRESSES
  localparam bit [15:0] REG_CAPACITY = 16'h0000;
  localparam bit [15:0] REG_TSID = 16'h0100;
  localparam bit [15:0] REG_PAT_INTERVAL = 16'h0200;
  localparam bit [15:0] REG_COMMITTED = 16'h0300;
  localparam bit [15:0] REG_LANE_COUNTS = 16'h1000;
  localparam bit [15:0] REG_STALE_DROPS = 16'h1100;

  typedef struct packed {
    bit        valid;
    bit [1:0]  kind;
    bit [12:0] in_pid;
    bit [12:0] out_pid;
  } map_entry_t;

  typedef map_entry_t [7:0] map_row_t;

  function automatic string code_name(input bit [3:0] code);
    case (code)
      CODE_OK: return "OK";
      CODE_BUSY: return "BUSY";
      CODE_BAD_COMMAND: return "BAD_COMMAND";
      CODE_BAD_CHANNEL: return "BAD_CHANNEL";
      CODE_NOT_FREE: return "NOT_FREE";
      CODE_NOT_JOINED: return "NOT_JOINED";
      CODE_NO_MAP: return "NO_MAP";
      CODE_OVER_CAPACITY: return "OVER_CAPACITY";
      CODE_LIST_FULL: return "LIST_FULL";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  // COMMAND WORDS
  function automatic bit [63:0] map_command(input bit [7:0] session, input int index, input bit valid,
                                            input bit [1:0] kind, input bit [12:0] in_pid,
                                            input bit [12:0] out_pid);
    bit [63:0] word;
    word = '0;
    word[63:60] = OP_MAP;
    word[59:52] = session;
    word[51:49] = index[2:0];
    word[48] = valid;
    word[47:46] = kind;
    word[45:33] = in_pid;
    word[32:20] = out_pid;
    return word;
  endfunction

  function automatic bit [63:0] join_command(input bit [7:0] session, input bit [5:0] channel,
                                             input bit [15:0] program_number, input bit [15:0] bandwidth,
                                             input bit [4:0] version);
    bit [63:0] word;
    word = '0;
    word[63:60] = OP_JOIN;
    word[59:52] = session;
    word[51:46] = channel;
    word[45:30] = program_number;
    word[29:14] = bandwidth;
    word[13:9] = version;
    return word;
  endfunction

  function automatic bit [63:0] simple_command(input bit [3:0] opcode, input bit [7:0] session);
    bit [63:0] word;
    word = '0;
    word[63:60] = opcode;
    word[59:52] = session;
    return word;
  endfunction

  // TRANSPORT PACKET
  class ts_packet;
    bit [7:0] b[PACKET_BYTES];

    function new();
      foreach (b[i])
        b[i] = 8'hFF;
    endfunction

    function ts_packet copy();
      ts_packet other;
      other = new();
      other.b = b;
      return other;
    endfunction

    function bit [12:0] pid();
      return {b[1][4:0], b[2]};
    endfunction

    function void set_pid(input bit [12:0] value);
      b[1][4:0] = value[12:8];
      b[2] = value[7:0];
    endfunction

    function bit [3:0] cc();
      return b[3][3:0];
    endfunction

    function bit [1:0] afc();
      return b[3][5:4];
    endfunction

    function bit has_payload();
      return b[3][4];
    endfunction

    function bit pusi();
      return b[1][6];
    endfunction

    function bit [31:0] word(input int index);
      return {b[4*index], b[4*index+1], b[4*index+2], b[4*index+3]};
    endfunction

    function void set_word(input int index, input bit [31:0] value);
      {b[4*index], b[4*index+1], b[4*index+2], b[4*index+3]} = value;
    endfunction

    function bit [11:0] section_length();
      return {b[6][3:0], b[7]};
    endfunction

    // Section starts at byte 5 when the pointer field is 0
    function void set_crc();
      byte unsigned section[$];
      bit [31:0] crc;
      int crc_at;
      crc_at = 8 + section_length() - 4;
      for (int i = 5; i < crc_at; i++)
        section.push_back(b[i]);
      crc = crc32_mpeg(section);
      {b[crc_at], b[crc_at+1], b[crc_at+2], b[crc_at+3]} = crc;
    endfunction
  endclass

  // PMT SECTIONS
  localparam int SECTION_LENGTH_MAX = 1021;
  localparam int SECTION_CONTEXTS = 4;       // open sections a lane can hold
  localparam int START_PAYLOAD = 183;        // section bytes in a start packet, from byte 5
  localparam int CONTINUATION_PAYLOAD = 184; // section bytes in a continuation packet, from byte 4

  typedef enum int {
    PMT_DROPPED,      // does not fit, counted
    PMT_IGNORED,      // continuation with no open section, dropped and not counted
    PMT_PASSED,       // no payload, forwarded with only its header rewritten
    PMT_OPEN,         // forwarded, its section stays open
    PMT_COMPLETED,    // forwarded, it holds the section's last CRC byte
    PMT_CLOSED        // forwarded, its section closes without being completed
  } pmt_outcome_t;

  // Section position of the first byte that a packet of the section carries; part 0 is the start packet
  function automatic int section_first(input int part);
    if (part == 0)
      return 0;
    return START_PAYLOAD + CONTINUATION_PAYLOAD * (part - 1);
  endfunction

  function automatic int section_parts(input int length);
    if (length <= START_PAYLOAD)
      return 1;
    return 1 + (length - START_PAYLOAD + CONTINUATION_PAYLOAD - 1) / CONTINUATION_PAYLOAD;
  endfunction

  // Every rule of a start packet except the free context
  function automatic bit pmt_start_fits(input ts_packet packet);
    if (!packet.pusi())
      return 0;
    if (packet.afc() != 2'b01)
      return 0;
    if (packet.b[4] != 8'h00)
      return 0;
    if (packet.b[5] != 8'h02)
      return 0;
    if (!packet.b[6][7])
      return 0;
    if (packet.section_length() < 13 || packet.section_length() > SECTION_LENGTH_MAX)
      return 0;
    return 1;
  endfunction

  // Only a section that goes on past its start packet takes a context
  function automatic bit pmt_needs_context(input ts_packet packet);
    return 3 + int'(packet.section_length()) > START_PAYLOAD;
  endfunction

  function automatic bit [12:0] map_pid(input map_row_t row, input bit [12:0] pid);
    for (int i = 0; i < 8; i++)
      if (row[i].valid && row[i].in_pid == pid)
        return row[i].out_pid;
    return 13'h1FFF;
  endfunction

  // Top five output bits for the first byte of an elementary_PID whose second byte is in the next
  // packet. known is clear when the valid entries with these top input bits differ in their output.
  function automatic void map_pid_top(input map_row_t row, input bit [4:0] top, output bit [4:0] written,
                                      output bit known);
    bit found;
    found = 0;
    known = 1;
    written = 5'h1F;
    for (int i = 0; i < 8; i++)
      if (row[i].valid && row[i].in_pid[12:8] == top) begin
        if (found && row[i].out_pid[12:8] != written)
          known = 0;
        written = row[i].out_pid[12:8];
        found = 1;
      end
  endfunction

  function automatic bit [4:0] pmt_output_version(input bit [4:0] out_version, input bit record_valid,
                                                  input bit [4:0] record, input bit [4:0] upstream);
    if (record_valid && upstream != record)
      return out_version + 5'd1;
    return out_version;
  endfunction

  // PMT REWRITE
  // Rewrites the section bytes that have arrived, with positions counted over the whole section and
  // every elementary_PID mapped whole. split is the position of an elementary_PID's first byte when
  // it is the last byte that has arrived, else -1.
  function automatic void rewrite_section(input bit [7:0] received[$], input int length, input map_row_t row,
                                          input bit [15:0] program_number, input bit [4:0] version,
                                          output bit [7:0] rewritten[$], output int split);
    bit [7:0] value;
    bit [12:0] pid;
    int have;
    int crc_at;
    int position;
    rewritten = received;
    have = received.size();
    crc_at = length - 4;
    split = -1;
    rewritten[3] = program_number[15:8];
    rewritten[4] = program_number[7:0];
    value = rewritten[5];
    value[5:1] = version;
    rewritten[5] = value;
    if (10 <= crc_at) begin
      pid = map_pid(row, {received[8][4:0], received[9]});
      value = rewritten[8];
      value[4:0] = pid[12:8];
      rewritten[8] = value;
      rewritten[9] = pid[7:0];
    end

    // elementary stream entries
    position = 12 + {received[10][3:0], received[11]};
    while (position + 2 < crc_at) begin
      if (position + 1 >= have)
        break;
      if (position + 2 >= have) begin
        split = position + 1;
        break;
      end
      pid = map_pid(row, {received[position+1][4:0], received[position+2]});
      value = rewritten[position+1];
      value[4:0] = pid[12:8];
      rewritten[position+1] = value;
      rewritten[position+2] = pid[7:0];
      if (position + 4 >= have)
        break;
      position = position + 5 + {received[position+3][3:0], received[position+4]};
    end
  endfunction

  // One open section of a session on one lane
  class pmt_section;
    int        lane;
    int        length;           // 3 + section_length
    int        parts;            // packets taken so far
    bit [3:0]  counter;          // ingress continuity counter of its last packet with payload
    bit [4:0]  input_version;
    bit [4:0]  output_version;
    bit [7:0]  received[$];      // section bytes as they came
    bit [7:0]  written[$];       // section bytes as they went out
    int        split_at;         // first byte of an elementary_PID that ended the last packet, else -1

    function new();
      split_at = -1;
    endfunction

    function pmt_section copy();
      pmt_section other;
      other = new();
      other.lane = lane;
      other.length = length;
      other.parts = parts;
      other.counter = counter;
      other.input_version = input_version;
      other.output_version = output_version;
      other.received = received;
      other.written = written;
      other.split_at = split_at;
      return other;
    endfunction

    // Takes the packet's payload and rewrites the packet's section bytes in place. check_bytes is
    // the number of leading packet bytes whose value is specified.
    function pmt_outcome_t take(input ts_packet packet, input map_row_t row, input bit [15:0] program_number,
                                output int check_bytes);
      bit [7:0] rewritten[$];
      bit [7:0] value;
      bit [4:0] top;
      bit [31:0] crc;
      byte unsigned covered[$];
      bit known;
      int split;
      int first;
      int offset;
      int crc_at;
      check_bytes = PACKET_BYTES;
      first = received.size();
      offset = (parts == 0) ? 5 - first : 4 - first;
      for (int i = offset + first; i < PACKET_BYTES && received.size() < length; i++)
        received.push_back(packet.b[i]);
      counter = packet.cc();
      parts++;
      rewrite_section(received, length, row, program_number, output_version, rewritten, split);

      // The second byte of a split elementary_PID ends the section when the whole PID's top bits are
      // not those written. It is still mapped, and the bytes after it are not specified.
      if (split_at >= 0 && rewritten[split_at][4:0] != written[split_at][4:0]) begin
        packet.b[split_at + 1 + offset] = rewritten[split_at + 1];
        check_bytes = split_at + 2 + offset;
        return PMT_CLOSED;
      end
      split_at = -1;
      for (int p = first; p < received.size(); p++)
        written.push_back(rewritten[p]);

      // a split elementary_PID's first byte is written from its five PID bits
      if (split >= 0) begin
        map_pid_top(row, received[split][4:0], top, known);
        if (!known) begin
          written[split] = received[split];
          for (int p = first; p < received.size(); p++)
            packet.b[p + offset] = written[p];
          return PMT_CLOSED;
        end
        value = written[split];
        value[4:0] = top;
        written[split] = value;
        split_at = split;
      end

      // CRC bytes in this packet, over the bytes as they went out
      crc_at = length - 4;
      if (received.size() > crc_at) begin
        for (int i = 0; i < crc_at; i++)
          covered.push_back(written[i]);
        crc = crc32_mpeg(covered);
        for (int k = 0; k < 4; k++)
          if (crc_at + k >= first && crc_at + k < received.size())
            written[crc_at+k] = crc[31-8*k -: 8];
      end
      for (int p = first; p < received.size(); p++)
        packet.b[p + offset] = written[p];
      if (received.size() == length)
        return PMT_COMPLETED;
      return PMT_OPEN;
    endfunction
  endclass

  // The sections that a session has open, one a lane at most
  class pmt_session_sections;
    pmt_section open[$];

    function pmt_session_sections copy();
      pmt_session_sections other;
      other = new();
      foreach (open[i])
        other.open.push_back(open[i].copy());
      return other;
    endfunction

    function int find(input int lane);
      foreach (open[i])
        if (open[i].lane == lane)
          return i;
      return -1;
    endfunction

    function bit holds(input int lane);
      return find(lane) >= 0;
    endfunction

    function void close(input int lane);
      int index;
      index = find(lane);
      if (index >= 0)
        open.delete(index);
    endfunction

    function void close_all();
      open.delete();
    endfunction

    function string key();
      string text;
      text = "";
      foreach (open[i])
        text = {text, $sformatf("s%0d,%0d,%0d,%0d,%0d,%0d", open[i].lane, open[i].received.size(), open[i].counter,
                                open[i].output_version, open[i].input_version, open[i].split_at)};
      return text;
    endfunction

    // A packet on the session's PMT PID, looked up on lane. whole is clear for a packet of other than
    // 47 words, context_free says whether the lane has a context that no other session holds. A
    // forwarded packet is rewritten in place, apart from its header, and only its first check_bytes
    // bytes are specified. finished is the section that the packet completed, for the version
    // record. late is set when the packet frees a context with its last word.
    function pmt_outcome_t judge(input ts_packet packet, input int lane, input bit whole, input bit context_free,
                                 input map_row_t row, input bit [15:0] program_number, input bit [4:0] version,
                                 output pmt_section finished, output int check_bytes, output bit late);
      pmt_section section;
      pmt_outcome_t outcome;
      int index;
      finished = null;
      check_bytes = PACKET_BYTES;
      late = 0;
      index = find(lane);
      if (packet.pusi()) begin
        // a start packet closes the session's open section first, fitting or not
        close(lane);
        if (!pmt_start_fits(packet))
          return PMT_DROPPED;
        if (pmt_needs_context(packet) && !context_free)
          return PMT_DROPPED;
        section = new();
        section.lane = lane;
        section.length = 3 + packet.section_length();
        section.parts = 0;
        section.input_version = packet.b[10][5:1];
        section.output_version = version;
      end else if (packet.afc() == 2'b10) begin
        // no payload: the section stays as it is, unless the packet's length is wrong
        if (!whole && index >= 0) begin
          close(lane);
          late = 1;
        end
        return PMT_PASSED;
      end else begin
        if (index < 0)
          return PMT_IGNORED;
        section = open[index];
        close(lane);
        if (packet.afc() != 2'b01 || packet.cc() != section.counter + 4'd1)
          return PMT_DROPPED;
      end
      outcome = section.take(packet, row, program_number, check_bytes);
      if (outcome == PMT_OPEN && !whole)
        outcome = PMT_CLOSED;
      if (outcome == PMT_OPEN)
        open.push_back(section);
      if (outcome == PMT_CLOSED)
        late = 1;
      if (outcome == PMT_COMPLETED)
        finished = section;
      return outcome;
    endfunction
  endclass

  // SESSION EPOCH
  // One state of a session's tables, from a successful JOIN or LEAVE to the next.
  class session_epoch;
    bit        joined;
    int        channel;
    map_row_t  row;
    bit [15:0] program_number;
    bit [15:0] bandwidth;
    bit [4:0]  version;
    bit        is_join;
    int        channel_flip;      // flip number of the channel made by this command
    longint    accept_cycle;
    longint    status_cycle;
    longint    settled_cycle;     // a command answered after the mirror copy, else -1

    function new();
      settled_cycle = -1;
    endfunction
  endclass

  class pat_snapshot;
    bit [31:0] entries[$];
  endclass

  // Per-session and per-channel histories are objects in queues. A fixed array of queues is avoided,
  // because the 5.046 release of Verilator can index one wrongly.
  class session_history;
    session_epoch epochs[$];
  endclass

  class channel_history;
    pat_snapshot snapshots[$];
  endclass

  // CONTROLLER AND TABLES
  class sdvmux_tables;
    bit [15:0] capacity[MAX_CHANNELS];
    bit [15:0] tsid[MAX_CHANNELS];
    bit [15:0] pat_interval[MAX_CHANNELS];

    bit        staging_owned;
    bit [7:0]  staging_session;
    map_row_t  staging_row;

    bit        joined[SESSIONS];
    int        session_channel[SESSIONS];
    int        last_channel[SESSIONS];
    map_row_t  row[SESSIONS];
    bit [15:0] program_number[SESSIONS];
    bit [15:0] bandwidth[SESSIONS];
    bit [4:0]  version[SESSIONS];
    int        slot[SESSIONS];
    session_history history[$];

    bit [16:0] committed[MAX_CHANNELS];
    int        slot_session[MAX_CHANNELS][16];
    int        flips[MAX_CHANNELS];
    channel_history channel_log[$];

    function new();
      core_reset(0);
    endfunction

    function void core_reset(input longint cycle);
      session_epoch first;
      pat_snapshot empty;
      session_history record;
      channel_history log;
      staging_owned = 0;
      staging_session = 0;
      staging_row = '0;
      channel_log.delete();
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        capacity[c] = 0;
        tsid[c] = 0;
        pat_interval[c] = 0;
        committed[c] = 0;
        flips[c] = 0;
        for (int k = 0; k < 16; k++)
          slot_session[c][k] = -1;
        log = new();
        empty = new();
        log.snapshots.push_back(empty);
        channel_log.push_back(log);
      end
      history.delete();
      for (int s = 0; s < SESSIONS; s++) begin
        joined[s] = 0;
        session_channel[s] = 0;
        last_channel[s] = 0;
        row[s] = '0;
        program_number[s] = 0;
        bandwidth[s] = 0;
        version[s] = 0;
        slot[s] = -1;
        first = new();
        first.joined = 0;
        first.channel = 0;
        first.row = '0;
        first.is_join = 0;
        first.channel_flip = 0;
        first.accept_cycle = cycle;
        first.status_cycle = cycle;
        record = new();
        record.epochs.push_back(first);
        history.push_back(record);
      end
    endfunction

    function int program_count(input int c);
      int count;
      count = 0;
      for (int k = 0; k < 16; k++)
        if (slot_session[c][k] >= 0)
          count++;
      return count;
    endfunction

    function bit [12:0] pmt_pid(input map_row_t value);
      for (int i = 0; i < 8; i++)
        if (value[i].valid && value[i].kind == 2'd1)
          return value[i].out_pid;
      return 13'h1FFF;
    endfunction

    function void take_snapshot(input int c);
      pat_snapshot snapshot;
      int s;
      snapshot = new();
      for (int k = 0; k < 16; k++) begin
        s = slot_session[c][k];
        if (s >= 0)
          snapshot.entries.push_back({program_number[s], 3'b111, pmt_pid(row[s])});
      end
      channel_log[c].snapshots.push_back(snapshot);
    endfunction

    // Outcome of a command when it is not answered BUSY
    function bit [3:0] check(input bit [63:0] command, input bit [15:0] capacity_now);
      bit [7:0] session;
      int channel;
      bit has_pmt;
      session = command[59:52];
      case (command[63:60])
        OP_MAP: return CODE_OK;
        OP_QUERY: return CODE_OK;
        OP_JOIN: begin
          channel = command[51:46];
          if (channel >= channels)
            return CODE_BAD_CHANNEL;
          if (joined[session])
            return CODE_NOT_FREE;
          has_pmt = 0;
          for (int i = 0; i < 8; i++)
            if (staging_row[i].valid && staging_row[i].kind == 2'd1)
              has_pmt = 1;
          if (!staging_owned || staging_session != session || !has_pmt)
            return CODE_NO_MAP;
          if (17'(committed[channel]) + 17'(command[29:14]) > 17'(capacity_now))
            return CODE_OVER_CAPACITY;
          if (program_count(channel) >= 16)
            return CODE_LIST_FULL;
          return CODE_OK;
        end
        OP_LEAVE: begin
          if (!joined[session])
            return CODE_NOT_JOINED;
          return CODE_OK;
        end
        default: return CODE_BAD_COMMAND;
      endcase
    endfunction

    // Apply a command that was answered with code; returns the flipped channel or -1
    function int apply(input bit [63:0] command, input bit [3:0] code, input longint accept_cycle,
                       input longint status_cycle);
      bit [7:0] session;
      int channel;
      int index;
      int free_slot;
      session_epoch epoch;
      session = command[59:52];
      if (code != CODE_OK)
        return -1;
      case (command[63:60])
        OP_MAP: begin
          if (!staging_owned || staging_session != session) begin
            staging_row = '0;
            staging_owned = 1;
            staging_session = session;
          end
          index = command[51:49];
          staging_row[index].valid = command[48];
          staging_row[index].kind = command[47:46];
          staging_row[index].in_pid = command[45:33];
          staging_row[index].out_pid = command[32:20];
          return -1;
        end
        OP_JOIN: begin
          channel = command[51:46];
          joined[session] = 1;
          session_channel[session] = channel;
          last_channel[session] = channel;
          row[session] = staging_row;
          program_number[session] = command[45:30];
          bandwidth[session] = command[29:14];
          version[session] = command[13:9];
          staging_row = '0;
          committed[channel] = committed[channel] + 17'(command[29:14]);
          free_slot = -1;
          for (int k = 15; k >= 0; k--)
            if (slot_session[channel][k] < 0)
              free_slot = k;
          slot[session] = free_slot;
          slot_session[channel][free_slot] = session;
          flips[channel]++;
          take_snapshot(channel);
          epoch = new();
          epoch.joined = 1;
          epoch.channel = channel;
          epoch.row = row[session];
          epoch.program_number = program_number[session];
          epoch.bandwidth = bandwidth[session];
          epoch.version = version[session];
          epoch.is_join = 1;
          epoch.channel_flip = flips[channel];
          epoch.accept_cycle = accept_cycle;
          epoch.status_cycle = status_cycle;
          history[session].epochs.push_back(epoch);
          return channel;
        end
        OP_LEAVE: begin
          channel = session_channel[session];
          joined[session] = 0;
          committed[channel] = committed[channel] - 17'(bandwidth[session]);
          slot_session[channel][slot[session]] = -1;
          slot[session] = -1;
          row[session] = '0;
          session_channel[session] = 0;
          flips[channel]++;
          take_snapshot(channel);
          epoch = new();
          epoch.joined = 0;
          epoch.channel = channel;
          epoch.row = '0;
          epoch.is_join = 0;
          epoch.channel_flip = flips[channel];
          epoch.accept_cycle = accept_cycle;
          epoch.status_cycle = status_cycle;
          history[session].epochs.push_back(epoch);
          return channel;
        end
        default: return -1;
      endcase
    endfunction

    // PAT of channel c as of flip number n
    function ts_packet build_pat(input int c, input int n, input bit [3:0] counter, input bit [15:0] stream_id);
      ts_packet packet;
      pat_snapshot snapshot;
      int length;
      int position;
      packet = new();
      snapshot = channel_log[c].snapshots[n];
      length = 9 + 4 * snapshot.entries.size();
      packet.b[0] = 8'h47;
      packet.b[1] = 8'h40;
      packet.b[2] = 8'h00;
      packet.b[3] = {4'h1, counter};
      packet.b[4] = 8'h00;
      packet.b[5] = 8'h00;
      packet.b[6] = {4'hB, 4'(length >> 8)};
      packet.b[7] = 8'(length);
      packet.b[8] = stream_id[15:8];
      packet.b[9] = stream_id[7:0];
      packet.b[10] = {2'b11, 5'(n), 1'b1};
      packet.b[11] = 8'h00;
      packet.b[12] = 8'h00;
      position = 13;
      foreach (snapshot.entries[k]) begin
        packet.b[position] = snapshot.entries[k][31:24];
        packet.b[position+1] = snapshot.entries[k][23:16];
        packet.b[position+2] = snapshot.entries[k][15:8];
        packet.b[position+3] = snapshot.entries[k][7:0];
        position += 4;
      end
      packet.set_crc();
      return packet;
    endfunction
  endclass

endpackage
