-- =============================================================================
-- scu_messages.m      Message-level model of the coherence protocol
-- =============================================================================

-- Two clusters of two cores, one request ID per core, a bridge queue of four
-- entries of which requests take at most three, four writeback buffer lines
-- per cluster, and an in-flight table of four entries of which two are kept
-- for drains and victims. The buffer's top two lines stand for lines 62
-- and 63 of the RTL, which only copies take, and the two lines below them
-- for lines 0 to 61, which WriteBacks take. The first workload uses both of
-- these, so two WriteBack lines of one address can be in one buffer, and the
-- others use one. Memory has a receive buffer of one line. Request credits
-- are taken to return as memory takes each request, so they never hold
-- anything back.
--
-- The memory link takes one line of writes at a time, which is the room
-- that its three beat registers give with one to four write-data credits.
-- In the second workload memory grants fewer than four credits. An accepted
-- line then waits in the beat registers, its write request already sent,
-- and leaves as memory returns credit, and its entry stays live until the
-- last beat has left. In the other workloads memory grants four, and the
-- line leaves at once.
--
-- Memory completes one line's requests in order of arrival. It returns a
-- read only into a free line of the receive buffer, and commits a write,
-- which gives the link its room back, only once every read that arrived
-- before the write has returned. That is the latest that interface 3 lets
-- it return write-data credits, so any wait of the block on them shows as a
-- deadlock.
--
-- There are five workloads. In the first, three cores issue any request to
-- one line from reset. In the second, also from reset, on four lines in four
-- ways, the cores issue a fixed set of six requests, each once and in any
-- order: core 2 owns lines 0, 1 and 2, core 1 owns line 3 and then reads
-- line 2, and core 0 reads line 0. A core stores into a line it owns as the
-- line arrives, and writes back only lines 1 and 3. That set holds the
-- stalls of a drain behind withheld write-data credits and of a dirty line
-- for a shared fill behind its memory write, which need four and three
-- lines and do not fit in five minutes with free requests. Two lines with
-- free requests ran past five minutes. The third starts where core 1 owns
-- line 0 and core 0 lines 1 to 3, all stored to. Core 2 reads line 0 and
-- core 1 line 3, each once, and core 0 may write back its three lines, which
-- is enough to fill cluster 0's buffer while a copy line is promised. The
-- fourth is the third with one copy line a cluster. With two table entries
-- for requests, two copy lines are never used up, so of the first four only
-- the fourth refuses a ReadShared for copy room and offers it again. The
-- fifth starts where core 1 owns line 0 and core 0 line 1, with one copy
-- line a cluster. Cores 2 and 0 read line 0 and core 1 line 1, each once,
-- core 1 may evict line 0 once, and core 0 may write back line 1. Cluster
-- 0's queue can then hold three requests and a drain behind one of them
-- while the copy of line 0 waits outside, which is the hang that a copy's
-- removal of a drain ends. With one request ID per core, the Evict is the
-- only way to a third request in a cluster.
--
-- Left out: victims, because no workload has more lines than ways, so no
-- victim's snoop takes a promise; Upgrades in the fixed workloads, and
-- Evicts in those other than the fifth; a memory granting five or more
-- write-data credits, which gives the link room for a second line; a copy
-- rejected for want of the buffer command register, because read-outs here
-- follow their decision at once; the bridge's single drain candidate, since
-- drains and copies enter the queue in steps of their own; and the bridge's
-- races within a cycle, such as a drain picked in the cycle in which a
-- snoop takes its line. Steps that the RTL takes over several cycles are
-- atomic: a snoop's handshake and answer, the path from the request pin to
-- the bridge, a decision, a read-out, a line's move and a snoop's move to
-- the next line of its address.

const
  CLUSTERS      : 2;
  CLUSTER_CORES : 2;
  CORES         : 4;
  ACTIVE_CORES  : 3;
  LINES         : 4;
  WAYS          : 4;
  ENTRIES       : 4;
  KEPT_ENTRIES  : 2;
  QUEUE_SLOTS   : 4;
  SNOOP_SLOTS   : 4;
  WD_SLOTS      : 2;
  BUFFER_LINES  : 4;
  TOP_LINES     : 2;
  LOW_LINES     : BUFFER_LINES - TOP_LINES;
  MAX_PROMISES  : 2;
  WD_CREDITS    : 1;
  WD_ROOM       : 1;
  RX_SLOTS      : 1;
  MEMORY_SLOTS  : 5;

