-- =============================================================================
-- scu_pipeline.m      Cycle model of the global bus lookup pipeline
-- =============================================================================

-- A lookup issued at edge t reads the bank at t+1, captures the word and the
-- table compare at t+2, decides at t+3 and writes its update and its
-- allocations at t+4. Lookups start on every second edge, so reads and
-- decisions fall on odd edges and issues, captures and writes on even edges.
-- Two sets of two ways, three tags per set and three entries. One requester
-- is enough here, because presence bits do not steer the pipeline.

const
  SETS       : 2;
  WAYS       : 2;
  TAGS       : 3;
  REQUESTERS : 1;
  ENTRIES    : 3;
  AGES       : 5;

type
  Set       : scalarset(SETS);
  Way       : 0..WAYS-1;
  Tag       : scalarset(TAGS);
  Requester : 0..REQUESTERS-1;
  Entry     : scalarset(ENTRIES);
  Age       : 0..AGES-1;
  WayPick   : -1..WAYS-1;
  Operation : enum { ReadShared, ReadUnique, Evict, Scrub };

  FilterEntry : record
    tag     : Tag;
    present : array [Requester] of boolean;
  end;

  Word : array [Way] of FilterEntry;

  TableEntry : record
    live    : boolean;
    visible : boolean;
    set     : Set;
    tag     : Tag;
    way     : Way;
  end;

  Allocation : record
    valid : boolean;
    set   : Set;
    tag   : Tag;
    way   : Way;
  end;

  Lookup : record
    valid     : boolean;
    op        : Operation;
    set       : Set;
    tag       : Tag;
    requester : Requester;
    word      : Word;
    corrected : boolean;
    match     : boolean;
    live_ways : array [Way] of boolean;
    update    : Word;
    write     : boolean;
  end;

var
  odd       : boolean;
  pipe      : array [Age] of Lookup;
  filter    : array [Set] of Word;
  flipped   : array [Set] of boolean;
  reference : array [Set] of Word;
  table     : array [Entry] of TableEntry;
  allocated : array [0..1] of Allocation;

-- =============================================================================
-- Functions
-- =============================================================================

function entry_free(f : FilterEntry) : boolean;
begin
  return forall r : Requester do !f.present[r] endforall;
end;

function same_word(a : Word; b : Word) : boolean;
begin
  for w : Way do
    if entry_free(a[w]) != entry_free(b[w]) then
      return false;
    endif;
    if !entry_free(a[w]) then
      if a[w].tag != b[w].tag then
        return false;
      endif;
      for r : Requester do
        if a[w].present[r] != b[w].present[r] then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if !table[e].live then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_entry_number() : Entry;
var pick : Entry;
begin
  undefine pick;
  for e : Entry do
    if !table[e].live then
      pick := e;
    endif;
  endfor;
  assert !isundefined(pick) "no free in-flight entry";
  return pick;
end;

procedure clear_entry(var f : FilterEntry);
begin
  undefine f;
  for r : Requester do
    f.present[r] := false;
  endfor;
end;

procedure allocate(s : Set; t : Tag; w : Way; slot : 0..1);
var e : Entry;
begin
  e := free_entry_number();
  table[e].live := true;
  table[e].visible := false;
  table[e].set := s;
  table[e].tag := t;
  table[e].way := w;
  allocated[slot].valid := true;
  allocated[slot].set := s;
  allocated[slot].tag := t;
  allocated[slot].way := w;
end;

procedure retire(var l : Lookup);
begin
  undefine l;
  l.valid := false;
end;

-- =============================================================================
-- Pipeline stages
-- =============================================================================

-- Table compare, captured in the read cycle from the entries written so far
procedure capture(var l : Lookup);
begin
  l.match := false;
  for w : Way do
    l.live_ways[w] := false;
  endfor;
  for e : Entry do
    if table[e].live & table[e].visible & table[e].set = l.set then
      l.live_ways[table[e].way] := true;
      if l.op != Scrub & table[e].tag = l.tag then
        l.match := true;
      endif;
    endif;
  endfor;
end;

-- Decision: SEC-DED correction, pending-update bypass, conflict check against
-- the table and the previous decision, victim choice and allocation
procedure decide(var l : Lookup; previous : Lookup);
var
  word     : Word;
  conflict : boolean;
  live     : array [Way] of boolean;
  hit      : WayPick;
  way      : WayPick;
  r        : Requester;
