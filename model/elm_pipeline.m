-- ============================================================================
-- elm_pipeline.m : slice pipeline, allocator and merge per cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- One more lookup is allocated in the cycle in which the first of the
-- IN_FLIGHT lookups behind the limit check is counted, hence LIMIT + IN_FLIGHT.
const
  LANES        : 2;
  CREDITS      : 2;
  GENS         : 4;
  VERSIONS     : 4;
  LIMIT        : 2;
  STALL_WINDOW : 3;
  IN_FLIGHT    : 8;
  COUNT_TOP    : LIMIT + IN_FLIGHT;

-- ============================================================================
-- Types
-- ============================================================================

type
  LaneId   : 0 .. LANES - 1;
  Gen      : 0 .. GENS - 1;
  Version  : 0 .. VERSIONS - 1;
  Count    : 0 .. COUNT_TOP;
  Credit   : 0 .. CREDITS;
  Wait     : 0 .. STALL_WINDOW;

  UpdateOp : enum { NO_UPDATE, ADD, RELEASE };
  Engine   : enum { IDLE, WAIT, SEARCH, WRITE_RECORD, WRITE_NODE, WRITE_FLOPS, FINISH };
  Part     : enum { ROOT, LEVEL2, NODE_RAM, RECORD_RAM };

  -- one lookup between the allocator and the slice result register
  Stage : record
    valid   : boolean;
    version : Version;
    mixed   : boolean;
    grant   : boolean;
    epoch   : boolean;
  end;

  -- slice result register and spine register behind it
  Result : record
    valid  : boolean;
    marker : boolean;
    grant  : boolean;
    epoch  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- top allocator
  lane_valid   : array [LaneId] of boolean;
  round_robin  : LaneId;
  stall_reg    : boolean;
  allocate     : Stage;
  spine_in     : Stage;

  -- slice lookup stages
  slice_in     : Stage;
  root         : Stage;
  level2       : Stage;
  leaf_parent  : Stage;
  result       : Result;

  -- update engine and tree
  stall        : boolean;
  engine       : Engine;
  engine_op    : UpdateOp;
  engine_wait  : Wait;
  found        : boolean;
  part_version : array [Part] of Version;
  present      : boolean;
  record_epoch : boolean;
  done_reg     : boolean;

  -- top merge and drain
  spine_out    : Result;
  generation   : Gen;
  counter      : Count;
  older_held   : array [Gen] of boolean;
  drain        : array [0 .. CREDITS - 1] of Gen;
  drain_count  : Credit;
  credits      : Credit;
  merged_epoch : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure empty_stage (var s : Stage);
begin
  s.valid := false;
  undefine s.version;
  undefine s.mixed;
  undefine s.grant;
  undefine s.epoch;
end;

procedure empty_result (var r : Result);
begin
  r.valid := false;
  undefine r.marker;
  undefine r.grant;
  undefine r.epoch;
end;

-- a stage read of one part of the tree
procedure read_part (var s : Stage; p : Part);
begin
  if s.valid then
    if s.version != part_version[p] then
      s.mixed := true;
    end;
  end;
end;

function slice_empty () : boolean;
begin
  return !slice_in.valid & !root.valid & !level2.valid & !leaf_parent.valid;
end;

function result_holds_lookup () : boolean;
begin
  if result.valid then
    return !result.marker;
  end;
  return false;
end;

function engine_accesses () : boolean;
begin
  return engine = SEARCH | engine = WRITE_RECORD | engine = WRITE_NODE | engine = WRITE_FLOPS;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Only the current generation's counter is exact. An older generation only
