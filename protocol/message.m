-- one bank, one set of two ways, three lines of that set
const
  WAYS : 2;
  LINES : 3;
  ENTRIES : 2;
  SLOTS : 2;
  LOADS : 4;
  STORES : 2;
  PROBES : 2;
  RESERVE : 1;

  -- fixes (each one set false gives a counterexample)
  FIX_O2 : true;
  FIX_WF : true;
  FIX_L4 : true;
  FIX_O4 : true;
  FIX_L5 : true;

type
  Way : scalarset(WAYS);
  Line : scalarset(LINES);
  Entry : scalarset(ENTRIES);
  LoadId : 0..LOADS-1;
  LoadCount : 0..LOADS;
  StoreCount : 0..STORES;
  ProbeCount : 0..PROBES;
  Value : 0..STORES;
  WriteIndex : 0..STORES-1;

  Op : enum { LOAD, STORE, PROBE };
  EntryState : enum { E_FREE, E_ALLOC, E_FETCH, E_BEAT1, E_LANDED };
  ReadState : enum { R_IDLE, R_OUT, R_BEAT0, R_BEAT1 };
  LoadState : enum { L_NONE, L_HEAD, L_MERGED, L_READY, L_DONE };

  WayRecord : record
    valid : boolean;
    reserved : boolean;
    nyr : boolean;
    tag : Line;
    data : Value;
  end;

  EntryRecord : record
    state : EntryState;
    line : Line;
    way : Way;
    probe : boolean;
    merged : boolean;
    failed : boolean;
  end;

  -- AXI read of one line, indexed by its ID (the entry)
  ReadRecord : record
    state : ReadState;
    line : Line;
    value : Value;
    failed : boolean;
  end;

  -- AXI write of one block; one AWID, so served and answered in order
  WriteRecord : record
    line : Line;
    value : Value;
    served : boolean;
  end;

  LoadRecord : record
    state : LoadState;
    line : Line;
    expect : Value;
    entry : Entry;
    way : Way;
    failed : boolean;
  end;

  Request : record
    valid : boolean;
    op : Op;
    line : Line;
    load : LoadId;
    value : Value;
    full : boolean;
  end;

var
  ways : array [Way] of WayRecord;
  entries : array [Entry] of EntryRecord;
  reads : array [Entry] of ReadRecord;
  writes : array [WriteIndex] of WriteRecord;
  write_count : 0..STORES;
  coarse_hold : boolean;
  memory : array [Line] of Value;
  golden : array [Line] of Value;
  loads : array [LoadId] of LoadRecord;
  head : Request;
  load_count : LoadCount;
  store_count : StoreCount;
  probe_count : ProbeCount;

function Hit(l : Line) : boolean;
begin
  for w : Way do
    if ways[w].valid & ways[w].tag = l then return true; end;
  end;
  return false;
end;

function Pending(l : Line) : boolean;
begin
  for e : Entry do
    if entries[e].state != E_FREE & entries[e].line = l then return true; end;
  end;
  return false;
end;

function FreeEntries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if entries[e].state = E_FREE then n := n + 1; end;
  end;
  return n;
end;

function SlotsUsed() : 0..LOADS;
var n : 0..LOADS;
begin
  n := 0;
  for i : LoadId do
    if loads[i].state = L_MERGED | loads[i].state = L_READY then n := n + 1; end;
  end;
  return n;
end;

function WriteOutstanding(l : Line) : boolean;
begin
  for i : WriteIndex do
    if i < write_count & writes[i].line = l then return true; end;
  end;
  return false;
end;

-- the fetch hold is exact, or in its coarsest form holds every fetch while any write is outstanding
function WriteHold(l : Line) : boolean;
begin
  if coarse_hold then return write_count > 0; end;
  return WriteOutstanding(l);
end;

function DemandEligible(w : Way) : boolean;
begin
  if FIX_O4 & ways[w].reserved then return false; end;
  if !FIX_L4 & ways[w].valid & ways[w].nyr then return false; end;
  return true;
end;