type
  Core        : 0..CORES-1;
  LocalCore   : 0..CLUSTER_CORES-1;
  Cluster     : 0..CLUSTERS-1;
  Line        : 0..LINES-1;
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
  BufferIndex : 0..BUFFER_LINES-1;
  BufferPick  : -1..BUFFER_LINES-1;
  RxIndex     : 0..RX_SLOTS-1;
  RxCount     : 0..RX_SLOTS;
  Credits     : 0..WD_CREDITS;
  Room        : 0..WD_ROOM;
  Promises    : 0..MAX_PROMISES;
  CopyLines   : 1..TOP_LINES;
  LowLines    : 1..LOW_LINES;

  LineState   : enum { I, S, E, M };
  Operation   : enum { ReadShared, ReadUnique, Upgrade, WriteBack, Evict,
                       Drain, Copy, VictimWrite };
  SnoopOp     : enum { SnoopShared, SnoopUnique, SnoopInvalidate };
  SnoopKind   : enum { FillShared, FillUnique, KindInvalidate, KindVictim };
  BufferState : enum { BufFree, BufAllocated, BufReserved, BufFull, BufCopy,
                       BufReadOut };
  PortState   : enum { PortIdle, PortCollect, PortFinish };
  Workload    : enum { OneLine, Credit, Fill, Queue };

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
    state      : array [Line] of LineState;
    data       : array [Line] of Value;
    busy       : boolean;
    op         : Operation;
    line       : Line;
    wb_granted : boolean;
    go_issued  : boolean;
    snp_valid  : boolean;
    snp_line   : Line;
    snp_op     : SnoopOp;
    rd_valid   : boolean;
    rd_go      : boolean;
    rd_nodata  : boolean;
    rd_data    : Value;
    rd_state   : LineState;
    rd_entry   : Entry;
    wd_count   : WdCount;
    wd         : array [WdIndex] of WdItem;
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
    index   : BufferIndex;
    waiting : boolean;
  end;

  BufferLine : record
    state  : BufferState;
    line   : Line;
    data   : Value;
    core   : Core;
    queued : boolean;
    entry  : Entry;
  end;

  -- Read-out of a buffer line by the bridge's engine
  BufferCommand : record
    index     : BufferIndex;
    to_core   : boolean;
    to_memory : boolean;
    keep      : boolean;
    entry     : Entry;
    requester : Core;
    state     : LineState;
  end;

  ClusterRecord : record
    snoop_count   : SnoopCount;
    snoops        : array [SnoopIndex] of SnoopMessage;
    port          : PortState;
    current       : SnoopMessage;
    answered      : array [LocalCore] of boolean;
    supplied      : array [LocalCore] of boolean;
    dirty         : array [LocalCore] of boolean;
    buffer_match  : boolean;
    match_index   : BufferIndex;
    copy_route    : boolean;
    queue_count   : QueueCount;
    queue         : array [QueueIndex] of QueueItem;
    buffer        : array [BufferIndex] of BufferLine;
    command_valid : boolean;
    command       : BufferCommand;
    snoop_valid   : boolean;
    snoop_command : BufferCommand;
    promises      : Promises;
  end;

  EntryRecord : record
    live      : boolean;
    line      : Line;
    has_way   : boolean;
    way       : Way;
    op        : Operation;
    requester : Core;
    snoops    : 0..CLUSTERS;
    shared    : boolean;
    supplied  : boolean;
    grant     : boolean;
    read      : boolean;
    write     : boolean;
    fill      : boolean;
  end;

  Presence : array [Core] of boolean;

  DirectoryEntry : record
    line    : Line;
    present : Presence;
  end;

  MemoryItem : record
    write  : boolean;
    staged : boolean;
    line   : Line;
    data   : Value;
    tag    : Entry;
  end;

  RxItem : record
    entry : Entry;
    data  : Value;
  end;

var
  workload     : Workload;
  copy_lines   : CopyLines;
  low_lines    : LowLines;
  budget       : array [Core] of array [Line] of boolean;
  resting      : boolean;
  cores        : array [Core] of CoreRecord;
  clusters     : array [Cluster] of ClusterRecord;
  entries      : array [Entry] of EntryRecord;
  directory    : array [Way] of DirectoryEntry;
  memory       : array [Line] of Value;
  memory_count : MemoryCount;
  memory_queue : array [MemoryIndex] of MemoryItem;
  wd_grant     : Credits;
  wd_credits   : Credits;
  wd_space     : Room;
  rx_count     : RxCount;
  rx           : array [RxIndex] of RxItem;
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

-- Requests of each workload
function may_request(c : Core; l : Line; op : Operation) : boolean;
begin
  if workload = OneLine then
    return c < ACTIVE_CORES & l = 0;
  endif;
  if !budget[c][l] then
    return false;
  endif;
  if workload = Fill then
    return op = ReadShared;
  endif;
  if workload = Queue then
    return op = (c = 1 & l = 0 ? Evict : ReadShared);
  endif;
  switch c
  case 0:
    return op = ReadShared;
  case 1:
    return (l = 2 & op = ReadShared) | (l = 3 & op = ReadUnique);
  else
    return op = ReadUnique;
  endswitch;
end;

function may_write_back(c : Core; l : Line) : boolean;
begin
  switch workload
  case OneLine:
    return true;
  case Credit:
    return l = 1 | l = 3;
  case Queue:
    return c = 0 & l = 1;
  else
    return c = 0;
  endswitch;
end;

function requests_queued(k : Cluster) : QueueCount;
var n : QueueCount;
begin
  n := 0;
  for i : QueueIndex do
    if i < clusters[k].queue_count & clusters[k].queue[i].op != Drain &
       clusters[k].queue[i].op != Copy then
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

-- Lines beyond the workload's low and copy lines are never used
function fitted(b : BufferIndex) : boolean;
begin
  return b < low_lines | (b >= LOW_LINES & b < LOW_LINES + copy_lines);
end;

-- Lowest free line below the top lines, or lowest free top line
function free_buffer(k : Cluster; top : boolean) : BufferPick;
begin
  for b : BufferIndex do
    if fitted(b) & (b >= LOW_LINES) = top &
       clusters[k].buffer[b].state = BufFree then
      return b;
    endif;
  endfor;
  return -1;
end;

-- The top lines are kept for the copy lines that the directory has promised
function low_free(k : Cluster) : boolean;
begin
  return free_buffer(k, false) >= 0;
end;

function top_free(k : Cluster) : 0..TOP_LINES;
var n : 0..TOP_LINES;
begin
  n := 0;
  for b : BufferIndex do
    if b >= LOW_LINES & fitted(b) &
       clusters[k].buffer[b].state = BufFree then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Copy room as the bridge reports it
function copy_room(k : Cluster) : 0..TOP_LINES;
begin
  return top_free(k) - clusters[k].promises;
end;

-- A WriteBack takes the lowest free line below the top lines
function writeback_room(k : Cluster) : boolean;
begin
  return low_free(k);
end;

-- Lowest line that a request of the cluster would hit
function buffer_hit(k : Cluster; l : Line) : BufferPick;
begin
  for b : BufferIndex do
    if (clusters[k].buffer[b].state = BufReserved |
        clusters[k].buffer[b].state = BufFull) &
       clusters[k].buffer[b].line = l & !clusters[k].buffer[b].queued then
      return b;
    endif;
  endfor;
  return -1;
end;

-- Lowest line that a snoop of the cluster matches
function buffer_snoop_match(k : Cluster; l : Line) : BufferPick;
begin
  for b : BufferIndex do
    if (clusters[k].buffer[b].state = BufReserved |
        clusters[k].buffer[b].state = BufFull) &
       clusters[k].buffer[b].line = l then
      return b;
    endif;
  endfor;
  return -1;
end;

function match_state(k : Cluster) : BufferState;
begin
  if clusters[k].port != PortIdle & clusters[k].buffer_match then
    return clusters[k].buffer[clusters[k].match_index].state;
  endif;
  return BufFree;
end;