begin
  word := l.word;
  if previous.valid & previous.set = l.set then
    word := previous.update;
  endif;

  assert same_word(word, reference[l.set])
    "decision misses the previous decision's update";

  conflict := l.match;
  for w : Way do
    live[w] := l.live_ways[w];
  endfor;
  for a : 0..1 do
    if allocated[a].valid & allocated[a].set = l.set then
      live[allocated[a].way] := true;
      if l.op != Scrub & allocated[a].tag = l.tag then
        conflict := true;
      endif;
    endif;
  endfor;

  for e : Entry do
    if table[e].live & table[e].set = l.set then
      assert live[table[e].way] "live way missed by the decision";
      assert l.op = Scrub | table[e].tag != l.tag | conflict
        "decision misses a live entry of its line";
    endif;
  endfor;

  for a : 0..1 do
    allocated[a].valid := false;
    undefine allocated[a].set;
    undefine allocated[a].tag;
    undefine allocated[a].way;
  endfor;

  hit := -1;
  for w : Way do
    if l.op != Scrub & !entry_free(word[w]) & word[w].tag = l.tag then
      hit := w;
    endif;
  endfor;

  l.update := word;
  l.write := false;
  if l.op != Scrub then
    r := l.requester;
  endif;

  switch l.op
  case Scrub:
    l.write := l.corrected & !(previous.valid & previous.set = l.set);

  case Evict:
    if hit >= 0 & !conflict then
      l.update[hit].present[r] := false;
      if entry_free(l.update[hit]) then
        clear_entry(l.update[hit]);
      endif;
      l.write := true;
    endif;

  else
    if conflict | free_entries() < 2 then
      return;
    endif;
    way := hit;
    if way < 0 then
      for w : Way do
        if way < 0 & entry_free(word[w]) then
          way := w;
        endif;
      endfor;
      for w : Way do
        if way < 0 & !live[w] then
          way := w;
        endif;
      endfor;
      if way < 0 then
        return;
      endif;
      if !entry_free(word[way]) then
        for e : Entry do
          assert !(table[e].live & table[e].set = l.set & table[e].way = way)
            "a live way is chosen as the victim";
        endfor;
        allocate(l.set, word[way].tag, way, 1);
      endif;
      clear_entry(l.update[way]);
      l.update[way].tag := l.tag;
    endif;
    allocate(l.set, l.tag, way, 0);
    if l.op = ReadUnique then
      for q : Requester do
        l.update[way].present[q] := false;
      endfor;
    endif;
    l.update[way].present[r] := true;
    l.write := true;
  endswitch;

  if l.op != Scrub then
    reference[l.set] := l.update;
  endif;
end;

-- One clock edge. Events of one edge sample the state before it.
procedure edge(issue : Lookup);
begin
  if odd then

    -- Bank read, then decision
    if pipe[0].valid then
      pipe[1] := pipe[0];
      pipe[1].word := filter[pipe[1].set];
      pipe[1].corrected := flipped[pipe[1].set];
    else
      retire(pipe[1]);
    endif;
    retire(pipe[0]);
    if pipe[2].valid then
      pipe[3] := pipe[2];
      decide(pipe[3], pipe[4]);
      undefine pipe[3].op;
      undefine pipe[3].tag;
      undefine pipe[3].requester;
      undefine pipe[3].word;
      undefine pipe[3].corrected;
      undefine pipe[3].match;
      undefine pipe[3].live_ways;
    else
      retire(pipe[3]);
    endif;
    retire(pipe[2]);
    retire(pipe[4]);

  else

    -- Compare capture before this edge's table write
    if pipe[1].valid then
      pipe[2] := pipe[1];
      capture(pipe[2]);
    else
      retire(pipe[2]);
    endif;
    retire(pipe[1]);

    -- Bank and table write three edges after the read
    if pipe[3].valid then
      pipe[4] := pipe[3];
      if pipe[4].write then
        filter[pipe[4].set] := pipe[4].update;
        flipped[pipe[4].set] := false;
        for s : Set do
          assert same_word(filter[s], reference[s])
            "filter differs from the reference map";
        endfor;
      endif;
      for e : Entry do
        if table[e].live then
          table[e].visible := true;
        endif;
      endfor;
      undefine pipe[4].write;
    else
      retire(pipe[4]);
    endif;
    retire(pipe[3]);

    pipe[0] := issue;

  endif;
  odd := !odd;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "directory cleared"
begin
  odd := false;
  for a : Age do
    retire(pipe[a]);
  endfor;
  for s : Set do
    for w : Way do
      clear_entry(filter[s][w]);
      clear_entry(reference[s][w]);
    endfor;
    flipped[s] := false;
  endfor;
  for e : Entry do
    undefine table[e];
    table[e].live := false;
  endfor;
  for a : 0..1 do
    undefine allocated[a];
    allocated[a].valid := false;
  endfor;
end;

-- =============================================================================
-- Rules
-- =============================================================================

-- Requests take the slot; the scrubber takes a slot that no request uses
ruleset op : Operation; s : Set; t : Tag; r : Requester do
  rule "edge issuing a request"
    !odd & (op = ReadShared | op = Evict)
  ==>
  var l : Lookup;
  begin
    undefine l;
    l.valid := true;
    l.op := op;
    l.set := s;
    l.tag := t;
    l.requester := r;
    edge(l);
  end;
endruleset;

ruleset s : Set do
  rule "edge issuing a scrub read"
    !odd
  ==>
  var l : Lookup;
  begin
    undefine l;
    l.valid := true;
    l.op := Scrub;
    l.set := s;
    edge(l);
  end;
endruleset;

rule "edge"
  odd
==>
var l : Lookup;
begin
  undefine l;
  l.valid := false;
  edge(l);
end;

-- Entries free between edges once their allocation is written
ruleset e : Entry do
  rule "entry frees"
    table[e].live & table[e].visible
  ==>
  begin
    undefine table[e];
    table[e].live := false;
  end;
endruleset;

-- One correctable error at a time; the data itself stays intact
ruleset s : Set do
  rule "single-bit error"
    forall q : Set do !flipped[q] endforall
  ==>
  begin
    flipped[s] := true;
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "two live entries never share a line"
  forall a : Entry do
    forall b : Entry do
      a = b | !table[a].live | !table[b].live |
      table[a].set != table[b].set | table[a].tag != table[b].tag
    endforall
  endforall;
