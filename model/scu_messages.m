-- =============================================================================
-- scu_messages.m      Message-level model of the coherence protocol
-- =============================================================================

-- Two clusters of two cores, of which three issue requests, one line in a
-- one-way directory, one request ID per core, one writeback buffer line per
-- cluster, and an in-flight table of four entries of which two are kept for
-- drains and victims. Victims and lines that differ are left to the pipeline
-- model, because a second line takes this model past five minutes.

const
  CLUSTERS      : 2;
  CLUSTER_CORES : 2;
  CORES         : 4;
  ACTIVE_CORES  : 3;
  LINES         : 1;
  WAYS          : 1;
  ENTRIES       : 4;
  KEPT_ENTRIES  : 2;
  QUEUE_SLOTS   : 4;
  SNOOP_SLOTS   : 4;
  MEMORY_SLOTS  : 6;
  WD_SLOTS      : 2;

type
  Core        : 0..CORES-1;
  LocalCore   : 0..CLUSTER_CORES-1;
  Cluster     : 0..CLUSTERS-1;
  Line        : scalarset(LINES);
  Way         : 0..WAYS-1;
  Entry       : scalarset(ENTRIES);
  Value       : 0..1;
  QueueIndex  : 0..QUEUE_SLOTS-1;
  QueueCount  : 0..QUEUE_SLOTS;
  QueuePick   : -1..QUEUE_SLOTS-1;
  SnoopIndex  : 0..SNOOP_SLOTS-1;
  SnoopCount  : 0..SNOOP_SLOTS;
  MemoryIndex : 0..MEMORY_SLOTS-1;
  MemoryCount : 0..MEMORY_SLOTS;
  WdIndex     : 0..WD_SLOTS-1;
  WdCount     : 0..WD_SLOTS;
  WayPick     : -1..WAYS-1;

  LineState   : enum { I, S, E, M };
  Operation   : enum { ReadShared, ReadUnique, Upgrade, WriteBack, Evict,
                       Drain, VictimWrite };
  SnoopOp     : enum { SnoopShared, SnoopUnique, SnoopInvalidate };
  SnoopKind   : enum { FillShared, FillUnique, KindInvalidate, KindVictim };
  BufferState : enum { BufFree, BufReserved, BufFull, BufDraining };

  -- Line owed on wd, in handshake order
  WdItem : record
    writeback : boolean;
    void      : boolean;
    line      : Line;
    data      : Value;
    dirty     : boolean;
    kind      : SnoopKind;
    entry     : Entry;
    requester : Core;
  end;

  CoreRecord : record
    state     : array [Line] of LineState;
    data      : array [Line] of Value;
    busy      : boolean;
    op        : Operation;
    line      : Line;
    go_issued : boolean;
    snp_valid : boolean;
    snp_line  : Line;
    snp_op    : SnoopOp;
    rd_valid  : boolean;
    rd_go     : boolean;
    rd_nodata : boolean;
    rd_data   : Value;
    rd_state  : LineState;
    rd_entry  : Entry;
    wd_count  : WdCount;
    wd        : array [WdIndex] of WdItem;
  end;

  SnoopMessage : record
    line      : Line;
    op        : SnoopOp;
    kind      : SnoopKind;
    targets   : array [LocalCore] of boolean;
    entry     : Entry;
    requester : Core;
  end;

  QueueItem : record
    op      : Operation;
    line    : Line;
    core    : Core;
    hit     : boolean;
    waiting : boolean;
  end;

  BufferLine : record
    state        : BufferState;
    line         : Line;
    data         : Value;
    core         : Core;
    drain_queued : boolean;
  end;

  BufferCommand : record
    drain     : boolean;
    entry     : Entry;
    requester : Core;
    state     : LineState;
    memory    : boolean;
  end;

  ClusterRecord : record
    snoop_count   : SnoopCount;
    snoops        : array [SnoopIndex] of SnoopMessage;
    active        : boolean;
    current       : SnoopMessage;
    answered      : array [LocalCore] of boolean;
    supplied      : array [LocalCore] of boolean;
    dirty         : array [LocalCore] of boolean;
    buffer_match  : boolean;
    queue_count   : QueueCount;
    queue         : array [QueueIndex] of QueueItem;
    buffer        : BufferLine;
    command_valid : boolean;
    command       : BufferCommand;
  end;

  EntryRecord : record
    live       : boolean;
    line       : Line;
    has_way    : boolean;
    way        : Way;
    op         : Operation;
    requester  : Core;
    snoops     : 0..CLUSTERS;
    shared     : boolean;
    supplied   : boolean;
    grant      : boolean;
    read       : boolean;
    read_valid : boolean;
    read_data  : Value;
    write      : boolean;
    fill       : boolean;
  end;

  Presence : array [Core] of boolean;

  DirectoryEntry : record
    line    : Line;
    present : Presence;
  end;

  MemoryItem : record
    write : boolean;
    line  : Line;
    data  : Value;
    tag   : Entry;
  end;

