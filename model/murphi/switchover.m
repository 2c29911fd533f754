-- CONSTANTS

const
  CHANNELS: 2;
  SESSIONS: 2;
  CAP: 1;                -- slots one egress lane may hold in one buffer
  SLOTS: 2;              -- slots in one buffer
  MAX_FLIGHT: 8;
  MAX_SEQ: 6;
  DRAIN_ROUNDS: 16;

  -- Broken rules, for showing that the checks fail. 0 is the design.
  --   1  no count decrement on a buffer drop
  --   2  PMT-seen set at the lookup
  --   3  mirror without waiting for the old version's count
  --   4  session free again at the flip, judged by its live row only
  VARIANT: 0;

-- TYPES

type
  channel_t: 0..CHANNELS-1;
  session_t: 0..SESSIONS-1;
  version_t: 0..1;
  join_t: 0..1;          -- PMT version, changed on every JOIN
  count_t: 0..MAX_FLIGHT;
  seq_t: 1..MAX_SEQ;
  slot_t: 1..CAP;

  row_t: record
    valid: boolean;
    channel: channel_t;  -- whose PIDs the row holds
    join: join_t;
  end;

  packet_t: record
    full: boolean;
    pmt: boolean;
    session: session_t;
    channel: channel_t;
    tag: version_t;
    map: row_t;          -- row applied at the lookup
    seq: seq_t;          -- rank among the session's packets in flight
  end;

  phase_t: enum { IDLE, FLIPPING, MIRRORING };
  status_t: enum { NONE, DONE, BUSY, REFUSED };

  session_state_t: record
    channel: channel_t;  -- flop, undefined while both rows are invalid
    rows: array [version_t] of row_t;
    pmt_seen: boolean;
    join: join_t;
    busy: boolean;
    pipe: packet_t;      -- header rewrite, PMT rewrite and transport
    buffer: array [channel_t] of array [slot_t] of packet_t;
    next_seq: seq_t;
    pmt_out: row_t;      -- map of the last PMT sent
  end;

  channel_state_t: record
    live: version_t;
    list: array [version_t] of array [session_t] of boolean;
    count: array [version_t] of count_t;
    busy: boolean;
    phase: phase_t;
    change: session_t;

    -- egress lane
    pat_due: boolean;
    pat_version: version_t;
    due_version: version_t;
    changed: session_t;
    pat_out: boolean;
    pat_listed: array [session_t] of boolean;
    pat_map: array [session_t] of row_t;
    egress: packet_t;
  end;

  state_t: record
    sessions: array [session_t] of session_state_t;
    channels: array [channel_t] of channel_state_t;
    pending: boolean;    -- command accepted, flip not yet scheduled
    status: status_t;
  end;

var
  st: state_t;

-- HELPERS

function buffered(T: state_t; s: session_t; c: channel_t): 0..CAP;
var n: 0..CAP;
begin
  n := 0;
  for i: slot_t do
    if T.sessions[s].buffer[c][i].full then n := n + 1; endif;
  endfor;
  return n;
end;

function slots_used(T: state_t; s: session_t): 0..CHANNELS*CAP;
var n: 0..CHANNELS*CAP;
begin
  n := 0;
  for c: channel_t do n := n + buffered(T, s, c); endfor;
  return n;
end;

function joined(T: state_t; s: session_t): boolean;
begin
  return T.sessions[s].rows[0].valid | T.sessions[s].rows[1].valid;
end;

function live_row_valid(T: state_t; s: session_t): boolean;
begin
  if isundefined(T.sessions[s].channel) then return false; endif;
  return T.sessions[s].rows[T.channels[T.sessions[s].channel].live].valid;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  if !a.valid | !b.valid then return a.valid = b.valid; endif;
  return a.channel = b.channel & a.join = b.join;
end;

procedure clear_packet(var p: packet_t);
begin
  undefine p;
  p.full := false;
end;

