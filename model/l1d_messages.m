-- L1D message protocol model

const
  PORTS: 2;
  SLOTS: 2;
  GIDS: 3;
  NUMBERS: 2;
  WAYS: 2;
  SECTORS: 2;
  ALLOCS: 2;
  MISSES: 2;
  EVENTS: 2;
  STORE_SLOTS: 2;

  -- cuts for run time, set per run by model.mk
  ADDRS: 1;
  REQUESTS: 3;
  PORT1_SLOTS: 1;

  -- An install loads its fill's permissions into the live allocation register
  -- of its way. False gives the rule without that load.
  ALLOC_TAKES_PERM: true;

type
  PortId: 0..PORTS-1;
  SlotId: scalarset(SLOTS);
  Rank: 0..SLOTS-1;
  GidId: 0..GIDS-1;
  NumberId: scalarset(NUMBERS);
  AddrId: 0..ADDRS-1;
  WayId: scalarset(WAYS);
  SectorId: 0..SECTORS-1;
  TagId: 0..(ADDRS-1)/SECTORS;
  AllocId: scalarset(ALLOCS);
  MissId: scalarset(MISSES);
  EventIdx: 0..EVENTS-1;
  EventCount: 0..EVENTS;
  Count: 0..PORTS*SLOTS+MISSES;
  StoreCount: 0..STORE_SLOTS;

  Op: enum { LOAD, STORE, INV_ALL, INV_ONE };
  Stage: enum { AT_PORT, QUEUED, WAITING };
  Status: enum { ST_OK, ST_L2_ERROR, ST_FAULT };
  EventKind: enum { READ_INSTALL, READ_ONLY, STORE_L2, STORE_DENIED };
  MissState: enum { MISS_WAIT, MISS_FILLED };
  JobKind: enum { RECYCLE, INVALIDATE };

  -- whose data it is, and whether a later store has superseded it
  Data: record
    gid: GidId;
    addr: AddrId;
    latest: boolean;
  end;

  Request: record
    op: Op;
    addr: AddrId;
    gid: GidId;
    stage: Stage;
    rank: Rank;
    number: NumberId;
  end;

  Sector: record
    valid: boolean;
    pending: boolean;
    poison: boolean;
    data: Data;
  end;

  Way: record
    tag: TagId;
    number: NumberId;
    readable: boolean;
    writable: boolean;
    sector: array [SectorId] of Sector;
  end;

  AllocReg: record
    live: boolean;
    way: WayId;
    tag: TagId;
    number: NumberId;
    readable: boolean;
    writable: boolean;
  end;

  Event: record
    kind: EventKind;
    port: PortId;
    slot: SlotId;
    addr: AddrId;
    number: NumberId;
    way: WayId;
    primary: boolean;
    alloc: AllocId;
    gid: GidId;
  end;

  MissEntry: record
    state: MissState;
    port: PortId;
    slot: SlotId;
    addr: AddrId;
    gid: GidId;
    number: NumberId;
    install: boolean;
    primary: boolean;
    way: WayId;
    alloc: AllocId;
    data: Data;
    err: boolean;
    responded: boolean;
    installed: boolean;
  end;

  Context: record
    gid: GidId;
    mapped: boolean;
    count: Count;
  end;

  Job: record
    active: boolean;
    kind: JobKind;
    number: NumberId;
    newgid: GidId;
    sweeping: boolean;
  end;

var
  port: array [PortId] of array [SlotId] of Request;
  way: array [WayId] of Way;
  alloc: array [AllocId] of AllocReg;
  lru: WayId;
  sweepActive: boolean;
  sweepNumber: NumberId;
  event: array [EventIdx] of Event;
  eventCount: EventCount;
  storeSlots: StoreCount;
  miss: array [MissId] of MissEntry;
  context: array [NumberId] of Context;
  lruNumber: NumberId;
  job: Job;

-- address map and L2 permissions

function TagOf(a: AddrId): TagId;
begin
  return a / SECTORS;
end;

function SectorOf(a: AddrId): SectorId;
begin
  return a % SECTORS;
end;

