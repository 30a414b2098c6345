=============================================================================
Stonefly-SCU interface
=============================================================================

The snoop control unit (``scu``) joins eight L1 data controllers, in two
clusters of four, to one memory link and keeps their caches coherent with a
MESI protocol. Everything seen at its pins is stated here, fully enough to
verify from. Cores 0 to 3 form cluster 0 and cores 4 to 7 form cluster 1.

1 Clocks and resets
===================

The table below lists the clock and reset pins.

============== ===== ==================================================================
Pin            Dir   Description
============== ===== ==================================================================
``clk_core``   in    Fabric clock, 125 MHz (8.0 ns). Every port except AXI4-Lite.
``clk_axi``    in    AXI4-Lite clock, 62.5 MHz, the top level's synchronous divide
                     by two of ``clk_core``, rising edges aligned to ``clk_core``.
``rst_core_n`` in    Fabric reset, active low, asserted asynchronously.
``rst_axi_n``  in    AXI4-Lite reset, active low.
============== ===== ==================================================================

Every port is registered at the block's edge. A transfer on a valid/ready
channel takes place at a rising edge of its clock where both ``valid`` and
``ready`` are high. Once a sender raises ``valid`` it holds ``valid`` and the
payload unchanged until the transfer. The block keeps this rule on its outputs
and relies on it at its inputs.

2 Core ports
============

Each core ``C`` (0 to 7) has five channels. Widths are in bits.

================================ ===== ===== =====================================================
Pin                              Dir   Width Description
================================ ===== ===== =====================================================
``coreC_req_valid``              in    1     Request valid
``coreC_req_ready``              out   1     Request ready
``coreC_req_addr``               in    27    Line address (32-byte lines)
``coreC_req_op``                 in    3     Opcode, table 2.1
``coreC_req_id``                 in    2     Request ID, returned on ``rd``
``coreC_snp_valid``              out   1     Snoop valid
``coreC_snp_ready``              in    1     Snoop ready
``coreC_snp_addr``               out   27    Line address
``coreC_snp_op``                 out   2     Snoop opcode, table 2.2
``coreC_rsp_valid``              in    1     Snoop response valid
``coreC_rsp_ready``              out   1     Snoop response ready
``coreC_rsp_status``             in    2     Snoop status, table 2.3
``coreC_wd_valid``               in    1     Write data valid
``coreC_wd_ready``               out   1     Write data ready
``coreC_wd_data``                in    72    64 data bits and 8 SEC-DED check bits
``coreC_wd_last``                in    1     Last beat of a line
``coreC_wd_void``                in    1     Void line: the WriteBack's line was lost
``coreC_rd_valid``               out   1     Read data valid
``coreC_rd_ready``               in    1     Read data ready
``coreC_rd_data``                out   72    64 data bits and 8 SEC-DED check bits
``coreC_rd_last``                out   1     Last beat of a response
``coreC_rd_id``                  out   2     Request ID of the response
``coreC_rd_state``               out   2     Granted state, table 2.4
``coreC_rd_nodata``              out   1     Dataless response (one beat)
================================ ===== ===== =====================================================

The SEC-DED check bits on ``wd`` and ``rd`` are generated and checked by the
cores. The code is an extended Hamming code. Codeword positions 1 to 71 hold
check bit ``c[i]`` at position ``2**i`` (i = 0 to 6) and the data bits
``d[0]`` to ``d[63]`` in increasing order at the other positions (3, 5, 6, 7,
9, ...). ``c[i]`` is the XOR of the data bits whose position has bit ``i`` set.
Bit ``p``, the overall parity, is the XOR of ``d`` and ``c``. On the pins,
``data[63:0]`` is ``d``, ``data[70:64]`` is ``c[6:0]`` and ``data[71]`` is
``p``. Directory entries use the same construction over 25 data bits, with
5 check bits and an overall parity bit. The block carries them unchanged, except that a buffered line is checked
and corrected when it leaves the writeback buffer (section 5).

2.1 Requests
------------

The request opcodes are listed below.