function hit_held(k : Cluster; b : BufferIndex) : boolean;
begin
  for i : QueueIndex do
    if i < clusters[k].queue_count & clusters[k].queue[i].hit &
       clusters[k].queue[i].index = b then
      return true;
    endif;
  endfor;
  return false;
end;

function snoop_holds(k : Cluster; b : BufferIndex) : boolean;
begin
  return clusters[k].port != PortIdle & clusters[k].buffer_match &
         clusters[k].match_index = b;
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

-- Snoop kinds that take a copy line's promise
function promised(kind : SnoopKind) : boolean;
begin
  return kind = FillShared | kind = KindVictim;
end;

function needs_copy(item : WdItem) : boolean;
begin
  return !item.writeback & item.dirty & promised(item.kind);
end;

-- The head of the core's wd is the line of the snoop that its cluster has
-- combined and now routes
function head_routed(c : Core) : boolean;
var k : Cluster;
begin
  k := cluster_of(c);
  return cores[c].wd_count > 0 & !cores[c].wd[0].writeback &
         clusters[k].port = PortFinish &
         clusters[k].current.entry = cores[c].wd[0].entry &
         clusters[k].current.line = cores[c].wd[0].line;
end;

-- A supplied line of the snoop that the cluster routes is still owed
function routed_owed(k : Cluster) : boolean;
var c : Core;
begin
  for j : LocalCore do
    c := core_of(k, j);
    for i : WdIndex do
      if i < cores[c].wd_count & !cores[c].wd[i].writeback &
         cores[c].wd[i].entry = clusters[k].current.entry &
         cores[c].wd[i].line = clusters[k].current.line then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Shared and victim snoops of the cluster that have not yet combined, and
-- the one whose dirty line has not yet taken its copy line
function promised_snoops(k : Cluster) : 0..SNOOP_SLOTS+1;
var n : 0..SNOOP_SLOTS+1;
begin
  n := 0;
  for i : SnoopIndex do
    if i < clusters[k].snoop_count & promised(clusters[k].snoops[i].kind) then
      n := n + 1;
    endif;
  endfor;
  if clusters[k].port = PortCollect & promised(clusters[k].current.kind) then
    n := n + 1;
  endif;
  if clusters[k].port = PortFinish & clusters[k].copy_route &
     routed_owed(k) then
    n := n + 1;
  endif;
  return n;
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

-- Drains and copies first, then the oldest eligible entry. Drains and
-- copies are offered only while the memory link has room for a line.
function eligible(k : Cluster; i : QueueIndex) : boolean;
var item : QueueItem;
begin
  if i >= clusters[k].queue_count | clusters[k].queue[i].waiting then
    return false;
  endif;
  item := clusters[k].queue[i];
  if (item.op = Drain | item.op = Copy) & wd_space = 0 then
    return false;
  endif;

  -- A copy never waits behind requests of its line
  if item.op = Copy then
    return true;
  endif;

  -- A hit on a Reserved line waits for the beats, which may be a void line
  if item.hit & clusters[k].buffer[item.index].state = BufReserved then
    return false;
  endif;
  for j : QueueIndex do
    if j < i & clusters[k].queue[j].line = item.line then
      return false;
    endif;
  endfor;
  return true;
end;

function offer(k : Cluster) : QueuePick;
begin
  for i : QueueIndex do
    if eligible(k, i) &
       (clusters[k].queue[i].op = Drain | clusters[k].queue[i].op = Copy) then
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
    exists b : BufferIndex do
      clusters[k].buffer[b].state != BufFree & clusters[k].buffer[b].line = l
    endexists
  endexists;
end;

-- Room set aside for accepted writes whose beats have not left the buffer
function room_set_aside() : 0..CLUSTERS;
var n : 0..CLUSTERS;
begin
  n := 0;
  for k : Cluster do
    if clusters[k].command_valid & clusters[k].command.to_memory then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function writes_in_memory() : MemoryCount;
var n : MemoryCount;
begin
  n := 0;
  for i : MemoryIndex do
    if i < memory_count & memory_queue[i].write then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Writes whose beats all left with a whole line of credit
function unstaged_writes() : MemoryCount;
var n : MemoryCount;
begin
  n := 0;
  for i : MemoryIndex do
    if i < memory_count & memory_queue[i].write & !memory_queue[i].staged then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function link_staged() : boolean;
begin
  return exists i : MemoryIndex do
    i < memory_count & memory_queue[i].write & memory_queue[i].staged
  endexists;
end;

-- =============================================================================
-- Channel operations
-- =============================================================================

procedure enqueue(k : Cluster; op : Operation; l : Line; c : Core;
                  hit : BufferPick);
var n : QueueCount;
begin
  n := clusters[k].queue_count;
  assert n < QUEUE_SLOTS "bridge queue overflow";
  undefine clusters[k].queue[n];
  clusters[k].queue[n].op := op;
  clusters[k].queue[n].line := l;
  clusters[k].queue[n].core := c;
  clusters[k].queue[n].hit := hit >= 0;
  if hit >= 0 then
    clusters[k].queue[n].index := hit;
  endif;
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

procedure send_memory(write : boolean; staged : boolean; l : Line; v : Value;
                      tag : Entry);
var n : MemoryCount;
begin
  n := memory_count;
  assert n < MEMORY_SLOTS "memory queue overflow";
  undefine memory_queue[n];
  memory_queue[n].write := write;
  memory_queue[n].staged := staged;
  memory_queue[n].line := l;
  if write then
    memory_queue[n].data := v;
  endif;
  if !write | staged then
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

procedure withdraw_hits(k : Cluster; b : BufferIndex);
begin
  for i : QueueIndex do
    if i < clusters[k].queue_count & clusters[k].queue[i].hit &
       clusters[k].queue[i].index = b then
      clusters[k].queue[i].hit := false;
      undefine clusters[k].queue[i].index;
    endif;
  endfor;
end;

-- A queued drain of a taken line leaves the queue
procedure remove_drain(k : Cluster; b : BufferIndex);
begin
  if clusters[k].buffer[b].queued then
    for i : QueueIndex do
      if i < clusters[k].queue_count & clusters[k].queue[i].op = Drain &
         clusters[k].queue[i].index = b then
        dequeue(k, i);
      endif;
    endfor;
    clusters[k].buffer[b].queued := false;
  endif;
end;