-- gid 1 may only read, gid 2 may only write
function Readable(g: GidId; t: TagId): boolean;
begin
  return g != 2;
end;

function Writable(g: GidId; t: TagId): boolean;
begin
  return g != 1;
end;

-- port 0 runs gids 0 and 2, port 1 runs gid 1
function PortRuns(p: PortId; g: GidId): boolean;
begin
  return (p = 0) = (g != 1);
end;

-- port slots

function Used(p: PortId): Count;
var n: Count;
begin
  n := 0;
  for s: SlotId do
    if !isundefined(port[p][s].op) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function CanIssue(p: PortId): boolean;
begin
  return Used(0) + Used(1) < REQUESTS & (p = 0 | Used(p) < PORT1_SLOTS);
end;

function IsOldest(p: PortId; s: SlotId; st: Stage): boolean;
begin
  if isundefined(port[p][s].op) then
    return false;
  endif;
  if port[p][s].stage != st then
    return false;
  endif;
  for o: SlotId do
    if !isundefined(port[p][o].op) then
      if port[p][o].stage = st & port[p][o].rank < port[p][s].rank then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function StoreQueued(p: PortId): boolean;
begin
  for s: SlotId do
    if !isundefined(port[p][s].op) then
      if port[p][s].op = STORE & port[p][s].stage = QUEUED then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Retire(p: PortId; s: SlotId);
var r: Rank;
begin
  r := port[p][s].rank;
  undefine port[p][s];
  for o: SlotId do
    if !isundefined(port[p][o].op) then
      if port[p][o].rank > r then
        port[p][o].rank := port[p][o].rank - 1;
      endif;
    endif;
  endfor;
end;

-- context table

function IsMapped(g: GidId): boolean;
begin
  return exists n: NumberId do context[n].mapped & context[n].gid = g endexists;
end;

function NumberOf(g: GidId): NumberId;
begin
  for n: NumberId do
    if context[n].mapped then
      if context[n].gid = g then
        return n;
      endif;
    endif;
  endfor;
  error "gid not mapped";
end;

procedure TouchNumber(n: NumberId);
begin
  for m: NumberId do
    if m != n then
      lruNumber := m;
    endif;
  endfor;
end;

procedure Release(n: NumberId);
begin
  assert context[n].count > 0 "in-flight count underflow";
  context[n].count := context[n].count - 1;
end;

-- translation at the port head

function HasFreeNumber(): boolean;
begin
  return exists n: NumberId do isundefined(context[n].gid) endexists;
end;

function CanTranslate(p: PortId; s: SlotId): boolean;
var g: GidId;
begin
  if !IsOldest(p, s, AT_PORT) then
    return false;
  endif;
  if port[p][s].op != LOAD & port[p][s].op != STORE then
    return false;
  endif;
  if port[p][s].op = STORE & StoreQueued(p) then
    return false;
  endif;
  g := port[p][s].gid;
  if IsMapped(g) then
    return !(job.active & job.kind = INVALIDATE & job.number = NumberOf(g));
  endif;
  return HasFreeNumber() & !(job.active & job.kind = RECYCLE & job.newgid = g);
end;

-- Map an unmapped gid to a free number first, then take the number.
procedure Translate(p: PortId; s: SlotId);
var n: NumberId; done: boolean;
begin
  if !IsMapped(port[p][s].gid) then
    done := false;
    for m: NumberId do
      if !done & isundefined(context[m].gid) then
        context[m].gid := port[p][s].gid;
        context[m].mapped := true;
        done := true;
      endif;
    endfor;
  endif;
  n := NumberOf(port[p][s].gid);
  port[p][s].number := n;
  port[p][s].stage := QUEUED;
  context[n].count := context[n].count + 1;
  TouchNumber(n);
end;

procedure NewRequest(p: PortId; s: SlotId; op: Op; a: AddrId; g: GidId);
begin
  port[p][s].op := op;
  port[p][s].stage := AT_PORT;
  port[p][s].rank := Used(p) - 1;
  if op = LOAD | op = STORE then
    port[p][s].addr := a;
  endif;
  if op != INV_ALL then
    port[p][s].gid := g;
  endif;
  if CanTranslate(p, s) then
    Translate(p, s);
  endif;