==== ================ ============================== ====================================
Code Name             Core state before              Response on ``rd``
==== ================ ============================== ====================================
0    ReadShared       I                              Line of 4 beats, state S or E
1    ReadUnique       I                              Line of 4 beats, state E or M
2    Upgrade          S                              Dataless grant with state E, or a line
                                                     with state E or M if the copy was lost
3    WriteBack        M                              Dataless go with state I
4    Evict            E or S, line dropped           None
5-7  Reserved                                        None; counted in ``PROTO_COUNT``
==== ================ ============================== ====================================

A core may have up to four requests outstanding, with distinct request IDs.
A ReadShared, ReadUnique or Upgrade is outstanding until its last ``rd`` beat,
and a WriteBack until its go. An Evict is never outstanding, and its ID is not
used. Fills of one core can return in any order. A core must not request a line
while it has a request outstanding for the same line, or a WriteBack line of
it not yet sent on ``wd``.

A core may drop a line in S or E without an Evict. An Evict is a hint. The
block may drop it, because a stale presence bit only costs a snoop.

2.2 Snoops
----------

The block snoops only cores whose presence bit is set, and never the requester.

==== =================== ======================= ===========================
Code Name                Core in E or M          Next state of the core
==== =================== ======================= ===========================
0    SnoopShared         supplies the line       S (from S, E or M)
1    SnoopUnique         supplies the line       I
2    SnoopInvalidate     supplies the line       I
3    Reserved            never sent
==== =================== ======================= ===========================

A core answers every snoop with exactly one ``rsp`` transfer, in the order of
its snoop handshakes. A core in S or I answers "no data".

A core has at most four snoops and WriteBack gos outstanding. A snoop counts
from its handshake until its answer on ``rsp`` and, if the answer calls for
data, its line on ``wd``. A go counts from its handshake until its line on
``wd``.

2.3 Snoop status
----------------

The status codes of ``rsp`` are listed below.

==== ==================== =============================================
Code Name                 Meaning
==== ==================== =============================================
0    No data              No line follows
1    Clean data follows   A line of 4 beats follows on ``wd`` (core was E)
2    Dirty data follows   A line of 4 beats follows on ``wd`` (core was M)
3    Reserved             Treated as no data; counted in ``PROTO_COUNT``
==== ==================== =============================================

Each protocol event adds one to ``PROTO_COUNT``, so a local bus can add more
than one in a cycle. Two cores of one cluster that answer the same snoop with
the reserved status at the same edge add two.

2.4 Granted state
-----------------

