-- ============================================================================
-- lane_pipeline.m  Merge-lane pipeline and round barrier, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

-- Scaled from 128 reorder slots, HEAD_DEPTH 4 and 32-bit indices. The level-2
-- input queue is as deep as its credit loop, which is one cycle here because
-- the 3-stage add pipeline is left out.
const
  STREAMS:     4;
  INDICES:     2;
  RB_SLOTS:    1;
  HEAD_DEPTH:  2;
  QUEUE_DEPTH: 1;
  OUT_CREDITS: 1;

-- Specification behaviour is 1. With 0 the reader stops only when the end
-- marker's data reaches the head FIFO, two cycles after its read.
const
  USE_END_BIT: 1;

-- Index INDICES is the end marker in a flit and "none" in a last-index field.
const
  MARKER:  INDICES;
  NOTHING: INDICES;

type
  Stream: 0..STREAMS-1;
  Side:   0..1;
  Slot:   0..RB_SLOTS-1;
  Index:  0..INDICES;
  Value:  0..INDICES-1;
  Last:   0..INDICES;

  Pair: record
    index: Index;
    from:  array [Stream] of boolean;
  end;

  StreamState: record
    -- tile
    sent:     Last;
    tag:      Slot;

    -- valid table and reorder buffer
    valid:    array [Slot] of boolean;
    ends:     array [Slot] of boolean;
    data:     array [Slot] of Index;

    -- reader and index check
    expected: Slot;
    stopped:  boolean;
    read:     array [0..1] of Index;
    reading:  array [0..1] of boolean;
    passed:   Last;

    -- head FIFO, front entry is the level-1 head register
    head:     array [0..HEAD_DEPTH-1] of Index;
    depth:    0..HEAD_DEPTH;

    -- checker: passed this round and not yet out of the lane
    pending:  array [Value] of boolean;
    closed:   boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  stream: array [Stream] of StreamState;

  -- level-2 input queues and the level-1 credits for them
  queue:       array [Side] of array [0..QUEUE_DEPTH-1] of Pair;
  queue_count: array [Side] of 0..QUEUE_DEPTH;
  node_credit: array [Side] of 0..QUEUE_DEPTH;

  -- lane output and credits for the combine input queue
  out_credit: 0..OUT_CREDITS;
  out_last:   Last;

  -- round barrier
  active:  boolean;
  enabled: array [Stream] of boolean;
  done:    boolean;

-- ----------------------------------------------------------------------------
-- Tile behaviour
-- ----------------------------------------------------------------------------

-- Stream N0 may send any index, so its rounds hold two pairs or an index
-- that does not ascend. The others send at most one pair per round.
function free_data(s: Stream): boolean;
begin
  return s = 0;
end;

-- N0 and N1 may hold back the first flit of a round for any time. Every
-- other flit is sent as soon as its slot is free.
function may_lag(s: Stream): boolean;
begin
  return s = 0 | s = 1;
end;

function tile_waits(s: Stream): boolean;
begin
  return stream[s].valid[stream[s].tag]
         | (may_lag(s) & stream[s].sent = NOTHING);
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function side_present(side: Side): boolean;
begin
  return enabled[2 * side] | enabled[2 * side + 1];
end;

function lane_empty(): boolean;
begin
  for s: Stream do
    if stream[s].depth > 0 | stream[s].reading[0] | stream[s].reading[1] then
      return false;
    end;
  end;
  for side: Side do
    if queue_count[side] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- Compare-select on registered heads. An absent input shows the end marker
-- and is never popped.
procedure decide(present_a: boolean; has_a: boolean; a: Pair;
                 present_b: boolean; has_b: boolean; b: Pair;
                 credit: boolean;
                 var go: boolean; var pop_a: boolean; var pop_b: boolean;
                 var result: Pair);
var index_a: Index;
var index_b: Index;
begin
  go := false;
  pop_a := false;
  pop_b := false;
  if (present_a & !has_a) | (present_b & !has_b) then
    return;
  end;
  if !present_a & !present_b then
    return;
  end;
  cover !credit "node held for a credit";
  if !credit then
    return;
  end;

  index_a := present_a ? a.index : MARKER;
  index_b := present_b ? b.index : MARKER;
  go := true;

  if index_a = MARKER & index_b = MARKER then
    result.index := MARKER;
    for s: Stream do
      result.from[s] := false;
    end;
    pop_a := present_a;
    pop_b := present_b;
  elsif index_a < index_b then
    result := a;
    pop_a := true;
  elsif index_b < index_a then
    result := b;
    pop_b := true;
  else
    result.index := index_a;
    for s: Stream do
      result.from[s] := a.from[s] | b.from[s];
    end;
    pop_a := true;
    pop_b := true;
  end;
end;

