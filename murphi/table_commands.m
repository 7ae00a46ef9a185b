-- ----------------------------------------------------------------------------
-- table_commands.m : table commands, results and parity reports
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and mutants
-- ============================================================================
const
  Banks       : 2;
  Rows        : 2;
  Slots       : 1;
  StashSize   : 1;
  NumKeys     : 3;
  CmdDepth    : 2;
  ResultDepth : 2;
  MaxPending  : 2;
  MaxFaults   : 1;
  NumTags     : 4;

  RamSlots    : Banks * Rows * Slots;
  Places      : RamSlots + StashSize;

  -- mutants, all false in the checked model
  BugClearNoReread : false;   -- CLEAR_SLOT clears without checking parity
  BugResultOrder   : false;   -- engine skips the result of an INJECT_ERROR

-- ============================================================================
-- Types
-- ============================================================================
type
  BankId   : 0..Banks-1;
  RowId    : 0..Rows-1;
  SlotId   : 0..Slots-1;
  Place    : 0..Places-1;
  RamPlace : 0..RamSlots-1;
  KeyId    : 0..NumKeys;
  Key      : 1..NumKeys;
  Tag      : 0..NumTags-1;

  Opcode : enum { OpInsert, OpDelete, OpFind, OpReadSlot, OpClearSlot, OpClear, OpInject };
  Status : enum { Ok, Replaced, Stashed, NotFound, Full, Parity, NotCleared,
                  BadCommand };
  Source : enum { FromLookup, FromCommand, FromScrub };

  -- fault: a word of the slot fails parity
  Entry : record
    key   : KeyId;
    fault : boolean;
  end;

  Command : record
    op    : Opcode;
    key   : Key;
    place : Place;
    tag   : Tag;
  end;

  Result : record
    op     : Opcode;
    status : Status;
    tag    : Tag;
  end;

  Report : record
    place  : RamPlace;
    source : Source;
  end;

  Expect : record
    op    : Opcode;
    tag   : Tag;
    bad   : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  hash      : array [Key] of array [BankId] of RowId;
  table     : array [Place] of Entry;
  known     : array [Key] of boolean;
  faults    : 0..MaxFaults;

  -- register block
  cmdFifo   : array [0..CmdDepth-1] of Command;
  cmdCount  : 0..CmdDepth;
  resFifo   : array [0..ResultDepth-1] of Result;
  resCount  : 0..ResultDepth;
  parityInfo: Report;
  irqParity : boolean;

  -- controller
  pending   : array [0..MaxPending-1] of Expect;
  npending  : 0..MaxPending;
  nextTag   : Tag;
  repair    : RamPlace;
  reported  : array [RamPlace] of boolean;

-- ============================================================================
-- Places
-- ============================================================================
function PlaceOf(b : BankId; r : RowId; s : SlotId) : Place;
begin
  return (b * Rows + r) * Slots + s;
end;

function StashPlace(i : 0..StashSize-1) : Place;
begin
  return RamSlots + i;
end;

function IsStash(p : Place) : boolean;
begin
  return p >= RamSlots;
end;

function PlaceBank(p : Place) : BankId;
begin
  return p / (Rows * Slots);
end;

function PlaceRow(p : Place) : RowId;
begin
  return (p / Slots) % Rows;
end;

function InScope(p : Place; k : Key) : boolean;
begin
  if IsStash(p) then return true; end;
  return PlaceRow(p) = hash[k][PlaceBank(p)];
end;

function Count(k : Key) : 0..Places;
var n : 0..Places;
begin
  n := 0;
  for p : Place do
    if table[p].key = k then n := n + 1; end;
  end;
  return n;
end;

-- ============================================================================
-- Engine
-- ============================================================================
procedure ReportParity(p : RamPlace; s : Source);
begin
  parityInfo.place  := p;
  parityInfo.source := s;
  irqParity         := true;
  reported[p]       := true;
end;

procedure Store(p : Place; k : KeyId);
begin
  table[p].key   := k;
  table[p].fault := false;
end;

