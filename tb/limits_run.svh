  // LIMITS
  localparam int LIMITS_LAG = 8;               // sweep steps between a session's JOIN and its LEAVE
  localparam int LIMITS_FLIPS = 33;            // flips a channel needs to pass PAT version 31
  localparam int LIMITS_CAP_FIRST = 200;       // sessions 200 to 215 serve the slot caps
  localparam int LIMITS_STALE_FIRST = 236;     // sessions 236 to 239 serve the stale drops
  localparam int LIMITS_SHARED = 252;          // session sent on every ingress lane
  localparam int LIMITS_BURST = 225;           // bursts on ingress lane 1 for egress lane 2
  localparam int LIMITS_BURST_FLIP = 229;      // sessions 229 and 233 join during a burst, for a PAT

  task automatic limits_register_map(output bit [15:0] addresses[$]);
    addresses.delete();
    for (int c = 0; c < channels; c++) begin
      addresses.push_back(REG_CAPACITY + 16'(c));
      addresses.push_back(REG_TSID + 16'(c));
      addresses.push_back(REG_PAT_INTERVAL + 16'(c));
      addresses.push_back(REG_COMMITTED + 16'(c));
    end
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 4; k++)
        addresses.push_back(REG_LANE_COUNTS + 16'(4 * l + k));
    for (int l = 0; l < LANES; l++)
      addresses.push_back(REG_STALE_DROPS + 16'(l));
  endtask

  task automatic limits_expect_cleared(input string when);
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    limits_register_map(addresses);
    ring_read_all(addresses, values);
    foreach (addresses[i])
      if (values[i] != 16'h0000)
        fail($sformatf("%s: register %04h reads %04h, the core reset clears it to 0", when, addresses[i], values[i]));
  endtask

  task automatic limits_read_lanes(input bit [15:0] first, input int step, output int counts[LANES]);
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    for (int l = 0; l < LANES; l++)
      addresses.push_back(first + 16'(step * l));
    ring_read_all(addresses, values);
    for (int l = 0; l < LANES; l++)
      counts[l] = values[l];
  endtask

  // The video entry is left out where only the PMT is sent
  task automatic limits_join(input session_source source, input int channel, input bit [15:0] bandwidth,
                             input bit with_video, output bit [3:0] code);
    expect_code(map_command(source.tag, 0, 1, 2'd1, source.pmt_pid, source.out_pid(0)), CODE_OK, "limits: MAP");
    if (with_video)
      expect_code(map_command(source.tag, 1, 1, 2'd0, source.video_pid, source.out_pid(1)), CODE_OK, "limits: MAP");
    command_until(join_command(source.tag, 6'(channel), 16'h4000 | 16'(source.tag), bandwidth,
                               5'(source.tag + source.generation)), 3000, code);
    if (code == CODE_OK) begin
      source.channel = channel;
      source.needs_pmt = 1;
      source.generation++;
    end
  endtask

  // Until every packet marked is out, or the limit
  task automatic limits_wait_out(input ingress_item items[$], input bit wanted[$], input int limit);
    bit waiting;
    for (int t = 0; t < limit; t++) begin
      waiting = 0;
      foreach (items[n])
        if (wanted[n] && !board.out_first.exists(items[n].serial))
          waiting = 1;
      if (!waiting)
        break;
      @(negedge core_clk);
    end
  endtask

  task automatic limits_expect_out(input ingress_item item, input bit expected, input string what);
    if (expected && !board.out_first.exists(item.serial))
      fail($sformatf("%s: serial %0d (header at cycle %0d) never went out", what, item.serial, item.header_edge));
    if (!expected && board.out_first.exists(item.serial))
      fail($sformatf("%s: serial %0d (header at cycle %0d) went out, but it must be dropped", what, item.serial,
                     item.header_edge));
  endtask

  task automatic limits_stall_all();
    for (int l = 0; l < LANES; l++) begin
      ready_percent[l] = 0;
      board.drop_from[l] = cycle;
      board.drop_until[l] = -1;
    end
  endtask

  task automatic limits_release_all();
    for (int l = 0; l < LANES; l++) begin
      ready_percent[l] = 100;
      board.drop_until[l] = cycle;
    end
  endtask

  // SESSION SWEEP
  // Every session is joined, sent its PMT and left again. The first passes move every session to
  // channels of another egress lane, and the first also queries each session and sends it a video
  // packet. A pass gives every channel about 21 flips at 24 channels. The cover passes then take
  // each session that has not yet been seen with every channel bit at 0 and at 1, on the channel
  // that gives most of the missing values, so a stuck bit of any session's channel sends one of
  // its PMTs elsewhere or nowhere.
  bit [5:0] limits_seen_low[SESSIONS];         // channel bits a session has had at 0
  bit [5:0] limits_seen_high[SESSIONS];        // and at 1

  // The packet must have gone out once, on its channel
  task automatic limits_expect_route(input ingress_item item, input int channel, input string what);
    observed_packet seen;
    int hits;
    for (int t = 0; t < 40 * PACKET_WORDS && !board.out_first.exists(item.serial); t++)
      @(negedge core_clk);
    hits = 0;
    for (int i = board.track[item.tag].observed.size() - 1; i >= 0; i--) begin
      seen = board.track[item.tag].observed[i];
      if (seen.serial != item.serial)
        continue;
      hits++;
      if (seen.lane != channel / lane_channels || seen.tdest != channel % lane_channels)
        fail($sformatf("%s: serial %0d went out on lane %0d tdest %0d, expected channel %0d (lane %0d tdest %0d)", what,
                       item.serial, seen.lane, seen.tdest, channel, channel / lane_channels, channel % lane_channels));
    end
    if (hits != 1)
      fail($sformatf("%s: serial %0d (header at cycle %0d) went out %0d times before the LEAVE, expected once on channel %0d",
                     what, item.serial, item.header_edge, hits, channel));
  endtask

  task automatic limits_session_sweep(input int pass, input int members[$], input int targets[$]);
    ingress_item last[$];
    bit [31:0] status;
    bit [3:0] code;
    bit full;
    int channel;
    int s;
    full = (pass == 0);
    for (int k = 0; k < members.size() + LIMITS_LAG; k++) begin
      if (k >= LIMITS_LAG) begin
        s = members[k - LIMITS_LAG];
        wait_item(last[k - LIMITS_LAG]);
        limits_expect_route(last[k - LIMITS_LAG], targets[k - LIMITS_LAG],
                            $sformatf("limits: sweep %0d, session %0d", pass, s));
        leave_source(sources[s], 3000, code);
        if (code != CODE_OK)
          fail($sformatf("limits: sweep %0d, LEAVE of session %0d answered %s", pass, s, code_name(code)));
      end
      if (k < members.size()) begin
        s = members[k];
        channel = targets[k];
        limits_join(sources[s], channel, 16'd100, full, code);
        if (code != CODE_OK)
          fail($sformatf("limits: sweep %0d, JOIN of session %0d on channel %0d answered %s", pass, s, channel,
                         code_name(code)));
        limits_seen_low[s] |= ~6'(channel);
        limits_seen_high[s] |= 6'(channel);
        last.push_back(send_pmt(sources[s]));
        if (full) begin
          command(simple_command(OP_QUERY, 8'(s)), status);
          last[k] = send_es(sources[s], 0);
        end
      end
    end
  endtask

  // Rotation passes first, then cover passes until every session has seen every channel bit both ways
  task automatic limits_session_sweeps();
    int members[$];
    int targets[$];
    int rotations;
    int bits;
    int best;
    int gain;
    int most;
    int candidate;
    bit [5:0] mask;
    bit [5:0] missing_low;
    bit [5:0] missing_high;
    rotations = (LIMITS_FLIPS + 2 * (SESSIONS / LANES / lane_channels) - 1) / (2 * (SESSIONS / LANES / lane_channels));
    bits = 0;
    while ((1 << bits) < channels)
      bits++;
    mask = 6'((1 << bits) - 1);
    for (int s = 0; s < SESSIONS; s++) begin
      limits_seen_low[s] = ~mask;
      limits_seen_high[s] = ~mask;
    end
    for (int pass = 0; pass < rotations + bits; pass++) begin
      members.delete();
      targets.delete();
      for (int s = 0; s < SESSIONS; s++) begin
        if (pass < rotations) begin
          members.push_back(s);
          targets.push_back(channel_of((s + pass) % LANES, (s / LANES + 3 * pass) % lane_channels));
          continue;
        end
        missing_low = ~limits_seen_low[s];
        missing_high = ~limits_seen_high[s];
        if ((missing_low | missing_high) == 0)
          continue;
        best = 0;
        most = -1;
        for (int i = 0; i < channels; i++) begin
          candidate = (s + 5 * pass + i) % channels;
          gain = $countones((~6'(candidate) & missing_low) | (6'(candidate) & missing_high));
          if (gain > most) begin
            most = gain;
            best = candidate;
          end
        end
        members.push_back(s);
        targets.push_back(best);
      end
      if (members.size() == 0)
        break;
      note($sformatf("limits: sweep %0d with %0d sessions", pass, members.size()));
      limits_session_sweep(pass, members, targets);
    end
    for (int s = 0; s < SESSIONS; s++)
      if (limits_seen_low[s] != 6'h3F || limits_seen_high[s] != 6'h3F)
        fail($sformatf("limits: bench: session %0d saw channel bits %02h only at 0 and %02h only at 1", s,
                       ~limits_seen_high[s] & mask, ~limits_seen_low[s] & mask));
  endtask

  // Every flip must have shown its PAT, and every channel must have passed version 31
  task automatic limits_check_flips();
    int fewest;
    fewest = 1 << 30;
    for (int c = 0; c < channels; c++) begin
      if (board.tables.flips[c] < fewest)
        fewest = board.tables.flips[c];
      if (board.tables.flips[c] < LIMITS_FLIPS)
        fail($sformatf("limits: bench: channel %0d had %0d flips, the sweep must give %0d", c, board.tables.flips[c],
                       LIMITS_FLIPS));
      if (board.pat_seen_flips[c] != board.tables.flips[c])
        fail($sformatf("limits: channel %0d had %0d flips, but its last PAT names flip %0d", c,
                       board.tables.flips[c], board.pat_seen_flips[c]));
    end
    note($sformatf("limits: every channel had at least %0d flips, each with its PAT", fewest));
  endtask

  // SLOT CAPS
  // All egress lanes stalled, each ingress lane sends 5, 5, 3 and 1 packets for egress lanes a to d.
  // The cap keeps 4 of a and 4 of b, the 10 slots leave 2 of c and none of d. The order turns each
  // round, so over four rounds every egress lane holds every slot of every buffer, and a slot that
  // was never freed shows in the round after.
  task automatic limits_slot_caps();
    session_source pair[LANES][LANES];
    ingress_item items[$];
    bit kept[$];
    int drops_before[LANES];
    int drops_after[LANES];
    int counts[4];
    int out_lane;
    bit [3:0] code;
    note("limits: exact slot caps of every ingress buffer and egress lane");
    counts = '{5, 5, 3, 1};
    for (int i = 0; i < LANES; i++)
      for (int e = 0; e < LANES; e++) begin
        pair[i][e] = sources[LIMITS_CAP_FIRST + LANES * e + i];
        limits_join(pair[i][e], channel_of(e, i), 16'd500, 1, code);
        if (code != CODE_OK)
          fail($sformatf("limits: JOIN of session %0d answered %s", pair[i][e].tag, code_name(code)));
        void'(send_pmt(pair[i][e]));
      end
    wait_lanes_idle();
    wait_cycles(300);
    limits_read_lanes(REG_LANE_COUNTS + 16'd3, 4, drops_before);

    for (int round = 0; round <= LANES; round++) begin
      limits_stall_all();
      wait_cycles(4);
      items.delete();
      kept.delete();
      for (int i = 0; i < LANES; i++)
        for (int group = 0; group < 4; group++) begin
          out_lane = (round + i + group) % LANES;
          for (int k = 0; k < counts[group]; k++) begin
            items.push_back(send_es(pair[i][out_lane], 0));
            kept.push_back((group < 2 && k < 4) || (group == 2 && k < 2));
          end
        end
      foreach (items[n])
        wait_item(items[n]);
      wait_cycles(40);
      limits_read_lanes(REG_LANE_COUNTS + 16'd3, 4, drops_after);
      for (int i = 0; i < LANES; i++)
        if (drops_after[i] - drops_before[i] != 4)
          fail($sformatf("limits: round %0d, 14 packets for 4 stalled egress lanes raised BUFFER_DROPS[%0d] by %0d, the caps give 4",
                         round, i, drops_after[i] - drops_before[i]));
      drops_before = drops_after;
      limits_release_all();
      limits_wait_out(items, kept, 20 * PACKET_WORDS);
      wait_cycles(2 * PACKET_WORDS);
      foreach (items[n])
        limits_expect_out(items[n], kept[n], $sformatf("limits: round %0d, ingress lane %0d", round, items[n].lane));
    end
  endtask

  // STALE DROPS
  // On every channel, a session's second packet waits behind a stalled lane while the session
  // leaves. It was looked up under the old tables and comes after the new PAT, so it must be
  // dropped and counted. The first may have started before the flip and go out.
  task automatic limits_stale_drops();
    session_source source[LANES];
    ingress_item items[$];
    bit first_only[$];
    ingress_item pmts[LANES];
    int drops_before[LANES];
    int drops_after[LANES];
    int missing;
    int channel;
    bit [3:0] code;
    note("limits: a stale drop on every channel");
    for (int e = 0; e < LANES; e++)
      source[e] = sources[LIMITS_STALE_FIRST + e];
    limits_read_lanes(REG_STALE_DROPS, 1, drops_before);
    for (int index = 0; index < lane_channels; index++) begin
      for (int e = 0; e < LANES; e++) begin
        limits_join(source[e], channel_of(e, index), 16'd100, 1, code);
        if (code != CODE_OK)
          fail($sformatf("limits: JOIN of session %0d on channel %0d answered %s", source[e].tag,
                         channel_of(e, index), code_name(code)));
        pmts[e] = send_pmt(source[e]);
      end
      for (int e = 0; e < LANES; e++)
        wait_item(pmts[e]);
      wait_cycles(150);
      limits_stall_all();
      wait_cycles(4);
      items.delete();
      first_only.delete();
      for (int e = 0; e < LANES; e++)
        for (int k = 0; k < 2; k++) begin
          items.push_back(send_es(source[e], 0));
          first_only.push_back(k == 0);
        end
      foreach (items[n])
        wait_item(items[n]);
      wait_cycles(20);
      for (int e = 0; e < LANES; e++) begin
        leave_source(source[e], 3000, code);
        if (code != CODE_OK)
          fail($sformatf("limits: LEAVE of session %0d on a stalled lane answered %s", source[e].tag, code_name(code)));
      end
      limits_release_all();
      limits_wait_out(items, first_only, 10 * PACKET_WORDS);
      wait_cycles(4 * PACKET_WORDS);
      limits_read_lanes(REG_STALE_DROPS, 1, drops_after);
      for (int e = 0; e < LANES; e++) begin
        channel = channel_of(e, index);
        missing = 0;
        for (int k = 0; k < 2; k++)
          if (!board.out_first.exists(items[2 * e + k].serial))
            missing++;
        if (board.out_first.exists(items[2 * e + 1].serial))
          fail($sformatf("limits: serial %0d of session %0d, looked up before its LEAVE on channel %0d, went out after the LEAVE's PAT",
                         items[2 * e + 1].serial, source[e].tag, channel));
        if (drops_after[e] - drops_before[e] != missing)
          fail($sformatf("limits: channel %0d, %0d old-table packets were dropped, STALE_DROPS[%0d] rose by %0d",
                         channel, missing, e, drops_after[e] - drops_before[e]));
      end
      drops_before = drops_after;
    end
  endtask

  // ONE SESSION ON EVERY INGRESS LANE
  // Its headers meet in the lookup in the same and in neighbouring cycles. The order between lanes
  // is free, so the continuity counters of a burst must be the next ones in some order. The last
  // 16 bursts of three push three counter write-backs each, so over every eight of them the
  // counter queue's tail stops once at each entry while the session's own write-backs wait in the
  // queue, and every entry's newest match is searched with older entries behind it.
  task automatic limits_shared_session();
    session_source source;
    ingress_item burst[$];
    bit every[$];
    ingress_item item;
    observed_packet seen;
    ts_packet expected;
    bit [12:0] video_out;
    bit [3:0] code;
    bit [3:0] base;
    bit [LANES*4-1:0] offsets[$];
    bit [15:0] wanted;
    bit [15:0] found;
    int channel;
    int serial;
    int hits;
    int offset;
    longint start;
    note("limits: one session's headers on every ingress lane in the same and neighbouring cycles");
    source = sources[LIMITS_SHARED];
    channel = channel_of(2, lane_channels - 1);
    video_out = source.out_pid(1);
    limits_join(source, channel, 16'd500, 1, code);
    if (code != CODE_OK)
      fail($sformatf("limits: JOIN of session %0d answered %s", source.tag, code_name(code)));
    item = send_pmt(source);
    wait_item(item);
    wait_cycles(150);
    limits_expect_out(item, 1, "limits: PMT of the shared session");
    board.checked_by_run[source.tag] = 1;

    // offsets in cycles by lane, 15 for no packet
    offsets = '{16'h0000, 16'h3210, 16'h0123, 16'h1100, 16'h0202, 16'hFF00, 16'h00FF, 16'hF0F0, 16'h0F0F, 16'h1000,
                16'h0001, 16'h2222, 16'h3300, 16'h6420, 16'h0000, 16'h1010};
    for (int round = 0; round < 4; round++) begin
      offsets.push_back(16'hF000);
      offsets.push_back(16'h0F00);
      offsets.push_back(16'h00F0);
      offsets.push_back(16'h000F);
    end
    base = 0;
    foreach (offsets[p]) begin
      wait_lanes_idle();
      wait_cycles(20);
      start = cycle + 4;
      burst.delete();
      every.delete();
      for (int l = 0; l < LANES; l++) begin
        offset = offsets[p][4*l +: 4];
        if (offset == 15)
          continue;
        serial = new_serial();
        item = queue_packet(l, source.tag, es_packet(source.video_pid, (rand32() % 3 == 0) ? 2'b11 : 2'b01,
                                                     4'(rand32()), serial), serial);
        item.start_cycle = start + offset;
        burst.push_back(item);
      end
      foreach (burst[n]) begin
        wait_item(burst[n]);
        every.push_back(1);
      end
      limits_wait_out(burst, every, 8 * PACKET_WORDS);
      wait_cycles(20);

      wanted = 0;
      for (int n = 1; n <= burst.size(); n++)
        wanted[4'(base + 4'(n))] = 1;
      found = 0;
      foreach (burst[n]) begin
        hits = 0;
        for (int i = 0; i < board.track[source.tag].observed.size(); i++) begin
          seen = board.track[source.tag].observed[i];
          if (seen.serial != burst[n].serial)
            continue;
          hits++;
          if (seen.lane != channel / lane_channels || seen.tdest != channel % lane_channels)
            fail($sformatf("limits: serial %0d of the shared session went out on lane %0d tdest %0d, expected channel %0d",
                           seen.serial, seen.lane, seen.tdest, channel));
          expected = burst[n].packet.copy();
          expected.set_pid(video_out);
          expected.b[3][3:0] = seen.words[0][3:0];
          for (int w = 0; w < PACKET_WORDS; w++)
            if (seen.words[w] != expected.word(w)) begin
              fail($sformatf("limits: serial %0d of the shared session: word %0d is %08h, expected %08h",
                             seen.serial, w, seen.words[w], expected.word(w)));
              break;
            end
          if (found[seen.words[0][3:0]])
            fail($sformatf("limits: burst %0d of the shared session carries continuity counter %0d twice", p,
                           seen.words[0][3:0]));
          found[seen.words[0][3:0]] = 1;
        end
        if (hits != 1)
          fail($sformatf("limits: serial %0d of the shared session (lane %0d, header at cycle %0d) went out %0d times",
                         burst[n].serial, burst[n].lane, burst[n].header_edge, hits));
      end
      if (found != wanted)
        fail($sformatf("limits: burst %0d of the shared session (offsets %04h) carries counters %04h, expected %04h",
                       p, offsets[p], found, wanted));
      base = base + 4'(burst.size());
    end
  endtask

  // BURST BOUND
  // One session sends back-to-back packets from ingress lane 1 to a channel of egress lane 2, so
  // the headers are 47 cycles apart. Packet j keeps its slot under the cap when the egress port
  // has taken word 41 of packet j-4 by cycle 47j + 3 after the first header. The pattern below
  // sets tready for the next sampling edge 1 ns after this one, so the monitor never races it.
  int     burst_lane;                          // egress lane under the pattern, -1 for none
  longint burst_start;                         // bench cycle of the first header's transfer
  int     burst_period;                        // tready high in one cycle of every burst_period
  int     burst_late;                          // tready low before this cycle

  task automatic limits_ready_pattern();
    longint offset;
    forever begin
      @(negedge core_clk);
      #1;
      if (burst_lane >= 0) begin
        offset = cycle + 1 - burst_start;
        ready_percent[burst_lane] = (offset >= burst_late && offset % burst_period == 0) ? 100 : 0;
      end
    end
  endtask

  // A dropped index of -1 expects no drop, and one of -2 expects one drop at any packet from 4 on.
  // A flip session, when given, joins after the fifth header, so that its PAT goes between packets.
  task automatic limits_burst(input session_source source, input int period, input int late, input int count,
                              input int dropped, input int flip);
    ingress_item items[$];
    bit kept[$];
    int drops_before[LANES];
    int drops_after[LANES];
    int egress;
    int missing;
    int lost;
    string what;
    bit [3:0] code;
    egress = source.channel / lane_channels;
    what = $sformatf("limits: burst of %0d with tready 1 in %0d from cycle %0d", count, period, late);
    if (flip >= 0)
      what = {what, " and a PAT"};
    wait_lanes_idle();
    wait_cycles(3 * PACKET_WORDS);
    limits_read_lanes(REG_LANE_COUNTS + 16'd3, 4, drops_before);
    burst_start = cycle + 20;
    burst_period = period;
    burst_late = late;
    burst_lane = egress;
    if (dropped != -1) begin
      board.drop_from[egress] = burst_start;
      board.drop_until[egress] = -1;
    end
    for (int k = 0; k < count; k++) begin
      items.push_back(send_es(source, 0));
      kept.push_back(dropped == -2 || k != dropped);
    end
    items[0].start_cycle = burst_start;
    if (flip >= 0) begin
      wait_item(items[4]);
      limits_join(sources[flip], channel_of(egress, 0), 16'd100, 0, code);
      if (code != CODE_OK)
        fail($sformatf("%s: JOIN of session %0d answered %s", what, flip, code_name(code)));
    end
    foreach (items[n])
      wait_item(items[n]);
    if (items[0].header_edge - 1 != burst_start || items[count - 1].header_edge - items[0].header_edge != 47 * (count - 1))
      fail($sformatf("%s: bench: headers from cycle %0d to %0d, expected %0d and 47 apart", what,
                     items[0].header_edge - 1, items[count - 1].header_edge - 1, burst_start));
    limits_wait_out(items, kept, (count + 4) * PACKET_WORDS * period + late);
    burst_lane = -1;
    ready_percent[egress] = 100;
    wait_cycles(3 * PACKET_WORDS);
    if (dropped != -1)
      board.drop_until[egress] = cycle;
    limits_read_lanes(REG_LANE_COUNTS + 16'd3, 4, drops_after);
    if (drops_after[source.lane] - drops_before[source.lane] != (dropped == -1 ? 0 : 1))
      fail($sformatf("%s: BUFFER_DROPS[%0d] rose by %0d, expected %0d", what, source.lane,
                     drops_after[source.lane] - drops_before[source.lane], dropped == -1 ? 0 : 1));
    missing = 0;
    lost = -1;
    foreach (items[n])
      if (!board.out_first.exists(items[n].serial)) begin
        missing++;
        lost = n;
      end
    if (dropped == -2) begin
      if (missing != 1 || lost < 4)
        fail($sformatf("%s: %0d packets missing, the last at %0d, expected one from packet 4 on", what, missing, lost));
    end else begin
      foreach (items[n])
        limits_expect_out(items[n], kept[n], $sformatf("%s, packet %0d", what, n));
    end
  endtask

  // Rows of the bound: tready in every cycle, from the start or from cycle 150 (91 with a PAT of 59
  // cycles), and tready one cycle in 2 and in 3. The stalled lane's row, 4 packets, is the slot caps
  // step.
  task automatic limits_burst_bound();
    session_source source;
    ingress_item pmt;
    bit [3:0] code;
    note("limits: burst bound of one ingress and egress lane pair");
    source = sources[LIMITS_BURST];
    limits_join(source, channel_of(2, lane_channels - 2), 16'd500, 1, code);
    if (code != CODE_OK)
      fail($sformatf("limits: JOIN of session %0d answered %s", source.tag, code_name(code)));
    pmt = send_pmt(source);
    wait_item(pmt);
    burst_lane = -1;
    fork
      limits_ready_pattern();
    join_none
    limits_burst(source, 1, 0, 24, -1, -1);
    limits_burst(source, 1, 150, 12, -1, -1);
    limits_burst(source, 1, 151, 12, 4, -1);
    limits_burst(source, 1, 91, 20, -1, LIMITS_BURST_FLIP);
    limits_burst(source, 1, 92, 20, -2, LIMITS_BURST_FLIP + 4);
    limits_burst(source, 2, 0, 7, -1, -1);
    limits_burst(source, 2, 0, 8, 7, -1);
    limits_burst(source, 3, 0, 5, -1, -1);
    limits_burst(source, 3, 0, 6, 5, -1);
  endtask

  // A bad sync byte, a PMT that does not fit and a short packet on every lane
  task automatic limits_counted_errors();
    session_source source;
    pmt_layout layout;
    ts_packet packet;
    ingress_item item;
    int serial;
    for (int l = 0; l < LANES; l++) begin
      serial = new_serial();
      packet = es_packet(13'h0077, 2'b01, 4'd0, serial);
      packet.b[0] = 8'h46;
      void'(queue_packet(l, 8'(l), packet, serial));

      source = sources[LIMITS_CAP_FIRST + l];
      layout = new();
      layout.pid = source.pmt_pid;
      layout.program_number = 16'h4000 | 16'(source.tag);
      layout.version = source.upstream_version;
      layout.pcr_pid = source.video_pid;
      layout.add_stream(8'h02, source.video_pid, 3);
      layout.force_section_length = 1022;
      source.pmt_counter++;
      serial = new_serial();
      void'(queue_packet(l, source.tag, pmt_packet(layout, source.pmt_counter, serial), serial));

      serial = new_serial();
      item = queue_packet(l, 8'(l), es_packet(13'h0077, 2'b01, 4'd0, serial), serial);
      item.shorten(20);
    end
  endtask

  // REGISTERS THROUGH A CORE RESET
  // Every RW register is written, every count and some COMMITTED registers hold what the run left,
  // and the core reset must clear them all.
  task automatic limits_reset_registers();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    note("limits: every RW register written, then a core reset");
    for (int c = 0; c < channels; c++) begin
      addresses.push_back(REG_CAPACITY + 16'(c));
      values.push_back(16'hC000 | 16'(37 * c));
      addresses.push_back(REG_TSID + 16'(c));
      values.push_back(16'hFFFF - 16'(c));
      // far beyond the run, so no periodic PAT is due before the reset
      addresses.push_back(REG_PAT_INTERVAL + 16'(c));
      values.push_back(16'h8000 | 16'(c));
    end
    ring_write_all(addresses, values);
    core_reset(200.0);
    wait_sweep();
    forget_sessions();
    limits_expect_cleared("limits: after a core reset");
  endtask

  task automatic run_limits();
    bit [15:0] addresses[$];
    bit [15:0] values[$];
    watchdog_cycles = 160000;
    for (int c = 0; c < channels; c++) begin
      addresses.push_back(REG_CAPACITY + 16'(c));
      values.push_back(16'd38800);
    end
    ring_write_all(addresses, values);
    limits_session_sweeps();
    wait_lanes_idle();
    wait_cycles(300);
    limits_check_flips();
    limits_slot_caps();
    limits_stale_drops();
    limits_shared_session();
    limits_burst_bound();
    limits_counted_errors();
    stop_traffic = 1;
    quiesce(1000);
    check_counters("limits");
    limits_reset_registers();
  endtask
