-- ============================================================================
-- elm_messages.m : update, grant and drain message model
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLICES     : 2;
  LANES      : 1;
  KEYS       : 1;
  IDS        : 3;
  CREDITS    : 2;
  COUNTERS   : CREDITS + 1;
  GENS       : COUNTERS;
  LIMIT      : 1;
  FLIGHT     : 1;
  TRANSPORT  : 2;
  COUNT_TOP  : LIMIT - 1 + FLIGHT + TRANSPORT;
  OUTSTANDING : 2;
  RECGENS    : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  SliceId   : 0 .. SLICES - 1;
  LaneId    : scalarset (LANES);
  KeyId     : 0 .. KEYS - 1;
  UpdateId  : scalarset (IDS);
  Gen       : 0 .. GENS - 1;
  CounterId : 0 .. COUNTERS - 1;
  Count     : 0 .. COUNT_TOP;
  Ahead     : 0 .. OUTSTANDING - 1;
  RecGen    : 0 .. RECGENS - 1;
  Credit    : 0 .. CREDITS;
  Depth     : 0 .. CREDITS;

  UpdateOp  : enum { ADD, RELEASE };
  Status    : enum { DONE, NOT_FOUND, OVERLAP, FULL };
  ItemKind  : enum { RESULT, MARKER };
  Engine    : enum { IDLE, STALL, STALL_SEEN };
  Fault     : enum { NONE, NOT_LIVE, OVER, ZERO };

  Update : record
    op    : UpdateOp;
    id    : UpdateId;
    slice : SliceId;
    key   : KeyId;
  end;

  Lookup : record
    lane     : LaneId;
    slice    : SliceId;
    ahead    : Ahead;
    must_hit : boolean;
  end;

  Item : record
    kind   : ItemKind;
    slice  : SliceId;
    lane   : LaneId;
    ahead  : Ahead;
    grant  : boolean;
    key    : KeyId;
    recgen : RecGen;
    id     : UpdateId;
  end;

  Tree : record
    present : array [KeyId] of boolean;
    recgen  : array [KeyId] of RecGen;
    used    : 0 .. 1;
    addseq  : RecGen;
  end;

  Answer : record
    valid  : boolean;
    id     : UpdateId;
    status : Status;
    recgen : RecGen;
  end;

  DrainEntry : record
    id  : UpdateId;
    gen : Gen;
  end;

  Ticket : record
    pending : boolean;
    op      : UpdateOp;
    slice   : SliceId;
    key     : KeyId;
    status  : Status;
    recgen  : RecGen;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- update port and dispatch
  holding       : record valid : boolean; update : Update; end;
  engine        : array [SliceId] of Engine;
  engine_update : array [SliceId] of Update;
  tree          : array [SliceId] of Tree;
  result_reg    : array [SliceId] of Answer;
  credits       : Credit;
  upd_rsp       : Answer;

  -- lanes and lookup path
  lane_buffer   : array [LaneId] of record valid : boolean; lookup : Lookup; end;
  lane_count    : array [LaneId] of 0 .. OUTSTANDING;
  flight        : array [0 .. FLIGHT - 1] of Lookup;
  flight_count  : 0 .. FLIGHT;
  transport     : array [0 .. TRANSPORT - 1] of Item;
  transport_count : 0 .. TRANSPORT;

  -- generation and drain
  generation    : Gen;
  counter       : array [CounterId] of Count;
  drain         : array [0 .. CREDITS - 1] of DrainEntry;
  drain_count   : Depth;

  -- memory controller
  mc_held       : array [Gen] of Count;
  cpl_transit   : record valid : boolean; gen : Gen; count : Count; end;

  -- reference state
  ticket        : array [UpdateId] of Ticket;
  shadow        : array [SliceId] of Tree;
  visible       : array [SliceId] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function counter_of (g : Gen) : CounterId;
begin
  return g % COUNTERS;
end;

-- distance from an older generation to a newer one
function age (older : Gen; newer : Gen) : Gen;
begin
  return (newer + GENS - older) % GENS;
end;

