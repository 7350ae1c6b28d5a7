-- Migration link between two tiles, checked at message level.
--
-- Caveat: each tile has one slice of 2 slots and 4 atoms circulate, so slice
-- rotation, the slot search over four slices and the export port are not
-- modelled. The input staging, output staging and router buffers hold 2
-- entries each instead of 64, the two routers and the link between them are
-- one hop, and step numbers count modulo 4. With at most 2 records leaving a
-- tile per step the output staging never fills, so a stall of the integrator
-- on a full output path is never reached here. Only one atom is loaded with
-- INIT, each tile has one neighbour, forces, drain timing, resets and
-- CTRL.MIG_DROP are left out, and step start is taken at any time after the
-- previous step done.

const
  TILES: 2;
  SLOTS: 2;
  ATOMS: 4;
  IN_DEPTH: 2;
  OUT_DEPTH: 2;
  ROUTER_DEPTH: 2;
  QUEUE_MAX: 2;
  STEP_MOD: 4;
  ALL_DUE_PERIOD: 4;
  MARKERS_EXPECTED: 1;
  MARKERS_MAX: 2;
  PLANS: 16;
  LOAD_ATOM: 3;
  LOAD_TILE: 1;

type
  TileId: 0..TILES-1;
  SlotId: 0..SLOTS-1;
  Cursor: 0..SLOTS;
  AtomId: 0..ATOMS-1;
  StepNum: 0..STEP_MOD-1;
  Plan: 0..PLANS-1;

  Kind: enum { ATOM_RECORD, END_MARKER };

  Message: record
    kind: Kind;
    atom: AtomId;
    step: StepNum;
    init: boolean;
  end;

  Queue: record
    entry: array [0..QUEUE_MAX-1] of Message;
    count: 0..QUEUE_MAX;
  end;

  Phase: enum { FORCE, DRAIN, UPDATE, ENDED };

  Slot: record
    atom: AtomId;
    valid: boolean;
    skip: boolean;
    fixed: boolean;
  end;

  Tile: record
    step: StepNum;
    phase: Phase;
    cursor: Cursor;
    slot: array [SlotId] of Slot;
    insertSlot: SlotId;
    insertSkip: boolean;
    inStaging: Queue;
    outStaging: Queue;
    outCredits: 0..ROUTER_DEPTH;
    markersSeen: 0..MARKERS_MAX;
    lastMarker: StepNum;
  end;

  -- router[t] adjoins tile t. It buffers what t sends and holds the credits
  -- for t's input staging.
  Router: record
    buffer: Queue;
    credits: 0..IN_DEPTH;
  end;

var
  tile: array [TileId] of Tile;
  router: array [TileId] of Router;
  loadPending: boolean;

  -- reference state of each atom, and the atoms that leave on the all-due
  -- step under way
  atomStep: array [AtomId] of StepNum;
  leaving: array [AtomId] of boolean;
  planned: array [TileId] of boolean;

-- step arithmetic

function NextStep(s: StepNum): StepNum;
begin
  return (s + 1) % STEP_MOD;
end;

function PrevStep(s: StepNum): StepNum;
begin
  return (s + STEP_MOD - 1) % STEP_MOD;
end;

function AllDue(s: StepNum): boolean;
begin
  return s % ALL_DUE_PERIOD = 0;
end;

function Other(t: TileId): TileId;
begin
  return TILES - 1 - t;
end;

function Bit(plan: Plan; a: AtomId): boolean;
begin
  return (plan >> a) % 2 = 1;
end;

-- queues

function Full(q: Queue; depth: 0..QUEUE_MAX): boolean;
begin
  return q.count >= depth;
end;

procedure Push(var q: Queue; m: Message);
begin
  assert q.count < QUEUE_MAX "queue written beyond its depth";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  for i := 0 to QUEUE_MAX - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function HeadIs(q: Queue; k: Kind): boolean;
begin
  return q.count > 0 & q.entry[0].kind = k;
