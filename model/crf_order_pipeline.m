-- SIZES
const
  CHAIN_COUNT : 2;
  SEQUENCES : 4;           -- sequence numbers mod 4
  MAX_LENGTH : 1;          -- payload beats, 2 runs past five minutes
  LAST_HEADERS : 0;        -- chain 0 headers with tlast, 1 runs past six minutes
  HEADERS : CHAIN_COUNT * 2 * MAX_LENGTH + LAST_HEADERS;
  RECORD_COUNT : 2;
  SKID_DEPTH : 2;
  FRAME_IDS : 2;           -- ghost frame numbers mod 2

-- TYPES
type
  Chain : 0..CHAIN_COUNT-1;
  Sequence : 0..SEQUENCES-1;
  Length : 1..MAX_LENGTH;
  BeatIndex : 0..MAX_LENGTH;
  PadCount : 0..MAX_LENGTH;
  FrameId : 0..FRAME_IDS-1;
  Held : 0..RECORD_COUNT;

  Beat : record
    header : boolean;
    chain : Chain;         -- header field, ghost on payload beats
    sequence : Sequence;
    length : Length;
    last : boolean;        -- rx_tlast, then the forwarded tlast from stage 1
    bad : boolean;         -- poison or digest mismatch
    pads_before : PadCount;
    pads_after : PadCount;
    id : FrameId;          -- ghost
    index : BeatIndex;     -- ghost
    reference : boolean;   -- ghost: reference verdict
    seen_pass : boolean;   -- ghost: passed a context seen since a write
    seen_fail : boolean;   -- ghost: failed one
  end;

  Slot : record
    valid : boolean;
    beat : Beat;
  end;

  Context : record
    active : boolean;
    expected : Sequence;
  end;

  EventKind : enum { NO_EVENT, RECORD_FREED, RECORD_STOP, WRITE_EXPECTED, WRITE_CONTROL };

var
  -- skid buffer and stages
  skid : array[0..SKID_DEPTH-1] of Beat;
  skid_count : 0..SKID_DEPTH;
  stage1 : Slot;
  stage2 : Slot;
  stage3 : Slot;

  -- stage 1 framing
  remaining : 0..MAX_LENGTH;  -- 0 outside a frame
  dropping : boolean;

  -- stage 3 frame state and pads
  open3 : boolean;
  accepted3 : boolean;
  chain3 : Chain;
  corrupt3 : boolean;
  id3 : FrameId;           -- ghost
  length3 : Length;        -- ghost
  pad_remaining : PadCount;

  -- chain contexts and records
  context : array[Chain] of Context;
  held : array[Chain] of Held;

  -- reference at the rx port
  ref : array[Chain] of Context;
  settled : array[Chain] of boolean;
  writing : boolean;       -- a register write to chain 0 not yet settled
  rx_open : boolean;
  rx_dropping : boolean;
  rx_chain : Chain;
  rx_length : Length;
  rx_count : BeatIndex;
  rx_corrupt : boolean;
  rx_accept : boolean;
  rx_id : FrameId;
  rx_started : boolean;

  -- output check
  next_decision : FrameId;
  out_open : boolean;
  out_id : FrameId;
  out_next : BeatIndex;
  out_length : Length;
  out_padding : boolean;

-- HELPERS
-- The shares add up to more than the records, so that both holds are reached.
function quota(c : Chain) : Held;
begin
  if c = 0 then return 2; else return 1; endif;
end;

function total_held() : 0..2*RECORD_COUNT;
var count : 0..2*RECORD_COUNT;
begin
  count := 0;
  for c : Chain do
    count := count + held[c];
  endfor;
  return count;
end;

function passes(b : Beat) : boolean;
begin
  return context[b.chain].active & context[b.chain].expected = b.sequence;
end;

-- order check in stage 3
function verdict(b : Beat) : boolean;
begin
  return passes(b);
end;

function record_hold() : boolean;
begin
  if !stage3.valid then return false; endif;
  if !stage3.beat.header then return false; endif;
  if !verdict(stage3.beat) then return false; endif;
  return total_held() = RECORD_COUNT | held[stage3.beat.chain] = quota(stage3.beat.chain);
end;

-- An accepted frame that ended early owes pads before the header that cut it.
function pads_before_header() : boolean;
begin
  if pad_remaining != 0 then return false; endif;
  if !stage3.valid then return false; endif;
  if !stage3.beat.header then return false; endif;
  if stage3.beat.pads_before = 0 then return false; endif;
  if !open3 then return false; endif;
  return accepted3;
end;

