=============================================================================
Stonefly-SCU specification
=============================================================================

The snoop control unit is the two-level coherent interconnect of an eight-core
processor. Two local buses each join a cluster of four L1 data controllers, two
bridges pass their misses to one global bus, and the global bus keeps a snoop
filter of 4,096 entries and a table of the transactions in flight. It is one
flat block of about 31,000 standard cells and ten SRAMs in IHP SG13G2, clocked
at 125 MHz. What is seen at the pins is specified in the interface document;
this document specifies the units, the pipeline, the memories, the clocks and
the floorplan.

1 Units
=======

The RTL has one module per file. The top, ``scu``, instantiates every unit
flat, with the instance names below.

=================== ================== ======== ===============================================
Module              Instances          Count    Function
=================== ================== ======== ===============================================
``scu_core_port``   ``u_port0..7``     8        Edge registers and skid buffers of one core
``scu_local_bus``   ``u_local0..1``    2        Arbiter, snoop broadcast, response combining,
                                                line switch of one cluster
``scu_bridge``      ``u_bridge0..1``   2        Queue to the global bus, writeback buffer,
                                                buffer address match, SEC-DED check
``scu_global_bus``  ``u_global``       1        Global arbiter, snoop fan-out, response
                                                combining, global line switch
``scu_directory``   ``u_directory``    1        Filter banks, SEC-DED, tag match, victim
                                                choice, update writes, clearing walk
``scu_inflight``    ``u_inflight``     1        In-flight table, address and set compare,
                                                allocation, triplicated state
``scu_mem_link``    ``u_mem_link``     1        Credit counters, request and beat registers
``scu_scrubber``    ``u_scrubber``     1        Background walk of the filter
``scu_csr``         ``u_csr``          1        AXI4-Lite slave, counters, log, injection
=================== ================== ======== ===============================================

The wrappers are ``scu_clock_gate`` (the kit's ``sg13g2_slgcp_1``, test
enable on ``scan_en``), ``scu_sync`` (two flip-flops), ``scu_reset_sync``,
``scu_tmr_reg`` (three copies and a majority vote), ``scu_wb_ram`` (one
two-port buffer SRAM) and ``scu_filter_ram`` (one single-port filter SRAM).
``scu_pkg`` holds the widths and codes.

The RTL is frozen. Every unit is at full size, the testbench passes with
coverage above 90% of lines and branches, and the outline is fixed from the
measured area (section 14.1). After freeze an RTL change needs a reason from
a report, a review or a failing test, and is recorded with it.

Cluster ``k`` holds cores ``4k`` to ``4k+3``. A core's local index is its
number modulo 4, and its global index is its number.

2 Pipeline
==========

2.1 Miss path
-------------

The table below gives the stages of an uncontended miss. Edge 0 is the
handshake at the core's request pin, and a stage's register is loaded at the
edge that ends it.

===== ======================== =======================================================
Edge  Unit                     Register loaded
===== ======================== =======================================================
0     core port                Input register (skid buffer entry)
1     local bus                Granted request, after round-robin arbitration
2     bridge                   Queue entry, with the result of the buffer address match
3     global bus               Global request register, after arbitration; it drives the
                               filter SRAM's address and the table's compare
4     filter SRAM              The SRAM samples the address (bank read)
5     directory                SRAM data captured at the macro's output; table compare of
                               line address and set index captured
6     directory, in-flight     Decision: SEC-DED correction, tag match with the pending
                               update, conflict check, allocation; memory request register
7     memory link              Request handshake at ``mem_req`` (credit permitting)
===== ======================== =======================================================

The miss reaches the memory request pin in 7 cycles, or 8 when the global bus
waits one cycle for its slot phase. A request that finds holders reads memory
at once alongside its snoops, so the count does not depend on the cores'
snoop response time. The limit is 8 cycles.

2.2 Bank schedule
-----------------

The global bus starts one lookup every two cycles, in a fixed phase. A bank
reads on the edge that starts a slot and writes that lookup's update three
edges later, so reads fall on one parity of edges and writes on the other. The
next lookup's read falls between the read and the write of the previous one.
If its set equals the previous lookup's set, its decision takes the pending
update in place of the word that it read. Its conflict check also compares
against the entries that the previous decision allocated, which are not yet
visible in the table's compare. The scrubber takes slots that no request
uses.

3 Core port
===========

Each input channel (``req``, ``rsp``, ``wd``) lands in a two-entry skid
buffer whose first entry is loaded straight from the pins, so ``ready`` comes
from a flip-flop. ``ready`` stays low until the directory has been cleared.
The output channels (``snp``, ``rd``) leave from output registers with a
second entry behind them, so the local bus sees a registered ``ready``. The
pin's ``ready`` gates the output register's load, which is the only logic
between a pin and a flip-flop. The core port reports each snoop handshake
and each go handshake at its pins to the local bus, so that the local bus
knows the order in which the core will send lines on ``wd``.

4 Local bus
===========

The local bus arbitrates round robin among its four cores' requests and
grants at most one every two cycles. Granted requests go to the bridge, which
compares their address with the writeback buffer's lines.

Inbound snoops from the global bus are taken one at a time. The local bus
sends the snoop to each targeted core and presents the address to the bridge's
buffer match in the same cycle. It collects one answer from each targeted core
and one from the buffer, then sends one cluster response to the global bus
with two flags: data supplied in this cluster, and dirty. The response does not
wait for the data to move.

A go from the bridge and a snoop broadcast never issue in the same cycle. The
go of a WriteBack is held while a snoop of the same line to the same core
awaits its answer.

The local bus routes every line that moves within or out of its cluster. Its
sources are the four cores' ``wd`` channels, the buffer's read port and the
inbound channel from the global bus. Its destinations are the four cores'
``rd`` channels, the buffer's write port and the outbound channel to the global
bus. For each core it keeps the order of expected ``wd`` lines, built from the
core port's handshake reports. The list holds four places for each core, and
a go or a snoop is issued to a core only while a place is free, counting those
issued and not yet answered, so the list never overflows. A WriteBack's line
goes to its reserved buffer line. A snoop's line goes where the snoop's kind
sends it, as the table below lists.

============== ================== ====================================================
Snoop kind     Answer             Destination of the supplied line and granted state
============== ================== ====================================================
Fill, shared   clean data         Requester, state S
Fill, shared   dirty data         Requester, state S, and a copy line
Fill, unique   clean data         Requester, state E
Fill, unique   dirty data         Requester, state M
Invalidate     any data           Dropped (never expected)
Victim         dirty data         A copy line
Victim         clean data         Dropped
============== ================== ====================================================

A requester in the same cluster is reached through the local line switch
alone; one in the other cluster through the outbound channel and the global
line switch. A buffer that matches a snoop answers as a core in M would. If
more than one agent answers with data, the first in core order, then the
buffer, supplies, and the others' lines are dropped and counted as protocol
errors.

A dirty line that memory must receive never goes to memory from a core.
Each beat is written, as it moves, to a free line of the cluster's writeback
buffer, the copy line, which the bridge writes to memory later under the
snoop's in-flight entry (section 5.3). The requester's beats therefore never
wait for memory. The bridge takes a free one of the buffer's top two lines,
which are kept for copies, with the first beat, in a cycle in which no
request is presented to the bridge. The line was promised when the request
was accepted (section 6), so the beat never waits for buffer room while it
holds the line switch that the buffer's read-out also needs.

When the last beat of a response (a line or a dataless grant) for a
transaction is handshaken at the requester's ``rd`` pins, the local bus reports
the fill done to the global bus with the entry number. The core port reports
each last-beat handshake, and the local bus keeps the entry numbers of the
responses in the core port's output stage in order. Reporting at the pins
matters because ``snp`` and ``rd`` leave through separate registers: were the
entry freed when the beat entered the core port, a later snoop of the same line
could reach the core before its fill and find it still in I.

5 Bridge and writeback buffer
=============================

The bridge holds a queue of 8 entries towards the global bus, and the 64-line
writeback buffer.

5.1 Queue
---------

The queue holds ReadShared, ReadUnique, Upgrade and Evict requests of its
cluster and the buffer's drains and copies. Requests take at most seven
entries, so one is kept for drains and copies. A new request is dropped only
if it is an Evict and the queue is full. An entry is eligible when no older
entry has the same line address and it is not waiting, except a copy, which
is eligible behind any entry. The bridge
offers the oldest eligible entry, drains first. The global bus answers each
offer with accept or reject. A rejected entry waits until the global bus
reports that some in-flight entry has freed, and is then offered again. So a
conflicting request waits without blocking requests to other lines, and
requests to one line leave the queue in their order of arrival.

A drain can wait in the kept entry behind a request of its line, while that
request waits for a copy's write to free the line's in-flight entry or a copy
line. A copy that finds every entry taken therefore removes a queued drain
that is not being offered, and the drain's line is picked again later. While
every entry is taken, only copies are picked from the buffer, and a picked
drain that finds no entry is put back. So a copy always reaches the global
bus.

5.2 WriteBack
-------------

A WriteBack does not go to the global bus. The bridge reserves a free buffer
line for it, the lowest of lines 0 to 61, and sends the go through the local
bus. The line address enters
the buffer's address match at the cycle that the local bus issues the go. The
line's beats then arrive from the core's ``wd`` channel. A void line frees the
reserved line. A line is drained when it is full and no request holds it,
once the memory link has room for a line (section 9).

5.3 Buffer line states
----------------------

============ ================================================================
State        Meaning
============ ================================================================
Free         No address
Reserved     Go issued, address matching, beats not yet all written
Full         Line written; a drain may be queued
Copy         Line written, outside the address match, memory's copy of a line
             that a fill or a victim took; its write may be queued
Draining     Drain or copy accepted by the global bus, beats leaving for memory
============ ================================================================

Every address that the local bus broadcasts, request or snoop, is compared with
the lines in Reserved, Full and Draining. A request from the cluster that
matches a Full line with no queued drain carries a buffer hit to the global
bus, and the line is held against draining while the request waits. A request
that matches a Reserved line is not offered until the line's beats have
arrived: it then carries a hit if the line is Full, and none if a void line
freed it. This keeps a request from waiting on a line that turns out void.
A match against a line with a queued or accepted drain is not a hit; the
request then follows the drain in line order. A snoop that matches answers for
the buffer: for a Reserved line only once its beats have arrived, otherwise at
once, unless an offer that names the line (a request with a hit, or a drain)
has been presented to the global bus and not yet answered. The answer then waits for that offer's result. The global bus
rejects such an offer while the snoop's entry is live, so the wait is short
and the snoop takes the line. Once a request with a hit is accepted, the line
is treated as draining, and later requests take no hit on it. A line that
supplies data is dropped, unless it becomes a copy (below), and a queued drain
of it is removed from the queue. A hit carried by a waiting request is
withdrawn when a snoop takes its line.
The drain of a line is not picked while a snoop holds the line or in the cycle
in which a request hits it, so a line that a snoop takes as it becomes Full
is written to memory only once.

A snoop and a request each record the lowest matching line, but one address
can match several lines, because every WriteBack whose go has issued enters
the match and at most one of them is not void. When the line that a snoop
waits for turns void, the bridge compares the snoop's address with the buffer
again, from the second cycle after, in a cycle with no granted request, and
the snoop answers for the next matching line, or no data when none is left.
Only lines whose go issued before the snoop's broadcast belong to the snoop.
While the cluster's answer waits for the buffer, no core has supplied the
line, so no core holds it in M and no later WriteBack of it can exist. Once
a core's line has been combined for the snoop (``bsnp_supplied``), a later
WriteBack can, because the requester may be a core of the same cluster. The
snoop then compares no more and answers no data when its line turns void. A
line that it waits for and that becomes Full instead is a second holder's,
which is answered, dropped and counted in ``PROTO_COUNT`` (interface 2.3).
A request whose line
turned void goes on without a hit. If the line that still holds data is the
requester's own WriteBack, the requester's presence bit is set, and its
decision then snoops the requester's cluster (section 6), so the same compare
finds the line.

