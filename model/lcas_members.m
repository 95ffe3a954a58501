-- ----------------------------------------------------------------------------
-- lcas_members.m : LCAS source and sink messages for one group
-- ----------------------------------------------------------------------------

-- The model runs one multiframe per loop: the source sends one control packet
-- per member, the link delivers, corrupts or loses each packet, the return
-- path carries MST and RS-Ack back at any time, and the sink crosses the
-- boundary when every packet of the multiframe has been settled.
--
-- Left out: member failure and DNU (the change pipeline model covers LOM),
-- FIXED, differential delay (the read position is taken to cross a boundary
-- only after every packet of the multiframe has been decoded, which the
-- change pipeline model checks), more than one group, GID, CRC arithmetic,
-- MFI numbers (one boundary per loop stands for MFI1 = 7 to 8), a source that
-- is more than one multiframe ahead of the sink's read, timeouts at the
-- source, and the MST of a payload member that fails (the source never sets
-- DNU here).

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  MEMBERS        : 3;
  NOSQ           : 3;      -- sequence number of a member outside the group
  ADDS           : 1;
  REMOVES        : 2;
  LOSSES         : 1;
  BAD_PACKETS    : 1;

  -- RS-Ack toggles when the applied X, ranks or sequence numbers of the
  -- members sending NORM or EOS differ from those of the last toggle, and
  -- only at a boundary after a multiframe in which every member had a good
  -- packet. Set false to check the rule that toggles on every change of X
  -- or ranks.
  CLEAN_ACK      : true;

  -- The source starts a remove only while no RS-Ack is outstanding. Set
  -- false to let a remove follow a change whose RS-Ack has not arrived.
  SERIAL_CHANGES : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  member_t : 0..MEMBERS-1;
  slot_t   : 0..MEMBERS-1;
  owner_t  : 0..MEMBERS;   -- MEMBERS: no single owner
  rank_t   : 0..MEMBERS;   -- MEMBERS: carries no payload
  sq_t     : 0..NOSQ;
  ctrl_t   : enum { IDLE, ADD, NORM, EOS };

  word_t : record
    ctrl : ctrl_t;
    sq   : sq_t;
  end;

  group_t  : array [member_t] of word_t;
  ranks_t  : array [member_t] of rank_t;
  numbers_t: array [member_t] of sq_t;

  packet_t : record
    full : boolean;
    word : word_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- source
  source      : group_t;
  adds_left   : 0..ADDS;
  removes_left: 0..REMOVES;
  await_ack   : boolean;
  ack_ref     : boolean;
  sent        : boolean;

  -- joining member held out for delay at the sink
  held        : array [member_t] of boolean;

  -- link
  link        : array [member_t] of packet_t;
  losses_left : 0..LOSSES;
  bad_left    : 0..BAD_PACKETS;
  missed      : boolean;
  all_good    : boolean;
  skipped     : array [member_t] of boolean;

  -- sink
  decoded     : group_t;
  crc_good    : array [member_t] of boolean;
  applied     : group_t;
  acked       : group_t;
  rs_ack      : boolean;

  -- return path as seen by the source
  seen_mst    : array [slot_t] of boolean;
  seen_owner  : array [slot_t] of owner_t;
  seen_ack    : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function payload(w : word_t) : boolean;
begin
  return w.ctrl = NORM | w.ctrl = EOS;
end;

-- rank by sequence number, ties by member number
function ranks(g : group_t) : ranks_t;
var r : ranks_t;
var n : rank_t;
begin
  for m : member_t do
    if payload(g[m]) then
      n := 0;
      for k : member_t do
        if payload(g[k]) & (g[k].sq < g[m].sq | (g[k].sq = g[m].sq & k < m)) then
          n := n + 1;
        end;
      end;
      r[m] := n;
    else
      r[m] := MEMBERS;
    end;
  end;
  return r;
end;

function count(g : group_t) : rank_t;
var n : rank_t;
begin
  n := 0;
  for m : member_t do
    if payload(g[m]) then n := n + 1; end;
  end;
  return n;
end;

-- sequence numbers of the members sending NORM or EOS, NOSQ for the others
function numbers(g : group_t) : numbers_t;
var n : numbers_t;
begin
  for m : member_t do
    if payload(g[m]) then n[m] := g[m].sq; else n[m] := NOSQ; end;
  end;
  return n;
