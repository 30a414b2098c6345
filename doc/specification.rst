=============================================================================
Stonefly-SCU specification
=============================================================================

The snoop control unit is the two-level coherent interconnect of an eight-core
processor. Two local buses each join a cluster of four L1 data controllers, two
bridges pass their misses to one global bus, and the global bus keeps a snoop
filter of 4,096 entries and a table of the transactions in flight. It is one
flat block of about 31,000 standard cells and ten SRAMs in IHP SG13G2, clocked
at 115 MHz. What is seen at the pins is specified in the interface document;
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
core port's handshake reports. A WriteBack's line goes to its reserved buffer
line. A snoop's line goes where the snoop's kind sends it.

============== ================== ====================================================
Snoop kind     Answer             Destination of the supplied line and granted state
============== ================== ====================================================
Fill, shared   clean data         Requester, state S
Fill, shared   dirty data         Requester, state S, and memory
Fill, unique   clean data         Requester, state E
Fill, unique   dirty data         Requester, state M
Invalidate     any data           Dropped (never expected)
Victim         dirty data         Memory
Victim         clean data         Dropped
============== ================== ====================================================

A requester in the same cluster is reached through the local line switch
alone; one in the other cluster through the outbound channel and the global
line switch. A buffer that matches a snoop answers as a core in M would, and
drops its line. If more than one agent answers with data, the first in core
order, then the buffer, supplies, and the others' lines are dropped and
counted as protocol errors.

When the last beat of a response (a line or a dataless grant) for a
transaction is handed to the requester's core port, the local bus reports the
fill done to the global bus with the entry number.

5 Bridge and writeback buffer
=============================

The bridge holds a queue of 8 entries towards the global bus, and the 64-line
writeback buffer.

5.1 Queue
---------

The queue holds ReadShared, ReadUnique, Upgrade and Evict requests of its
cluster and the buffer's drains. One entry is kept for drains. A new request is
dropped only if it is an Evict and the queue is full. An entry is eligible when
no older entry has the same line address and it is not waiting. The bridge
offers the oldest eligible entry, drains first. The global bus answers each
offer with accept or reject. A rejected entry waits until the global bus
reports that some in-flight entry has freed, and is then offered again. So a
conflicting request waits without blocking requests to other lines, and
requests to one line leave the queue in their order of arrival.

5.2 WriteBack
-------------

A WriteBack does not go to the global bus. The bridge reserves a free buffer
line for it and sends the go through the local bus. The line address enters
the buffer's address match at the cycle that the local bus issues the go. The
line's beats then arrive from the core's ``wd`` channel. A void line frees the
reserved line. A line is drained when it is full and no request holds it.

5.3 Buffer line states
----------------------

============ ================================================================
State        Meaning
============ ================================================================
Free         No address
Reserved     Go issued, address matching, beats not yet all written
Full         Line written; a drain may be queued
Draining     Drain accepted by the global bus, beats leaving for memory
============ ================================================================

Every address that the local bus broadcasts, request or snoop, is compared with
the lines in Reserved, Full and Draining. A request from the cluster that
matches a Reserved or Full line with no queued drain carries a buffer hit to
the global bus, and the line is held against draining while the request waits.
A match against a line with a queued or accepted drain is not a hit; the
request then follows the drain in line order. A snoop that matches answers for
the buffer: for a Reserved line only once its beats have arrived (no data if
the line was void), otherwise at once. A line that supplies data is dropped,
and a queued drain of it is removed from the queue. A hit carried by a waiting
request is withdrawn when a snoop takes its line.

Beats leave the buffer through the SEC-DED checker. Buffered data uses 72 of
the 80 bits of each SRAM word, in two 256x32 SRAMs (bits 63:0) and one 256x16
SRAM (bits 71:64). A line's four beats lie at addresses ``4*line`` to
``4*line+3``. Writes use port A and reads port B.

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
ReadShared  buffer hit                             Buffer supplies (state S, copy to memory);
                                                   ``P`` gains ``R``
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
Drain       any                                    Buffer line to memory; ``P`` loses the
                                                   buffer's core bit
Scrub       correctable error in the set           Corrected entries written back
=========== ====================================== =============================================

A request whose tag misses takes a free way, or else a victim among the ways
that no live entry holds. The table gives the live ways of the set in the read
cycle, from each live entry's recorded set index and way. If all four are live,
the request is rejected and waits. A victim with holders gets an entry of its
own, whose SnoopInvalidate goes to those holders; dirty data is written to
memory under it. The request and its victim allocate in the same decision.