function header_chain(input : 1..HEADERS) : Chain;
begin
  if input <= CHAIN_COUNT * 2 * MAX_LENGTH then
    return (input - 1) % CHAIN_COUNT;
  else
    return 0;
  endif;
end;

function header_in(stage : 2..3) : boolean;
begin
  if stage = 2 then
    return stage2.valid & stage2.beat.header;
  else
    return stage3.valid & stage3.beat.header;
  endif;
end;

function chain_in_flight(c : Chain) : boolean;
begin
  for i := 0 to SKID_DEPTH - 1 do
    if i < skid_count then
      if skid[i].chain = c then return true; endif;
    endif;
  endfor;
  if stage1.valid then if stage1.beat.chain = c then return true; endif; endif;
  if stage2.valid then if stage2.beat.chain = c then return true; endif; endif;
  if stage3.valid then if stage3.beat.chain = c then return true; endif; endif;
  if rx_open then if rx_chain = c then return true; endif; endif;
  if open3 then if chain3 = c then return true; endif; endif;
  return false;
end;

procedure close_frame3();
begin
  open3 := false;
  undefine accepted3;
  undefine chain3;
  undefine corrupt3;
  undefine id3;
  undefine length3;
end;

-- SEEN CONTEXTS
-- While a chain is unsettled, each of its headers in flight records whether
-- it passes or fails the context at the end of each edge, and the context
-- just before a write or stop lands. Its verdict must be one of these.
procedure observe(var b : Beat);
begin
  if b.header then
    if !settled[b.chain] then
      if isundefined(b.seen_pass) then
        b.seen_pass := false;
        b.seen_fail := false;
      endif;
      if passes(b) then
        b.seen_pass := true;
      else
        b.seen_fail := true;
      endif;
    endif;
  endif;
end;

procedure observe_all();
begin
  for i := 0 to SKID_DEPTH - 1 do
    if i < skid_count then
      observe(skid[i]);
    endif;
  endfor;
  if stage1.valid then observe(stage1.beat); endif;
  if stage2.valid then observe(stage2.beat); endif;
  if stage3.valid then observe(stage3.beat); endif;
end;

procedure unsettle(c : Chain);
begin
  settled[c] := false;
  undefine ref[c];
  observe_all();
end;

-- REFERENCE AT THE RX PORT
-- A frame is judged when its header is taken, against the contexts as the
-- interface rules leave them after every earlier frame. A register write or a
-- stop from the record side makes the order free for the chain's frames in
-- flight, so the reference leaves that chain until it is quiet again and the
-- headers' seen flags are checked instead.
procedure close_reference(corrupt : boolean);
begin
  rx_open := false;
  if corrupt & rx_accept & settled[rx_chain] then
    ref[rx_chain].active := false;
  endif;
  undefine rx_length;
  undefine rx_corrupt;
  undefine rx_accept;
  rx_count := 0;
  if !rx_dropping then
    undefine rx_chain;
  endif;
end;

procedure take_beat(var b : Beat);
begin
  if b.header then
    if rx_open then
      close_reference(true);
    endif;
    if rx_started then
      rx_id := (rx_id + 1) % FRAME_IDS;
    endif;
    rx_started := true;
    rx_open := true;
    rx_dropping := false;
    rx_chain := b.chain;
    rx_length := b.length;
    rx_count := 0;
    rx_corrupt := false;
    b.id := rx_id;
    b.index := 0;
    undefine b.seen_pass;
    undefine b.seen_fail;
    if settled[b.chain] then
      b.reference := ref[b.chain].active & ref[b.chain].expected = b.sequence;
      rx_accept := b.reference;
      if b.reference then
        ref[b.chain].expected := (ref[b.chain].expected + 1) % SEQUENCES;
      endif;
    else
      undefine b.reference;
      rx_accept := false;
    endif;
    if b.last then
      close_reference(true);
    endif;
  else
    b.chain := rx_chain;
    b.id := rx_id;
    if rx_open then
      rx_count := rx_count + 1;
      b.index := rx_count;
      if b.bad then rx_corrupt := true; endif;
      if rx_count = rx_length then
        if !b.last then rx_dropping := true; endif;
        close_reference(rx_corrupt | !b.last);
      elsif b.last then
        close_reference(true);
      endif;
    else
      -- dropped at the port, after a late tlast
      b.index := 0;
      if b.last then
        rx_dropping := false;
        undefine rx_chain;
      endif;
    endif;
  endif;
end;

