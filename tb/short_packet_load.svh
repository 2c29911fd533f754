  // SHORT PACKET LOAD
  // One ingress lane sends whole video packets back to back while the other three send PMT start
  // packets of one or two words, which never fit, with 0 to 3 idle cycles between them. Every video
  // header comes 47 cycles after the one before it, so the lookup must serve it within 5 cycles.
  localparam int LOAD_VIDEO_TAGS[LANES] = '{1, 2, 3, 4};      // video session of each ingress lane
  localparam int LOAD_SHORT_TAGS[LANES] = '{14, 11, 12, 13};  // session of its short PMT packets
  localparam int LOAD_VIDEO = 8;                         // video packets a case
  localparam int LOAD_LATENCY_ALONE = 11;
  localparam int LOAD_WAIT = 5;

  bit [12:0] load_out_pid[LANES][4];
  bit [3:0]  load_counter[LANES][4];
  int        load_served[LANES];   // short packets 47 cycles or more after their lane's last header
  int        load_taken[LANES];    // short packets taken at the port
  int        load_whole;           // video packets that went out whole and in time

  // Words from the first wrong one on that equal later words of the packet as sent, if any
  function automatic string load_shift(input observed_packet seen, input ts_packet expected, input int first);
    int last;
    for (int shift = 1; first + shift < PACKET_WORDS; shift++) begin
      last = first - 1;
      while (last + 1 + shift < PACKET_WORDS && seen.words[last + 1] == expected.word(last + 1 + shift))
        last++;
      if (last >= first + 1)
        return $sformatf(" (words %0d to %0d are words %0d to %0d as sent)", first, last, first + shift, last + shift);
    end
    return "";
  endfunction

  task automatic load_case(input int well, input int idle);
    session_source source;
    session_source other;
    ingress_item video[$];
    ingress_item shorts[$];
    ingress_item item;
    observed_packet seen;
    observed_packet out[$];
    ts_packet expected;
    string name;
    int channel;
    int index;
    int serial;
    int covered;
    int latency;
    int fastest;
    int slowest;
    int wrong;
    int late;
    int wrong_word;
    longint start;
    name = $sformatf("errors: short packet load, whole packets on lane %0d, %0d idle", well, idle);
    source = sources[LOAD_VIDEO_TAGS[well]];
    channel = source.channel;

    // every lane's last header at least 47 cycles back
    wait_lanes_idle();
    wait_cycles(PACKET_WORDS + 13);
    start = cycle + 4;
    board.egress_log.delete();
    board.egress_log_lane = channel / lane_channels;

    // video on the well-formed lane, PMT start packets of one or two words on the others
    for (int k = 0; k < LOAD_VIDEO; k++) begin
      item = send_es(source, k % 3);
      if (k == 0)
        item.start_cycle = start;
      video.push_back(item);
    end
    for (int l = 0; l < LANES; l++) begin
      if (l == well)
        continue;
      other = sources[LOAD_SHORT_TAGS[l]];
      covered = 0;
      while (covered < LOAD_VIDEO * PACKET_WORDS) begin
        serial = new_serial();
        item = queue_packet(l, other.tag, other.pmt(serial), serial);
        item.shorten(random_range(1, 2));
        if (covered == 0) begin
          item.start_cycle = start;
          load_served[l]++;
        end else begin
          item.gap_before = idle;
        end
        covered += item.gap_before + item.word_count;
        shorts.push_back(item);
      end
    end
    foreach (video[k])
      wait_item(video[k]);
    foreach (shorts[k])
      wait_item(shorts[k]);
    foreach (shorts[k])
      if (shorts[k].done)
        load_taken[shorts[k].lane]++;
    wait_cycles(LOAD_LATENCY_ALONE + LOAD_WAIT + PACKET_WORDS + 40);
    foreach (shorts[k])
      expect_out(shorts[k], 0, $sformatf("%s: PMT start packet of %0d words", name, shorts[k].word_count));

    // in order, whole, with only PID and continuity counter rewritten, and in time
    foreach (board.egress_log[i]) begin
      seen = board.egress_log[i];
      if (seen.first_edge >= start && seen.words[0][20:8] != 13'h0000)
        out.push_back(seen);
    end
    board.egress_log_lane = -1;
    fastest = 1000000;
    slowest = 0;
    wrong = 0;
    late = 0;
    foreach (video[k]) begin
      index = 1 + k % 3;
      load_counter[well][index] += 4'(video[k].packet.has_payload());
      expected = video[k].packet.copy();
      expected.set_pid(load_out_pid[well][index]);
      expected.b[3][3:0] = load_counter[well][index];
      if (k >= out.size()) begin
        fail($sformatf("%s: serial %0d (packet %0d of %0d, header at cycle %0d) never went out", name,
                       video[k].serial, k, LOAD_VIDEO, video[k].header_edge));
        continue;
      end
      seen = out[k];
      wrong_word = -1;
      for (int w = 0; w < PACKET_WORDS; w++)
        if (wrong_word < 0 && seen.words[w] != expected.word(w))
          wrong_word = w;
      if (seen.tdest != channel % lane_channels) begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("%s: serial %0d (packet %0d, header at cycle %0d) went out at cycle %0d on tdest %0d, expected %0d",
                         name, video[k].serial, k, video[k].header_edge, seen.first_edge, seen.tdest,
                         channel % lane_channels));
      end else if (wrong_word >= 0) begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("%s: serial %0d (packet %0d, header at cycle %0d) went out at cycle %0d with word %0d %08h, expected %08h%s",
                         name, video[k].serial, k, video[k].header_edge, seen.first_edge, wrong_word,
                         seen.words[wrong_word], expected.word(wrong_word), load_shift(seen, expected, wrong_word)));
      end
      latency = int'(seen.first_edge - (video[k].header_edge - 1));
      if (latency < fastest)
        fastest = latency;
      if (latency > slowest)
        slowest = latency;
      if (latency > LOAD_LATENCY_ALONE + LOAD_WAIT) begin
        late++;
        if (late == 1)
          fail($sformatf("%s: serial %0d (packet %0d, header at cycle %0d) went out after %0d cycles, limit %0d",
                         name, video[k].serial, k, video[k].header_edge, latency, LOAD_LATENCY_ALONE + LOAD_WAIT));
      end
      if (seen.tdest == channel % lane_channels && wrong_word < 0 && latency <= LOAD_LATENCY_ALONE + LOAD_WAIT)
        load_whole++;
    end
    if (out.size() > LOAD_VIDEO)
      fail($sformatf("%s: %0d packets went out on egress lane %0d, %0d were sent", name, out.size(),
                     channel / lane_channels, LOAD_VIDEO));
    if (wrong > 1)
      fail($sformatf("%s: %0d of %0d packets went out changed", name, wrong, LOAD_VIDEO));
    if (late > 1)
      fail($sformatf("%s: %0d of %0d packets went out late, the latest after %0d cycles", name, late, LOAD_VIDEO,
                     slowest));
    note($sformatf("%s: %0d packets out, latency %0d to %0d cycles, %0d short packets on the other lanes", name,
                   out.size(), (out.size() > 0) ? fastest : 0, slowest, shorts.size()));
  endtask

  task automatic load_join(input session_source source, input int lane, input int channel);
    bit [3:0] code;
    source.lane = lane;
    expect_code(map_command(source.tag, 0, 1, 2'd1, source.pmt_pid, source.out_pid(0)), CODE_OK, "MAP");
    expect_code(map_command(source.tag, 1, 1, 2'd0, source.video_pid, source.out_pid(1)), CODE_OK, "MAP");
    expect_code(map_command(source.tag, 2, 1, 2'd0, source.audio_pid, source.out_pid(2)), CODE_OK, "MAP");
    expect_code(map_command(source.tag, 3, 1, 2'd0, source.data_pid, source.out_pid(3)), CODE_OK, "MAP");
    command_until(join_command(source.tag, 6'(channel), 16'h0500 + 16'(source.tag), 16'd1000, 5'(source.tag)), 3000,
                  code);
    if (code != CODE_OK)
      fail($sformatf("errors: JOIN of session %0d on channel %0d answered %s", source.tag, channel, code_name(code)));
    source.channel = channel;
    source.needs_pmt = 0;
  endtask

  task automatic errors_short_load();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    ingress_item pmts[LANES];
    int length_errors;
    int pmt_errors;
    note("errors: short packet load after a core reset, every channel at capacity 60000 without periodic PATs");
    core_reset(200.0);
    wait_sweep();
    forget_sessions();
    for (int c = 0; c < channels; c++) begin
      addresses.push_back(REG_CAPACITY + 16'(c));
      values.push_back(16'd60000);
      addresses.push_back(REG_PAT_INTERVAL + 16'(c));
      values.push_back(16'd0);
    end
    ring_write_all(addresses, values);
    addresses.delete();

    // a PMT entry and three video entries a session, two sessions an ingress lane
    for (int l = 0; l < LANES; l++) begin
      load_join(sources[LOAD_VIDEO_TAGS[l]], l, channel_of((l + 1) % LANES, l));
      load_join(sources[LOAD_SHORT_TAGS[l]], l, channel_of((l + 1) % LANES, l + 1));
      for (int index = 0; index < 4; index++) begin
        load_out_pid[l][index] = sources[LOAD_VIDEO_TAGS[l]].out_pid(index);
        load_counter[l][index] = 0;
      end
      load_served[l] = 0;
      load_taken[l] = 0;
    end
    for (int l = 0; l < LANES; l++)
      pmts[l] = send_pmt(sources[LOAD_VIDEO_TAGS[l]]);
    for (int l = 0; l < LANES; l++)
      wait_item(pmts[l]);
    wait_cycles(100);
    for (int l = 0; l < LANES; l++)
      expect_out(pmts[l], 1, $sformatf("errors: PMT of session %0d before the short packet load", LOAD_VIDEO_TAGS[l]));

    // The short packets are checked here, since a scoreboard hypothesis for each that may be lost
    // would grow without bound. The counter check takes the phase's own bounds for them.
    for (int l = 0; l < LANES; l++)
      board.checked_by_run[LOAD_SHORT_TAGS[l]] = 1;

    load_whole = 0;
    for (int well = 0; well < LANES; well++)
      for (int idle = 0; idle < 4; idle++)
        load_case(well, idle);
    note($sformatf("errors: short packet load: %0d of %0d video packets went out whole and in time", load_whole,
                   LANES * 4 * LOAD_VIDEO));

    // counts lie between the short packets that the lookup must serve and those taken
    quiesce(300);
    for (int l = 0; l < LANES; l++) begin
      board.run_pmt_errors_low[l] = load_served[l];
      board.run_pmt_errors_high[l] = load_taken[l];
    end
    check_counters("errors, short packet load");
    for (int l = 0; l < LANES; l++) begin
      addresses.push_back(REG_LANE_COUNTS + 16'(4 * l + 1));
      addresses.push_back(REG_LANE_COUNTS + 16'(4 * l + 2));
    end
    ring_read_all(addresses, values);
    for (int l = 0; l < LANES; l++) begin
      length_errors = values[2 * l];
      pmt_errors = values[2 * l + 1];
      note($sformatf("errors: short packet load: lane %0d took %0d short packets, %0d of them due a lookup, LENGTH_ERRORS %0d, PMT_ERRORS %0d",
                     l, load_taken[l], load_served[l], length_errors, pmt_errors));
      if (length_errors < load_served[l] || length_errors > load_taken[l])
        fail($sformatf("errors: short packet load: LENGTH_ERRORS[%0d] reads %0d, expected %0d to %0d", l,
                       length_errors, load_served[l], load_taken[l]));
      if (pmt_errors < load_served[l] || pmt_errors > length_errors)
        fail($sformatf("errors: short packet load: PMT_ERRORS[%0d] reads %0d, expected %0d to %0d", l, pmt_errors,
                       load_served[l], length_errors));
    end
  endtask