A line becomes a copy when it supplies a ReadShared, through a buffer hit or
a SnoopShared, once its beats have gone to the requester, and when a
victim's snoop takes it. A dirty line that a core supplies is written into a
new copy line (section 4). A copy is offered like a drain, with opcode 7, and
is written under the live in-flight entry of its line, which the table's
compare finds by the line address. That entry's memory write flag holds later
requests of the line until the copy's last beat has left, so a copy is never
hit, and its offer does not wait behind a queued request of its line. Drains
and copies are offered only while the memory link has room for a line.

Beats leave the buffer through the SEC-DED checker. Buffered data uses 72 of
the 80 bits of each SRAM word, in two 256x32 SRAMs (bits 63:0) and one 256x16
SRAM (bits 71:64). A line's four beats lie at addresses ``4*line`` to
``4*line+3``. Writes use port A and reads port B. A line read out for a
fill that leaves a copy counts its corrected beats in ``BUFFER_CE`` when the
copy is written to memory, so each beat is counted once.

6 Directory
===========

The filter is 4-way set associative with 1,024 sets. The set index is line
address bits [9:0], the bank is index bit 0, and the tag is address bits
[26:10]. Each 64-bit SRAM word holds two entries of 31 bits, ways 0 and 1 in
the first SRAM of a bank and ways 2 and 3 in the second, at word address
``index[9:1]``. An entry is a 17-bit tag, an 8-bit presence vector and 6
SEC-DED check bits, at bits [30:0] and [61:31] of the word. Within an entry,
bits [7:0] are the presence vector (bit ``c`` for core ``c``), bits [24:8] the
tag, bits [29:25] the check bits ``c[4:0]`` and bit 30 the overall parity, with
the code of the interface document over the 25 data bits [24:0]. Bits [63:62] are
written zero. An entry with an all-zero vector is free.

The decision for each operation is listed below. ``R`` is the requester's
bit, ``P`` the corrected presence vector, and holders are ``P`` without ``R``.

=========== ====================================== =============================================
Operation   Condition                              Action
=========== ====================================== =============================================
ReadShared  buffer hit                             Buffer supplies (state S) and keeps the line
                                                   as a copy for memory; ``P`` gains ``R``
ReadShared  holders                                SnoopShared to holders, memory read;
                                                   ``P`` gains ``R``
ReadShared  no holders                             Memory read, state E; ``P`` gains ``R``
ReadUnique  buffer hit                             Buffer supplies (state M); ``P = R``
ReadUnique  holders                                SnoopUnique to holders, memory read; ``P = R``
ReadUnique  no holders                             Memory read, state E; ``P = R``
Upgrade     ``R`` in ``P``                         SnoopInvalidate to holders, dataless grant
                                                   once all have answered; ``P = R``
Upgrade     ``R`` not in ``P``                     As ReadUnique
Evict       tag hit                                ``P`` loses ``R``; no entry
Drain       no live entry of the line              Buffer line to memory; ``P`` loses the
                                                   buffer's core bit
Copy        live entry of the line                 Buffer line to memory under that entry;
                                                   no entry, no update
Scrub       correctable error in the set           Corrected entries written back
=========== ====================================== =============================================

A request whose tag misses takes a free way, or else a victim among the ways
that no live entry holds. The table gives the live ways of the set in the read
cycle, from each live entry's recorded set index and way, and from the
previous decision's allocations. If all four are live,
the request is rejected and waits. A victim with holders gets an entry of its
own, whose SnoopInvalidate goes to those holders; dirty data is written to
memory under it. The victim's snoops may go to the requester's own core,
because they concern another line. The request and its victim allocate in the
same decision. A miss takes the lowest-numbered free way.

A ReadShared or ReadUnique whose requester's own bit is in ``P`` also snoops
the requester's cluster. The requester is left out of the targets, so the
snoop may target no core and check only that cluster's buffer. The bit is
stale, or it is that of the requester's own WriteBack line, which the buffer
may still hold (section 5.3).

A SnoopShared or a victim's snoop can find a core with dirty data, whose line
then takes a copy line in that cluster's buffer (section 4). Each bridge
reports how many of its two copy lines are free and not promised, and a
request is accepted only if every cluster has one for each such snoop that
its decision sends there, at most two (the request's and its victim's). The
decision promises them, and the count is back at the bridge before the next
decision. A promise is given back when its snoop's answers are combined
without a dirty line from a core for memory, or when its copy line is taken.
A request that lacks copy room waits, like one that lacks snoop room, and
nothing is issued for it. A copy line frees once its write has left, which
waits only for the queue entry that requests leave to copies (section 5.1)
and for room in the memory link, so a promise never waits behind a request.

A drain or a copy is accepted only while the memory link has room for its
four beats not yet set aside (``wd_room``), and the link sets that room aside
in the next cycle, before the next decision. Its beats then leave the buffer
without waiting for memory. Either also needs room for a buffer command, and
a drain needs a free entry.

A lookup that sees a correctable error counts it and uses the corrected entry.
An uncorrectable error is counted, logged with its set index, and the entry is
treated as free. An armed injection flips codeword bit 0, or bits 0 and 1, of
the next entry that the directory writes.

After ``rst_core_n`` the directory writes zero to every word of the four SRAMs
(512 cycles) and then reports the directory cleared.

7 In-flight table
=================

The table has ``IFT_ENTRIES`` entries (18, range 12 to 24). Two are
kept for drains and victims: a ReadShared, ReadUnique or Upgrade is rejected
unless more than two entries are free. An entry's number is the memory tag.

Each entry holds its line address, recorded way, operation, requester and
request ID, and the progress flags below. The valid bit and the progress flags
are triplicated.

=================== ======================================================
Flag                Cleared when
=================== ======================================================
Snoops pending      Each targeted cluster's response has been combined
Memory read         The last beat of its read has returned, used or dropped
Memory write        The last beat of its write has left on ``mem_wd``
Fill pending        The requester's cluster reports the fill done
=================== ======================================================

An entry frees when all its flags are clear. Each decision compares the line
address with every live entry and with the previous decision's allocations;
a match rejects the request, and an Evict that matches is dropped. A line has
at most one live entry, and the compare also gives its number, under which a
copy is written.

The memory write flag is set at allocation for a drain and for a ReadShared
with a buffer hit, and by a cluster response that supplies dirty data to a
ReadShared or a victim. For a ReadShared or a victim the write comes from a
copy line, so the entry stays live, and later requests of the line wait,
until memory has the line's data.

8 Global bus
============

The global bus arbitrates among the two bridges and the scrubber, one slot
every two cycles: drains and copies first, then requests round robin between
the bridges, scrub reads in otherwise idle slots. It sends each decision's
snoops to the targeted clusters, never to the requester itself, so a snoop of
the requester's cluster may target no core and check only the buffer. It
combines their responses, and then decides the data source of memory-supplied
fills. Memory data whose entry has a supplying holder is dropped. Memory data
whose entry still awaits responses waits in the memory link's receive buffer. A
fill from memory is granted S for a ReadShared that snooped holders, E
otherwise.

The global line switch moves lines from a cluster's outbound channel to the
other cluster's inbound channel or to the memory link, and from the memory
link to either cluster. An Upgrade's dataless grant leaves on the requester's
inbound channel once every response is combined. Every line bound for memory
is a drain or a copy for which the memory link set aside room when it was
accepted, so the memory write port, which a line holds from its first beat to
its last, never waits for memory credits, and no line to a requester waits
for the port.

9 Memory link
=============

The memory link holds the credit counters (triplicated), a request queue, the
write beat path and an 8-beat receive buffer. It sends read requests in the
cycle after the decision when a request credit is held, and a write request
ahead of its four beats. It returns read-data credits as the receive buffer
empties, and its 8 initial credits after the directory is cleared.

The write path holds three beats: the ``mem_wd`` output register and two
staging registers behind it. A write's first beat waits in the output
register, with ``mem_wd_valid`` low, until the write request has left. Each
beat is sent when a write-data credit is held, and waits in the three
registers otherwise, in order. The next line's first beat is taken once the
last beat of the line before has been sent.

Two triplicated counters serve the write path. ``wd_credits`` holds the
write-data credits that memory has returned and no beat has used.
``wd_space`` holds the beats that the link can take without waiting: those
credits and the three beat registers, less four for each accepted write whose
beats have not yet arrived. It starts at 3, gains one for each credit
returned, and loses four in the cycle after a drain's or copy's decision
(``wd_reserve``). The directory accepts a drain or a copy only while
``wd_space`` is at least four (``wd_room``). Each beat that arrives then finds
a credit or a free register, because a beat that takes a register and a
stored beat that leaves with a credit leave ``wd_space`` unchanged. So no beat
waits at the global bus for memory, and a memory that grants any number of
write-data credits from 1 to 31 is written to. With one credit, a line's
beats leave as memory returns the credit of each.

Memory may hold back write-data credits until it has returned earlier reads.
The block meanwhile takes read data, answers snoops and serves fills, none of
which waits for a write while the supplying cluster's buffer has a free line
for a copy (section 4).

Read beats land straight from the pins in the slot that ``rx_write`` points
to, and a line ends at every fourth slot. Each of the eight slots and the two
line tags sits behind its own clock gate, whose enable is decoded from the
registered ``rx_write`` alone: a slot's gate is open while the pointer rests
on it, and ``mem_rd_valid`` is the data enable inside the gated clock. No
input of the link reaches a clock-gate enable in the cycle in which it
arrives (sections 14.8 and 14.9), and a beat that arrives without credit
loads the slot at the pointer, as in every earlier release. From release 1.2 the link also takes
``mem_rd_valid`` and ``mem_rd_last`` into edge registers (``rd_valid_q``,
``rd_last_q``). In the next cycle ``rx_write`` has moved on by that beat, so
the beat ended a line exactly when ``rx_write[1:0]`` is 0 again, and
``frame_error`` is high when a registered valid beat's last flag disagrees
with that. The framing error flag and its event sit with the counters
(section 10).

10 Control and status
=====================

The AXI4-Lite slave runs on ``clk_axi``. Because ``clk_axi`` is a synchronous
divide-by-two of ``clk_core`` with aligned edges, paths between the domains are
single-cycle paths of ``clk_core`` and need no synchronizer. Counters and the
error log sit on ``clk_core``. Commands cross as levels, each change acting
once in ``clk_core``. The counters, the log, a copy of the directory's cleared
flag for ``STATUS[0]`` and the command levels take the status reset
(section 12.2), so the ``clk_axi`` registers that read them never see a
change between clock edges.

Each local bus registers the number of protocol events of a cycle, from 0
to 7. A granted reserved opcode and each reserved status taken count one,
and so does every supplier beyond the first, which is a core after the first
in core order, the buffer when a core has supplied, or a buffer whose data
answer comes after the combine. No answer is taken in the cycle of the
combine, so reserved statuses and extra suppliers never meet in one cycle.
The register file adds the two counts into one register, a stage before the
counter.

From release 1.2 the framing error flag (``frame_flag``) is set by
``frame_error`` and cleared by the ``CLEAR`` pulse, which wins, and by the
status reset. The framing event is ``frame_error`` while the flag is clear.
It is added to the registered sum of the local buses' events, so the
``PROTO_COUNT`` increment runs from 0 to 15, and the counter's clock gate
opens for it. It also loads an empty log with source 3 and address 0, at
the lowest priority, through the log's load condition and clock gate.