-- parity clear of a slot found bad by the engine
procedure Wipe(p : RamPlace; s : Source);
begin
  assert "a sound entry is cleared for parity" table[p].fault | table[p].key = 0;
  if table[p].key != 0 then
    known[table[p].key] := false;
  end;
  Store(p, 0);
  ReportParity(p, s);
end;

-- read one bucket, clearing every bad slot; true when one was cleared
function CheckBucket(b : BankId; r : RowId; s : Source) : boolean;
var hit : boolean;
begin
  hit := false;
  for i : SlotId do
    if table[PlaceOf(b, r, i)].fault then
      Wipe(PlaceOf(b, r, i), s);
      hit := true;
    end;
  end;
  return hit;
end;

-- stash entries, lowest first, to the lowest free slot of bank 0 then bank 1
procedure Reinsert();
var k    : KeyId;
    done : boolean;
    any  : boolean;
begin
  for i : 0..StashSize-1 do
    k := table[StashPlace(i)].key;
    if k != 0 then
      any := false;
      for b : BankId do
        any := CheckBucket(b, hash[k][b], FromCommand) | any;
      end;
      done := false;
      for b : BankId do
        for s : SlotId do
          if !done & table[PlaceOf(b, hash[k][b], s)].key = 0 then
            Store(PlaceOf(b, hash[k][b], s), k);
            Store(StashPlace(i), 0);
            done := true;
          end;
        end;
      end;
    end;
  end;
end;

-- home buckets and stash, clearing bad slots; returns the key's place or Places
function FindKey(k : Key; var cleared : boolean) : 0..Places;
begin
  for b : BankId do
    cleared := CheckBucket(b, hash[k][b], FromCommand) | cleared;
  end;
  for b : BankId do
    for s : SlotId do
      if table[PlaceOf(b, hash[k][b], s)].key = k then
        return PlaceOf(b, hash[k][b], s);
      end;
    end;
  end;
  for i : 0..StashSize-1 do
    if table[StashPlace(i)].key = k then return StashPlace(i); end;
  end;
  return Places;
end;

-- INSERT in the documented order, with the search of depth 0 and 1
function DoInsert(k : Key; var cleared : boolean) : Status;
var p      : 0..Places;
    qbank  : array [0..3] of BankId;
    qrow   : array [0..3] of RowId;
    qdepth : array [0..3] of 0..1;
    qpar   : array [0..3] of 0..3;
    qps    : array [0..3] of SlotId;
    qlen   : 0..4;
    o      : Key;
    ob     : BankId;
    orow   : RowId;
    restart: boolean;
begin
  restart := true;
  while restart do
    restart := false;
    p := FindKey(k, cleared);
    if p != Places then
      Store(p, k);
      return Replaced;
    end;
    for b : BankId do
      for s : SlotId do
        if table[PlaceOf(b, hash[k][b], s)].key = 0 then
          Store(PlaceOf(b, hash[k][b], s), k);
          return Ok;
        end;
      end;
    end;

    -- breadth-first search over buckets
    for b : BankId do
      qbank[b]  := b;
      qrow[b]   := hash[k][b];
      qdepth[b] := 0;
    end;
    qlen := 2;
    for h : 0..3 do
      if !restart & h < qlen then
        for s : SlotId do
          if !restart then
            o    := table[PlaceOf(qbank[h], qrow[h], s)].key;
            ob   := 1 - qbank[h];
            orow := hash[o][ob];
            if CheckBucket(ob, orow, FromCommand) then
              cleared := true;
              restart := true;
            else
              for f : SlotId do
                if table[PlaceOf(ob, orow, f)].key = 0 then
                  -- free end first
                  Store(PlaceOf(ob, orow, f), o);
                  if qdepth[h] = 1 then
                    Store(PlaceOf(qbank[h], qrow[h], s),
                        table[PlaceOf(qbank[qpar[h]], qrow[qpar[h]], qps[h])].key);
                    Store(PlaceOf(qbank[qpar[h]], qrow[qpar[h]], qps[h]), k);
                  else
                    Store(PlaceOf(qbank[h], qrow[h], s), k);
                  end;
                  return Ok;
                end;
              end;
              if qdepth[h] = 0 then
                qbank[qlen]  := ob;
                qrow[qlen]   := orow;
                qdepth[qlen] := 1;
                qpar[qlen]   := h;
                qps[qlen]    := s;
                qlen := qlen + 1;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  for i : 0..StashSize-1 do
    if table[StashPlace(i)].key = 0 then
      Store(StashPlace(i), k);
      return Stashed;
    end;
  end;
  return Full;