end;

-- bank lookup

function HasReg(w: WayId): boolean;
begin
  return exists r: AllocId do alloc[r].live & alloc[r].way = w endexists;
end;

function RegOf(w: WayId): AllocId;
begin
  for r: AllocId do
    if alloc[r].live then
      if alloc[r].way = w then
        return r;
      endif;
    endif;
  endfor;
  error "no allocation register for way";
end;

function EffTag(w: WayId): TagId;
begin
  if HasReg(w) then
    return alloc[RegOf(w)].tag;
  endif;
  return way[w].tag;
end;

function EffNumber(w: WayId): NumberId;
begin
  if HasReg(w) then
    return alloc[RegOf(w)].number;
  endif;
  return way[w].number;
end;

function EffReadable(w: WayId): boolean;
begin
  if HasReg(w) then
    return alloc[RegOf(w)].readable;
  endif;
  return way[w].readable;
end;

function EffWritable(w: WayId): boolean;
begin
  if HasReg(w) then
    return alloc[RegOf(w)].writable;
  endif;
  return way[w].writable;
end;

function Occupied(w: WayId): boolean;
begin
  return exists s: SectorId do way[w].sector[s].valid | way[w].sector[s].pending endexists;
end;

function HasPending(w: WayId): boolean;
begin
  return exists s: SectorId do way[w].sector[s].pending endexists;
end;

function Matches(w: WayId; t: TagId; n: NumberId): boolean;
begin
  return Occupied(w) & EffTag(w) = t & EffNumber(w) = n;
end;

function Hits(t: TagId; n: NumberId): boolean;
begin
  return exists w: WayId do Matches(w, t, n) endexists;
end;

function HitWay(t: TagId; n: NumberId): WayId;
begin
  for w: WayId do
    if Matches(w, t, n) then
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

-- events and responses

procedure PushEvent(kind: EventKind; p: PortId; s: SlotId; a: AddrId; n: NumberId);
begin
  assert eventCount < EVENTS "event FIFO overflow";
  undefine event[eventCount];
  event[eventCount].kind := kind;
  event[eventCount].port := p;
  event[eventCount].slot := s;
  event[eventCount].addr := a;
  event[eventCount].number := n;
  event[eventCount].gid := port[p][s].gid;
  event[eventCount].primary := false;
  eventCount := eventCount + 1;
end;

procedure PopEvent();
begin
  for i: EventIdx do
    if i < EVENTS-1 then
      event[i] := event[i+1];
    endif;
  endfor;
  undefine event[EVENTS-1];
  eventCount := eventCount - 1;
end;

-- Check a load response against the request it answers, then retire it.
procedure LoadResponse(p: PortId; s: SlotId; st: Status; d: Data);
begin
  alias q: port[p][s] do
    assert !isundefined(q.op) "response to an empty port slot";
    assert q.op = LOAD & q.stage = WAITING "response the request does not expect";
    if st = ST_OK then
      assert Readable(q.gid, TagOf(q.addr)) "data returned without read permission";
      assert d.gid = q.gid "load returned another space's data";
      assert d.addr = q.addr "load returned another address's data";
    elsif st = ST_FAULT then
      assert !Readable(q.gid, TagOf(q.addr)) "permission fault on a readable line";
    endif;
  endalias;
  Retire(p, s);
end;

procedure StoreAck(p: PortId; s: SlotId; st: Status);
begin
  alias q: port[p][s] do
    assert !isundefined(q.op) "acknowledgement to an empty port slot";
    assert q.op = STORE & q.stage = WAITING "acknowledgement the request does not expect";
    if st = ST_FAULT then
      assert !Writable(q.gid, TagOf(q.addr)) "store denied on a writable line";
    endif;
    Release(q.number);
  endalias;
  Retire(p, s);
end;

-- bank operations