procedure clear_row(var r: row_t);
begin
  undefine r;
  r.valid := false;
end;

-- Ranks stay compact (1 is the oldest packet in flight), so they add no
-- states of their own.
procedure retire_seq(var T: state_t; s: session_t; k: seq_t);
begin
  if T.sessions[s].pipe.full then
    if T.sessions[s].pipe.seq > k then
      T.sessions[s].pipe.seq := T.sessions[s].pipe.seq - 1;
    endif;
  endif;
  for c: channel_t do
    for i: slot_t do
      if T.sessions[s].buffer[c][i].full then
        if T.sessions[s].buffer[c][i].seq > k then
          T.sessions[s].buffer[c][i].seq := T.sessions[s].buffer[c][i].seq - 1;
        endif;
      endif;
    endfor;
    if T.channels[c].egress.full then
      if T.channels[c].egress.session = s & T.channels[c].egress.seq > k then
        T.channels[c].egress.seq := T.channels[c].egress.seq - 1;
      endif;
    endif;
  endfor;
  T.sessions[s].next_seq := T.sessions[s].next_seq - 1;
end;

-- Every packet that leaves the path, sent or dropped, goes through here.
procedure retire(var T: state_t; p: packet_t; decrement: boolean);
begin
  retire_seq(T, p.session, p.seq);
  if decrement then
    if T.channels[p.channel].count[p.tag] = 0 then
      error "count decremented below zero";
    endif;
    T.channels[p.channel].count[p.tag] := T.channels[p.channel].count[p.tag] - 1;
  endif;
end;

-- LOOKUP

function can_forward(T: state_t; s: session_t; pmt: boolean): boolean;
var c: channel_t;
begin
  if T.sessions[s].pipe.full | !live_row_valid(T, s) then return false; endif;
  if !pmt & !T.sessions[s].pmt_seen then return false; endif;
  c := T.sessions[s].channel;
  return T.channels[c].count[T.channels[c].live] < MAX_FLIGHT;
end;

procedure lookup(var T: state_t; s: session_t; pmt: boolean);
var c: channel_t;
    v: version_t;
begin
  c := T.sessions[s].channel;
  v := T.channels[c].live;
  if T.sessions[s].rows[v].channel != c then
    error "lookup found a row written for another channel";
  endif;

  T.sessions[s].pipe.full := true;
  T.sessions[s].pipe.pmt := pmt;
  T.sessions[s].pipe.session := s;
  T.sessions[s].pipe.channel := c;
  T.sessions[s].pipe.tag := v;
  T.sessions[s].pipe.map := T.sessions[s].rows[v];
  T.sessions[s].pipe.seq := T.sessions[s].next_seq;
  T.sessions[s].next_seq := T.sessions[s].next_seq + 1;
  T.channels[c].count[v] := T.channels[c].count[v] + 1;

  if VARIANT = 2 & pmt then
    T.sessions[s].pmt_seen := true;
  endif;
end;

-- PMT REWRITE AND BUFFER

procedure rewrite_drop(var T: state_t; s: session_t);
var p: packet_t;
begin
  p := T.sessions[s].pipe;
  clear_packet(T.sessions[s].pipe);
  retire(T, p, true);
end;

procedure buffer_write(var T: state_t; s: session_t);
var p: packet_t;
    c: channel_t;
    n: 0..CAP;
begin
  p := T.sessions[s].pipe;
  c := p.channel;
  n := buffered(T, s, c);
  clear_packet(T.sessions[s].pipe);

  if n = CAP | slots_used(T, s) >= SLOTS then
    retire(T, p, VARIANT != 1);
  else
    T.sessions[s].buffer[c][n + 1] := p;
    if p.pmt & VARIANT != 2 then
      if p.map.join != T.sessions[s].join then
        error "PMT-seen set by the PMT of an earlier join";
      endif;
      T.sessions[s].pmt_seen := true;
    endif;
  endif;
