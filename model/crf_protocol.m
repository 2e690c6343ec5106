-- SIZES AND VARIANT
const
  PAIR : false;            -- two nodes replicating to each other
  SHARES : true;           -- record shares and the source rule
  CHAIN_COUNT : 2;
  RECORD_COUNT : 2;
  GENERATIONS : 4;         -- 2-bit generation
  EPOCHS : 2;              -- 1-bit epoch
  RESET_LIMIT : 1;
  FRAMES : 2;              -- frames sent by each head source
  LOCATIONS : 2;
  TIMEOUT_TICKS : 2;       -- 4 in the design
  ACK_DEPTH : 1;
  RX_DEPTH : 4;
  BURST_DEPTH : 4;         -- two bursts for each record

-- TYPES
type
  Node : 0..1;
  Chain : 0..CHAIN_COUNT-1;
  RecordIndex : 0..RECORD_COUNT-1;
  RecordTotal : 0..RECORD_COUNT;
  Generation : 0..GENERATIONS-1;
  Epoch : 0..EPOCHS-1;
  Sequence : 0..FRAMES;
  Location : 0..LOCATIONS-1;
  Value : 0..FRAMES+1;     -- 0 unwritten, s+1 frame s, FRAMES+1 partly drained
  Age : 0..TIMEOUT_TICKS-1;

  Tag : record
    from_source : boolean;
    index : RecordIndex;
    generation : Generation;
    epoch : Epoch;
    chain : Chain;
    sequence : Sequence;
  end;

  Frame : record
    chain : Chain;
    sequence : Sequence;
    corrupt : boolean;
    split : boolean;       -- crosses 4 KB, two bursts
    upstream : Tag;
  end;

  Burst : record
    index : RecordIndex;
    generation : Generation;
    sequence : Sequence;
    location : Location;
    second : boolean;
    drained : boolean;
  end;

  Context : record
    enabled : boolean;
    active : boolean;
    expected : Sequence;
  end;

  Entry : record
    busy : boolean;
    generation : Generation;
    chain : Chain;
    sequence : Sequence;
    owed : 0..2;           -- bursts without a response
    acked : boolean;
    write_error : boolean;
    corrupt : boolean;
    tail : boolean;
    timed_out : boolean;
    age : Age;
    upstream : Tag;
  end;

  ResponseList : record
    entry : array[RecordIndex] of RecordIndex;
    count : RecordTotal;
  end;

  BurstQueue : record
    entry : array[0..BURST_DEPTH-1] of Burst;
    count : 0..BURST_DEPTH;
  end;

  NodeState : record
    rx : array[0..RX_DEPTH-1] of Frame;
    rx_count : 0..RX_DEPTH;
    context : array[Chain] of Context;
    records : array[RecordIndex] of Entry;
    list : array[Chain] of ResponseList;
    pointer : RecordIndex;
    epoch : Epoch;
    draining : boolean;
    fabric : array[Chain] of BurstQueue;      -- one AXI ID a chain
    memory : array[Chain] of array[Location] of Value;
    written : array[Chain] of array[Location] of Value;   -- last write issued
    applied : array[Chain] of Sequence;                   -- last write applied
    applied_any : array[Chain] of boolean;
    ack_in : array[0..ACK_DEPTH-1] of Tag;
    ack_in_count : 0..ACK_DEPTH;
  end;

  SourceState : record
    next : Sequence;
    outstanding : 0..FRAMES;
    acked : array[0..FRAMES-1] of boolean;
  end;

  OutsideState : enum { UNSENT, HELD, ACKED, GONE };

  Outside : record
    state : OutsideState;
    tag : Tag;
  end;

var
  node : array[Node] of NodeState;
  source : array[Chain] of SourceState;
  outside : array[0..FRAMES-1] of Outside;   -- successor beyond node 0 on chain 0
  resets : 0..RESET_LIMIT;

-- TOPOLOGY
function in_use(n : Node) : boolean;
begin
  return PAIR | n = 0;
end;

function entry_node(c : Chain) : Node;
begin
  if PAIR then return c; else return 0; endif;
end;

function is_tail(n : Node; c : Chain) : boolean;
begin
  if PAIR then return n != c; else return c = 1; endif;
end;

function forwards_to_node(n : Node; c : Chain) : boolean;
begin
  return PAIR & n = c;
end;

function acks_to_source(n : Node; c : Chain) : boolean;
begin
  return !PAIR | n = c;
end;

function quota(c : Chain) : RecordTotal;
begin
  if PAIR then
    return RECORD_COUNT / CHAIN_COUNT;
  elsif c = 0 then
    return RECORD_COUNT - 1;
  else
    return 1;
  endif;
