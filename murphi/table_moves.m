-- ----------------------------------------------------------------------------
-- table_moves.m : lookup and update pipelines, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and mutants
-- ============================================================================
const
  Banks      : 2;
  Rows       : 2;
  Slots      : 1;
  Words      : 2;
  StashSize  : 1;
  NumKeys    : 4;
  NumValues  : 2;
  MaxFaults  : 1;

  RamSlots   : Banks * Rows * Slots;
  Places     : RamSlots + StashSize;
  QueueSize  : 2 + 2 * Slots;
  ListSize   : 2 * Slots + 3;
  Absent     : NumValues;

  -- mutants, all false in the checked model
  BugEraseFirst    : false;   -- path written from its near end forwards
  BugSplitWrite    : false;   -- slot words written in successive cycles
  BugWriteOnLookup : false;   -- write issued while a lookup reads the table
  BugNoParity      : false;   -- engine ignores parity on its reads
  BugNoRestart     : false;   -- search goes on after a parity clear

-- ============================================================================
-- Types
-- ============================================================================
type
  BankId   : 0..Banks-1;
  RowId    : 0..Rows-1;
  SlotId   : 0..Slots-1;
  WordId   : 0..Words-1;
  StashId  : 0..StashSize-1;
  Place    : 0..Places-1;
  KeyId    : 0..NumKeys;
  Key      : 1..NumKeys;
  Value    : 0..NumValues-1;
  Stored   : 0..NumValues;
  QIndex   : 0..QueueSize-1;
  LIndex   : 0..ListSize-1;

  -- key and value are ghost copies of what the word was written with
  Word : record
    key       : KeyId;
    value     : Value;
    fault     : boolean;
    laundered : boolean;
  end;

  Slot   : array [WordId] of Word;
  Bucket : array [SlotId] of Slot;

  Write : record
    place : Place;
    data  : Slot;
    wipe  : boolean;
    half  : boolean;
  end;

  QEntry : record
    bank   : BankId;
    row    : RowId;
    depth  : 0..1;
    parent : QIndex;
    pslot  : SlotId;
    data   : Bucket;
  end;

  Phase : enum { Idle, HomeRead, Search, Drain, ReinsertRead, ScrubRead, Done };
  Op    : enum { OpInsert, OpDelete, OpScrub };

-- ============================================================================
-- State
-- ============================================================================
var
  hash     : array [Key] of array [BankId] of RowId;
  table    : array [Place] of Slot;
  known    : array [Key] of Stored;
  faults   : 0..MaxFaults;

  phase    : Phase;
  after    : Phase;
  op       : Op;
  key      : KeyId;
  value    : Value;
  before   : Stored;
  post     : Stored;
  cleared  : boolean;
  moving   : boolean;
  queue    : array [QIndex] of QEntry;
  qlen     : 0..QueueSize;
  qhead    : 0..QueueSize;
  qslot    : SlotId;
  list     : array [LIndex] of Write;
  llen     : 0..ListSize;
  wstage   : Write;
  scrub    : QEntry;
  rein     : 0..StashSize;

-- ============================================================================
-- Places and slots
-- ============================================================================
function RamPlace(b : BankId; r : RowId; s : SlotId) : Place;
begin
  return (b * Rows + r) * Slots + s;
end;

function StashPlace(i : StashId) : Place;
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

function MakeSlot(k : KeyId; v : Value) : Slot;
var s : Slot;
begin
  for w : WordId do
    s[w].key       := k;
    s[w].value     := v;
    s[w].fault     := false;
    s[w].laundered := false;
  end;
  return s;
end;

-- A copy gets fresh parity, so bad source data leaves no trace but the ghost bit.
function Copy(s : Slot) : Slot;
var c : Slot;
begin
  c := MakeSlot(s[0].key, s[0].value);
  for w : WordId do
    c[w].laundered := s[w].fault | s[w].laundered;
  end;
  return c;
end;

function Faulty(s : Slot) : boolean;
begin
  return exists w : WordId do s[w].fault end;
end;

function Free(s : Slot) : boolean;
begin
  return forall w : WordId do s[w].key = 0 end;
end;

function Count(k : Key) : 0..Places;
var n : 0..Places;
begin
  n := 0;
  for p : Place do
    if table[p][0].key = k then n := n + 1; end;
  end;
  return n;
end;

-- ============================================================================
-- Engine helpers
-- ============================================================================
procedure Push(p : Place; s : Slot; c : boolean);
begin
  assert "write list overflow" llen < ListSize;
  list[llen].place := p;
  list[llen].data  := s;
  list[llen].wipe  := c;
  list[llen].half  := false;
  llen := llen + 1;