procedure BankLoad(p: PortId; s: SlotId);
var t: TagId; sec: SectorId; n: NumberId; w: WayId; found: boolean; d: Data;
begin
  alias q: port[p][s] do
    t := TagOf(q.addr);
    sec := SectorOf(q.addr);
    n := q.number;
    q.stage := WAITING;

    if Hits(t, n) then
      w := HitWay(t, n);
      alias sc: way[w].sector[sec] do
        if sc.valid then
          if EffReadable(w) then
            TouchWay(w);
            d := sc.data;
            assert d.latest "load hit returned data older than a store issued before it";
            Release(n);
            LoadResponse(p, s, ST_OK, d);
          else
            undefine d;
            Release(n);
            LoadResponse(p, s, ST_FAULT, d);
          endif;
        elsif sc.pending then
          TouchWay(w);
          PushEvent(READ_ONLY, p, s, q.addr, n);
        else
          TouchWay(w);
          sc.pending := true;
          sc.poison := false;
          PushEvent(READ_INSTALL, p, s, q.addr, n);
          event[eventCount-1].way := w;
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
      if !found | (forall r: AllocId do alloc[r].live endforall) then
        PushEvent(READ_ONLY, p, s, q.addr, n);
      else
        assert !HasReg(w) "allocation register already holds the victim way";
        for v: SectorId do
          way[w].sector[v].valid := false;
          undefine way[w].sector[v].data;
        endfor;
        way[w].sector[sec].pending := true;
        way[w].sector[sec].poison := false;
        TouchWay(w);
        PushEvent(READ_INSTALL, p, s, q.addr, n);
        event[eventCount-1].way := w;
        event[eventCount-1].primary := true;
        found := false;
        for r: AllocId do
          if !found & !alloc[r].live then
            found := true;
            alloc[r].live := true;
            alloc[r].way := w;
            alloc[r].tag := t;
            alloc[r].number := n;
            alloc[r].readable := false;
            alloc[r].writable := false;
            event[eventCount-1].alloc := r;
          endif;
        endfor;
      endif;
    endif;
  endalias;
end;

-- Mark every copy of a space's address older than the store now issued.
procedure Supersede(g: GidId; a: AddrId);
begin
  for w: WayId do
    for v: SectorId do
      if way[w].sector[v].valid then
        if way[w].sector[v].data.gid = g & way[w].sector[v].data.addr = a then
          way[w].sector[v].data.latest := false;
        endif;
      endif;
    endfor;
  endfor;
  for e: MissId do
    if !isundefined(miss[e].state) then
      if !isundefined(miss[e].data.gid) then
        if miss[e].data.gid = g & miss[e].data.addr = a then
          miss[e].data.latest := false;
        endif;
      endif;
    endif;
  endfor;
end;

procedure BankStore(p: PortId; s: SlotId);
var t: TagId; sec: SectorId; n: NumberId; w: WayId; d: Data; denied: boolean;
begin
  alias q: port[p][s] do
    t := TagOf(q.addr);
    sec := SectorOf(q.addr);
    n := q.number;
    d.gid := q.gid;
    d.addr := q.addr;
    d.latest := true;
    q.stage := WAITING;
    storeSlots := storeSlots + 1;

    -- L2 takes the store in issue order where the line allows it
    denied := false;
    if Hits(t, n) then
      w := HitWay(t, n);
      denied := way[w].sector[sec].valid & !EffWritable(w);
    endif;
    if !denied & Writable(q.gid, t) then
      Supersede(q.gid, q.addr);
    endif;

    if Hits(t, n) then
      w := HitWay(t, n);
      TouchWay(w);
      alias sc: way[w].sector[sec] do
        if sc.valid then
          if EffWritable(w) then
            sc.data := d;
            PushEvent(STORE_L2, p, s, q.addr, n);
          else
            PushEvent(STORE_DENIED, p, s, q.addr, n);
          endif;
        elsif sc.pending then
          sc.poison := true;
          PushEvent(STORE_L2, p, s, q.addr, n);
        else
          PushEvent(STORE_L2, p, s, q.addr, n);
        endif;
      endalias;
    else
      PushEvent(STORE_L2, p, s, q.addr, n);
    endif;
  endalias;
end;