end;

function Execute(c : Command) : Status;
var cleared : boolean;
    p       : 0..Places;
    st      : Status;
begin
  cleared := false;
  switch c.op
  case OpInsert:
    st := DoInsert(c.key, cleared);
    if st != Full then known[c.key] := true; end;

  case OpDelete:
    p := FindKey(c.key, cleared);
    if p = Places then
      st := NotFound;
    else
      Store(p, 0);
      st := Ok;
    end;
    known[c.key] := false;
    cleared := true;

  case OpFind:
    p := FindKey(c.key, cleared);
    st := (p = Places) ? NotFound : Ok;

  case OpReadSlot:
    if IsStash(c.place) then
      st := BadCommand;
    else
      st := table[c.place].fault ? Parity : Ok;
    end;

  -- the re-read and the clear are one step of the engine
  case OpClearSlot:
    if IsStash(c.place) then
      st := BadCommand;
    elsif table[c.place].fault | BugClearNoReread then
      Wipe(c.place, FromCommand);
      cleared := true;
      st := Ok;
    else
      cover "CLEAR_SLOT finds a refilled slot" table[c.place].key != 0 & reported[c.place];
      st := NotCleared;
    end;

  case OpClear:
    for q : Place do Store(q, 0); end;
    for k : Key do known[k] := false; end;
    st := Ok;

  case OpInject:
    if IsStash(c.place) then
      st := BadCommand;
    else
      table[c.place].fault := true;
      st := Ok;
    end;
  end;

  if cleared then
    Reinsert();
  end;
  return st;
end;

-- ============================================================================
-- Controller
-- ============================================================================
function Allowed(e : Expect; s : Status) : boolean;
begin
  if e.bad then return s = BadCommand; end;
  switch e.op
  case OpInsert:      return s = Ok | s = Replaced | s = Stashed | s = Full;
  case OpDelete:      return s = Ok | s = NotFound;
  case OpFind:        return s = Ok | s = NotFound;
  case OpReadSlot:    return s = Ok | s = Parity;
  case OpClearSlot:   return s = Ok | s = NotCleared;
  case OpClear:       return s = Ok;
  case OpInject:    return s = Ok;
  end;
  return false;
end;

-- CMD_DATA words, then CMD_OP
procedure Send(op : Opcode; k : Key; p : Place; bad : boolean);
begin
  assert "command queued into a full command FIFO" cmdCount < CmdDepth;
  cmdFifo[cmdCount].op    := op;
  cmdFifo[cmdCount].key   := k;
  cmdFifo[cmdCount].place := p;
  cmdFifo[cmdCount].tag   := nextTag;
  cmdCount := cmdCount + 1;

  pending[npending].op  := op;
  pending[npending].tag := nextTag;
  pending[npending].bad := bad;
  npending := npending + 1;
  nextTag  := (nextTag + 1) % NumTags;
end;

-- RESULT0, then RESULT_POP
procedure TakeResult();
begin
  assert "result without a pending command" npending > 0;
  assert "result for another command"       resFifo[0].tag = pending[0].tag;
  assert "result of another opcode"         resFifo[0].op = pending[0].op;
  assert "status not expected for the command" Allowed(pending[0], resFifo[0].status);

  for i : 0..ResultDepth-2 do
    if i + 1 < resCount then resFifo[i] := resFifo[i + 1]; end;
  end;
  resCount := resCount - 1;
  undefine resFifo[resCount];
  for i : 0..MaxPending-2 do
    if i + 1 < npending then pending[i] := pending[i + 1]; end;
  end;
  npending := npending - 1;
  undefine pending[npending];
end;