end;

-- CROSSBAR

procedure crossbar(var T: state_t; s: session_t; c: channel_t);
begin
  T.channels[c].egress := T.sessions[s].buffer[c][1];
  for i: slot_t do
    if i < CAP then
      T.sessions[s].buffer[c][i] := T.sessions[s].buffer[c][i + 1];
    endif;
  endfor;
  clear_packet(T.sessions[s].buffer[c][CAP]);
end;

-- EGRESS LANE

procedure send_pat(var T: state_t; c: channel_t);
var v: version_t;
begin
  v := T.channels[c].due_version;
  for s: session_t do
    if T.channels[c].list[v][s]
       != (T.sessions[s].rows[v].valid & T.sessions[s].rows[v].channel = c) then
      error "PAT program list disagrees with the PID-map rows";
    endif;
    T.channels[c].pat_listed[s] := T.channels[c].list[v][s];
    if T.channels[c].list[v][s] then
      T.channels[c].pat_map[s] := T.sessions[s].rows[v];
    else
      clear_row(T.channels[c].pat_map[s]);
    endif;
  endfor;
  T.channels[c].pat_version := v;
  T.channels[c].pat_due := false;
  undefine T.channels[c].due_version;

  if T.channels[c].phase != MIRRORING then
    error "PAT sent with no change waiting for it";
  endif;
  T.channels[c].pat_out := true;
end;

procedure send_packet(var T: state_t; c: channel_t);
var p: packet_t;
    s: session_t;
begin
  p := T.channels[c].egress;
  s := p.session;
  clear_packet(T.channels[c].egress);

  if p.tag != T.channels[c].pat_version & isundefined(T.channels[c].changed) then
    error "old-tag packet on a channel that never flipped";
  endif;

  if p.tag != T.channels[c].pat_version & p.session = T.channels[c].changed then
    retire(T, p, true);
  else
    if !T.channels[c].pat_listed[s] then
      error "packet sent on a channel whose PAT does not list its session";
    endif;
    if !same_row(p.map, T.channels[c].pat_map[s]) then
      error "packet sent with PIDs other than those of the current PAT";
    endif;
    if p.seq != 1 then
      error "packet sent ahead of an older packet of its session";
    endif;
    if p.pmt then
      T.sessions[s].pmt_out := p.map;
    elsif !same_row(T.sessions[s].pmt_out, p.map) then
      error "video sent before the PMT of its join";
    endif;
    retire(T, p, true);
  endif;
end;

-- SESSION CONTROLLER

procedure join(var T: state_t; s: session_t; c: channel_t);
var v: version_t;
begin
  if T.sessions[s].busy | T.channels[c].busy then
    T.status := BUSY;
  elsif (VARIANT != 4 & joined(T, s)) | (VARIANT = 4 & live_row_valid(T, s)) then
    T.status := REFUSED;
  else
    T.sessions[s].channel := c;
    T.sessions[s].join := 1 - T.sessions[s].join;
    T.sessions[s].pmt_seen := false;
    clear_row(T.sessions[s].pmt_out);

    v := 1 - T.channels[c].live;
    T.sessions[s].rows[v].valid := true;
    T.sessions[s].rows[v].channel := c;
    T.sessions[s].rows[v].join := T.sessions[s].join;
    T.channels[c].list[v][s] := true;

    T.sessions[s].busy := true;
    T.channels[c].busy := true;
    T.channels[c].phase := FLIPPING;
    T.channels[c].change := s;
    T.pending := true;
  endif;
end;

procedure leave(var T: state_t; s: session_t);
var c: channel_t;
    v: version_t;