11 Internal channels
====================

The channels between the cluster units (core ports, local buses, bridges) and
the global units are listed below, with their port names on the cluster side.
Each is valid/ready unless it has no ``ready``. In the top they are named
``cK_`` followed by the port name, for cluster ``K``.

11.1 Bridge to global bus: request offer (``gq_``)
--------------------------------------------------

================= ===== ======================================================
Signal            Width Description
================= ===== ======================================================
``gq_valid``      1     Offer valid
``gq_ready``      1     Taken by the global bus into its pipeline
``gq_addr``       27    Line address
``gq_op``         3     0 ReadShared, 1 ReadUnique, 2 Upgrade, 4 Evict, 5 Drain,
                        7 Copy
``gq_core``       3     Requester's global core number (for a drain, the
                        core that wrote the line back)
``gq_id``         2     Requester's request ID
``gq_buf_hit``    1     The request matched a line of this cluster's buffer
``gq_buf_line``   6     That buffer line, or the drained or copied line
``gq_slot``       3     Queue slot, returned with the result
================= ===== ======================================================

The global bus answers every taken offer exactly once, on ``gres_valid`` (no ready) with ``gres_slot`` and ``gres_accept``. A
pulse on ``entry_freed`` (to both bridges) reports that an in-flight entry
has freed.

11.2 Global bus to bridge: buffer command (``bcmd_``)
-----------------------------------------------------

================= ===== ======================================================
Signal            Width Description
================= ===== ======================================================
``bcmd_valid``    1
``bcmd_ready``    1
``bcmd_line``     6     Buffer line
``bcmd_drain``    1     1: write the line to memory (drain or copy); 0: supply it
                        to a requester
``bcmd_entry``    5     In-flight entry (for a copy, the entry of its line)
``bcmd_core``     3     Requester (supply only)
``bcmd_id``       2     Request ID (supply only)
``bcmd_state``    2     Granted state (supply only)
``bcmd_mem``      1     Keep the line as a copy after the supply (ReadShared)
================= ===== ======================================================

A supply sends the four beats to the requester's ``rd`` through the local bus.
The line is freed after its last beat has left, or with ``bcmd_mem`` set stays
as a copy. A drain or a copy sends the beats to the outbound channel with
``gout_to_mem``, and the line is then freed.

11.3 Global bus to local bus: snoop (``snp_``)
----------------------------------------------

================= ===== ======================================================
Signal            Width Description
================= ===== ======================================================
``snp_valid``     1
``snp_ready``     1
``snp_addr``      27    Line address
``snp_op``        2     Snoop opcode
``snp_targets``   4     Local cores to snoop (may be zero: buffer check only)
``snp_entry``     5     In-flight entry
``snp_core``      3     Requester's global core number
``snp_id``        2     Requester's request ID
``snp_kind``      2     0 fill shared, 1 fill unique, 2 invalidate, 3 victim
================= ===== ======================================================

11.4 Local bus to global bus: cluster response (``crsp_``)
----------------------------------------------------------

================= ===== ======================================================
Signal            Width Description
================= ===== ======================================================
``crsp_valid``    1
``crsp_ready``    1
``crsp_entry``    5     In-flight entry
``crsp_supplied`` 1     A core or the buffer of this cluster supplies the line
``crsp_dirty``    1     The supplied line is dirty
================= ===== ======================================================

11.5 Cluster to global bus: outbound line (``gout_``)
-----------------------------------------------------