end;

function RecordsOf(q: Queue; a: AtomId): 0..QUEUE_MAX;
var n: 0..QUEUE_MAX;
begin
  n := 0;
  for i := 0 to QUEUE_MAX - 1 do
    if i < q.count & q.entry[i].kind = ATOM_RECORD & q.entry[i].atom = a then
      n := n + 1;
    end;
  end;
  return n;
end;

function RecordsTotal(q: Queue): 0..QUEUE_MAX;
var n: 0..QUEUE_MAX;
begin
  n := 0;
  for i := 0 to QUEUE_MAX - 1 do
    if i < q.count & q.entry[i].kind = ATOM_RECORD then
      n := n + 1;
    end;
  end;
  return n;
end;

function HoldsStepRecord(q: Queue; s: StepNum): boolean;
begin
  for i := 0 to QUEUE_MAX - 1 do
    if i < q.count & q.entry[i].kind = ATOM_RECORD & !q.entry[i].init & q.entry[i].step = s then
      return true;
    end;
  end;
  return false;
end;

-- slots

function FreeSlot(t: TileId): Cursor;
begin
  for s := 0 to SLOTS - 1 do
    if isundefined(tile[t].slot[s].atom) then
      return s;
    end;
  end;
  return SLOTS;
end;

function Residents(t: TileId): 0..ATOMS;
var n: 0..ATOMS;
begin
  n := 0;
  for s := 0 to SLOTS - 1 do
    if !isundefined(tile[t].slot[s].atom) then
      n := n + 1;
    end;
  end;
  return n;
end;

function Copies(a: AtomId): 0..ATOMS;
var n: 0..ATOMS;
begin
  n := 0;
  if loadPending & a = LOAD_ATOM then
    n := n + 1;
  end;
  for t := 0 to TILES - 1 do
    for s := 0 to SLOTS - 1 do
      if !isundefined(tile[t].slot[s].atom) & tile[t].slot[s].atom = a then
        n := n + 1;
      end;
    end;
    n := n + RecordsOf(tile[t].inStaging, a);
    n := n + RecordsOf(tile[t].outStaging, a);
    n := n + RecordsOf(router[t].buffer, a);
  end;
  return n;
end;

-- leaving plan of an all-due step
--
-- Which atoms leave is chosen when the first tile starts the step, and only
-- plans that leave every tile room for what it will hold are taken. Every
-- atom is in a slot at that point, apart from an initial load in flight.

function Leavers(plan: Plan; t: TileId): 0..ATOMS;
var n: 0..ATOMS;
begin
  n := 0;
  for s := 0 to SLOTS - 1 do
    if !isundefined(tile[t].slot[s].atom) & Bit(plan, tile[t].slot[s].atom) then
      n := n + 1;
    end;
  end;
  return n;
end;

function InSlot(a: AtomId): boolean;
begin
  for t := 0 to TILES - 1 do
    for s := 0 to SLOTS - 1 do
      if !isundefined(tile[t].slot[s].atom) & tile[t].slot[s].atom = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function PlanFits(plan: Plan): boolean;
var holding: 0..ATOMS;
begin
  for a := 0 to ATOMS - 1 do
    assert InSlot(a) | (a = LOAD_ATOM & (loadPending | RecordsTotal(tile[LOAD_TILE].inStaging) > 0))
      "atom in flight when an all-due step is planned";
    if Bit(plan, a) & !InSlot(a) then
      return false;
    end;
  end;
  for t := 0 to TILES - 1 do
    holding := Residents(t) + RecordsTotal(tile[t].inStaging);
    if loadPending & t = LOAD_TILE then
      holding := holding + 1;
    end;
    if holding + Leavers(plan, Other(t)) > SLOTS + Leavers(plan, t) then
      return false;
    end;
  end;
  return true;
end;

-- messages

function AtomRecord(a: AtomId; s: StepNum; init: boolean): Message;
var m: Message;
begin
  m.kind := ATOM_RECORD;
  m.atom := a;
  m.step := s;
  m.init := init;
  return m;