function ProbeEligible(w : Way) : boolean;
begin
  if FIX_O4 & ways[w].reserved then return false; end;
  if ways[w].valid & ways[w].nyr then return false; end;
  return true;
end;

procedure ClearHead();
begin
  head.valid := false;
  undefine head.op;
  undefine head.line;
  undefine head.load;
  undefine head.value;
  undefine head.full;
end;

procedure Allocate(e : Entry; w : Way; l : Line; probe : boolean);
begin
  entries[e].state := E_ALLOC;
  entries[e].line := l;
  entries[e].way := w;
  entries[e].probe := probe;
  entries[e].merged := !probe;
  entries[e].failed := false;
  ways[w].valid := false;
  ways[w].reserved := true;
  ways[w].nyr := false;
  ways[w].tag := l;
  undefine ways[w].data;
end;

procedure Release(e : Entry);
var w : Way;
begin
  w := entries[e].way;
  ways[w].reserved := false;
  if !ways[w].valid then
    undefine ways[w].tag;
    undefine ways[w].data;
    ways[w].nyr := false;
  end;
  entries[e].state := E_FREE;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].probe;
  undefine entries[e].merged;
  undefine entries[e].failed;
end;

procedure Complete(i : LoadId; value : Value; failed : boolean);
begin
  if !failed & value != loads[i].expect then
    error "load returned a value other than the latest earlier store";
  end;
  loads[i].state := L_DONE;
  undefine loads[i].line;
  undefine loads[i].expect;
  undefine loads[i].entry;
  undefine loads[i].way;
  undefine loads[i].failed;
end;

-- both forms of the fetch hold are explored
ruleset coarse : boolean do
  startstate
  begin
    coarse_hold := coarse;
    for w : Way do
      ways[w].valid := false;
      ways[w].reserved := false;
      ways[w].nyr := false;
      undefine ways[w].tag;
      undefine ways[w].data;
    end;
    for e : Entry do
      entries[e].state := E_FREE;
      undefine entries[e].line;
      undefine entries[e].way;
      undefine entries[e].probe;
      undefine entries[e].merged;
      undefine entries[e].failed;
      reads[e].state := R_IDLE;
      undefine reads[e].line;
      undefine reads[e].value;
      undefine reads[e].failed;
    end;
    for i : WriteIndex do
      undefine writes[i];
    end;
    write_count := 0;
    for l : Line do
      memory[l] := 0;
      golden[l] := 0;
    end;
    for i : LoadId do
      loads[i].state := L_NONE;
      undefine loads[i].line;
      undefine loads[i].expect;
      undefine loads[i].entry;
      undefine loads[i].way;
      undefine loads[i].failed;
    end;
    ClearHead();
    load_count := 0;
    store_count := 0;
    probe_count := 0;
  end;
end;

-- command and probe issue into the bank input, in order
ruleset l : Line do

  rule "issue load"
    !head.valid & load_count < LOADS
  ==>
  begin
    head.valid := true;
    head.op := LOAD;
    head.line := l;
    head.load := load_count;
    loads[load_count].state := L_HEAD;
    loads[load_count].line := l;
    load_count := load_count + 1;
  end;

  ruleset full : boolean do
    rule "issue store"
      !head.valid & store_count < STORES
    ==>
    begin
      store_count := store_count + 1;
      head.valid := true;
      head.op := STORE;
      head.line := l;
      head.value := store_count;
      head.full := full;
    end;
  end;

  rule "issue probe"
    !head.valid & probe_count < PROBES
  ==>
  begin
    probe_count := probe_count + 1;
    head.valid := true;
    head.op := PROBE;
    head.line := l;
  end;

end;

-- load lookup
ruleset w : Way do
  rule "load hit"
    head.valid & head.op = LOAD & ways[w].valid & ways[w].tag = head.line
  ==>
  var i : LoadId;
  begin
    i := head.load;
    loads[i].expect := golden[head.line];
    ways[w].nyr := false;
    Complete(i, ways[w].data, false);
    ClearHead();
  end;