-- a lane response moves every later request of its lane one place up
procedure lane_answered (l : LaneId);
begin
  lane_count[l] := lane_count[l] - 1;
  if lane_buffer[l].valid then
    lane_buffer[l].lookup.ahead := lane_buffer[l].lookup.ahead - 1;
  end;
  for i : 0 .. FLIGHT - 1 do
    if i < flight_count then
      if flight[i].lane = l then
        flight[i].ahead := flight[i].ahead - 1;
      end;
    end;
  end;
  for i : 0 .. TRANSPORT - 1 do
    if i < transport_count then
      if transport[i].kind = RESULT then
        if transport[i].lane = l then
          transport[i].ahead := transport[i].ahead - 1;
        end;
      end;
    end;
  end;
end;

function oldest_live () : Gen;
begin
  if drain_count > 0 then
    return drain[0].gen;
  end;
  return generation;
end;

function is_live (g : Gen) : boolean;
begin
  return age(oldest_live(), g) <= age(oldest_live(), generation);
end;

function slice_in_flight (s : SliceId) : boolean;
begin
  return exists i : 0 .. FLIGHT - 1 do
    i < flight_count & flight[i].slice = s
  end;
end;

function releases_in_flight () : 0 .. SLICES + TRANSPORT;
var
  n : 0 .. SLICES + TRANSPORT;
begin
  n := 0;
  for s : SliceId do
    if engine[s] != IDLE then
      if engine_update[s].op = RELEASE then
        n := n + 1;
      end;
    end;
  end;
  for i : 0 .. TRANSPORT - 1 do
    if i < transport_count then
      if transport[i].kind = MARKER then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function release_pending (s : SliceId) : boolean;
begin
  return exists id : UpdateId do
    ticket[id].pending & ticket[id].op = RELEASE & ticket[id].slice = s & ticket[id].key = 0
  end;
end;

function ticket_free (id : UpdateId) : boolean;
begin
  return !ticket[id].pending;
end;

procedure clear_answer (var a : Answer);
begin
  a.valid := false;
  undefine a.id;
  undefine a.status;
  undefine a.recgen;
end;

procedure return_credit ();
begin
  assert credits < CREDITS "credit returned twice";
  credits := credits + 1;
end;

procedure pop_flight ();
begin
  for i : 0 .. FLIGHT - 1 do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    end;
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;

procedure pop_transport ();
begin
  for i : 0 .. TRANSPORT - 2 do
    if i + 1 < transport_count then
      transport[i] := transport[i + 1];
    end;
  end;
  transport_count := transport_count - 1;
  undefine transport[transport_count];
end;

-- the top's completion check, a dropped completion only sets its error bit
function completion_fault (g : Gen; c : 0 .. COUNT_TOP + 1) : Fault;
begin
  if !is_live(g) then
    return NOT_LIVE;
  elsif c > counter[counter_of(g)] then
    return OVER;
  elsif c = 0 then
    return ZERO;
  end;
  return NONE;
end;

procedure push_drain (id : UpdateId; g : Gen);
begin
  assert drain_count < CREDITS "marker finds the drain table full";
  drain[drain_count].id := id;
  drain[drain_count].gen := g;
  drain_count := drain_count + 1;
end;

-- marker arrives at the merge stage
procedure accept_marker (m : Item);
begin
  assert m.kind = MARKER;
  assert ticket[m.id].pending & ticket[m.id].op = RELEASE & ticket[m.id].status = DONE
    "marker for an update that expects none";
  assert ticket[m.id].recgen = m.recgen "marker carries the wrong record generation";

  -- results behind the marker were looked up on the new tree
  for i : 0 .. TRANSPORT - 1 do
    if i < transport_count then
      if transport[i].kind = RESULT & transport[i].slice = m.slice then
        assert !(transport[i].grant & m.key = 0 & transport[i].recgen = m.recgen)
          "grant of a released extent after its generation was drained";
      end;
    end;
  end;
end;

-- ============================================================================
-- Firmware and update port
-- ============================================================================