-- Every way a line leaves the buffer withdraws the hits queued against it
procedure free_buffer_line(k : Cluster; b : BufferIndex);
var rebind : BufferPick;
begin
  withdraw_hits(k, b);

  undefine clusters[k].buffer[b];
  clusters[k].buffer[b].state := BufFree;
  clusters[k].buffer[b].queued := false;

  -- A snoop waiting on a line that turns void takes the next line of its
  -- address, or "no data" if none is left. Once a core's line has been
  -- combined for it, any other line of the address can be a WriteBack made
  -- after the snoop's request was served, so the snoop takes "no data".
  if snoop_holds(k, b) then
    rebind := clusters[k].port = PortCollect ?
              buffer_snoop_match(k, clusters[k].current.line) : -1;
    clusters[k].buffer_match := rebind >= 0;
    if rebind >= 0 then
      clusters[k].match_index := rebind;
    else
      undefine clusters[k].match_index;
    endif;
  endif;
end;

-- A copy enters the queue as soon as there is room
procedure queue_copy(k : Cluster; b : BufferIndex);
begin
  if clusters[k].queue_count < QUEUE_SLOTS then
    enqueue(k, Copy, clusters[k].buffer[b].line, 0, -1);
    clusters[k].queue[clusters[k].queue_count - 1].index := b;
    clusters[k].buffer[b].queued := true;
  endif;
end;

-- The line stays in the buffer as the memory copy, written under entry e
procedure keep_copy(k : Cluster; b : BufferIndex; e : Entry);
begin
  withdraw_hits(k, b);
  remove_drain(k, b);
  clusters[k].buffer[b].state := BufCopy;
  clusters[k].buffer[b].queued := false;
  clusters[k].buffer[b].entry := e;
  undefine clusters[k].buffer[b].core;
  queue_copy(k, b);
end;

-- Snoops to the clusters that hold bits in the vector. Only a victim's
-- snoop targets the requester, so a request's snoop of its own cluster may
-- target no core and check only the buffer.
procedure snoop_holders(e : Entry; l : Line; op : SnoopOp; kind : SnoopKind;
                        r : Core; holders : Presence);
var m : SnoopMessage; any : boolean; c : Core;
begin
  entries[e].snoops := 0;
  for k : Cluster do
    any := false;
    for j : LocalCore do
      c := core_of(k, j);
      m.targets[j] := holders[c] & (kind = KindVictim | c != r);
      any := any | holders[c];
    endfor;
    if any then
      m.line := l;
      m.op := op;
      m.kind := kind;
      m.entry := e;
      m.requester := r;
      send_snoop(k, m);
      entries[e].snoops := entries[e].snoops + 1;
      if promised(kind) then
        clusters[k].promises := clusters[k].promises + 1;
      endif;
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
  entries[e].write := false;
  entries[e].fill := false;
end;

procedure load_command(k : Cluster; b : BufferIndex; e : Entry;
                       to_core : boolean; to_memory : boolean; keep : boolean;
                       r : Core; st : LineState);
begin
  assert !clusters[k].command_valid "buffer command overflow";
  undefine clusters[k].command;
  clusters[k].command_valid := true;
  clusters[k].command.index := b;
  clusters[k].command.entry := e;
  clusters[k].command.to_core := to_core;
  clusters[k].command.to_memory := to_memory;
  clusters[k].command.keep := keep;
  if to_core then
    clusters[k].command.requester := r;
    clusters[k].command.state := st;
  endif;
  clusters[k].buffer[b].state := BufReadOut;
  clusters[k].buffer[b].queued := false;
end;

-- One read-out of the bridge's engine
procedure read_out(k : Cluster; cmd : BufferCommand);
var b : BufferIndex; l : Line; v : Value;
begin
  b := cmd.index;
  assert clusters[k].buffer[b].state = BufReadOut "read-out of a line not held";
  l := clusters[k].buffer[b].line;
  v := clusters[k].buffer[b].data;
  assert entries[cmd.entry].live & entries[cmd.entry].line = l
    "read-out for a dead entry";
  if cmd.to_core then
    deliver_fill(cmd.requester, cmd.entry, v, cmd.state, false);
  endif;
  -- Without a whole line of credit the beats wait in the link's staging,
  -- and the entry stays live until the last one has left
  if cmd.to_memory then
    assert entries[cmd.entry].write "write for an entry that expects none";
    if wd_credits > 0 then
      wd_credits := wd_credits - 1;
      send_memory(true, false, l, v, cmd.entry);
      entries[cmd.entry].write := false;
    else
      assert !link_staged() "write beats wait at the global bus";
      send_memory(true, true, l, v, cmd.entry);
    endif;
  endif;
  if cmd.keep then
    keep_copy(k, b, cmd.entry);
  else
    free_buffer_line(k, b);
  endif;
end;

-- The engine serves the snoop port first
procedure engine_step(k : Cluster);
begin
  if clusters[k].snoop_valid then
    read_out(k, clusters[k].snoop_command);
    clusters[k].snoop_valid := false;
    undefine clusters[k].snoop_command;
  endif;
  if clusters[k].command_valid then
    read_out(k, clusters[k].command);
    clusters[k].command_valid := false;
    undefine clusters[k].command;
  endif;
end;

-- The next snoop waits until the supplied lines have moved and a Reserved
-- line that a core outranked has had its beats
procedure try_finish(k : Cluster);
begin
  if clusters[k].port = PortFinish & !routed_owed(k) &
     match_state(k) != BufReserved then
    assert match_state(k) != BufFull "more than one supplier";
    clusters[k].port := PortIdle;
    undefine clusters[k].current;
    undefine clusters[k].buffer_match;
    undefine clusters[k].match_index;
    undefine clusters[k].copy_route;
  endif;
end;

-- Read-outs, grants, frees and the end of a snoop follow at once
procedure progress();
var r : Core;
begin
  for k : Cluster do
    engine_step(k);
  endfor;
  for e : Entry do
    if entries[e].live & entries[e].snoops = 0 then
      r := entries[e].requester;
      if entries[e].grant & !cores[r].rd_valid then
        assert !entries[e].supplied "data answer to an Upgrade";
        deliver_fill(r, e, 0, E, true);
        entries[e].grant := false;
      endif;
      if !entries[e].read & !entries[e].write & !entries[e].fill &
         !entries[e].grant then
        release_entry(e);
      endif;
    endif;
  endfor;
  for k : Cluster do
    try_finish(k);
  endfor;
