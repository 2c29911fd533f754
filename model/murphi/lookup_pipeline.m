-- CONSTANTS

const
  CHANNELS: 2;
  QUEUE: 2;              -- entries in each write queue
  BURST: 4;              -- lookup reads in a row before an idle cycle
  SESSION_GAP: 3;        -- cycles between two headers of the session
  MAX_COUNT: 3;

  -- Broken rules, for showing that the checks fail. 0 is the design.
  --   1  row written before the channel flop is set
  --   2  controller writes the state macro directly, not through the queue
  --   3  no bypass at the match of entries queued during the capture cycle
  --   4  mirror does not wait for headers still in the first two stages
  VARIANT: 0;

-- TYPES

type
  channel_t: 0..CHANNELS-1;
  version_t: 0..1;
  join_t: 0..1;
  cc_t: 0..3;
  count_t: 0..MAX_COUNT;
  queue_index_t: 1..QUEUE;
  gap_t: 0..SESSION_GAP;
  burst_t: 0..BURST;

  row_t: record
    valid: boolean;
    channel: channel_t;
    join: join_t;
  end;

  word_t: record         -- state word of the session
    pmt_seen: boolean;
    join: join_t;        -- stands for the fields the controller writes
  end;

  state_op_t: enum { CONTROLLER_WORD, SET_PMT_SEEN };
  state_entry_t: record
    full: boolean;
    op: state_op_t;
    word: word_t;
  end;

  counter_entry_t: record
    full: boolean;
    value: cc_t;         -- clear writes 0
  end;

  header_kind_t: enum { EMPTY, OTHER, SESSION };
  stage_t: record
    kind: header_kind_t;
    pmt: boolean;
    channel: channel_t;  -- from the flop at the address cycle
    version: version_t;  -- live bit at the address cycle
    row: row_t;          -- captured at the macro pins
    word: word_t;        -- captured, merged with the queue
    cc: cc_t;
  end;

  packet_t: record
    full: boolean;
    pmt: boolean;
    channel: channel_t;
    tag: version_t;
    row: row_t;
  end;

  phase_t: enum { IDLE, SET_CHANNEL, WRITE_STATE, CLEAR_COUNTER, WRITE_ROW,
                  FLIP, WAIT, MIRROR };

-- STATE

var
  -- flops
  channel: channel_t;
  live: array [channel_t] of version_t;

  -- macros
  rows: array [version_t] of row_t;
  state_word: word_t;
  counter_word: cc_t;

  -- write queues and the bypass of last cycle's entries
  state_queue: array [queue_index_t] of state_entry_t;
  counter_queue: array [queue_index_t] of counter_entry_t;
  state_recent: state_entry_t;
  counter_recent: counter_entry_t;

  -- lookup stages
  address: stage_t;
  capture: stage_t;
  reads_in_row: burst_t;
  since_session: gap_t;

  -- after the lookup
  flight: packet_t;
  buffer: packet_t;
  count: array [channel_t] of array [version_t] of count_t;

  -- egress lanes
  pat_due: array [channel_t] of boolean;
  pat_version: array [channel_t] of version_t;
  pat_out: array [channel_t] of boolean;
  pat_row: array [channel_t] of row_t;

  -- session controller
  phase: phase_t;
  leaving: boolean;
  target: channel_t;

  -- newest values in write order, and whether a PMT of this join is in
  ghost_word: word_t;
  ghost_cc: cc_t;
  join: join_t;
  pmt_in: boolean;

-- HELPERS

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.kind := EMPTY;
end;

procedure clear_packet(var p: packet_t);
begin
  undefine p;
  p.full := false;
end;

procedure clear_state_entry(var e: state_entry_t);
begin
  undefine e;
  e.full := false;
end;

procedure clear_counter_entry(var e: counter_entry_t);
begin
  undefine e;
  e.full := false;
end;

procedure clear_row(var r: row_t);
begin
  undefine r;
  r.valid := false;
end;

procedure apply_state(var w: word_t; e: state_entry_t);
begin
  if e.op = CONTROLLER_WORD then
    w := e.word;
  else
    w.pmt_seen := true;
  endif;
end;

function state_room(): boolean;
begin
  return !state_queue[QUEUE].full;
end;

function counter_room(): boolean;
begin
  return !counter_queue[QUEUE].full;
end;