end;

function EndMarker(s: StepNum): Message;
var m: Message;
begin
  undefine m;
  m.kind := END_MARKER;
  m.step := s;
  return m;
end;

procedure ReturnOutCredit(t: TileId);
begin
  assert tile[t].outCredits < ROUTER_DEPTH "output credit returned above the maximum";
  tile[t].outCredits := tile[t].outCredits + 1;
end;

procedure ReturnInCredit(t: TileId);
begin
  assert router[t].credits < IN_DEPTH "input credit returned above the maximum";
  router[t].credits := router[t].credits + 1;
end;

function CanIntegrate(t: TileId): boolean;
var s: SlotId;
begin
  s := tile[t].cursor;
  if !isundefined(tile[t].slot[s].atom) & tile[t].slot[s].valid & tile[t].slot[s].fixed then
    if leaving[tile[t].slot[s].atom] & Full(tile[t].outStaging, OUT_DEPTH) then
      return false;
    end;
  end;
  return true;
end;

ruleset t: TileId do

  -- step control

  ruleset plan: Plan do
    rule "step start"
      tile[t].phase = FORCE &
      ((AllDue(tile[t].step) & !planned[t] & PlanFits(plan)) |
       (!(AllDue(tile[t].step) & !planned[t]) & plan = 0))
    ==>
    begin
      if AllDue(tile[t].step) & !planned[t] then
        for a := 0 to ATOMS - 1 do
          assert !leaving[a] "leaving plan left over from an earlier step";
          leaving[a] := Bit(plan, a);
        end;
        for u := 0 to TILES - 1 do
          planned[u] := true;
        end;
      end;
      tile[t].phase := DRAIN;
    end;
  end;

  -- The top holds upd_start while ins_busy is high, so an insert that has
  -- chosen SKIP from the old STEP always lands before the slots are fixed.
  rule "fix slots"
    tile[t].phase = DRAIN & isundefined(tile[t].insertSlot)
  ==>
  begin
    for s := 0 to SLOTS - 1 do
      if !isundefined(tile[t].slot[s].atom) then
        assert tile[t].slot[s].valid "slot reserved by an insert at the fixing";
        tile[t].slot[s].fixed := !tile[t].slot[s].skip;
        tile[t].slot[s].skip := false;
      end;
    end;
    tile[t].step := NextStep(tile[t].step);
    tile[t].cursor := 0;
    tile[t].phase := UPDATE;
  end;

  rule "integrate slot"
    tile[t].phase = UPDATE & tile[t].cursor < SLOTS & CanIntegrate(t)
  ==>
  var s: SlotId;
  var a: AtomId;
  var n: StepNum;
  begin
    s := tile[t].cursor;
    n := PrevStep(tile[t].step);
    if !isundefined(tile[t].slot[s].atom) & tile[t].slot[s].valid & tile[t].slot[s].fixed then
      a := tile[t].slot[s].atom;
      assert atomStep[a] = PrevStep(n) "atom integrated twice or skipped";
      atomStep[a] := n;
      tile[t].slot[s].fixed := false;
      if leaving[a] then
        assert AllDue(n) "atom leaves on a step that is not all-due";
        Push(tile[t].outStaging, AtomRecord(a, n, false));
        leaving[a] := false;
        undefine tile[t].slot[s];
      end;
    end;
    tile[t].cursor := tile[t].cursor + 1;
  end;

  rule "end update"
    tile[t].phase = UPDATE & tile[t].cursor = SLOTS & !Full(tile[t].outStaging, OUT_DEPTH)
  ==>
  var n: StepNum;
  begin
    n := PrevStep(tile[t].step);
    assert !(isundefined(tile[t].insertSlot) & HeadIs(tile[t].inStaging, ATOM_RECORD) & FreeSlot(t) = SLOTS)
      "MIG_OVERFLOW while the tile has room in total";
    Push(tile[t].outStaging, EndMarker(n));
    if AllDue(n) then
      planned[t] := false;
    end;
    undefine tile[t].cursor;
    tile[t].phase := ENDED;
  end;

  rule "step done"
    tile[t].phase = ENDED & tile[t].markersSeen >= MARKERS_EXPECTED
  ==>
  var oldest: StepNum;
  begin
    oldest := (tile[t].lastMarker + STEP_MOD + 1 - tile[t].markersSeen) % STEP_MOD;
    assert oldest = PrevStep(tile[t].step) "step done used a marker of another step";
    tile[t].markersSeen := tile[t].markersSeen - MARKERS_EXPECTED;
    tile[t].phase := FORCE;
  end;

  -- output port and router

  rule "send"
    tile[t].outStaging.count > 0 & tile[t].outCredits > 0
  ==>
  var m: Message;
  begin
    m := tile[t].outStaging.entry[0];
    Pop(tile[t].outStaging);
    tile[t].outCredits := tile[t].outCredits - 1;
    assert !Full(router[t].buffer, ROUTER_DEPTH) "router buffer overrun";
    Push(router[t].buffer, m);
  end;

  rule "router forward"
    router[t].buffer.count > 0 & router[Other(t)].credits > 0
  ==>
  var m: Message;
  var o: TileId;
  begin
    o := Other(t);
    m := router[t].buffer.entry[0];
    Pop(router[t].buffer);
    router[o].credits := router[o].credits - 1;
    assert !Full(tile[o].inStaging, IN_DEPTH) "input staging overrun";
    Push(tile[o].inStaging, m);
    ReturnOutCredit(t);
  end;

  -- input staging, strictly in arrival order

  rule "insert begin"
    isundefined(tile[t].insertSlot) & HeadIs(tile[t].inStaging, ATOM_RECORD) & FreeSlot(t) < SLOTS
  ==>
  var m: Message;
  var s: SlotId;
  var skip: boolean;
  begin
    m := tile[t].inStaging.entry[0];
    s := FreeSlot(t);
    if m.init then
      skip := false;
      atomStep[m.atom] := PrevStep(tile[t].step);
    else
      assert m.step = atomStep[m.atom] "record STEP differs from the state it carries";
      if m.step = tile[t].step then
        skip := true;
      elsif m.step = PrevStep(tile[t].step) then
        skip := false;
      else
        error "record STEP is neither U nor U - 1";
      end;
    end;
    Pop(tile[t].inStaging);
    tile[t].slot[s].atom := m.atom;
    tile[t].slot[s].valid := false;
    tile[t].insertSlot := s;
    tile[t].insertSkip := skip;
  end;

  rule "insert end"
    !isundefined(tile[t].insertSlot)
  ==>
  var s: SlotId;
  begin
    s := tile[t].insertSlot;
    tile[t].slot[s].valid := true;
    tile[t].slot[s].skip := tile[t].insertSkip;
    tile[t].slot[s].fixed := false;
    undefine tile[t].insertSlot;
    undefine tile[t].insertSkip;
    ReturnInCredit(t);
  end;

  rule "count marker"
    isundefined(tile[t].insertSlot) & HeadIs(tile[t].inStaging, END_MARKER)
  ==>
  var m: Message;
  var o: TileId;
  begin
    o := Other(t);
    m := tile[t].inStaging.entry[0];
    assert m.step = NextStep(tile[t].lastMarker) "marker out of order";
    assert !HoldsStepRecord(tile[t].inStaging, m.step) &
           !HoldsStepRecord(router[o].buffer, m.step) &
           !HoldsStepRecord(tile[o].outStaging, m.step)
           "marker counted ahead of a record of its step";
    assert tile[t].markersSeen < MARKERS_MAX "more markers than a step done can use";
    Pop(tile[t].inStaging);
    tile[t].markersSeen := tile[t].markersSeen + 1;
    tile[t].lastMarker := m.step;
    ReturnInCredit(t);
  end;