end;

-- Go held while a snoop of its line to its core awaits the answer, or while
-- the core's list of owed wd lines is full
function go_free(c : Core) : boolean;
begin
  return owed(c) < WD_SLOTS &
         !(cores[c].snp_valid & cores[c].snp_line = cores[c].line);
end;

-- The line address enters the buffer match with the go
procedure issue_go(k : Cluster; c : Core);
begin
  assert !cores[c].rd_valid "response channel overflow";
  for b : BufferIndex do
    if clusters[k].buffer[b].state = BufAllocated then
      assert clusters[k].buffer[b].core = c "go for another core's line";
      clusters[k].buffer[b].state := BufReserved;
    endif;
  endfor;
  cores[c].go_issued := true;
  cores[c].rd_valid := true;
  cores[c].rd_go := true;
end;

-- =============================================================================
-- Global bus decision
-- =============================================================================

-- Copy lines that the decision would promise the cluster, one for a
-- SnoopShared and one for a victim's snoop. On a tag miss the way's holders
-- are the victim's. The requester's own bit also sends a SnoopShared.
function promises_taken(k : Cluster; item : QueueItem; w : Way;
                        miss : boolean) : 0..2;
var c : Core; shared : boolean; victim : boolean;
begin
  shared := false;
  victim := false;
  for j : LocalCore do
    c := core_of(k, j);
    if directory[w].present[c] then
      if miss then
        victim := true;
      elsif item.op = ReadShared & !item.hit then
        shared := true;
      endif;
    endif;
  endfor;
  return (shared ? 1 : 0) + (victim ? 1 : 0);
end;

procedure decide(k : Cluster; i : QueueIndex);
var
  item    : QueueItem;
  w       : WayPick;
  e       : Entry;
  victim  : Entry;
  holders : Presence;
  any     : boolean;
  mine    : boolean;
  miss    : boolean;
  op      : Operation;
  b       : BufferIndex;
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

  -- Copy, written under the live entry of its line
  if item.op = Copy then
    b := item.index;
    assert clusters[k].buffer[b].state = BufCopy &
           clusters[k].buffer[b].queued &
           clusters[k].buffer[b].line = item.line "copy of a line not held";
    e := clusters[k].buffer[b].entry;
    assert entries[e].live & entries[e].line = item.line & entries[e].write
      "copy without the live entry of its line";
    if clusters[k].command_valid | wd_space = 0 then
      clusters[k].queue[i].waiting := true;
      return;
    endif;
    wd_space := wd_space - 1;
    load_command(k, b, e, false, true, false, item.core, I);
    dequeue(k, i);
    return;
  endif;

  -- Conflict with a live entry
  if line_live(item.line) then
    clusters[k].queue[i].waiting := true;
    return;
  endif;

  -- Drain, with a line of link room set aside
  if item.op = Drain then
    if free_entries() = 0 | clusters[k].command_valid | wd_space = 0 then
      clusters[k].queue[i].waiting := true;
      return;
    endif;
    b := item.index;
    assert clusters[k].buffer[b].state = BufFull &
           clusters[k].buffer[b].queued &
           clusters[k].buffer[b].line = item.line "drain of a line not held";
    e := free_entry_number();
    allocate(e, Drain, item.line, item.core, w);
    entries[e].write := true;
    if w >= 0 then
      directory[w].present[clusters[k].buffer[b].core] := false;
      if way_free(w) then
        undefine directory[w].line;
      endif;
    endif;
    wd_space := wd_space - 1;
    load_command(k, b, e, false, true, false, item.core, I);
    dequeue(k, i);
    return;
  endif;

  -- Requests keep two entries for drains and victims, and a supply needs the
  -- buffer command register
  if free_entries() <= KEPT_ENTRIES |
     (item.hit & clusters[k].command_valid) then
    clusters[k].queue[i].waiting := true;
    return;
  endif;

  -- Tag miss takes a free way or a victim without a live entry
  miss := w < 0;
  if miss then
    w := new_way();
    if w < 0 then
      clusters[k].queue[i].waiting := true;
      return;
    endif;
  endif;

  -- Copy room in each cluster that will owe a copy line. A request refused
  -- here waits, as for any other refusal, until an in-flight entry frees.
  for x : Cluster do
    if promises_taken(x, item, w, miss) > copy_room(x) then
      clusters[k].queue[i].waiting := true;
      return;
    endif;
  endfor;

  if miss then
    if !way_free(w) then
      victim := free_entry_number();
      allocate(victim, VictimWrite, directory[w].line, item.core, w);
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

  -- A requester that still has its bit also snoops its own cluster, whose
  -- buffer may hold its WriteBack line that the request did not hit
  switch op
  case ReadShared:
    if item.hit then
      entries[e].write := true;
    else
      entries[e].shared := any;
      if any | mine then
        snoop_holders(e, item.line, SnoopShared, FillShared, item.core,
                      directory[w].present);
      endif;
      entries[e].read := true;
      send_memory(false, false, item.line, 0, e);
    endif;
    directory[w].present[item.core] := true;
  case ReadUnique:
    if !item.hit then
      if any | mine then
        snoop_holders(e, item.line, SnoopUnique, FillUnique, item.core,
                      directory[w].present);
      endif;
      entries[e].read := true;
      send_memory(false, false, item.line, 0, e);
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

  -- Buffer supplies a hit. A line supplied to a ReadShared stays as the
  -- memory copy.
  if item.hit & op != Upgrade then
    b := item.index;
    assert clusters[k].buffer[b].state = BufFull &
           clusters[k].buffer[b].line = item.line
      "supply from a buffer line that no longer holds the line";
    dequeue(k, i);
    withdraw_hits(k, b);
    load_command(k, b, e, true, false, op = ReadShared, item.core,
                 op = ReadShared ? S : M);
    return;
  endif;

  dequeue(k, i);
end;

-- =============================================================================
-- Start state
-- =============================================================================

