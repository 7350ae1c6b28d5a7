-- Accumulate pipeline of one asb_accum unit, checked cycle by cycle.
--
-- Caveat: the unit holds 2 slots instead of 128, and each flit adds 1 to a
-- single sum kept modulo 8 instead of four 32-bit fields. A fault that moves
-- a sum by a multiple of 8 in every reachable case would go unseen. The top
-- is reduced to what the slice sees at acc_sel. Its queues and lane stages
-- are not modelled, so step start here is the cycle of the last flit of the
-- old step. The integrator may raise acc_hold in any cycle, which covers one
-- and two lanes. Flits may arrive for a fixed slot before its consume, which
-- a correct sender never does, so that the fresh-sum path is also checked
-- at distances 1 and 2.

const
  SLOTS: 2;
  VALUE_MOD: 8;
  HOLD_AHEAD: 3;
  CONSUME_DELAY: 3;
  DRAIN_CYCLES: 3;
  FIXINGS: 4;

type
  SlotId: 0..SLOTS-1;
  Value: 0..VALUE_MOD-1;
  Choice: 0..SLOTS;
  Fixing: 0..FIXINGS-1;

  OpKind: enum { FLIT, CONSUME };

  -- an undefined kind is a bubble
  Op: record
    kind: OpKind;
    slot: SlotId;
    data: Value;
    expect: Value;
  end;

  Written: record
    slot: SlotId;
    value: Value;
    byConsume: boolean;
  end;

  SlotState: enum { IDLE, WAITING, HELD, REACHED };
  Phase: enum { FORCE, DRAIN };

var
  rf: array [SlotId] of Value;

  -- pipeline registers, in the order an operation passes them
  ingress: Op;
  readStage: Op;
  addStage: Op;
  written1: Written;
  written2: Written;

  -- acc_hold as driven now (0) and in each of the last cycles
  hold: array [0..HOLD_AHEAD] of Choice;

  -- integrator's view of each slot in this update
  slotState: array [SlotId] of SlotState;

  phase: Phase;
  drainCount: 0..DRAIN_CYCLES;

  -- reference sums, in ingress order
  reference: array [SlotId] of Value;

function Bit(fixing: Fixing; s: SlotId): boolean;
begin
  return (fixing >> s) % 2 = 1;
end;

function UpdateIdle(): boolean;
begin
  for s := 0 to SLOTS - 1 do
    if slotState[s] != IDLE then
      return false;
    end;
  end;
  return true;
end;

function NextToHold(): Choice;
begin
  for s := 0 to SLOTS - 1 do
    if slotState[s] = WAITING then
      return s + 1;
    end;
  end;
  return 0;
end;

function PipelineEmpty(): boolean;
begin
  return isundefined(ingress.kind) & isundefined(readStage.kind) & isundefined(addStage.kind);
end;

function ReadCollides(): boolean;
begin
  return !isundefined(addStage.kind) & !isundefined(ingress.kind) & addStage.slot = ingress.slot;
end;