end;

procedure GoIdle();
begin
  phase := Idle;
  undefine after;
  undefine op;
  undefine key;
  undefine value;
  undefine before;
  undefine post;
  undefine cleared;
  undefine moving;
  undefine queue;
  undefine qlen;
  undefine qhead;
  undefine qslot;
  undefine list;
  llen := 0;
  undefine scrub;
  undefine rein;
end;

-- parity check of one read bucket, clearing every bad slot
procedure CheckBucket(b : BankId; r : RowId; var data : Bucket);
begin
  for s : SlotId do
    if Faulty(data[s]) & !BugNoParity then
      Push(RamPlace(b, r, s), MakeSlot(0, 0), true);
      data[s]  := MakeSlot(0, 0);
      cleared  := true;
    end;
  end;
end;

procedure Advance();
begin
  if llen = 0 & isundefined(wstage.place) then
    phase := after;
  else
    phase := Drain;
  end;
end;

procedure StartReinsert();
begin
  rein  := 0;
  after := ReinsertRead;
  phase := ReinsertRead;
end;

procedure Finish();
begin
  if op != OpScrub then
    known[key] := post;
  end;
  if cleared | op = OpDelete then
    undefine key;
    undefine value;
    undefine before;
    undefine post;
    undefine queue;
    StartReinsert();
  else
    GoIdle();
  end;
end;

-- entry lost to a parity clear
procedure Lose(k : KeyId);
begin
  if k != 0 then
    known[k] := Absent;
    if !isundefined(key) then
      if key = k then before := Absent; end;
    end;
  end;
end;

-- ============================================================================
-- Write stage
-- ============================================================================
procedure Commit();
begin
  if wstage.wipe then
    Lose(table[wstage.place][0].key);
  end;
  if BugSplitWrite & !wstage.half then
    table[wstage.place][0] := wstage.data[0];
    wstage.half            := true;
    wstage.wipe           := false;
  else
    table[wstage.place] := wstage.data;
    undefine wstage;
  end;
end;

-- ============================================================================
-- Engine reads
-- ============================================================================
procedure HomeStep();
var found : boolean;
    p     : Place;
begin
  for b : BankId do
    queue[b].bank  := b;
    queue[b].row   := hash[key][b];
    queue[b].depth := 0;
    for s : SlotId do
      queue[b].data[s] := table[RamPlace(b, hash[key][b], s)];
    end;
    CheckBucket(b, hash[key][b], queue[b].data);
  end;
  qlen  := 2;
  found := false;

  -- present key, bank 0, bank 1, stash
  for b : BankId do
    for s : SlotId do
      if !found & queue[b].data[s][0].key = key then
        found := true;
        p     := RamPlace(b, queue[b].row, s);
      end;
    end;
  end;
  for i : StashId do
    if !found & table[StashPlace(i)][0].key = key then
      found := true;
      p     := StashPlace(i);
    end;
  end;

  if op = OpDelete then
    if found then Push(p, MakeSlot(0, 0), false); end;
    post  := Absent;
    after := Done;

  elsif found then
    Push(p, MakeSlot(key, value), false);
    after := Done;

  else
    -- lowest free slot, bank 0 first
    for b : BankId do
      for s : SlotId do
        if !found & Free(queue[b].data[s]) then
          found := true;
          Push(RamPlace(b, queue[b].row, s), MakeSlot(key, value), false);
        end;
      end;
    end;
    if found then
      after := Done;
    else
      qhead := 0;
      qslot := 0;
      after := Search;
    end;
  end;
  Advance();
end;

procedure SearchStep();
var ob    : BankId;
    orow  : RowId;
    other : Bucket;
    found : boolean;
    f     : SlotId;
    o     : Slot;
    q     : QEntry;