procedure BankInstall(e: MissId);
var sec: SectorId; w: WayId; rd, wr: boolean;
begin
  alias m: miss[e] do
    sec := SectorOf(m.addr);
    w := m.way;
    rd := Readable(m.gid, TagOf(m.addr));
    wr := Writable(m.gid, TagOf(m.addr));
    assert way[w].sector[sec].pending "install to a sector that is not pending";

    way[w].tag := TagOf(m.addr);
    way[w].number := m.number;
    way[w].readable := rd;
    way[w].writable := wr;

    alias sc: way[w].sector[sec] do
      if !sc.poison & !m.err then
        assert m.data.latest "fill installs data older than a store it missed";
        sc.valid := true;
        sc.data := m.data;
      endif;
      sc.pending := false;
      sc.poison := false;
    endalias;

    if ALLOC_TAKES_PERM & HasReg(w) then
      alloc[RegOf(w)].readable := rd;
      alloc[RegOf(w)].writable := wr;
    endif;

    if m.primary then
      assert alloc[m.alloc].live "primary fill frees a free allocation register";
      assert alloc[m.alloc].way = w "primary fill frees another way's register";
      undefine alloc[m.alloc];
      alloc[m.alloc].live := false;
    endif;
  endalias;
end;

procedure Sweep(n: NumberId);
begin
  for w: WayId do
    if EffNumber(w) = n then
      for s: SectorId do
        way[w].sector[s].valid := false;
        undefine way[w].sector[s].data;
        if way[w].sector[s].pending then
          way[w].sector[s].poison := true;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure InvalidateAll();
begin
  for w: WayId do
    for s: SectorId do
      way[w].sector[s].valid := false;
      undefine way[w].sector[s].data;
      if way[w].sector[s].pending then
        way[w].sector[s].poison := true;
      endif;
    endfor;
  endfor;
end;

-- Drop macro fields nothing can read: permissions of a way with no valid
-- sector, and the whole entry while an allocation register stands for it.
procedure Tidy();
begin
  for w: WayId do
    if !(exists v: SectorId do way[w].sector[v].valid endexists) then
      undefine way[w].readable;
      undefine way[w].writable;
      if ALLOC_TAKES_PERM & HasReg(w) then
        alloc[RegOf(w)].readable := false;
        alloc[RegOf(w)].writable := false;
      endif;
    endif;
    if HasReg(w) then
      undefine way[w].tag;
      undefine way[w].number;
      undefine way[w].readable;
      undefine way[w].writable;
    endif;
  endfor;
end;

procedure FreeMissIfDone(e: MissId);
begin
  if miss[e].responded & (miss[e].installed | !miss[e].install) then
    Release(miss[e].number);
    undefine miss[e];
  endif;
end;

-- Macro contents are not reset: both ways start with one stale tag.
startstate "reset"
begin
  undefine port;
  undefine way;
  for w: WayId do
    way[w].tag := 0;
    way[w].readable := true;
    way[w].writable := true;
    for s: SectorId do
      way[w].sector[s].valid := false;
      way[w].sector[s].pending := false;
      way[w].sector[s].poison := false;
    endfor;
  endfor;
  undefine alloc;
  for r: AllocId do
    alloc[r].live := false;
  endfor;
  undefine context;
  for n: NumberId do
    context[n].mapped := false;
    context[n].count := 0;
    for w: WayId do
      way[w].number := n;
    endfor;
    lruNumber := n;
  endfor;
  for w: WayId do
    lru := w;
  endfor;
  sweepActive := false;
  undefine sweepNumber;
  undefine event;
  eventCount := 0;
  storeSlots := 0;
  undefine miss;
  undefine job;
  job.active := false;
end;

-- load/store unit

ruleset p: PortId; s: SlotId; g: GidId; a: AddrId do
  rule "issue load"
    isundefined(port[p][s].op) & CanIssue(p) & PortRuns(p, g)
  ==>
  begin
    NewRequest(p, s, LOAD, a, g);
  end;

  rule "issue store"
    isundefined(port[p][s].op) & CanIssue(p) & PortRuns(p, g)
  ==>
  begin
    NewRequest(p, s, STORE, a, g);
  end;
endruleset;

ruleset s: SlotId do
  rule "issue invalidate all"
    isundefined(port[0][s].op) & CanIssue(0)
  ==>
  begin
    NewRequest(0, s, INV_ALL, 0, 0);
  end;