``rd_state`` carries the state in which the core holds the line after the
response: 0 for I (a WriteBack's go), 1 for S, 2 for E and 3 for M. A line
granted M is dirty, and memory does not hold its data.

2.5 Data order on ``wd`` and ``rd``
-----------------------------------

A core sends lines on ``wd`` in the order of its go handshakes on ``rd`` and
its snoop handshakes on ``snp`` that call for data. A snoop calls for data when
its answer is clean or dirty data. Where a go and a snoop are handshaken in the
same cycle, the go's line comes first. A line is four beats with ``last`` on
the fourth, except a void line, which is one beat with ``void`` and ``last``
high and its data ignored.

A snoop's line may come on ``wd`` before, with or after its ``rsp`` transfer.
The block takes at most two beats of the line before that transfer, so a core
must not hold its answer back until the line has been taken.

The beats of a response are consecutive on ``rd``, never interleaved with
those of another response, although cycles without a beat may fall between
them. ``rd_id``, ``rd_state`` and ``rd_nodata`` hold on every beat.

2.6 WriteBack
-------------

A WriteBack is answered with a dataless go on ``rd`` once a writeback-buffer
line has been reserved for it, so the core's beats never wait for buffer space.
Until the go handshake the core keeps the line and answers snoops for it. At
the go the core gives up the line. If it still holds the line in M, it sends
the line's four beats; if a snoop has taken the line or left it in S since the
WriteBack was issued, it sends a void line. The block never issues the go of a
WriteBack while a snoop of the same line to the same core awaits its response.

2.7 Progress rules
------------------

A core must answer snoops and accept ``rd`` beats without waiting for any of
its own requests. The block accepts ``rsp`` and ``wd`` without waiting for any
new request.

3 Memory link
=============

The memory link is credit based. Each channel's sender may transfer one item a
cycle for each credit it holds. ``mem_req_credit`` and ``mem_wd_credit`` return
one credit to the block for each cycle that they are high, and
``mem_rd_credit`` returns one credit to memory likewise.

==================== ===== ===== ===============================================
Pin                  Dir   Width Description
==================== ===== ===== ===============================================
``mem_req_valid``    out   1     Request valid (uses one request credit)
``mem_req_addr``     out   27    Line address
``mem_req_write``    out   1     1 for a write, 0 for a read
``mem_req_tag``      out   5     In-flight entry number
``mem_req_credit``   in    1     Returns one request credit
``mem_wd_valid``     out   1     Write beat valid (uses one write-data credit)
``mem_wd_data``      out   72    Write beat
``mem_wd_last``      out   1     Last beat of the line
``mem_wd_credit``    in    1     Returns one write-data credit
``mem_rd_valid``     in    1     Read beat valid (uses one read-data credit)
``mem_rd_data``      in    72    Read beat
``mem_rd_last``      in    1     Last beat of the line
``mem_rd_tag``       in    5     Tag of the read request
``mem_rd_credit``    out   1     Returns one read-data credit
==================== ===== ===== ===============================================

The memory side resets with ``rst_core_n``. After reset both sides hold no
credits. The block returns 8 read-data credits in the 8 cycles after the
directory has been cleared. Memory returns its request and write-data credits
by pulses, starting no earlier than the cycle after the block's first
read-data credit, so that no pulse falls while the block's reset synchronizer
still holds it in reset. The block holds at most 31 request credits and 31
write-data credits, and memory must not return more than that. The block
needs no least number of write-data credits: with one, each beat of a line
waits for the credit that memory returns for the beat before. A write request is followed by its four
beats on ``mem_wd``, in request order. The block sends a write's four beats before it issues any later
request to the same line. Memory completes requests to one line in their order
of arrival and returns each read as four beats of one tag, with no beat of
another read between them and ``mem_rd_last`` high on the fourth. Cycles
without a beat may fall between them. Reads of different lines may return in
any order. A write has no response. Memory may hold back write-data
credits until it has returned earlier reads. The block takes read data and
serves fills without waiting for write-data credits.

3.1 Read framing
----------------

The block frames reads by counting beats. From ``rst_core_n`` on, every valid
beat on ``mem_rd`` takes the next position of four, and the beat at position 3
ends a line. Releases 1.2 and 2.0 check ``mem_rd_last`` against that
position, and releases 1.0 and 1.1 ignore it. A valid beat whose
``mem_rd_last`` is high at position 0, 1 or 2, or low at position 3, is a
framing error. A lost beat, an extra beat and a last flag on the wrong beat
each give one.

A framing error sets the framing error flag, which stays set until ``CLEAR``
or ``rst_core_n``. Only the flag's rising edge is counted. It adds one to
``PROTO_COUNT`` and, if the error log is empty, loads the log with source 3
and address 0, so ``irq_err`` rises while ``CTRL[1]`` is set. While the flag is
set, further framing errors count nothing, so a link out of step counts once
and does not fill the counter. A reserved opcode or status counted in the
same cycle is not lost, since ``PROTO_COUNT`` adds the sum of the events. Of
several errors for an empty log in one cycle, the log takes the filter's, then
buffer 0's, then buffer 1's, and the framing error last.

The block keeps framing by count, so it does not correct a framing error.
After a lost or an extra beat every later line is built from the wrong beats.
Each line takes the four beats that follow the previous line by count,
whatever their tags and last flags, and carries the tag of its first beat.
The beats keep valid check bits, so the check bits do not reveal the fault.
Read beats go on to the requester one by one, without waiting for the rest
of their line, and each goes to the requester that its line's tag names
when the beat leaves. After an extra beat, the next line carries the tag of
the read that the extra beat belonged to. Its beats can then be split
between that read's core, which receives part of a response with no request
outstanding, and a later request that took the tag, whose response ends
early.
Only ``rst_core_n`` brings the link back into step. ``CLEAR`` clears the flag
but not the shift, so a link still out of step counts once more at its next
misplaced last flag. A framing error in the cycle in which ``CLEAR`` acts
leaves the flag clear.

For a beat sampled at the rising ``clk_core`` edge N, the registers change as
listed below, in releases 1.2 and 2.0 alike. Register reads that sample
after edge N+1 return the new values.

============================================= =======================================
Change                                        Edge
============================================= =======================================
Beat's valid and last flag registered         N
Flag set, ``PROTO_COUNT``, ``ERR_LOG_INFO``,  N+1
``ERR_LOG_ADDR`` and ``STATUS[1]`` change
``STATUS[2]`` and ``irq_err`` rise            First ``clk_axi`` edge after N+1
                                              (edge N+2 or N+3)
============================================= =======================================

A log or an interrupt with source 3 means that lines read from memory since
the error, and the line in which it arose, may carry wrong data. Software
should stop the cores' use of data read since the error, assert
``rst_core_n`` through the system's reset controller, which also clears the
counters, the log and the flag, and restart the cores from a known state.
``CLEAR`` alone leaves the link out of step.

4 AXI4-Lite port
================

The control port is an AXI4-Lite slave on ``clk_axi`` with a 12-bit byte
address and 32-bit data. Write strobes are honoured per byte. Reads and writes
of unmapped addresses return SLVERR (``resp`` = 2), and a write to a read-only
register returns OKAY and changes nothing.

==================== ===== ===== ============================
Pin                  Dir   Width Description
==================== ===== ===== ============================
``axi_awaddr``       in    12    Write address
``axi_awvalid``      in    1
``axi_awready``      out   1
``axi_wdata``        in    32    Write data
``axi_wstrb``        in    4     Write strobes
``axi_wvalid``       in    1
``axi_wready``       out   1
``axi_bresp``        out   2     Write response
``axi_bvalid``       out   1
``axi_bready``       in    1
``axi_araddr``       in    12    Read address
``axi_arvalid``      in    1
``axi_arready``      out   1
``axi_rdata``        out   32    Read data
``axi_rresp``        out   2     Read response
``axi_rvalid``       out   1
``axi_rready``       in    1
``irq_err``          out   1     Error interrupt, level, on ``clk_axi``
==================== ===== ===== ============================

4.1 Registers
-------------

The registers are listed below. Counters are 16 bits, saturate, live in the
``clk_core`` domain under ``rst_core_n`` and read as zero-extended values.

======= ================== ==== ========== ==================================================
Offset  Name               Type Reset      Fields
======= ================== ==== ========== ==================================================
0x000   ``ID``             RO   0x53435501 Block identifier
0x004   ``CTRL``           RW   0x3        [0] scrub enable, [1] interrupt enable
0x008   ``STATUS``         RO   --         [0] directory cleared, [1] error log valid,
                                           [2] interrupt pending (the value of
                                           ``irq_err``, 0 while ``CTRL[1]`` is 0)
0x00C   ``INJECT``         W1T  0x0        [0] filter single, [1] filter double,
                                           [2] buffer single, [3] buffer double
0x010   ``CLEAR``          W1T  0x0        [0] clear counters and error log
0x020   ``FILTER_CE``      RO   0          Corrected filter errors
0x024   ``FILTER_UE``      RO   0          Uncorrectable filter errors
0x028   ``BUFFER_CE``      RO   0          Corrected buffer errors (both bridges)
0x02C   ``BUFFER_UE``      RO   0          Uncorrectable buffer errors (both bridges)
0x030   ``VOTER_COUNT``    RO   0          Voter disagreements
0x034   ``PROTO_COUNT``    RO   0          Reserved opcodes and statuses received,
                                           data answers to one snoop beyond the
                                           first, and memory link framing errors
                                           (one for each rise of the framing
                                           error flag)
0x040   ``ERR_LOG_ADDR``   RO   0          [26:0] line address (buffer), set index
                                           (filter, in [9:0]) or zero (memory link)
                                           of the first logged error
0x044   ``ERR_LOG_INFO``   RO   0          [0] valid, [2:1] source (0 filter,
                                           1 buffer 0, 2 buffer 1, 3 memory link
                                           framing)
======= ================== ==== ========== ==================================================

``INJECT`` and ``CLEAR`` are write-one-to-toggle command levels. Each written
one toggles a level that crosses to ``clk_core``, where a change is detected
and acts once. A read of ``INJECT`` or ``CLEAR`` returns the command levels.
An armed injection flips bit 0 (single) or bits 0 and 1
(double) of the next codeword written to the filter, or of the next beat
written to each writeback buffer, and then disarms. ``irq_err`` is a ``clk_axi``
flip-flop that is high while the error log is valid and ``CTRL[1]`` is set.
``CLEAR`` zeroes the counters and the log, and clears the framing error flag
(section 3.1). ``CLEAR`` wins over every count and log load in the cycle in
which it acts. The log holds the first uncorrectable filter or buffer error,
or the first framing error, until ``CLEAR`` or ``rst_core_n``.

5 Error protection
==================

Directory entries carry 6 SEC-DED bits over 25 bits (tag and presence vector).
Every lookup checks the four entries of its set, corrects single-bit errors
and writes the corrected entries back with its update. A double-bit error is
logged. The lookup that finds it treats the entry as free and writes over it,
so it is counted once, and a presence bit can be lost, which the interrupt
reports. A lookup adds one to ``FILTER_CE`` if it corrects any entry and one
to ``FILTER_UE`` if any entry has a double-bit error. The scrubber reads each
set in turn in idle pipeline slots. A scrub read is a lookup. It corrects,
counts and writes back single-bit errors, and counts and logs a double-bit
error like any lookup.

Buffered lines are checked against the cores' 8 check bits when they leave the
writeback buffer. A single-bit error is corrected before the data moves on and
counted in ``BUFFER_CE``, once for each beat, also when a line leaves for a
fill and then for memory. A double-bit error is counted in ``BUFFER_UE`` and
logged, and the data moves on uncorrected, so the receiving core's own check
sees it.

The arbiters' state, the credit counters and the in-flight table's valid and
state fields are held three times. Every copy reloads the voted value each
cycle, and each disagreement adds one to ``VOTER_COUNT``.

6 Resets
========

While ``rst_core_n`` is low, every core channel and the memory link accept
nothing: ``req_ready``, ``rsp_ready``, ``wd_ready`` are low, ``snp_valid``,
``rd_valid``, ``mem_req_valid``, ``mem_wd_valid`` and ``mem_rd_credit`` are
low. After its release the directory clears every word in 512 cycles, and only
then do the core ports raise ``ready`` and the block return its read-data
credits. The read framing starts again at position 0.

The AXI4-Lite port keeps running through ``rst_core_n``. The counters, the
log, the framing error flag and the command levels of ``INJECT`` and
``CLEAR`` clear at the second ``clk_core`` edge after the pin falls and leave
reset at the fourth ``clk_core`` edge after it rises, so every register that
the port reads changes only at a clock edge. ``rst_core_n`` must stay low for
at least three ``clk_core`` cycles with the clock running. A read returns the
values sampled at the ``clk_axi`` edge at which ``rvalid`` rises. Counting
``clk_core`` edges from the fall of ``rst_core_n``, the port returns the
values listed below.

=============================================== ===================================================
Output                                          Value while ``rst_core_n`` is low
=============================================== ===================================================
``irq_err``                                     Unchanged up to the first ``clk_axi`` edge after
                                                edge 2, and low from that edge
Counters, ``ERR_LOG_ADDR``, ``ERR_LOG_INFO``,   As in normal operation in reads sampled at or
``STATUS[1]``, ``INJECT`` and ``CLEAR``         before edge 2, and zero in reads sampled after it
``STATUS[0]``                                   Zero in reads sampled after edge 1, because it
                                                follows the directory one ``clk_core`` edge later
``STATUS[2]``                                   The value of ``irq_err`` before the sampling edge
``ID`` and ``CTRL``                             Unchanged
=============================================== ===================================================

From the second ``clk_axi`` edge after ``rst_axi_n`` falls until the second
``clk_axi`` edge after it rises, the AXI4-Lite port accepts nothing
(``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` and ``irq_err``
are low), and ``CTRL`` returns to its reset value. ``rst_axi_n`` must stay low
for at least three ``clk_axi`` cycles, and a transfer in progress when it falls
is lost. The fabric keeps running on the reset
values of ``CTRL``. The command levels of ``INJECT`` and ``CLEAR`` reset with
``rst_core_n`` only, so a reset of ``rst_axi_n`` alone issues no command, and
counters and the log survive it. The internal ``clk_axi`` reset is asserted and
released through a two-stage synchronizer on ``clk_axi``, so the registers it
resets change only after a clock edge, on timed paths. A transfer may start in
the first cycle after either reset ends (after the directory clear, for the
fabric).

7 Test pins
===========

The table below lists the test pins.

================ ===== ===== ====================================================
Pin              Dir   Width Description
================ ===== ===== ====================================================
``scan_en``      in    1     Scan shift enable; also opens every clock gate
``test_mode``    in    1     Bypasses the reset synchronizers
``scan_in``      in    16    Scan chain inputs
``scan_out``     out   16    Scan chain outputs
================ ===== ===== ====================================================

In functional use ``scan_en`` and ``test_mode`` are low.

8 Ordering and outcomes
=======================

Every request that needs the directory passes one ordering point, the
in-flight table. The outcomes below hold wherever requests meet on one line.

==================================================== ==========================================================
Case                                                 Outcome
==================================================== ==========================================================
Two requests to one line from any cores              Served one after the other, in the order in which the
                                                     global bus decides them. The second sees the first's
                                                     directory update and data. Between clusters the order
                                                     is free; within a bridge it is the order of arrival.
Requests to different lines                          Independent; the order of fills is free.
ReadShared, line held M by another core              Holder supplies the line and keeps S; the requester gets
                                                     S; the dirty data is also written to memory.
ReadShared, line held E by another core              Holder supplies, keeps S; requester gets S.
ReadShared, only S holders or stale bits             Memory supplies; requester gets S.
ReadShared, no holder                                Memory supplies; requester gets E.
ReadUnique, line held M or E                         Holder supplies and invalidates; requester gets M (dirty)
                                                     or E (clean). Memory data is dropped.
ReadUnique, S holders                                Holders invalidate; memory supplies; requester gets E.
Upgrade with the requester's copy still present      Other holders invalidate; dataless grant with E.
Upgrade after a SnoopUnique removed the copy         Served as a ReadUnique; the requester gets a line.
Request for a line in a writeback buffer             The buffer supplies it and drops the line. A ReadShared
                                                     gets S and the line is also written to memory; a
                                                     ReadUnique gets M and nothing is written.
Snoop while the core's WriteBack awaits its go       The core answers as a holder; its later go is answered
                                                     with a void line if it no longer holds the line in M.
Snoop and go of one line to one core                 The go is held while the snoop awaits its response.
Go and snoop handshaken in one cycle                 The go's line comes first on ``wd``.
Buffer drain against a request of the same line      The drain's in-flight entry orders them; a request after
                                                     the drain reads the drained data from memory.
Dirty line written to memory for a ReadShared or a   The requester's line never waits for the write. A later
victim                                               request of the line is served after the write's beats
                                                     have left.
Full set with live ways, dirty victim                No way with a live entry is chosen; the victim's holders
                                                     get SnoopInvalidate, and dirty data is written to memory
                                                     under the victim's own entry. A request whose four ways
                                                     are all live waits.
Memory read made unnecessary by a holder             Its data is dropped; its entry stays live until the last
                                                     beat has returned, so a tag is never reused early.
Evict against a live entry of the same line          The Evict is dropped.
==================================================== ==========================================================