-- OUTPUT CHECK
procedure emit(b : Beat; pad : boolean);
begin
  if b.header then
    assert !out_open "header inside a forwarded frame";
    out_open := true;
    out_id := b.id;
    out_next := 1;
    out_length := b.length;
  else
    assert out_open "beat of a discarded frame forwarded";
    assert b.id = out_id & b.index = out_next "beat lost or duplicated";
    if pad then
      out_padding := true;
    else
      assert !out_padding "real beat after a pad beat";
    endif;
    if b.index = out_length then
      assert b.last "frame forwarded without its last beat";
      if pad then
        assert b.bad "last pad beat without the corrupt verdict";
      endif;
      out_open := false;
      out_padding := false;
      undefine out_id;
      undefine out_length;
      out_next := 1;
    else
      assert !b.last "early last beat forwarded";
      out_next := out_next + 1;
    endif;
  endif;
end;

-- SEQUENCE ROTATION
-- Sequence numbers are only compared and incremented, so every chain's
-- numbers are shifted after each edge to make its expected sequence 0. This
-- keeps states that differ only by a rotation from being counted apart.
procedure shift(var b : Beat; c : Chain; offset : Sequence);
begin
  if b.header then
    if b.chain = c then
      b.sequence := (b.sequence + SEQUENCES - offset) % SEQUENCES;
    endif;
  endif;
end;

procedure rotate(c : Chain);
var offset : Sequence;
begin
  offset := context[c].expected;
  if offset != 0 then
    for i := 0 to SKID_DEPTH - 1 do
      if i < skid_count then
        shift(skid[i], c, offset);
      endif;
    endfor;
    if stage1.valid then shift(stage1.beat, c, offset); endif;
    if stage2.valid then shift(stage2.beat, c, offset); endif;
    if stage3.valid then shift(stage3.beat, c, offset); endif;
    if settled[c] then
      ref[c].expected := (ref[c].expected + SEQUENCES - offset) % SEQUENCES;
    endif;
    context[c].expected := 0;
  endif;
end;

-- CLOCK
-- One rule is one clock edge. The source offers a beat only while rx_tready
-- is high, which is the same as holding the beat until it is taken.
-- Input 0 is an idle cycle, 1 to HEADERS a header, then a payload beat. A
-- header carries either the sequence that the rx reference expects or the
-- one after it, and the last LAST_HEADERS carry tlast. Payload beats come
-- only inside a frame or as the one beat that ends a late tlast. The source
-- idles only between frames.
-- Event 0 is none, 1 and 2 free a record of chain 0 or 1, 3 stops chain 0
-- from the record side, 4 and 5 write its expected sequence with 1 or 2
-- (relative to the current value, which 1 lets the next header pass and 2
-- lets none), and 6 restarts it. Records are freed only while a header is in
-- stage 3 and a stop comes only while a header is in stage 2 or 3, where they
-- can change a verdict. A register write comes at any edge while chain 0 is
-- settled, so at most one is outstanding, and the source sends no chain 0
-- header until it settles. The headers in flight when it lands are the ones
-- whose order is free.
ruleset input : 0..HEADERS+4; event : 0..6; room : boolean do
rule "clock"
  (input != 0 -> skid_count < SKID_DEPTH)
  & (input = 0 -> (skid_count = SKID_DEPTH | (!rx_open & !rx_dropping)))
  & (input > HEADERS -> (rx_open | rx_dropping))
  & (input > HEADERS & rx_dropping -> (input - HEADERS - 1) % 2 = 1)
  & (input = HEADERS + 3 -> false)
  & (event >= 1 & event <= 2 -> (held[event - 1] > 0 & header_in(3)))
  & (event = 3 -> (held[0] > 0 & (header_in(2) | header_in(3))))
  & (event >= 4 -> settled[0])
  & (event = 6 -> !context[0].active)
  & (writing & input >= 1 & input <= HEADERS -> header_chain(input) != 0)
==>
var
  send : boolean;
  header : boolean;
  c : Chain;
  offset : 0..1;
  s : Sequence;
  length : Length;
  last : boolean;
  bad : boolean;
  kind : EventKind;
  target : Chain;
  value : Sequence;
  setting : boolean;
  before : array[Chain] of Context;
  hold : boolean;
  pad_header : boolean;
  pad_pending : boolean;
  count : PadCount;
  pad : Beat;
  next1 : Slot;
  incoming : Beat;
  b : Beat;
  pop : boolean;
  stopping : boolean;
  chain3_stopped : Chain;
  accepting : boolean;
  chain_accepted : Chain;
  expect : Sequence;
  free_order : boolean;
  running : boolean;