endruleset;

ruleset s: SlotId; g: GidId do
  rule "issue invalidate space"
    isundefined(port[0][s].op) & CanIssue(0) & g != 2
  ==>
  begin
    NewRequest(0, s, INV_ONE, 0, g);
  end;
endruleset;

-- top: translation, numbers and recycling

ruleset p: PortId; s: SlotId do
  rule "translate"
    CanTranslate(p, s)
  ==>
  begin
    Translate(p, s);
  end;

  rule "start recycle"
    IsOldest(p, s, AT_PORT)
    & (port[p][s].op = LOAD | port[p][s].op = STORE)
    & !IsMapped(port[p][s].gid)
    & !job.active
    & (forall n: NumberId do !isundefined(context[n].gid) endforall)
  ==>
  begin
    assert context[lruNumber].mapped "recycling an unmapped number";
    context[lruNumber].mapped := false;
    job.active := true;
    job.kind := RECYCLE;
    job.number := lruNumber;
    job.newgid := port[p][s].gid;
    job.sweeping := false;
  end;
endruleset;

ruleset s: SlotId do
  rule "invalidate all"
    IsOldest(0, s, AT_PORT) & port[0][s].op = INV_ALL & !job.active
  ==>
  begin
    InvalidateAll();
    Tidy();
    Retire(0, s);
  end;

  rule "invalidate space"
    IsOldest(0, s, AT_PORT) & port[0][s].op = INV_ONE & !job.active
  ==>
  begin
    if !IsMapped(port[0][s].gid) then
      Retire(0, s);
    else
      port[0][s].stage := WAITING;
      job.active := true;
      job.kind := INVALIDATE;
      job.number := NumberOf(port[0][s].gid);
      undefine job.newgid;
      job.sweeping := false;
    endif;
  end;
endruleset;

rule "start sweep"
  job.active & !job.sweeping & context[job.number].count = 0
==>
begin
  job.sweeping := true;
  assert !sweepActive "sweep started twice";
  sweepActive := true;
  sweepNumber := job.number;
end;

-- One set, so one sweep step covers the bank and sweep_done follows.
rule "sweep step"
  sweepActive
==>
var n: NumberId;
begin
  n := sweepNumber;
  Sweep(n);
  Tidy();
  sweepActive := false;
  undefine sweepNumber;

  assert job.active & job.sweeping & job.number = n "sweep_done the top does not expect";
  for w: WayId do
    for v: SectorId do
      if EffNumber(w) = n then
        assert !way[w].sector[v].valid "valid line of the swept number";
        assert !way[w].sector[v].pending "pending sector of a drained number";
      endif;
    endfor;
  endfor;
  if job.kind = RECYCLE then
    assert context[n].count = 0 "number reused before its in-flight count drained";
    for r: AllocId do
      assert !(alloc[r].live & alloc[r].number = n) "number reused with a live allocation register";
    endfor;
    context[n].gid := job.newgid;
    context[n].mapped := true;
    TouchNumber(n);
  else
    for i: SlotId do
      if !isundefined(port[0][i].op) then
        if port[0][i].op = INV_ONE & port[0][i].stage = WAITING then
          Retire(0, i);
        endif;
      endif;
    endfor;
  endif;
  undefine job;
  job.active := false;
end;

-- bank issue from the queue heads

ruleset p: PortId; s: SlotId do
  rule "bank issue load"
    IsOldest(p, s, QUEUED) & port[p][s].op = LOAD & eventCount < EVENTS
  ==>
  begin
    assert context[port[p][s].number].gid = port[p][s].gid "request carries a number of another space";
    BankLoad(p, s);
    Tidy();
  end;

  rule "bank issue store"
    IsOldest(p, s, QUEUED) & port[p][s].op = STORE & eventCount < EVENTS
    & storeSlots < STORE_SLOTS
  ==>
  begin
    assert context[port[p][s].number].gid = port[p][s].gid "request carries a number of another space";
    BankStore(p, s);
  end;
endruleset;

-- L2 interface: event FIFO head, in issue order