-- Checks on every pair that leaves the lane
procedure emit(p: Pair);
begin
  if done then
    error "pair after the round's end marker";
  end;

  if p.index = MARKER then
    for s: Stream do
      for v: Value do
        if stream[s].pending[v] then
          error "pair lost before the end marker";
        end;
      end;
    end;
    done := true;
    out_last := NOTHING;
    return;
  end;

  if out_last != NOTHING & p.index <= out_last then
    error "merged indices out of order";
  end;
  cover forall s: Stream do p.from[s] end "one index from all four streams";
  for s: Stream do
    if p.from[s] then
      if !stream[s].pending[p.index] then
        error "pair merged twice or from another round";
      end;
      stream[s].pending[p.index] := false;
    end;
  end;
  out_last := p.index;
end;

procedure fifo_pop(s: Stream);
var shift: 0..HEAD_DEPTH;
begin
  shift := 0;
  while shift + 1 < HEAD_DEPTH do
    if shift + 1 < stream[s].depth then
      stream[s].head[shift] := stream[s].head[shift + 1];
    else
      undefine stream[s].head[shift];
    end;
    shift := shift + 1;
  end;
  undefine stream[s].head[HEAD_DEPTH - 1];
  stream[s].depth := stream[s].depth - 1;
end;

procedure fifo_push(s: Stream; index: Index);
begin
  if stream[s].depth = HEAD_DEPTH then
    error "head FIFO overflow";
  end;
  if stream[s].closed then
    error "next-round flit entered the tree before the barrier";
  end;
  stream[s].head[stream[s].depth] := index;
  stream[s].depth := stream[s].depth + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s: Stream do
    stream[s].sent := NOTHING;
    stream[s].tag := 0;
    for i: Slot do
      stream[s].valid[i] := false;
      stream[s].ends[i] := false;
      undefine stream[s].data[i];
    end;
    stream[s].expected := 0;
    stream[s].stopped := false;
    for i := 0 to 1 do
      undefine stream[s].read[i];
      stream[s].reading[i] := false;
    end;
    stream[s].passed := NOTHING;
    for i := 0 to HEAD_DEPTH - 1 do
      undefine stream[s].head[i];
    end;
    stream[s].depth := 0;
    for v: Value do
      stream[s].pending[v] := false;
    end;
    stream[s].closed := false;
    enabled[s] := false;
  end;

  for side: Side do
    for i := 0 to QUEUE_DEPTH - 1 do
      undefine queue[side][i];
    end;
    queue_count[side] := 0;
    node_credit[side] := QUEUE_DEPTH;
  end;

  out_credit := OUT_CREDITS;
  out_last := NOTHING;
  active := false;
  done := true;
end;

-- ----------------------------------------------------------------------------
-- Tiles and ingress
-- ----------------------------------------------------------------------------

-- Flits arrive in tag order. Reordering is the link model's, and it does not
-- change what the reader sees at the expected slot.
ruleset s: Stream; index: Index do
  rule "tile flit"
    !stream[s].valid[stream[s].tag]
    & (index = MARKER | free_data(s) | stream[s].sent = NOTHING)
  ==>
  var slot: Slot;
  begin
    slot := stream[s].tag;
    stream[s].valid[slot] := true;
    stream[s].ends[slot] := index = MARKER;
    stream[s].data[slot] := index;
    stream[s].tag := (slot + 1) % RB_SLOTS;

    if index = MARKER then
      stream[s].sent := NOTHING;
    elsif stream[s].sent = NOTHING | index > stream[s].sent then
      stream[s].sent := index;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Combine and top
-- ----------------------------------------------------------------------------

rule "combine pops"
  out_credit < OUT_CREDITS
==>
begin
  out_credit := out_credit + 1;
end;

-- The start pulse carries the enable snapshot. A lane with no enabled stream
-- is absent, and the round then ends on the other lanes.
ruleset e0: boolean; e1: boolean; e2: boolean; e3: boolean do
  rule "round start"
    !active | done
  ==>
  begin
    if !lane_empty() then
      error "tree not empty at the round start";
    end;
    cover active & !(e0 = enabled[0] & e1 = enabled[1]
                     & e2 = enabled[2] & e3 = enabled[3])
      "enable set changed at the barrier";
    cover !(e0 | e1 | e2 | e3) "lane absent for a round";

    active := true;
    enabled[0] := e0;
    enabled[1] := e1;
    enabled[2] := e2;
    enabled[3] := e3;
    done := true;
    for s: Stream do
      if enabled[s] then
        done := false;
      end;
      stream[s].stopped := false;
      stream[s].closed := false;
    end;
    out_last := NOTHING;
  end;
end;

rule "engine idle"
  active & done
==>
begin
  active := false;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

rule "clock"
  forall s: Stream do tile_waits(s) end