end;

ruleset e : Entry do
  rule "load merge"
    head.valid & head.op = LOAD & !Hit(head.line)
    & entries[e].state != E_FREE & entries[e].line = head.line
    & SlotsUsed() < SLOTS
  ==>
  var i : LoadId;
  begin
    i := head.load;
    loads[i].expect := golden[head.line];
    loads[i].entry := e;
    loads[i].way := entries[e].way;
    entries[e].merged := true;
    if entries[e].state = E_LANDED then
      loads[i].state := L_READY;
      loads[i].failed := entries[e].failed;
    else
      loads[i].state := L_MERGED;
    end;
    ClearHead();
  end;
end;

ruleset e : Entry; w : Way do
  rule "load allocate"
    head.valid & head.op = LOAD & !Hit(head.line) & !Pending(head.line)
    & entries[e].state = E_FREE & DemandEligible(w) & SlotsUsed() < SLOTS
  ==>
  var i : LoadId;
  begin
    i := head.load;
    loads[i].expect := golden[head.line];
    loads[i].entry := e;
    loads[i].way := w;
    loads[i].state := L_MERGED;
    Allocate(e, w, head.line, false);
    ClearHead();
  end;
end;

-- store lookup; the bank input stalls while the store waits
rule "store"
  head.valid & head.op = STORE & !(FIX_O2 & Pending(head.line))
==>
var l : Line;
begin
  l := head.line;
  for w : Way do
    if ways[w].valid & ways[w].tag = l then
      if head.full then
        ways[w].data := head.value;
      else
        ways[w].valid := false;
        ways[w].nyr := false;
        undefine ways[w].data;
        if !ways[w].reserved then undefine ways[w].tag; end;
      end;
    end;
  end;
  golden[l] := head.value;
  writes[write_count].line := l;
  writes[write_count].value := head.value;
  writes[write_count].served := false;
  write_count := write_count + 1;
  ClearHead();
end;

-- probe lookup; a probe never stalls, it is done or retried later
rule "probe hit or pending"
  head.valid & head.op = PROBE & (Hit(head.line) | Pending(head.line))
==>
begin
  for w : Way do
    if ways[w].valid & ways[w].tag = head.line then ways[w].nyr := true; end;
  end;
  ClearHead();
end;

ruleset e : Entry; w : Way do
  rule "probe allocate"
    head.valid & head.op = PROBE & !Hit(head.line) & !Pending(head.line)
    & entries[e].state = E_FREE & FreeEntries() > RESERVE & ProbeEligible(w)
  ==>
  begin
    Allocate(e, w, head.line, true);
    ClearHead();
  end;
end;

rule "probe retry"
  head.valid & head.op = PROBE & !Hit(head.line) & !Pending(head.line)
  & !(FreeEntries() > RESERVE & exists w : Way do ProbeEligible(w) end)
==>
begin
  ClearHead();
end;

-- line fetch; held while a write to its line is outstanding, in the coarse form while any write is
ruleset e : Entry do
  rule "fetch"
    entries[e].state = E_ALLOC & !(FIX_WF & WriteHold(entries[e].line))
  ==>
  begin
    if reads[e].state != R_IDLE then error "fetch with its ID still outstanding"; end;
    reads[e].state := R_OUT;
    reads[e].line := entries[e].line;
    entries[e].state := E_FETCH;
  end;
end;

-- memory, any order between reads and against writes
ruleset e : Entry; failed : boolean do
  rule "memory serves read"
    reads[e].state = R_OUT
  ==>
  begin
    reads[e].state := R_BEAT0;
    reads[e].value := memory[reads[e].line];
    reads[e].failed := failed;
  end;
end;

rule "memory serves write"
  exists i : WriteIndex do i < write_count & !writes[i].served end
==>
var done : boolean;
begin
  done := false;
  for i : WriteIndex do
    if !done & i < write_count & !writes[i].served then
      memory[writes[i].line] := writes[i].value;
      writes[i].served := true;
      done := true;
    end;
  end;
