-- near bank, one set of two ways, three lines of that set, one rule per clock edge
const
  WAYS : 2;
  LINES : 3;
  NO_LINE : 3;
  ENTRIES : 2;
  LOADS : 2;
  STORES : 1;
  PROBES : 1;
  RESERVE : 1;
  BEAT_REGISTERS : 2;

  -- fixes (each one set false gives a counterexample)
  FIX_O1 : true;
  FIX_O4 : true;
  FIX_L5 : true;

type
  Way : 0..WAYS-1;
  Line : 0..LINES-1;
  Tag : 0..NO_LINE;
  Entry : 0..ENTRIES-1;
  LoadId : 0..LOADS-1;
  Value : 0..STORES;
  BeatIndex : 0..BEAT_REGISTERS-1;

  Op : enum { LOAD, STORE, PROBE };
  Command : enum { C_NONE, C_LOAD, C_STORE_FULL, C_STORE_PARTIAL, C_PROBE };
  EntryState : enum { E_FREE, E_ALLOC, E_FETCH, E_LANDED };
  ReadState : enum { R_IDLE, R_OUT, R_BEAT0, R_BEAT1 };
  LoadState : enum { L_NONE, L_PIPE, L_MERGED, L_DONE };

  Request : record
    valid : boolean;
    op : Op;
    line : Line;
    load : LoadId;
    value : Value;
    full : boolean;
  end;

  EntryRecord : record
    state : EntryState;
    line : Line;
    way : Way;
    probe : boolean;
    merged : boolean;
  end;

  ReadRecord : record
    state : ReadState;
    value : Value;
  end;

  BeatRecord : record
    entry : Entry;
    last : boolean;
    value : Value;
  end;

  LoadRecord : record
    state : LoadState;
    line : Line;
    expect : Value;
    entry : Entry;
    way : Way;
    ready : boolean;
  end;

  WriteRecord : record
    line : Line;
    value : Value;
    served : boolean;
  end;

var
  -- pipeline registers
  s1 : Request;
  s2 : Request;
  s2_tags : array [Way] of Tag;
  held : Request;

  -- tag macro, flops and data array
  tag_ram : array [Way] of Tag;
  valid : array [Way] of boolean;
  reserved : array [Way] of boolean;
  nyr : array [Way] of boolean;
  data : array [Way] of Value;
  tag_write : boolean;
  tag_write_way : Way;
  tag_write_line : Line;

  -- pending-line table, AXI reads by ID, refill beat registers
  entries : array [Entry] of EntryRecord;
  reads : array [Entry] of ReadRecord;
  beats : array [BeatIndex] of BeatRecord;
  beat_count : 0..BEAT_REGISTERS;

  -- write-through and memory
  writes : array [0..STORES-1] of WriteRecord;
  write_count : 0..STORES;
  memory : array [Line] of Value;

  -- reference
  contents : array [Way] of Tag;
  golden : array [Line] of Value;
  loads : array [LoadId] of LoadRecord;
  load_count : 0..LOADS;
  store_count : 0..STORES;
  probe_count : 0..PROBES;

procedure ClearRequest(var r : Request);
begin
  r.valid := false;
  undefine r.op;
  undefine r.line;
  undefine r.load;
  undefine r.value;
  undefine r.full;
end;

function PendingEntry(l : Line) : boolean;
begin
  for e : Entry do
    if entries[e].state != E_FREE & entries[e].line = l then return true; end;
  end;
  return false;
end;

function WriteOutstanding(l : Line) : boolean;
begin
  for i : 0..STORES-1 do
    if i < write_count & writes[i].line = l then return true; end;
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

function Eligible(w : Way; probe : boolean) : boolean;
begin
  if FIX_O4 & reserved[w] then return false; end;
  if probe & valid[w] & nyr[w] then return false; end;
  return true;
end;

function Waiting(e : Entry) : boolean;
begin
  for i : LoadId do
    if loads[i].state = L_MERGED & loads[i].entry = e then return true; end;
  end;
  return false;
