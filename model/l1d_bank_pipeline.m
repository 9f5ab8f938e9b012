-- L1D bank pipeline model

const
  WAYS: 2;
  SECTORS: 2;
  NUMBERS: 2;
  ALLOCS: 2;
  BYTES: 2;

  -- cuts for run time, set per run by model.mk; UPSETS allows bad parity in
  -- the reset contents and one soft error later
  PENDING_LIMIT: 2;
  PARTIAL_STORES: true;
  UPSETS: false;

  -- Any read of a good tag entry may return bad parity, any number of times
  -- in a run, while the stored entry stays good.
  READ_UPSETS: false;

  -- An install loads its fill's permissions into the live allocation register
  -- of its way. False gives the rule without that load.
  ALLOC_TAKES_PERM: true;

  -- Only a primary fill writes the tag entry. True gives the rule in which
  -- every fill install writes it.
  SECTOR_FILL_WRITES_TAG: false;

  -- The top may put a fill install into the slot left empty after a partial
  -- store. True reads the issue priority of the top literally.
  INSTALL_IN_EMPTY_SLOT: false;

  -- A way with a valid or pending sector matches, poisoned or not. False
  -- gives release 1.3's rule, in which a way with no valid sector and only
  -- poisoned pending sectors matches nothing.
  POISONED_WAYS_MATCH: true;

type
  WayId: scalarset(WAYS);
  SectorId: 0..SECTORS-1;
  NumberId: scalarset(NUMBERS);
  AllocId: scalarset(ALLOCS);
  ByteId: 0..BYTES-1;
  AccessCount: 0..2;

  Mask: enum { FULL, LOW };
  OpKind: enum { OP_LOAD, OP_STORE, OP_INSTALL, OP_SWEEP, OP_INV_ALL };

  -- whose line it is, and which bytes still hold the latest store
  Data: record
    number: NumberId;
    old: boolean;
    latest: array [ByteId] of boolean;
  end;

  Macro: record
    number: NumberId;
    readable: boolean;
    writable: boolean;
    good: boolean;
  end;

  Flags: record
    valid: boolean;
    pending: boolean;
    poison: boolean;
  end;

  AllocReg: record
    live: boolean;
    way: WayId;
    number: NumberId;
    readable: boolean;
    writable: boolean;
  end;

  -- an install read that L2 will answer: the top's miss-table entry
  Read: record
    way: WayId;
    sector: SectorId;
    number: NumberId;
    old: boolean;
    primary: boolean;
    alloc: AllocId;
    latest: array [ByteId] of boolean;
  end;

  Op: record
    kind: OpKind;
    sector: SectorId;
    number: NumberId;
    mask: Mask;
    fill: Read;
    drop: boolean;
  end;

  Writeback: record
    active: boolean;
    way: WayId;
    sector: SectorId;
    data: Data;
  end;

  Sweep: record
    active: boolean;
    issued: boolean;
    number: NumberId;
  end;

var
  c4: Op;
  c4macro: array [WayId] of Macro;
  c5read: Read;
  writeback: Writeback;
  macro: array [WayId] of Macro;
  flags: array [WayId] of array [SectorId] of Flags;
  ram: array [WayId] of array [SectorId] of Data;
  lru: WayId;
  alloc: array [AllocId] of AllocReg;
  wayReg: array [WayId] of AllocId;
  reads: array [WayId] of array [SectorId] of Read;
  sweep: Sweep;
  blocked: array [NumberId] of boolean;
  emptySlot: boolean;
  upset: boolean;
  accesses: AccessCount;

function Covers(m: Mask; b: ByteId): boolean;
begin
  return m = FULL | b = 0;
end;

-- state lookup in C4

-- wayReg mirrors the registers by way, to keep the lookup cheap
function HasReg(w: WayId): boolean;
begin
  return !isundefined(wayReg[w]);
end;

function RegOf(w: WayId): AllocId;
begin
  return wayReg[w];
end;

function Occupied(w: WayId): boolean;
begin
  return exists s: SectorId do flags[w][s].valid | flags[w][s].pending endexists;
end;

function HasPending(w: WayId): boolean;
begin
  return exists s: SectorId do flags[w][s].pending endexists;
end;

function HoldsLine(w: WayId): boolean;
begin
  if POISONED_WAYS_MATCH then
    return Occupied(w);
  endif;
  return exists s: SectorId do
    flags[w][s].valid | (flags[w][s].pending & !flags[w][s].poison)
  endexists;
end;