procedure reset(w : Workload; n : CopyLines);
begin
  workload := w;
  copy_lines := n;
  low_lines := w = OneLine ? 2 : 1;
  resting := false;
  for c : Core do
    for l : Line do
      switch w
      case Credit:
        budget[c][l] := (c = 0 & l = 0) | (c = 1 & l >= 2) | (c = 2 & l <= 2);
      case Fill:
        budget[c][l] := (c = 1 & l = 3) | (c = 2 & l = 0);
      case Queue:
        budget[c][l] := (c = 1 & l <= 1) | (c != 1 & c < 3 & l = 0);
      else
        budget[c][l] := false;
      endswitch;
    endfor;
  endfor;
  undefine cores;
  undefine clusters;
  undefine entries;
  undefine directory;
  undefine memory_queue;
  undefine rx;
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
    clusters[k].port := PortIdle;
    clusters[k].queue_count := 0;
    for b : BufferIndex do
      clusters[k].buffer[b].state := BufFree;
      clusters[k].buffer[b].queued := false;
    endfor;
    clusters[k].command_valid := false;
    clusters[k].snoop_valid := false;
    clusters[k].promises := 0;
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
  wd_grant := w = Credit ? 0 : WD_CREDITS;
  wd_credits := wd_grant;
  wd_space := WD_ROOM;
  rx_count := 0;
end;

startstate "reset, one line"
begin
  reset(OneLine, TOP_LINES);
end;

startstate "reset, credit workload"
begin
  reset(Credit, TOP_LINES);
end;

-- A line in its own way, held in M and stored to
procedure own_line(l : Line; c : Core);
begin
  directory[l].line := l;
  directory[l].present[c] := true;
  cores[c].state[l] := M;
  cores[c].data[l] := 1;
  latest[l] := 1;
end;

-- Core 1 starts with line 0 and core 0 with the others
procedure start_fill(n : CopyLines);
begin
  reset(Fill, n);
  for l : Line do
    own_line(l, l = 0 ? 1 : 0);
  endfor;
end;

startstate "reset, fill workload"
begin
  start_fill(TOP_LINES);
end;

startstate "reset, fill workload, one copy line"
begin
  start_fill(1);
end;

startstate "reset, queue workload"
begin
  reset(Queue, 1);
  own_line(0, 1);
  own_line(1, 0);
end;

-- =============================================================================
-- Cores
-- =============================================================================

ruleset c : Core; l : Line do

  rule "core ReadShared"
    may_request(c, l, ReadShared) & !cores[c].busy & cores[c].state[l] = I &
    !owes_writeback(c, l) & request_room(cluster_of(c))
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := ReadShared;
    cores[c].line := l;
    budget[c][l] := false;
    enqueue(cluster_of(c), ReadShared, l, c, buffer_hit(cluster_of(c), l));
  end;

  rule "core ReadUnique"
    may_request(c, l, ReadUnique) & !cores[c].busy & cores[c].state[l] = I &
    !owes_writeback(c, l) & request_room(cluster_of(c))
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := ReadUnique;
    cores[c].line := l;
    budget[c][l] := false;
    enqueue(cluster_of(c), ReadUnique, l, c, buffer_hit(cluster_of(c), l));
  end;

  rule "core Upgrade"
    may_request(c, l, Upgrade) & !cores[c].busy & cores[c].state[l] = S &
    request_room(cluster_of(c))
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := Upgrade;
    cores[c].line := l;
    budget[c][l] := false;
    enqueue(cluster_of(c), Upgrade, l, c, buffer_hit(cluster_of(c), l));
  end;

  -- An Evict that finds no request room is dropped
  rule "core Evict"
    may_request(c, l, Evict) & (cores[c].state[l] = S | cores[c].state[l] = E) &
    !(cores[c].busy & cores[c].line = l)
  ==>
  begin
    cores[c].state[l] := I;
    undefine cores[c].data[l];
    budget[c][l] := false;
    if request_room(cluster_of(c)) then
      enqueue(cluster_of(c), Evict, l, c, -1);
    endif;
  end;

  rule "core WriteBack"
    !cores[c].busy & cores[c].state[l] = M & may_write_back(c, l)
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := WriteBack;
    cores[c].line := l;
    cores[c].wb_granted := false;
    cores[c].go_issued := false;
  end;

  -- One store per line in E. A second store in M could only bring the value
  -- back to what memory holds and hide a stale copy.
  rule "core store"
    workload = OneLine &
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
    assert clusters[k].port = PortCollect & m.line = l & m.targets[j] &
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
    endif;
    if cores[c].state[l] = I then
      undefine cores[c].data[l];
    endif;

    cores[c].snp_valid := false;
    undefine cores[c].snp_line;
    undefine cores[c].snp_op;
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
    undefine cores[c].wb_granted;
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

      -- The credit workload stores at once into a line it owns
      if workload = Credit & cores[c].op = ReadUnique & st = E then
        cores[c].state[l] := M;
        cores[c].data[l] := 1 - cores[c].data[l];
        latest[l] := cores[c].data[l];
      endif;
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

  -- A WriteBack line goes to its reserved buffer line
  rule "core sends WriteBack line"
    cores[c].wd_count > 0 & cores[c].wd[0].writeback
  ==>
  var item : WdItem; k : Cluster; n : WdCount; b : BufferPick;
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

    b := -1;
    for x : BufferIndex do
      if clusters[k].buffer[x].state = BufReserved &
         clusters[k].buffer[x].line = item.line &
         clusters[k].buffer[x].core = c then
        b := x;
      endif;
    endfor;
    assert b >= 0 "WriteBack line without a reserved line";
    if item.void then
      free_buffer_line(k, b);
    else
      clusters[k].buffer[b].state := BufFull;
      clusters[k].buffer[b].data := item.data;
    endif;
    progress();
  end;

  -- A snoop's line moves once its cluster has combined the answers. A dirty
  -- line for a shared fill or a victim takes its promised copy line with the
  -- first beat, and never waits for one.
  rule "core sends snoop line"
    head_routed(c)
  ==>
  var item : WdItem; k : Cluster; n : WdCount; b : BufferPick; e : Entry;
  begin
    item := cores[c].wd[0];
    k := cluster_of(c);
    e := item.entry;
    n := cores[c].wd_count;
    for i : WdIndex do
      if i + 1 < n then
        cores[c].wd[i] := cores[c].wd[i + 1];
      endif;
    endfor;
    undefine cores[c].wd[n - 1];
    cores[c].wd_count := n - 1;

    assert (item.kind = KindVictim & !item.dirty) |
           (entries[e].live & entries[e].line = item.line)
      "supply for a dead entry";
    switch item.kind
    case FillShared:
      deliver_fill(item.requester, e, item.data, S, false);
    case FillUnique:
      deliver_fill(item.requester, e, item.data, item.dirty ? M : E, false);
    case KindInvalidate:
      error "data answer to the SnoopInvalidate of an Upgrade";
    case KindVictim:
    endswitch;

    -- Memory copy
    if needs_copy(item) then
      assert entries[e].write "copy for an entry that expects no write";
      assert clusters[k].promises > 0 "copy line without a promise";
      b := free_buffer(k, true);
      assert b >= 0 "no free copy line for a supplied dirty line";
      clusters[k].promises := clusters[k].promises - 1;
      undefine clusters[k].buffer[b];
      clusters[k].buffer[b].state := BufCopy;
      clusters[k].buffer[b].line := item.line;
      clusters[k].buffer[b].data := item.data;
      clusters[k].buffer[b].queued := false;
      clusters[k].buffer[b].entry := e;
      queue_copy(k, b);
    endif;
    progress();
  end;