procedure push_state(e: state_entry_t);
var done: boolean;
begin
  done := false;
  for i: queue_index_t do
    if !done & !state_queue[i].full then
      state_queue[i] := e;
      done := true;
    endif;
  endfor;
  if !done then error "state write queue overflow"; endif;
  apply_state(ghost_word, e);
  state_recent := e;
end;

procedure push_counter(e: counter_entry_t);
var done: boolean;
begin
  done := false;
  for i: queue_index_t do
    if !done & !counter_queue[i].full then
      counter_queue[i] := e;
      done := true;
    endif;
  endfor;
  if !done then error "counter write queue overflow"; endif;
  ghost_cc := e.value;
  counter_recent := e;
end;

procedure drain_state();
begin
  if state_queue[1].full then
    apply_state(state_word, state_queue[1]);
    for i: queue_index_t do
      if i < QUEUE then state_queue[i] := state_queue[i + 1]; endif;
    endfor;
    clear_state_entry(state_queue[QUEUE]);
  endif;
end;

procedure drain_counter();
begin
  if counter_queue[1].full then
    counter_word := counter_queue[1].value;
    for i: queue_index_t do
      if i < QUEUE then counter_queue[i] := counter_queue[i + 1]; endif;
    endfor;
    clear_counter_entry(counter_queue[QUEUE]);
  endif;
end;

procedure count_down(c: channel_t; v: version_t);
begin
  if count[c][v] = 0 then error "count decremented below zero"; endif;
  count[c][v] := count[c][v] - 1;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  if !a.valid | !b.valid then return a.valid = b.valid; endif;
  return a.channel = b.channel & a.join = b.join;
end;

-- MATCH STAGE

-- The captured word already holds the queue as it stood in the capture
-- cycle. Entries queued during that cycle arrive through the bypass.
procedure match(stage: stage_t; state_bypass: state_entry_t;
                counter_bypass: counter_entry_t);
var word: word_t;
    cc: cc_t;
    counter_entry: counter_entry_t;
begin
  word := stage.word;
  cc := stage.cc;
  if VARIANT != 3 then
    if state_bypass.full then apply_state(word, state_bypass); endif;
    if counter_bypass.full then cc := counter_bypass.value; endif;
  endif;

  if word != ghost_word then
    error "lookup read a state word older than the newest write";
  endif;
  if cc != ghost_cc then
    error "lookup read a continuity counter older than the newest write";
  endif;

  if stage.row.valid & (stage.pmt | word.pmt_seen) then
    if stage.row.channel != stage.channel then
      error "packet forwarded on one channel with the row of another";
    endif;
    if !stage.pmt & !pmt_in then
      error "video forwarded before a PMT of its join was accepted";
    endif;
    if count[stage.channel][stage.version] = MAX_COUNT then
      error "in-flight count overflow";
    endif;
    if flight.full then error "more packets in flight than modelled"; endif;

    undefine counter_entry;
    counter_entry.full := true;
    counter_entry.value := (cc + 1) % 4;
    push_counter(counter_entry);
    count[stage.channel][stage.version] := count[stage.channel][stage.version] + 1;

    flight.full := true;
    flight.pmt := stage.pmt;
    flight.channel := stage.channel;
    flight.tag := stage.version;
    flight.row := stage.row;
  endif;
end;

-- CAPTURE STAGE

procedure capture_stage(stage: stage_t);
begin
  capture := stage;
  if stage.kind = SESSION then
    capture.row := rows[stage.version];
    capture.word := state_word;
    capture.cc := counter_word;
    for i: queue_index_t do
      if state_queue[i].full then apply_state(capture.word, state_queue[i]); endif;
      if counter_queue[i].full then capture.cc := counter_queue[i].value; endif;
    endfor;
  endif;
end;

-- BACK END

procedure back_end(event: 0..5);
var entry: state_entry_t;
    p: packet_t;