end;

-- initial load of one atom, through the router of its tile

rule "load"
  loadPending & router[LOAD_TILE].credits > 0
==>
begin
  router[LOAD_TILE].credits := router[LOAD_TILE].credits - 1;
  Push(tile[LOAD_TILE].inStaging, AtomRecord(LOAD_ATOM, 0, true));
  loadPending := false;
end;

startstate
begin
  undefine tile;
  undefine router;
  for t := 0 to TILES - 1 do
    tile[t].step := 0;
    tile[t].phase := FORCE;
    tile[t].inStaging.count := 0;
    tile[t].outStaging.count := 0;
    tile[t].outCredits := ROUTER_DEPTH;
    tile[t].markersSeen := 0;
    tile[t].lastMarker := PrevStep(0);
    router[t].buffer.count := 0;
    router[t].credits := IN_DEPTH;
    planned[t] := false;
  end;

  -- tile 0 starts full, tile 1 holds one atom and loads another
  for s := 0 to SLOTS - 1 do
    tile[0].slot[s].atom := s;
    tile[0].slot[s].valid := true;
    tile[0].slot[s].skip := false;
    tile[0].slot[s].fixed := false;
  end;
  tile[1].slot[0].atom := 2;
  tile[1].slot[0].valid := true;
  tile[1].slot[0].skip := false;
  tile[1].slot[0].fixed := false;
  loadPending := true;

  for a := 0 to ATOMS - 1 do
    atomStep[a] := PrevStep(0);
    leaving[a] := false;
  end;