==>
var
  go:        array [Side] of boolean;
  result:    array [Side] of Pair;
  pop:       array [Stream] of boolean;
  root_go:   boolean;
  root_pair: Pair;
  queue_pop: array [Side] of boolean;
  issue:     array [Stream] of boolean;
  front:     array [Stream] of Pair;
  slot:      Slot;
  in_flight: 0..2;
  arriving:  Index;
  room:      boolean;
  shift:     0..QUEUE_DEPTH;
begin
  -- level-2 decision
  for side: Side do
    if queue_count[side] > 0 then
      front[2 * side] := queue[side][0];
    else
      undefine front[2 * side];
    end;
  end;
  decide(side_present(0), queue_count[0] > 0, front[0],
         side_present(1), queue_count[1] > 0, front[2],
         out_credit > 0,
         root_go, queue_pop[0], queue_pop[1], root_pair);

  -- level-1 decisions
  for s: Stream do
    undefine front[s];
    if stream[s].depth > 0 then
      front[s].index := stream[s].head[0];
      for t: Stream do
        front[s].from[t] := t = s & stream[s].head[0] != MARKER;
      end;
    end;
  end;
  for side: Side do
    decide(enabled[2 * side], stream[2 * side].depth > 0, front[2 * side],
           enabled[2 * side + 1], stream[2 * side + 1].depth > 0,
           front[2 * side + 1],
           node_credit[side] > 0,
           go[side], pop[2 * side], pop[2 * side + 1], result[side]);
  end;

  -- reader decisions, on this cycle's registers and pops
  for s: Stream do
    slot := stream[s].expected;
    in_flight := 0;
    for i := 0 to 1 do
      if stream[s].reading[i] then
        in_flight := in_flight + 1;
      end;
    end;
    room := stream[s].depth + in_flight - (pop[s] ? 1 : 0) < HEAD_DEPTH;
    issue[s] := active & enabled[s] & !stream[s].stopped
                & stream[s].valid[slot] & room;
    cover issue[s] & stream[s].depth + in_flight = HEAD_DEPTH
      "read issued on the same cycle's pop";
    cover active & !done & enabled[s] & stream[s].stopped
          & stream[s].valid[slot]
      "next-round flit waits behind the end marker";
  end;

  -- lane root
  if root_go then
    out_credit := out_credit - 1;
    emit(root_pair);
  end;
  for side: Side do
    if queue_pop[side] then
      shift := 0;
      while shift + 1 < QUEUE_DEPTH do
        if shift + 1 < queue_count[side] then
          queue[side][shift] := queue[side][shift + 1];
        else
          undefine queue[side][shift];
        end;
        shift := shift + 1;
      end;
      undefine queue[side][QUEUE_DEPTH - 1];
      queue_count[side] := queue_count[side] - 1;
      node_credit[side] := node_credit[side] + 1;
    end;
  end;

  -- level-1 nodes
  for side: Side do
    if go[side] then
      cover !enabled[2 * side] | !enabled[2 * side + 1]
        "node merges beside an absent input";
      if queue_count[side] = QUEUE_DEPTH then
        error "level-2 input queue overflow";
      end;
      queue[side][queue_count[side]] := result[side];
      queue_count[side] := queue_count[side] + 1;
      node_credit[side] := node_credit[side] - 1;
    end;
  end;

  -- head FIFOs, read loop and readers
  for s: Stream do
    if pop[s] then
      fifo_pop(s);
    end;

    -- index check on the data returned by the read
    if stream[s].reading[1] then
      arriving := stream[s].read[1];
      if arriving = MARKER then
        fifo_push(s, MARKER);
        stream[s].passed := NOTHING;
        stream[s].closed := true;
        if USE_END_BIT = 0 then
          stream[s].stopped := true;
        end;
      elsif stream[s].passed = NOTHING | arriving > stream[s].passed then
        fifo_push(s, arriving);
        stream[s].passed := arriving;
        stream[s].pending[arriving] := true;
      else
        cover true "non-ascending flit dropped";
      end;
    end;

    stream[s].reading[1] := stream[s].reading[0];
    if stream[s].reading[0] then
      stream[s].read[1] := stream[s].read[0];
    else
      undefine stream[s].read[1];
    end;
    stream[s].reading[0] := issue[s];
    undefine stream[s].read[0];

    if issue[s] then
      slot := stream[s].expected;
      stream[s].read[0] := stream[s].data[slot];
      if USE_END_BIT = 1 & stream[s].ends[slot] then
        stream[s].stopped := true;
      end;
      stream[s].valid[slot] := false;
      stream[s].ends[slot] := false;
      undefine stream[s].data[slot];
      stream[s].expected := (slot + 1) % RB_SLOTS;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "level-1 credits conserved"
  forall side: Side do
    node_credit[side] + queue_count[side] = QUEUE_DEPTH
  end;

invariant "absent streams hold nothing in the tree"
  forall s: Stream do
    enabled[s]
    | (stream[s].depth = 0 & !stream[s].reading[0] & !stream[s].reading[1])
  end;