================= ===== ======================================================
Signal            Width Description
================= ===== ======================================================
``gout_valid``    1
``gout_ready``    1
``gout_data``     72    Beat
``gout_last``     1     Last beat
``gout_entry``    5     In-flight entry (memory tag, and the write's address)
``gout_to_core``  1     Deliver to a core of the other cluster (0 with
                        ``gout_to_mem``)
``gout_core``     3     That core's global number
``gout_id``       2     Request ID
``gout_state``    2     Granted state
``gout_to_mem``   1     Write the line to memory under the entry
================= ===== ======================================================

A line goes to a core of the other cluster or to memory, never to both, so a
fill never waits for a memory write. A line to memory is a drain or a copy
for which the memory link set aside room for four beats. The memory link
takes a line's first beat into its output register and keeps ``mem_wd_valid``
low until the line's write request has left (section 9).

11.6 Global bus to cluster: inbound line (``gin_``)
---------------------------------------------------

================= ===== ======================================================
Signal            Width Description
================= ===== ======================================================
``gin_valid``     1
``gin_ready``     1
``gin_data``      72    Beat
``gin_last``      1     Last beat
``gin_nodata``    1     Dataless grant (one beat)
``gin_core``      2     Local core
``gin_id``        2     Request ID
``gin_state``     2     Granted state
``gin_entry``     5     In-flight entry
================= ===== ======================================================

11.7 Local bus to global bus: fill done (``fdone_``)
----------------------------------------------------

``fdone_valid`` (no ready) and ``fdone_entry`` (5 bits): the last beat of a
response for that entry has been handshaken at the requester's ``rd`` pins.

11.8 Control and status
-----------------------

============================ ======= ========== ==============================================
Signal                       Width   From       Description
============================ ======= ========== ==============================================
``init_done``                1       directory  Directory cleared (level)
``filter_ce``                1       directory  Corrected filter error (pulse)
``filter_ue``                1       directory  Uncorrectable filter error (pulse)
``filter_ue_set``            10      directory  Its set index
``cK_buf_ce``                1       bridge K   Corrected buffer error (pulse)
``cK_buf_ue``                1       bridge K   Uncorrectable buffer error (pulse)
``cK_buf_ue_addr``           27      bridge K   Its line address
``cK_proto_events``          3       local K    Protocol events of the cycle (count)
``frame_error``              1       mem link   Framing error of the last registered beat
                                                (pulse, from release 1.2)
``voter_mismatch``           1       all        OR of every ``scu_tmr_reg`` mismatch (pulse)
``scrub_enable``             1       csr        ``CTRL[0]`` (level)
``inject_filter``            2       csr        [0] single, [1] double (one-cycle pulse)
``inject_buffer``            2       csr        [0] single, [1] double (one-cycle pulse)
============================ ======= ========== ==============================================

Each unit that holds triplicated state has an output ``voter_error``, the OR
of its ``scu_tmr_reg`` mismatches. A one-cycle injection pulse arms the
receiving unit, which flips the bits in its next write and disarms. Both
bridges arm on ``inject_buffer``.

12 Clocks, resets and test
==========================

12.1 Clocks
-----------

The block has two clocks, listed below. Each enters on its own pin, and one
clock tree balances both.

============= ========= ========= ===================================================
Clock         Frequency Period    Registers
============= ========= ========= ===================================================
``clk_core``  125 MHz   8.0 ns    Every register except those below, and the ten SRAMs
``clk_axi``   62.5 MHz  16.0 ns   AXI4-Lite slave, ``CTRL``, the command levels of
                                  ``INJECT`` and ``CLEAR``, ``irq_err``, the
                                  ``rst_axi_n`` synchronizer
============= ========= ========= ===================================================

``clk_axi`` is the top level's synchronous divide-by-two of ``clk_core``, with
rising edges aligned at the pins. Because both trees are balanced to one
target, a ``clk_axi`` register and a ``clk_core`` register see a shared rising
edge at the same time. A path between the clocks is then a single-cycle path
of ``clk_core`` (8.0 ns), which timing analysis derives from the two periods
without an exception. There is no asynchronous clock.

Insertion delay is at most 3.0 ns and skew at most 0.6 ns, over every sink of
both trees. The sinks include the 16 SRAM clock pins (two on each of the six
two-port macros and one on each of the four single-port macros). The sign-off
skew figure counts only registers, so the project's clock script measures both
limits over every sink after the tree is built. The clocks of the six
two-port SRAMs are balanced with the registers. From release 2.0 the clocks
of the four filter SRAMs are 0.15 ns ahead of the mean register arrival,
which gives the filter read that much more of the cycle (section 13.2). The
advance counts against the same skew limit. The macros' input hold is still
repaired with delay cells, because covering it with an early clock would
take about 0.7 ns (section 13.3), more than the skew limit.

Every register group that loads under an enable (a skid-buffer entry, a queue
entry, an in-flight entry, a buffer address line, a counter) is clocked through
its own ``scu_clock_gate``, whose test enable is driven by ``scan_en``. The
exceptions are the memory link's eight receive slots and two line tags, which
load through data enables from release 2.0 (section 14.8), and synthesis is
told not to gate them. The triplicated registers reload every cycle and the
synchronizers sample every cycle, so they are not gated. A clock gate is a node of the tree,
and the tree is balanced through it to the registers behind it.

12.2 Resets
-----------

Each reset and its timing are listed below.

================ ========================== ============================ ============================
Reset            Registers                  Assertion                    Release
================ ========================== ============================ ============================
``rst_core_n``,  Every ``clk_core``         At once (asynchronous)       Second ``clk_core`` edge
fabric           register outside the                                    after the pin rises
                 status reset
``rst_core_n``,  The ``clk_core`` registers Second ``clk_core`` edge     Fourth ``clk_core`` edge
status           of ``u_csr`` with a reset, after the pin falls          after the pin rises
                 and the command levels
``rst_axi_n``    Every other ``clk_axi``    Second ``clk_axi`` edge      Second ``clk_axi`` edge
                 register                   after the pin falls          after the pin rises
================ ========================== ============================ ============================

``rst_core_n`` is asserted asynchronously, so the core ports and the memory
link stop at once. Its release passes the two flip-flops of ``scu_reset_sync``
on ``clk_core``, so every register on the fabric reset leaves reset on one
edge over timed recovery paths. The directory then clears for 512 cycles
before the core ports raise ``ready``.

The status reset covers every register that a ``clk_axi`` register reads and
``rst_core_n`` clears: the counters, the error log, the framing error flag,
the event and command edge registers in front of them, a copy of the
directory's cleared flag for ``STATUS[0]``, and the command levels. It is the
fabric reset sampled again by a second two-stage ``scu_sync`` on ``clk_core``
in ``scu_reset_sync`` (``u_rst_core.u_timed_sync``) whose own flip-flops have
their reset held inactive, so both of its edges leave a ``clk_core``
flip-flop. ``irq_err`` and the read data therefore never sample a change
between clock edges. ``rst_core_n`` must be held low for at least three
``clk_core`` cycles with the clock running, so that the status reset asserts.
Its release comes two cycles after the fabric's, while the directory is
clearing and before any traffic can raise an event. The status registers
sample fabric outputs, which clear as the pin falls, so in the two cycles
before the status reset asserts such a register can take that change close to
its edge. It then settles within the slack of a single-cycle path before a
``clk_axi`` register samples it.

``rst_axi_n`` is sampled by a two-stage ``scu_sync`` on ``clk_axi`` whose own
flip-flops have their reset held inactive, and its output resets the
``clk_axi`` registers. Assertion and release therefore both take effect at the
second ``clk_axi`` edge after the pin changes, up to 32.0 ns later. Because
of this, ``CTRL``, which the fabric reads every cycle, changes only at a clock
edge, on a timed path. ``scu_reset_sync`` is not used here because it asserts
asynchronously. ``rst_axi_n`` must be held low for at least three ``clk_axi``
cycles with the clock running.

The command levels of ``INJECT`` and ``CLEAR`` are ``clk_axi`` flip-flops on
the status reset. They clear together with their ``clk_core`` copies, so no
change is seen and no command acts. Both edges of the status reset leave a
``clk_core`` flip-flop and reach them over timed paths like any other path
between the two clocks.

``test_mode`` bypasses all three synchronizers, so that the reset pins drive
the internal resets directly and every reset is controllable in scan.

12.3 Scan
---------

Every flip-flop is a scan flip-flop, ``sg13g2_sdfrbpq_1`` (scan multiplexer,
asynchronous reset, one output). The layout flow swaps the flip-flops after
the floorplan and stitches 16 chains by location after the first global
placement. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

About 11,600 flip-flops give 725 a chain on average. The ``clk_axi``
flip-flops (about 200, an estimate) form chain 15 alone, so no chain crosses
between the two trees and no lockup latch is needed. Chains 0 to 14 then hold
about 760 each. Shift runs at 25 MHz (40 ns) on both clock pins, so one load
of the longest chain takes 760 x 40 ns = 30.4 us.

In release 1.1 the block holds 14,512 scan flip-flops, 114 of them spare
(section 14.6). Chains 0 to 13 hold 962 ``clk_core`` flip-flops each and
chain 14 holds 963, and chain 15 holds the 81 ``clk_axi`` flip-flops. One load
of the longest chain takes 963 x 40 ns = 38.5 us.

During shift ``scan_en`` is high, which opens every clock gate, ``test_mode``
is high, and ``rst_core_n`` and ``rst_axi_n`` are held high. Capture runs with
``scan_en`` low and the clock gates working. The SRAMs are outside the chains,
and their own test pins are tied off.

12.4 Timing exceptions
----------------------

The constraints of the two modes hold the nine exceptions listed below, and
every other path is timed as a single-cycle path of its clock. Release 2.0
keeps the nine exceptions, with the bounds of its 8.0 ns period
(section 16.4). A case analysis covers no endpoint itself, so its row gives
the pins that it holds, and the 298 clock gates are those of release 2.0's
synthesis. The other counts are the endpoints that each exception reaches
in release 1.1, 24,168 in all, with an endpoint counted once for each
exception that covers it. Release 1.1's sign-off timing run of revision A
times 86,338 endpoints in the two modes, 458 more than release 1.0 because
of the 114 spare flip-flops. Release 2.0's counts are those of its own
sign-off run.

=== ===== =============================== ========== ==================================== ===============================
No. Mode  Constraint                      Kind       Endpoints covered                    Reason
=== ===== =============================== ========== ==================================== ===============================
1   func  ``set_case_analysis 0           Case       None. ``SCE`` of every scan          ``scan_en`` is low in
          [get_ports scan_en]``           analysis   flip-flop and the test enable of     functional use
                                                     the 298 clock gates held at 0
2   func  ``set_case_analysis 0           Case       None. Select of the three reset      ``test_mode`` is low in
          [get_ports test_mode]``         analysis   bypass multiplexers held at 0        functional use
3   func  ``set_max_delay 7.74            Max delay  3: ``RESET_B`` of both flip-flops    Asynchronous input of the
          -ignore_clock_latency -from                of ``u_rst_core.u_sync``, and the    ``clk_core`` reset synchronizer
          [get_ports rst_core_n]``                   bypass multiplexer's raw input
4   func  ``set_max_delay 15.74           Max delay  2: ``D`` of the first flip-flop of   Asynchronous input of the
          -ignore_clock_latency -from                ``u_csr.u_axi_reset_sync``, and the  ``clk_axi`` reset synchronizer
          [get_ports rst_axi_n]``                    bypass multiplexer's raw input
5   func  ``set_false_path -hold -from    False path 5: the endpoints of 3 and 4          The synchronizers retime the
          [get_ports {rst_core_n          (hold)                                          change
          rst_axi_n}]``
6   shift ``set_case_analysis 1           Case       None. ``SCE`` of every scan          Shift holds every flip-flop on
          [get_ports scan_en]``           analysis   flip-flop and the test enable of     its scan input
                                                     the 298 clock gates held at 1
7   shift ``set_case_analysis 1           Case       None. Select of the three reset      The tester drives every reset
          [get_ports test_mode]``         analysis   bypass multiplexers held at 1
8   shift ``set_max_delay 39.74           Max delay  12,079: ``RESET_B`` of the 12,029    The tester holds both resets
          -ignore_clock_latency -from                registers on ``rst_core_n`` and the  high through the shift
          [get_ports {rst_core_n                     49 on ``rst_axi_n``, and ``D`` of
          rst_axi_n}]``                              the ``rst_axi_n`` synchronizer
9   shift ``set_false_path -hold -from    False path 12,079: the endpoints of 8           As 8
          [get_ports {rst_core_n          (hold)
          rst_axi_n}]``
=== ===== =============================== ========== ==================================== ===============================

``scan_en`` drives nothing but the scan enables of the flip-flops and the test
enables of the clock gates. Exception 1 therefore removes only the scan data
paths into ``SCD``, which serve shift alone, and keeps the functional ``D``
inputs and the clock gates' functional enables timed. ``test_mode`` drives
only the select of the three bypass multiplexers (section 12.2). Exception 2
removes the raw reset paths from the pins and keeps the synchronizer outputs
on the reset trees.

Exceptions 3 to 5 cover only the paths from the reset pins into the
synchronizers. Those pins are asynchronous to the block's clocks, and the
second flip-flop of each synchronizer resolves the first one's sample. Each
path is therefore bounded to one period of its clock less the setup
uncertainty, counted from the top level's edge with the outside budget
included and without clock latency (section 16.4), and is not checked for hold
or removal. No register beyond the synchronizers is reached. The status
reset's bypass multiplexer is a second raw input of ``rst_core_n``, which
exceptions 3 and 5 also cover. Release 1.1's counts do not include it.

The release of each reset is timed from its synchronizer's clock. In the
functional mode the output flip-flop of ``u_rst_core.u_sync`` drives the
``clk_core`` reset tree through its bypass multiplexer, and its paths to the
reset pins of every other ``clk_core`` register with a reset and the spare
flip-flops of ``clk_core`` are ordinary recovery and removal checks of a
``clk_core`` flip-flop. Its path to the first flip-flop of
``u_rst_core.u_timed_sync`` is an ordinary setup and hold path. The output
flip-flops of ``u_rst_core.u_timed_sync`` and ``u_csr.u_axi_reset_sync`` reach
the reset pins of the status registers (the command levels among them) and of
the ``clk_axi`` registers in the same way. No exception covers these paths.
Release 1.1 had no status reset, so its fabric synchronizer also reset the
status registers. There the two synchronizers reach 12,027 registers (112 of
them spare) and 49 registers (two of them spare), and their worst slacks in
its sign-off at 8.695 ns (run 27) are listed below. Release 2.0's are those of
its own sign-off run.

========================== ========== ====================== ======================
Synchronizer               Registers  Recovery, slow corner  Removal, fast corner
========================== ========== ====================== ======================
``u_rst_core.u_sync``      12,027     +0.79 ns               +0.32 ns
``u_csr.u_axi_reset_sync`` 49         +15.43 ns              +0.30 ns
========================== ========== ====================== ======================

The asynchronous assertion of ``rst_core_n`` passes from the reset pin of the
output flip-flop to its output through the flip-flop's clear arc, which the
timer does not propagate. The assertion through the reset tree is therefore
not timed in the functional mode, and it needs no timing, because it clears
each register whenever it arrives and the release that follows is the timed
path above. ``rst_axi_n`` and the status reset are asserted through their
synchronizers like their release, so both of their edges reach the
registers over timed paths.

Only in shift do the reset pins drive the reset trees. Exceptions 6 and 7
select the scan inputs, open the clock gates and switch the bypass
multiplexers to the pins. Exceptions 8 and 9 then bound the path from each
reset pin through its tree to every register to one shift period less the
setup uncertainty (section 16.4), and leave it out of removal because the
tester holds both resets high through the shift. Every functional path is
timed in the functional mode, so none is lost to the shift mode's exceptions.

13 Memories
===========

13.1 Macros
-----------

The block contains ten SRAM macros of the PDK, each behind a wrapper:
``scu_wb_ram`` for the two-port buffer macros and ``scu_filter_ram`` for the
single-port filter macros. They are listed below. Clock to output is the slow
corner's (1.08 V, 125 C) largest table value.

========= =============================== ===== ============= ========== ======== =================================
Macro     Kit cell                        Count Size (um)     Area (um2) Clock to Instances
                                                                         output
========= =============================== ===== ============= ========== ======== =================================
2P 256x32 RM_IHPSG13_2P_256x32_c2_bm_bist 4     702.8 x 137.0 96,284     5.4 ns   ``u_bridgeN.u_wb_lo``,
                                                                                  ``u_bridgeN.u_wb_hi``
2P 256x16 RM_IHPSG13_2P_256x16_c2_bm_bist 2     420.0 x 137.0 57,540     5.2 ns   ``u_bridgeN.u_wb_ecc``
1P 512x64 RM_IHPSG13_1P_512x64_c2_bm_bist 4     784.5 x 191.3 150,075    6.6 ns   ``u_directory.u_bank0_way01``,
                                                                                  ``u_directory.u_bank0_way23``,
                                                                                  ``u_directory.u_bank1_way01``,
                                                                                  ``u_directory.u_bank1_way23``
========= =============================== ===== ============= ========== ======== =================================

The macro area is 4 x 96,284 + 2 x 57,540 + 4 x 150,075 = 385,136 + 115,080 +
600,300 = 1,100,516 um2, so 1.10 mm2.

Every signal pin lies on one long edge, the lower edge in R0, on Metal2. The
supplies are vertical Metal4 stripes across the macro. ``VDD!`` covers the
periphery band next to the pin edge (38.8 um deep on the 512x64 and 47.0 um on
the two-port macros), ``VDDARRAY!`` covers the array beyond it, and ``VSS!``
runs the full height. ``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``. The
macros obstruct Metal1 to Metal4, and Metal5 is free above them.

The BIST pins are tied to their inactive level, and ``A_DLY`` and ``B_DLY``
are tied high, as the macros' datasheet asks. On a two-port macro port A only
writes and port B only reads, so ``A_REN``, ``B_WEN``, ``B_DIN`` and ``B_BM``
are tied low and ``A_DOUT`` is left open. The filter macros read and write on
port A and use the bit masks to write one entry of a word.

13.2 Read path
--------------

The read cycle of a 512x64 is the tightest path of the block. With the setup
uncertainty of 0.26 ns and 5% derate on the macro, a clock balanced with the
registers leaves:

    8.0 ns - 0.26 ns - 6.6 ns x 1.05 = 8.0 - 0.26 - 6.93 = 0.81 ns

The filter SRAMs are clocked 0.15 ns ahead of the mean register arrival
(section 12.1), which adds that much to the read:

    0.81 ns + 0.15 ns = 0.96 ns

About 0.96 ns is left for the wire to the capture flip-flop and its setup, so
only a flip-flop may follow the output, and it is placed at the pin
(section 14.8). Any lateness of the macro clock against its capture flip-flop
comes out of the same 0.96 ns. The advance is taken from the cycle into the
macros, whose inputs come straight from registers. The two-port macros keep
balanced clocks and leave 8.0 - 0.26 - 5.4 x 1.05 = 2.07 ns, and their
outputs are also captured straight into flip-flops, so that one placement
rule covers every macro (section 14.4).

13.3 Input hold
---------------

At the slow corner the macro inputs need 0.85 ns (address) to 1.05 ns (bit
masks) of hold after the clock, and a flip-flop driving them gives about
0.35 ns from clock to output. With the macro clocks balanced to the registers,
each input needs 0.85 - 0.35 = 0.50 ns to 1.05 - 0.35 = 0.70 ns of added
delay, plus 0.05 ns of hold uncertainty, so about 0.7 ns per input. The
filter macros' clocks are 0.15 ns ahead of the registers (section 13.2), so
their inputs arrive 0.15 ns later against the macro clock and need 0.35 ns
to 0.55 ns, plus the same uncertainty. The advance therefore eases the
filter's input hold. The functional inputs are counted below. Tied inputs
need no repair.

=============== ======================================================= ===== ======
Macro           Functional inputs of one macro                          Count Inputs
=============== ======================================================= ===== ======
2P 256x32       Port A with 8 address, 32 data, 32 mask, write and      4     336
                enable, port B with 8 address, read and enable (84)
2P 256x16       Port A with 8 address, 16 data, 16 mask, write and      2     104
                enable, port B with 8 address, read and enable (52)
1P 512x64       9 address, 64 data, 64 mask, write, read and enable     4     560
                (140)
Total                                                                   10    1,000
=============== ======================================================= ===== ======

The hold repair therefore adds about 1,000 delay cells. At 16.3 um2 for
``sg13g2_dlygate4sd3_1`` that is about 16,300 um2, which section 16.5 counts
within the area added after synthesis.

14 Floorplan
============

14.1 Outline
------------

The outline is a rectangle of width ``W`` and height 1.4 ``W`` at 47%
utilization, with the macros counted at their full area:

    area = (cell area after tree and repair + macro area) / 0.47

    W = sqrt(area / 1.4), H = 1.4 W

With 1.0 mm2 of cells after synthesis, 16% more after the clock tree and
repair (1.16 mm2, section 16.5) and 1.10 mm2 of macros, the area is
2.26 / 0.47 = 4.81 mm2, so W = sqrt(4.81 / 1.4) = 1.853 mm and H = 2.595 mm.
The first outline was therefore about 1,850 x 2,600 um. At RTL freeze the
measured cell area replaced the estimate: the frozen netlist holds 1.34 mm2 of
cells with scan flip-flops, so the area is (1.34 x 1.16 + 1.10) / 0.47 =
5.65 mm2, and the outline is fixed at a core of 2,007.84 x 2,812.32 um (whole
rows of 3.78 um and sites of 0.48 um) inside a die of 2,028.00 x 2,827.44 um.
The routed block fills 47.6% of the core. The coordinates of the region table
below are those of the first outline, with the origin at the south-west
corner.

14.2 Regions
------------

The regions follow the data flow, from the cores on the west edge through the
bridges to the filter and the memory link on the east edge. They are listed
below.

==================== =============================== =================================================
Region               Place (um)                      Contents
==================== =============================== =================================================
West band            x 0 to 444 (0.24 W)             Core ports 0 to 3 in the north half and 4 to 7 in
                                                     the south half, each beside its own pins. Local
                                                     bus 0 at y 1,950 and local bus 1 at y 650, the
                                                     middles of the halves
Cluster 0 buffer     x 464 to 1,607, y 2,236 to      Bridge 0 SRAMs along the north edge, its queue
                     2,590                           and buffer control south of them
Cluster 1 buffer     x 464 to 1,607, y 160 to 514    Bridge 1, the mirror image of cluster 0
Filter               x 860 to 1,645, y 762 to 1,988  Bank 0 pair above the middle, bank 1 pair below
Table and decision   x 860 to 1,645, y 1,225 to      In-flight table, bank result merge, decision and
                     1,525                           allocation, global arbiter, scrubber
East band            x 1,650 to 1,850                Memory link registers in the middle third
                                                     (y 867 to 1,733), global line switch, the
                                                     corridor to the north third
South strip          y 0 to 150, east of the west    Clock entry, reset synchronizers, AXI4-Lite slave
                     band                            and control registers, scan ports
==================== =============================== =================================================

In release 1.1 the placement keeps the event counters and the AXI4-Lite
read data registers near the middle of the block (about x 900, y 950 um),
beside the units whose errors they count, while the rest of the AXI4-Lite
slave stays in the south strip. The spare clusters of section 14.6 follow
them there.

The filter pairs are centred between the two buffers (y 1,375), so that each
bridge's logic has about 250 um between its buffer and the filter. The table
and decision logic sits at the height of the memory link's middle third, so
the decision register (edge 6) is about 550 um from the memory request
register (edge 7).

14.3 Macros
-----------

Each group of macros faces its pins into one channel. A macro in R0 has its
pins on its lower edge, and one in MX on its upper edge. The placements are
listed below.

=================================== =========== ==================
Instance                            Orientation Lower left (um)
=================================== =========== ==================
``u_bridge0.u_wb_lo``               R0          492.0, 2,680.0
``u_bridge0.u_wb_ecc``              R0          1,314.7, 2,680.0
``u_bridge0.u_wb_hi``               MX          492.0, 2,445.7
``u_directory.u_bank0_way23``       R0          1,083.4, 1,844.6
``u_directory.u_bank0_way01``       MX          1,083.4, 1,523.3
``u_directory.u_bank1_way23``       R0          1,083.4, 1,111.3
``u_directory.u_bank1_way01``       MX          1,083.4, 790.0
``u_bridge1.u_wb_hi``               R0          492.0, 393.1
``u_bridge1.u_wb_lo``               MX          492.0, 155.0
``u_bridge1.u_wb_ecc``              MX          1,314.7, 155.0
=================================== =========== ==================

These are the routed block's placements, on a die of 2,028.0 by 2,827.4 um.
The macro script derives them from the outline, so they move with it. The
region table above gives the first plan's figures.

Every macro keeps R0 or MX and has a 10 um halo, a hard placement blockage, on
all four sides. No macro lies within 150 um of the east edge along its middle
and north thirds (y above 867 um), so that revision B can route the memory
link to the north third along the east band. The first placement keeps 205 um.
The north edge carries no pins, so the cluster 0 buffer sits at its halo from
that edge.

14.4 Channels
-------------

The channels between facing pin edges are 100 um wide at the buffers and
130 um at the filter pairs, and the gap between the two filter pairs, which
holds the table and decision logic, is 220 um. The first plan had 80 um and
160 um. A macro has about 350 pins (351 on the 512x64 and 375 on the
256x32), of which about 200 carry functional nets on the 512x64. Those nets
can leave a channel only at its two ends, because Metal2 and Metal4 are
blocked over the macros. With 80 um channels and a 160 um gap, global routing
kept overflow at the filter column's west end and in the gaps between the
SRAMs of an edge row, which the wider channels and low-density areas at the
gap ends removed (run records r03 and r04).

Every macro output is captured by a flip-flop within 50 um of the pin, inside
the channel. From release 2.0 the filter capture flip-flops are fixed beside
their pins before global placement (section 14.8). Each channel, and 50 um
beyond each of its ends, carries a partial placement blockage that caps
density at 40%. It leaves room for the capture
flip-flops, the hold delay cells and the tie cells of the two macros and keeps
the global placer from filling the channel's mouths with other logic. A filter
channel needs about 13,000 um2 of its 62,800 um2 (128 capture flip-flops at
63.5 um2 and 280 delay cells at 16.3 um2, with a few tie cells), which is 21%.

14.5 Revision B
---------------

Revision B moves the memory controller north at the top level. Every
memory link pin moves north by one third of the die height (942.48 um, or
2,244 Metal3 tracks), from the middle third of the east edge into the north
third, and keeps its layer, shape and order along the edge. The pins then
span y 2,035.3 to 2,677.1 um. Every other pin, the outline, the SRAMs and the
clock tree stay as in revision A.

Revision B is made by an ECO on a copy of revision A's routed database, in
three steps with a checkpoint after each:

1. The pins are moved, the wires of their 190 nets are removed, and only
   those nets are routed again, globally and in detail.
2. Setup, hold and the electrical limits are repaired on extracted wires with
   sizes and buffers only, each load kept 6% under its driver's
   capacitance limit (section 16.6). Logic is not restructured, no cell is moved to
   shorten a path, and every clock net and clock tree cell is left alone.
3. Fill is placed again, the changed nets are routed, and antennas are
   checked.

The change is limited by the requirements to 2,000 instances added, removed,
resized or moved, all counted together, with the SRAMs in place, the clock
tree cells unchanged and the netlist equal to the frozen RTL. The east band
beside the filter column holds few cells in revision A (section 14.2), so the
moved nets run north there without a detour. Their 226 mm of wire (1.19 mm a net on average) lies 49% on Metal4
and 28% on Metal2, the vertical layers, and the rest on Metal3, Metal5 and
Metal1. No RTL or testbench change is needed, so the
ECO holds no patch.

14.6 Spare cells
----------------

From release 1.1 the block carries spare cells, so that a later change can
be made in metal alone. Release 1.2 made its change that way (section 14.7).
Release 2.0 is placed and routed again from its RTL and places its spare
cells by the same rules, except for the change to clusters beside registers
given below. The spare cells stand in clusters. Every cluster holds the
cells listed below, in three rows about 31 um wide,
and each cell's inputs are tied low through the cluster's tie cells, with at
most eight pins on a tie cell. The outputs are left open.

====================== ================ ======== ======= ========== ============
Cell                   Function         In each  In all  Area each  Area in all
====================== ================ ======== ======= ========== ============
``sg13g2_sdfrbpq_1``   Scan flip-flop   2        114     63.5 um2   7,239 um2
``sg13g2_nand2_1``     NAND2            2        114     7.3 um2    827 um2
``sg13g2_nor2_1``      NOR2             2        114     7.3 um2    827 um2
``sg13g2_a21o_1``      AND-OR           1        57      12.7 um2   724 um2
``sg13g2_xor2_1``      XOR2             1        57      14.5 um2   827 um2
``sg13g2_mux2_1``      MUX2             1        57      18.1 um2   1,034 um2
``sg13g2_inv_1``       Inverter         2        114     5.4 um2    621 um2
``sg13g2_buf_4``       Buffer, drive 4  1        57      14.5 um2   827 um2
``sg13g2_antennanp``   Antenna diode    2        114     5.4 um2    621 um2
``sg13g2_tielo``       Tie low          3        171     7.3 um2    1,241 um2
Total                                   17       969     259.5 um2  14,789 um2
====================== ================ ======== ======= ========== ============

The clusters sit on a grid of 300 um over the core, one at each grid point
that does not fall on an SRAM, at the nearest free place within 75 um. Six
more clusters sit beside the registers that a later change is most likely
to touch. A free place spans three whole rows, clear of every placement
blockage and at least four sites from each TopMetal1 strap, whose via stacks
reach down to the rails. The clusters are listed below by region of
section 14.2 and by clock.

================ ===================================== ============ ========
Region           Clusters                              Clock        Count
================ ===================================== ============ ========
West band        Grid                                  ``clk_core`` 18
West band        Beside local bus 0 and local bus 1    ``clk_core`` 2
Middle           Grid                                  ``clk_core`` 24
Middle           Beside the memory link's receive      ``clk_core`` 2
                 registers and the event counters
East band        Grid                                  ``clk_core`` 9
East band        Beside the memory link's request      ``clk_core`` 1
                 registers
South strip      Beside the AXI4-Lite registers        ``clk_axi``  1
Total                                                               57
================ ===================================== ============ ========

The spare cells are 969 of the block's cells (1.7% of the 57,363 cells of
synthesis) and take 14,789 um2, which is 0.26 points of the core's
utilization. The routed block of release 1.1 with and without them is
listed below, from its sign-off figures (run 28).