-- ============================================================================
-- Start
-- ============================================================================
-- Configuration 0 lets one key move, configuration 1 fills the stash.
ruleset config : 0..1 do
  startstate
  begin
    for k : Key do
      hash[k][0] := 0;
      hash[k][1] := 0;
      known[k]   := false;
    end;
    if config = 0 then
      hash[3][1] := 1;
    end;
    for p : Place do
      table[p].key   := 0;
      table[p].fault := false;
    end;
    for p : RamPlace do
      reported[p] := false;
    end;
    faults    := 0;
    undefine cmdFifo;
    cmdCount  := 0;
    undefine resFifo;
    resCount  := 0;
    undefine parityInfo;
    irqParity := false;
    undefine pending;
    npending  := 0;
    nextTag   := 0;
    undefine repair;
  end;
end;

-- ============================================================================
-- Controller rules
-- ============================================================================
ruleset k : Key; op : Opcode do
  rule "send key command"
    npending < MaxPending & (op = OpInsert | op = OpDelete | op = OpFind)
  ==>
  begin
    Send(op, k, 0, false);
  end;
end;

ruleset p : Place do
  rule "send READ_SLOT"
    npending < MaxPending
  ==>
  begin
    Send(OpReadSlot, 1, p, IsStash(p));
  end;

  rule "send INJECT_ERROR"
    npending < MaxPending & faults < MaxFaults
  ==>
  begin
    if !IsStash(p) then faults := faults + 1; end;
    Send(OpInject, 1, p, IsStash(p));
  end;
end;

rule "send CLEAR_SLOT of a stash entry"
  npending < MaxPending
==>
begin
  Send(OpClearSlot, 1, StashPlace(0), true);
end;

rule "send CLEAR"
  npending < MaxPending
==>
begin
  Send(OpClear, 1, 0, false);
end;

-- IRQ_STATUS bit 2 is cleared before PARITY_INFO is read, so a later report
-- raises the interrupt again
rule "take parity interrupt"
  irqParity & isundefined(repair)
==>
begin
  assert "parity interrupt without a report" !isundefined(parityInfo.place);
  irqParity := false;
  repair    := parityInfo.place;
end;

rule "send repair CLEAR_SLOT"
  !isundefined(repair) & npending < MaxPending
==>
begin
  Send(OpClearSlot, 1, repair, false);
  undefine repair;
end;

rule "take result"
  resCount > 0
==>
begin
  TakeResult();
end;

-- ============================================================================
-- Engine and environment rules
-- ============================================================================
rule "execute command"
  cmdCount > 0 & resCount < ResultDepth
==>
var c : Command;
    s : Status;
begin
  c := cmdFifo[0];
  for i : 0..CmdDepth-2 do
    if i + 1 < cmdCount then cmdFifo[i] := cmdFifo[i + 1]; end;
  end;
  cmdCount := cmdCount - 1;
  undefine cmdFifo[cmdCount];

  s := Execute(c);
  if !(BugResultOrder & c.op = OpInject) then
    resFifo[resCount].op     := c.op;
    resFifo[resCount].status := s;
    resFifo[resCount].tag    := c.tag;
    resCount := resCount + 1;
  end;
end;

ruleset b : BankId; r : RowId do
  rule "scrub"
  begin
    if CheckBucket(b, r, FromScrub) then
      Reinsert();
    end;
  end;
end;

ruleset k : Key do
  rule "lookup reports parity"
    exists p : RamPlace do InScope(p, k) & table[p].fault end
  ==>
  begin
    for p : RamPlace do
      if InScope(p, k) & table[p].fault then
        ReportParity(p, FromLookup);
      end;
    end;
  end;
end;

ruleset p : RamPlace do
  rule "parity fault"
    faults < MaxFaults & !table[p].fault
  ==>
  begin
    table[p].fault := true;
    faults         := faults + 1;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "table holds exactly the present keys"
  forall k : Key do
    known[k] -> Count(k) = 1
  end &
  forall k : Key do
    !known[k] -> Count(k) = 0
  end;

invariant "stash used only while its buckets are full"
  forall i : 0..StashSize-1 do
    table[StashPlace(i)].key != 0 ->
      forall b : BankId do
        exists s : SlotId do table[PlaceOf(b, hash[table[StashPlace(i)].key][b], s)].key != 0 end
      end
  end;

liveness "every command completes"
  npending = 0;