end;

procedure Finish(i : LoadId; value : Value);
begin
  if value != loads[i].expect then
    error "load returned a value other than the latest earlier store";
  end;
  loads[i].state := L_DONE;
  undefine loads[i].line;
  undefine loads[i].expect;
  undefine loads[i].entry;
  undefine loads[i].way;
  undefine loads[i].ready;
end;

-- replay entries left behind are drained only when the release says so
procedure Release(e : Entry; drain : boolean);
begin
  for i : LoadId do
    if drain & loads[i].state = L_MERGED & loads[i].entry = e then loads[i].ready := true; end;
  end;
  reserved[entries[e].way] := false;
  entries[e].state := E_FREE;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].probe;
  undefine entries[e].merged;
end;

startstate
begin
  ClearRequest(s1);
  ClearRequest(s2);
  ClearRequest(held);
  for w : Way do
    s2_tags[w] := NO_LINE;
    tag_ram[w] := NO_LINE;
    valid[w] := false;
    reserved[w] := false;
    nyr[w] := false;
    undefine data[w];
    contents[w] := NO_LINE;
  end;
  tag_write := false;
  undefine tag_write_way;
  undefine tag_write_line;
  for e : Entry do
    entries[e].state := E_FREE;
    undefine entries[e].line;
    undefine entries[e].way;
    undefine entries[e].probe;
    undefine entries[e].merged;
    reads[e].state := R_IDLE;
    undefine reads[e].value;
  end;
  for b : BeatIndex do
    undefine beats[b];
  end;
  beat_count := 0;
  for i : 0..STORES-1 do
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
    undefine loads[i].ready;
  end;
  load_count := 0;
  store_count := 0;
  probe_count := 0;
end;

