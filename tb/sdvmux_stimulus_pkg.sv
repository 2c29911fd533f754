`timescale 1ns/1ps

package sdvmux_stimulus_pkg;

  import mpeg_crc_pkg::*;
  import sdvmux_model_pkg::*;

  // RUN STATE
  longint cycle;                 // core rising edges so far
  longint ring_cycle;            // ring rising edges so far
  int     error_count;
  int     error_limit;           // errors shown, +errors=N
  int     message_count;
  bit     core_checks_on;        // set once the core reset has acted
  bit     ring_checks_on;        // set once the ring reset has acted
  bit     core_reset_low;        // core_rst_n as driven
  bit     ring_reset_low;        // ring_rst_n as driven
  bit     core_ready;            // sweep over, ports open
  int     serial_next;
  bit     trace_on;              // +trace prints every transfer at the ports

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR at %0d ns, core cycle %0d: %s", $time, cycle, message);
    else if (error_count == error_limit + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void note(input string message);
    message_count++;
    $display("%0d ns, core cycle %0d: %s", $time, cycle, message);
  endfunction

  // INGRESS ITEM
  class ingress_item;
    int       lane;
    bit [7:0] tag;
    ts_packet packet;
    int       word_count;        // words driven, 47 for a well-formed packet
    int       gap_before;
    longint   start_cycle;       // not before this cycle
    int       idle_percent;      // chance of an idle cycle inside the packet
    int       serial;
    int       position;          // index among its session's packets
    int       lane_index;        // index among its lane's packets
    longint   header_edge;
    longint   header_word;       // words taken on the lane before this header
    longint   last_edge;
    bit       header_taken;
    bit       may_be_lost;       // header within 8 words of a short packet's header
    bit       done;
    bit       aborted;

    function new();
      word_count = PACKET_WORDS;
      gap_before = 0;
      start_cycle = 0;
      idle_percent = 0;
      serial = -1;
      position = -1;
      lane_index = -1;
      header_edge = -1;
      header_word = -1;
      may_be_lost = 0;
      last_edge = -1;
      header_taken = 0;
      done = 0;
      aborted = 0;
    endfunction

    // A short packet carries its serial in its last word
    function void shorten(input int count);
      word_count = count;
      if (count >= 2 && count < PACKET_WORDS)
        packet.set_word(count - 1, serial_word(serial));
    endfunction

    function bit [31:0] word(input int index);
      if (index < PACKET_WORDS)
        return packet.word(index);
      return 32'hC0DE_0000 | 32'(index);
    endfunction
  endclass

  // SESSION COMMAND ITEM
  class command_item;
    bit [63:0] word;
    int        gap_before;
    longint    start_cycle;
    longint    accept_edge;
    longint    status_edge;
    bit [31:0] status;
    bit        accepted;
    bit        done;
    bit        lost;

    function new(input bit [63:0] value);
      word = value;
      gap_before = 0;
      start_cycle = 0;
      accept_edge = -1;
      status_edge = -1;
      status = 0;
      accepted = 0;
      done = 0;
      lost = 0;
    endfunction
  endclass

  // RING FRAME ITEM
  localparam int EXPECT_EITHER = 0;
  localparam int EXPECT_ACK = 1;
  localparam int EXPECT_NAK = 2;

  class ring_frame;
    bit [7:0] bytes[$];
    int       gap_before;
    int       expect_response;
    bit       for_node;          // hop 0 and response 00 in a whole frame
    bit       done;
    bit       lost;
    bit [1:0] response;
    bit [7:0] out_bytes[$];
    longint   first_ring_cycle;
    longint   first_core_cycle;

    function new();
      gap_before = 0;
      expect_response = EXPECT_EITHER;
      for_node = 0;
      done = 0;
      lost = 0;
      response = 0;
      first_ring_cycle = -1;
      first_core_cycle = -1;
    endfunction

    function bit is_write();
      return bytes[1][7];
    endfunction

    function bit [15:0] address();
      return {bytes[2], bytes[3]};
    endfunction

    function bit [31:0] data_out();
      return {out_bytes[4], out_bytes[5], out_bytes[6], out_bytes[7]};
    endfunction
  endclass

  function automatic ring_frame make_frame(input bit write, input bit [15:0] address, input bit [15:0] data,
                                           input bit [7:0] hop);
    ring_frame frame;
    frame = new();
    frame.bytes.push_back(hop);
    frame.bytes.push_back(write ? 8'h80 : 8'h00);
    frame.bytes.push_back(address[15:8]);
    frame.bytes.push_back(address[7:0]);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(data[15:8]);
    frame.bytes.push_back(data[7:0]);
    frame.for_node = (hop == 0);
    return frame;
  endfunction

  // QUEUES BETWEEN TESTS AND DRIVERS
  // A lane's queues live in an object made on first use. A fixed array of queues is avoided, because
  // the 5.046 release of Verilator can index one wrongly.
  class lane_fifo;
    ingress_item items[$];       // waiting for the driver
    ingress_item active;         // being driven
    ingress_item log[$];         // sent by a traffic generator

    function void push(input ingress_item item);
      items.push_back(item);
    endfunction

    function void clear();
      items.delete();
    endfunction

    function void record(input ingress_item item);
      log.push_back(item);
    endfunction
  endclass

  lane_fifo lane_fifos[$];

  function automatic lane_fifo lane_queue(input int lane);
    lane_fifo fifo;
    while (lane_fifos.size() < LANES) begin
      fifo = new();
      lane_fifos.push_back(fifo);
    end
    return lane_fifos[lane];
  endfunction

  command_item command_queue[$];
  ring_frame   ring_queue[$];

  int  ready_percent[LANES];     // egress tready duty, 100 for a ready modulator
  bit  stall_after_pat[LANES];   // the monitor sets ready_percent to 0 once the next PAT is taken
  longint first_header_edge[LANES];  // first header taken after the last core reset
  longint first_accept_edge;         // first command taken after the last core reset
  bit  status_ready_hold;        // hold session_status_ready low

  // STIMULUS RANDOMNESS
  // The bench draws from its own generator, so +seed gives the same stimulus in every simulator.
  bit [63:0] random_state;

  function automatic void seed_random(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [31:0] rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Filler never contains 0xA5, so a serial word cannot appear by chance
  function automatic bit [7:0] filler_byte();
    bit [7:0] value;
    value = 8'(rand32());
    if (value == 8'hA5)
      value = 8'hA4;
    return value;
  endfunction

  function automatic bit [31:0] serial_word(input int serial);
    return {8'hA5, 8'h5A, 16'(serial)};
  endfunction

  function automatic int new_serial();
    serial_next++;
    return serial_next;
  endfunction

  // ELEMENTARY STREAM PACKET
  // afc 01 payload, 10 adaptation only, 11 both. The serial goes in word 46.
  function automatic ts_packet es_packet(input bit [12:0] pid, input bit [1:0] afc, input bit [3:0] counter,
                                         input int serial);
    ts_packet packet;
    int adaptation;
    packet = new();
    for (int i = 4; i < PACKET_BYTES; i++)
      packet.b[i] = filler_byte();
    packet.b[0] = 8'h47;
    packet.b[1] = {1'b0, 1'(rand32()), 1'(rand32()), pid[12:8]};
    packet.b[2] = pid[7:0];
    packet.b[3] = {2'(rand32()), afc, counter};
    if (afc[1]) begin
      adaptation = (afc == 2'b10) ? 183 : random_range(1, 60);
      packet.b[4] = 8'(adaptation);
    end
    packet.set_word(46, serial_word(serial));
    return packet;
  endfunction

  // PMT PACKET
  class es_entry;
    bit [7:0]  stream_type;
    bit [12:0] pid;
    int        info_length;
  endclass

  class pmt_layout;
    bit [12:0] pid;
    bit [15:0] program_number;
    bit [4:0]  version;
    bit [12:0] pcr_pid;
    int        extra_program_info;     // descriptor bytes after the serial descriptor
    es_entry   streams[$];
    bit        pusi;
    bit [7:0]  pointer_field;
    bit [7:0]  table_id;
    bit        syntax;
    bit [1:0]  afc;
    int        force_section_length;   // 0 for the natural length
    int        force_es_info_at;       // index of a stream whose ES_info_length is forced
    int        forced_es_info;

    function new();
      pusi = 1;
      pointer_field = 0;
      table_id = 8'h02;
      syntax = 1;
      afc = 2'b01;
      force_section_length = 0;
      force_es_info_at = -1;
      forced_es_info = 0;
      extra_program_info = 0;
    endfunction

    function void add_stream(input bit [7:0] stream_type, input bit [12:0] stream_pid, input int info_length);
      es_entry entry;
      entry = new();
      entry.stream_type = stream_type;
      entry.pid = stream_pid;
      entry.info_length = info_length;
      streams.push_back(entry);
    endfunction

    // Section position of stream k, or of the CRC for k = streams.size()
    function int entry_position(input int k);
      int position;
      position = 12 + 7 + extra_program_info;
      for (int i = 0; i < k; i++)
        position += 5 + streams[i].info_length;
      return position;
    endfunction

    function int natural_length();
      return entry_position(streams.size()) + 4;
    endfunction

    // Puts stream k at section position at[k] and the section end at length, through the
    // program descriptors and the ES_info_length of each stream
    function bit place(input int at[$], input int length);
      if (at.size() != streams.size() || at.size() == 0 || at[0] < 19)
        return 0;
      extra_program_info = at[0] - 19;
      for (int k = 0; k < at.size(); k++) begin
        streams[k].info_length = ((k + 1 < at.size()) ? at[k+1] : length - 4) - at[k] - 5;
        if (streams[k].info_length < 0)
          return 0;
      end
      return 1;
    endfunction
  endclass

  // A serial descriptor (tag 0xF0, length 5, pad, serial) leads the program info, so the serial is word 5.
  function automatic ts_packet pmt_packet(input pmt_layout layout, input bit [3:0] counter, input int serial);
    ts_packet packet;
    int position;
    int section_length;
    int program_info;
    packet = new();
    packet.b[0] = 8'h47;
    packet.b[1] = {1'b0, layout.pusi, 1'b0, layout.pid[12:8]};
    packet.b[2] = layout.pid[7:0];
    packet.b[3] = {2'b00, layout.afc, counter};
    packet.b[4] = layout.pointer_field;
    packet.b[5] = layout.table_id;
    packet.b[8] = layout.program_number[15:8];
    packet.b[9] = layout.program_number[7:0];
    packet.b[10] = {2'b11, layout.version, 1'b1};
    packet.b[11] = 8'h00;
    packet.b[12] = 8'h00;
    packet.b[13] = {3'b111, layout.pcr_pid[12:8]};
    packet.b[14] = layout.pcr_pid[7:0];
    program_info = 7 + layout.extra_program_info;
    packet.b[15] = {4'hF, 4'(program_info >> 8)};
    packet.b[16] = 8'(program_info);
    packet.b[17] = 8'hF0;
    packet.b[18] = 8'h05;
    packet.b[19] = 8'h00;
    packet.set_word(5, serial_word(serial));
    position = 24;
    for (int i = 0; i < layout.extra_program_info; i++) begin
      if (i == 0)
        packet.b[position] = 8'h0E;
      else if (i == 1)
        packet.b[position] = 8'(layout.extra_program_info - 2);
      else
        packet.b[position] = filler_byte();
      position++;
    end
    foreach (layout.streams[k]) begin
      int info;
      info = layout.streams[k].info_length;
      if (position + 5 > PACKET_BYTES)
        break;
      packet.b[position] = layout.streams[k].stream_type;
      packet.b[position+1] = {3'b111, layout.streams[k].pid[12:8]};
      packet.b[position+2] = layout.streams[k].pid[7:0];
      if (k == layout.force_es_info_at)
        info = layout.forced_es_info;
      packet.b[position+3] = {4'hF, 4'(info >> 8)};
      packet.b[position+4] = 8'(info);
      position += 5;
      for (int i = 0; i < layout.streams[k].info_length && position < PACKET_BYTES; i++) begin
        if (i == 0)
          packet.b[position] = 8'h0A;
        else if (i == 1)
          packet.b[position] = 8'(layout.streams[k].info_length - 2);
        else
          packet.b[position] = filler_byte();
        position++;
      end
    end
    section_length = position - 8 + 4;
    if (layout.force_section_length > 0)
      section_length = layout.force_section_length;
    packet.b[6] = {layout.syntax, 1'b0, 2'b11, 4'(section_length >> 8)};
    packet.b[7] = 8'(section_length);
    if (8 + section_length <= PACKET_BYTES)
      packet.set_crc();
    return packet;
  endfunction

  // PMT SECTION OVER SEVERAL PACKETS
  // The section is laid out byte by byte. Each packet then takes its serial in descriptor bytes, or
  // in the stuffing after the CRC, at the first word that has room, and the CRC is made last.
  class pmt_section_stimulus;
    bit [7:0] bytes[$];          // the section, CRC included
    bit       opaque[$];         // descriptor contents, free for a serial
    int       serial_at[$];      // word of each packet's serial
    ts_packet packets[$];
    int       serials[$];
    bit [12:0] pid;
    bit [3:0] counter;           // continuity counter of the start packet
    bit       scramble_tail;

    function int length();
      return bytes.size();
    endfunction

    function void add_fixed(input bit [7:0] value);
      bytes.push_back(value);
      opaque.push_back(0);
    endfunction

    function void add_opaque(input int count);
      for (int i = 0; i < count; i++) begin
        bytes.push_back(filler_byte());
        opaque.push_back(1);
      end
    endfunction

    function void add_descriptors(input int count, input bit [7:0] tag);
      int size;
      while (count > 0) begin
        if (count == 1) begin
          add_opaque(1);
          count = 0;
        end else begin
          size = (count - 2 > 255) ? 255 : count - 2;
          add_fixed(tag);
          add_fixed(8'(size));
          add_opaque(size);
          count -= size + 2;
        end
      end
    endfunction

    // Sets a descriptor byte, away from the serials, and makes the CRC and the packets again
    function void poke(input int position, input bit [7:0] value);
      int part;
      int word;
      part = (position < START_PAYLOAD) ? 0 : 1 + (position - START_PAYLOAD) / CONTINUATION_PAYLOAD;
      word = (position - section_first(part) + ((part == 0) ? 5 : 4)) / 4;
      if (!opaque[position] || word == serial_at[part])
        fail($sformatf("bench: section byte %0d holds a field or a serial", position));
      bytes[position] = value;
      seal();
    endfunction

    function void seal();
      ts_packet packet;
      byte unsigned covered[$];
      bit [31:0] crc;
      int start;
      int position;
      for (int i = 0; i < length() - 4; i++)
        covered.push_back(bytes[i]);
      crc = crc32_mpeg(covered);
      for (int i = 0; i < 4; i++)
        bytes[length() - 4 + i] = crc[31-8*i -: 8];
      packets.delete();
      for (int part = 0; part < serials.size(); part++) begin
        packet = new();
        start = (part == 0) ? 5 : 4;
        packet.b[0] = 8'h47;
        packet.b[1] = {1'b0, part == 0, 1'b0, pid[12:8]};
        packet.b[2] = pid[7:0];
        packet.b[3] = {2'b00, 2'b01, counter + 4'(part)};
        packet.b[4] = 8'h00;
        for (int i = start; i < PACKET_BYTES; i++) begin
          position = section_first(part) + i - start;
          if (position < length())
            packet.b[i] = bytes[position];
          else if (scramble_tail)
            packet.b[i] = filler_byte();
        end
        packet.set_word(serial_at[part], serial_word(serials[part]));
        packets.push_back(packet);
      end
    endfunction
  endclass

  function automatic pmt_section_stimulus pmt_section_build(input pmt_layout layout, input bit [3:0] counter,
                                                            input bit scramble_tail);
    pmt_section_stimulus section;
    int program_info;
    int info;
    int length;
    int parts;
    int start;
    int position;
    int found;
    bit room;
    bit [31:0] word;
    section = new();
    section.pid = layout.pid;
    section.counter = counter;
    section.scramble_tail = scramble_tail;
    program_info = 7 + layout.extra_program_info;

    // fixed fields and the serial descriptor
    section.add_fixed(layout.table_id);
    section.add_fixed(8'h00);
    section.add_fixed(8'h00);
    section.add_fixed(layout.program_number[15:8]);
    section.add_fixed(layout.program_number[7:0]);
    section.add_fixed({2'b11, layout.version, 1'b1});
    section.add_fixed(8'h00);
    section.add_fixed(8'h00);
    section.add_fixed({3'b111, layout.pcr_pid[12:8]});
    section.add_fixed(layout.pcr_pid[7:0]);
    section.add_fixed({4'hF, 4'(program_info >> 8)});
    section.add_fixed(8'(program_info));
    section.add_fixed(8'hF0);
    section.add_fixed(8'h05);
    section.add_fixed(8'h00);
    section.add_opaque(4);
    section.add_descriptors(layout.extra_program_info, 8'h0E);

    // stream entries and the CRC's place
    foreach (layout.streams[k]) begin
      info = layout.streams[k].info_length;
      if (k == layout.force_es_info_at)
        info = layout.forced_es_info;
      section.add_fixed(layout.streams[k].stream_type);
      section.add_fixed({3'b111, layout.streams[k].pid[12:8]});
      section.add_fixed(layout.streams[k].pid[7:0]);
      section.add_fixed({4'hF, 4'(info >> 8)});
      section.add_fixed(8'(info));
      section.add_descriptors(layout.streams[k].info_length, 8'h0A);
    end
    for (int i = 0; i < 4; i++)
      section.add_fixed(8'h00);
    length = section.bytes.size();
    section.bytes[1] = {layout.syntax, 1'b0, 2'b11, 4'((length - 3) >> 8)};
    section.bytes[2] = 8'(length - 3);
    parts = section_parts(length);

    // a serial for every packet
    for (int part = 0; part < parts; part++) begin
      start = (part == 0) ? 5 : 4;
      found = -1;
      for (int w = 1; w < PACKET_WORDS && found < 0; w++) begin
        room = (4 * w >= start);
        for (int i = 4 * w; i < 4 * w + 4; i++) begin
          position = section_first(part) + i - start;
          if (position >= 0 && position < length && !section.opaque[position])
            room = 0;
        end
        if (room)
          found = w;
      end
      if (found < 0) begin
        fail($sformatf("bench: packet %0d of a PMT section of %0d bytes has no room for its serial", part, length));
        found = 1;
      end
      section.serials.push_back(new_serial());
      section.serial_at.push_back(found);
      word = serial_word(section.serials[part]);
      for (int i = 0; i < 4; i++) begin
        position = section_first(part) + 4 * found + i - start;
        if (position < length)
          section.bytes[position] = word[31-8*i -: 8];
      end
    end
    section.seal();
    return section;
  endfunction

  // ONE SESSION'S UPSTREAM PROGRAM
  class session_source;
    bit [7:0]  tag;
    int        lane;
    bit [12:0] pmt_pid;
    bit [12:0] video_pid;
    bit [12:0] audio_pid;
    bit [12:0] data_pid;
    bit [4:0]  upstream_version;
    bit [3:0]  pmt_counter;
    bit [3:0]  es_counter;
    int        generation;       // joins so far, varies the output PIDs
    int        channel;
    bit        needs_pmt;
    int        sent;

    function new(input bit [7:0] session, input int ingress_lane);
      tag = session;
      lane = ingress_lane;
      pmt_pid = 13'h1000 | 13'(session);
      video_pid = 13'h0400 | 13'(session);
      audio_pid = 13'h0600 | 13'(session);
      data_pid = 13'h0200 | 13'(session);
      upstream_version = 5'(session);
      pmt_counter = 0;
      es_counter = 0;
      generation = 0;
      channel = -1;
      needs_pmt = 1;
      sent = 0;
    endfunction

    function bit [12:0] out_pid(input int index);
      return 13'h020 + 13'(tag) * 8 + 13'(index) + 13'h800 * 13'(generation % 3);
    endfunction

    function ts_packet pmt(input int serial);
      pmt_layout layout;
      layout = new();
      layout.pid = pmt_pid;
      layout.program_number = 16'h4000 | 16'(tag);
      layout.version = upstream_version;
      layout.pcr_pid = video_pid;
      layout.extra_program_info = (tag % 3 == 0) ? 0 : 6;
      layout.add_stream(8'h02, video_pid, 3);
      layout.add_stream(8'h04, audio_pid, (tag % 2 == 0) ? 0 : 6);
      layout.add_stream(8'h06, data_pid, 2);
      pmt_counter++;
      return pmt_packet(layout, pmt_counter, serial);
    endfunction

    // A PMT that the rewrite must refuse, since its section_length is past 1,021
    function ts_packet pmt_unfit(input int serial);
      pmt_layout layout;
      layout = new();
      layout.pid = pmt_pid;
      layout.program_number = 16'h4000 | 16'(tag);
      layout.version = upstream_version;
      layout.pcr_pid = video_pid;
      layout.add_stream(8'h02, video_pid, 3);
      layout.force_section_length = 1022;
      pmt_counter++;
      return pmt_packet(layout, pmt_counter, serial);
    endfunction

    function ts_packet es(input int which, input int serial);
      bit [12:0] pid;
      bit [1:0] afc;
      pid = (which == 0) ? video_pid : (which == 1) ? audio_pid : data_pid;
      case (random_range(0, 9))
        0: afc = 2'b10;
        1, 2: afc = 2'b11;
        default: afc = 2'b01;
      endcase
      es_counter++;
      return es_packet(pid, afc, es_counter, serial);
    endfunction
  endclass

endpackage