end;

function window(c : Chain) : 0..FRAMES;
begin
  if SHARES & PAIR then return quota(c); else return FRAMES; endif;
end;

-- HELPERS
function held(n : Node; c : Chain) : RecordTotal;
var count : RecordTotal;
begin
  count := 0;
  for r : RecordIndex do
    if node[n].records[r].busy then
      if node[n].records[r].chain = c then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function bursts_of(n : Node; r : RecordIndex) : 0..BURST_DEPTH;
var count : 0..BURST_DEPTH;
begin
  count := 0;
  alias q : node[n].fabric[node[n].records[r].chain] do
    for i := 0 to BURST_DEPTH - 1 do
      if i < q.count then
        if q.entry[i].index = r then
          count := count + 1;
        endif;
      endif;
    endfor;
  endalias;
  return count;
end;

function free_record(n : Node) : boolean;
begin
  return exists r : RecordIndex do !node[n].records[r].busy endexists;
end;

function waiting_for_ack(n : Node; r : RecordIndex) : boolean;
begin
  alias e : node[n].records[r] do
    if !e.busy then return false; endif;
    return !e.tail & !e.corrupt & !e.acked & !e.timed_out;
  endalias;
end;

function ready(n : Node; r : RecordIndex) : boolean;
begin
  alias e : node[n].records[r] do
    if !e.busy then return false; endif;
    if e.owed != 0 then return false; endif;
    return e.tail | e.corrupt | e.write_error | e.acked | e.timed_out;
  endalias;
end;

function good(n : Node; r : RecordIndex) : boolean;
begin
  alias e : node[n].records[r] do
    return !e.corrupt & !e.write_error & !e.timed_out;
  endalias;
end;

function pending() : boolean;
begin
  for n : Node do
    if in_use(n) then
      alias s : node[n] do
        if s.rx_count != 0 | s.draining | s.ack_in_count != 0 then
          return true;
        endif;
        for r : RecordIndex do
          if s.records[r].busy then return true; endif;
        endfor;
        for c : Chain do
          if s.fabric[c].count != 0 then return true; endif;
        endfor;
      endalias;
    endif;
  endfor;
  for c : Chain do
    if source[c].next != FRAMES then return true; endif;
  endfor;
  return false;
end;

procedure stop_chain(n : Node; c : Chain);
begin
  node[n].context[c].active := false;
end;

procedure pop_rx(n : Node);
begin
  alias s : node[n] do
    for i := 0 to RX_DEPTH - 2 do
      if i + 1 < s.rx_count then
        s.rx[i] := s.rx[i + 1];
      endif;
    endfor;
    undefine s.rx[s.rx_count - 1];
    s.rx_count := s.rx_count - 1;
  endalias;
end;

procedure push_rx(n : Node; f : Frame);
begin
  assert node[n].rx_count < RX_DEPTH "rx queue overflow";
  node[n].rx[node[n].rx_count] := f;
  node[n].rx_count := node[n].rx_count + 1;
end;

procedure push_ack(n : Node; t : Tag);
begin
  node[n].ack_in[node[n].ack_in_count] := t;
  node[n].ack_in_count := node[n].ack_in_count + 1;
end;

procedure pop_ack(n : Node);
begin
  alias s : node[n] do
    for i := 0 to ACK_DEPTH - 1 do
      if i + 1 < s.ack_in_count then
        s.ack_in[i] := s.ack_in[i + 1];
      endif;
    endfor;
    undefine s.ack_in[s.ack_in_count - 1];
    s.ack_in_count := s.ack_in_count - 1;
  endalias;
end;

procedure push_burst(n : Node; c : Chain; r : RecordIndex; l : Location; second : boolean);
begin
  alias q : node[n].fabric[c] do
    assert q.count < BURST_DEPTH "burst queue overflow";
    q.entry[q.count].index := r;
    q.entry[q.count].generation := node[n].records[r].generation;
    q.entry[q.count].sequence := node[n].records[r].sequence;
    q.entry[q.count].location := l;
    q.entry[q.count].second := second;
    q.entry[q.count].drained := false;
    q.count := q.count + 1;
    node[n].written[c][l] := node[n].records[r].sequence + 1;
  endalias;
end;

procedure pop_burst(n : Node; c : Chain);
begin
  alias q : node[n].fabric[c] do
    for i := 0 to BURST_DEPTH - 2 do
      if i + 1 < q.count then
        q.entry[i] := q.entry[i + 1];
      endif;
    endfor;
    undefine q.entry[q.count - 1];
    q.count := q.count - 1;
  endalias;
