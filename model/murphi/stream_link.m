-- ============================================================================
-- stream_link.m  Stream link messages between one tile and its lane
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

-- The window is scaled from 128 slots and tags mod 2^16 to 4 slots and tags
-- mod 8. The sequence number is a checker field only and counts two tag
-- periods, so that a flit one tag period stale is told from the right one.
const
  SLOTS:  4;
  TAGS:   8;
  SEQS:   16;
  REACH:  TAGS - SLOTS;
  RESETS: 2;
  BAG:    12;

-- Specification behaviour is 1, 1, 1, 0. Each other setting has a recorded
-- counterexample.
const
  RESET_WAITS_FOR_LINK:    1;
  TILE_LEAVES_RESET_FIRST: 1;
  DELIVERY_BOUND:          1;
  DROP_RETURNS_CREDIT:     0;

type
  Seq:    0..SEQS-1;
  Tag:    0..TAGS-1;
  Slot:   0..SLOTS-1;
  Credit: 0..SLOTS;
  Count:  0..BAG;
  Back:   1..REACH;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- tile sender
  tile_reset:   boolean;
  tile_credits: Credit;
  tile_seq:     Seq;
  tile_sent:    0..REACH;

  -- network, live and from before the last core reset
  net_flits:         array [Seq] of Count;
  net_stale_flits:   Count;
  net_credits:       Count;
  net_stale_credits: Count;

  -- lane ingress, reorder buffer and reader
  lane_reset: boolean;
  slot_valid: array [Slot] of boolean;
  slot_seq:   array [Slot] of Seq;
  lane_seq:   Seq;
  lane_owed:  Count;

  resets_left: 0..RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function tag_of(s: Seq): Tag;
begin
  return s % TAGS;
end;

function offset(s: Seq): Tag;
begin
  return (tag_of(s) + TAGS - tag_of(lane_seq)) % TAGS;
end;

function live_flits(): Count;
var total: Count;
begin
  total := 0;
  for s: Seq do
    total := total + net_flits[s];
  end;
  return total;
end;

function buffered(): Credit;
var total: Credit;
begin
  total := 0;
  for i: Slot do
    if slot_valid[i] then
      total := total + 1;
    end;
  end;
  return total;
end;

function link_clear(): boolean;
begin
  return net_stale_flits = 0 & net_stale_credits = 0;
end;

-- A copy still in flight when the expected tag is 2^16 - 128 past its own
-- enters the window at the next read. The network must deliver it before
-- then, so here that read waits for the delivery.
function no_alias(): boolean;
begin
  if DELIVERY_BOUND = 0 then
    return true;
  end;
  for s: Seq do
    if net_flits[s] > 0 & offset(s) = SLOTS then
      return false;
    end;
  end;
  return true;
end;

procedure send(s: Seq);
begin
  assert net_flits[s] < BAG "network capacity";
  net_flits[s] := net_flits[s] + 1;
  tile_credits := tile_credits - 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- Power-on: both ends in reset and the link empty
startstate "power-on"
begin
  tile_reset := true;
  tile_credits := 0;
  undefine tile_seq;
  undefine tile_sent;

  for s: Seq do
    net_flits[s] := 0;
  end;
  net_stale_flits := 0;
  net_credits := 0;
  net_stale_credits := 0;

  lane_reset := true;
  for i: Slot do
    slot_valid[i] := false;
    undefine slot_seq[i];
  end;
  undefine lane_seq;
  lane_owed := 0;

  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Tile sender
-- ----------------------------------------------------------------------------

rule "tile sends"
  !tile_reset & tile_credits > 0
==>
begin
  send(tile_seq);
  tile_seq := (tile_seq + 1) % SEQS;
  if tile_sent < REACH then
    tile_sent := tile_sent + 1;
  end;
end;

-- Faulty sender: an exact copy of one of the last REACH flits, on a credit
ruleset back: Back do
  rule "tile repeats a flit"
    !tile_reset & tile_credits > 0 & tile_sent >= back
  ==>
  begin
    send((tile_seq + SEQS - back) % SEQS);
  end;
end;

rule "tile credit"
  net_credits > 0