-- The slice reads the sum at the edge that ends the ingress cycle. The
-- macro may return the old or the new value when it is written at that same
-- edge, so the model takes either, and forwarding has to cover both.
ruleset sel: Choice; holdNext: Choice; readNew: boolean; start: boolean; fixing: Fixing do
  rule "core_clk cycle"
    (sel = 0 | (phase = FORCE & hold[HOLD_AHEAD] = 0)) &
    (holdNext = 0 | holdNext = NextToHold()) &
    (readNew = false | ReadCollides()) &
    (start = false | (phase = FORCE & UpdateIdle())) &
    (fixing = 0 | (phase = DRAIN & drainCount = DRAIN_CYCLES))
  ==>
  var source: Value;
  var sum: Value;
  var writing: boolean;
  var write: Written;
  var sampled: Op;
  var s: SlotId;
  begin
    -- add and write
    writing := false;
    undefine write;
    if !isundefined(addStage.kind) then
      s := addStage.slot;
      if !isundefined(written1.slot) & written1.slot = s then
        source := written1.value;
      elsif !isundefined(written2.slot) & written2.slot = s then
        source := written2.value;
      else
        source := addStage.data;
      end;
      assert source = addStage.expect "stale sum at the add";
      if addStage.kind = FLIT then
        sum := (source + 1) % VALUE_MOD;
        write.byConsume := false;
      else
        sum := 0;
        write.byConsume := true;
        assert slotState[s] = REACHED "consume delivered for a slot not reached";
        slotState[s] := IDLE;
      end;
      writing := true;
      write.slot := s;
      write.value := sum;
    end;

    -- read at the same edge
    sampled := ingress;
    if !isundefined(ingress.kind) then
      sampled.data := rf[ingress.slot];
      if writing & write.slot = ingress.slot & readNew then
        sampled.data := write.value;
      end;
    end;
    if writing then
      rf[write.slot] := write.value;
    end;

    addStage := readStage;
    readStage := sampled;
    written2 := written1;
    written1 := write;

    -- ingress: a reserved cycle takes the consume instead of a flit
    undefine ingress;
    if hold[CONSUME_DELAY] != 0 then
      s := hold[CONSUME_DELAY] - 1;
      assert sel = 0 "flit selected into a cycle reserved by acc_hold";
      assert slotState[s] = HELD "consume for a slot not held";
      ingress.kind := CONSUME;
      ingress.slot := s;
      ingress.expect := reference[s];
      reference[s] := 0;
      slotState[s] := REACHED;
    elsif sel != 0 then
      s := sel - 1;
      ingress.kind := FLIT;
      ingress.slot := s;
      ingress.expect := reference[s];
      reference[s] := (reference[s] + 1) % VALUE_MOD;
    end;

    -- acc_hold register
    for i := HOLD_AHEAD to 1 by -1 do
      hold[i] := hold[i - 1];
    end;
    hold[0] := holdNext;
    if holdNext != 0 then
      slotState[holdNext - 1] := HELD;
    end;

    -- step start, drain and fixing
    if start then
      phase := DRAIN;
      drainCount := 0;
    elsif phase = DRAIN then
      if drainCount < DRAIN_CYCLES then
        drainCount := drainCount + 1;
      else
        for f := 0 to SLOTS - 1 do
          slotState[f] := Bit(fixing, f) ? WAITING : IDLE;
        end;
        phase := FORCE;
        undefine drainCount;
      end;
    end;
  end;
end;

startstate
begin
  undefine ingress;
  undefine readStage;
  undefine addStage;
  undefine written1;
  undefine written2;
  undefine drainCount;
  for s := 0 to SLOTS - 1 do
    rf[s] := 0;
    reference[s] := 0;
    slotState[s] := IDLE;
  end;
  for i := 0 to HOLD_AHEAD do
    hold[i] := 0;
  end;
  phase := FORCE;
end;

-- properties

ruleset s: SlotId do
  invariant "sum matches every flit taken once the pipeline is empty"
    !PipelineEmpty() | rf[s] = reference[s];

  -- collisions that must be reached
  cover "flit follows a flit at distance 1"
    !isundefined(addStage.kind) & addStage.kind = FLIT & addStage.slot = s &
    !isundefined(written1.slot) & written1.slot = s & !written1.byConsume;

  cover "flit follows a flit at distance 2"
    !isundefined(addStage.kind) & addStage.kind = FLIT & addStage.slot = s &
    !isundefined(written2.slot) & written2.slot = s & !written2.byConsume &
    (isundefined(written1.slot) | written1.slot != s);

  cover "flit follows a consume at distance 1"
    !isundefined(addStage.kind) & addStage.kind = FLIT & addStage.slot = s &
    !isundefined(written1.slot) & written1.slot = s & written1.byConsume;

  cover "flit follows a consume at distance 2"
    !isundefined(addStage.kind) & addStage.kind = FLIT & addStage.slot = s &
    !isundefined(written2.slot) & written2.slot = s & written2.byConsume &
    (isundefined(written1.slot) | written1.slot != s);

  cover "consume follows a flit at distance 1"
    !isundefined(addStage.kind) & addStage.kind = CONSUME & addStage.slot = s &
    !isundefined(written1.slot) & written1.slot = s;

  cover "consume follows a flit at distance 2"
    !isundefined(addStage.kind) & addStage.kind = CONSUME & addStage.slot = s &
    !isundefined(written2.slot) & written2.slot = s &
    (isundefined(written1.slot) | written1.slot != s);

  cover "flit ahead of its consume in a fixed slot"
    !isundefined(ingress.kind) & ingress.kind = FLIT & ingress.slot = s &
    (slotState[s] = WAITING | slotState[s] = HELD);
end;

cover "consumes of both slots back to back"
  hold[0] != 0 & hold[1] != 0;

cover "flits for both slots back to back"
  !isundefined(ingress.kind) & !isundefined(readStage.kind) &
  ingress.kind = FLIT & readStage.kind = FLIT & ingress.slot != readStage.slot;

liveness "every update can end"
  phase = FORCE & UpdateIdle();