ruleset id : UpdateId; s : SliceId; k : KeyId; op : UpdateOp do
  rule "firmware sends update"
    !holding.valid & ticket_free(id)
  ==>
  var
    t : Tree;
  begin
    holding.valid := true;
    holding.update.op := op;
    holding.update.id := id;
    holding.update.slice := s;
    holding.update.key := k;

    -- expected answer, from the slices in accept order
    t := shadow[s];
    ticket[id].pending := true;
    ticket[id].op := op;
    ticket[id].slice := s;
    ticket[id].key := k;
    ticket[id].recgen := 0;
    switch op
    case ADD:
      -- an add that both overlaps and finds the slice full reports the overlap
      if t.present[k] then
        ticket[id].status := OVERLAP;
      elsif t.used = 1 then
        ticket[id].status := FULL;
      else
        ticket[id].status := DONE;
        ticket[id].recgen := t.addseq;
        t.present[k] := true;
        t.recgen[k] := t.addseq;
        t.used := 1;
        t.addseq := (t.addseq + 1) % RECGENS;
      end;
    case RELEASE:
      if k = 0 then
        visible[s] := false;
        for l : LaneId do
          if lane_buffer[l].valid & lane_buffer[l].lookup.slice = s then
            lane_buffer[l].lookup.must_hit := false;
          end;
        end;
        for i : 0 .. FLIGHT - 1 do
          if i < flight_count & flight[i].slice = s then
            flight[i].must_hit := false;
          end;
        end;
      end;
      if t.present[k] then
        ticket[id].status := DONE;
        ticket[id].recgen := t.recgen[k];
        t.present[k] := false;
        undefine t.recgen[k];
        t.used := 0;
      else
        ticket[id].status := NOT_FOUND;
      end;
    end;
    shadow[s] := t;
  end;
end;

rule "update leaves the holding register"
  holding.valid
  & engine[holding.update.slice] = IDLE
  & !result_reg[holding.update.slice].valid
  & (holding.update.op = ADD | credits > 0)
==>
var
  s : SliceId;
begin
  s := holding.update.slice;
  assert engine[s] = IDLE "update sent to a busy engine";
  if holding.update.op = RELEASE then
    credits := credits - 1;
  end;
  engine[s] := STALL;
  engine_update[s] := holding.update;
  holding.valid := false;
  undefine holding.update;
end;

ruleset s : SliceId do
  rule "allocator sees stall"
    engine[s] = STALL
  ==>
  begin
    engine[s] := STALL_SEEN;
  end;

  -- the engine works on a quiet tree and lowers stall when done
  rule "update engine performs update"
    engine[s] = STALL_SEEN & !slice_in_flight(s)
    & (engine_update[s].op = ADD | transport_count < TRANSPORT)
  ==>
  var
    u : Update;
    t : Tree;
    k : KeyId;
  begin
    u := engine_update[s];
    t := tree[s];
    k := u.key;
    if u.op = ADD then
      assert !result_reg[s].valid "add result finds its register full";
      result_reg[s].valid := true;
      result_reg[s].id := u.id;
      result_reg[s].recgen := 0;
      if t.present[k] then
        result_reg[s].status := OVERLAP;
      elsif t.used = 1 then
        result_reg[s].status := FULL;
      else
        result_reg[s].status := DONE;
        result_reg[s].recgen := t.addseq;
        t.present[k] := true;
        t.recgen[k] := t.addseq;
        t.used := 1;
        t.addseq := (t.addseq + 1) % RECGENS;
      end;
    elsif t.present[k] then
      transport[transport_count].kind := MARKER;
      transport[transport_count].slice := s;
      transport[transport_count].key := k;
      transport[transport_count].recgen := t.recgen[k];
      transport[transport_count].id := u.id;
      transport_count := transport_count + 1;
      t.present[k] := false;
      undefine t.recgen[k];
      t.used := 0;
    else
      assert !result_reg[s].valid "release result finds its register full";
      result_reg[s].valid := true;
      result_reg[s].id := u.id;
      result_reg[s].status := NOT_FOUND;
      result_reg[s].recgen := 0;
      return_credit();
    end;
    tree[s] := t;
    engine[s] := IDLE;
    undefine engine_update[s];
  end;

  rule "slice result to update response"
    result_reg[s].valid & !upd_rsp.valid
  ==>
  begin
    upd_rsp := result_reg[s];
    clear_answer(result_reg[s]);
  end;
end;

rule "firmware takes update response"
  upd_rsp.valid
==>
var
  id : UpdateId;
begin
  id := upd_rsp.id;
  assert ticket[id].pending "response for an update not in flight";
  assert ticket[id].status = upd_rsp.status "wrong update status";
  assert ticket[id].recgen = upd_rsp.recgen "wrong record generation";

  -- lookups sampled from now on see the add, unless a release of it is already accepted
  if upd_rsp.status = DONE & ticket[id].op = ADD & ticket[id].key = 0 then
    visible[ticket[id].slice] := !release_pending(ticket[id].slice);
  end;

  ticket[id].pending := false;
  undefine ticket[id].op;
  undefine ticket[id].slice;
  undefine ticket[id].key;
  undefine ticket[id].status;
  undefine ticket[id].recgen;
  clear_answer(upd_rsp);
