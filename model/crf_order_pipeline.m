-- SIZES
const
  CHAIN_COUNT : 2;
  SEQUENCES : 4;           -- sequence numbers mod 4
  MAX_LENGTH : 1;          -- payload beats, 2 runs past five minutes
  HEADERS : CHAIN_COUNT * 2 * MAX_LENGTH;
  RECORD_COUNT : 2;
  SKID_DEPTH : 2;
  FRAME_IDS : 2;           -- ghost frame numbers mod 2

-- TYPES
type
  Chain : 0..CHAIN_COUNT-1;
  Sequence : 0..SEQUENCES-1;
  Length : 1..MAX_LENGTH;
  BeatIndex : 0..MAX_LENGTH;
  FrameId : 0..FRAME_IDS-1;
  Held : 0..RECORD_COUNT;

  Beat : record
    header : boolean;
    chain : Chain;         -- header field, ghost on payload beats
    sequence : Sequence;
    length : Length;
    last : boolean;        -- rx_tlast, then the forwarded tlast from stage 1
    bad : boolean;         -- poison or digest mismatch
    pad : boolean;
    id : FrameId;          -- ghost
    index : BeatIndex;     -- ghost
    reference : boolean;   -- ghost: reference verdict
  end;

  Slot : record
    valid : boolean;
    beat : Beat;
  end;

  Context : record
    active : boolean;
    expected : Sequence;
  end;

  EventKind : enum { NO_EVENT, RECORD_FREED, RECORD_STOP, WRITE_EXPECTED, WRITE_ACTIVE };

var
  -- skid buffer and stages
  skid : array[0..SKID_DEPTH-1] of Beat;
  skid_count : 0..SKID_DEPTH;
  stage1 : Slot;
  stage2 : Slot;
  stage3 : Slot;

  -- stage 1 framing
  in_frame : boolean;
  remaining : 0..MAX_LENGTH;
  padding : boolean;
  dropping : boolean;
  frame_length : Length;
  frame_chain : Chain;     -- ghost
  frame_id : FrameId;      -- ghost

  -- stage 3 frame state
  open3 : boolean;
  accepted3 : boolean;
  chain3 : Chain;
  corrupt3 : boolean;

  -- chain contexts and records
  context : array[Chain] of Context;
  held : array[Chain] of Held;

  -- reference at the rx port
  ref : array[Chain] of Context;
  settled : array[Chain] of boolean;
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

function stage3_holds() : boolean;
begin
  if !stage3.valid then return false; endif;
  if !stage3.beat.header then return false; endif;
  if !passes(stage3.beat) then return false; endif;
  return total_held() = RECORD_COUNT | held[stage3.beat.chain] = quota(stage3.beat.chain);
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
  if in_frame | padding then if frame_chain = c then return true; endif; endif;
  if open3 then if chain3 = c then return true; endif; endif;
  return false;
end;

-- REFERENCE AT THE RX PORT
-- A frame is judged when its header is taken, against the contexts as the
-- interface rules leave them after every earlier frame. A register write or a
-- stop from the record side makes the order free for the chain's frames in
-- flight, so their verdicts go unchecked until the chain is quiet again.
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
procedure emit(b : Beat);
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
    if b.pad then
      out_padding := true;
    else
      assert !out_padding "real beat after a pad beat";
    endif;
    if b.index = out_length then
      assert b.last "frame forwarded without its last beat";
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
-- one after it, and payload beats come only inside a frame or as the one
-- beat that ends a late tlast. The source idles only between frames.
-- Event 0 is none, 1 and 2 free a record of chain 0 or 1, 3 stops chain 0
-- from the record side, 4 to 7 write its expected sequence, 8 sets active.
-- Records are freed only while a header is in stage 3 and a stop comes only
-- while a header is in stage 2 or 3, where they can change a verdict.
-- Software writes a chain context only while the chain is stopped.
ruleset input : 0..HEADERS+4; event : 0..8; room : boolean do
rule "clock"
  (input != 0 -> skid_count < SKID_DEPTH)
  & (input = 0 -> (skid_count = SKID_DEPTH | (!rx_open & !rx_dropping)))
  & (input > HEADERS -> (rx_open | rx_dropping))
  & (input > HEADERS & rx_dropping -> (input - HEADERS - 1) % 2 = 1)
  & (input = HEADERS + 3 -> false)
  & (event >= 1 & event <= 2 -> (held[event - 1] > 0 & header_in(3)))
  & (event = 3 -> (held[0] > 0 & (header_in(2) | header_in(3))))
  & (event >= 4 -> !context[0].active)