=============================== ============== ===============
Figure                          With spares    Without spares
=============================== ============== ===============
Placed cells, fill excluded     84,587         83,618
Cell area                       1,602,966 um2  1,588,177 um2
Utilization, macros included    47.88%         47.62%
=============================== ============== ===============

The plan asked for about 1% in clusters of about ten cells, on
a grid of about 250 um. The clusters hold the cells listed above and their
tie cells, so they are kept at about the planned spacing and number rather
than cut to 1%.

A cluster beside registers is placed where those registers land. The block is
placed with the clusters fixed, a cluster more than 100 um from the centre of
its registers is moved there, and the block is placed again from scratch,
until no cluster moves, for at most six placements. From release 2.0 a
cluster stays where it is when the nearest free place to its registers is
not at least 25 um closer, as happens beside an SRAM. The last placement is
kept, so the clusters are fixed before the kept global placement, except a
cluster still out of reach after the sixth placement, which is moved onto
the kept placement, and detailed placement makes room for it. The registers
of each such cluster and their distance to it are checked on the placed and
the routed layout.

Every spare flip-flop is clocked, reset and scanned like the logic beside
it. Its clock pin is a sink of the tree of its domain (``clk_axi`` beside the
AXI4-Lite registers, ``clk_core`` everywhere else), so the tree balances it
with the other sinks, and its reset pin is a load of that domain's
synchronized reset (section 12.2). The spare flip-flops are stitched into the
scan chains by place with the other flip-flops of their clock. Their D inputs
are tied low.