begin
  switch event
  case 1:
    -- buffer accepts the packet
    buffer := flight;
    clear_packet(flight);
    if buffer.pmt then
      if buffer.row.join = join then pmt_in := true; endif;
      undefine entry;
      entry.full := true;
      entry.op := SET_PMT_SEEN;
      push_state(entry);
    endif;
  case 2:
    -- slot cap or no free slot
    count_down(flight.channel, flight.tag);
    clear_packet(flight);
  case 3:
    -- PMT does not fit the rewrite
    count_down(flight.channel, flight.tag);
    clear_packet(flight);
  case 4:
    -- egress lane sends or drops the packet
    p := buffer;
    clear_packet(buffer);
    if p.tag = pat_version[p.channel] then
      if !pat_row[p.channel].valid | pat_row[p.channel].channel != p.channel then
        error "packet sent on a channel whose PAT does not list its session";
      endif;
      if !same_row(p.row, pat_row[p.channel]) then
        error "packet sent with PIDs other than those of the current PAT";
      endif;
    endif;
    count_down(p.channel, p.tag);
  case 5:
    -- egress lane sends the due PAT
    for c: channel_t do
      if pat_due[c] then
        pat_due[c] := false;
        pat_version[c] := live[c];
        if rows[live[c]].valid & rows[live[c]].channel = c then
          pat_row[c] := rows[live[c]];
        else
          clear_row(pat_row[c]);
        endif;
        pat_out[c] := true;
      endif;
    endfor;
  endswitch;
end;

function back_end_enabled(event: 0..5): boolean;
begin
  switch event
  case 0: return true;
  case 1: return flight.full & !buffer.full;
  case 2: return flight.full;
  case 3: return flight.full & flight.pmt;
  case 4: return buffer.full & !pat_due[buffer.channel];
  case 5: return pat_due[0] | pat_due[1];
  endswitch;
  return false;
end;

-- SESSION CONTROLLER

function old_header_in_lookup(c: channel_t): boolean;
begin
  if address.kind = SESSION then
    if address.channel = c & address.version != live[c] then return true; endif;
  endif;
  if capture.kind = SESSION then
    if capture.channel = c & capture.version != live[c] then return true; endif;
  endif;
  return false;
end;

procedure controller(port_free: boolean; state_busy: boolean; counter_busy: boolean;
                     var state_port_used: boolean);
var entry: state_entry_t;
    counter_entry: counter_entry_t;
    v: version_t;
begin
  switch phase
  case SET_CHANNEL:
    channel := target;
    if VARIANT = 1 then phase := FLIP; else phase := WRITE_STATE; endif;

  case WRITE_STATE:
    undefine entry;
    entry.full := true;
    entry.op := CONTROLLER_WORD;
    entry.word.pmt_seen := false;
    entry.word.join := join;
    if VARIANT = 2 then
      if port_free then
        state_word := entry.word;
        ghost_word := entry.word;
        state_port_used := true;
        phase := CLEAR_COUNTER;
      endif;
    elsif !state_busy & state_room() then
      push_state(entry);
      phase := CLEAR_COUNTER;
    endif;

  case CLEAR_COUNTER:
    if !counter_busy & counter_room() then
      undefine counter_entry;
      counter_entry.full := true;
      counter_entry.value := 0;
      push_counter(counter_entry);
      phase := WRITE_ROW;
    endif;

  case WRITE_ROW:
    if port_free then
      v := 1 - live[target];
      if leaving then
        clear_row(rows[v]);
      else
        rows[v].valid := true;
        rows[v].channel := target;
        rows[v].join := join;
      endif;
      if VARIANT = 1 & !leaving then
        phase := SET_CHANNEL;
      else
        phase := FLIP;
      endif;
    endif;

  case FLIP:
    live[target] := 1 - live[target];
    if pat_due[target] then error "flip notice while a PAT is still due"; endif;
    pat_due[target] := true;
    pat_out[target] := false;
    phase := WAIT;

  case WAIT:
    if pat_out[target]
       & count[target][1 - live[target]] = 0
       & (VARIANT = 4 | !old_header_in_lookup(target)) then
      phase := MIRROR;
    endif;

  case MIRROR:
    if port_free then
      if !isundefined(leaving) then
        rows[1 - live[target]] := rows[live[target]];
      endif;
      pat_out[target] := false;
      phase := IDLE;
      undefine target;
      undefine leaving;
    endif;
  endswitch;
end;

-- STARTSTATE