-- An allocation register replaces its way's macro entry; a macro entry with
-- bad parity stands for nothing.
function Effective(w: WayId; m: Macro): Macro;
var e: Macro;
begin
  if HasReg(w) then
    e.number := alloc[RegOf(w)].number;
    e.readable := alloc[RegOf(w)].readable;
    e.writable := alloc[RegOf(w)].writable;
    e.good := true;
    return e;
  endif;
  return m;
end;

function Matches(w: WayId; m: Macro; n: NumberId): boolean;
var e: Macro;
begin
  e := Effective(w, m);
  return e.good & HoldsLine(w) & e.number = n;
end;

function Hits(n: NumberId): boolean;
begin
  return exists w: WayId do Matches(w, c4macro[w], n) endexists;
end;

function HitWay(n: NumberId): WayId;
begin
  for w: WayId do
    if Matches(w, c4macro[w], n) then
      assert !exists v: WayId do v != w & Matches(v, c4macro[v], n) endexists
        "two ways hit one line";
      return w;
    endif;
  endfor;
  error "no hit way";
end;

procedure TouchWay(w: WayId);
begin
  for v: WayId do
    if v != w then
      lru := v;
    endif;
  endfor;
end;

procedure UseArray();
begin
  assert accesses < 1 "two data array accesses in one cycle";
  accesses := accesses + 1;
end;

procedure ClearWay(w: WayId);
begin
  for s: SectorId do
    flags[w][s].valid := false;
    undefine ram[w][s];
    if flags[w][s].pending then
      flags[w][s].poison := true;
    endif;
  endfor;
end;

-- Clear ways whose macro entry read in C3 has bad parity.
procedure ParityCheck();
begin
  for w: WayId do
    if !HasReg(w) & !c4macro[w].good then
      ClearWay(w);
    endif;
  endfor;
end;

-- Mark every copy of a line's sector older than the store now in C4.
procedure Supersede(n: NumberId; s: SectorId; m: Mask; var next: Op);
begin
  for b: ByteId do
    if Covers(m, b) then
      for w: WayId do
        if flags[w][s].valid then
          if ram[w][s].number = n then
            ram[w][s].latest[b] := false;
          endif;
        endif;
      endfor;
      for w: WayId do
        if !isundefined(reads[w][s].way) then
          if reads[w][s].number = n then
            reads[w][s].latest[b] := false;
          endif;
        endif;
      endfor;
      if !isundefined(c5read.way) then
        if c5read.number = n & c5read.sector = s then
          c5read.latest[b] := false;
        endif;
      endif;
      if !isundefined(next.kind) then
        if next.kind = OP_INSTALL & next.fill.number = n & next.fill.sector = s then
          next.fill.latest[b] := false;
        endif;
      endif;
    endif;
  endfor;
end;

-- C4 of a load

procedure LoadC4();
var w: WayId; found: boolean; d: Data; e: Macro;
begin
  ParityCheck();
  if Hits(c4.number) then
    w := HitWay(c4.number);
    e := Effective(w, c4macro[w]);
    alias f: flags[w][c4.sector] do
      if f.valid then
        UseArray();
        assert e.readable "permission fault on a readable line";
        TouchWay(w);
        d := ram[w][c4.sector];
        assert d.number = c4.number "load hit returned another line's data";
        assert !d.old "load hit returned data filled for the number's earlier space";
        for b: ByteId do
          assert d.latest[b] "load hit returned data older than a store before it";
        endfor;
      elsif f.pending then
        TouchWay(w);
      else
        TouchWay(w);
        f.pending := true;
        f.poison := false;
        c5read.way := w;
        c5read.primary := false;
      endif;
    endalias;
  else
    -- tag miss: victim by PLRU among ways with no pending sector
    found := false;
    if !HasPending(lru) then
      w := lru;
      found := true;
    else
      for v: WayId do
        if !found & !HasPending(v) then
          w := v;
          found := true;
        endif;
      endfor;
    endif;
    if found & (exists r: AllocId do !alloc[r].live endexists) then
      assert !HasReg(w) "allocation register already holds the victim way";
      for s: SectorId do
        flags[w][s].valid := false;
        undefine ram[w][s];
      endfor;
      flags[w][c4.sector].pending := true;
      flags[w][c4.sector].poison := false;
      TouchWay(w);
      c5read.way := w;
      c5read.primary := true;
      found := false;
      for r: AllocId do
        if !found & !alloc[r].live then
          found := true;
          alloc[r].live := true;
          alloc[r].way := w;
          wayReg[w] := r;
          alloc[r].number := c4.number;
          alloc[r].readable := false;
          alloc[r].writable := false;
          c5read.alloc := r;
        endif;
      endfor;
    endif;
  endif;

  -- the install read takes L2's data as of its place in issue order
  if !isundefined(c5read.way) then
    c5read.sector := c4.sector;
    c5read.number := c4.number;
    c5read.old := false;
    for b: ByteId do
      c5read.latest[b] := true;
    endfor;
  endif;