==>
begin
  net_credits := net_credits - 1;
  if tile_reset then
    error "credit reached a tile in reset";
  end;
  if tile_credits = SLOTS then
    error "tile credit above the window";
  end;
  tile_credits := tile_credits + 1;
end;

rule "stale credit"
  net_stale_credits > 0
==>
begin
  net_stale_credits := net_stale_credits - 1;
  cover tile_reset "stale credit discarded";
  if !tile_reset then
    error "credit from before the core reset reached the tile";
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane ingress
-- ----------------------------------------------------------------------------

ruleset s: Seq do
  rule "ingress"
    net_flits[s] > 0
  ==>
  var slot: Slot;
  begin
    net_flits[s] := net_flits[s] - 1;
    if lane_reset then
      error "flit reached a lane in reset";
    end;

    slot := tag_of(s) % SLOTS;
    cover offset(s) >= SLOTS "window drop";
    cover offset(s) < SLOTS & slot_valid[slot] "full-slot drop";
    cover offset(s) < SLOTS & !slot_valid[slot] & net_flits[s] > 0
      "copy taken ahead of its original";
    if offset(s) < SLOTS & !slot_valid[slot] then
      slot_valid[slot] := true;
      slot_seq[slot] := s;
    else
      lane_owed := lane_owed + 1;
    end;
  end;
end;

rule "stale flit"
  net_stale_flits > 0
==>
begin
  net_stale_flits := net_stale_flits - 1;
  cover lane_reset "stale flit discarded";
  if !lane_reset then
    error "flit from before the core reset reached the lane";
  end;
end;

-- Initial and drop credits, one at a time
rule "lane credit"
  !lane_reset & lane_owed > 0
==>
begin
  lane_owed := lane_owed - 1;
  net_credits := net_credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Reader
-- ----------------------------------------------------------------------------

-- The index check after the read is free data, so both outcomes are taken.
ruleset ascends: boolean do
  rule "reader"
    !lane_reset & slot_valid[tag_of(lane_seq) % SLOTS] & no_alias()
  ==>
  var slot: Slot;
  begin
    slot := tag_of(lane_seq) % SLOTS;
    if slot_seq[slot] != lane_seq then
      error "delivered flit is not the next in tag order";
    end;
    cover buffered() = SLOTS "read from a full window";
    cover lane_seq = SEQS - 1 "tag wrap";
    slot_valid[slot] := false;
    undefine slot_seq[slot];
    lane_seq := (lane_seq + 1) % SEQS;
    net_credits := net_credits + 1;

    if !ascends & DROP_RETURNS_CREDIT = 1 then
      lane_owed := lane_owed + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

rule "core reset"
  resets_left > 0 & !(tile_reset & lane_reset)
==>
begin
  resets_left := resets_left - 1;

  tile_reset := true;
  tile_credits := 0;
  undefine tile_seq;
  undefine tile_sent;

  lane_reset := true;
  for i: Slot do
    slot_valid[i] := false;
    undefine slot_seq[i];
  end;
  undefine lane_seq;
  lane_owed := 0;

  -- whatever is in flight is now stale
  assert net_stale_flits + live_flits() <= BAG "network capacity";
  net_stale_flits := net_stale_flits + live_flits();
  for s: Seq do
    net_flits[s] := 0;
  end;
  assert net_stale_credits + net_credits <= BAG "network capacity";
  net_stale_credits := net_stale_credits + net_credits;
  net_credits := 0;
end;

-- The core reset is held until the link is clear. Its release reaches the
-- tile first and the lane ingress a few cycles later.
rule "tile leaves reset"
  tile_reset & (RESET_WAITS_FOR_LINK = 0 | link_clear())
==>
begin
  tile_reset := false;
  tile_seq := 0;
  tile_sent := 0;
end;

rule "lane leaves reset"
  lane_reset
  & (TILE_LEAVES_RESET_FIRST = 0 | !tile_reset)
  & (RESET_WAITS_FOR_LINK = 0 | link_clear())
==>
begin
  lane_reset := false;
  lane_seq := 0;
  lane_owed := SLOTS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved"
  tile_credits + live_flits() + buffered() + lane_owed + net_credits
    = (lane_reset ? 0 : SLOTS);

liveness "reader progresses"
  !lane_reset & slot_valid[tag_of(lane_seq) % SLOTS];