endruleset;

-- =============================================================================
-- Local bus and bridge
-- =============================================================================

ruleset k : Cluster do

  -- One snoop at a time, and none while the bridge's snoop port holds a taken
  -- line for the engine. The buffer match is taken in the broadcast cycle. A
  -- snoop or a go waits while the core's list of owed wd lines is full.
  rule "local bus broadcasts snoop"
    clusters[k].port = PortIdle & !clusters[k].snoop_valid &
    clusters[k].snoop_count > 0 &
    (forall j : LocalCore do
       !clusters[k].snoops[0].targets[j] |
       owed(core_of(k, j)) < WD_SLOTS
     endforall)
  ==>
  var m : SnoopMessage; c : Core; n : SnoopCount; b : BufferPick;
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

    clusters[k].port := PortCollect;
    clusters[k].current := m;
    clusters[k].copy_route := false;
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
    b := buffer_snoop_match(k, m.line);
    clusters[k].buffer_match := b >= 0;
    if b >= 0 then
      clusters[k].match_index := b;
    endif;
  end;

  -- A Reserved line answers once its beats have arrived, unless a core
  -- supplies
  rule "local bus combines answers"
    clusters[k].port = PortCollect &
    (forall j : LocalCore do clusters[k].answered[j] endforall) &
    !(match_state(k) = BufReserved &
      !(exists j : LocalCore do clusters[k].supplied[j] endexists))
  ==>
  var m : SnoopMessage; buffer : boolean; count : 0..CLUSTER_CORES+1;
      dirty : boolean; e : Entry; b : BufferIndex;
  begin
    m := clusters[k].current;
    e := m.entry;
    buffer := false;
    if clusters[k].buffer_match then
      b := clusters[k].match_index;
      assert clusters[k].buffer[b].line = m.line &
             (clusters[k].buffer[b].state = BufFull |
              clusters[k].buffer[b].state = BufReserved)
        "snoop meets a buffer line being read out";
      buffer := clusters[k].buffer[b].state = BufFull;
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

    -- A dirty line for a shared fill or a victim is written under the entry
    if dirty & promised(m.kind) then
      entries[e].write := true;
    endif;
    clusters[k].copy_route := dirty & !buffer & promised(m.kind);

    -- Promise released unless a core's dirty line still needs its copy line
    if promised(m.kind) & !clusters[k].copy_route then
      assert clusters[k].promises > 0 "promised snoop without a promise";
      clusters[k].promises := clusters[k].promises - 1;
    endif;

    -- Buffer answers as a core in M would. The taken line waits at the
    -- bridge's snoop port for the engine, or stays as a victim's copy.
    if buffer then
      remove_drain(k, b);
      withdraw_hits(k, b);
      clusters[k].buffer_match := false;
      undefine clusters[k].match_index;
      switch m.kind
      case FillShared, FillUnique:
        clusters[k].buffer[b].state := BufReadOut;
        undefine clusters[k].snoop_command;
        clusters[k].snoop_valid := true;
        clusters[k].snoop_command.index := b;
        clusters[k].snoop_command.entry := e;
        clusters[k].snoop_command.to_core := true;
        clusters[k].snoop_command.to_memory := false;
        clusters[k].snoop_command.keep := m.kind = FillShared;
        clusters[k].snoop_command.requester := m.requester;
        clusters[k].snoop_command.state := m.kind = FillShared ? S : M;
      case KindVictim:
        keep_copy(k, b, e);
      case KindInvalidate:
        error "buffer answer to the SnoopInvalidate of an Upgrade";
      endswitch;
    endif;

    entries[e].snoops := entries[e].snoops - 1;
    entries[e].supplied := entries[e].supplied | count > 0;
    clusters[k].port := PortFinish;
    undefine clusters[k].answered;
    undefine clusters[k].supplied;
    undefine clusters[k].dirty;
    progress();
  end;

  -- A WriteBack takes a line below the top lines. One go waits at a time,
  -- and follows at once unless it is held.
  ruleset j : LocalCore do
    rule "bridge takes WriteBack"
      cores[core_of(k, j)].busy & cores[core_of(k, j)].op = WriteBack &
      !cores[core_of(k, j)].wb_granted & writeback_room(k) &
      !(exists b : BufferIndex do
          clusters[k].buffer[b].state = BufAllocated
        endexists)
    ==>
    var c : Core; b : BufferIndex;
    begin
      c := core_of(k, j);
      b := free_buffer(k, false);
      undefine clusters[k].buffer[b];
      clusters[k].buffer[b].state := BufAllocated;
      clusters[k].buffer[b].line := cores[c].line;
      clusters[k].buffer[b].core := c;
      clusters[k].buffer[b].queued := false;
      cores[c].wb_granted := true;
      if go_free(c) then
        issue_go(k, c);
      endif;
    end;

    rule "bridge issues held go"
      cores[core_of(k, j)].busy & cores[core_of(k, j)].op = WriteBack &
      cores[core_of(k, j)].wb_granted & !cores[core_of(k, j)].go_issued &
      go_free(core_of(k, j))
    ==>
    begin
      issue_go(k, core_of(k, j));
    end;
  endruleset;

  -- No drain is picked for a line that a snoop holds or a request has hit
  ruleset b : BufferIndex do
    rule "bridge queues drain"
      clusters[k].buffer[b].state = BufFull & !clusters[k].buffer[b].queued &
      !hit_held(k, b) & !snoop_holds(k, b) &
      clusters[k].queue_count < QUEUE_SLOTS
    ==>
    begin
      enqueue(k, Drain, clusters[k].buffer[b].line, clusters[k].buffer[b].core,
              -1);
      clusters[k].queue[clusters[k].queue_count - 1].index := b;
      clusters[k].buffer[b].queued := true;
    end;

    -- A copy that found the queue full
    rule "bridge queues copy"
      clusters[k].buffer[b].state = BufCopy & !clusters[k].buffer[b].queued &
      clusters[k].queue_count < QUEUE_SLOTS
    ==>
    begin
      enqueue(k, Copy, clusters[k].buffer[b].line, 0, -1);
      clusters[k].queue[clusters[k].queue_count - 1].index := b;
      clusters[k].buffer[b].queued := true;
    end;

    -- A copy that finds every entry taken removes a queued drain, whose line
    -- goes back to Full and is picked again later. The drain may wait behind
    -- a request of its line that waits for this copy. Which drain goes is
    -- left open, since the RTL picks by slot number and not by age.
    ruleset d : QueueIndex do
      rule "bridge queues copy in place of a drain"
        clusters[k].buffer[b].state = BufCopy & !clusters[k].buffer[b].queued &
        clusters[k].queue_count = QUEUE_SLOTS &
        clusters[k].queue[d].op = Drain
      ==>
      begin
        clusters[k].buffer[clusters[k].queue[d].index].queued := false;
        dequeue(k, d);
        enqueue(k, Copy, clusters[k].buffer[b].line, 0, -1);
        clusters[k].queue[clusters[k].queue_count - 1].index := b;
        clusters[k].buffer[b].queued := true;
      end;
    endruleset;
  endruleset;

  rule "global bus decides"
    offer(k) >= 0
  ==>
  begin
    decide(k, offer(k));
    progress();
  end;