end;

-- properties

ruleset a: AtomId do
  invariant "atom neither lost nor duplicated"
    Copies(a) = 1;
end;

ruleset t: TileId do
  invariant "output credits match the router buffer"
    tile[t].outCredits + router[t].buffer.count = ROUTER_DEPTH;

  invariant "input credits match the staging"
    router[t].credits + tile[t].inStaging.count +
    (isundefined(tile[t].insertSlot) ? 0 : 1) = IN_DEPTH;

  liveness "every step can be completed"
    tile[t].phase = ENDED;

  -- collisions that must be reached
  cover "insert marked SKIP"
    !isundefined(tile[t].insertSlot) & tile[t].insertSkip;

  cover "insert during an update"
    !isundefined(tile[t].insertSlot) & tile[t].phase = UPDATE;

  cover "full tile swaps an atom in and out"
    tile[t].phase = UPDATE & FreeSlot(t) = SLOTS & HeadIs(tile[t].inStaging, ATOM_RECORD) &
    exists s: SlotId do
      !isundefined(tile[t].slot[s].atom) & tile[t].slot[s].valid & tile[t].slot[s].fixed &
      leaving[tile[t].slot[s].atom]
    endexists;

  cover "record waits for a slot between updates"
    tile[t].phase != UPDATE & isundefined(tile[t].insertSlot) &
    HeadIs(tile[t].inStaging, ATOM_RECORD) & FreeSlot(t) = SLOTS;

  cover "marker kept for the next step"
    tile[t].markersSeen = MARKERS_MAX;

  cover "input staging full"
    tile[t].inStaging.count = IN_DEPTH;

  cover "output credits spent"
    tile[t].outCredits = 0;
end;

ruleset t: TileId; s: SlotId do
  invariant "each held atom is integrated once per step"
    isundefined(tile[t].slot[s].atom) | !tile[t].slot[s].valid |
    (tile[t].slot[s].fixed & atomStep[tile[t].slot[s].atom] = PrevStep(PrevStep(tile[t].step))) |
    (!tile[t].slot[s].fixed & tile[t].slot[s].skip & atomStep[tile[t].slot[s].atom] = tile[t].step) |
    (!tile[t].slot[s].fixed & !tile[t].slot[s].skip & atomStep[tile[t].slot[s].atom] = PrevStep(tile[t].step));
end;