-- A store behind the read in the FIFO was issued after it, and L2 has not
-- taken it yet, so the read's data is already older than that store.
function LaterStore(n: NumberId; a: AddrId): boolean;
begin
  for i: EventIdx do
    if i > 0 & i < eventCount then
      if event[i].kind = STORE_L2 & event[i].number = n & event[i].addr = a then
        if Writable(context[n].gid, TagOf(a)) then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure CheckHead();
var g: GidId;
begin
  alias ev: event[0] do
    g := context[ev.number].gid;
    assert g = ev.gid "L2 request carries another space's gid";
    assert !isundefined(port[ev.port][ev.slot].op) "event for an empty port slot";
  endalias;
end;

ruleset e: MissId do
  rule "send read to L2"
    eventCount > 0 & (event[0].kind = READ_INSTALL | event[0].kind = READ_ONLY)
    & isundefined(miss[e].state)
  ==>
  var g: GidId;
  begin
    CheckHead();
    alias ev: event[0] do
      g := context[ev.number].gid;
      miss[e].state := MISS_WAIT;
      miss[e].port := ev.port;
      miss[e].slot := ev.slot;
      miss[e].addr := ev.addr;
      miss[e].gid := g;
      miss[e].number := ev.number;
      miss[e].install := ev.kind = READ_INSTALL;
      miss[e].primary := ev.primary;
      if ev.kind = READ_INSTALL then
        miss[e].way := ev.way;
      endif;
      if ev.primary then
        miss[e].alloc := ev.alloc;
      endif;
      miss[e].data.gid := g;
      miss[e].data.addr := ev.addr;
      miss[e].data.latest := !LaterStore(ev.number, ev.addr);
      miss[e].responded := false;
      miss[e].installed := false;
    endalias;
    PopEvent();
  end;
endruleset;

rule "send store to L2"
  eventCount > 0 & event[0].kind = STORE_L2
==>
begin
  CheckHead();
  storeSlots := storeSlots - 1;
  StoreAck(event[0].port, event[0].slot, ST_OK);
  PopEvent();
end;

rule "drop denied store"
  eventCount > 0 & event[0].kind = STORE_DENIED
==>
begin
  CheckHead();
  storeSlots := storeSlots - 1;
  StoreAck(event[0].port, event[0].slot, ST_FAULT);
  PopEvent();
end;

-- L2 answers reads in any order, with or without error

ruleset e: MissId; err: boolean do
  rule "L2 fill"
    !isundefined(miss[e].state) & miss[e].state = MISS_WAIT
  ==>
  begin
    miss[e].state := MISS_FILLED;
    miss[e].err := err;
    if err then
      undefine miss[e].data;
    endif;
  end;
endruleset;

-- miss table: response and install, in either order

ruleset e: MissId do
  rule "miss response"
    !isundefined(miss[e].state) & miss[e].state = MISS_FILLED & !miss[e].responded
  ==>
  var st: Status; d: Data;
  begin
    alias m: miss[e] do
      undefine d;
      if m.err then
        st := ST_L2_ERROR;
      elsif !Readable(m.gid, TagOf(m.addr)) then
        st := ST_FAULT;
      else
        st := ST_OK;
        d := m.data;
      endif;
      LoadResponse(m.port, m.slot, st, d);
      m.responded := true;
      undefine m.port;
      undefine m.slot;
      if !m.install | m.installed then
        undefine m.data;
      endif;
    endalias;
    FreeMissIfDone(e);
  end;

  rule "fill install"
    !isundefined(miss[e].state) & miss[e].state = MISS_FILLED
    & miss[e].install & !miss[e].installed
  ==>
  begin
    BankInstall(e);
    Tidy();
    miss[e].installed := true;
    if miss[e].responded then
      undefine miss[e].data;
    endif;
    FreeMissIfDone(e);
  end;
endruleset;

-- invariants

function Holders(n: NumberId): Count;
var c: Count;
begin
  c := 0;
  for p: PortId do
    for s: SlotId do
      if !isundefined(port[p][s].op) then
        if (port[p][s].op = LOAD | port[p][s].op = STORE) & port[p][s].stage != AT_PORT then
          if port[p][s].number = n then
            c := c + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  for e: MissId do
    if !isundefined(miss[e].state) then
      if miss[e].responded & miss[e].number = n then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

