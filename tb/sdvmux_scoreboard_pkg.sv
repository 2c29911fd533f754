`timescale 1ns/1ps

package sdvmux_scoreboard_pkg;

  import mpeg_crc_pkg::*;
  import sdvmux_model_pkg::*;
  import sdvmux_stimulus_pkg::*;

  // Lookup lies between the header edge and this many cycles after it
  localparam int LOOKUP_LATEST = 12;
  // A flip is taken to have happened by this many cycles after its status
  localparam int FLIP_SLACK = 2;
  // Cycles from a flip's status until the lane must have sent its PAT ahead of new data
  localparam int PAT_NOTICE = 24;
  localparam int MAX_BRANCHES = 64;

  // EXPECTED OUTPUT PACKET
  class expected_item;
    int        serial;
    int        position;
    int        in_lane;
    int        out_lane;
    int        tdest;
    int        channel;
    bit [31:0] words[PACKET_WORDS];
    int        check_words;
    int        check_bytes = PACKET_BYTES;   // leading bytes whose value is specified
    bit        buffer_possible;
    int        epoch;
    int        min_flips;
    longint    header_edge;
  endclass

  // OBSERVED EGRESS PACKET
  class observed_packet;
    int        lane;
    int        tdest;
    bit [31:0] words[PACKET_WORDS];
    longint    first_edge;
    longint    end_edge;
    int        serial;
    int        position;
    int        pat_flips[MAX_CHANNELS];
  endclass

  // ONE HYPOTHESIS FOR A SESSION
  // Where the lookup's version or a buffer drop is not fixed by the ports, each outcome is kept as a branch.
  class session_branch;
    int           epoch;
    bit [3:0]     cc[8];
    bit           pmt_seen;
    bit           record_valid;
    bit [4:0]     record;
    bit [4:0]     out_version;
    expected_item pending[$];
    int           observed_index;
    int           buffer_sure[LANES];
    int           buffer_maybe[LANES];
    int           stale_sure[LANES];
    int           stale_maybe[LANES];
    int           pmt_errors[LANES];
    pmt_session_sections sections;
    int           late_close[LANES];   // lane index of the packet whose last word freed a context, else -1
    int           leave_hold[LANES];   // epoch of the LEAVE that closes a section on the lane, else -1
    string        death;

    function new();
      epoch = 0;
      foreach (cc[i])
        cc[i] = 0;
      pmt_seen = 0;
      record_valid = 0;
      record = 0;
      out_version = 0;
      observed_index = 0;
      for (int l = 0; l < LANES; l++) begin
        buffer_sure[l] = 0;
        buffer_maybe[l] = 0;
        stale_sure[l] = 0;
        stale_maybe[l] = 0;
        pmt_errors[l] = 0;
        late_close[l] = -1;
        leave_hold[l] = -1;
      end
      sections = new();
      death = "";
    endfunction

    function session_branch copy();
      session_branch other;
      other = new();
      other.epoch = epoch;
      other.cc = cc;
      other.pmt_seen = pmt_seen;
      other.record_valid = record_valid;
      other.record = record;
      other.out_version = out_version;
      other.pending = pending;
      other.observed_index = observed_index;
      other.buffer_sure = buffer_sure;
      other.buffer_maybe = buffer_maybe;
      other.stale_sure = stale_sure;
      other.stale_maybe = stale_maybe;
      other.pmt_errors = pmt_errors;
      other.late_close = late_close;
      other.leave_hold = leave_hold;
      other.sections = sections.copy();
      return other;
    endfunction

    function string key();
      string text;
      text = $sformatf("%0d/%0d/%0d/%0d/%0d/%0d/", epoch, pmt_seen, record_valid, record, out_version, observed_index);
      foreach (cc[i])
        text = {text, $sformatf("%0d.", cc[i])};
      foreach (pending[i])
        text = {text, $sformatf("p%0d%0d", pending[i].serial, pending[i].buffer_possible)};
      for (int l = 0; l < LANES; l++)
        text = {text, $sformatf("|%0d,%0d,%0d,%0d,%0d,%0d,%0d", buffer_sure[l], buffer_maybe[l], stale_sure[l],
                                stale_maybe[l], pmt_errors[l], late_close[l], leave_hold[l])};
      text = {text, sections.key()};
      return text;
    endfunction
  endclass

  // Per-session and per-channel queues live in objects. A fixed array of queues is avoided, because
  // the 5.046 release of Verilator can index one wrongly.
  class session_track;
    observed_packet observed[$];
    session_branch  branches[$];
    ingress_item    items[$];
  endclass

  class channel_track;
    longint flip_status_edge[$];
    longint pat_start_by_flip[$];
  endclass

  // Output bytes of a PMT section as it leaves, for the CRC check of the egress side
  class section_collector;
    int        length;           // 0 while no section is being collected
    int        parts;
    bit [7:0]  bytes[$];
  endclass

  class deferred_pat;
    int        channel;
    int        flip;
    int        counter;
    longint    first_edge;
    bit [31:0] words[PACKET_WORDS];
  endclass

  // SCOREBOARD
  class sdvmux_scoreboard;
    sdvmux_tables tables;

    ingress_item    unprocessed[$];
    ingress_item    by_serial[int];
    int             session_packets[SESSIONS];
    int             processed[SESSIONS];
    int             lane_headers[LANES];
    session_track   track[$];
    bit             session_broken[SESSIONS];
    bit             checked_by_run[SESSIONS];   // the run compares this session's packets itself

    // Channels and PATs
    int        pat_seen_flips[MAX_CHANNELS];
    int        pat_count[MAX_CHANNELS];
    longint    last_pat_start[MAX_CHANNELS];
    int        last_pat_flip[MAX_CHANNELS];
    longint    interval_changed[MAX_CHANNELS];
    channel_track chan[$];
    longint    pat_open_start[MAX_CHANNELS];
    deferred_pat deferred[$];
    bit [15:0] tsid_previous[MAX_CHANNELS];
    longint    tsid_changed[MAX_CHANNELS];
    bit [15:0] capacity_previous[MAX_CHANNELS];
    longint    capacity_window_start[MAX_CHANNELS];
    longint    capacity_window_end[MAX_CHANNELS];
    longint    lane_stalled_at[LANES];     // last cycle the bench held the lane's tready low
    longint    backpressure_edges[LANES][$];  // cycles with tvalid high and tready low
    bit [31:0] last_pat[MAX_CHANNELS][PACKET_WORDS];
    longint    last_pat_edge[MAX_CHANNELS];

    // Busy state of sessions and channels
    bit        session_busy[SESSIONS];
    int        session_busy_channel[SESSIONS];
    int        session_busy_flip[SESSIONS];
    bit        channel_busy[MAX_CHANNELS];
    int        channel_busy_flip[MAX_CHANNELS];

    // Commands
    longint    outstanding_accept;         // accept edge of a command without status, else -1
    int        outstanding_channel;

    // Counts decided at ingress
    int        sync_errors[LANES];
    int        length_errors[LANES];
    int        sync_errors_maybe[LANES];
    int        length_errors_maybe[LANES];

    // PMT_ERRORS of the sessions that a run checks itself, as the run bounds them
    int        run_pmt_errors_low[LANES];
    int        run_pmt_errors_high[LANES];

    // Egress lanes where a buffer drop may happen, by header edge
    longint    drop_from[LANES];
    longint    drop_until[LANES];

    // Figures
    longint    out_first[int];             // first word of each forwarded serial
    int        out_lane[int];              // egress lane of each forwarded serial
    int        forwarded_count;
    int        pat_total;
    int        packets_in;
    section_collector collectors[$];      // one a session

    // Packets of one egress lane in the order they left, PATs included, while a run logs that lane
    int             egress_log_lane;            // -1 while no lane is logged
    observed_packet egress_log[$];

    // Channel activity of the whole run, kept across core resets
    int        carried_data[MAX_CHANNELS];  // forwarded packets other than PMTs
    int        carried_pmt[MAX_CHANNELS];   // rewritten PMT packets
    int        carried_pat[MAX_CHANNELS];
    int        joins_done[MAX_CHANNELS];    // JOINs answered OK
    int        leaves_done[MAX_CHANNELS];   // LEAVEs answered OK, by the channel left
    int        sections_verified;           // forwarded sections whose CRC was checked at egress
    int        long_sections_verified;      // those of them that spanned packets

    function new();
      tables = new();
      crc_self_test();
      sections_verified = 0;
      long_sections_verified = 0;
      for (int l = 0; l < LANES; l++) begin
        drop_from[l] = -1;
        drop_until[l] = -1;
        lane_stalled_at[l] = -1;
      end
      forwarded_count = 0;
      pat_total = 0;
      packets_in = 0;
      egress_log_lane = -1;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        carried_data[c] = 0;
        carried_pmt[c] = 0;
        carried_pat[c] = 0;
        joins_done[c] = 0;
        leaves_done[c] = 0;
      end
      reset_state(0);
    endfunction

    // CORE RESET
    // Whatever was in flight when the reset came is lost, so every open expectation is dropped.
    function void reset_state(input longint at_cycle);
      session_branch first;
      session_track session;
      channel_track channel;
      tables.core_reset(at_cycle);
      unprocessed.delete();
      deferred.delete();
      track.delete();
      collectors.delete();
      for (int s = 0; s < SESSIONS; s++) begin
        section_collector collector;
        collector = new();
        collector.length = 0;
        collector.parts = 0;
        collectors.push_back(collector);
      end
      for (int s = 0; s < SESSIONS; s++) begin
        session_packets[s] = 0;
        processed[s] = 0;
        session = new();
        first = new();
        session.branches.push_back(first);
        track.push_back(session);
        session_broken[s] = 0;
        checked_by_run[s] = 0;
        session_busy[s] = 0;
        session_busy_channel[s] = 0;
        session_busy_flip[s] = 0;
      end
      chan.delete();
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        channel = new();
        channel.flip_status_edge.push_back(at_cycle);
        channel.pat_start_by_flip.push_back(-1);
        chan.push_back(channel);
        pat_seen_flips[c] = 0;
        pat_count[c] = 0;
        last_pat_start[c] = -1;
        last_pat_flip[c] = 0;
        interval_changed[c] = at_cycle;
        pat_open_start[c] = -1;
        tsid_previous[c] = 0;
        tsid_changed[c] = at_cycle;
        capacity_previous[c] = 0;
        capacity_window_start[c] = -1;
        capacity_window_end[c] = -1;
        channel_busy[c] = 0;
        channel_busy_flip[c] = 0;
        last_pat_edge[c] = -1;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_headers[l] = 0;
        sync_errors[l] = 0;
        length_errors[l] = 0;
        sync_errors_maybe[l] = 0;
        length_errors_maybe[l] = 0;
        run_pmt_errors_low[l] = 0;
        run_pmt_errors_high[l] = 0;
      end
      outstanding_accept = -1;
      outstanding_channel = -1;
    endfunction

    // INGRESS
    function void ingress_header(input ingress_item item);
      item.position = session_packets[item.tag];
      session_packets[item.tag]++;
      item.lane_index = lane_headers[item.lane];
      lane_headers[item.lane]++;
      track[item.tag].items.push_back(item);
      if (by_serial.exists(item.serial) || item.serial > 16'hFFFF)
        fail($sformatf("bench: serial %0d is used twice or does not fit its 16 bits", item.serial));
      by_serial[item.serial] = item;
      unprocessed.push_back(item);
      packets_in++;
    endfunction

    function bit buffer_drop_window(input int lane, input longint at_cycle);
      return drop_from[lane] >= 0 && at_cycle >= drop_from[lane] && (drop_until[lane] < 0 || at_cycle <= drop_until[lane]);
    endfunction

    function int flips_surely_before(input int c, input longint at_cycle);
      int count;
      count = 0;
      for (int n = 1; n < chan[c].flip_status_edge.size(); n++)
        if (chan[c].flip_status_edge[n] + FLIP_SLACK <= at_cycle)
          count = n;
      return count;
    endfunction

    // One tick a cycle: packets whose lookup and surrounding commands are settled go to the branches
    function void tick();
      ingress_item item;
      while (unprocessed.size() > 0) begin
        item = unprocessed[0];
        if (!item.done && !item.aborted)
          break;
        if (cycle < item.header_edge + LOOKUP_LATEST + 2)
          break;
        if (outstanding_accept >= 0 && outstanding_accept <= item.header_edge + LOOKUP_LATEST)
          break;
        void'(unprocessed.pop_front());
        if (!item.aborted)
          process_packet(item);
      end
      check_deferred_pats();
      if (cycle % 64 == 0)
        check_overdue_pats();
    endfunction

    // A periodic PAT is due PAT_INTERVAL x 256 cycles after the last; a busy lane may hold it a few packets
    function void check_overdue_pats();
      int interval;
      int lane;
      for (int c = 0; c < channels; c++) begin
        interval = tables.pat_interval[c];
        lane = c / lane_channels;
        if (interval == 0 || last_pat_start[c] < 0 || last_pat_start[c] <= interval_changed[c])
          continue;
        if (lane_stalled_at[lane] >= last_pat_start[c])
          continue;
        if (cycle - last_pat_start[c] > longint'(interval) * 256 + 10 * PACKET_WORDS + 64) begin
          fail($sformatf("egress lane %0d: no PAT of channel %0d since cycle %0d, PAT_INTERVAL %0d", lane, c,
                         last_pat_start[c], interval));
          last_pat_start[c] = cycle;
        end
      end
    endfunction

    function void process_packet(input ingress_item item);
      int s;
      int lowest;
      int highest;
      session_branch next[$];
      session_branch candidate;
      session_epoch epoch;
      s = item.tag;
      // A header within 8 words of a short packet's header may be dropped uncounted, so its counts are ranges
      if (item.word_count != PACKET_WORDS) begin
        if (item.may_be_lost)
          length_errors_maybe[item.lane]++;
        else
          length_errors[item.lane]++;
      end
      if (item.packet.b[0] != 8'h47) begin
        if (item.may_be_lost)
          sync_errors_maybe[item.lane]++;
        else
          sync_errors[item.lane]++;
        processed[s] = item.position + 1;
        feed_session(s);
        return;
      end
      if (checked_by_run[s]) begin
        processed[s] = item.position + 1;
        return;
      end
      lowest = 0;
      highest = 0;
      for (int k = 1; k < tables.history[s].epochs.size(); k++) begin
        epoch = tables.history[s].epochs[k];
        if (epoch.status_cycle + FLIP_SLACK <= item.header_edge)
          lowest = k;
        if (epoch.accept_cycle + 1 <= item.header_edge + LOOKUP_LATEST)
          highest = k;
      end
      for (int b = 0; b < track[s].branches.size(); b++) begin
        int first_epoch;
        first_epoch = (track[s].branches[b].epoch > lowest) ? track[s].branches[b].epoch : lowest;
        for (int j = first_epoch; j <= highest; j++) begin
          candidate = track[s].branches[b].copy();
          enter_epoch(candidate, s, j);
          if (item.may_be_lost)
            next.push_back(candidate.copy());
          apply_packet(candidate, item, next);
        end
      end
      processed[s] = item.position + 1;
      store_branches(s, next);
      feed_session(s);
    endfunction

    function void enter_epoch(input session_branch branch, input int s, input int j);
      session_epoch epoch;
      for (int k = branch.epoch + 1; k <= j; k++) begin
        epoch = tables.history[s].epochs[k];
        // A LEAVE closes the session's sections, and its contexts free when it completes. A JOIN starts with none.
        if (!epoch.is_join)
          foreach (branch.sections.open[i])
            branch.leave_hold[branch.sections.open[i].lane] = k;
        branch.sections.close_all();
        if (epoch.is_join) begin
          for (int l = 0; l < LANES; l++) begin
            branch.leave_hold[l] = -1;
            branch.late_close[l] = -1;
          end
          foreach (branch.cc[i])
            branch.cc[i] = 0;
          branch.pmt_seen = 0;
          branch.record_valid = 0;
          branch.out_version = epoch.version;
        end
      end
      branch.epoch = j;
    endfunction

    function void apply_packet(input session_branch branch, input ingress_item item, ref session_branch next[$]);
      session_epoch epoch;
      ts_packet packet;
      ts_packet out;
      int index;
      bit is_pmt;
      bit [3:0] counter;
      expected_item expected;
      int context_level;
      epoch = tables.history[item.tag].epochs[branch.epoch];
      packet = item.packet;
      if (!epoch.joined) begin
        next.push_back(branch);
        return;
      end
      index = -1;
      for (int i = 7; i >= 0; i--)
        if (epoch.row[i].valid && epoch.row[i].in_pid == packet.pid())
          index = i;
      if (index < 0) begin
        next.push_back(branch);
        return;
      end
      is_pmt = (epoch.row[index].kind == 2'd1);
      if (!is_pmt && !branch.pmt_seen) begin
        next.push_back(branch);
        return;
      end
      if (is_pmt) begin
        context_level = 2;
        if (packet.pusi() && pmt_start_fits(packet) && pmt_needs_context(packet))
          context_level = free_context(item, item.lane, item.tag);
        // whether another session's section is still open is not known, so both outcomes are kept
        if (context_level == 1) begin
          apply_pmt(branch.copy(), item, index, 0, next);
          apply_pmt(branch, item, index, 1, next);
        end else begin
          apply_pmt(branch, item, index, context_level == 2, next);
        end
        return;
      end
      counter = branch.cc[index] + 4'(packet.has_payload());
      branch.cc[index] = counter;
      out = packet.copy();
      out.set_pid(epoch.row[index].out_pid);
      out.b[3][3:0] = counter;
      expected = expect_packet(branch, item, epoch, out);
      expected.buffer_possible = buffer_drop_window(expected.out_lane, item.header_edge);
      branch.pending.push_back(expected);
      next.push_back(branch);
    endfunction

    function expected_item expect_packet(input session_branch branch, input ingress_item item, input session_epoch epoch,
                                         input ts_packet out);
      expected_item expected;
      expected = new();
      expected.serial = item.serial;
      expected.position = item.position;
      expected.in_lane = item.lane;
      expected.channel = epoch.channel;
      expected.out_lane = epoch.channel / lane_channels;
      expected.tdest = epoch.channel % lane_channels;
      expected.check_words = (item.word_count < PACKET_WORDS) ? item.word_count : PACKET_WORDS;
      expected.epoch = branch.epoch;
      expected.header_edge = item.header_edge;
      expected.min_flips = flips_surely_before(epoch.channel, item.header_edge);
      if (epoch.channel_flip > expected.min_flips)
        expected.min_flips = epoch.channel_flip;
      for (int w = 0; w < PACKET_WORDS; w++)
        expected.words[w] = out.word(w);
      return expected;
    endfunction

    // PMT PACKETS
    // The fit rule against the session's open section on the lane, the rewrite, the buffer drop and
    // the version record, which only the packet that completes a section makes.
    function void apply_pmt(input session_branch branch, input ingress_item item, input int index, input bit context_free,
                            ref session_branch next[$]);
      session_epoch epoch;
      ts_packet out;
      pmt_section finished;
      pmt_outcome_t outcome;
      expected_item expected;
      session_branch dropped;
      bit [4:0] version;
      bit whole;
      bit late;
      bit was_open;
      int check_bytes;
      epoch = tables.history[item.tag].epochs[branch.epoch];
      out = item.packet.copy();
      whole = (item.word_count == PACKET_WORDS);
      was_open = branch.sections.holds(item.lane);
      version = pmt_output_version(branch.out_version, branch.record_valid, branch.record, out.b[10][5:1]);
      outcome = branch.sections.judge(out, item.lane, whole, context_free, epoch.row, epoch.program_number, version,
                                      finished, check_bytes, late);
      if (trace_on)
        note($sformatf("trace: model, PMT serial %0d of session %0d on lane %0d is %s", item.serial, item.tag, item.lane,
                       outcome.name()));
      branch.cc[index] = branch.cc[index] + 4'(item.packet.has_payload());
      if (outcome == PMT_DROPPED) begin
        branch.pmt_errors[item.lane]++;
        next.push_back(branch);
        return;
      end
      if (outcome == PMT_IGNORED) begin
        next.push_back(branch);
        return;
      end
      if (late)
        branch.late_close[item.lane] = item.lane_index;
      out.set_pid(epoch.row[index].out_pid);
      out.b[3][3:0] = branch.cc[index];
      expected = expect_packet(branch, item, epoch, out);
      expected.check_bytes = check_bytes;
      expected.buffer_possible = 0;

      // A buffer drop loses the section, and its close is given the slack of one at the last word.
      // Whether a packet without payload is one of the section's packets is not stated, so both are kept.
      if (buffer_drop_window(expected.out_lane, item.header_edge)) begin
        dropped = branch.copy();
        dropped.buffer_sure[item.lane]++;
        if (outcome == PMT_PASSED && was_open && whole)
          next.push_back(dropped.copy());
        if (dropped.sections.holds(item.lane) || (outcome == PMT_PASSED && was_open)) begin
          dropped.sections.close(item.lane);
          dropped.late_close[item.lane] = item.lane_index;
        end
        next.push_back(dropped);
      end
      branch.pending.push_back(expected);

      // A packet of the wrong length that completes its section makes the record too
      if (finished != null) begin
        branch.out_version = finished.output_version;
        branch.record = finished.input_version;
        branch.record_valid = 1;
        branch.pmt_seen = 1;
      end
      next.push_back(branch);
    endfunction

    // 0 no free context on the lane, 1 not known, 2 free. The session's own section does not count,
    // since its start packet closes it first.
    function int free_context(input ingress_item query, input int lane, input int session);
      int sure;
      int maybe;
      int level;
      int highest;
      sure = 0;
      maybe = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        if (s == session)
          continue;
        highest = 0;
        level = 2;
        for (int b = 0; b < track[s].branches.size(); b++) begin
          int holds;
          holds = section_held(s, track[s].branches[b], lane, query);
          if (holds > highest)
            highest = holds;
          if (holds < level)
            level = holds;
        end
        if (track[s].branches.size() == 0)
          continue;
        if (level == 2)
          sure++;
        else if (highest > 0)
          maybe++;
      end
      if (sure >= SECTION_CONTEXTS)
        return 0;
      if (sure + maybe >= SECTION_CONTEXTS)
        return 1;
      return 2;
    endfunction

    // 0 no, 1 maybe, 2 surely: the branch holds a context on the lane when the query packet is
    // judged. A context that a packet's last word frees may still be held for the lane's next packet.
    function int section_held(input int s, input session_branch branch, input int lane, input ingress_item query);
      if (branch.sections.holds(lane)) begin
        for (int k = branch.epoch + 1; k < tables.history[s].epochs.size(); k++)
          if (!tables.history[s].epochs[k].is_join)
            return leave_level(s, k, query.header_edge);
        return 2;
      end
      if (branch.leave_hold[lane] >= 0)
        return leave_level(s, branch.leave_hold[lane], query.header_edge);
      if (branch.late_close[lane] >= 0 && query.lane_index == branch.late_close[lane] + 1)
        return 1;
      return 0;
    endfunction

    // A LEAVE closes the session's section when its mirror copy is done, which a later answer shows, and
    // the session's last packet looked up before it has left the rewrite, whichever is later
    function int leave_level(input int s, input int k, input longint at_cycle);
      session_epoch epoch;
      epoch = tables.history[s].epochs[k];
      if (epoch.settled_cycle >= 0 && epoch.settled_cycle <= at_cycle && old_packets_left(s, epoch, at_cycle))
        return 0;
      if (epoch.accept_cycle + 1 <= at_cycle + LOOKUP_LATEST)
        return 1;
      return 2;
    endfunction

    function bit old_packets_left(input int s, input session_epoch epoch, input longint at_cycle);
      ingress_item item;
      for (int i = track[s].items.size() - 1; i >= 0; i--) begin
        item = track[s].items[i];
        if (item.header_edge > epoch.status_cycle + FLIP_SLACK)
          continue;
        if (item.header_edge < epoch.accept_cycle - 2 * PACKET_WORDS)
          break;
        if (!item.done || item.last_edge + PACKET_WORDS > at_cycle)
          return 0;
      end
      return 1;
    endfunction

    function void store_branches(input int s, ref session_branch next[$]);
      bit seen[string];
      string text;
      track[s].branches.delete();
      foreach (next[i]) begin
        text = next[i].key();
        if (!seen.exists(text)) begin
          seen[text] = 1;
          track[s].branches.push_back(next[i]);
        end
      end
      if (track[s].branches.size() > MAX_BRANCHES && !session_broken[s]) begin
        fail($sformatf("bench limit: session %0d has %0d open hypotheses", s, track[s].branches.size()));
        session_broken[s] = 1;
      end
    endfunction

    // Drop of an expected packet that the output has passed by
    function bit skippable(input int s, input expected_item expected, ref int pat_flips[MAX_CHANNELS],
                           input session_branch branch);
      bit stale;
      session_epoch later;
      stale = 0;
      if (expected.epoch + 1 < tables.history[s].epochs.size()) begin
        later = tables.history[s].epochs[expected.epoch + 1];
        if (!later.is_join && later.channel == expected.channel && pat_flips[expected.channel] >= later.channel_flip)
          stale = 1;
      end
      if (stale && expected.buffer_possible) begin
        branch.stale_maybe[expected.out_lane]++;
        branch.buffer_maybe[expected.in_lane]++;
        return 1;
      end
      if (stale) begin
        branch.stale_sure[expected.out_lane]++;
        return 1;
      end
      if (expected.buffer_possible) begin
        branch.buffer_sure[expected.in_lane]++;
        return 1;
      end
      return 0;
    endfunction

    function string compare(input int s, input expected_item expected, input observed_packet seen);
      session_epoch later;
      if (seen.lane != expected.out_lane || seen.tdest != expected.tdest)
        return $sformatf("serial %0d of session %0d went out on lane %0d tdest %0d, expected lane %0d tdest %0d",
                         expected.serial, s, seen.lane, seen.tdest, expected.out_lane, expected.tdest);
      for (int w = 0; w < expected.check_words; w++)
        if ((seen.words[w] ^ expected.words[w]) & byte_mask(w, expected.check_bytes))
          return $sformatf("serial %0d of session %0d (lane %0d tdest %0d, first word at cycle %0d): word %0d is %08h, expected %08h",
                           expected.serial, s, seen.lane, seen.tdest, seen.first_edge, w, seen.words[w],
                           expected.words[w]);
      if (seen.pat_flips[expected.channel] < expected.min_flips)
        return $sformatf("serial %0d of session %0d looked up under flip %0d of channel %0d went out before that flip's PAT",
                         expected.serial, s, expected.min_flips, expected.channel);
      if (expected.epoch + 1 < tables.history[s].epochs.size()) begin
        later = tables.history[s].epochs[expected.epoch + 1];
        if (!later.is_join && later.channel == expected.channel && seen.pat_flips[expected.channel] >= later.channel_flip)
          return $sformatf("serial %0d of session %0d, looked up under the old tables, went out after the PAT of the LEAVE on channel %0d",
                           expected.serial, s, expected.channel);
      end
      return "";
    endfunction

    function bit [31:0] byte_mask(input int w, input int check_bytes);
      bit [31:0] mask;
      for (int k = 0; k < 4; k++)
        mask[31-8*k -: 8] = (4 * w + k < check_bytes) ? 8'hFF : 8'h00;
      return mask;
    endfunction

    // Match a branch's expectations against the session's observed packets
    function bit feed_branch(input int s, input session_branch branch);
      observed_packet seen;
      expected_item expected;
      string problem;
      while (branch.observed_index < track[s].observed.size()) begin
        seen = track[s].observed[branch.observed_index];
        if (branch.pending.size() == 0) begin
          if (seen.position < processed[s]) begin
            branch.death = $sformatf("serial %0d of session %0d went out on lane %0d tdest %0d, but the model drops it",
                                     seen.serial, s, seen.lane, seen.tdest);
            return 0;
          end
          return 1;
        end
        expected = branch.pending[0];
        if (expected.serial == seen.serial) begin
          problem = compare(s, expected, seen);
          if (problem != "") begin
            branch.death = problem;
            return 0;
          end
          void'(branch.pending.pop_front());
          branch.observed_index++;
        end else if (skippable(s, expected, seen.pat_flips, branch)) begin
          void'(branch.pending.pop_front());
        end else begin
          branch.death = $sformatf("serial %0d of session %0d (header at cycle %0d) is missing: serial %0d went out after it",
                                   expected.serial, s, expected.header_edge, seen.serial);
          return 0;
        end
      end
      return 1;
    endfunction

    function void feed_session(input int s);
      session_branch alive[$];
      string reason;
      if (session_broken[s] || checked_by_run[s])
        return;
      for (int b = 0; b < track[s].branches.size(); b++) begin
        if (feed_branch(s, track[s].branches[b]))
          alive.push_back(track[s].branches[b]);
        else
          reason = track[s].branches[b].death;
      end
      if (alive.size() == 0) begin
        fail(reason);
        session_broken[s] = 1;
        return;
      end
      store_branches(s, alive);
    endfunction

    // EGRESS
    function void observe(input int lane, input int tdest, input bit [31:0] words[PACKET_WORDS],
                          input longint first_edge, input longint end_edge, input longint choice_floor);
      observed_packet seen;
      observed_packet logged;
      ingress_item item;
      int serial;
      if (lane == egress_log_lane) begin
        logged = new();
        logged.lane = lane;
        logged.tdest = tdest;
        logged.words = words;
        logged.first_edge = first_edge;
        logged.end_edge = end_edge;
        logged.serial = -1;
        egress_log.push_back(logged);
      end
      if (words[0][20:8] == 13'h0000) begin
        observe_pat(lane, tdest, words, first_edge);
        return;
      end
      check_flip_pats(lane, first_edge, choice_floor);
      // The first serial word wins, because a short packet's unspecified tail may hold an older one
      serial = -1;
      for (int w = 1; w < PACKET_WORDS; w++)
        if (serial < 0 && words[w][31:16] == 16'hA55A && by_serial.exists(int'(words[w][15:0])))
          serial = words[w][15:0];
      if (serial < 0) begin
        fail($sformatf("egress lane %0d tdest %0d: packet with PID %04h at cycle %0d matches no ingress packet",
                       lane, tdest, words[0][20:8], first_edge));
        return;
      end
      item = by_serial[serial];
      if (item.packet.b[0] != 8'h47) begin
        fail($sformatf("egress lane %0d: serial %0d has a bad sync byte and must be dropped", lane, serial));
        return;
      end
      seen = new();
      seen.lane = lane;
      seen.tdest = tdest;
      seen.words = words;
      seen.first_edge = first_edge;
      seen.end_edge = end_edge;
      seen.serial = serial;
      seen.position = item.position;
      seen.pat_flips = pat_seen_flips;
      track[item.tag].observed.push_back(seen);
      out_first[serial] = first_edge;
      out_lane[serial] = lane;
      forwarded_count++;
      if (is_pmt_pid(item.tag, item.packet.pid())) begin
        carried_pmt[lane * lane_channels + tdest]++;
        check_section_crc(item, words, first_edge);
      end else begin
        carried_data[lane * lane_channels + tdest]++;
      end
      feed_session(item.tag);
    endfunction

    // CRC OF FORWARDED SECTIONS
    // A byte-wise table CRC, kept apart from the model's bit-serial one, checks that every PMT
    // section that leaves whole gives zero over itself and its CRC.
    bit [31:0] crc_table[256];

    function void crc_self_test();
      bit [31:0] value;
      bit [7:0] digits[$];
      byte unsigned same[$];
      for (int i = 0; i < 256; i++) begin
        value = 32'(i) << 24;
        for (int b = 0; b < 8; b++)
          value = value[31] ? ((value << 1) ^ 32'h04C1_1DB7) : (value << 1);
        crc_table[i] = value;
      end
      // check value of the MPEG-2 CRC-32 over the ASCII digits 1 to 9
      for (int i = 0; i < 9; i++) begin
        digits.push_back(8'h31 + 8'(i));
        same.push_back(8'h31 + 8'(i));
      end
      if (table_crc(digits) != 32'h0376_E6E7 || crc32_mpeg(same) != 32'h0376_E6E7)
        fail($sformatf("bench: CRC of 123456789 is %08h (table) and %08h (model), expected 0376E6E7",
                       table_crc(digits), crc32_mpeg(same)));
    endfunction

    function bit [31:0] table_crc(input bit [7:0] data[$]);
      bit [31:0] crc;
      crc = 32'hFFFF_FFFF;
      foreach (data[i])
        crc = (crc << 8) ^ crc_table[crc[31:24] ^ data[i]];
      return crc;
    endfunction

    // A PID is the session's PMT if the lowest valid entry with it is of kind PMT in some joined row
    function bit is_pmt_pid(input int s, input bit [12:0] pid);
      session_epoch epoch;
      for (int k = 0; k < tables.history[s].epochs.size(); k++) begin
        epoch = tables.history[s].epochs[k];
        if (!epoch.joined)
          continue;
        for (int i = 0; i < 8; i++)
          if (epoch.row[i].valid && epoch.row[i].in_pid == pid) begin
            if (epoch.row[i].kind == 2'd1)
              return 1;
            break;
          end
      end
      return 0;
    endfunction

    function void check_section_crc(input ingress_item item, input bit [31:0] words[PACKET_WORDS],
                                    input longint first_edge);
      ts_packet packet;
      section_collector collector;
      int first;
      collector = collectors[item.tag];
      if (item.word_count != PACKET_WORDS) begin
        collector.length = 0;
        return;
      end
      packet = new();
      for (int w = 0; w < PACKET_WORDS; w++)
        packet.set_word(w, words[w]);
      if (!packet.has_payload())
        return;
      if (packet.pusi()) begin
        collector.bytes.delete();
        collector.length = 3 + packet.section_length();
        collector.parts = 0;
        first = 5;
      end else begin
        if (collector.length == 0)
          return;
        first = 4;
      end
      for (int i = first; i < PACKET_BYTES && collector.bytes.size() < collector.length; i++)
        collector.bytes.push_back(packet.b[i]);
      collector.parts++;
      if (collector.bytes.size() < collector.length)
        return;
      if (table_crc(collector.bytes) != 0)
        fail($sformatf("egress lane %0d: PMT section of session %0d ending in serial %0d at cycle %0d (%0d bytes, %0d packets) fails its CRC",
                       out_lane[item.serial], item.tag, item.serial, first_edge, collector.length, collector.parts));
      sections_verified++;
      if (collector.parts > 1)
        long_sections_verified++;
      collector.length = 0;
    endfunction

    // A flip's PAT goes at the lane's next packet boundary
    // That boundary is where the lane has read word 46, up to five words ahead of the port. A
    // stalled port therefore holds a packet chosen before the flip, and each cycle of backpressure
    // since the status can delay its first word by one cycle. The lane cannot have chosen the packet
    // before the port took word 41 of the one ahead of it (choice_floor).
    function void check_flip_pats(input int lane, input longint first_edge, input longint choice_floor);
      int c;
      int n;
      longint status_edge;
      int held;
      for (int t = 0; t < lane_channels; t++) begin
        c = lane * lane_channels + t;
        n = tables.flips[c];
        if (n <= pat_seen_flips[c])
          continue;
        status_edge = chan[c].flip_status_edge[n];
        if (status_edge + PAT_NOTICE >= first_edge)
          continue;
        held = backpressure_between(lane, status_edge, first_edge);
        if (first_edge - held > status_edge + PAT_NOTICE || choice_floor > status_edge + PAT_NOTICE)
          fail($sformatf("egress lane %0d: data packet at cycle %0d went ahead of the PAT of channel %0d flip %0d (status at cycle %0d, %0d cycles of backpressure since, word 41 of the packet before at cycle %0d)",
                         lane, first_edge, c, n, status_edge, held, choice_floor));
      end
    endfunction

    function int backpressure_between(input int lane, input longint from_edge, input longint to_edge);
      int count;
      count = 0;
      for (int i = backpressure_edges[lane].size() - 1; i >= 0 && backpressure_edges[lane][i] >= from_edge; i--)
        if (backpressure_edges[lane][i] < to_edge)
          count++;
      return count;
    endfunction

    function void pat_started(input int lane, input int tdest, input longint at_cycle);
      pat_open_start[lane * lane_channels + tdest] = at_cycle;
    endfunction

    function void pat_version(input int lane, input int tdest, input bit [4:0] version, input longint at_cycle);
      int c;
      int n;
      c = lane * lane_channels + tdest;
      n = flip_of_version(c, version);
      if (n >= 0) begin
        while (chan[c].pat_start_by_flip.size() <= n)
          chan[c].pat_start_by_flip.push_back(-1);
        if (chan[c].pat_start_by_flip[n] < 0)
          chan[c].pat_start_by_flip[n] = pat_open_start[c];
      end
      pat_open_start[c] = -1;
    endfunction

    function int flip_of_version(input int c, input bit [4:0] version);
      int top;
      top = tables.flips[c] + ((outstanding_accept >= 0) ? 1 : 0);
      for (int n = pat_seen_flips[c]; n <= top; n++)
        if (5'(n) == version)
          return n;
      return -1;
    endfunction

    function void observe_pat(input int lane, input int tdest, input bit [31:0] words[PACKET_WORDS],
                              input longint first_edge);
      int c;
      int n;
      int interval;
      longint gap;
      deferred_pat pat;
      c = lane * lane_channels + tdest;
      n = flip_of_version(c, words[2][13:9]);
      pat_total++;
      carried_pat[c]++;
      if (n < 0) begin
        fail($sformatf("egress lane %0d: PAT of channel %0d at cycle %0d has version %0d, expected flip %0d to %0d",
                       lane, c, first_edge, words[2][13:9], pat_seen_flips[c], tables.flips[c]));
        n = pat_seen_flips[c];
      end
      interval = tables.pat_interval[c];
      if (interval == 0 && n == last_pat_flip[c] && first_edge > interval_changed[c])
        fail($sformatf("egress lane %0d: PAT of channel %0d at cycle %0d with PAT_INTERVAL 0 and no flip",
                       lane, c, first_edge));
      if (last_pat_start[c] >= 0 && n == last_pat_flip[c] && last_pat_start[c] > interval_changed[c]) begin
        gap = first_edge - last_pat_start[c];
        if (interval != 0 && gap < longint'(interval) * 256 - 8)
          fail($sformatf("egress lane %0d: PAT of channel %0d at cycle %0d only %0d cycles after the last, PAT_INTERVAL %0d",
                         lane, c, first_edge, gap, interval));
      end
      if (interval > 0 && last_pat_start[c] >= 0 && last_pat_start[c] > interval_changed[c]
          && lane_stalled_at[lane] < last_pat_start[c]) begin
        gap = first_edge - last_pat_start[c];
        if (gap > longint'(interval) * 256 + 10 * PACKET_WORDS)
          fail($sformatf("egress lane %0d: PAT of channel %0d at cycle %0d came %0d cycles after the last, PAT_INTERVAL %0d",
                         lane, c, first_edge, gap, interval));
      end
      last_pat_start[c] = first_edge;
      last_pat[c] = words;
      last_pat_edge[c] = first_edge;
      last_pat_flip[c] = n;
      pat_seen_flips[c] = n;
      pat = new();
      pat.channel = c;
      pat.flip = n;
      pat.counter = pat_count[c] % 16;
      pat.first_edge = first_edge;
      pat.words = words;
      deferred.push_back(pat);
      pat_count[c]++;
      check_deferred_pats();
    endfunction

    // Program entries of the channel's last PAT, read from the port
    function bit pat_lists(input int c, input bit [15:0] program_number);
      ts_packet packet;
      int programs;
      packet = new();
      for (int w = 0; w < PACKET_WORDS; w++)
        packet.set_word(w, last_pat[c][w]);
      programs = (int'(packet.section_length()) - 9) / 4;
      for (int k = 0; k < programs && k < 16; k++)
        if ({packet.b[13 + 4 * k], packet.b[14 + 4 * k]} == program_number)
          return 1;
      return 0;
    endfunction

    // PAT contents once the flip it names is known to the model
    function void check_deferred_pats();
      deferred_pat pat;
      ts_packet expected;
      bit match_now;
      bit match_before;
      int index;
      index = 0;
      while (index < deferred.size()) begin
        pat = deferred[index];
        if (pat.flip > tables.flips[pat.channel]) begin
          if (outstanding_accept < 0) begin
            fail($sformatf("PAT of channel %0d at cycle %0d names flip %0d, which no command made",
                           pat.channel, pat.first_edge, pat.flip));
            deferred.delete(index);
          end else begin
            index++;
          end
          continue;
        end
        expected = tables.build_pat(pat.channel, pat.flip, 4'(pat.counter), tables.tsid[pat.channel]);
        match_now = 1;
        for (int w = 0; w < PACKET_WORDS; w++)
          if (expected.word(w) != pat.words[w])
            match_now = 0;
        match_before = 0;
        if (!match_now && tsid_changed[pat.channel] + 200 > pat.first_edge) begin
          expected = tables.build_pat(pat.channel, pat.flip, 4'(pat.counter), tsid_previous[pat.channel]);
          match_before = 1;
          for (int w = 0; w < PACKET_WORDS; w++)
            if (expected.word(w) != pat.words[w])
              match_before = 0;
        end
        if (!match_now && !match_before) begin
          expected = tables.build_pat(pat.channel, pat.flip, 4'(pat.counter), tables.tsid[pat.channel]);
          for (int w = 0; w < PACKET_WORDS; w++)
            if (expected.word(w) != pat.words[w]) begin
              fail($sformatf("PAT of channel %0d (flip %0d, counter %0d) at cycle %0d: word %0d is %08h, expected %08h",
                             pat.channel, pat.flip, pat.counter, pat.first_edge, w, pat.words[w], expected.word(w)));
              break;
            end
        end
        deferred.delete(index);
      end
    endfunction

    // SESSION COMMANDS
    function void command_accepted(input command_item item);
      outstanding_accept = item.accept_edge;
    endfunction

    // 0 free, 1 maybe busy, 2 surely busy
    function int flip_busy_level(input int c, input int n, input longint accept);
      if (n < chan[c].pat_start_by_flip.size() && chan[c].pat_start_by_flip[n] >= 0 && chan[c].pat_start_by_flip[n] <= accept)
        return 1;
      if (pat_open_start[c] >= 0 && pat_open_start[c] <= accept)
        return 1;
      return 2;
    endfunction

    function int session_level(input int s, input longint accept);
      if (!session_busy[s])
        return 0;
      return flip_busy_level(session_busy_channel[s], session_busy_flip[s], accept);
    endfunction

    function int channel_level(input int c, input longint accept);
      if (c < 0 || c >= channels || !channel_busy[c])
        return 0;
      return flip_busy_level(c, channel_busy_flip[c], accept);
    endfunction

    // An egress lane is busy while any of its channels is
    function int lane_level(input int c, input longint accept);
      int level;
      int first;
      level = 0;
      if (c < 0 || c >= channels)
        return 0;
      first = (c / lane_channels) * lane_channels;
      for (int k = first; k < first + lane_channels; k++)
        if (channel_level(k, accept) > level)
          level = channel_level(k, accept);
      return level;
    endfunction

    // The mirror copy of the channel's last change is done, which frees the session of that change too
    function void channel_settled(input int c, input longint at_cycle);
      if (c < 0 || c >= channels || !channel_busy[c])
        return;
      for (int s = 0; s < SESSIONS; s++)
        if (session_busy[s] && session_busy_channel[s] == c && session_busy_flip[s] == channel_busy_flip[c]) begin
          session_settled(s, at_cycle);
          session_busy[s] = 0;
        end
      channel_busy[c] = 0;
    endfunction

    function void lane_settled(input int c, input longint at_cycle);
      int first;
      if (c < 0 || c >= channels)
        return;
      first = (c / lane_channels) * lane_channels;
      for (int k = first; k < first + lane_channels; k++)
        channel_settled(k, at_cycle);
    endfunction

    function void command_done(input command_item item);
      bit [3:0] opcode;
      bit [7:0] s;
      bit [3:0] code;
      bit [3:0] expected;
      bit [3:0] alternative;
      int level;
      int c;
      int flipped;
      string name;
      opcode = item.word[63:60];
      s = item.word[59:52];
      code = item.status[27:24];
      outstanding_accept = -1;
      name = $sformatf("command %016h (accepted at cycle %0d, status %08h at cycle %0d)", item.word,
                       item.accept_edge, item.status, item.status_edge);
      if (item.status[31:28] != opcode)
        fail($sformatf("%s: status opcode %0h, expected %0h", name, item.status[31:28], opcode));
      if (item.status[23:16] != s)
        fail($sformatf("%s: status session %0d, expected %0d", name, item.status[23:16], s));
      if (item.status[7:0] != 0)
        fail($sformatf("%s: reserved status bits [7:0] are %02h", name, item.status[7:0]));
      if (opcode != OP_QUERY && item.status[15:8] != 0)
        fail($sformatf("%s: status bits [15:8] are %02h outside QUERY", name, item.status[15:8]));

      // busy level of what the command touches
      level = 0;
      c = -1;
      if (opcode == OP_JOIN) begin
        c = item.word[51:46];
        level = session_level(s, item.accept_edge);
        if (lane_level(c, item.accept_edge) > level)
          level = lane_level(c, item.accept_edge);
      end else if (opcode == OP_LEAVE) begin
        level = session_level(s, item.accept_edge);
        if (tables.joined[s]) begin
          c = tables.session_channel[s];
          if (lane_level(c, item.accept_edge) > level)
            level = lane_level(c, item.accept_edge);
        end else begin
          // The specification does not name the channel of a session that is not joined
          if (channel_level(tables.last_channel[s], item.accept_edge) > 0 && level == 0)
            level = 1;
          if (channel_level(0, item.accept_edge) > 0 && level == 0)
            level = 1;
        end
      end else if (opcode != OP_MAP && opcode != OP_QUERY) begin
        if (session_level(s, item.accept_edge) > 0)
          level = 1;
      end

      if (code == CODE_BUSY) begin
        if (level == 0)
          fail($sformatf("%s: BUSY, but neither the session nor the egress lane of the channel is busy", name));
        return;
      end
      if (level == 2)
        fail($sformatf("%s: answered %s while the %s is busy (its flip PAT has not started)", name, code_name(code),
                       (session_level(s, item.accept_edge) == 2) ? "session"
                       : (channel_level(c, item.accept_edge) == 2) ? "channel" : "egress lane of the channel"));

      // outcome
      expected = tables.check(item.word, (c >= 0 && c < channels) ? tables.capacity[c] : 16'd0);
      alternative = expected;
      if (opcode == OP_JOIN && c < channels && capacity_window_end[c] >= item.accept_edge
          && capacity_window_start[c] <= item.status_edge)
        alternative = tables.check(item.word, capacity_previous[c]);
      if (code != expected && code != alternative) begin
        fail($sformatf("%s: %s, expected %s", name, code_name(code), code_name(expected)));
        return;
      end
      if (opcode == OP_QUERY)
        check_query(item, name);
      if (opcode == OP_JOIN || opcode == OP_LEAVE) begin
        if (level == 1) begin
          session_settled(s, item.status_edge);
          session_busy[s] = 0;
          lane_settled(c, item.status_edge);
        end
      end
      if (code == CODE_OK && opcode == OP_JOIN && c >= 0 && c < channels)
        joins_done[c]++;
      if (code == CODE_OK && opcode == OP_LEAVE && tables.joined[s])
        leaves_done[tables.session_channel[s]]++;
      flipped = tables.apply(item.word, code, item.accept_edge, item.status_edge);
      if (flipped >= 0) begin
        chan[flipped].flip_status_edge.push_back(item.status_edge);
        while (chan[flipped].pat_start_by_flip.size() <= tables.flips[flipped])
          chan[flipped].pat_start_by_flip.push_back(-1);
        session_busy[s] = 1;
        session_busy_channel[s] = flipped;
        session_busy_flip[s] = tables.flips[flipped];
        channel_busy[flipped] = 1;
        channel_busy_flip[flipped] = tables.flips[flipped];
      end
      check_deferred_pats();
    endfunction

    function void check_query(input command_item item, input string name);
      bit [7:0] s;
      int level;
      bit [5:0] expected_channel;
      s = item.word[59:52];
      expected_channel = tables.joined[s] ? 6'(tables.session_channel[s]) : 6'd0;
      if (item.status[15] != tables.joined[s])
        fail($sformatf("%s: QUERY joined bit %0d, expected %0d", name, item.status[15], tables.joined[s]));
      if (item.status[13:8] != expected_channel)
        fail($sformatf("%s: QUERY channel %0d, expected %0d", name, item.status[13:8], expected_channel));
      level = session_level(s, item.accept_edge);
      if (level == 2 && !item.status[14])
        fail($sformatf("%s: QUERY says not busy while the session's flip PAT has not started", name));
      if (level == 0 && item.status[14])
        fail($sformatf("%s: QUERY says busy for a session that no change keeps busy", name));
      if (level == 1 && !item.status[14]) begin
        if (channel_busy[session_busy_channel[s]] && channel_busy_flip[session_busy_channel[s]] == session_busy_flip[s])
          channel_settled(session_busy_channel[s], item.status_edge);
        session_settled(s, item.status_edge);
        session_busy[s] = 0;
      end
    endfunction

    // An answer that the session is not busy shows that the mirror copy of its last change is done
    function void session_settled(input int s, input longint at_cycle);
      int last;
      if (!session_busy[s])
        return;
      last = tables.history[s].epochs.size() - 1;
      if (tables.history[s].epochs[last].settled_cycle < 0)
        tables.history[s].epochs[last].settled_cycle = at_cycle;
    endfunction

    function bit is_busy_known_free(input int s);
      return !session_busy[s];
    endfunction

    // REGISTERS
    function void register_written(input bit [15:0] address, input bit [15:0] data, input longint window_start,
                                   input longint ack_edge);
      int c;
      c = address[7:0];
      case (address[15:8])
        8'h00: begin
          capacity_previous[c] = tables.capacity[c];
          capacity_window_start[c] = window_start;
          capacity_window_end[c] = ack_edge;
          tables.capacity[c] = data;
        end
        8'h01: begin
          if (tables.tsid[c] != data) begin
            tsid_previous[c] = tables.tsid[c];
            tsid_changed[c] = ack_edge;
          end
          tables.tsid[c] = data;
        end
        8'h02: begin
          if (tables.pat_interval[c] != data)
            interval_changed[c] = ack_edge + 64;
          tables.pat_interval[c] = data;
        end
        default: ;
      endcase
    endfunction

    // END OF TRAFFIC
    // Every open expectation must be one that may be dropped; counts are summed over sessions.
    function bit carried(input int c);
      return carried_data[c] + carried_pmt[c] + carried_pat[c] > 0;
    endfunction

    // CHANNEL SUMMARY
    // One line a lane with the counts by tdest, then the tdest values that each lane carried
    function void report_channels(input string run);
      string counts[5];
      string dests;
      string lanes;
      int found;
      int channel;
      lanes = "";
      found = 0;
      for (int l = 0; l < LANES; l++) begin
        foreach (counts[k])
          counts[k] = "";
        dests = "";
        for (int t = 0; t < lane_channels; t++) begin
          channel = l * lane_channels + t;
          counts[0] = {counts[0], $sformatf(" %0d", carried_data[channel])};
          counts[1] = {counts[1], $sformatf(" %0d", carried_pmt[channel])};
          counts[2] = {counts[2], $sformatf(" %0d", carried_pat[channel])};
          counts[3] = {counts[3], $sformatf(" %0d", joins_done[channel])};
          counts[4] = {counts[4], $sformatf(" %0d", leaves_done[channel])};
          if (carried(channel)) begin
            dests = {dests, $sformatf(" %0d", t)};
            found++;
          end
        end
        note($sformatf("%s: egress lane %0d by tdest 0 to %0d: data%s, PMT%s, PAT%s, JOIN%s, LEAVE%s", run, l,
                       lane_channels - 1, counts[0], counts[1], counts[2], counts[3], counts[4]));
        lanes = {lanes, $sformatf(", lane %0d tdest%s", l, (dests == "") ? " none" : dests)};
      end
      note($sformatf("%s: carried %0d of %0d channels%s", run, found, channels, lanes));
    endfunction

    function void settle();
      session_branch alive[$];
      string reason;
      for (int s = 0; s < SESSIONS; s++) begin
        if (session_broken[s] || checked_by_run[s])
          continue;
        alive.delete();
        for (int b = 0; b < track[s].branches.size(); b++) begin
          bit ok;
          ok = feed_branch(s, track[s].branches[b]);
          while (ok && track[s].branches[b].pending.size() > 0) begin
            if (skippable(s, track[s].branches[b].pending[0], pat_seen_flips, track[s].branches[b]))
              void'(track[s].branches[b].pending.pop_front());
            else begin
              track[s].branches[b].death = $sformatf("serial %0d of session %0d (header at cycle %0d) never went out",
                                               track[s].branches[b].pending[0].serial, s,
                                               track[s].branches[b].pending[0].header_edge);
              ok = 0;
            end
          end
          if (ok && track[s].branches[b].observed_index < track[s].observed.size()) begin
            track[s].branches[b].death = $sformatf("serial %0d of session %0d went out, but the model drops it",
                                             track[s].observed[track[s].branches[b].observed_index].serial, s);
            ok = 0;
          end
          if (ok)
            alive.push_back(track[s].branches[b]);
          else
            reason = track[s].branches[b].death;
        end
        if (alive.size() == 0) begin
          fail(reason);
          session_broken[s] = 1;
        end else begin
          store_branches(s, alive);
        end
      end
    endfunction

    // Range of a drop counter over the surviving hypotheses, summed over sessions
    function void counter_range(input int kind, input int lane, output int low, output int high);
      int session_low;
      int session_high;
      int sure;
      int maybe;
      low = 0;
      high = 0;
      for (int s = 0; s < SESSIONS; s++) begin
        session_low = 1 << 30;
        session_high = 0;
        for (int b = 0; b < track[s].branches.size(); b++) begin
          case (kind)
            0: begin sure = track[s].branches[b].pmt_errors[lane]; maybe = 0; end
            1: begin sure = track[s].branches[b].buffer_sure[lane]; maybe = track[s].branches[b].buffer_maybe[lane]; end
            default: begin sure = track[s].branches[b].stale_sure[lane]; maybe = track[s].branches[b].stale_maybe[lane]; end
          endcase
          if (sure < session_low)
            session_low = sure;
          if (sure + maybe > session_high)
            session_high = sure + maybe;
        end
        if (track[s].branches.size() > 0) begin
          low += session_low;
          high += session_high;
        end
      end
      if (kind == 0) begin
        low += run_pmt_errors_low[lane];
        high += run_pmt_errors_high[lane];
      end
    endfunction

    function bit all_processed();
      return unprocessed.size() == 0;
    endfunction
  endclass

  sdvmux_scoreboard board;

endpackage