-- one clock edge; command, victim and return credit come from outside
ruleset command : Command; l : Line; victim : Way; credit : boolean do
  rule "clock"
    (command = C_NONE -> l = 0)
    & (command != C_LOAD | load_count < LOADS)
    & (command != C_STORE_FULL & command != C_STORE_PARTIAL | store_count < STORES)
    & (command != C_PROBE | probe_count < PROBES)
  ==>
  var
    next_s1 : Request;
    next_tags : array [Way] of Tag;
    array_busy : boolean;
    squash : boolean;
    allocated : boolean;
    merged_into : array [Entry] of boolean;
    releasable : array [Entry] of boolean;
    hit : boolean;
    hit_way : Way;
    way : Way;
    found : boolean;
    e : Entry;
    i : LoadId;
  begin
    ClearRequest(next_s1);
    array_busy := false;
    squash := false;
    allocated := false;
    hit := false;
    undefine hit_way;
    undefine way;
    undefine e;
    undefine i;
    for d : Entry do
      merged_into[d] := false;
      releasable[d] := entries[d].state = E_LANDED & !Waiting(d);
    end;

    -- tag read of s1 in this cycle
    for w : Way do next_tags[w] := tag_ram[w]; end;

    -- lookup stage
    if s2.valid then
      for w : Way do
        if valid[w] & s2_tags[w] = s2.line then
          hit := true;
          hit_way := w;
        end;
      end;

      switch s2.op
      case LOAD:
        i := s2.load;
        if hit then
          if contents[hit_way] != s2.line then error "hit on a way that holds another line"; end;
          loads[i].expect := golden[s2.line];
          nyr[hit_way] := false;
          array_busy := true;
          Finish(i, data[hit_way]);
        elsif PendingEntry(s2.line) then
          for d : Entry do
            if entries[d].state != E_FREE & entries[d].line = s2.line then e := d; end;
          end;
          loads[i].expect := golden[s2.line];
          loads[i].state := L_MERGED;
          loads[i].entry := e;
          loads[i].way := entries[e].way;
          loads[i].ready := false;
          entries[e].merged := true;
          merged_into[e] := true;
        elsif FreeEntries() > 0 & exists w : Way do Eligible(w, false) end then
          loads[i].expect := golden[s2.line];
          loads[i].state := L_MERGED;
          loads[i].ready := false;
          allocated := true;
        else
          squash := true;
        end;

      case STORE:
        if PendingEntry(s2.line) then
          squash := true;
        else
          if hit then
            if s2.full then
              data[hit_way] := s2.value;
              array_busy := true;
            else
              valid[hit_way] := false;
              nyr[hit_way] := false;
              contents[hit_way] := NO_LINE;
              undefine data[hit_way];
            end;
          end;
          golden[s2.line] := s2.value;
          writes[write_count].line := s2.line;
          writes[write_count].value := s2.value;
          writes[write_count].served := false;
          write_count := write_count + 1;
        end;

      case PROBE:
        if hit then
          nyr[hit_way] := true;
        elsif !PendingEntry(s2.line) & FreeEntries() > RESERVE
              & exists w : Way do Eligible(w, true) end then
          allocated := true;
        end;
      end;

      -- allocation: lowest free entry, victim from outside when eligible
      if allocated then
        if Eligible(victim, s2.op = PROBE) then
          way := victim;
        else
          for w : Way do
            if Eligible(w, s2.op = PROBE) then way := w; end;
          end;
        end;
        found := false;
        for d : Entry do
          if !found & entries[d].state = E_FREE then e := d; found := true; end;
        end;
        for w : Way do
          if contents[w] = s2.line then error "second fetch of a line that is present"; end;
        end;
        if s2.op = LOAD then
          loads[i].entry := e;
          loads[i].way := way;
        end;
        entries[e].state := E_ALLOC;
        entries[e].line := s2.line;
        entries[e].way := way;
        entries[e].probe := s2.op = PROBE;
        entries[e].merged := s2.op = LOAD;
        merged_into[e] := true;
        valid[way] := false;
        reserved[way] := true;
        nyr[way] := false;
        contents[way] := NO_LINE;
        undefine data[way];
        if FIX_O1 then
          tag_ram[way] := s2.line;
        end;
      end;
    end;

    -- data array: hits and stores, then one replay, then one refill beat
    if !array_busy & credit then
      found := false;
      for j : LoadId do
        if !found & loads[j].state = L_MERGED
           & (loads[j].ready | entries[loads[j].entry].state = E_LANDED) then
          i := j;
          found := true;
        end;
      end;
      if found then
        array_busy := true;
        way := loads[i].way;
        if contents[way] != loads[i].line then
          error "replay reads a way that no longer holds its line";
        end;
        Finish(i, data[way]);
      end;
    end;

    if !array_busy & beat_count > 0 then
      e := beats[0].entry;
      way := entries[e].way;
      data[way] := beats[0].value;
      if beats[0].last then
        if entries[e].state != E_FETCH then error "refill beat for an entry that is not fetching"; end;
        valid[way] := true;
        contents[way] := entries[e].line;
        nyr[way] := entries[e].probe & !entries[e].merged;
        entries[e].state := E_LANDED;
        if !FIX_O1 then
          tag_write := true;
          tag_write_way := way;
          tag_write_line := entries[e].line;
        end;
        if !FIX_L5 then Release(e, true); end;
      end;
      for b : BeatIndex do
        if b + 1 < beat_count then beats[b] := beats[b + 1]; end;
      end;
      beat_count := beat_count - 1;
      undefine beats[beat_count];
    end;

    -- entries with nothing left to drain are released
    for d : Entry do
      if releasable[d] & !merged_into[d] then
        Release(d, false);
      end;
    end;

    -- a landed tag waits for an idle tag port
    if tag_write & !s1.valid then
      tag_ram[tag_write_way] := tag_write_line;
      tag_write := false;
      undefine tag_write_way;
      undefine tag_write_line;
    end;

    -- next input: a squashed request goes round again, an allocation takes the tag port
    if squash then
      next_s1 := s2;
      if s1.valid then held := s1; end;
    elsif FIX_O1 & allocated then
      -- s1 stays empty while the tag is written
    elsif held.valid then
      next_s1 := held;
      ClearRequest(held);
    elsif command != C_NONE then
      next_s1.valid := true;
      next_s1.line := l;
      switch command
      case C_LOAD:
        next_s1.op := LOAD;
        next_s1.load := load_count;
        loads[load_count].state := L_PIPE;
        loads[load_count].line := l;
        load_count := load_count + 1;
      case C_STORE_FULL, C_STORE_PARTIAL:
        store_count := store_count + 1;
        next_s1.op := STORE;
        next_s1.value := store_count;
        next_s1.full := command = C_STORE_FULL;
      case C_PROBE:
        probe_count := probe_count + 1;
        next_s1.op := PROBE;
      end;
    end;

    -- stage registers
    if squash then
      ClearRequest(s2);
      for w : Way do s2_tags[w] := NO_LINE; end;
    else
      s2 := s1;
      if s1.valid then
        for w : Way do s2_tags[w] := next_tags[w]; end;
      else
        for w : Way do s2_tags[w] := NO_LINE; end;
      end;
    end;
    s1 := next_s1;
  end;