end;

procedure free_entry(n : Node; r : RecordIndex);
var g : Generation;
begin
  g := (node[n].records[r].generation + 1) % GENERATIONS;
  undefine node[n].records[r];
  node[n].records[r].busy := false;
  node[n].records[r].generation := g;
end;

procedure reset_node(n : Node);
begin
  alias s : node[n] do
    for c : Chain do
      s.context[c].enabled := false;
      s.context[c].active := false;
      s.context[c].expected := 0;
      s.list[c].count := 0;
      undefine s.list[c].entry;
    endfor;
    for r : RecordIndex do
      undefine s.records[r];
      s.records[r].busy := false;
      s.records[r].generation := 0;
    endfor;
    s.pointer := 0;
  endalias;
end;

-- HEAD SOURCES
ruleset c : Chain; split : boolean; corrupt : boolean do
  rule "source sends a frame"
    source[c].next < FRAMES
    & source[c].outstanding < window(c)
    & node[entry_node(c)].rx_count < RX_DEPTH
    & (!PAIR | !corrupt)
    & (PAIR | c = 0 | (!split & !corrupt))
  ==>
  var f : Frame;
  begin
    f.chain := c;
    f.sequence := source[c].next;
    f.corrupt := corrupt;
    f.split := split;
    f.upstream.from_source := true;
    f.upstream.index := 0;
    f.upstream.generation := 0;
    f.upstream.epoch := 0;
    f.upstream.chain := c;
    f.upstream.sequence := source[c].next;
    push_rx(entry_node(c), f);
    source[c].next := source[c].next + 1;
    source[c].outstanding := source[c].outstanding + 1;
  end;
endruleset;

-- HEADER AT THE FRONT END
ruleset n : Node do
  rule "header discarded"
    in_use(n) & !node[n].draining & node[n].rx_count > 0
    & !(node[n].context[node[n].rx[0].chain].enabled
        & node[n].context[node[n].rx[0].chain].active
        & node[n].context[node[n].rx[0].chain].expected = node[n].rx[0].sequence)
  ==>
  begin
    pop_rx(n);
  end;

  rule "header accepted"
    in_use(n) & !node[n].draining & node[n].rx_count > 0
    & node[n].context[node[n].rx[0].chain].enabled
    & node[n].context[node[n].rx[0].chain].active
    & node[n].context[node[n].rx[0].chain].expected = node[n].rx[0].sequence
    & free_record(n)
    & (!SHARES | held(n, node[n].rx[0].chain) < quota(node[n].rx[0].chain))
    & (!forwards_to_node(n, node[n].rx[0].chain) | node[1 - n].rx_count < RX_DEPTH)
  ==>
  var f : Frame;
      r : RecordIndex;
      forward : Frame;
  begin
    f := node[n].rx[0];
    pop_rx(n);

    -- round-robin free picker
    r := node[n].pointer;
    while node[n].records[r].busy do
      r := (r + 1) % RECORD_COUNT;
    endwhile;
    node[n].pointer := (r + 1) % RECORD_COUNT;

    -- allocation
    alias e : node[n].records[r] do
      e.busy := true;
      e.chain := f.chain;
      e.sequence := f.sequence;
      e.acked := false;
      e.write_error := false;
      e.corrupt := f.corrupt;
      e.tail := is_tail(n, f.chain);
      e.timed_out := false;
      e.age := 0;
      e.upstream := f.upstream;
      if f.split then e.owed := 2; else e.owed := 1; endif;
    endalias;

    alias list : node[n].list[f.chain] do
      list.entry[list.count] := r;
      list.count := list.count + 1;
    endalias;

    -- local write
    if f.split then
      push_burst(n, f.chain, r, 0, false);
      push_burst(n, f.chain, r, 1, true);
    else
      push_burst(n, f.chain, r, 0, false);
    endif;

    -- context update, a corrupt frame stops its chain
    node[n].context[f.chain].expected := f.sequence + 1;
    if f.corrupt then
      stop_chain(n, f.chain);
    endif;

    -- forward with our tag
    forward := f;
    forward.upstream.from_source := false;
    forward.upstream.index := r;
    forward.upstream.generation := node[n].records[r].generation;
    forward.upstream.epoch := node[n].epoch;
    forward.upstream.chain := f.chain;
    forward.upstream.sequence := f.sequence;
    if forwards_to_node(n, f.chain) then
      push_rx(1 - n, forward);
    elsif !is_tail(n, f.chain) then
      outside[f.sequence].state := HELD;
      outside[f.sequence].tag := forward.upstream;
    endif;
  end;