function InstallReads(w: WayId; s: SectorId): Count;
var c: Count;
begin
  c := 0;
  for i: EventIdx do
    if i < eventCount then
      if event[i].kind = READ_INSTALL then
        if event[i].way = w & SectorOf(event[i].addr) = s then
          c := c + 1;
        endif;
      endif;
    endif;
  endfor;
  for e: MissId do
    if !isundefined(miss[e].state) then
      if miss[e].install & !miss[e].installed then
        if miss[e].way = w & SectorOf(miss[e].addr) = s then
          c := c + 1;
        endif;
      endif;
    endif;
  endfor;
  return c;
end;

invariant "one way holds one line"
  forall w: WayId do forall s: SectorId do
    way[w].sector[s].valid ->
      (way[w].sector[s].data.addr = s + SECTORS * EffTag(w)
       & way[w].sector[s].data.gid = context[EffNumber(w)].gid)
  endforall endforall;

invariant "cached data is the latest"
  forall w: WayId do forall s: SectorId do
    way[w].sector[s].valid -> way[w].sector[s].data.latest
  endforall endforall;

invariant "no tag twice in a set"
  forall v: WayId do forall w: WayId do
    (v != w & Occupied(v) & Occupied(w)) ->
      !(EffTag(v) = EffTag(w) & EffNumber(v) = EffNumber(w))
  endforall endforall;

invariant "allocation register holds a pending way"
  forall r: AllocId do
    alloc[r].live -> HasPending(alloc[r].way)
  endforall;

invariant "no two allocation registers hold one way"
  forall r: AllocId do forall u: AllocId do
    (r != u & alloc[r].live & alloc[u].live) -> alloc[r].way != alloc[u].way
  endforall endforall;

invariant "pending exactly while its install read is out"
  forall w: WayId do forall s: SectorId do
    InstallReads(w, s) = (way[w].sector[s].pending ? 1 : 0)
  endforall endforall;

invariant "in-flight count matches"
  forall n: NumberId do context[n].count = Holders(n) endforall;

function PrimaryReads(r: AllocId): Count;
var c: Count;
begin
  c := 0;
  for i: EventIdx do
    if i < eventCount then
      if event[i].kind = READ_INSTALL & event[i].primary then
        if event[i].alloc = r then
          c := c + 1;
        endif;
      endif;
    endif;
  endfor;
  for e: MissId do
    if !isundefined(miss[e].state) then
      if miss[e].primary & !miss[e].installed then
        if miss[e].alloc = r then
          c := c + 1;
        endif;
      endif;
    endif;
  endfor;
  return c;
end;

-- messages on their way to a waiting request: an event or an unanswered miss
function Answers(p: PortId; s: SlotId): Count;
var c: Count;
begin
  c := 0;
  for i: EventIdx do
    if i < eventCount then
      if event[i].port = p & event[i].slot = s then
        c := c + 1;
      endif;
    endif;
  endfor;
  for e: MissId do
    if !isundefined(miss[e].state) then
      if !miss[e].responded then
        if miss[e].port = p & miss[e].slot = s then
          c := c + 1;
        endif;
      endif;
    endif;
  endfor;
  return c;
end;

-- No leak: every held resource has exactly one message that will release it.
invariant "live allocation register has exactly one primary read"
  forall r: AllocId do PrimaryReads(r) = (alloc[r].live ? 1 : 0) endforall;

invariant "every waiting request has exactly one answer on its way"
  forall p: PortId do forall s: SlotId do
    (!isundefined(port[p][s].op) & (port[p][s].op = LOAD | port[p][s].op = STORE)
     & port[p][s].stage = WAITING) -> Answers(p, s) = 1
  endforall endforall;

invariant "an invalidate waits only on its own sweep"
  forall s: SlotId do
    (!isundefined(port[0][s].op) & port[0][s].op = INV_ONE & port[0][s].stage = WAITING)
      -> (job.active & job.kind = INVALIDATE)
  endforall;