In release 1.1, ``mem_rd_last`` had no reader in the logic, so its port buffer
drove the D input of the first spare flip-flop beside the link's receive
registers, and the pin carried its final load and timing arcs. Release 1.2
used that flip-flop as the framing check's last flag register. From release
2.0 the framing check reads the pin in the RTL, and the spare flip-flop's D
input is tied low like the others.

14.7 Framing check
------------------

Release 1.2 added the framing check of sections 9 and 10 in metal alone, on
each revision's routed 1.1 database. Its logic was mapped by hand onto 25
spare gates and 3 spare flip-flops in six clusters, and 16 pins of existing
cells moved to new nets. The timing and the other figures of that change are
given in the run record of release 1.2. From release 2.0 the check is part of
the RTL and is synthesized, placed and routed with the rest of the block. Its
function and its edges at the pins are those of release 1.2.

14.8 Release 2.0 at 125 MHz
---------------------------

Release 2.0 clocks the block at 8.0 ns in both revisions, with the function of
release 1.2. It adds no pipeline stage and moves no cycle at the pins. Besides
the framing check of section 14.7, it makes one RTL change, and the flow takes
two measures for the filter read.

The RTL change concerns the memory link's receive registers. In release 1.2
each of the eight receive slots (``g_rx[*].data_q``) and the two line tags
(``g_rx_line[*].tag_q``) sat behind its own clock gate, whose enable was
decoded from ``mem_rd_valid`` in the cycle in which the beat arrives. In
revision B that pin lies about 940 um from the link's registers. Run 35, with
the release 1.2 RTL, found the path from ``mem_rd_valid`` to the enable of
``u_mem_link.g_rx[4].u_cg_slot`` at -0.41 ns on revision B after the pin move
(placement estimates). The gate's clock arrived at 1.53 ns against a mean of
2.40 ns at the registers, and the revision B ECO may neither move nor resize a
clock gate (section 14.5). The slots and tags now load through data enables,
so the path ends on a plain register, which the ECO may move with its clock
leaf, and synthesis is told not to turn those enables back into gates. The
block therefore has 298 clock gates in synthesis, 10 fewer than release 1.2.
The registers are the same, so the module was proved equal to its release 1.2
version by the equivalence tool (``make module-equivalence-scu_mem_link``,
EQUIVALENT with ``scan_en`` held at 0). A copy in which slot 5 loads on
``rx_write`` equal to 6 gives NOT-EQUIVALENT (``make
module-equivalence-selftest``).

At 8.0 ns the filter read leaves 0.96 ns after the macro's clock to output
(section 13.2). In run 34, at 8.0 ns with the receive enables, the filter
capture flip-flops landed up to 240 um from their pins. Global routing
ended at -0.527 ns, and the flow's report by path class put the filter read
at -0.581 ns, on the path from
``u_directory.u_bank1_way23.u_macro/A_DOUT[46]`` to ``cap_bank1_way23[46]``.
On that path the SRAM clock arrived at 2.62 ns against 2.29 ns at the
capture flip-flop, the wire carried 0.33 pF behind a rebuffer, and the
flip-flop's setup was 0.55 ns on a 0.98 ns slew. The flow now takes the
two measures below.

- The 248 filter capture flip-flops (``cap_bank*_way*``) are fixed beside
  their SRAM output pins, on the channel side, before global placement, and
  are set free again for legalization. The spare clusters keep out of their
  places.
- The clock of each filter SRAM is built to 0.15 ns ahead of the mean
  register arrival (``FLOW_FILTER_CLOCK_ADVANCE``). A clock buffer that is
  still late at its leaf is hung one level up the tree at a time, at most
  five levels and past parents that already drive the fanout limit, and
  then delayed to that target. The two-port SRAMs stay balanced with the
  registers.

The flow also repairs setup a second time after legalization, in the
detailed placement stage, and reports the worst setup slack of each path
class at any stage (``make classes``). The filter read before and after the
two measures is listed below, from the flow's own timing.

================================ ============ ============
Figure                           Run 34       Run 36
================================ ============ ============
Setup slack, clock tree          -0.141 ns    +0.044 ns
Setup slack, global route        -0.527 ns    +0.250 ns
Filter read class, global route  -0.581 ns    +0.460 ns
================================ ============ ============

Run 36 also gives +0.097 ns of hold at the fast corner and an overflow of 108
at global route. The two paths that the review of release 2.0 expected to
bind at 8.0 ns (Stonefly-SCU design review, section 3), the directory's
write word and the bridge's buffer match, were at +0.236 ns and +0.286 ns at
global route in run 36, so no RTL change was made for them.

14.9 Release 2.1 at release 1.2's area and energy
--------------------------------------------------

Release 2.1 keeps the function, clocks, budgets, outline, pins, macros,
power grid, spare clusters and clock structure of release 2.0, and brings
the standard-cell area and the workload energy back to release 1.2's: at
most 1,603,000 um2 and 49.2 mW for revision A, and 1,606,200 um2 and 49.3
mW for revision B, which adds the ECO's own cost at 125 MHz in release 2.0
(3,210 um2 and 0.103 mW). The workload is release 2.0's power run. No stage
is added, no cycle at the pins moves and no hardware is shared across the
two-cycle cadence, since the bridge's one comparator already serves requests
and snoops in alternate cycles and the in-flight table's read ports serve
every beat.

Two RTL changes are logic only. The memory link's receive slots and line
tags are gated again on the registered write pointer (section 9), which
gives back the register and tree energy that release 2.0 spent on them. The
bridge finds its lowest matching buffer line with a balanced tree of pairs
in place of a 64-deep priority chain (section 5.3). Both modules are proved
equal to their release 2.0 versions by the equivalence tool with
``scan_en`` held at 0 (``make module-equivalence``). Synthesis runs at high
effort, which meets 8.0 ns in its own estimate of the layout where the
default effort missed it by 0.31 ns, so that layout repair buys less. From
release 2.3 it keeps the best of four builds from different seeds by that
estimate.

The flow changes are listed below, with the figure that each one moves.

- Every loaded input pin drives one ``sg13g2_buf_2``, or ``sg13g2_buf_4``
  where its net has more than eight loads, placed beside the pin before the
  clock tree. The cell and the net from the pin are fixed and untouched, so
  that no repair moves, resizes or hides it behind a buffer, and repair
  buffers the net behind it. Revision B's ECO moves the memory link's input
  cells with their pins at their size (section 14.5). The largest input pin
  capacitance is then under 9.6 fF, a ``sg13g2_buf_4`` input and 30 um of
  wire, which ``scripts/check_input_cells.py`` checks on both routed
  layouts. The unread AXI4-Lite inputs stay unloaded.
- The hold margin of the tree and global route stages is 0.05 ns. It covers
  the step from estimated to extracted wires, and the repair on extracted
  wires aims at its own 0.03 ns (section 16.6).
- The clock tree's leaves aim at 150 ps of slew at the slow corner, against
  the tree builder's own 92.5 ps. Sign-off bounds the slew at the typical
  corner, which is the faster, to 150 ps. Each leaf buffer then drives its
  eight registers over a longer net with a smaller cell, and the trunk needs
  fewer levels, which cut the clock network's power by about 2.2 mW. The
  clock gates are left where placement puts them, because moving them onto
  their registers cost setup at the tree for about 0.1 mW.
- Global routing keeps back 0.5, 0.25, 0.3, 0 and 0 of the capacity of
  Metal1 to Metal5, against 2.0's 0.65, 0.65, 0.5, 0.15 and 0.15, under which
  the 2.1 netlist left over 1,000 tracks of overflow in the way west of
  bridge 1's ECC SRAM.
- Area recovery runs as a stage of its own on the routed database, after the
  repair on extracted wires and before fill (``flow/recover.tcl``). It times
  every cell on extracted wires under revision A's constraints and again with
  revision B's, and sizes a cell one drive down only where the smaller of
  its two worst slacks exceeds 0.274 ns, revision B's ECO setup margin of
  0.25 ns plus the flow's largest optimistic gap to sign-off on port paths,
  0.024 ns (section 16.6). Cells whose paths fall to the threshold are given
  back, in up to three passes, the touched nets are routed again, and limits
  and hold are repaired to the routed margins. Port cells, hold delay cells,
  slew, load and fanout buffers, the clock tree and clock gates, every
  flip-flop, spares, diodes and SRAMs are never changed, so the ECO has no
  cause to size a recovered cell up again.

The release 2.1 layout of run 61 is described with its figures in the run
record r15, section 6, and in the README.

15 Power
========

The power grid is listed below.

============= ========== ======== ================================ =================================
Layer         Direction  Width    Pitch                            Use
============= ========== ======== ================================ =================================
Metal1        Horizontal 0.44 um  3.78 um, VDD and VSS alternating Standard-cell rails
Metal5        Horizontal 2.2 um   60.48 um for each net            Straps across the block
Metal5        Horizontal 2.2 um   40 um for each net               Macro grid over each SRAM
TopMetal1     Vertical   6.0 um   90 um for each net               Straps, and the block's supply
                                                                   pins
============= ========== ======== ================================ =================================

The Metal1 rails reach the TopMetal1 straps of their net through via stacks
four cuts wide at each crossing, and each Metal5 strap meets the rail under it
through one such stack. A stack along a strap's whole length would be a bar
of metal across the core on Metal2 to Metal4, which no vertical signal can
cross (run record r01). The Metal5 straps join the TopMetal1 straps at every
crossing. Over each SRAM a macro grid of Metal5 straps, 40 um apart, crosses
the macro's Metal4 supply pins and connects to them.

Two straps of 2.2 um in each 60.48 um block about 12 of the 144 Metal5 tracks,
which leaves over 90% of Metal5 to signals (at least 70% is required).
TopMetal2 is left to the top level.

The static drop is at most 3% on each rail (36 mV of the 1.2 V typical
supply), counted from the feed points that the integration notes state.

16 Sizes and margins
====================

16.1 In-flight table
--------------------