end;

rule "write response"
  write_count > 0 & writes[0].served
==>
begin
  for i : WriteIndex do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- refill beats
ruleset e : Entry do
  rule "refill beat 0"
    reads[e].state = R_BEAT0
  ==>
  begin
    if entries[e].state != E_FETCH then error "refill beat 0 for an entry that is not fetching"; end;
    if !reads[e].failed then ways[entries[e].way].data := reads[e].value; end;
    entries[e].state := E_BEAT1;
    reads[e].state := R_BEAT1;
  end;

  rule "refill beat 1 lands"
    reads[e].state = R_BEAT1
  ==>
  var w : Way;
  begin
    if entries[e].state != E_BEAT1 then error "refill beat 1 for an entry that has no beat 0"; end;
    w := entries[e].way;
    entries[e].failed := reads[e].failed;
    if !reads[e].failed then
      ways[w].valid := true;
      ways[w].data := reads[e].value;
      ways[w].nyr := entries[e].probe & !entries[e].merged;
    else
      undefine ways[w].data;
    end;
    for i : LoadId do
      if loads[i].state = L_MERGED & loads[i].entry = e then
        loads[i].state := L_READY;
        loads[i].failed := reads[e].failed;
      end;
    end;
    entries[e].state := E_LANDED;
    reads[e].state := R_IDLE;
    undefine reads[e].line;
    undefine reads[e].value;
    undefine reads[e].failed;
    if !FIX_L5 then Release(e); end;
  end;

  rule "release entry"
    entries[e].state = E_LANDED
    & !(exists i : LoadId do loads[i].state = L_READY & loads[i].entry = e end)
  ==>
  begin
    Release(e);
  end;
end;

-- replay drain into the load queue
ruleset i : LoadId do
  rule "replay"
    loads[i].state = L_READY
  ==>
  var w : Way;
  begin
    w := loads[i].way;
    if loads[i].failed then
      Complete(i, 0, true);
    else
      if !ways[w].valid | ways[w].tag != loads[i].line then
        error "replay reads a way that no longer holds its line";
      end;
      Complete(i, ways[w].data, false);
    end;
  end;
end;

rule "quiescent"
  !head.valid & load_count = LOADS & store_count = STORES & probe_count = PROBES
  & write_count = 0 & FreeEntries() = ENTRIES
==>
begin
end;

-- ownership
invariant "a line is valid in one way at most"
  forall v : Way do forall w : Way do
    v = w | !(ways[v].valid & ways[w].valid) | ways[v].tag != ways[w].tag
  end end;

invariant "a live entry owns its reserved way"
  forall e : Entry do
    entries[e].state = E_FREE
    | (ways[entries[e].way].reserved & ways[entries[e].way].tag = entries[e].line)
  end;

invariant "a reserved way belongs to one live entry"
  forall w : Way do
    !ways[w].reserved
    | (exists e : Entry do entries[e].state != E_FREE & entries[e].way = w end
       & forall d : Entry do forall e : Entry do
           d = e | entries[d].state = E_FREE | entries[e].state = E_FREE
           | entries[d].way != w | entries[e].way != w
         end end)
  end;

invariant "one live entry per line"
  forall d : Entry do forall e : Entry do
    d = e | entries[d].state = E_FREE | entries[e].state = E_FREE
    | entries[d].line != entries[e].line
  end end;

invariant "a pending line is held only in its reserved way"
  forall e : Entry do forall w : Way do
    entries[e].state = E_FREE | !ways[w].valid | ways[w].tag != entries[e].line
    | w = entries[e].way
  end end;

-- data and order
invariant "a valid way holds the latest store"
  forall w : Way do !ways[w].valid | ways[w].data = golden[ways[w].tag] end;

invariant "memory takes the stores in command order"
  forall l : Line do
    WriteOutstanding(l) | memory[l] = golden[l]
  end;

-- deadlock
liveness "every issued load completes"
  forall i : LoadId do loads[i].state = L_NONE | loads[i].state = L_DONE end;