begin
  q    := queue[qhead];
  o    := q.data[qslot];
  ob   := 1 - q.bank;
  orow := hash[o[0].key][ob];
  for s : SlotId do
    other[s] := table[RamPlace(ob, orow, s)];
  end;
  CheckBucket(ob, orow, other);

  -- A clear can free a bucket already on the path, whose register copy is
  -- then stale, so the insert starts again from its home read.
  if llen > 0 & !BugNoRestart then
    cover "search restarted by a parity clear" true;
    after := HomeRead;
    Advance();
    return;
  end;

  found := false;
  for s : SlotId do
    if !found & Free(other[s]) then
      found := true;
      f     := s;
    end;
  end;

  if found then
    -- path, free end first
    moving := true;
    if q.depth = 0 then
      cover "one-move path" true;
      if BugEraseFirst then
        Push(RamPlace(q.bank, q.row, qslot), MakeSlot(key, value), false);
        Push(RamPlace(ob, orow, f), Copy(o), false);
      else
        Push(RamPlace(ob, orow, f), Copy(o), false);
        Push(RamPlace(q.bank, q.row, qslot), MakeSlot(key, value), false);
      end;
    else
      cover "two-move path" true;
      alias par : queue[q.parent] do
        if BugEraseFirst then
          Push(RamPlace(par.bank, par.row, q.pslot), MakeSlot(key, value), false);
          Push(RamPlace(q.bank, q.row, qslot), Copy(par.data[q.pslot]), false);
          Push(RamPlace(ob, orow, f), Copy(o), false);
        else
          Push(RamPlace(ob, orow, f), Copy(o), false);
          Push(RamPlace(q.bank, q.row, qslot), Copy(par.data[q.pslot]), false);
          Push(RamPlace(par.bank, par.row, q.pslot), MakeSlot(key, value), false);
        end;
      end;
    end;
    after := Done;

  else
    if q.depth = 0 then
      queue[qlen].bank   := ob;
      queue[qlen].row    := orow;
      queue[qlen].depth  := 1;
      queue[qlen].parent := qhead;
      queue[qlen].pslot  := qslot;
      queue[qlen].data   := other;
      qlen := qlen + 1;
    end;
    if qslot = Slots - 1 then
      qslot := 0;
      qhead := qhead + 1;
    else
      qslot := qslot + 1;
    end;

    if qhead < qlen then
      after := Search;
    else
      -- no path, stash or full
      for i : StashId do
        if !found & Free(table[StashPlace(i)]) then
          found := true;
          Push(StashPlace(i), MakeSlot(key, value), false);
        end;
      end;
      if found then
        cover "stashed" true;
      else
        cover "full" true;
        post := before;
      end;
      after := Done;
    end;
  end;
  Advance();
end;

-- A stash entry is written to its slot before it leaves the stash.
procedure ReinsertStep();
var k     : Key;
    found : boolean;
    home  : array [BankId] of Bucket;
begin
  while rein < StashSize & Free(table[StashPlace(rein)]) do
    rein := rein + 1;
  end;
  if rein = StashSize then
    GoIdle();
    return;
  end;

  k := table[StashPlace(rein)][0].key;
  for b : BankId do
    for s : SlotId do
      home[b][s] := table[RamPlace(b, hash[k][b], s)];
    end;
    CheckBucket(b, hash[k][b], home[b]);
  end;

  found := false;
  for b : BankId do
    for s : SlotId do
      if !found & Free(home[b][s]) then
        found  := true;
        moving := true;
        cover "stash entry reinserted" true;
        Push(RamPlace(b, hash[k][b], s), table[StashPlace(rein)], false);
        Push(StashPlace(rein), MakeSlot(0, 0), false);
      end;
    end;
  end;
  rein  := rein + 1;
  after := ReinsertRead;
  Advance();
end;

procedure ScrubStep();
begin
  for s : SlotId do
    scrub.data[s] := table[RamPlace(scrub.bank, scrub.row, s)];
  end;
  CheckBucket(scrub.bank, scrub.row, scrub.data);
  after := Done;
  Advance();
end;

-- One engine cycle. Reads share the lookup read port and wait for the
-- engine's own write to land.
procedure Step(looking : boolean);
var reading : boolean;
begin
  reading := phase = HomeRead | phase = Search | phase = ReinsertRead | phase = ScrubRead;
  if reading & (looking | !isundefined(wstage.place)) then
    return;
  end;

  switch phase
  case Idle:
  case HomeRead:     HomeStep();
  case Search:       SearchStep();
  case ReinsertRead: ReinsertStep();
  case ScrubRead:    ScrubStep();
  case Drain:
    if llen > 0 & isundefined(wstage.place) then
      wstage := list[0];
      for i : 0..ListSize-2 do
        if i + 1 < llen then list[i] := list[i + 1]; end;
      end;
      llen := llen - 1;
      undefine list[llen];
    end;
    if llen = 0 & isundefined(wstage.place) then
      phase := after;
    end;
  case Done:
  end;

  if phase = Done then
    Finish();
  end;
end;

-- ============================================================================
-- Lookup
-- ============================================================================
-- Reads both buckets of the key and the stash in one cycle and checks the
-- outcome against the ghost table.
procedure Lookup(k : Key);
var bad  : boolean;
    seen : Stored;