-- records whether grants are still held, and a completion may retire the last.
ruleset request0 : boolean; request1 : boolean; update : UpdateOp; completion : 0 .. GENS do
  rule "core clock edge"
    (update = NO_UPDATE | (engine = IDLE & !done_reg & (update = ADD | credits > 0)))
    & (completion = GENS
       | (completion = generation & counter > 0)
       | (completion != generation & older_held[completion]))
  ==>
  var
    request     : array [LaneId] of boolean;
    pick        : LaneId;
    picked      : boolean;
    allocate_ok : boolean;
    drain_done  : boolean;
    was_empty   : boolean;
    next        : Stage;
    new_version : Version;
  begin
    request[0] := request0;
    request[1] := request1;

    -- decisions on the state before the edge
    allocate_ok := !stall_reg & counter < LIMIT;
    picked := false;
    pick := round_robin;
    for i : 0 .. LANES - 1 do
      if !picked & lane_valid[(round_robin + i) % LANES] then
        picked := true;
        pick := (round_robin + i) % LANES;
      end;
    end;
    was_empty := slice_empty();
    drain_done := drain_count > 0;
    if drain_done then
      drain_done := !older_held[drain[0]];
    end;

    -- no engine access may share a cycle with a lookup
    if engine_accesses() then
      assert slice_empty() & !result_holds_lookup() "engine access overlaps a lookup in the slice";
      assert !allocate.valid & !spine_in.valid "lookup still on its way to a stalled slice";
    end;

    -- drain head
    if drain_done then
      for i : 0 .. CREDITS - 2 do
        if i + 1 < drain_count then
          drain[i] := drain[i + 1];
        end;
      end;
      drain_count := drain_count - 1;
      undefine drain[drain_count];
      assert credits < CREDITS "credit returned twice";
      credits := credits + 1;
    end;

    -- completion from the memory controller
    if completion = generation then
      counter := counter - 1;
    elsif completion != GENS then
      older_held[completion] := false;
    end;

    -- merge stage
    if spine_out.valid then
      if spine_out.marker then
        assert spine_out.epoch != merged_epoch "marker arrives twice";
        merged_epoch := spine_out.epoch;
        assert drain_count < CREDITS "marker finds the drain table full";
        drain[drain_count] := generation;
        drain_count := drain_count + 1;
        older_held[generation] := counter > 0;
        generation := (generation + 1) % GENS;
        assert !older_held[generation] "new generation finds its counter in use";
        counter := 0;
      else
        assert spine_out.epoch = merged_epoch "result on the wrong side of its release marker";
        if spine_out.grant then
          assert counter < COUNT_TOP "outstanding counter wraps";
          counter := counter + 1;
        end;
      end;
    end;

    -- result transport
    spine_out := result;

    -- record stage and release marker
    if leaf_parent.valid then
      next := leaf_parent;
      read_part(next, RECORD_RAM);
      assert !next.mixed "lookup sees a mixed tree";
      result.valid := true;
      result.marker := false;
      result.grant := present;
      result.epoch := record_epoch;
      assert !(engine = FINISH & engine_op = RELEASE & found) "marker collides with a result";
    elsif engine = FINISH & engine_op = RELEASE & found then
      result.valid := true;
      result.marker := true;
      result.epoch := record_epoch;
      undefine result.grant;
    else
      empty_result(result);
    end;

    -- lookup stages
    leaf_parent := level2;
    read_part(leaf_parent, NODE_RAM);
    level2 := root;
    read_part(level2, LEVEL2);
    root := slice_in;
    if root.valid then
      root.version := part_version[ROOT];
      root.mixed := false;
    end;
    slice_in := spine_in;
    spine_in := allocate;

    -- allocator
    if allocate_ok & picked then
      allocate.valid := true;
      undefine allocate.version;
      undefine allocate.mixed;
      undefine allocate.grant;
      undefine allocate.epoch;
      lane_valid[pick] := false;
      round_robin := (pick + 1) % LANES;
    else
      empty_stage(allocate);
    end;

    -- request lanes
    for l : LaneId do
      if request[l] & !lane_valid[l] & !(picked & allocate_ok & pick = l) then
        lane_valid[l] := true;
      end;
    end;

    -- update engine
    new_version := (part_version[RECORD_RAM] + 1) % VERSIONS;
    done_reg := false;
    stall_reg := stall;
    switch engine
    case IDLE:
      if update != NO_UPDATE then
        engine := WAIT;
        engine_op := update;
        engine_wait := 0;
          stall := true;
        if update = RELEASE then
          credits := credits - 1;
        end;
      else
        end;
    case WAIT:
      if engine_wait < STALL_WINDOW then
        engine_wait := engine_wait + 1;
      elsif was_empty then
        engine := SEARCH;
        undefine engine_wait;
      end;
    case SEARCH:
      found := present;
      if present = (engine_op = ADD) then
        engine := FINISH;
      else
        engine := WRITE_RECORD;
      end;
    case WRITE_RECORD:
      part_version[RECORD_RAM] := new_version;
      present := (engine_op = ADD);
      if engine_op = RELEASE then
        record_epoch := !record_epoch;
      end;
      engine := WRITE_NODE;
    case WRITE_NODE:
      part_version[NODE_RAM] := part_version[RECORD_RAM];
      engine := WRITE_FLOPS;
    case WRITE_FLOPS:
      part_version[LEVEL2] := part_version[RECORD_RAM];
      part_version[ROOT] := part_version[RECORD_RAM];
      engine := FINISH;
    case FINISH:
      stall := false;
      if !(engine_op = RELEASE & found) then
        done_reg := true;
        if engine_op = RELEASE then
          credits := credits + 1;
        end;
      end;
      engine := IDLE;
      undefine engine_op;
      undefine found;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for l : LaneId do
    lane_valid[l] := false;
  end;
  round_robin := 0;
  stall_reg := false;
  empty_stage(allocate);
  empty_stage(spine_in);
  empty_stage(slice_in);
  empty_stage(root);
  empty_stage(level2);
  empty_stage(leaf_parent);
  empty_result(result);

  stall := false;
  engine := IDLE;
  undefine engine_op;
  undefine engine_wait;
  undefine found;
  for p : Part do
    part_version[p] := 0;
  end;
  present := false;
  record_epoch := false;
  done_reg := false;

  empty_result(spine_out);
  generation := 0;
  counter := 0;
  for g : Gen do
    older_held[g] := false;
  end;
  undefine drain;
  drain_count := 0;
  credits := CREDITS;
  merged_epoch := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "tree parts agree while no update runs"
  engine = IDLE | engine = WAIT | engine = SEARCH
  -> forall p : Part do part_version[p] = part_version[RECORD_RAM] end;

invariant "slice closed while the engine works"
  engine = IDLE | stall;

invariant "credits match the releases in flight"
  credits + drain_count
  + ((engine != IDLE & engine_op = RELEASE) ? 1 : 0)
  + ((result.valid & result.marker) ? 1 : 0)
  + ((spine_out.valid & spine_out.marker) ? 1 : 0)
  = CREDITS;

liveness "quiescence is always reachable"
  engine = IDLE & !stall & !stall_reg & drain_count = 0 & credits = CREDITS
  & !allocate.valid & !spine_in.valid & slice_empty() & !result.valid & !spine_out.valid
  & (forall l : LaneId do !lane_valid[l] end)
  & counter = 0 & (forall g : Gen do !older_held[g] end);