begin
  if T.sessions[s].busy then
    T.status := BUSY;
  elsif !live_row_valid(T, s) then
    T.status := REFUSED;
  elsif T.channels[T.sessions[s].channel].busy then
    T.status := BUSY;
  else
    c := T.sessions[s].channel;
    v := 1 - T.channels[c].live;
    clear_row(T.sessions[s].rows[v]);
    T.channels[c].list[v][s] := false;

    T.sessions[s].busy := true;
    T.channels[c].busy := true;
    T.channels[c].phase := FLIPPING;
    T.channels[c].change := s;
    T.pending := true;
  endif;
end;

procedure flip(var T: state_t; c: channel_t);
begin
  T.channels[c].live := 1 - T.channels[c].live;

  if T.channels[c].pat_due then
    error "flip notice while the previous PAT is still due";
  endif;
  T.channels[c].pat_due := true;
  T.channels[c].due_version := T.channels[c].live;
  T.channels[c].changed := T.channels[c].change;
  T.channels[c].pat_out := false;

  T.channels[c].phase := MIRRORING;
  T.pending := false;
  T.status := DONE;

  if VARIANT = 4 then
    T.sessions[T.channels[c].change].busy := false;
  endif;
end;

function can_mirror(T: state_t; c: channel_t): boolean;
begin
  return T.channels[c].phase = MIRRORING
         & T.channels[c].pat_out
         & (VARIANT = 3 | T.channels[c].count[1 - T.channels[c].live] = 0);
end;

procedure mirror(var T: state_t; c: channel_t);
var s: session_t;
    live: version_t;
begin
  s := T.channels[c].change;
  live := T.channels[c].live;
  T.sessions[s].rows[1 - live] := T.sessions[s].rows[live];
  T.channels[c].list[1 - live][s] := T.channels[c].list[live][s];

  if !joined(T, s) then
    undefine T.sessions[s].channel;
  endif;
  T.sessions[s].busy := false;
  T.channels[c].busy := false;
  T.channels[c].phase := IDLE;
  undefine T.channels[c].change;
  T.channels[c].pat_out := false;
end;

-- DRAIN

-- Stops new headers and commands, lets every queue empty by one fixed
-- schedule, and reports whether the port has answered and every channel
-- is free again.
function drains(T0: state_t): boolean;
var T: state_t;
    rounds: 0..DRAIN_ROUNDS;
    moved: boolean;
begin
  if !T0.pending & !T0.channels[0].busy & !T0.channels[1].busy then
    return true;
  endif;
  T := T0;

  -- status comes back without the egress lanes
  for c: channel_t do
    if T.channels[c].phase = FLIPPING then flip(T, c); endif;
  endfor;
  if T.pending then return false; endif;

  rounds := 0;
  moved := true;
  while moved & rounds < DRAIN_ROUNDS do
    moved := false;
    rounds := rounds + 1;
    for s: session_t do
      if T.sessions[s].pipe.full then
        buffer_write(T, s);
        moved := true;
      endif;
    endfor;
    for s: session_t do
      for c: channel_t do
        if T.sessions[s].buffer[c][1].full & !T.channels[c].egress.full then
          crossbar(T, s, c);
          moved := true;
        endif;
      endfor;
    endfor;
    for c: channel_t do
      if T.channels[c].pat_due then
        send_pat(T, c);
        moved := true;
      elsif T.channels[c].egress.full then
        send_packet(T, c);
        moved := true;
      endif;
      if can_mirror(T, c) then
        mirror(T, c);
        moved := true;
      endif;
    endfor;
  endwhile;

  for c: channel_t do
    if T.channels[c].busy then return false; endif;
  endfor;
  return true;
end;

-- STARTSTATE

