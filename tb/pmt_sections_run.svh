  // PMT SECTIONS OVER SEVERAL PACKETS
  // Steps of +test=pmt. Every packet is also checked by the scoreboard against the model, and
  // every section that leaves whole by the CRC check of the egress side.

  bit [3:0] section_counter[SESSIONS];   // next ingress continuity counter of each session's PMT PID
  int       sections_expected;           // sections of several packets that must leave whole

  // Input PIDs of a session: 0 PMT, 1 video, 2 audio (kind 2), 3 data, 4 a PID not in the row
  function automatic bit [12:0] section_pid(input bit [7:0] tag, input int which);
    case (which)
      0: return 13'h1000 | 13'(tag);
      1: return 13'h0400 | 13'(tag);
      2: return 13'h0600 | 13'(tag);
      3: return 13'h0200 | 13'(tag);
      default: return 13'h0300 | 13'(tag);
    endcase
  endfunction

  // With twin set, a fifth entry shares the video PID's top five bits and not those of its output PID
  function automatic bit [12:0] twin_pid(input bit [7:0] tag);
    return 13'h0400 | 13'(tag ^ 8'h40);
  endfunction

  task automatic section_join(input bit [7:0] tag, input int channel, input bit [4:0] version, input string what,
                              input bit twin = 0);
    bit [3:0] code;
    expect_code(map_command(tag, 0, 1, 2'd1, section_pid(tag, 0), 13'h0900 | 13'(tag)), CODE_OK, what);
    expect_code(map_command(tag, 1, 1, 2'd0, section_pid(tag, 1), 13'h0A00 | 13'(tag)), CODE_OK, what);
    expect_code(map_command(tag, 2, 1, 2'd2, section_pid(tag, 2), 13'h0B00 | 13'(tag)), CODE_OK, what);
    expect_code(map_command(tag, 3, 1, 2'd0, section_pid(tag, 3), 13'h0C00 | 13'(tag)), CODE_OK, what);
    if (twin)
      expect_code(map_command(tag, 4, 1, 2'd0, twin_pid(tag), 13'h0D00 | 13'(tag)), CODE_OK, what);
    command_until(join_command(tag, 6'(channel), 16'h3000 | 16'(tag), 16'd500, version), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("%s: JOIN of session %0d on channel %0d answered %s", what, tag, channel, code_name(code)));
  endtask

  // A section with its streams at the given positions and its end at length (3 + section_length).
  // Stream k carries pids[k] where given.
  function automatic pmt_section_stimulus section_layout(input bit [7:0] tag, input bit [4:0] version, input int at[$],
                                                         input int length, input bit scramble_tail,
                                                         input bit [12:0] pids[$]);
    pmt_layout layout;
    pmt_section_stimulus section;
    bit [7:0] types[4];
    types = '{8'h02, 8'h04, 8'h06, 8'h1B};
    layout = new();
    layout.pid = section_pid(tag, 0);
    layout.program_number = 16'h4100 | 16'(tag);
    layout.version = version;
    layout.pcr_pid = section_pid(tag, 1);
    for (int k = 0; k < at.size(); k++)
      layout.add_stream(types[k % 4], (k < pids.size()) ? pids[k] : section_pid(tag, 1 + k % 4), 0);
    if (!layout.place(at, length) || layout.natural_length() != length)
      fail($sformatf("bench: no section of %0d bytes with streams at the given positions", length));
    section = pmt_section_build(layout, section_counter[tag], scramble_tail);
    section_counter[tag] += 4'(section.packets.size());
    return section;
  endfunction

  function automatic pmt_section_stimulus section_at(input bit [7:0] tag, input bit [4:0] version, input int at[$],
                                                     input int length, input bit scramble_tail);
    bit [12:0] none[$];
    return section_layout(tag, version, at, length, scramble_tail, none);
  endfunction

  // Streams spread evenly over a section of the given length, with no elementary_PID across a boundary
  function automatic pmt_section_stimulus section_of(input bit [7:0] tag, input bit [4:0] version, input int length,
                                                     input int streams);
    int at[$];
    int step;
    step = (length - 40) / streams;
    for (int k = 0; k < streams; k++) begin
      at.push_back(24 + k * step);
      if (at[k] + 1 >= START_PAYLOAD - 1 && (at[k] + 1 - (START_PAYLOAD - 1)) % CONTINUATION_PAYLOAD == 0)
        at[k] = at[k] + 1;
    end
    return section_at(tag, version, at, length, 1);
  endfunction

  // Two packets. The only stream's ES_info_length sends the parse to an entry whose first PID byte is
  // the start packet's last byte and whose second is the first CRC byte, and that byte's PID bits
  // are those of two entries with different output PIDs.
  function automatic pmt_section_stimulus section_reaching_crc(input bit [7:0] tag, input bit [4:0] version);
    pmt_layout layout;
    pmt_section_stimulus section;
    bit [12:0] video;
    int at[$];
    video = section_pid(tag, 1);
    layout = new();
    layout.pid = section_pid(tag, 0);
    layout.program_number = 16'h4100 | 16'(tag);
    layout.version = version;
    layout.pcr_pid = section_pid(tag, 1);
    layout.add_stream(8'h02, section_pid(tag, 1), 0);
    at.push_back(24);
    if (!layout.place(at, START_PAYLOAD + 4))
      fail("bench: no section reaching the CRC");
    layout.force_es_info_at = 0;
    layout.forced_es_info = (START_PAYLOAD - 2) - 24 - 5;
    section = pmt_section_build(layout, section_counter[tag], 1);
    section.poke(START_PAYLOAD - 1, {3'b111, video[12:8]});
    section_counter[tag] += 4'(section.packets.size());
    return section;
  endfunction

  typedef int position_list_t[$];
  typedef bit [12:0] pid_list_t[$];

  function automatic position_list_t positions(input int first, input int second = 0, input int third = 0,
                                               input int fourth = 0);
    position_list_t list;
    list.push_back(first);
    if (second > 0)
      list.push_back(second);
    if (third > 0)
      list.push_back(third);
    if (fourth > 0)
      list.push_back(fourth);
    return list;
  endfunction

  function automatic pid_list_t stream_pids(input bit [12:0] first, input bit [12:0] second, input bit [12:0] third);
    pid_list_t list;
    list.push_back(first);
    list.push_back(second);
    list.push_back(third);
    return list;
  endfunction

  function automatic ingress_item send_part(input int lane, input bit [7:0] tag, input pmt_section_stimulus section,
                                            input int part);
    return queue_packet(lane, tag, section.packets[part], section.serials[part]);
  endfunction

  function automatic ingress_item send_whole(input int lane, input bit [7:0] tag, input pmt_section_stimulus section);
    ingress_item item;
    for (int part = 0; part < section.packets.size(); part++)
      item = send_part(lane, tag, section, part);
    return item;
  endfunction

  function automatic ingress_item section_video(input int lane, input bit [7:0] tag);
    int serial;
    serial = new_serial();
    return queue_packet(lane, tag, es_packet(section_pid(tag, 1), 2'b01, 4'(serial), serial), serial);
  endfunction

  // Video without payload_unit_start_indicator, cut to 30 words
  function automatic ingress_item section_video_short(input int lane, input bit [7:0] tag);
    ingress_item item;
    ts_packet packet;
    int serial;
    serial = new_serial();
    packet = es_packet(section_pid(tag, 1), 2'b01, 4'(serial), serial);
    packet.b[1][6] = 1'b0;
    item = queue_packet(lane, tag, packet, serial);
    item.shorten(30);
    return item;
  endfunction

  // A packet of the PMT PID with an adaptation field and no payload
  function automatic ingress_item section_empty(input int lane, input bit [7:0] tag, input bit [3:0] counter);
    ts_packet packet;
    int serial;
    serial = new_serial();
    packet = es_packet(section_pid(tag, 0), 2'b10, counter, serial);
    packet.b[1][6] = 1'b0;
    return queue_packet(lane, tag, packet, serial);
  endfunction

  task automatic read_pmt_errors(input int lane, output int value);
    read_register(REG_LANE_COUNTS + 16'(4 * lane + 2), value);
  endtask

  task automatic expect_pmt_errors(input int lane, input int count_before, input int delta, input string what);
    int value;
    wait_lanes_idle();
    wait_cycles(120);
    read_pmt_errors(lane, value);
    if (value - count_before != delta)
      fail($sformatf("%s: PMT_ERRORS[%0d] rose by %0d, expected %0d", what, lane, value - count_before, delta));
  endtask

  task automatic expect_parts(input ingress_item items[$], input bit expected[$], input string what);
    foreach (items[i])
      expect_out(items[i], expected[i], $sformatf("%s, packet %0d", what, i));
  endtask

  // Two-packet and six-packet sections on one lane, between another session's PMTs and video
  task automatic sections_interleaved();
    pmt_section_stimulus two;
    pmt_section_stimulus six;
    pmt_section_stimulus single;
    ingress_item items[$];
    bit expected[$];
    int count_before;
    note("pmt: two-packet and six-packet sections interleaved on lane 2");
    section_join(8'd70, channel_of(2, 1), 5'd12, "interleaved");
    section_join(8'd71, channel_of(2, 2), 5'd31, "interleaved");
    section_join(8'd72, channel_of(2, 3), 5'd3, "interleaved");
    read_pmt_errors(2, count_before);
    two = section_of(8'd70, 5'd4, 300, 4);
    six = section_of(8'd71, 5'd9, 1024, 9);
    if (two.packets.size() != 2 || six.packets.size() != 6 || six.bytes.size() != 1024)
      fail("bench: interleaved sections do not have 2 and 6 packets");
    items.push_back(section_video(2, 8'd71));        expected.push_back(0);
    items.push_back(send_part(2, 8'd70, two, 0));     expected.push_back(1);
    items.push_back(send_part(2, 8'd71, six, 0));     expected.push_back(1);
    single = section_of(8'd72, 5'd1, 120, 3);
    items.push_back(send_whole(2, 8'd72, single));    expected.push_back(1);
    items.push_back(send_part(2, 8'd71, six, 1));     expected.push_back(1);
    items.push_back(section_video(2, 8'd71));        expected.push_back(0);
    items.push_back(send_part(2, 8'd70, two, 1));     expected.push_back(1);
    items.push_back(section_video(2, 8'd70));        expected.push_back(1);
    items.push_back(send_part(2, 8'd71, six, 2));     expected.push_back(1);
    items.push_back(section_video(2, 8'd72));        expected.push_back(1);
    items.push_back(send_part(2, 8'd71, six, 3));     expected.push_back(1);
    items.push_back(send_part(2, 8'd71, six, 4));     expected.push_back(1);
    single = section_of(8'd72, 5'd2, 150, 2);
    items.push_back(send_whole(2, 8'd72, single));    expected.push_back(1);
    items.push_back(section_video(2, 8'd71));        expected.push_back(0);
    items.push_back(send_part(2, 8'd71, six, 5));     expected.push_back(1);
    items.push_back(section_video(2, 8'd71));        expected.push_back(1);
    sections_expected += 2;

    // second sections: a new upstream version on the short one, the same on the long one
    two = section_of(8'd70, 5'd5, 366, 3);
    six = section_of(8'd71, 5'd9, 1024, 5);
    items.push_back(send_part(2, 8'd71, six, 0));     expected.push_back(1);
    items.push_back(send_part(2, 8'd70, two, 0));     expected.push_back(1);
    for (int part = 1; part < 6; part++) begin
      items.push_back(send_part(2, 8'd71, six, part)); expected.push_back(1);
      if (part == 3) begin
        items.push_back(send_part(2, 8'd70, two, 1)); expected.push_back(1);
      end
    end
    items.push_back(section_video(2, 8'd70));        expected.push_back(1);
    sections_expected += 2;
    expect_pmt_errors(2, count_before, 0, "interleaved");
    expect_parts(items, expected, "interleaved");
  endtask

  // Sections open on every lane at once, with their headers in the same cycles
  task automatic sections_on_every_lane();
    pmt_section_stimulus sections[LANES];
    ingress_item starts[LANES];
    ingress_item items[$];
    bit expected[$];
    longint start;
    int count_before[LANES];
    note("pmt: sections open on every lane at once");
    for (int l = 0; l < LANES; l++) begin
      section_join(8'(73 + l), channel_of(l, 2), 5'(l), "every lane");
      read_pmt_errors(l, count_before[l]);
    end
    for (int l = 0; l < LANES; l++)
      sections[l] = section_of(8'(73 + l), 5'(20 + l), 400 + 50 * l, 4);
    start = cycle + 6;
    for (int l = 0; l < LANES; l++) begin
      starts[l] = send_part(l, 8'(73 + l), sections[l], 0);
      starts[l].start_cycle = start;
      items.push_back(starts[l]);                       expected.push_back(1);
      for (int part = 1; part < sections[l].packets.size(); part++) begin
        items.push_back(send_part(l, 8'(73 + l), sections[l], part)); expected.push_back(1);
      end
      items.push_back(section_video(l, 8'(73 + l)));    expected.push_back(1);
      sections_expected++;
    end
    for (int l = 0; l < LANES; l++)
      expect_pmt_errors(l, count_before[l], 0, "every lane");
    for (int l = 1; l < LANES; l++)
      if (starts[l].header_edge != starts[0].header_edge)
        fail("every lane: the four start packets were not taken in one cycle");
    expect_parts(items, expected, "every lane");
  endtask

  // The bound of four open sections on lane 3: when a context frees, and what a fifth section meets
  task automatic sections_bound();
    pmt_section_stimulus open[5];
    pmt_section_stimulus single;
    pmt_section_stimulus refused;
    pmt_section_stimulus later[5];
    pmt_section_stimulus again;
    ingress_item items[$];
    bit expected[$];
    ingress_item last;
    bit [3:0] code;
    bit [7:0] tags[5];
    int count_before;
    note("pmt: the bound of four open sections on lane 3");
    tags = '{8'd77, 8'd78, 8'd79, 8'd80, 8'd81};
    for (int k = 0; k < 5; k++)
      section_join(tags[k], channel_of(3, k), 5'(k), "bound");
    read_pmt_errors(3, count_before);
    open[0] = section_of(tags[0], 5'd1, 500, 3);
    open[1] = section_layout(tags[1], 5'd2, positions(100, 181, 300), 450, 1,
                             stream_pids(section_pid(tags[1], 1), section_pid(tags[1] ^ 8'h01, 3), section_pid(tags[1], 3)));
    open[2] = section_of(tags[2], 5'd3, 500, 3);
    open[3] = section_of(tags[3], 5'd4, 500, 3);
    single = section_of(tags[4], 5'd6, 150, 2);
    refused = section_of(tags[4], 5'd7, 500, 3);
    open[4] = section_of(tags[4], 5'd7, 500, 3);
    if (single.packets.size() != 1)
      fail("bench: the fifth session's short section is not one packet");

    // four open; a PMT of one packet needs no context, a fifth section finds none
    for (int k = 0; k < 4; k++) begin
      items.push_back(send_part(3, tags[k], open[k], 0)); expected.push_back(1);
    end
    items.push_back(send_whole(3, tags[4], single));    expected.push_back(1);
    items.push_back(section_video(3, tags[4]));         expected.push_back(1);
    items.push_back(send_part(3, tags[4], refused, 0)); expected.push_back(0);
    items.push_back(send_part(3, tags[4], refused, 1)); expected.push_back(0);

    // a completing packet frees its context for the next start packet
    items.push_back(send_part(3, tags[0], open[0], 1)); expected.push_back(1);
    items.push_back(send_part(3, tags[0], open[0], 2)); expected.push_back(1);
    items.push_back(send_part(3, tags[4], open[4], 0)); expected.push_back(1);

    // a close at a packet's end frees its context for the packet after next
    later[0] = section_of(tags[0], 5'd1, 420, 3);
    items.push_back(send_part(3, tags[1], open[1], 1)); expected.push_back(1);
    items.push_back(send_part(3, tags[2], open[2], 1)); expected.push_back(1);
    items.push_back(send_part(3, tags[0], later[0], 0)); expected.push_back(1);
    items.push_back(send_part(3, tags[1], open[1], 2)); expected.push_back(0);
    later[1] = section_of(tags[1], 5'd2, 400, 3);
    items.push_back(send_part(3, tags[1], later[1], 0)); expected.push_back(0);
    items.push_back(send_part(3, tags[1], later[1], 1)); expected.push_back(0);
    last = items[items.size() - 1];
    wait_item(last);
    wait_cycles(40);

    // LEAVE with a section open frees its context
    command_until(simple_command(OP_LEAVE, tags[3]), 3000, code);
    if (code != CODE_OK)
      fail($sformatf("bound: LEAVE of session %0d answered %s", tags[3], code_name(code)));
    wait_not_busy(tags[3], 3000, "bound");
    items.push_back(send_part(3, tags[3], open[3], 1)); expected.push_back(0);
    later[2] = section_of(tags[1], 5'd2, 480, 3);
    items.push_back(send_part(3, tags[1], later[2], 0)); expected.push_back(1);
    items.push_back(send_part(3, tags[2], open[2], 2)); expected.push_back(1);
    items.push_back(send_part(3, tags[4], open[4], 1)); expected.push_back(1);
    items.push_back(send_part(3, tags[0], later[0], 1)); expected.push_back(1);
    items.push_back(send_part(3, tags[1], later[2], 1)); expected.push_back(1);
    items.push_back(send_part(3, tags[4], open[4], 2)); expected.push_back(1);
    items.push_back(send_part(3, tags[0], later[0], 2)); expected.push_back(1);
    items.push_back(send_part(3, tags[1], later[2], 2)); expected.push_back(1);
    for (int k = 0; k < 5; k++)
      if (k != 3) begin
        items.push_back(section_video(3, tags[k]));     expected.push_back(1);
      end
    sections_expected += 5;
    last = items[items.size() - 1];
    wait_item(last);
    wait_cycles(40);

    // after a new JOIN the session has no open section
    section_join(tags[3], channel_of(3, 3), 5'd17, "bound");
    items.push_back(send_part(3, tags[3], open[3], 2)); expected.push_back(0);
    items.push_back(section_video(3, tags[3]));         expected.push_back(0);
    again = section_of(tags[3], 5'd8, 380, 3);
    last = send_whole(3, tags[3], again);
    items.push_back(last);                              expected.push_back(1);
    items.push_back(section_video(3, tags[3]));         expected.push_back(1);
    sections_expected++;
    expect_pmt_errors(3, count_before, 2, "bound");
    expect_parts(items, expected, "bound");
  endtask

  // Short video packets of lane 3 inside an open section, once with each serial of its context
  task automatic sections_short_video();
    pmt_section_stimulus section;
    ingress_item items[$];
    bit expected[$];
    bit [7:0] owner;
    bit [7:0] other;
    int count_before;
    int length_before;
    int length_after;
    note("pmt: short video packets inside a section on lane 3");
    owner = 8'd77;
    other = 8'd78;
    read_pmt_errors(3, count_before);
    read_register(REG_LANE_COUNTS + 16'd13, length_before);

    // the context is allocated again in the second round, so its serial differs
    for (int round = 0; round < 2; round++) begin
      section = section_of(owner, 5'(10 + round), 420, 3);
      items.push_back(send_part(3, owner, section, 0));  expected.push_back(1);
      items.push_back(section_video_short(3, owner));    expected.push_back(1);
      items.push_back(section_video_short(3, other));    expected.push_back(1);
      items.push_back(send_part(3, owner, section, 1));  expected.push_back(1);
      items.push_back(section_video_short(3, owner));    expected.push_back(1);
      items.push_back(send_part(3, owner, section, 2));  expected.push_back(1);
      items.push_back(section_video(3, owner));          expected.push_back(1);
      sections_expected++;
    end
    expect_pmt_errors(3, count_before, 0, "short video");
    read_register(REG_LANE_COUNTS + 16'd13, length_after);
    if (length_after - length_before != 6)
      fail($sformatf("short video: LENGTH_ERRORS[3] rose by %0d, expected 6", length_after - length_before));
    expect_parts(items, expected, "short video");
  endtask

  // Fields across packet boundaries, and elementary_PIDs across one
  task automatic sections_split_fields();
    pmt_section_stimulus section;
    pmt_section_stimulus next;
    ingress_item items[$];
    bit expected[$];
    bit [7:0] tag;
    int count_before;
    note("pmt: fields across packet boundaries on lane 0");
    tag = 8'd82;
    section_join(tag, channel_of(0, 3), 5'd20, "split fields", 1);
    read_pmt_errors(0, count_before);

    // ES_info_length over the first boundary, a stream_type last in the second packet, the CRC 2 and 2
    section = section_at(tag, 5'd1, positions(179, 250, 366, 450), 553, 1);
    for (int part = 0; part < 4; part++) begin
      items.push_back(send_part(0, tag, section, part)); expected.push_back(1);
    end
    items.push_back(section_video(0, tag));             expected.push_back(1);

    // the CRC 1 and 3, 3 and 1, all in the continuation, and a section that fills its last packet
    section = section_at(tag, 5'd1, positions(60, 120), 186, 1);
    items.push_back(send_whole(0, tag, section));       expected.push_back(1);
    section = section_at(tag, 5'd2, positions(40, 100), 184, 0);
    items.push_back(send_whole(0, tag, section));       expected.push_back(1);
    section = section_at(tag, 5'd2, positions(50), 187, 1);
    items.push_back(send_whole(0, tag, section));       expected.push_back(1);
    section = section_at(tag, 5'd3, positions(30, 200, 320), 367, 1);
    items.push_back(send_whole(0, tag, section));       expected.push_back(1);
    sections_expected += 5;

    // an elementary_PID across the first boundary with one entry for its top bits, and with none
    section = section_at(tag, 5'd3, positions(100, 181, 300), 450, 1);
    for (int part = 0; part < 3; part++) begin
      items.push_back(send_part(0, tag, section, part)); expected.push_back(1);
    end
    items.push_back(section_video(0, tag));             expected.push_back(1);
    section = section_layout(tag, 5'd3, positions(100, 181, 300), 450, 1,
                             stream_pids(section_pid(tag, 1), section_pid(tag, 4), section_pid(tag, 3)));
    items.push_back(send_whole(0, tag, section));       expected.push_back(1);
    sections_expected += 2;

    // entries of different output top bits close the section at the packet with the first byte
    section = section_layout(tag, 5'd3, positions(100, 181, 300), 450, 1,
                             stream_pids(section_pid(tag, 2), section_pid(tag, 1), section_pid(tag, 3)));
    items.push_back(send_part(0, tag, section, 0));     expected.push_back(1);
    items.push_back(section_video(0, tag));             expected.push_back(1);
    items.push_back(send_part(0, tag, section, 1));     expected.push_back(0);
    items.push_back(send_part(0, tag, section, 2));     expected.push_back(0);

    // the same close with the section's next packet right behind
    section = section_layout(tag, 5'd3, positions(100, 181, 300), 450, 0,
                             stream_pids(section_pid(tag, 2), section_pid(tag, 1), section_pid(tag, 3)));
    for (int part = 0; part < 3; part++) begin
      items.push_back(send_part(0, tag, section, part)); expected.push_back(part == 0);
    end

    // the same close, then a new start packet of the session at once
    section = section_layout(tag, 5'd3, positions(100, 181, 300), 450, 1,
                             stream_pids(section_pid(tag, 2), section_pid(tag, 1), section_pid(tag, 3)));
    next = section_at(tag, 5'd4, positions(60, 210), 320, 1);
    items.push_back(send_part(0, tag, section, 0));     expected.push_back(1);
    items.push_back(send_part(0, tag, next, 0));        expected.push_back(1);
    items.push_back(send_part(0, tag, next, 1));        expected.push_back(1);
    items.push_back(section_video(0, tag));             expected.push_back(1);
    sections_expected++;

    // the second byte gives a PID that no entry has, so the top bits written were wrong
    section = section_layout(tag, 5'd4, positions(100, 181, 300), 450, 1,
                             stream_pids(section_pid(tag, 1), section_pid(tag ^ 8'h01, 3), section_pid(tag, 3)));
    for (int part = 0; part < 3; part++) begin
      items.push_back(send_part(0, tag, section, part)); expected.push_back(part < 2);
    end

    // an entry that reaches into the CRC is kept even with its first PID byte at the boundary
    section = section_reaching_crc(tag, 5'd4);
    items.push_back(send_whole(0, tag, section));       expected.push_back(1);
    items.push_back(section_video(0, tag));             expected.push_back(1);
    sections_expected++;
    expect_pmt_errors(0, count_before, 0, "split fields");
    expect_parts(items, expected, "split fields");
  endtask

  // Continuation packets that do not fit, start packets that close a section, and the version record
  task automatic sections_early_close();
    pmt_section_stimulus section;
    pmt_section_stimulus next;
    ts_packet packet;
    ingress_item items[$];
    bit expected[$];
    bit [7:0] tag;
    int count_before;
    note("pmt: sections closed early on lane 1");
    tag = 8'd83;
    section_join(tag, channel_of(1, 3), 5'd9, "early close");
    read_pmt_errors(1, count_before);
    section = section_of(tag, 5'd14, 300, 3);
    items.push_back(send_whole(1, tag, section));   expected.push_back(1);
    items.push_back(section_video(1, tag));             expected.push_back(1);
    sections_expected++;

    // a continuity gap, with a new upstream version that is not recorded
    section = section_of(tag, 5'd15, 500, 4);
    section.packets[1].b[3][3:0] = section.packets[1].b[3][3:0] + 4'd1;
    section.packets[2].b[3][3:0] = section.packets[2].b[3][3:0] + 4'd1;
    for (int part = 0; part < 3; part++) begin
      items.push_back(send_part(1, tag, section, part)); expected.push_back(part == 0);
    end
    section = section_of(tag, 5'd14, 100, 2);
    items.push_back(send_whole(1, tag, section));       expected.push_back(1);

    // an adaptation field on a continuation packet
    section = section_of(tag, 5'd14, 500, 4);
    section.packets[1].b[3][5:4] = 2'b11;
    for (int part = 0; part < 3; part++) begin
      items.push_back(send_part(1, tag, section, part)); expected.push_back(part == 0);
    end

    // and the reserved adaptation_field_control 00
    section = section_of(tag, 5'd14, 500, 4);
    section.packets[1].b[3][5:4] = 2'b00;
    for (int part = 0; part < 3; part++) begin
      items.push_back(send_part(1, tag, section, part)); expected.push_back(part == 0);
    end

    // a fitting start packet of the session closes its open section
    section = section_of(tag, 5'd14, 500, 4);
    next = section_of(tag, 5'd16, 260, 3);
    items.push_back(send_part(1, tag, section, 0));     expected.push_back(1);
    items.push_back(send_part(1, tag, section, 1));     expected.push_back(1);
    items.push_back(send_part(1, tag, next, 0));        expected.push_back(1);
    items.push_back(send_part(1, tag, next, 1));        expected.push_back(1);
    items.push_back(send_part(1, tag, section, 2));     expected.push_back(0);
    sections_expected++;

    // and so does one that does not fit
    section = section_of(tag, 5'd16, 260, 3);
    next = section_of(tag, 5'd16, 100, 2);
    packet = next.packets[0];
    packet.b[5] = 8'h03;
    items.push_back(send_part(1, tag, section, 0));     expected.push_back(1);
    items.push_back(send_part(1, tag, next, 0));        expected.push_back(0);
    items.push_back(send_part(1, tag, section, 1));     expected.push_back(0);
    section = section_of(tag, 5'd16, 400, 4);
    items.push_back(send_whole(1, tag, section));       expected.push_back(1);
    items.push_back(section_video(1, tag));             expected.push_back(1);
    sections_expected++;
    expect_pmt_errors(1, count_before, 4, "early close");
    expect_parts(items, expected, "early close");
  endtask

  // The closes made at the write-back, on the given ingress lane
  task automatic sections_writeback_close(input int lane, input bit [7:0] tag);
    pmt_section_stimulus section;
    ingress_item items[$];
    bit expected[$];
    int count_before;
    string what;
    what = $sformatf("write-back close on lane %0d", lane);
    note($sformatf("pmt: sections closed at the write-back on lane %0d", lane));
    section_join(tag, channel_of(lane, 5), 5'd11, what, 1);
    read_pmt_errors(lane, count_before);
    section = section_of(tag, 5'd2, 300, 3);
    items.push_back(send_whole(lane, tag, section));    expected.push_back(1);
    sections_expected++;

    // a cut elementary_PID whose entries disagree on the top bits, after video and right behind
    section = section_layout(tag, 5'd3, positions(100, 181, 300), 450, 1,
                             stream_pids(section_pid(tag, 2), section_pid(tag, 1), section_pid(tag, 3)));
    items.push_back(send_part(lane, tag, section, 0));  expected.push_back(1);
    items.push_back(section_video(lane, tag));          expected.push_back(1);
    items.push_back(send_part(lane, tag, section, 1));  expected.push_back(0);
    items.push_back(send_part(lane, tag, section, 2));  expected.push_back(0);
    section = section_layout(tag, 5'd3, positions(100, 181, 300), 450, 0,
                             stream_pids(section_pid(tag, 2), section_pid(tag, 1), section_pid(tag, 3)));
    for (int part = 0; part < 3; part++) begin
      items.push_back(send_part(lane, tag, section, part)); expected.push_back(part == 0);
    end

    // a second PID byte against the top bits written, after video and right behind
    section = section_layout(tag, 5'd4, positions(100, 181, 300), 450, 1,
                             stream_pids(section_pid(tag, 1), section_pid(tag ^ 8'h01, 3), section_pid(tag, 3)));
    items.push_back(send_part(lane, tag, section, 0));  expected.push_back(1);
    items.push_back(send_part(lane, tag, section, 1));  expected.push_back(1);
    items.push_back(section_video(lane, tag));          expected.push_back(1);
    items.push_back(send_part(lane, tag, section, 2));  expected.push_back(0);
    section = section_layout(tag, 5'd4, positions(100, 181, 300), 450, 0,
                             stream_pids(section_pid(tag, 1), section_pid(tag ^ 8'h01, 3), section_pid(tag, 3)));
    for (int part = 0; part < 3; part++) begin
      items.push_back(send_part(lane, tag, section, part)); expected.push_back(part < 2);
    end

    // the closed context is free again
    section = section_of(tag, 5'd4, 500, 3);
    items.push_back(send_whole(lane, tag, section));    expected.push_back(1);
    items.push_back(section_video(lane, tag));          expected.push_back(1);
    sections_expected++;
    expect_pmt_errors(lane, count_before, 0, what);
    expect_parts(items, expected, what);
  endtask

  // Packets without payload inside a section, and a short continuation packet
  task automatic sections_without_payload();
    pmt_section_stimulus section;
    ingress_item items[$];
    ingress_item item;
    bit expected[$];
    bit [7:0] tag;
    int count_before;
    int length_before;
    int length_after;
    note("pmt: packets without payload and a short packet in sections on lane 1");
    tag = 8'd89;
    section_join(tag, channel_of(1, 4), 5'd6, "no payload");
    read_pmt_errors(1, count_before);
    read_register(REG_LANE_COUNTS + 16'd5, length_before);
    items.push_back(section_empty(1, tag, 4'd3));       expected.push_back(1);

    // the counter of a packet without payload does not count for the next continuation
    section = section_of(tag, 5'd2, 500, 4);
    items.push_back(send_part(1, tag, section, 0));     expected.push_back(1);
    items.push_back(section_empty(1, tag, section.packets[0].cc())); expected.push_back(1);
    items.push_back(send_part(1, tag, section, 1));     expected.push_back(1);
    items.push_back(section_empty(1, tag, section.packets[1].cc() + 4'd7)); expected.push_back(1);
    items.push_back(send_part(1, tag, section, 2));     expected.push_back(1);
    items.push_back(section_video(1, tag));             expected.push_back(1);
    sections_expected++;

    // a short continuation goes out and closes its section
    section = section_of(tag, 5'd3, 500, 4);
    items.push_back(send_part(1, tag, section, 0));     expected.push_back(1);
    item = send_part(1, tag, section, 1);
    item.shorten(30);
    items.push_back(item);                              expected.push_back(1);
    items.push_back(send_part(1, tag, section, 2));     expected.push_back(0);
    items.push_back(section_empty(1, tag, section.packets[2].cc())); expected.push_back(1);
    section = section_of(tag, 5'd3, 300, 3);
    items.push_back(send_whole(1, tag, section));       expected.push_back(1);
    items.push_back(section_video(1, tag));             expected.push_back(1);
    sections_expected++;

    // a short packet that completes its section makes the record, so the next section keeps the version
    section = section_at(tag, 5'd9, positions(50), START_PAYLOAD + 4, 1);
    items.push_back(send_part(1, tag, section, 0));     expected.push_back(1);
    item = send_part(1, tag, section, 1);
    item.shorten(10);
    items.push_back(item);                              expected.push_back(1);
    section = section_of(tag, 5'd9, 300, 3);
    items.push_back(send_whole(1, tag, section));       expected.push_back(1);
    sections_expected++;
    expect_pmt_errors(1, count_before, 0, "no payload");
    read_register(REG_LANE_COUNTS + 16'd5, length_after);
    if (length_after - length_before != 2)
      fail($sformatf("no payload: LENGTH_ERRORS[1] rose by %0d, expected 2", length_after - length_before));
    expect_parts(items, expected, "no payload");
  endtask

  // A start packet and a continuation packet dropped at the buffer rule each lose their section
  task automatic sections_buffer_drop();
    pmt_section_stimulus section;
    ingress_item items[$];
    bit expected[$];
    bit [7:0] tag;
    int count_before;
    int drops_before;
    int drops_after;
    note("pmt: sections that lose a packet at the buffer rule");
    tag = 8'd82;
    read_pmt_errors(0, count_before);
    for (int round = 0; round < 2; round++) begin
      wait_lanes_idle();
      wait_cycles(400);
      read_register(REG_LANE_COUNTS + 16'd3, drops_before);
      stall_lane(0);
      wait_cycles(20);
      for (int k = 0; k < 4 - round; k++) begin
        items.push_back(section_video(0, tag));         expected.push_back(1);
      end
      section = section_of(tag, 5'(4 + round), 300 + 200 * round, 3);
      for (int part = 0; part < section.packets.size(); part++) begin
        items.push_back(send_part(0, tag, section, part)); expected.push_back(part < round);
      end
      wait_item(items[items.size() - 1]);
      wait_cycles(60);
      read_register(REG_LANE_COUNTS + 16'd3, drops_after);
      if (drops_after - drops_before != 1)
        fail($sformatf("buffer drop: BUFFER_DROPS[0] rose by %0d in round %0d, expected 1", drops_after - drops_before,
                       round));

      // the held packets keep their slots until they have gone out
      release_lane(0);
      wait_cycles(400);
      items.push_back(section_video(0, tag));           expected.push_back(1);
      section = section_of(tag, 5'd4, 300, 3);
      items.push_back(send_whole(0, tag, section));     expected.push_back(1);
      sections_expected++;
    end
    expect_pmt_errors(0, count_before, 0, "buffer drop");
    expect_parts(items, expected, "buffer drop");
  endtask

  // A core reset with four sections open on lane 2 clears every context
  task automatic sections_core_reset();
    pmt_section_stimulus open[4];
    pmt_section_stimulus section;
    ingress_item items[$];
    bit expected[$];
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    note("pmt: a core reset with four sections open on lane 2");
    for (int k = 0; k < 4; k++) begin
      section_join(8'(84 + k), channel_of(2, k), 5'(k), "core reset");
      open[k] = section_of(8'(84 + k), 5'd1, 450, 3);
      items.push_back(send_part(2, 8'(84 + k), open[k], 0)); expected.push_back(1);
    end
    wait_lanes_idle();
    wait_cycles(400);
    expect_parts(items, expected, "before the core reset");
    quiesce(100);
    core_reset(200.0);
    wait_sweep();
    items.delete();
    expected.delete();
    for (int c = 0; c < 6; c++) begin
      addresses.push_back(REG_CAPACITY + 16'(channel_of(2, c)));
      values.push_back(16'd38800);
    end
    ring_write_all(addresses, values);
    for (int k = 0; k < 5; k++)
      section_join(8'(84 + k), channel_of(2, k), 5'(k + 3), "core reset");
    for (int k = 0; k < 4; k++) begin
      items.push_back(send_part(2, 8'(84 + k), open[k], 1)); expected.push_back(0);
    end
    section = section_of(8'd88, 5'd2, 330, 3);
    items.push_back(send_whole(2, 8'd88, section));     expected.push_back(1);
    section = section_of(8'd84, 5'd2, 700, 5);
    items.push_back(send_whole(2, 8'd84, section));     expected.push_back(1);
    items.push_back(section_video(2, 8'd84));           expected.push_back(1);
    sections_expected += 2;
    expect_pmt_errors(2, 0, 0, "after the core reset");
    expect_parts(items, expected, "after the core reset");
  endtask

  task automatic run_pmt_sections();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    int verified_before;
    watchdog_cycles = cycle + 60000;
    sections_expected = 0;
    verified_before = board.long_sections_verified;
    for (int s = 0; s < SESSIONS; s++)
      section_counter[s] = 4'(s);
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < 6; c++) begin
        addresses.push_back(REG_CAPACITY + 16'(channel_of(l, c)));
        values.push_back(16'd38800);
      end
    ring_write_all(addresses, values);
    sections_interleaved();
    sections_on_every_lane();
    sections_bound();
    sections_short_video();
    sections_split_fields();
    sections_early_close();
    sections_writeback_close(1, 8'd90);
    sections_writeback_close(0, 8'd91);
    sections_writeback_close(2, 8'd92);
    sections_writeback_close(3, 8'd93);
    sections_without_payload();
    sections_buffer_drop();
    quiesce(600);
    check_counters("pmt sections");
    sections_core_reset();
    quiesce(600);
    check_counters("pmt sections after the core reset");
    if (board.long_sections_verified - verified_before != sections_expected)
      fail($sformatf("pmt: %0d sections of several packets left whole with a good CRC, expected %0d",
                     board.long_sections_verified - verified_before, sections_expected));
    note($sformatf("pmt: %0d sections of several packets and %0d in all verified by their CRC at egress",
                   board.long_sections_verified, board.sections_verified));
  endtask