end;

-- C4 of a store

procedure StoreC4(var next: Op);
var w: WayId; d: Data; e: Macro;
begin
  ParityCheck();
  Supersede(c4.number, c4.sector, c4.mask, next);
  if Hits(c4.number) then
    w := HitWay(c4.number);
    e := Effective(w, c4macro[w]);
    TouchWay(w);
    alias f: flags[w][c4.sector] do
      if f.valid then
        assert e.writable "store denied on a writable line";
        UseArray();
        d := ram[w][c4.sector];
        for b: ByteId do
          if Covers(c4.mask, b) then
            d.latest[b] := true;
          endif;
        endfor;
        if c4.mask = FULL then
          ram[w][c4.sector] := d;
        else
          writeback.active := true;
          writeback.way := w;
          writeback.sector := c4.sector;
          writeback.data := d;
        endif;
      elsif f.pending then
        f.poison := true;
      endif;
    endalias;
  endif;
end;

-- C3 and C4 of a fill install

procedure InstallC3(op: Op);
begin
  if !op.fill.primary & !SECTOR_FILL_WRITES_TAG then
    return;
  endif;
  alias m: macro[op.fill.way] do
    m.number := op.fill.number;
    m.readable := true;
    m.writable := true;
    m.good := true;
  endalias;
end;

procedure InstallC4();
var w: WayId; d: Data;
begin
  w := c4.fill.way;
  alias f: flags[w][c4.fill.sector] do
    assert f.pending "install to a sector that is not pending";
    if !f.poison & !c4.drop then
      UseArray();
      for b: ByteId do
        assert c4.fill.latest[b] "fill installs data older than a store it missed";
      endfor;
      d.number := c4.fill.number;
      d.old := c4.fill.old;
      d.latest := c4.fill.latest;
      ram[w][c4.fill.sector] := d;
      f.valid := true;
    endif;
    f.pending := false;
    f.poison := false;
  endalias;

  if ALLOC_TAKES_PERM & HasReg(w) then
    alloc[RegOf(w)].readable := true;
    alloc[RegOf(w)].writable := true;
  endif;

  if c4.fill.primary then
    assert alloc[c4.fill.alloc].live "primary fill frees a free allocation register";
    assert alloc[c4.fill.alloc].way = w "primary fill frees another way's register";
    undefine alloc[c4.fill.alloc];
    alloc[c4.fill.alloc].live := false;
    undefine wayReg[w];
  endif;
end;

-- C4 of a sweep step: one set, so sweep_done follows it

procedure SweepC4(var next: Op);
var n: NumberId; e: Macro;
begin
  ParityCheck();
  n := sweep.number;
  for w: WayId do
    e := Effective(w, c4macro[w]);
    if e.good & e.number = n then
      ClearWay(w);
    endif;
  endfor;
  assert sweep.active & sweep.issued "sweep step with no sweep running";
  undefine sweep;
  sweep.active := false;
  blocked[n] := false;

  -- sweep_done: the number may now serve another space
  for w: WayId do
    for s: SectorId do
      if !isundefined(reads[w][s].way) then
        if reads[w][s].number = n then
          reads[w][s].old := true;
        endif;
      endif;
    endfor;
  endfor;
  if !isundefined(next.kind) then
    if next.kind = OP_INSTALL & next.fill.number = n then
      next.fill.old := true;
    endif;
  endif;
end;

procedure InvalidateAllC4();
begin
  for w: WayId do
    ClearWay(w);
  endfor;
end;

procedure PostRead();
begin
  assert isundefined(reads[c5read.way][c5read.sector].way) "second install read for one sector";
  reads[c5read.way][c5read.sector] := c5read;
  undefine c5read;
end;

-- one clock: C5, then C4, then the new op in C3