startstate
begin
  undefine st;
  for s: session_t do
    for v: version_t do clear_row(st.sessions[s].rows[v]); endfor;
    st.sessions[s].pmt_seen := false;
    st.sessions[s].join := 0;
    st.sessions[s].busy := false;
    clear_packet(st.sessions[s].pipe);
    for c: channel_t do
      for i: slot_t do clear_packet(st.sessions[s].buffer[c][i]); endfor;
    endfor;
    st.sessions[s].next_seq := 1;
    clear_row(st.sessions[s].pmt_out);
  endfor;

  for c: channel_t do
    st.channels[c].live := 0;
    for v: version_t do
      for s: session_t do st.channels[c].list[v][s] := false; endfor;
      st.channels[c].count[v] := 0;
    endfor;
    st.channels[c].busy := false;
    st.channels[c].phase := IDLE;
    st.channels[c].pat_due := false;
    st.channels[c].pat_version := 0;
    st.channels[c].pat_out := false;
    for s: session_t do
      st.channels[c].pat_listed[s] := false;
      clear_row(st.channels[c].pat_map[s]);
    endfor;
    clear_packet(st.channels[c].egress);
  endfor;

  st.pending := false;
  st.status := NONE;
end;

-- RULES

-- Headers of a session that is not forwarded leave no trace, so only
-- forwarded lookups are rules.
ruleset s: session_t; pmt: boolean do
  rule "lookup forwards a packet"
    can_forward(st, s, pmt)
  ==>
  begin
    lookup(st, s, pmt);
  end;
endruleset;

ruleset s: session_t do
  rule "PMT too long for the rewrite, dropped"
    st.sessions[s].pipe.full & st.sessions[s].pipe.pmt
  ==>
  begin
    rewrite_drop(st, s);
  end;

  rule "buffer write"
    st.sessions[s].pipe.full
  ==>
  begin
    buffer_write(st, s);
  end;
endruleset;

ruleset s: session_t; c: channel_t do
  rule "crossbar moves a packet to its egress lane"
    st.sessions[s].buffer[c][1].full & !st.channels[c].egress.full
  ==>
  begin
    crossbar(st, s, c);
  end;
endruleset;

ruleset c: channel_t do
  rule "egress lane sends the new PAT"
    st.channels[c].pat_due
  ==>
  begin
    send_pat(st, c);
  end;

  rule "egress lane sends or drops a packet"
    st.channels[c].egress.full & !st.channels[c].pat_due
  ==>
  begin
    send_packet(st, c);
  end;
endruleset;

ruleset s: session_t; c: channel_t do
  rule "JOIN"
    !st.pending & st.status = NONE
  ==>
  begin
    join(st, s, c);
  end;
endruleset;

ruleset s: session_t do
  rule "LEAVE"
    !st.pending & st.status = NONE
  ==>
  begin
    leave(st, s);
  end;
endruleset;

rule "host reads the status"
  st.status != NONE
==>
begin
  st.status := NONE;
end;

ruleset c: channel_t do
  rule "flip"
    st.channels[c].phase = FLIPPING
  ==>
  begin
    flip(st, c);
  end;

  rule "mirror"
    can_mirror(st, c)
  ==>
  begin
    mirror(st, c);
  end;
endruleset;

-- PROPERTIES

invariant "the channel flop is set whenever a row is valid"
  forall s: session_t do
    joined(st, s) -> !isundefined(st.sessions[s].channel)
  endforall;

invariant "every channel becomes free once the queues drain"
  drains(st);

function old_tag_waiting(T: state_t; c: channel_t): boolean;
begin
  if T.channels[c].egress.full then
    if T.channels[c].egress.tag != T.channels[c].live then return true; endif;
  endif;
  for s: session_t do
    if T.sessions[s].buffer[c][1].full then
      if T.sessions[s].buffer[c][1].tag != T.channels[c].live then return true; endif;
    endif;
  endfor;
  return false;
end;

cover "packet of the old version waits after the new PAT"
  exists c: channel_t do
    old_tag_waiting(st, c) & st.channels[c].pat_out
  endexists;

cover "both channels changing at once"
  st.channels[0].busy & st.channels[1].busy;

cover "BUSY answered while a change waits for its old packets"
  st.status = BUSY
  & exists c: channel_t do
      st.channels[c].phase = MIRRORING & st.channels[c].pat_out
    endexists;