begin
  -- decode the inputs
  send := input != 0;
  header := input >= 1 & input <= HEADERS;
  c := 0;
  s := 0;
  length := 1;
  last := false;
  bad := false;
  if header then
    if input <= CHAIN_COUNT * 2 * MAX_LENGTH then
      c := (input - 1) % CHAIN_COUNT;
      offset := (input - 1) / CHAIN_COUNT % 2;
      length := (input - 1) / (CHAIN_COUNT * 2) + 1;
    else
      c := 0;
      offset := input - CHAIN_COUNT * 2 * MAX_LENGTH - 1;
      length := MAX_LENGTH;
      last := true;
    endif;
    if settled[c] then
      s := (ref[c].expected + offset) % SEQUENCES;
    else
      s := (context[c].expected + offset) % SEQUENCES;
    endif;
  elsif send then
    last := (input - HEADERS - 1) % 2 = 1;
    bad := (input - HEADERS - 1) / 2 = 1;
  endif;
  target := 0;
  value := 0;
  setting := false;
  if event = 0 then
    kind := NO_EVENT;
  elsif event <= 2 then
    kind := RECORD_FREED;
    target := event - 1;
  elsif event = 3 then
    kind := RECORD_STOP;
  elsif event <= 5 then
    kind := WRITE_EXPECTED;
    value := event - 3;
  else
    kind := WRITE_CONTROL;
    setting := true;
  endif;

  before := context;
  pad_header := pads_before_header();
  pad_pending := pad_remaining != 0 | pad_header;
  hold := pad_pending | record_hold();
  undefine next1;
  next1.valid := false;
  pop := false;
  stopping := false;
  chain3_stopped := 0;
  accepting := false;
  chain_accepted := 0;

  -- stage 3 pad beats
  -- Pads owed before a header come first. The last pad gives the corrupt
  -- verdict, so the chain stops before that header is judged.
  if pad_pending & room then
    if pad_header then
      count := stage3.beat.pads_before;
      stage3.beat.pads_before := 0;
    else
      count := pad_remaining;
    endif;
    undefine pad;
    pad.header := false;
    pad.chain := chain3;
    pad.id := id3;
    pad.index := length3 - count + 1;
    pad.last := count = 1;
    pad.bad := count = 1;
    emit(pad, true);
    pad_remaining := count - 1;
    if count = 1 then
      context[chain3].active := false;
      stopping := true;
      chain3_stopped := chain3;
      close_frame3();
    endif;
  endif;

  -- stage 3 verdicts and context update
  if stage3.valid & !hold then
    b := stage3.beat;
    if b.header then
      assert b.id = next_decision "header lost or decided twice";
      next_decision := (next_decision + 1) % FRAME_IDS;
      if settled[b.chain] then
        assert verdict(b) = b.reference "order check differs from the interface rules";
      elsif verdict(b) then
        assert b.seen_pass "header accepted against a context it never saw";
      else
        assert b.seen_fail "header discarded against a context it never saw";
      endif;
      open3 := true;
      chain3 := b.chain;
      corrupt3 := false;
      accepted3 := verdict(b);
      undefine id3;
      undefine length3;
      if accepted3 then
        id3 := b.id;
        length3 := b.length;
        held[b.chain] := held[b.chain] + 1;
        context[b.chain].expected := (b.sequence + 1) % SEQUENCES;
        accepting := true;
        chain_accepted := b.chain;
        emit(b, false);
        pad_remaining := b.pads_after;
      elsif b.pads_after != 0 then
        close_frame3();
      endif;
    else
      assert open3 "payload beat without a frame in stage 3";
      if b.bad then corrupt3 := true; endif;
      if accepted3 then
        emit(b, false);
      endif;
      if b.last then
        if accepted3 & corrupt3 then
          context[chain3].active := false;
          stopping := true;
          chain3_stopped := chain3;
        endif;
        close_frame3();
      elsif b.pads_after != 0 then
        if accepted3 then
          pad_remaining := b.pads_after;
        else
          close_frame3();
        endif;
      endif;
    endif;
  endif;

  -- stage 1 from the skid buffer
  -- Beats outside a frame are dropped from the skid buffer even while the
  -- stages hold. A frame that ends early is closed here, and the beat that
  -- showed the end carries the count of missing beats.
  if skid_count > 0 then
    b := skid[0];
    if !b.header & (dropping | remaining = 0) then
      pop := true;
      if b.last then dropping := false; endif;
    elsif !hold & room then
      pop := true;
      next1.valid := true;
      next1.beat := b;
      next1.beat.pads_before := 0;
      next1.beat.pads_after := 0;
      if b.header then
        next1.beat.pads_before := remaining;
        next1.beat.last := false;
        dropping := false;
        if b.last then
          next1.beat.pads_after := b.length;
          remaining := 0;
        else
          remaining := b.length;
        endif;
      else
        remaining := remaining - 1;
        if remaining = 0 then
          if !b.last then
            -- late tlast closes the frame here, poisoned
            next1.beat.last := true;
            next1.beat.bad := true;
            dropping := true;
          endif;
        elsif b.last then
          next1.beat.last := false;
          next1.beat.pads_after := remaining;
          remaining := 0;
        endif;
      endif;
    endif;
  endif;

  -- skid buffer and rx handshake
  if pop then
    for i := 0 to SKID_DEPTH - 2 do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      endif;
    endfor;
    undefine skid[skid_count - 1];
    skid_count := skid_count - 1;
  endif;
  if send then
    undefine incoming;
    incoming.header := header;
    incoming.last := last;
    incoming.bad := bad;
    if header then
      incoming.chain := c;
      incoming.sequence := s;
      incoming.length := length;
    endif;
    take_beat(incoming);
    skid[skid_count] := incoming;
    skid_count := skid_count + 1;
  endif;

  -- stages move unless stage 3 holds
  if !hold then
    stage3 := stage2;
    stage2 := stage1;
    stage1 := next1;
  endif;

  -- record side and register bus, applied at this edge
  switch kind
  case RECORD_FREED:
    held[target] := held[target] - 1;
  case RECORD_STOP:
    unsettle(target);
    context[target].active := false;
  case WRITE_EXPECTED:
    unsettle(target);
    writing := true;
    context[target].expected := value;
  case WRITE_CONTROL:
    unsettle(target);
    writing := true;
    -- a stop at the same edge wins
    if !(stopping & chain3_stopped = target) then
      context[target].active := setting;
    endif;
  endswitch;

  -- EXPECTED holds the last write, advanced by one for each later acceptance
  -- A header in flight when the write landed may be ordered before it, and
  -- then its acceptance leaves EXPECTED as it is.
  for k : Chain do
    expect := before[k].expected;
    if accepting & chain_accepted = k then
      expect := (expect + 1) % SEQUENCES;
    endif;
    if kind = WRITE_EXPECTED & target = k then
      expect := value;
    endif;
    free_order := accepting & chain_accepted = k & kind != WRITE_EXPECTED & writing;
    assert context[k].expected = expect | (free_order & context[k].expected = before[k].expected) "write of EXPECTED lost to an acceptance, or EXPECTED moved without one";
    running := before[k].active;
    if stopping & chain3_stopped = k then
      running := false;
    elsif kind = RECORD_STOP & target = k then
      running := false;
    elsif kind = WRITE_CONTROL & target = k then
      running := setting;
    endif;
    assert context[k].active = running "active differs from the last stop or control write";
  endfor;

  -- chains become checkable again once quiet
  for k : Chain do
    if !settled[k] & !chain_in_flight(k) then
      ref[k] := context[k];
      settled[k] := true;
      if k = 0 then writing := false; endif;
    endif;
  endfor;
  observe_all();
  for k : Chain do
    rotate(k);
  endfor;