endruleset;

-- AXI FABRIC
-- Each ID is served in order and IDs are served in any order. A burst is
-- applied and answered in one step because BREADY is always high.
ruleset n : Node; c : Chain; okay : boolean do
  rule "write applied and answered"
    in_use(n) & node[n].fabric[c].count > 0 & (okay | !PAIR)
  ==>
  var b : Burst;
  begin
    b := node[n].fabric[c].entry[0];
    pop_burst(n, c);

    -- memory and order
    if b.drained then
      node[n].memory[c][b.location] := FRAMES + 1;
    else
      if node[n].applied_any[c] then
        assert b.sequence > node[n].applied[c] | (b.second & b.sequence = node[n].applied[c])
          "chain writes applied out of sequence order";
      endif;
      node[n].memory[c][b.location] := b.sequence + 1;
      node[n].applied[c] := b.sequence;
      node[n].applied_any[c] := true;
    endif;

    -- a drain takes the response itself
    if node[n].draining then
      assert b.drained "undrained burst during a drain";
    else
      alias list : node[n].list[c] do
        if list.count = 0 then
          error "write response with no outstanding burst";
        endif;
        alias e : node[n].records[list.entry[0]] do
          if !e.busy | e.owed = 0 then
            error "write response for a record that owes none";
          endif;
          assert list.entry[0] = b.index & e.generation = b.generation & e.sequence = b.sequence
            "write response matched to another record";
          e.owed := e.owed - 1;
          if !okay then
            e.write_error := true;
            stop_chain(n, c);
          endif;
          if e.owed = 0 then
            for i := 0 to RECORD_COUNT - 2 do
              if i + 1 < list.count then
                list.entry[i] := list.entry[i + 1];
              endif;
            endfor;
            undefine list.entry[list.count - 1];
            list.count := list.count - 1;
          endif;
        endalias;
      endalias;
    endif;
  end;
endruleset;

-- ACKNOWLEDGMENT INTAKE
ruleset n : Node do
  rule "acknowledgment in"
    in_use(n) & !node[n].draining & node[n].ack_in_count > 0
  ==>
  var t : Tag;
  begin
    t := node[n].ack_in[0];
    pop_ack(n);
    assert !t.from_source "acknowledgment carries a source tag";
    alias e : node[n].records[t.index] do
      if waiting_for_ack(n, t.index) then
        if e.generation = t.generation & t.epoch = node[n].epoch then
          assert e.chain = t.chain & e.sequence = t.sequence
            "acknowledgment taken by another frame";
          e.acked := true;
        endif;
      endif;
    endalias;
  end;
endruleset;

-- TIMEOUT TICK
rule "timeout tick"
  !PAIR & !node[0].draining
  & exists r : RecordIndex do
      waiting_for_ack(0, r) & node[0].records[r].owed = 0 & !node[0].records[r].write_error
    endexists
==>
begin
  for r : RecordIndex do
    if waiting_for_ack(0, r) then
      alias e : node[0].records[r] do
        if e.owed = 0 & !e.write_error then
          if e.age = TIMEOUT_TICKS - 1 then
            e.timed_out := true;
            stop_chain(0, e.chain);
          else
            e.age := e.age + 1;
          endif;
        endif;
      endalias;
    endif;
  endfor;
end;

-- RETIREMENT
-- The acknowledgment goes upstream and the completion to the host in the
-- retiring step, so the ack-out register and completion queue never fill.
ruleset n : Node; r : RecordIndex do
  rule "record retires"
    in_use(n) & !node[n].draining & ready(n, r)
    & (!good(n, r) | acks_to_source(n, node[n].records[r].chain)
       | node[1 - n].ack_in_count < ACK_DEPTH)
  ==>
  var t : Tag;
  begin
    alias e : node[n].records[r] do
      if good(n, r) then
        assert e.owed = 0 & !e.write_error "acknowledgment before a good local write";
        assert e.tail | e.acked "acknowledgment without the successor";
        t := e.upstream;
        if acks_to_source(n, e.chain) then
          assert t.from_source "source acknowledged with a node tag";
          assert !source[t.chain].acked[t.sequence] "frame acknowledged twice";
          source[t.chain].acked[t.sequence] := true;
          source[t.chain].outstanding := source[t.chain].outstanding - 1;
        else
          push_ack(1 - n, t);
        endif;
      endif;
    endalias;
    free_entry(n, r);
  end;
endruleset;