end;

-- payload sequence numbers are exactly 0..X-1
function consistent(g : group_t) : boolean;
var seen : boolean;
begin
  for s : slot_t do
    if s < count(g) then
      seen := false;
      for m : member_t do
        if payload(g[m]) & g[m].sq = s then
          if seen then return false; end;
          seen := true;
        end;
      end;
      if !seen then return false; end;
    end;
  end;
  for m : member_t do
    if payload(g[m]) & g[m].sq >= count(g) then return false; end;
  end;
  return true;
end;

function claims(s : slot_t) : 0..MEMBERS;
var n : 0..MEMBERS;
begin
  n := 0;
  for m : member_t do
    if decoded[m].sq = s then n := n + 1; end;
  end;
  return n;
end;

function mst_ok(s : slot_t) : boolean;
begin
  for m : member_t do
    if decoded[m].sq = s & crc_good[m] & !held[m] then return true; end;
  end;
  return false;
end;

function mst_owner(s : slot_t) : owner_t;
begin
  if claims(s) != 1 then return MEMBERS; end;
  for m : member_t do
    if decoded[m].sq = s then return m; end;
  end;
  return MEMBERS;
end;

-- messages a decoded member state accepts
function expected(old : word_t; new : word_t) : boolean;
begin
  switch old.ctrl
  case IDLE:
    return (new.ctrl = IDLE & new.sq = NOSQ) | (new.ctrl = ADD & new.sq < NOSQ);
  case ADD:
    return (new.ctrl = IDLE & new.sq = NOSQ) | (new.ctrl != IDLE & new.sq <= old.sq & new.sq + 1 >= old.sq);
  else
    return (new.ctrl = IDLE & new.sq = NOSQ)
         | (payload(new) & new.sq <= old.sq & new.sq + 1 >= old.sq);
  end;
end;

-- after a missed packet the sink also accepts a two-step change
function accepted(m : member_t; new : word_t) : boolean;
var mid : word_t;
begin
  if expected(decoded[m], new) then return true; end;
  if skipped[m] then
    for c : ctrl_t do
      for s : sq_t do
        mid.ctrl := c;
        mid.sq := s;
        if expected(decoded[m], mid) & expected(mid, new) then return true; end;
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset hold : boolean do
startstate "two members carry payload, one is idle"
begin
  source[0].ctrl := NORM; source[0].sq := 0;
  source[1].ctrl := EOS;  source[1].sq := 1;
  source[2].ctrl := IDLE; source[2].sq := NOSQ;
  adds_left := ADDS;
  removes_left := REMOVES;
  await_ack := false;
  undefine ack_ref;
  sent := false;

  for m : member_t do
    held[m] := false;
    skipped[m] := false;
    link[m].full := false;
    undefine link[m].word;
  end;
  held[2] := hold;
  losses_left := LOSSES;
  bad_left := BAD_PACKETS;
  missed := false;
  all_good := true;

  decoded := source;
  applied := source;
  acked := source;
  for m : member_t do crc_good[m] := true; end;
  rs_ack := false;

  for s : slot_t do
    seen_mst[s] := mst_ok(s);
    seen_owner[s] := mst_owner(s);
  end;
  seen_ack := false;
end;
end;

-- ============================================================================
-- Source: one control packet per member and multiframe
-- ============================================================================

ruleset add : 0..MEMBERS; remove : 0..MEMBERS do
rule "source sends a multiframe"
  !sent
  & (add = MEMBERS | (adds_left > 0 & source[add].ctrl = IDLE))
  & (remove = MEMBERS | (removes_left > 0 & payload(source[remove])
                         & !(SERIAL_CHANGES & await_ack)))