var
  cores        : array [Core] of CoreRecord;
  clusters     : array [Cluster] of ClusterRecord;
  entries      : array [Entry] of EntryRecord;
  directory    : array [Way] of DirectoryEntry;
  memory       : array [Line] of Value;
  memory_count : MemoryCount;
  memory_queue : array [MemoryIndex] of MemoryItem;
  latest       : array [Line] of Value;

-- =============================================================================
-- Functions
-- =============================================================================

function cluster_of(c : Core) : Cluster;
begin
  return c / CLUSTER_CORES;
end;

function local_of(c : Core) : LocalCore;
begin
  return c % CLUSTER_CORES;
end;

function core_of(k : Cluster; j : LocalCore) : Core;
begin
  return k * CLUSTER_CORES + j;
end;

function requests_queued(k : Cluster) : QueueCount;
var n : QueueCount;
begin
  n := 0;
  for i : QueueIndex do
    if i < clusters[k].queue_count & clusters[k].queue[i].op != Drain then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- One queue slot is kept for drains
function request_room(k : Cluster) : boolean;
begin
  return requests_queued(k) < QUEUE_SLOTS - 1 &
         clusters[k].queue_count < QUEUE_SLOTS;
end;

function buffer_hit(k : Cluster; l : Line) : boolean;
begin
  return (clusters[k].buffer.state = BufReserved |
          clusters[k].buffer.state = BufFull) &
         clusters[k].buffer.line = l & !clusters[k].buffer.drain_queued;
end;