startstate
begin
  channel := 0;
  for c: channel_t do
    live[c] := 0;
    pat_due[c] := false;
    pat_version[c] := 0;
    pat_out[c] := false;
    clear_row(pat_row[c]);
    for v: version_t do count[c][v] := 0; endfor;
  endfor;

  for v: version_t do clear_row(rows[v]); endfor;
  state_word.pmt_seen := false;
  state_word.join := 0;
  counter_word := 0;
  for i: queue_index_t do
    clear_state_entry(state_queue[i]);
    clear_counter_entry(counter_queue[i]);
  endfor;
  clear_state_entry(state_recent);
  clear_counter_entry(counter_recent);

  clear_stage(address);
  clear_stage(capture);
  reads_in_row := 0;
  since_session := SESSION_GAP;
  clear_packet(flight);
  clear_packet(buffer);

  phase := IDLE;
  undefine leaving;
  undefine target;

  ghost_word := state_word;
  ghost_cc := 0;
  join := 0;
  pmt_in := false;
end;

-- CLOCK

-- One rule is one core clock cycle. The header entering the lookup, the
-- back-end event and the command are the inputs of that cycle.
-- Commands 4 and 5 are changes of another session on channel 0 or 1. They
-- only flip the channel, which gives the live bits of the two channels
-- every combination.
ruleset input: 0..3; event: 0..5; command: 0..5 do
  rule "cycle"
    (input = 0 | reads_in_row < BURST)
    & (input < 2 | (since_session = SESSION_GAP & !flight.full))
    & back_end_enabled(event)
    & (command = 0 | phase = IDLE)
    & (command != 3 | rows[live[channel]].valid)
    & (command = 0 | command >= 3 | !(rows[0].valid | rows[1].valid))
  ==>
  var old_address: stage_t;
      old_capture: stage_t;
      state_recent_before: state_entry_t;
      counter_recent_before: counter_entry_t;
      state_had: boolean;
      counter_had: boolean;
      state_port_used: boolean;
  begin
    old_address := address;
    old_capture := capture;
    state_recent_before := state_recent;
    counter_recent_before := counter_recent;
    clear_state_entry(state_recent);
    clear_counter_entry(counter_recent);
    state_had := state_queue[1].full;
    counter_had := counter_queue[1].full;

    -- capture, match and address
    capture_stage(old_address);
    if old_capture.kind = SESSION then
      match(old_capture, state_recent_before, counter_recent_before);
    endif;
    clear_stage(address);
    if input != 0 then
      address.kind := OTHER;
      if input >= 2 then
        address.kind := SESSION;
        address.pmt := (input = 2);
        address.channel := channel;
        address.version := live[channel];
      endif;
    endif;

    -- back end, then the controller, which yields the queues to write-backs
    back_end(event);
    state_port_used := false;
    if phase != IDLE then
      controller(input = 0, state_recent.full, counter_recent.full, state_port_used);
    endif;

    -- command accepted in this cycle
    if command = 3 then
      phase := WRITE_ROW;
      leaving := true;
      target := channel;
    elsif command >= 4 then
      phase := FLIP;
      undefine leaving;
      target := command - 4;
    elsif command != 0 then
      if VARIANT = 1 then phase := WRITE_STATE; else phase := SET_CHANNEL; endif;
      leaving := false;
      target := command - 1;
      join := 1 - join;
      pmt_in := false;
    endif;

    -- entries queued before this cycle drain when no lookup reads the macros
    if input = 0 then
      if state_had & !state_port_used then drain_state(); endif;
      if counter_had then drain_counter(); endif;
      reads_in_row := 0;
    else
      reads_in_row := reads_in_row + 1;
    endif;

    if input >= 2 then
      since_session := 0;
    elsif since_session < SESSION_GAP then
      since_session := since_session + 1;
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "no write undoes a later one in the state macro"
  !state_queue[1].full -> state_word = ghost_word;

invariant "no write undoes a later one in the counter macro"
  !counter_queue[1].full -> counter_word = ghost_cc;

invariant "PMT-seen only after a PMT of the join was accepted"
  (ghost_word.pmt_seen & ghost_word.join = join) -> pmt_in;

cover "bypass carries a write into the match"
  capture.kind = SESSION & (state_recent.full | counter_recent.full);

cover "two entries waiting in the counter queue"
  counter_queue[QUEUE].full;

cover "session rejoined on the other channel with its video forwarded"
  buffer.full & !buffer.pmt & buffer.channel = 1 & join = 0;

cover "old-version packet waits after the new PAT"
  buffer.full & phase = WAIT & buffer.tag != live[buffer.channel] & pat_out[buffer.channel];