end;

-- AXI side, between edges
ruleset e : Entry do
  rule "fetch accepted"
    entries[e].state = E_ALLOC & !WriteOutstanding(entries[e].line)
  ==>
  begin
    if reads[e].state != R_IDLE then error "fetch with its ID still outstanding"; end;
    reads[e].state := R_OUT;
    entries[e].state := E_FETCH;
  end;

  rule "memory serves read"
    reads[e].state = R_OUT
  ==>
  begin
    reads[e].state := R_BEAT0;
    reads[e].value := memory[entries[e].line];
  end;

  rule "refill beat into register"
    (reads[e].state = R_BEAT0 | reads[e].state = R_BEAT1) & beat_count < BEAT_REGISTERS
  ==>
  begin
    beats[beat_count].entry := e;
    beats[beat_count].last := reads[e].state = R_BEAT1;
    beats[beat_count].value := reads[e].value;
    beat_count := beat_count + 1;
    if reads[e].state = R_BEAT0 then
      reads[e].state := R_BEAT1;
    else
      reads[e].state := R_IDLE;
      undefine reads[e].value;
    end;
  end;
end;

rule "memory serves write"
  write_count > 0 & !writes[0].served
==>
begin
  memory[writes[0].line] := writes[0].value;
  writes[0].served := true;
end;

rule "write response"
  write_count > 0 & writes[0].served
==>
begin
  for i : 0..STORES-1 do
    if i + 1 < write_count then writes[i] := writes[i + 1]; end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- ownership
invariant "a line is valid in one way at most"
  forall v : Way do forall w : Way do
    v = w | contents[v] = NO_LINE | contents[v] != contents[w]
  end end;

invariant "a live entry owns its reserved way"
  forall e : Entry do
    entries[e].state = E_FREE
    | (reserved[entries[e].way]
       & forall d : Entry do
           d = e | entries[d].state = E_FREE | entries[d].way != entries[e].way
         end)
  end;

invariant "a pending line is held only in its reserved way"
  forall e : Entry do forall w : Way do
    entries[e].state = E_FREE | contents[w] != entries[e].line | w = entries[e].way
  end end;

invariant "a merged load belongs to the live entry of its line"
  forall i : LoadId do
    loads[i].state != L_MERGED | loads[i].ready
    | (entries[loads[i].entry].state != E_FREE & entries[loads[i].entry].line = loads[i].line)
  end;

-- data
invariant "a valid way holds the latest store"
  forall w : Way do
    contents[w] = NO_LINE | data[w] = golden[contents[w]]
  end;

-- deadlock
liveness "every issued load completes"
  forall i : LoadId do loads[i].state = L_NONE | loads[i].state = L_DONE end;