-- SUCCESSOR BEYOND NODE 0
-- It may acknowledge any frame it holds, corrupt ones included, once more as
-- a duplicate, late across a core reset, or never.
ruleset s : 0..FRAMES-1 do
  rule "successor acknowledges"
    !PAIR & (outside[s].state = HELD | outside[s].state = ACKED)
    & node[0].ack_in_count < ACK_DEPTH
  ==>
  begin
    push_ack(0, outside[s].tag);
    if outside[s].state = HELD then
      outside[s].state := ACKED;
    else
      outside[s].state := GONE;
      undefine outside[s].tag;
    endif;
  end;

  rule "successor drops"
    !PAIR & (outside[s].state = HELD | outside[s].state = ACKED)
  ==>
  begin
    outside[s].state := GONE;
    undefine outside[s].tag;
  end;
endruleset;

-- SOFTWARE
ruleset c : Chain do
  rule "software restarts a chain"
    !PAIR & !node[0].draining & node[0].context[c].enabled & !node[0].context[c].active
  ==>
  begin
    node[0].context[c].expected := source[c].next;
    node[0].context[c].active := true;
  end;

  rule "software configures a chain"
    !PAIR & !node[0].draining & !node[0].context[c].enabled
  ==>
  begin
    node[0].context[c].expected := source[c].next;
    node[0].context[c].enabled := true;
    node[0].context[c].active := true;
  end;
endruleset;

-- CORE RESET
rule "core reset"
  !PAIR & !node[0].draining & resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  node[0].draining := true;
  reset_node(0);

  -- bursts not yet written go out with WSTRB zero
  for c : Chain do
    for i := 0 to BURST_DEPTH - 1 do
      if i < node[0].fabric[c].count then
        node[0].fabric[c].entry[i].drained := true;
        node[0].written[c][node[0].fabric[c].entry[i].location] := FRAMES + 1;
      endif;
    endfor;
  endfor;
end;

rule "drain done"
  node[0].draining & forall c : Chain do node[0].fabric[c].count = 0 endforall
==>
begin
  node[0].draining := false;
  node[0].epoch := (node[0].epoch + 1) % EPOCHS;
end;

rule "idle"
  !pending()
==>
begin
end;

-- START
startstate
begin
  resets := 0;
  for n : Node do
    undefine node[n];
    if in_use(n) then
      reset_node(n);
      alias s : node[n] do
        s.rx_count := 0;
        s.epoch := 0;
        s.draining := false;
        s.ack_in_count := 0;
        for c : Chain do
          s.context[c].enabled := true;
          s.context[c].active := true;
          s.fabric[c].count := 0;
          s.applied_any[c] := false;
          for l : Location do
            s.memory[c][l] := 0;
            s.written[c][l] := 0;
          endfor;
        endfor;
      endalias;
    endif;
  endfor;
  for c : Chain do
    source[c].next := 0;
    source[c].outstanding := 0;
    for s : 0..FRAMES-1 do
      source[c].acked[s] := false;
    endfor;
  endfor;
  for s : 0..FRAMES-1 do
    outside[s].state := UNSENT;
    undefine outside[s].tag;
  endfor;
end;

-- PROPERTIES
invariant "record in one response list at most once"
  forall n : Node do forall r : RecordIndex do
    in_use(n) ->
    (forall c : Chain do forall i : RecordIndex do forall j : RecordIndex do
       (i < node[n].list[c].count & j < node[n].list[c].count & i != j)
         -> node[n].list[c].entry[i] != node[n].list[c].entry[j]
     endforall endforall endforall)
  endforall endforall;

invariant "response list holds busy records of its chain"
  forall n : Node do forall c : Chain do forall i : RecordIndex do
    (in_use(n) & i < node[n].list[c].count)
      -> (node[n].records[node[n].list[c].entry[i]].busy
          & node[n].records[node[n].list[c].entry[i]].chain = c
          & node[n].records[node[n].list[c].entry[i]].owed > 0)
  endforall endforall endforall;

invariant "bursts owed match the fabric"
  forall n : Node do forall r : RecordIndex do
    (in_use(n) & !node[n].draining & node[n].records[r].busy)
      -> node[n].records[r].owed = bursts_of(n, r)
  endforall endforall;

invariant "shares held"
  forall n : Node do forall c : Chain do
    (in_use(n) & SHARES) -> held(n, c) <= quota(c)
  endforall endforall;

invariant "memory holds the last write of each chain"
  !pending() ->
  forall n : Node do forall c : Chain do forall l : Location do
    in_use(n) -> node[n].memory[c][l] = node[n].written[c][l]
  endforall endforall endforall;