end;

-- ============================================================================
-- Lanes and lookups
-- ============================================================================

-- lookups all go to key 0 of slice 0, the other slice and key only take updates
ruleset l : LaneId; s : 0 .. 0 do
  rule "lane samples request"
    !lane_buffer[l].valid & lane_count[l] < OUTSTANDING
  ==>
  begin
    lane_buffer[l].valid := true;
    lane_buffer[l].lookup.lane := l;
    lane_buffer[l].lookup.slice := s;
    lane_buffer[l].lookup.ahead := lane_count[l];
    lane_buffer[l].lookup.must_hit := visible[s];
    lane_count[l] := lane_count[l] + 1;
  end;
end;

ruleset l : LaneId do
  rule "allocator sends lookup"
    lane_buffer[l].valid & flight_count < FLIGHT
    & engine[lane_buffer[l].lookup.slice] != STALL_SEEN
    & counter[counter_of(generation)] < LIMIT
  ==>
  begin
    flight[flight_count] := lane_buffer[l].lookup;
    flight_count := flight_count + 1;
    lane_buffer[l].valid := false;
    undefine lane_buffer[l].lookup;
  end;
end;

rule "slice looks up"
  flight_count > 0 & transport_count < TRANSPORT
==>
var
  f : Lookup;
  t : Tree;
begin
  f := flight[0];
  t := tree[f.slice];
  pop_flight();
  assert !f.must_hit | t.present[0] "lookup sampled after add response is denied";
  transport[transport_count].kind := RESULT;
  transport[transport_count].slice := f.slice;
  transport[transport_count].lane := f.lane;
  transport[transport_count].ahead := f.ahead;
  transport[transport_count].grant := t.present[0];
  if t.present[0] then
    transport[transport_count].recgen := t.recgen[0];
  end;
  transport_count := transport_count + 1;
end;

-- ============================================================================
-- Merge stage and drain table
-- ============================================================================

rule "merge result"
  transport_count > 0 & transport[0].kind = RESULT
==>
var
  r : Item;
begin
  r := transport[0];
  pop_transport();
  assert lane_count[r.lane] > 0 "response without a request";
  assert r.ahead = 0 "lane response out of request order";
  lane_answered(r.lane);
  if r.grant then
    assert counter[counter_of(generation)] < COUNT_TOP "outstanding counter wraps";
    counter[counter_of(generation)] := counter[counter_of(generation)] + 1;
    mc_held[generation] := mc_held[generation] + 1;
  end;
end;

rule "merge one marker"
  transport_count > 0 & transport[0].kind = MARKER
==>
var
  m : Item;
begin
  m := transport[0];
  pop_transport();
  accept_marker(m);
  push_drain(m.id, generation);
  generation := (generation + 1) % GENS;
  assert counter[counter_of(generation)] = 0 "new generation finds its counter in use";
end;

-- markers of two slices in one cycle share one increment, in slice order
rule "merge two markers in one cycle"
  transport_count = 2 & transport[0].kind = MARKER & transport[1].kind = MARKER
  & transport[0].slice != transport[1].slice
==>
var
  first  : Item;
  second : Item;
begin
  if transport[0].slice < transport[1].slice then
    first := transport[0];
    second := transport[1];
  else
    first := transport[1];
    second := transport[0];
  end;
  pop_transport();
  pop_transport();
  accept_marker(first);
  accept_marker(second);
  push_drain(first.id, generation);
  push_drain(second.id, generation);
  generation := (generation + 1) % GENS;
  assert counter[counter_of(generation)] = 0 "new generation finds its counter in use";
end;

rule "drain head completes"
  drain_count > 0 & counter[counter_of(drain[0].gen)] = 0 & !upd_rsp.valid
==>
var
  head : DrainEntry;