A lookup that sees a correctable error counts it and uses the corrected entry.
An uncorrectable error is counted, logged with its set index, and the entry is
treated as free. An armed injection flips codeword bit 0, or bits 0 and 1, of
the next entry that the directory writes.

After ``rst_core_n`` the directory writes zero to every word of the four SRAMs
(512 cycles) and then reports the directory cleared.

7 In-flight table
=================

The table has ``IFT_ENTRIES`` entries (default 20, range 12 to 24). Two are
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
a match rejects the request, and an Evict that matches is dropped.

8 Global bus
============

The global bus arbitrates among the two bridges and the scrubber, one slot
every two cycles: drains first, then requests round robin between the bridges,
scrub reads in otherwise idle slots. It sends each decision's snoops to the
targeted clusters, combines their responses, and then decides the data source
of memory-supplied fills. Memory data whose entry has a supplying holder is
dropped. Memory data whose entry still awaits responses waits in the memory
link's receive buffer. A fill from memory is granted S for a ReadShared that
snooped holders, E otherwise.

The global line switch moves lines from a cluster's outbound channel to the
other cluster's inbound channel, to the memory link, or to both, and from the
memory link to either cluster. An Upgrade's dataless grant leaves on the
requester's inbound channel once every response is combined.

9 Memory link
=============

The memory link holds the credit counters (triplicated), a request queue, the
write beat path and an 8-beat receive buffer. It sends read requests in the
cycle after the decision when a request credit is held, and a write request
ahead of its four beats. It returns read-data credits as the receive buffer
empties, and its 8 initial credits after the directory is cleared.

10 Control and status
=====================

The AXI4-Lite slave runs on ``clk_axi``. Because ``clk_axi`` is a synchronous
divide-by-two of ``clk_core`` with aligned edges, paths between the domains are
single-cycle paths of ``clk_core`` and need no synchronizer. Counters and the
error log sit on ``clk_core``. Commands cross as levels, each change acting
once in ``clk_core``.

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
``gq_op``         3     0 ReadShared, 1 ReadUnique, 2 Upgrade, 4 Evict, 5 Drain
``gq_core``       3     Requester's global core number (for a drain, the
                        core that wrote the line back)
``gq_id``         2     Requester's request ID
``gq_buf_hit``    1     The request matched a line of this cluster's buffer
``gq_buf_line``   6     That buffer line, or the drained line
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
``bcmd_drain``    1     1: drain the line to memory; 0: supply it to a requester
``bcmd_entry``    5     In-flight entry
``bcmd_core``     3     Requester (supply only)
``bcmd_id``       2     Request ID (supply only)
``bcmd_state``    2     Granted state (supply only)
``bcmd_mem``      1     Also write the line to memory (supply for a ReadShared)
================= ===== ======================================================

A supply sends the four beats to the requester's ``rd`` through the local bus,
and when ``bcmd_mem`` is set also to the outbound channel with ``gout_to_mem``.
A drain sends them to the outbound channel with ``gout_to_mem`` alone. The line
is freed after its last beat has left.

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
``gout_to_core``  1     Deliver to a core of the other cluster
``gout_core``     3     That core's global number
``gout_id``       2     Request ID
``gout_state``    2     Granted state
``gout_to_mem``   1     Write the line to memory under the entry
================= ===== ======================================================

A beat with both ``gout_to_core`` and ``gout_to_mem`` moves when both
destinations take it.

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
response for that entry has been handed to the requester's core port.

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
``cK_proto_error``           1       local K    Reserved opcode or status (pulse)
``voter_mismatch``           1       all        OR of every ``scu_tmr_reg`` mismatch (pulse)
``scrub_enable``             1       csr        ``CTRL[0]`` (level)
``inject_filter``            2       csr        [0] single, [1] double (one-cycle pulse)
``inject_buffer``            2       csr        [0] single, [1] double (one-cycle pulse)
============================ ======= ========== ==============================================

Each unit that holds triplicated state has an output ``voter_error``, the OR
of its ``scu_tmr_reg`` mismatches. A one-cycle injection pulse arms the
receiving unit, which flips the bits in its next write and disarms. Both
bridges arm on ``inject_buffer``.