begin
  bad  := false;
  seen := Absent;
  for p : Place do
    if InScope(p, k) then
      if Faulty(table[p]) then bad := true; end;
      assert "lookup sees half an entry"
        forall w : WordId do
          table[p][w].key = table[p][0].key & table[p][w].value = table[p][0].value
        end;
      if table[p][0].key = k then
        assert "lookup sees two different entries" seen = Absent | seen = table[p][0].value;
        seen := table[p][0].value;
      end;
    end;
  end;

  if bad then
    cover "lookup dropped for parity" true;
    return;
  end;
  if !isundefined(key) then
    if key = k then
      assert "lookup sees neither the old nor the new entry" seen = before | seen = post;
      cover "lookup races a command on its key" phase != HomeRead;
      return;
    end;
  end;
  assert "lookup misses a present key or finds a removed one" seen = known[k];
  cover "lookup during a move" !isundefined(moving) & phase = Drain;
end;

-- ============================================================================
-- Start
-- ============================================================================
-- Configuration 0 starts empty, with three keys sharing both buckets and one
-- that can move. Configuration 1 starts with a table whose next insert needs a
-- path of two moves, a layout no insert sequence of four keys can build.
-- Configuration 2 puts every key in the same buckets, so the table can fill.
ruleset config : 0..2 do
  startstate
  begin
    for k : Key do
      known[k] := Absent;
    end;
    for p : Place do
      table[p] := MakeSlot(0, 0);
    end;
    if config = 0 then
      hash[1][0] := 0; hash[1][1] := 0;
      hash[2][0] := 0; hash[2][1] := 0;
      hash[3][0] := 0; hash[3][1] := 0;
      hash[4][0] := 0; hash[4][1] := 1;
    elsif config = 2 then
      for k : Key do
        hash[k][0] := 0; hash[k][1] := 0;
      end;
    else
      hash[1][0] := 0; hash[1][1] := 0;
      hash[2][0] := 0; hash[2][1] := 1;
      hash[3][0] := 0; hash[3][1] := 0;
      hash[4][0] := 1; hash[4][1] := 1;
      table[RamPlace(0, 0, 0)] := MakeSlot(2, 0);
      table[RamPlace(1, 0, 0)] := MakeSlot(3, 0);
      table[RamPlace(1, 1, 0)] := MakeSlot(4, 0);
      known[2] := 0;
      known[3] := 0;
      known[4] := 0;
    end;
    faults := 0;
    undefine wstage;
    GoIdle();
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================
ruleset k : Key; v : Value do
  rule "insert"
    phase = Idle & isundefined(wstage.place)
  ==>
  begin
    op      := OpInsert;
    key     := k;
    value   := v;
    before  := known[k];
    post    := v;
    cleared := false;
    phase   := HomeRead;
  end;
end;

ruleset k : Key do
  rule "delete"
    phase = Idle & isundefined(wstage.place)
  ==>
  begin
    op      := OpDelete;
    key     := k;
    before  := known[k];
    post    := Absent;
    cleared := false;
    phase   := HomeRead;
  end;
end;

ruleset b : BankId; r : RowId do
  rule "scrub"
    phase = Idle & isundefined(wstage.place)
  ==>
  begin
    op         := OpScrub;
    scrub.bank := b;
    scrub.row  := r;
    cleared    := false;
    phase      := ScrubRead;
  end;
end;

ruleset p : 0..RamSlots-1; w : WordId do
  rule "parity fault"
    faults < MaxFaults & !table[p][w].fault
  ==>
  begin
    table[p][w].fault := true;
    faults            := faults + 1;
  end;
end;

-- lookup key 0 is a cycle without a lookup
ruleset k : KeyId do
  rule "cycle" true ==>
  begin
    if k != 0 then
      Lookup(k);
    end;

    if !isundefined(wstage.place) then
      if k = 0 then
        Commit();
      elsif BugWriteOnLookup then
        assert "EBR row read while written" !InScope(wstage.place, k);
        Commit();
      end;
    end;

    Step(k != 0);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "no entry gains fresh parity over bad data"
  forall p : Place do
    forall w : WordId do !table[p][w].laundered end
  end;

invariant "idle table holds exactly the present keys"
  phase = Idle & isundefined(wstage.place) ->
    forall k : Key do
      (known[k] = Absent -> Count(k) = 0) &
      (known[k] != Absent -> Count(k) = 1 &
        exists p : Place do table[p][0].key = k & table[p][0].value = known[k] end)
    end;

liveness "every command completes"
  phase = Idle;