procedure Clock(op: Op);
var next: Op;
begin
  accesses := 0;
  next := op;

  -- C5: partial store write-back
  if writeback.active then
    UseArray();
    ram[writeback.way][writeback.sector] := writeback.data;
    undefine writeback;
    writeback.active := false;
  endif;

  -- C4: state read and update
  if !isundefined(c4.kind) then
    switch c4.kind
      case OP_LOAD:    LoadC4();
      case OP_STORE:   StoreC4(next);
      case OP_INSTALL: InstallC4();
      case OP_SWEEP:   SweepC4(next);
      case OP_INV_ALL: InvalidateAllC4();
    endswitch;
  endif;

  -- Hand the install read to the top; L2 may answer it from the next cycle.
  if !isundefined(c5read.way) then
    PostRead();
  endif;

  -- C3: tag macros read the set, or an install writes its way
  undefine c4macro;
  if !isundefined(next.kind) then
    if next.kind = OP_INSTALL then
      InstallC3(next);
    elsif next.kind != OP_INV_ALL then
      c4macro := macro;
    endif;
  endif;

  c4 := next;
  emptySlot := !isundefined(next.kind) & next.kind = OP_STORE & next.mask != FULL;
end;

-- An idle slot carries the next sweep step, if one is due. A forced step
-- (sweep_force) is the same op in a slot the top keeps free, so the idle
-- slot stands for both.
procedure IdleClock();
var op: Op;
begin
  undefine op;
  if sweep.active & !sweep.issued then
    op.kind := OP_SWEEP;
    sweep.issued := true;
  endif;
  Clock(op);
end;

-- start: macro contents are not reset

ruleset good0: boolean; good1: boolean; same: boolean do
startstate "reset"
var first: boolean; n0, n1: NumberId;
begin
  undefine c4;
  undefine c4macro;
  undefine c5read;
  undefine writeback;
  writeback.active := false;
  first := true;
  for n: NumberId do
    blocked[n] := false;
    if first then
      n0 := n;
      n1 := n;
      first := false;
    else
      n1 := n;
    endif;
  endfor;
  first := true;
  for w: WayId do
    lru := w;
    macro[w].readable := true;
    macro[w].writable := true;
    if first then
      macro[w].number := n0;
      macro[w].good := good0 | !UPSETS;
      first := false;
    else
      macro[w].number := same ? n0 : n1;
      macro[w].good := good1 | !UPSETS;
    endif;
    for s: SectorId do
      flags[w][s].valid := false;
      flags[w][s].pending := false;
      flags[w][s].poison := false;
    endfor;
  endfor;
  undefine ram;
  undefine alloc;
  for r: AllocId do
    alloc[r].live := false;
  endfor;
  undefine wayReg;
  undefine reads;
  undefine sweep;
  sweep.active := false;
  emptySlot := false;
  upset := false;
  accesses := 0;
end;
endruleset;

-- requests from the top, one a cycle

ruleset s: SectorId; n: NumberId do
  rule "issue load"
    !emptySlot & !blocked[n]
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_LOAD;
    op.sector := s;
    op.number := n;
    Clock(op);
  end;
endruleset;

ruleset s: SectorId; n: NumberId; m: Mask do
  rule "issue store"
    !emptySlot & !blocked[n] & (m = FULL | PARTIAL_STORES)
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_STORE;
    op.sector := s;
    op.number := n;
    op.mask := m;
    Clock(op);
  end;
endruleset;

-- fill installs, in any order, with or without an L2 error

ruleset w: WayId; s: SectorId; drop: boolean do
  rule "issue fill install"
    !isundefined(reads[w][s].way) & (!emptySlot | INSTALL_IN_EMPTY_SLOT)
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_INSTALL;
    op.fill := reads[w][s];
    op.drop := drop;
    undefine reads[w][s];
    Clock(op);
  end;
endruleset;

rule "issue invalidate all"
  !emptySlot
==>
var op: Op;
begin
  undefine op;
  op.kind := OP_INV_ALL;
  Clock(op);
end;

rule "idle slot"
  true
==>
begin
  IdleClock();
end;

-- A sweep starts in an idle slot; requests of its number wait until it ends.
ruleset n: NumberId do
  rule "start sweep"
    !sweep.active & !emptySlot
  ==>
  var op: Op;
  begin
    undefine op;
    Clock(op);
    sweep.active := true;
    sweep.issued := false;
    sweep.number := n;
    blocked[n] := true;
  end;
endruleset;

-- One soft error per run flips a tag entry's parity; the next primary fill
-- into that way repairs it.
ruleset w: WayId do
  rule "tag parity upset"
    UPSETS & !upset & macro[w].good
  ==>
  begin
    macro[w].good := false;
    upset := true;
  end;
endruleset;

-- A read error corrupts the entry registered in C3 and leaves the macro
-- good. Ways with a live register or with nothing valid or pending are left
-- out, because their bad parity changes nothing in C4.
ruleset w: WayId do
  rule "tag read upset"
    READ_UPSETS & !isundefined(c4macro[w].good)
    & !HasReg(w) & Occupied(w) & c4macro[w].good
  ==>
  begin
    c4macro[w].good := false;
  end;