function owes_writeback(c : Core; l : Line) : boolean;
begin
  for i : WdIndex do
    if i < cores[c].wd_count & cores[c].wd[i].writeback &
       cores[c].wd[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

-- Lines a core owes or may come to owe on wd
function owed(c : Core) : 0..WD_SLOTS+2;
var n : 0..WD_SLOTS+2;
begin
  n := cores[c].wd_count;
  if cores[c].rd_valid & cores[c].rd_go then
    n := n + 1;
  endif;
  if cores[c].snp_valid then
    n := n + 1;
  endif;
  return n;
end;

function hit_held(k : Cluster) : boolean;
begin
  for i : QueueIndex do
    if i < clusters[k].queue_count & clusters[k].queue[i].hit then
      return true;
    endif;
  endfor;
  return false;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if !entries[e].live then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function line_live(l : Line) : boolean;
begin
  return exists e : Entry do entries[e].live & entries[e].line = l endexists;
end;

function way_live(w : Way) : boolean;
begin
  return exists e : Entry do
    entries[e].live & entries[e].has_way & entries[e].way = w
  endexists;
end;

function way_free(w : Way) : boolean;
begin
  return forall c : Core do !directory[w].present[c] endforall;
end;

function tag_way(l : Line) : WayPick;
begin
  for w : Way do
    if !way_free(w) & directory[w].line = l then
      return w;
    endif;
  endfor;
  return -1;
end;

-- Free way first, else the lowest way without a live entry
function new_way() : WayPick;
begin
  for w : Way do
    if way_free(w) then
      return w;
    endif;
  endfor;
  for w : Way do
    if !way_live(w) then
      return w;
    endif;
  endfor;
  return -1;
end;

function free_entry_number() : Entry;
var pick : Entry;
begin
  undefine pick;
  for e : Entry do
    if !entries[e].live then
      pick := e;
    endif;
  endfor;
  assert !isundefined(pick) "no free in-flight entry";
  return pick;
end;

-- Drains first, then the oldest eligible entry
function eligible(k : Cluster; i : QueueIndex) : boolean;
begin
  if i >= clusters[k].queue_count | clusters[k].queue[i].waiting then
    return false;
  endif;

  -- A hit on a Reserved line waits for the beats, which may be a void line
  if clusters[k].queue[i].hit & clusters[k].buffer.state = BufReserved then
    return false;
  endif;
  for j : QueueIndex do
    if j < i & clusters[k].queue[j].line = clusters[k].queue[i].line then
      return false;
    endif;
  endfor;
  return true;
end;

function offer(k : Cluster) : QueuePick;
begin
  for i : QueueIndex do
    if eligible(k, i) & clusters[k].queue[i].op = Drain then
      return i;
    endif;
  endfor;
  for i : QueueIndex do
    if eligible(k, i) then
      return i;
    endif;
  endfor;
  return -1;
end;

-- Value a read issued now would return
function memory_value(l : Line) : Value;
var v : Value;
begin
  v := memory[l];
  for i : MemoryIndex do
    if i < memory_count & memory_queue[i].write & memory_queue[i].line = l then
      v := memory_queue[i].data;
    endif;
  endfor;
  return v;
end;

function line_quiet(l : Line) : boolean;
begin
  return !line_live(l) &
    (forall c : Core do
       (!cores[c].rd_valid | cores[c].rd_go | cores[c].line != l) &
       (forall i : WdIndex do
          i >= cores[c].wd_count | cores[c].wd[i].line != l
        endforall)
     endforall);
end;

function buffered(l : Line) : boolean;
begin
  return exists k : Cluster do
    clusters[k].buffer.state != BufFree & clusters[k].buffer.line = l
  endexists;
end;

-- =============================================================================
-- Channel operations
-- =============================================================================

procedure enqueue(k : Cluster; op : Operation; l : Line; c : Core; hit : boolean);
var n : QueueCount;
begin
  n := clusters[k].queue_count;
  assert n < QUEUE_SLOTS "bridge queue overflow";
  clusters[k].queue[n].op := op;
  clusters[k].queue[n].line := l;
  clusters[k].queue[n].core := c;
  clusters[k].queue[n].hit := hit;
  clusters[k].queue[n].waiting := false;
  clusters[k].queue_count := n + 1;
end;

procedure dequeue(k : Cluster; i : QueueIndex);
var n : QueueCount;
begin
  n := clusters[k].queue_count;
  for j : QueueIndex do
    if j >= i & j + 1 < n then
      clusters[k].queue[j] := clusters[k].queue[j + 1];
    endif;
  endfor;
  undefine clusters[k].queue[n - 1];
  clusters[k].queue_count := n - 1;
end;

procedure send_memory(write : boolean; l : Line; v : Value; tag : Entry);
var n : MemoryCount;
begin
  n := memory_count;
  assert n < MEMORY_SLOTS "memory queue overflow";
  memory_queue[n].write := write;
  memory_queue[n].line := l;
  if write then
    memory_queue[n].data := v;
  else
    memory_queue[n].tag := tag;
  endif;
  memory_count := n + 1;
end;

procedure send_snoop(k : Cluster; m : SnoopMessage);
var n : SnoopCount;
begin
  n := clusters[k].snoop_count;
  assert n < SNOOP_SLOTS "snoop channel overflow";
  clusters[k].snoops[n] := m;
  clusters[k].snoop_count := n + 1;
end;

-- Fill done waits for the handshake of the last beat at the rd pins, because a
-- snoop handshaken ahead of an unaccepted fill would find the core still in I.
procedure deliver_fill(r : Core; e : Entry; v : Value; st : LineState;
                       nodata : boolean);
begin
  assert entries[e].live & entries[e].fill & entries[e].requester = r
    "fill for an entry that expects none";
  assert cores[r].busy & !cores[r].rd_valid & cores[r].line = entries[e].line
    "fill to a core that expects none";
  cores[r].rd_valid := true;
  cores[r].rd_go := false;
  cores[r].rd_nodata := nodata;
  cores[r].rd_state := st;
  if !nodata then
    cores[r].rd_data := v;
  endif;
  cores[r].rd_entry := e;
end;

-- Route a supplied line by snoop kind. A clean victim line is dropped without
-- its entry, which may have freed by then.
procedure route_supply(kind : SnoopKind; r : Core; e : Entry; l : Line;
                       v : Value; dirty : boolean);
begin
  assert (kind = KindVictim & !dirty) |
         (entries[e].live & entries[e].line = l) "supply for a dead entry";
  switch kind
  case FillShared:
    deliver_fill(r, e, v, S, false);
    if dirty then
      send_memory(true, l, v, e);
      entries[e].write := false;
    endif;
  case FillUnique:
    deliver_fill(r, e, v, dirty ? M : E, false);
  case KindInvalidate:
    error "data answer to the SnoopInvalidate of an Upgrade";
  case KindVictim:
    if dirty then
      send_memory(true, l, v, e);
      entries[e].write := false;
    endif;
  endswitch;
end;

procedure release_entry(e : Entry);
begin
  undefine entries[e];
  entries[e].live := false;
  for k : Cluster do
    for i : QueueIndex do
      if i < clusters[k].queue_count then
        clusters[k].queue[i].waiting := false;
      endif;
    endfor;
  endfor;
end;

-- Memory fills, grants and frees follow at once from the flags
procedure progress();
var r : Core;
begin
  for e : Entry do
    if entries[e].live & entries[e].snoops = 0 then
      r := entries[e].requester;
      if entries[e].read_valid & entries[e].supplied then
        entries[e].read_valid := false;
        undefine entries[e].read_data;
      elsif entries[e].read_valid & !cores[r].rd_valid then
        deliver_fill(r, e, entries[e].read_data, entries[e].shared ? S : E,
                     false);
        entries[e].read_valid := false;
        undefine entries[e].read_data;
      endif;
      if entries[e].grant & !cores[r].rd_valid then
        assert !entries[e].supplied "data answer to an Upgrade";
        deliver_fill(r, e, 0, E, true);
        entries[e].grant := false;
      endif;
      if !entries[e].read & !entries[e].read_valid & !entries[e].write &
         !entries[e].fill & !entries[e].grant then
        release_entry(e);
      endif;
    endif;
  endfor;
end;


procedure withdraw_hits(k : Cluster);
begin
  for i : QueueIndex do
    if i < clusters[k].queue_count then
      clusters[k].queue[i].hit := false;
    endif;
  endfor;
end;

-- Every way a line leaves the buffer withdraws the hits queued against it
procedure drop_buffer_line(k : Cluster);
begin
  withdraw_hits(k);

  -- A snoop waiting on this line's beats takes "no data" now, before the line
  -- can be reserved again for the same address
  if clusters[k].active then
    clusters[k].buffer_match := false;
  endif;
  undefine clusters[k].buffer;
  clusters[k].buffer.state := BufFree;
  clusters[k].buffer.drain_queued := false;
end;

-- Snoops to the clusters that hold bits in the vector
procedure snoop_holders(e : Entry; l : Line; op : SnoopOp; kind : SnoopKind;
                        r : Core; holders : Presence);
var m : SnoopMessage; any : boolean;
begin
  entries[e].snoops := 0;
  for k : Cluster do
    any := false;
    for j : LocalCore do
      m.targets[j] := holders[core_of(k, j)];
      any := any | holders[core_of(k, j)];
    endfor;
    if any then
      m.line := l;
      m.op := op;
      m.kind := kind;
      m.entry := e;
      m.requester := r;
      send_snoop(k, m);
      entries[e].snoops := entries[e].snoops + 1;
    endif;
  endfor;
end;

procedure allocate(e : Entry; op : Operation; l : Line; r : Core; w : WayPick);
begin
  undefine entries[e];
  entries[e].live := true;
  entries[e].op := op;
  entries[e].line := l;
  entries[e].requester := r;
  entries[e].has_way := w >= 0;
  if w >= 0 then
    entries[e].way := w;
  endif;
  entries[e].snoops := 0;
  entries[e].shared := false;
  entries[e].supplied := false;
  entries[e].grant := false;
  entries[e].read := false;
  entries[e].read_valid := false;
  entries[e].write := false;
  entries[e].fill := false;
end;

-- =============================================================================
-- Global bus decision
-- =============================================================================

procedure decide(k : Cluster; i : QueueIndex);
var
  item    : QueueItem;
  w       : WayPick;
  e       : Entry;
  victim  : Entry;
  holders : Presence;
  any     : boolean;
  mine    : boolean;
  op      : Operation;
begin
  item := clusters[k].queue[i];
  w := tag_way(item.line);

  -- Evict
  if item.op = Evict then
    if w >= 0 & !line_live(item.line) then
      directory[w].present[item.core] := false;
      if way_free(w) then
        undefine directory[w].line;
      endif;
    endif;
    dequeue(k, i);
    return;
  endif;

  -- Conflict with a live entry
  if line_live(item.line) then
    clusters[k].queue[i].waiting := true;
    return;
  endif;

  -- Drain
  if item.op = Drain then
    if free_entries() = 0 then
      clusters[k].queue[i].waiting := true;
      return;
    endif;
    assert clusters[k].buffer.state = BufFull &
           clusters[k].buffer.line = item.line "drain of a line not held";
    e := free_entry_number();
    allocate(e, Drain, item.line, item.core, w);
    entries[e].write := true;
    if w >= 0 then
      directory[w].present[clusters[k].buffer.core] := false;
      if way_free(w) then
        undefine directory[w].line;
      endif;
    endif;
    clusters[k].buffer.state := BufDraining;
    clusters[k].buffer.drain_queued := false;
    assert !clusters[k].command_valid "buffer command overflow";
    undefine clusters[k].command;
    clusters[k].command_valid := true;
    clusters[k].command.drain := true;
    clusters[k].command.entry := e;
    dequeue(k, i);
    return;
  endif;

  -- Requests keep two entries for drains and victims
  if free_entries() <= KEPT_ENTRIES then
    clusters[k].queue[i].waiting := true;
    return;
  endif;

  -- Tag miss takes a free way or a victim without a live entry
  if w < 0 then
    w := new_way();
    if w < 0 then
      clusters[k].queue[i].waiting := true;
      return;
    endif;
    if !way_free(w) then
      victim := free_entry_number();
      allocate(victim, VictimWrite, directory[w].line, item.core, w);
      entries[victim].requester := item.core;
      snoop_holders(victim, directory[w].line, SnoopInvalidate, KindVictim,
                    item.core, directory[w].present);
    endif;
    undefine directory[w];
    directory[w].line := item.line;
    for c : Core do
      directory[w].present[c] := false;
    endfor;
  endif;

  e := free_entry_number();
  op := item.op;
  mine := directory[w].present[item.core];
  if op = Upgrade & !mine then
    op := ReadUnique;
  endif;
  allocate(e, op, item.line, item.core, w);
  entries[e].fill := true;

  any := false;
  for c : Core do
    holders[c] := directory[w].present[c] & c != item.core;
    any := any | holders[c];
  endfor;

  switch op
  case ReadShared:
    if item.hit then
      entries[e].write := true;
    elsif any then
      entries[e].shared := true;
      snoop_holders(e, item.line, SnoopShared, FillShared, item.core, holders);
      entries[e].read := true;
      send_memory(false, item.line, 0, e);
    else
      entries[e].read := true;
      send_memory(false, item.line, 0, e);
    endif;
    directory[w].present[item.core] := true;
  case ReadUnique:
    if item.hit then
    elsif any then
      snoop_holders(e, item.line, SnoopUnique, FillUnique, item.core, holders);
      entries[e].read := true;
      send_memory(false, item.line, 0, e);
    else
      entries[e].read := true;
      send_memory(false, item.line, 0, e);
    endif;
    for c : Core do
      directory[w].present[c] := c = item.core;
    endfor;
  case Upgrade:
    entries[e].grant := true;
    if any then
      snoop_holders(e, item.line, SnoopInvalidate, KindInvalidate, item.core,
                    holders);
    endif;
    for c : Core do
      directory[w].present[c] := c = item.core;
    endfor;
  endswitch;

  -- Buffer supplies a hit
  if item.hit & op != Upgrade then
    assert !clusters[k].command_valid "buffer command overflow";
    undefine clusters[k].command;
    clusters[k].command_valid := true;
    clusters[k].command.drain := false;
    clusters[k].command.entry := e;
    clusters[k].command.requester := item.core;
    clusters[k].command.state := op = ReadShared ? S : M;
    clusters[k].command.memory := op = ReadShared;
  endif;

  dequeue(k, i);
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  undefine cores;
  undefine clusters;
  undefine entries;
  undefine directory;
  undefine memory_queue;
  for c : Core do
    for l : Line do
      cores[c].state[l] := I;
    endfor;
    cores[c].busy := false;
    cores[c].snp_valid := false;
    cores[c].rd_valid := false;
    cores[c].wd_count := 0;
  endfor;
  for k : Cluster do
    clusters[k].snoop_count := 0;
    clusters[k].active := false;
    clusters[k].queue_count := 0;
    clusters[k].buffer.state := BufFree;
    clusters[k].buffer.drain_queued := false;
    clusters[k].command_valid := false;
  endfor;
  for e : Entry do
    entries[e].live := false;
  endfor;
  for w : Way do
    for c : Core do
      directory[w].present[c] := false;
    endfor;
  endfor;
  for l : Line do
    memory[l] := 0;
    latest[l] := 0;
  endfor;
  memory_count := 0;
end;

-- =============================================================================
-- Cores
-- =============================================================================

ruleset c : Core; l : Line do

  rule "core ReadShared"
    c < ACTIVE_CORES & !cores[c].busy & cores[c].state[l] = I & !owes_writeback(c, l) &
    request_room(cluster_of(c))
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := ReadShared;
    cores[c].line := l;
    enqueue(cluster_of(c), ReadShared, l, c, buffer_hit(cluster_of(c), l));
  end;

  rule "core ReadUnique"
    c < ACTIVE_CORES & !cores[c].busy & cores[c].state[l] = I & !owes_writeback(c, l) &
    request_room(cluster_of(c))
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := ReadUnique;
    cores[c].line := l;
    enqueue(cluster_of(c), ReadUnique, l, c, buffer_hit(cluster_of(c), l));
  end;

  rule "core Upgrade"
    c < ACTIVE_CORES & !cores[c].busy & cores[c].state[l] = S & request_room(cluster_of(c))
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := Upgrade;
    cores[c].line := l;
    enqueue(cluster_of(c), Upgrade, l, c, buffer_hit(cluster_of(c), l));
  end;

  -- Evicts are hints, so the model drops every Evict that finds the queue busy
  rule "core Evict"
    (cores[c].state[l] = S | cores[c].state[l] = E) &
    !(cores[c].busy & cores[c].line = l)
  ==>
  begin
    cores[c].state[l] := I;
    undefine cores[c].data[l];
    if clusters[cluster_of(c)].queue_count = 0 then
      enqueue(cluster_of(c), Evict, l, c, false);
    endif;
  end;

  rule "core WriteBack"
    !cores[c].busy & cores[c].state[l] = M
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := WriteBack;
    cores[c].line := l;
    cores[c].go_issued := false;
  end;

  -- One store per line in E. A second store in M could only bring the value
  -- back to what memory holds and hide a stale copy.
  rule "core store"
    cores[c].state[l] = E & !(cores[c].busy & cores[c].line = l)
  ==>
  begin
    cores[c].state[l] := M;
    cores[c].data[l] := 1 - cores[c].data[l];
    latest[l] := cores[c].data[l];
  end;

endruleset;

ruleset c : Core do

  -- Snoop handshake and answer
  rule "core answers snoop"
    cores[c].snp_valid
  ==>
  var
    k    : Cluster;
    j    : LocalCore;
    l    : Line;
    st   : LineState;
    data : boolean;
    n    : WdCount;
    m    : SnoopMessage;
  begin
    k := cluster_of(c);
    j := local_of(c);
    l := cores[c].snp_line;
    m := clusters[k].current;
    assert clusters[k].active & m.line = l & m.targets[j] &
           !clusters[k].answered[j] "snoop answer without a snoop";
    st := cores[c].state[l];
    data := st = E | st = M;

    switch cores[c].snp_op
    case SnoopShared:
      if st != I then
        cores[c].state[l] := S;
      endif;
    else
      cores[c].state[l] := I;
    endswitch;

    clusters[k].answered[j] := true;
    clusters[k].supplied[j] := data;
    clusters[k].dirty[j] := st = M;

    if data then
      n := cores[c].wd_count;
      assert n < WD_SLOTS "wd order overflow";
      cores[c].wd[n].writeback := false;
      cores[c].wd[n].void := false;
      cores[c].wd[n].line := l;
      cores[c].wd[n].data := cores[c].data[l];
      cores[c].wd[n].dirty := st = M;
      cores[c].wd[n].kind := m.kind;
      cores[c].wd[n].entry := m.entry;
      cores[c].wd[n].requester := m.requester;
      cores[c].wd_count := n + 1;
      if st = M & (m.kind = FillShared | m.kind = KindVictim) then
        entries[m.entry].write := true;
      endif;
    endif;
    if cores[c].state[l] = I then
      undefine cores[c].data[l];
    endif;

    cores[c].snp_valid := false;
    undefine cores[c].snp_line;
    undefine cores[c].snp_op;
    progress();
  end;

  -- Go handshake gives up the line
  rule "core takes go"
    cores[c].rd_valid & cores[c].rd_go
  ==>
  var l : Line; n : WdCount;
  begin
    assert cores[c].busy & cores[c].op = WriteBack & cores[c].go_issued
      "go without a WriteBack";
    l := cores[c].line;
    n := cores[c].wd_count;
    assert n < WD_SLOTS "wd order overflow";
    undefine cores[c].wd[n];
    cores[c].wd[n].writeback := true;
    cores[c].wd[n].line := l;
    cores[c].wd[n].void := cores[c].state[l] != M;
    if cores[c].state[l] = M then
      cores[c].wd[n].data := cores[c].data[l];
    endif;
    cores[c].wd_count := n + 1;
    cores[c].state[l] := I;
    undefine cores[c].data[l];

    cores[c].busy := false;
    undefine cores[c].op;
    undefine cores[c].line;
    undefine cores[c].go_issued;
    cores[c].rd_valid := false;
    undefine cores[c].rd_go;
    progress();
  end;

  rule "core takes fill"
    cores[c].rd_valid & !cores[c].rd_go
  ==>
  var l : Line; st : LineState;
  begin
    assert cores[c].busy & cores[c].op != WriteBack "fill without a request";
    l := cores[c].line;
    st := cores[c].rd_state;
    if cores[c].rd_nodata then
      assert cores[c].op = Upgrade & st = E "dataless grant to a read";
      assert cores[c].state[l] = S "dataless grant to a core that lost its copy";
      cores[c].state[l] := E;
    else
      switch cores[c].op
      case ReadShared:
        assert st = S | st = E "ReadShared granted a unique state";
      else
        assert st = E | st = M "ReadUnique or Upgrade granted S";
      endswitch;
      cores[c].state[l] := st;
      cores[c].data[l] := cores[c].rd_data;
    endif;

    entries[cores[c].rd_entry].fill := false;
    cores[c].busy := false;
    undefine cores[c].op;
    undefine cores[c].line;
    cores[c].rd_valid := false;
    undefine cores[c].rd_entry;
    undefine cores[c].rd_go;
    undefine cores[c].rd_nodata;
    undefine cores[c].rd_data;
    undefine cores[c].rd_state;
    progress();
  end;

  -- Line leaves on wd and the local bus routes it
  rule "core sends line"
    cores[c].wd_count > 0 & memory_count < MEMORY_SLOTS
  ==>
  var item : WdItem; k : Cluster; n : WdCount;
  begin
    item := cores[c].wd[0];
    k := cluster_of(c);
    n := cores[c].wd_count;
    for i : WdIndex do
      if i + 1 < n then
        cores[c].wd[i] := cores[c].wd[i + 1];
      endif;
    endfor;
    undefine cores[c].wd[n - 1];
    cores[c].wd_count := n - 1;

    if item.writeback then
      assert clusters[k].buffer.state = BufReserved &
             clusters[k].buffer.line = item.line &
             clusters[k].buffer.core = c "WriteBack line without a reserved line";
      if item.void then
        drop_buffer_line(k);
      else
        clusters[k].buffer.state := BufFull;
        clusters[k].buffer.data := item.data;
      endif;
    else
      route_supply(item.kind, item.requester, item.entry, item.line,
                   item.data, item.dirty);
    endif;
    progress();
  end;

endruleset;

-- =============================================================================
-- Local bus and bridge
-- =============================================================================

ruleset k : Cluster do

  -- One snoop at a time; the buffer match is taken in the broadcast cycle. A
  -- snoop or a go waits while the core's list of owed wd lines is full.
  rule "local bus broadcasts snoop"
    !clusters[k].active & clusters[k].snoop_count > 0 &
    (forall j : LocalCore do
       !clusters[k].snoops[0].targets[j] |
       owed(core_of(k, j)) < WD_SLOTS
     endforall)
  ==>
  var m : SnoopMessage; c : Core; n : SnoopCount;
  begin
    m := clusters[k].snoops[0];
    n := clusters[k].snoop_count;
    for i : SnoopIndex do
      if i + 1 < n then
        clusters[k].snoops[i] := clusters[k].snoops[i + 1];
      endif;
    endfor;
    undefine clusters[k].snoops[n - 1];
    clusters[k].snoop_count := n - 1;

    clusters[k].active := true;
    clusters[k].current := m;
    for j : LocalCore do
      c := core_of(k, j);
      clusters[k].answered[j] := !m.targets[j];
      clusters[k].supplied[j] := false;
      clusters[k].dirty[j] := false;
      if m.targets[j] then
        assert m.kind = KindVictim | c != m.requester "snoop to the requester";
        assert !cores[c].snp_valid "snoop channel overflow";
        cores[c].snp_valid := true;
        cores[c].snp_line := m.line;
        cores[c].snp_op := m.op;
      endif;
    endfor;
    clusters[k].buffer_match := clusters[k].buffer.state != BufFree &
                                clusters[k].buffer.line = m.line;
  end;

  -- A Reserved line answers once its beats have arrived
  rule "local bus combines answers"
    clusters[k].active & memory_count < MEMORY_SLOTS &
    (forall j : LocalCore do clusters[k].answered[j] endforall) &
    !(clusters[k].buffer_match & clusters[k].buffer.state = BufReserved &
      clusters[k].buffer.line = clusters[k].current.line)
  ==>
  var m : SnoopMessage; buffer : boolean; count : 0..CLUSTER_CORES+1;
      dirty : boolean; e : Entry;
  begin
    m := clusters[k].current;
    e := m.entry;
    buffer := false;
    if clusters[k].buffer_match & clusters[k].buffer.state != BufFree &
       clusters[k].buffer.line = m.line then
      assert clusters[k].buffer.state != BufDraining
        "snoop meets a draining buffer line";
      buffer := clusters[k].buffer.state = BufFull;
    endif;

    count := 0;
    dirty := false;
    for j : LocalCore do
      if clusters[k].supplied[j] then
        count := count + 1;
        dirty := dirty | clusters[k].dirty[j];
      endif;
    endfor;
    if buffer then
      count := count + 1;
      dirty := true;
    endif;
    assert count <= 1 "more than one supplier in a cluster";
    assert entries[e].live & entries[e].snoops > 0 & entries[e].line = m.line
      "cluster response for an entry that awaits none";
    assert !(count > 0 & entries[e].supplied) "more than one supplier";

    -- Buffer answers as a core in M would and drops its line
    if buffer then
      if m.kind = FillShared | m.kind = KindVictim then
        entries[e].write := true;
      endif;
      route_supply(m.kind, m.requester, e, m.line, clusters[k].buffer.data,
                   true);
      if clusters[k].buffer.drain_queued then
        for i : QueueIndex do
          if i < clusters[k].queue_count & clusters[k].queue[i].op = Drain then
            dequeue(k, i);
          endif;
        endfor;
      endif;
      drop_buffer_line(k);
    endif;

    entries[e].snoops := entries[e].snoops - 1;
    entries[e].supplied := entries[e].supplied | count > 0;

    clusters[k].active := false;
    undefine clusters[k].current;
    undefine clusters[k].answered;
    undefine clusters[k].supplied;
    undefine clusters[k].dirty;
    undefine clusters[k].buffer_match;
    progress();
  end;

  -- Go held while a snoop of its line to its core awaits the answer
  ruleset j : LocalCore do
    rule "bridge issues go"
      cores[core_of(k, j)].busy & cores[core_of(k, j)].op = WriteBack &
      !cores[core_of(k, j)].go_issued & clusters[k].buffer.state = BufFree &
      owed(core_of(k, j)) < WD_SLOTS &
      !(cores[core_of(k, j)].snp_valid &
        cores[core_of(k, j)].snp_line = cores[core_of(k, j)].line)
    ==>
    var c : Core;
    begin
      c := core_of(k, j);
      assert !cores[c].rd_valid "response channel overflow";
      clusters[k].buffer.state := BufReserved;
      clusters[k].buffer.line := cores[c].line;
      clusters[k].buffer.core := c;
      clusters[k].buffer.drain_queued := false;
      cores[c].go_issued := true;
      cores[c].rd_valid := true;
      cores[c].rd_go := true;
    end;
  endruleset;

  -- The hit holds the line until its supply has left, not only while queued
  rule "bridge queues drain"
    clusters[k].buffer.state = BufFull & !clusters[k].buffer.drain_queued &
    !hit_held(k) & !clusters[k].command_valid &
    clusters[k].queue_count < QUEUE_SLOTS
  ==>
  begin
    enqueue(k, Drain, clusters[k].buffer.line, clusters[k].buffer.core, false);
    clusters[k].buffer.drain_queued := true;
  end;

  -- A supply waits for the beats of a Reserved line
  rule "bridge executes buffer command"
    clusters[k].command_valid & memory_count < MEMORY_SLOTS &
    !(!clusters[k].command.drain & clusters[k].buffer.state = BufReserved &
      clusters[k].buffer.line = entries[clusters[k].command.entry].line)
  ==>
  var cmd : BufferCommand; e : Entry; l : Line;
  begin
    cmd := clusters[k].command;
    e := cmd.entry;
    l := entries[e].line;
    if cmd.drain then
      assert clusters[k].buffer.state = BufDraining & clusters[k].buffer.line = l
        "drain of a line not held";
      send_memory(true, l, clusters[k].buffer.data, e);
      entries[e].write := false;
    else
      assert clusters[k].buffer.state = BufFull & clusters[k].buffer.line = l
        "supply from a buffer line that no longer holds the line";
      deliver_fill(cmd.requester, e, clusters[k].buffer.data, cmd.state, false);
      if cmd.memory then
        send_memory(true, l, clusters[k].buffer.data, e);
        entries[e].write := false;
      endif;
    endif;
    drop_buffer_line(k);
    clusters[k].command_valid := false;
    undefine clusters[k].command;
    progress();
  end;

  rule "global bus decides"
    offer(k) >= 0 & memory_count < MEMORY_SLOTS
  ==>
  begin
    decide(k, offer(k));
    progress();
  end;

endruleset;

-- =============================================================================
-- Memory
-- =============================================================================

-- Memory completes one line's requests in order of arrival. A full memory
-- queue stands for spent credits and holds back every rule that sends to it.
ruleset i : MemoryIndex do
  rule "memory completes request"
    i < memory_count &
    (forall j : MemoryIndex do
       j >= i | memory_queue[j].line != memory_queue[i].line
     endforall)
  ==>
  var item : MemoryItem; e : Entry;
  begin
    item := memory_queue[i];
    for j : MemoryIndex do
      if j >= i & j + 1 < memory_count then
        memory_queue[j] := memory_queue[j + 1];
      endif;
    endfor;
    undefine memory_queue[memory_count - 1];
    memory_count := memory_count - 1;

    if item.write then
      memory[item.line] := item.data;
    else
      e := item.tag;
      assert entries[e].live & entries[e].read & entries[e].line = item.line
        "read data for an entry that awaits none";
      entries[e].read := false;
      if !(entries[e].snoops = 0 & entries[e].supplied) then
        entries[e].read_valid := true;
        entries[e].read_data := memory[item.line];
      endif;
    endif;
    progress();
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "single writer or multiple readers"
  forall l : Line do
    forall a : Core do
      forall b : Core do
        a = b | cores[a].state[l] = I | cores[b].state[l] = I |
        (cores[a].state[l] = S & cores[b].state[l] = S)
      endforall
    endforall
  endforall;

invariant "every valid copy holds the latest value"
  forall l : Line do
    forall c : Core do
      cores[c].state[l] = I | cores[c].data[l] = latest[l]
    endforall
  endforall;

invariant "memory holds the latest value of a line nobody owns"
  forall l : Line do
    !line_quiet(l) | buffered(l) |
    (exists c : Core do cores[c].state[l] = M endexists) |
    memory_value(l) = latest[l]
  endforall;

invariant "a cached line is tracked by the directory"
  forall l : Line do
    forall c : Core do
      cores[c].state[l] = I | line_live(l) |
      (tag_way(l) >= 0 & directory[tag_way(l)].present[c])
    endforall
  endforall;