==>
var changed : boolean;
var old_sq  : sq_t;
var was_eos : boolean;
var top     : sq_t;
var n       : sq_t;
begin
  changed := false;

  -- added member goes to EOS on MST OK
  if !await_ack then
    for m : member_t do
      if source[m].ctrl = ADD & seen_mst[source[m].sq] then
        assert seen_owner[source[m].sq] = m "MST of another member taken as OK";
        assert !held[m] "member held out for delay joins the payload";
        for k : member_t do
          if source[k].ctrl = EOS then source[k].ctrl := NORM; end;
        end;
        source[m].ctrl := EOS;
        changed := true;
      end;
    end;
  end;

  -- remove renumbers every later member, ADD included
  if remove != MEMBERS then
    old_sq := source[remove].sq;
    was_eos := source[remove].ctrl = EOS;
    source[remove].ctrl := IDLE;
    source[remove].sq := NOSQ;
    for k : member_t do
      if source[k].ctrl != IDLE & source[k].sq > old_sq then
        source[k].sq := source[k].sq - 1;
      end;
    end;
    if was_eos & count(source) > 0 then
      top := 0;
      for k : member_t do
        if payload(source[k]) & source[k].sq >= top then top := source[k].sq; end;
      end;
      for k : member_t do
        if payload(source[k]) & source[k].sq = top then source[k].ctrl := EOS; end;
      end;
    end;
    removes_left := removes_left - 1;
    changed := true;
  end;

  -- add takes the next sequence number
  if add != MEMBERS then
    n := 0;
    for k : member_t do
      if source[k].ctrl != IDLE then n := n + 1; end;
    end;
    source[add].ctrl := ADD;
    source[add].sq := n;
    adds_left := adds_left - 1;
  end;

  if changed then
    await_ack := true;
    ack_ref := seen_ack;
  end;

  for m : member_t do
    link[m].full := true;
    link[m].word := source[m];
  end;
  sent := true;
end;
end;

-- ============================================================================
-- Link
-- ============================================================================

ruleset m : member_t do

rule "good packet"
  link[m].full
==>
begin
  assert accepted(m, link[m].word) "unexpected control packet";
  decoded[m] := link[m].word;
  skipped[m] := false;
  crc_good[m] := true;
  link[m].full := false;
  undefine link[m].word;
end;

rule "packet with bad CRC"
  link[m].full & bad_left > 0
==>
begin
  if link[m].word != decoded[m] then
    missed := true;
    skipped[m] := true;
  end;
  crc_good[m] := false;
  all_good := false;
  bad_left := bad_left - 1;
  link[m].full := false;
  undefine link[m].word;
end;

rule "packet lost"
  link[m].full & losses_left > 0
==>
begin
  if link[m].word != decoded[m] then
    missed := true;
    skipped[m] := true;
  end;
  losses_left := losses_left - 1;
  all_good := false;
  link[m].full := false;
  undefine link[m].word;
end;

end;

-- ============================================================================
-- Return path
-- ============================================================================

rule "MST and RS-Ack reach the source"
  exists s : slot_t do seen_mst[s] != mst_ok(s) | seen_owner[s] != mst_owner(s) end
  | seen_ack != rs_ack
==>
begin
  for s : slot_t do
    seen_mst[s] := mst_ok(s);
    seen_owner[s] := mst_owner(s);
  end;
  seen_ack := rs_ack;

  -- RS-Ack
  if await_ack & seen_ack != ack_ref then
    assert ranks(applied) = ranks(source) & numbers(applied) = numbers(source)
      "RS-Ack before the change was applied";
    await_ack := false;
    undefine ack_ref;
  end;
end;

-- ============================================================================
-- Sink: boundary after the last packet of the multiframe
-- ============================================================================

-- RS-Ack holds for a multiframe and the return path carries every value
rule "read crosses the multiframe boundary"
  sent & forall m : member_t do !link[m].full end & seen_ack = rs_ack
==>
var before : ranks_t;
begin
  before := ranks(applied);
  applied := decoded;

  if !missed then
    assert ranks(applied) = ranks(source) "sink and source disagree on X or ranks";
    assert consistent(applied) "sequence number used by two payload members";
  end;
  for m : member_t do
    assert !(held[m] & payload(applied[m])) "held member carries payload";
  end;

  if CLEAN_ACK then
    if all_good & (ranks(applied) != ranks(acked) | numbers(applied) != numbers(acked)) then
      rs_ack := !rs_ack;
      acked := applied;
    end;
  elsif ranks(applied) != before then
    rs_ack := !rs_ack;
  end;

  missed := false;
  all_good := true;
  sent := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "source payload numbered 0..X-1"
  consistent(source);

invariant "added member numbered after the payload"
  forall m : member_t do
    source[m].ctrl = ADD -> source[m].sq = count(source)
  end;

liveness "every change completes"
  !await_ack & forall m : member_t do source[m].ctrl = ADD -> held[m] end;