endruleset;

-- =============================================================================
-- Memory
-- =============================================================================

-- Memory completes one line's requests in order of arrival, returns a read
-- only into a free line of the receive buffer, and commits a write, which
-- gives the link its line of room back, only once every read that arrived
-- before it has returned. A staged line's last beats leave the link then,
-- as memory returns its credits.
ruleset i : MemoryIndex do
  rule "memory returns read"
    i < memory_count & !memory_queue[i].write & rx_count < RX_SLOTS &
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

    e := item.tag;
    assert entries[e].live & entries[e].read & entries[e].line = item.line
      "read data for an entry that awaits none";
    rx[rx_count].entry := e;
    rx[rx_count].data := memory[item.line];
    rx_count := rx_count + 1;
  end;

  rule "memory commits write"
    i < memory_count & memory_queue[i].write &
    (forall j : MemoryIndex do
       j >= i | (memory_queue[j].write &
                 memory_queue[j].line != memory_queue[i].line)
     endforall)
  ==>
  var item : MemoryItem;
  begin
    item := memory_queue[i];
    for j : MemoryIndex do
      if j >= i & j + 1 < memory_count then
        memory_queue[j] := memory_queue[j + 1];
      endif;
    endfor;
    undefine memory_queue[memory_count - 1];
    memory_count := memory_count - 1;

    memory[item.line] := item.data;
    if item.staged then
      assert entries[item.tag].live & entries[item.tag].write &
             entries[item.tag].line = item.line
        "staged write for an entry that expects none";
      entries[item.tag].write := false;
    else
      assert wd_credits < wd_grant "write-data credit overflow";
      wd_credits := wd_credits + 1;
    endif;
    wd_space := wd_space + 1;
    if item.staged then
      progress();
    endif;
  end;
endruleset;

-- The head of the receive buffer waits for its entry's responses. It is then
-- dropped if a holder supplied, or else goes to the requester.
rule "memory link delivers read data"
  rx_count > 0 & entries[rx[0].entry].snoops = 0 &
  (entries[rx[0].entry].supplied |
   !cores[entries[rx[0].entry].requester].rd_valid)
==>
var e : Entry;
begin
  e := rx[0].entry;
  assert entries[e].live & entries[e].read "read data for a dead entry";
  if !entries[e].supplied then
    deliver_fill(entries[e].requester, e, rx[0].data,
                 entries[e].shared ? S : E, false);
  endif;
  entries[e].read := false;
  for x : RxIndex do
    if x + 1 < rx_count then
      rx[x] := rx[x + 1];
    endif;
  endfor;
  undefine rx[rx_count - 1];
  rx_count := rx_count - 1;
  progress();
end;

-- A fixed workload that has finished and settled alternates a flag, so that
-- the deadlock check flags only states in which something waits
rule "fixed workload rests"
  workload != OneLine &
  (forall c : Core do
     !cores[c].busy & cores[c].wd_count = 0 & !cores[c].snp_valid &
     (forall l : Line do !budget[c][l] endforall)
   endforall) &
  (forall k : Cluster do
     clusters[k].queue_count = 0 & clusters[k].snoop_count = 0 &
     clusters[k].port = PortIdle & !clusters[k].command_valid &
     !clusters[k].snoop_valid &
     (forall b : BufferIndex do clusters[k].buffer[b].state = BufFree endforall)
   endforall) &
  (forall e : Entry do !entries[e].live endforall) &
  memory_count = 0 & rx_count = 0
==>
begin
  resting := !resting;
end;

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

invariant "link room is free, set aside or held by a write in memory"
  wd_space + room_set_aside() + writes_in_memory() = WD_ROOM;

invariant "whole lines of write-data credit are held or used by a write"
  wd_credits + unstaged_writes() = wd_grant;

invariant "requests leave a queue entry for drains and copies"
  forall k : Cluster do
    requests_queued(k) < QUEUE_SLOTS
  endforall;

invariant "every promise stands for a shared or victim snoop in flight"
  forall k : Cluster do
    clusters[k].promises = promised_snoops(k)
  endforall;