An entry lives from its allocation at edge 6 to the handshake of its last beat
at the core, about 48 cycles of memory round trip and about 14 cycles of
request register, return path through the line switches, four beats and fill
report, so about 62 cycles. One fill every 4 cycles then needs 62 / 4 = 15.5,
so 16 entries for fills. Two more are kept for drains and victims, so
``IFT_ENTRIES`` must be at least 18. The first synthesis counted about
57,000 cells against the planned 31,000 (section 16.5), so the table is set to
18 entries, the size in the allowed range nearest the plan. With 18 the rate
holds for an entry life of up to 16 x 4 = 64 cycles, 2 cycles more than the
estimate, and the workload run measures 4.0 cycles per fill.

The entries free for fills set the rate at ``62 / (IFT_ENTRIES - 2)`` cycles
for each fill, as listed below.

============= ================ ===================
Entries       For fills        Cycles per fill
============= ================ ===================
12            10               6.2
16            14               4.4
18            16               3.9
20            18               3.4
============= ================ ===================

Note that 16 entries miss the goal of 4.0 cycles per fill, because two of them
are kept.

16.2 Miss latency
-----------------

An uncontended miss reaches the memory request pin 7 cycles after the
request handshake (section 2.1), or 8 when the global bus waits one cycle for
its slot phase. The limit is 8 cycles, so the margin is one cycle in the best
phase and none in the worst, and no stage may be added to this path.

16.3 Directory rate
-------------------

The global bus starts one lookup every two cycles, so it offers 62.5 million
lookups a second. A fill takes one lookup, and at one fill every 4 cycles it
uses half of the slots. A fill that also displaces a line with an Evict or a
drain uses the other half, so Evicts take the lowest priority and may be
dropped. The scrubber takes only slots that no request uses. The memory link
carries one line every 4 cycles (four beats), so the fill rate of the block
cannot exceed one every 4 cycles.

16.4 Port budgets
-----------------

Each port budget is the share of the period used outside the block, counted
from the mean clock arrival at the block's registers. What is left inside,
after the 0.26 ns setup uncertainty, covers the wire between pin and port
register, the register's setup or clock to output, and the register's own
offset from the mean arrival. The budgets of both modes are listed below,
and the constraints of both modes take their values from this table.

============================== ===== ============ ========================== ========= =========
Ports                          Mode  Clock        Source                     Budget    Inside
============================== ===== ============ ========================== ========= =========
Core, revision A               func  ``clk_core`` Requirements, 40% of the   3.20 ns   4.540 ns
                                                  period
Memory, revision A             func  ``clk_core`` Requirements, 45% of the   3.60 ns   4.140 ns
                                                  period
AXI4-Lite, ``irq_err``         func  ``clk_axi``  Requirements, 50% of the   8.00 ns   7.740 ns
                                                  period
``scan_en``, ``test_mode``,    func  ``clk_core`` Requirements, 40% of the   3.20 ns   4.540 ns
chains 0 to 14, ``rst_core_n``                    period
Chain 15, ``rst_axi_n``        func  ``clk_axi``  Requirements, 40% of the   6.40 ns   9.340 ns
                                                  period
Every port                     shift Both         Requirements, 40% of the   16.00 ns  23.740 ns
                                                  40 ns test period
Core, revision B               func  ``clk_core`` Requirements, ECO          4.00 ns   3.740 ns
                                                  revision, 50% of the
                                                  period
Memory, revision B             func  ``clk_core`` Requirements, ECO          4.40 ns   3.340 ns
                                                  revision, 55% of the
                                                  period
============================== ===== ============ ========================== ========= =========

The reset pins are also bounded from the top level's clock edge to the first
register inside, with the outside budget included and without clock latency,
to one period of the register's clock less the setup uncertainty, rounded
down to 10 ps. The bounds are listed below.

=================================== ===== ======================= =========
Pins                                Mode  Derivation              Bound
=================================== ===== ======================= =========
``rst_core_n``                      func  8.0 ns - 0.26 ns        7.74 ns
``rst_axi_n``                       func  16.0 ns - 0.26 ns       15.74 ns
``rst_core_n`` and ``rst_axi_n``    shift 40.0 ns - 0.26 ns       39.74 ns
=================================== ===== ======================= =========

Every port is registered at the pin, so the inside share holds only a wire
and one register. Each budget keeps its fraction of the period, so at 8.0 ns
the memory link's 45% and 55% are exactly 3.6 ns and 4.4 ns. At 115 MHz the
requirements gave 3.9 ns and 4.75 ns beside those fractions, and the
constraints took the larger figures (3.91 ns and 4.78 ns). In
revision B the memory pins move from the middle to the north third of the
east edge, up to about 1,700 um from their registers. In release 1.0 the
worst such path (register to ``mem_wd_data[36]``) took 3.15 ns from the
register's clock pin to the block's pin after the ECO's repair, and met its
budget with 0.22 ns to spare in the ECO's own timing (section 14.5). At
8.0 ns a memory input of revision B that ended on a clock-gate enable was
beyond the ECO's repair, which is why the receive slots load through data
enables (section 14.8).

16.5 Cells and area
-------------------

The units' cell and flip-flop estimates are listed below. The first synthesis
replaces them.

=================== ===== ============= ================ =============== =================
Unit                Count Cells each    Flip-flops each  Cells           Flip-flops
=================== ===== ============= ================ =============== =================
``scu_core_port``   8     800           300              6,400           2,400
``scu_local_bus``   2     2,500         700              5,000           1,400
``scu_bridge``      2     5,500         2,300            11,000          4,600
``scu_global_bus``  1     2,000         600              2,000           600
``scu_directory``   1     3,000         700              3,000           700
``scu_inflight``    1     2,500         1,000            2,500           1,000
``scu_mem_link``    1     900           350              900             350
``scu_scrubber``    1     250           60               250             60
``scu_csr``         1     1,300         450              1,300           450
Total                                                    32,350          11,560
=================== ===== ============= ================ =============== =================

That is about 32,400 cells and 11,600 flip-flops before the hold delay cells.
The flip-flops dominate the area. The 11,560 scan flip-flops at 63.5 um2 take
0.73 mm2, and the other 20,790 cells at an assumed 12.8 um2 average take
0.27 mm2, so about 1.0 mm2 after synthesis. The clock tree, the hold delay
cells (about 0.02 mm2, section 13.3) and timing repair add about 16%, which
gives the 1.16 mm2 of section 14.1.

The first synthesis of the whole block counted 57,363 cells, 14,398 of them
flip-flops, with the in-flight table at 18 entries. That is 1.85 times the
plan, and the outline follows the measured area (section 14.1). Synthesis of
each unit alone, listed below, shows where the count comes from.

=================== ===== ============= ================ =============
Unit                Count Cells each    Flip-flops each  Plan, cells
=================== ===== ============= ================ =============
``scu_core_port``   8     1,012         448              800
``scu_local_bus``   2     3,541         613              2,500
``scu_bridge``      2     13,379        3,108            5,500
``scu_global_bus``  1     1,857         477              2,000
``scu_directory``   1     3,004         581              3,000
``scu_inflight``    1     6,012         1,226            2,500
``scu_mem_link``    1     1,743         871              900
``scu_scrubber``    1     86            26               250
``scu_csr``         1     296           282              1,300
=================== ===== ============= ================ =============

The in-flight figure is at 20 entries. The bridge holds the 64 line
addresses (1,728 flip-flops) with their match port and a read-back of a
line's address by index, which the plan did not count. The table holds each
entry's address, triplicated flags and four read ports, about 300 cells an
entry against the plan's 150. The function was neither padded nor cut to
meet the plan.

16.6 Timing margins of the flow
-------------------------------

From release 1.1 the flow times its routed stages as sign-off does: the
platform's cell views, one extraction with the kit's rules and the
technology LEF's via resistances, the capacitance taken 12% higher at the
slow corner and 12% lower at the fast one, and the constraints read again
once the parasitics are in, so that the port budgets count from the mean
clock arrival on extracted wires. Release 1.0 timed on its own extraction,
with the kit's later cell views and nominal capacitance, and read revision
B's memory link outputs up to 0.34 ns above sign-off.

``make correlation`` compares the flow's slack with a sign-off run's on the
20 worst setup and the 20 worst hold endpoints at each corner, and fails on
a gap over 0.03 ns; the 20 worst port paths of each list are given beside
them. Up to release 2.0 it compared setup at the slow corner and hold at the
fast corner only. One difference is left
in the timers themselves. For an output whose budget counts from a reference
pin, the layout tool takes that pin as a capture clock, with its early
arrival and reconvergence credit for setup, while sign-off takes its late
arrival. The flow therefore reads the memory link outputs of revision B below
sign-off, which is on the safe side: up to 0.18 ns on the release 1.1
layouts, and 0.19 ns on ``mem_req_tag[1]`` of release 2.0 (+0.317 ns
against +0.512 ns). The gaps, flow less sign-off, are listed below, for the
release 1.1 layouts and for the release 2.0 layouts of run 40.

======= ========== ============================= ================ ===============
Release Revision   Endpoints                     Most optimistic  Most pessimistic
======= ========== ============================= ================ ===============
1.1     A          20 worst setup, slow corner   +0.035 ns        -0.010 ns
1.1     A          20 worst hold, fast corner    +0.003 ns        -0.005 ns
1.1     B          20 worst setup, slow corner   +0.034 ns        -0.179 ns
1.1     B          20 worst hold, fast corner    +0.003 ns        -0.005 ns
2.0     A          20 worst setup, slow corner   +0.008 ns        -0.043 ns
2.0     A          20 worst port paths, setup    +0.024 ns        +0.010 ns
2.0     A          20 worst hold, fast corner    +0.001 ns        -0.006 ns
2.0     B          20 worst setup, slow corner   +0.014 ns        -0.006 ns
2.0     B          20 worst port paths, setup    +0.014 ns        +0.007 ns
2.0     B          20 worst hold, fast corner    +0.001 ns        -0.007 ns
2.1     A          20 worst setup, slow corner   +0.045 ns        -0.034 ns
2.1     A          20 worst port paths, setup    +0.044 ns        +0.012 ns
2.1     A          20 worst hold, slow corner    +0.022 ns        -0.004 ns
2.1     A          20 worst setup, fast corner   +0.016 ns        +0.003 ns
2.1     A          20 worst hold, fast corner    +0.003 ns        -0.006 ns
2.1     B          20 worst setup, slow corner   +0.090 ns        -0.016 ns
2.1     B          20 worst port paths, setup    +0.036 ns        +0.011 ns
2.1     B          20 worst hold, slow corner    +0.024 ns        -0.020 ns
2.1     B          20 worst setup, fast corner   +0.011 ns        +0.003 ns
2.1     B          20 worst hold, fast corner    +0.003 ns        -0.007 ns
======= ========== ============================= ================ ===============

The 2.1 rows are from the run 66 layouts (run record r17). Release 2.1
misses the bound on setup at the slow corner only: 7 of revision A's 20
worst endpoints and 8 of revision B's, in both directions. ``make
correlation-trace`` split those gaps between the timers and the
parasitics. The flow's timer, given sign-off's own SPEF files in place of
its extraction, agrees with sign-off within 0.004 ns on all eight lists of
both revisions, port paths included, and timing with the slow corner alone
in the session moves no setup slack by more than 0.001 ns. Every gap over
0.03 ns therefore comes from the extraction: the layout tool's extractor,
held at the version that matched sign-off's per net in release 1.1, reads
the ground capacitance of nets under 5 fF about 5% above sign-off's
extractor and that of nets of 20 to 100 fF about 2.5% below it, with
coupling capacitance within 3.5% and resistance within 1% (medians by net
size over all 85,948 nets of revision A). A path through long nets, such as
``u_inflight.ift_freed`` (a 77 fF net read as 79 fF by sign-off, and 2 to 5%
less on five other nets of the path), reads optimistic; a path of many short
nets, such as the bridge 1 request queue addresses, reads pessimistic.