begin
  head := drain[0];

  -- no grant of this or an older generation may still be held
  for g : Gen do
    assert mc_held[g] = 0 | (age(head.gen, g) > 0 & age(head.gen, g) <= age(head.gen, generation))
      "drain entry completes with an older grant outstanding";
  end;
  assert !cpl_transit.valid | (age(head.gen, cpl_transit.gen) > 0)
    "drain entry completes with its completion still in transit";

  upd_rsp.valid := true;
  upd_rsp.id := head.id;
  upd_rsp.status := DONE;
  upd_rsp.recgen := ticket[head.id].recgen;

  for i : 0 .. CREDITS - 2 do
    if i + 1 < drain_count then
      drain[i] := drain[i + 1];
    end;
  end;
  drain_count := drain_count - 1;
  undefine drain[drain_count];
  return_credit();
end;

-- ============================================================================
-- Memory controller
-- ============================================================================

ruleset g : Gen; c : 1 .. COUNT_TOP do
  rule "memory controller sends completion"
    mc_held[g] >= c & !cpl_transit.valid
  ==>
  begin
    mc_held[g] := mc_held[g] - c;
    cpl_transit.valid := true;
    cpl_transit.gen := g;
    cpl_transit.count := c;
  end;
end;

-- a completion is applied some cycles after it is sampled
rule "completion applied"
  cpl_transit.valid
==>
begin
  assert completion_fault(cpl_transit.gen, cpl_transit.count) = NONE "legal completion dropped";
  counter[counter_of(cpl_transit.gen)] := counter[counter_of(cpl_transit.gen)] - cpl_transit.count;
  cpl_transit.valid := false;
  undefine cpl_transit.gen;
  undefine cpl_transit.count;
end;

-- faulty completions are applied in the cycle they are sampled
ruleset g : Gen; fault : Fault do
  rule "memory controller sends faulty completion"
    fault != NONE & (fault = NOT_LIVE ? !is_live(g) : is_live(g))
  ==>
  var
    c : 0 .. COUNT_TOP + 1;
  begin
    switch fault
    case NOT_LIVE:
      c := 1;
    case OVER:
      c := counter[counter_of(g)] + 1;
    else
      c := 0;
    end;
    assert completion_fault(g, c) = fault "faulty completion applied or flagged wrongly";
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  holding.valid := false;
  undefine holding.update;
  for s : SliceId do
    engine[s] := IDLE;
    undefine engine_update[s];
    for k : KeyId do
      tree[s].present[k] := false;
      undefine tree[s].recgen[k];
    end;
    visible[s] := false;
    tree[s].used := 0;
    tree[s].addseq := 0;
    clear_answer(result_reg[s]);
  end;
  shadow := tree;
  credits := CREDITS;
  clear_answer(upd_rsp);

  for l : LaneId do
    lane_buffer[l].valid := false;
    undefine lane_buffer[l].lookup;
    lane_count[l] := 0;
  end;
  undefine flight;
  flight_count := 0;
  undefine transport;
  transport_count := 0;

  generation := 0;
  for i : CounterId do
    counter[i] := 0;
  end;
  undefine drain;
  drain_count := 0;

  for g : Gen do
    mc_held[g] := 0;
  end;
  cpl_transit.valid := false;
  undefine cpl_transit.gen;
  undefine cpl_transit.count;

  for id : UpdateId do
    ticket[id].pending := false;
    undefine ticket[id].op;
    undefine ticket[id].slice;
    undefine ticket[id].key;
    undefine ticket[id].status;
    undefine ticket[id].recgen;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits match the releases in flight"
  credits + drain_count + releases_in_flight() = CREDITS;

invariant "drain table in generation order"
  forall i : 0 .. CREDITS - 2 do
    i + 1 >= drain_count | age(drain[i].gen, drain[i + 1].gen) <= age(drain[i].gen, generation)
  end;

invariant "counters match grants held"
  forall g : Gen do
    !is_live(g) | counter[counter_of(g)] = mc_held[g]
      + (cpl_transit.valid & cpl_transit.gen = g ? cpl_transit.count : 0)
  end;

liveness "quiescence is always reachable"
  !holding.valid & !upd_rsp.valid & drain_count = 0 & flight_count = 0 & transport_count = 0
  & !cpl_transit.valid & credits = CREDITS
  & (forall s : SliceId do engine[s] = IDLE & !result_reg[s].valid end)
  & (forall l : LaneId do !lane_buffer[l].valid & lane_count[l] = 0 end)
  & (forall id : UpdateId do !ticket[id].pending end)
  & (forall g : Gen do mc_held[g] = 0 end);