==>
var
  send : boolean;
  header : boolean;
  c : Chain;
  s : Sequence;
  length : Length;
  last : boolean;
  bad : boolean;
  kind : EventKind;
  target : Chain;
  value : Sequence;
  hold : boolean;
  next1 : Slot;
  incoming : Beat;
  b : Beat;
  pop : boolean;
  stopping : boolean;
  chain3_stopped : Chain;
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
    c := (input - 1) % CHAIN_COUNT;
    if settled[c] then
      s := (ref[c].expected + (input - 1) / CHAIN_COUNT % 2) % SEQUENCES;
    else
      s := (context[c].expected + (input - 1) / CHAIN_COUNT % 2) % SEQUENCES;
    endif;
    length := (input - 1) / (CHAIN_COUNT * 2) + 1;
  elsif send then
    last := (input - HEADERS - 1) % 2 = 1;
    bad := (input - HEADERS - 1) / 2 = 1;
  endif;
  target := 0;
  value := 0;
  if event = 0 then
    kind := NO_EVENT;
  elsif event <= 2 then
    kind := RECORD_FREED;
    target := event - 1;
  elsif event = 3 then
    kind := RECORD_STOP;
  elsif event <= 7 then
    kind := WRITE_EXPECTED;
    value := event - 4;
  else
    kind := WRITE_ACTIVE;
  endif;

  hold := stage3_holds();
  undefine next1;
  next1.valid := false;
  pop := false;
  stopping := false;
  chain3_stopped := 0;

  -- stage 3 verdicts and context update
  if stage3.valid & !hold then
    b := stage3.beat;
    if b.header then
      assert b.id = next_decision "header lost or decided twice";
      next_decision := (next_decision + 1) % FRAME_IDS;
      if settled[b.chain] then
        assert passes(b) = b.reference "order check differs from the interface rules";
      endif;
      open3 := true;
      chain3 := b.chain;
      corrupt3 := false;
      accepted3 := passes(b);
      if accepted3 then
        held[b.chain] := held[b.chain] + 1;
        context[b.chain].expected := (b.sequence + 1) % SEQUENCES;
        emit(b);
      endif;
    else
      assert open3 "payload beat without a frame in stage 3";
      if b.bad then corrupt3 := true; endif;
      if accepted3 then
        emit(b);
      endif;
      if b.last then
        if accepted3 & corrupt3 then
          context[chain3].active := false;
          stopping := true;
          chain3_stopped := chain3;
        endif;
        open3 := false;
        undefine chain3;
        undefine corrupt3;
        undefine accepted3;
      endif;
    endif;
  endif;

  -- stage 1 from the skid buffer, pads and drops
  if !hold & room then
    if padding then
      next1.valid := true;
      undefine next1.beat;
      next1.beat.header := false;
      next1.beat.pad := true;
      next1.beat.chain := frame_chain;
      next1.beat.id := frame_id;
      next1.beat.index := frame_length - remaining + 1;
      next1.beat.last := remaining = 1;
      next1.beat.bad := remaining = 1;
      remaining := remaining - 1;
      if remaining = 0 then
        padding := false;
        in_frame := false;
        undefine frame_length;
        undefine frame_chain;
        undefine frame_id;
      endif;
    elsif skid_count > 0 then
      b := skid[0];
      if b.header then
        if in_frame & remaining > 0 then
          -- truncation, the header waits in the skid buffer
          padding := true;
          next1.valid := true;
          undefine next1.beat;
          next1.beat.header := false;
          next1.beat.pad := true;
          next1.beat.chain := frame_chain;
          next1.beat.id := frame_id;
          next1.beat.index := frame_length - remaining + 1;
          next1.beat.last := remaining = 1;
          next1.beat.bad := remaining = 1;
          remaining := remaining - 1;
          if remaining = 0 then
            padding := false;
            in_frame := false;
            undefine frame_length;
            undefine frame_chain;
            undefine frame_id;
          endif;
        else
          pop := true;
          next1.valid := true;
          next1.beat := b;
          next1.beat.pad := false;
          in_frame := true;
          dropping := false;
          remaining := b.length;
          frame_length := b.length;
          frame_chain := b.chain;
          frame_id := b.id;
        endif;
      else
        pop := true;
        if dropping | !in_frame then
          if b.last then dropping := false; endif;
        else
          remaining := remaining - 1;
          next1.valid := true;
          next1.beat := b;
          next1.beat.pad := false;
          if remaining = 0 then
            if !b.last then
              -- late tlast closes the frame here, poisoned
              next1.beat.last := true;
              next1.beat.bad := true;
              dropping := true;
            endif;
            in_frame := false;
            undefine frame_length;
            undefine frame_chain;
            undefine frame_id;
          elsif b.last then
            -- early tlast, pads follow
            next1.beat.last := false;
            padding := true;
          endif;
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
    incoming.pad := false;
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
    context[target].active := false;
    settled[target] := false;
    undefine ref[target];
  case WRITE_EXPECTED:
    context[target].expected := value;
    settled[target] := false;
    undefine ref[target];
  case WRITE_ACTIVE:
    -- a stop at the same edge wins
    if !(stopping & chain3_stopped = target) then
      context[target].active := true;
    endif;
    settled[target] := false;
    undefine ref[target];
  endswitch;

  -- chains become checkable again once quiet
  for k : Chain do
    if !settled[k] & !chain_in_flight(k) then
      ref[k] := context[k];
      settled[k] := true;
    endif;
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
  in_frame := false;
  remaining := 0;
  padding := false;
  dropping := false;
  undefine frame_length;
  undefine frame_chain;
  undefine frame_id;
  open3 := false;
  undefine accepted3;
  undefine chain3;
  undefine corrupt3;
  for c : Chain do
    context[c].active := true;
    context[c].expected := 0;
    held[c] := 0;
    ref[c] := context[c];
    settled[c] := true;
  endfor;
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
-- Stage 3 is the only stall inside the pipeline, and it must always have a
-- release that the record side can give. Stage 1 moves whenever stage 3 does
-- and the line buffers have room.
invariant "stage 3 holds only on a held record"
  stage3_holds() -> total_held() > 0;