end;
endruleset;

-- START
startstate
begin
  undefine skid;
  skid_count := 0;
  undefine stage1; stage1.valid := false;
  undefine stage2; stage2.valid := false;
  undefine stage3; stage3.valid := false;
  remaining := 0;
  dropping := false;
  open3 := false;
  undefine accepted3;
  undefine chain3;
  undefine corrupt3;
  undefine id3;
  undefine length3;
  pad_remaining := 0;
  for c : Chain do
    context[c].active := true;
    context[c].expected := 0;
    held[c] := 0;
    ref[c] := context[c];
    settled[c] := true;
  endfor;
  writing := false;
  rx_open := false;
  rx_dropping := false;
  undefine rx_chain;
  undefine rx_length;
  rx_count := 0;
  undefine rx_accept;
  undefine rx_corrupt;
  rx_id := 0;
  rx_started := false;
  next_decision := 0;
  out_open := false;
  out_padding := false;
  undefine out_id;
  out_next := 1;
  undefine out_length;
end;

-- PROPERTIES
-- A record hold must always have a release that the record side can give.
-- A pad hold ends with line buffer room, one pad a cycle, and stage 1 moves
-- whenever stage 3 does and the line buffers have room.
invariant "stage 3 holds only on a held record"
  record_hold() -> total_held() > 0;

invariant "pads owed only for an accepted frame"
  pad_remaining != 0 -> (open3 & accepted3);