endruleset;

-- invariants, checked after every clock

function LineNumber(w: WayId): NumberId;
var e: Macro;
begin
  e := Effective(w, macro[w]);
  return e.number;
end;

invariant "one way holds one line"
  forall w: WayId do forall s: SectorId do
    (flags[w][s].valid & (HasReg(w) | macro[w].good)) -> ram[w][s].number = LineNumber(w)
  endforall endforall;

function SameLine(v: WayId; w: WayId): boolean;
var a, b: Macro;
begin
  a := Effective(v, macro[v]);
  b := Effective(w, macro[w]);
  return a.good & b.good & a.number = b.number;
end;

-- Only ways that can match are compared. Under release 1.3's rule a way whose
-- pending sectors are all poisoned holds no line, although its entry or
-- register keeps the tag until its fills return.
invariant "no tag twice in a set"
  forall v: WayId do forall w: WayId do
    (v != w & HoldsLine(v) & HoldsLine(w)) -> !SameLine(v, w)
  endforall endforall;

invariant "no line filled for a number's earlier space"
  forall w: WayId do forall s: SectorId do
    flags[w][s].valid -> !ram[w][s].old
  endforall endforall;

invariant "cached data is the latest"
  forall w: WayId do forall s: SectorId do
    (flags[w][s].valid & !(writeback.active & writeback.way = w & writeback.sector = s)) ->
      forall b: ByteId do ram[w][s].latest[b] endforall
  endforall endforall;

invariant "allocation register holds a pending way"
  forall r: AllocId do
    alloc[r].live -> HasPending(alloc[r].way)
  endforall;

invariant "no two allocation registers hold one way"
  forall r: AllocId do forall u: AllocId do
    (r != u & alloc[r].live & alloc[u].live) -> alloc[r].way != alloc[u].way
  endforall endforall;

invariant "way index of the registers is exact"
  forall r: AllocId do
    alloc[r].live -> (HasReg(alloc[r].way) & RegOf(alloc[r].way) = r)
  endforall
  & forall w: WayId do
    HasReg(w) -> alloc[RegOf(w)].live
  endforall;

function PendingCount(): 0..WAYS*SECTORS;
var c: 0..WAYS*SECTORS;
begin
  c := 0;
  for w: WayId do
    for s: SectorId do
      if flags[w][s].pending then
        c := c + 1;
      endif;
    endfor;
  endfor;
  return c;
end;

-- A cut for run time: behaviors with more pending sectors are left out.
assume "pending sectors within the limit"
  PendingCount() <= PENDING_LIMIT;

function ReadsFor(w: WayId; s: SectorId): 0..3;
var c: 0..3;
begin
  c := 0;
  if !isundefined(reads[w][s].way) then
    assert reads[w][s].way = w & reads[w][s].sector = s "install read filed under another sector";
    c := c + 1;
  endif;
  if !isundefined(c5read.way) then
    if c5read.way = w & c5read.sector = s then
      c := c + 1;
    endif;
  endif;
  if !isundefined(c4.kind) then
    if c4.kind = OP_INSTALL & c4.fill.way = w & c4.fill.sector = s then
      c := c + 1;
    endif;
  endif;
  return c;
end;

function PrimaryReadsFor(r: AllocId): 0..WAYS*SECTORS+2;
var c: 0..WAYS*SECTORS+2;
begin
  c := 0;
  for w: WayId do
    for s: SectorId do
      if !isundefined(reads[w][s].way) then
        if reads[w][s].primary then
          if reads[w][s].alloc = r then
            c := c + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  if !isundefined(c5read.way) then
    if c5read.primary then
      if c5read.alloc = r then
        c := c + 1;
      endif;
    endif;
  endif;
  if !isundefined(c4.kind) then
    if c4.kind = OP_INSTALL then
      if c4.fill.primary then
        if c4.fill.alloc = r then
          c := c + 1;
        endif;
      endif;
    endif;
  endif;
  return c;
end;

-- No leak: each pending sector and each live allocation register has exactly
-- one outstanding read that will clear it, and the top may install any
-- outstanding read in the next slot.
invariant "pending exactly while its install read is out"
  forall w: WayId do forall s: SectorId do
    ReadsFor(w, s) = (flags[w][s].pending ? 1 : 0)
  endforall endforall;

invariant "live allocation register has exactly one primary read"
  forall r: AllocId do
    PrimaryReadsFor(r) = (alloc[r].live ? 1 : 0)
  endforall;