Hold agrees within 0.03 ns in all three releases. Setup does not, in release 1.1
in both directions, and in release 2.0 on four of revision A's bridge
endpoints, which the flow reads 0.029 to 0.043 ns below sign-off, on the
safe side. Where the bound is missed, each repair margin is at least the
optimistic gap plus 0.05 ns. The margins were derived from release 1.1's
gaps and still hold for release 2.0's, whose largest optimistic gap is
0.024 ns, and for release 2.1's, whose largest are 0.045 ns on revision A
and 0.090 ns on revision B, so the fill, hold repair and ECO stages keep
release 1.2's settings, as listed below.

============================ ======= ===================================================
Setting                      Margin  Derivation
============================ ======= ===================================================
``FLOW_ROUTED_SETUP_MARGIN`` 0.10 ns 1.1: optimistic gap of 0.035 ns plus 0.05 ns is
                                     0.085 ns. 2.0: 0.024 ns plus 0.05 ns is 0.074 ns.
                                     2.1: 0.045 ns plus 0.05 ns is 0.095 ns
``FLOW_ROUTED_HOLD_MARGIN``  0.03 ns Hold gap within 0.007 ns, so no raise is needed
``ECO_SETUP_MARGIN``         0.25 ns 1.1: pessimistic gap of 0.179 ns plus 0.05 ns is
                                     0.229 ns. 2.0: optimistic gap of 0.014 ns plus
                                     0.05 ns is 0.064 ns, within the setting. 2.1:
                                     optimistic gap of 0.090 ns plus 0.05 ns is
                                     0.140 ns
``ECO_HOLD_MARGIN``          0.03 ns Hold gap within 0.007 ns, so no raise is needed
``ECO_CAP_MARGIN``           6%      2.2: largest capacitance gap of 6.0% on nets over
                                     150 fF, 4.6% on nets over 250 fF (below)
============================ ======= ===================================================

The ECO's setup margin exceeds what the optimistic gap needs, so the ECO
repairs the memory link outputs until sign-off reads them about 0.2 ns
better than the flow, and it also repairs other paths below 0.25 ns, such
as revision A's bridge paths (run record r14, section 3). A metal-only
change, which has no repair to fall back on, must be judged on the flow's
slack less the optimistic gap.

The same extraction reads the wire capacitance of long nets below sign-off,
so the flow's load on a pin can sit under its limit while sign-off's breaks
it. On release 2.2's revision B (run record r19) the gaps over the 518 nets
with more than 150 fF of wire at nominal capacitance are given below, as
sign-off's capacitance over the flow's. Both scale alike by corner.

================== ====== ====== ================ =======
Wire capacitance   Nets   Median 95th percentile  Largest
================== ====== ====== ================ =======
150 to 250 fF      372    +0.8%  +3.3%            +6.0%
250 to 300 fF      121    +1.2%  +3.6%            +4.6%
Over 300 fF        25     +0.6%  +2.3%            +2.3%
================== ====== ====== ================ =======

Nine of the 25 largest gaps lie on the moved memory link nets, which run
about 1 mm on the vertical layers. A pin's load also holds the input
capacitance of its loads, which has no gap, so a margin of 6% of each pin's
own limit covers every net measured. The ECO keeps that margin on every
driver. In the library only the smallest cells have the 300 fF limit (49
output pins, counting those that take the library's default), and the
other limits are 600 fF to 4.8 pF. A margin on each pin's own limit
therefore binds only the pins that come near it, where a design-wide limit
of 285 fF also binds drivers with twice that limit or more.

17 Protocol models
==================

Two Murphi models check the protocol before and beside the RTL (``make
model``). In the message model a message that its receiver does not expect is
an error, and the verifier checks single writer or many readers, that every
valid copy holds the last value written, that memory holds it for a line
nobody owns, that the directory tracks every cached line, that the memory
link's room for a line of writes is free, set aside or held by a write in
memory, that each whole line of write-data credit is held or used by a
write, that requests leave a queue entry for drains and copies, that each
copy-line promise stands for a SnoopShared or a victim's snoop in flight,
that a dirty line bound for memory finds a free copy line as its first beat
moves, that a line read out for memory never waits for link room, and
deadlock. The pipeline model checks the lookup pipeline cycle by cycle
against a reference map of the filter. The verifiers are compiled with
``-O3`` and run with four threads. The sizes and the results of one ``make
model`` run are listed below.

================= ======================================== ========== =========== ======= ==========
Model             Size checked                             States     Rules fired Time    Result
================= ======================================== ========== =========== ======= ==========
Messages          Two clusters of two cores, four table    5,979,926  22,105,834  148 s   No error
                  entries, a queue of four entries, four
                  buffer lines a cluster of which the top
                  two are copy lines, room for one line of
                  writes in the memory link, a receive
                  buffer of one line. Five workloads:
                  three cores with any request to one line
                  and two WriteBack lines a cluster, six
                  fixed requests over four lines with
                  memory granting fewer than four
                  write-data credits, two fixed
                  ReadShareds while core 0 may write back
                  three dirty lines, the same with one
                  copy line a cluster, and four fixed
                  requests and a WriteBack that fill a
                  queue
Pipeline          Two sets of two ways, three tags, three  6,646,117  24,655,843  26 s    No error
                  entries, one requester, single-bit
                  errors and the scrubber
================= ======================================== ========== =========== ======= ==========

The message model holds the queue, memory link and snoop rules of release
2.3 and the copy-line rule of release 2.2.

Requests, Evicts included, take at most three of the model's four queue
entries. A drain is offered only after every older request of its line has
left, and a copy is offered behind nothing. A copy that finds every entry
taken removes a queued drain, whose line goes back to Full and is queued
again once an entry is free. Which drain goes is left open, because the RTL
picks by slot number and not by age. With two cores of one request ID a
cluster, the third request can only be an Evict. The fifth workload
therefore starts with core 1 holding line 0 and core 0 line 1, both dirty,
and one copy line a cluster. Core 2 and core 0 read line 0 and core 1 reads
line 1, each once, core 1 may evict line 0 once, and core 0 may write back
line 1. Cluster 0's queue can then hold both of its ReadShareds, the Evict
and the drain of line 1 behind core 1's ReadShared while the copy of line 0
waits outside, which is the hang of release 2.2.

The memory link takes a drain or a copy while it has room for a whole line.
Its three beat registers with one to four write-data credits give room for
exactly one line, so the model's link holds one. In the second workload
memory grants fewer than four credits. A line read out for memory then
waits in the link, its write request already sent, and leaves as memory
returns credits, so its entry stays live until memory takes the line. In
the other workloads memory grants four and the line leaves at once.

The buffer has two lines below the copy lines. The first workload uses both,
so two WriteBack lines of its one address can be in one buffer, and the
others use one. A snoop binds to the lowest matching line at broadcast. If
that line turns void before the cluster's answers are combined, the snoop
takes the next matching line, or answers no data if none is left. Once a
core's line has been combined, a void line is not replaced and the snoop
answers no data. A request whose line turned void goes on without a hit,
and a ReadShared or ReadUnique whose requester keeps its presence bit also
snoops its own cluster (section 6).

The model's top two buffer lines stand for lines 62 and 63, which only
copies take, and a copy takes the lowest free one. Copy room is the number
of free top lines less the promises standing. The directory accepts a
decision only if the copy lines that it would promise each cluster, one for
a SnoopShared and one for a victim's snoop, are at most that cluster's copy
room. A promise is released when its snoop combines without a core's dirty
line bound for memory, or when the copy line is taken. A refused request
waits, as for any other refusal, until an in-flight entry frees. A copy line
frees as its read-out leaves the buffer, before its entry frees.

Memory in the message model completes one line's requests in order, returns
a read only into a free line of the receive buffer, and commits a write,
which gives the link its room back, only once every read that arrived before
it has returned. Request credits return as memory takes each request. The
second workload is a fixed set of requests, each issued once in any order,
that holds the stalls of a drain behind withheld write-data credits and of a
dirty line for a shared fill behind its memory write. Those need four and
three lines, and two lines with free requests already ran past five
minutes. The third workload starts with core 1 holding line 0 and core 0
lines 1 to 3, all dirty. Core 2 reads line 0 and core 1 reads line 3, so
core 0's WriteBacks can fill cluster 0's buffer while a copy line is
promised. With four table entries at most two requests are in flight, and
they never use up two copy lines, so the fourth workload runs the third
with one copy line a cluster. Only there and in the fifth is a request
refused for copy room.

The checks were seen to fail on the scratch edits of the message model
listed below. Each was run on its own over all five workloads, with four
threads, and steps are counted from the start state.

===================================================== ===================================================
Edit                                                  Result
===================================================== ===================================================
No copy removes a drain (release 2.2)                 Deadlock 19 steps into the fifth workload
                                                      (528,162 states), with cluster 0's queue full and
                                                      the copy of line 0 outside it
Drains and copies need four write-data credits        Deadlock 32 steps into the second workload
(release 2.2)                                         (2,364,480 states)
A void line is replaced after a core's line was       "More than one supplier" 44 steps into the first
combined (release 2.2)                                workload (498,749 states). With the taken line
                                                      dropped, as the RTL did, the memory value check
                                                      fails on the requester's lost WriteBack, 73
                                                      steps in (731,601 states)
A void line is never replaced                         Valid-copy check fails 54 steps into the first
                                                      workload (619,313 states)
No snoop of the requester's own cluster               Valid-copy check fails 96 steps into the first
                                                      workload (1,109,755 states)
Link room of two lines with one line of staging       "Write beats wait at the global bus" 22 steps into
                                                      the second workload (480,367 states)
A staged line gives no room back                      Link room check fails 12 steps into the second
                                                      workload (20,841 states)
A line that leaves with a whole line of credit keeps  Credit check fails 6 steps into the fourth
the credit                                            workload (1,141 states)
A staged line clears its entry's write flag at        "Staged write for an entry that expects none" 12
read-out                                              steps into the second workload (20,978 states)
A staged line returns a whole line of credit          "Write-data credit overflow" 12 steps into the
                                                      second workload (20,376 states)
Requests may take all four queue entries              Queue entry check fails 16 steps into the first
                                                      workload (133,203 states)
WriteBacks also take the top lines                    Copy-line check fails 11 steps into the fourth
                                                      workload (21,460 states)
Copy room counts free top lines but not promises      Copy-line check fails 12 steps into the fourth
                                                      workload (20,837 states)
A copy line frees in a later step than its entry      Deadlock 20 steps into the fourth workload
                                                      (187,738 states), because a ReadShared refused
                                                      for copy room is never offered again
===================================================== ===================================================

The message model leaves out victims, since no workload has more lines than
ways, so the promise of a victim's snoop is never taken. The pipeline model
checks victim masking of live ways instead. Upgrades are left out of the
fixed workloads, and Evicts of all fixed workloads but the fifth. A memory
that grants five or more write-data credits, which gives the link room for a
second line, is left out, and so are a copy rejected for want of the buffer
command register and the bridge's single drain candidate, since drains and
copies here enter the queue in steps of their own. The bridge's races within
one cycle, such as a drain picked in the cycle in which a snoop takes its
line, are left out as well. Steps that the RTL takes over several cycles are
atomic in the message model: a snoop's handshake and its answer, the path
from the request pin to the bridge, a decision, a read-out, a line's move
and a snoop's move to the next line of its address. The copy room's register
stage is therefore not checked. The verifier's deadlock check flags a state
in which nothing can move, not a stall that leaves other traffic moving, nor
a drain that copies keep removing from the queue. The pipeline model has no
uncorrectable errors.
