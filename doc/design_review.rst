=============================================================================
Stonefly-SCU design review
=============================================================================

Before design work the architecture was checked against the requirements, one
concrete case at a time, in three passes. The first took ordinary operation,
the second limits, errors and mode changes, and the third the timing, area and
power budgets. The cases were worked by hand from the requirements and the
PDK's views, and a later pass over the interface and the specification added
cases 22 to 27. The architecture was then fixed, and the interface and the
specification describe the fixes as they now stand. A later change to the
architecture is checked the same way, and its cases are added here.

Severity is blocking where a requirement would be missed, major where the
design would need rework late in the schedule, and minor where the architecture needed no change or
only a change to the limits. Sections cited are those of the Stonefly-SCU
interface and specification. A case is covered by the message model or the
pipeline model of the protocol, by the reference model's tests, by a
testbench run (named by its ``+test`` argument) or by a flow run. Every case
that failed is listed in the table below.

=== ==================================== ======== ================================================== ======================================
No. Failing case                         Severity Fix, or reason for none                            Covered by
=== ==================================== ======== ================================================== ======================================
1   A filter bank could not write an     Blocking A bank reads on the edge that starts a slot and    Pipeline model. ``+test=conflict``
    update in the cycle after its read.           writes the update three edges later. A lookup to a with back-to-back lookups to one set,
    A lookup to the same bank two cycles          set with a pending update takes that update in its checking one lookup every two cycles
    later either stalled, giving one              decision (specification 2.2).                      and the filter contents.
    lookup every three cycles, or read
    before the update, and two misses
    took one free way.
2   A ReadUnique from cluster 1, two     Blocking The table compare runs in the read cycle, and the  Pipeline model. ``+test=conflict``
    cycles behind a ReadUnique of the             decision also compares against the previous        with same-line requests from both
    same line from cluster 0, missed the          decision's allocations (specification 2.2, 7).     clusters in adjacent slots.
    first one's entry, which the table
    did not yet show. Both were granted
    the line unique.
3   An entry lives about 62 cycles and   Blocking ``IFT_ENTRIES`` is at least 18 and is set to 18.   ``+test=workload``, with
    two entries are kept for drains and           Evicts take the lowest priority and may be dropped ``cycles_per_fill`` at most 4.0 over a
    victims, so 16 entries gave one fill          (specification 16.1, 16.3).                        steady-state window, and a phase with
    every 4.4 cycles, not every 4.                                                                   L1 replacement whose figure is
                                                                                                     reported.
4   With the writeback buffer full, the  Blocking A WriteBack gets its dataless go only once a       Deadlock check of the message model.
    beats of a WriteBack waited in the            buffer line is reserved, so its beats never wait.  ``+test=writeback`` with a full buffer
    core port ahead of snoop data that            Two entries are kept for drains and victims        and cross-cluster snoops to dirty
    live entries needed. Drains needed            (interface 2.6, specification 7).                  lines.
    an entry, and the fabric deadlocked.
5   A read that found holders snooped    Blocking A request that needs data and finds holders reads  ``+test=latency`` with a miss that
    them before reading memory, and               memory alongside its snoops. The memory data is    finds a clean holder and one whose
    reached the memory request pin 10 to          dropped if a holder supplies the line              holder has silently dropped the line.
    13 cycles plus the cores' response            (specification 2.1, 8).
    time after the request.
6   A snoop reached a core whose         Blocking The core keeps the line and answers snoops until   Message model. ``+test=writeback``
    WriteBack was still in its port. The          its go, and the line enters the buffer's address   with a snoop while a WriteBack waits
    core answered no data, the buffer             match at the go (interface 2.6, specification      for its go.
    did not yet hold the line, and                5.2).
    memory supplied stale data.
7   With one miss outstanding per core,  Blocking A 2-bit request ID on ``req`` and ``rd`` allows    ``+test=random`` with out-of-order
    fills came one every 7.5 cycles. A            four misses outstanding per core, filled in any    fills. ``+test=workload`` with two or
    second miss could not be matched to           order (interface 2.1).                             more misses outstanding per core.
    its fill, because local fills
    overtake fills from memory.
8   A filter victim chosen among lines   Blocking Ways with live entries are masked by a set-index   Pipeline model. ``+test=victim`` with
    with live entries was invalidated             compare in the read cycle. A victim gets its own   a set full of live and dirty lines.
    before its own fill arrived, and a            entry, under which dirty data is written to memory
    dirty victim's data had no memory             (specification 6).
    write.
9   Dirty data supplied to a ReadShared  Blocking The snoop status marks dirty data, and dirty data  Message model. Reference model tests.
    left both cores in S with memory              supplied to a ReadShared is also written to memory ``+test=conflict``, reading the line
    stale, and their later clean Evicts           under the same entry (interface 2.3, 8).           from memory afterwards.
    lost the data.
10  Two agents could supply one line,    Major    At most one agent supplies (a core in E or M, or a Single-writer invariant of the message
    and an M grant could leave before             buffer). The grant leaves only once every response model. ``+test=conflict`` with a
    every invalidation was answered.              is combined (specification 4, 8).                  ReadUnique to sharers in both
                                                                                                     clusters.
11  Retrying a conflicting request from  Major    A conflicting request waits in the queue without   ``+test=conflict``, checking that
    the bridge queue blocked other lines          blocking other lines. Requests to one line leave   other lines progress, with an Evict
    of the cluster or reordered the               in order, and the wait ends when an entry frees    followed by a ReadShared of the same
    requests of one core.                         (specification 5.1).                               line.
12  The memory link kept no order within Blocking Memory completes one line's requests in order, and The testbench's memory model, which
    a line, so a read could pass the              the block sends a write's beats before any later   checks the rule in every run and fails
    write of a drain.                             request to that line (interface 3).                on a violation.
13  A drain could clear a presence bit   Blocking A request that takes back a buffered line is       Message model. ``+test=writeback``
    that its core had taken back in the           served from the buffer, which drops the line and   with a core reading its own buffered
    meantime.                                     its queued drain. A request that meets a draining  line.
                                                  line waits behind the drain's entry (specification
                                                  5.3).
14  An Upgrade snooped its own           Major    The requester's bit is masked from the snoop       Reference model tests.
    requester.                                    targets, and an Upgrade whose copy is present      ``+test=conflict`` with an Upgrade to
                                                  completes with a dataless grant (interface 2.2,    sharers in both clusters.
                                                  specification 6).
15  A scrub rewrite could restore a      Blocking The scrubber reads only in idle slots of the       ``+test=ecc`` with a single-bit error
    stale word, because its read was              global pipeline, so its read takes a pending       injected into a set under live
    taken outside the pipeline and an             update like any lookup, and the corrected entries  updates.
    update to the same set passed before          are written by that lookup's own update
    the rewrite.                                  (specification 2.2, 6, 8).
16  Error events of one ``clk_core``     Blocking Counters and the log sit on ``clk_core`` under     ``+test=ecc`` with bursts of errors.
    cycle were missed half the time on            ``rst_core_n``, stay until cleared by ``CLEAR``,   ``+test=reset_axi`` with a reset of
    ``clk_axi``, and the counters were            and ``irq_err`` samples their level. Commands      ``rst_axi_n`` alone while errors
    lost in a reset of ``rst_axi_n``.             cross as levels (interface 4.1, 6).                occur.
17  SRAM input hold of 0.85 to 1.05 ns   Major    The macro clocks are balanced with the registers,  Clock tree script after the tree.
    needs about 0.7 ns of delay per               skew is measured over every sink including the     Sign-off hold slack at the slow and
    input. An early SRAM clock to avoid           SRAM clock pins, and about 1,000 hold delay cells  fast corners.
    it would break the 0.6 ns skew                are budgeted (specification 12.1, 13.3).
    limit.
18  The cell ceiling of 62,000 is twice  Minor    None. The margin is intended, because synthesis    Cell count of the first synthesis, in
    the planned 31,000.                           settings alone move the count by half. The planned the run table.
                                                  size is corrected after the first synthesis.
19  The memory link's budget of 3.9 ns   Minor    The memory link's budget is 45% of ``clk_core``,   Sign-off port budgets.
    was looser for the block than the             3.91 ns (specification 16.4).
    45% of the period stated beside it.
20  Revision B's tighter port budgets    Major    Revision B includes its own limits ahead of the    Revision B's sign-off run.
    could not bind, because the locked            locked ones, and they leave the budget reference
    limits match the same ports first.            (``against``) unset.
21  The limits set no goal on insertion  Minor    None in the limits. The project's clock script     Clock tree script after the tree.
    delay and skew over the SRAM clock            measures both over every sink, SRAM clock pins
    pins, because the sign-off figures            included (specification 12.1).
    count only registers.
22  A memory tag was reused while an     Blocking An entry stays live until the last beat of its     Pipeline model. ``+test=conflict`` with
    earlier read, made unnecessary by a           memory read has returned, used or dropped          a holder that supplies before memory
    holder, was still outstanding, so             (specification 7, interface 8).                    returns. The testbench's memory model
    its late beats were taken as the new                                                             fails on a tag reused while its read
    request's data.                                                                                  is outstanding.
23  A snoop that crossed a WriteBack's   Blocking The go is held while a snoop of that line to that  Message model. ``+test=writeback``
    go missed both the core, which had            core awaits its answer, and a go and a snoop       with snoops timed around the go.
    given up the line, and the buffer,            broadcast never issue in one cycle. The address
    whose address match did not yet hold          enters the buffer match in the cycle that the go
    it.                                           issues (interface 2.6, specification 4, 5.2).
24  A WriteBack still got its go after a Blocking The core sends a void line (``coreC_wd_void``),    Message model. ``+test=writeback``
    snoop had taken the line, and the             which frees the reserved buffer line. A snoop that with a snoop that takes the line
    core had no line to send.                     matches a reserved line answers only once its      before the go.
                                                  beats have arrived, with no data if it was void
                                                  (interface 2.5, 2.6, specification 5.3).
25  A buffered line stayed as a second   Blocking A buffer line is dropped whenever it supplies a    Single-writer invariant of the message
    owner after its own core had read it          request. A ReadShared supplied from the buffer     model. ``+test=writeback``.
    again.                                        also writes the line to memory (interface 8,
                                                  specification 5.3).
26  The order of lines on ``wd`` was not Blocking The go's line comes first (interface 2.5).         Message model. ``+test=writeback``
    defined when a go and a snoop were                                                               with a go and a snoop handshaken in
    handshaken in the same cycle.                                                                    one cycle.
27  A reset of ``rst_axi_n`` alone reset Blocking The command levels reset with ``rst_core_n`` only. ``+test=reset_axi`` with a reset of
    the command levels and issued a               The internal ``clk_axi`` reset is asserted and     ``rst_axi_n`` alone in mid-traffic.
    false command on an untimed path.             released through a two-stage synchronizer on       Sign-off timing of the reset paths.
                                                  ``clk_axi`` (interface 6, specification 12.2).
=== ==================================== ======== ================================================== ======================================

1 Faults found after the review
===============================

The models and the testbench found the further faults below in the plan, each
fixed in the specification and the RTL. They are listed with the same columns.

=== ==================================== ======== ================================================== ======================================
No. Failing case                         Severity Fix                                                Covered by
=== ==================================== ======== ================================================== ======================================
28  Fill done was reported when the last Blocking Fill done is reported at the last beat's           Message model (14-step trace).
    beat entered the core port. A later           handshake at the ``rd`` pins (specification 4).    Reference model random tests.
    snoop of the line could reach the                                                                ``+test=random``.
    core first, find it in I, and leave
    a stale copy.
29  A request took a hit on a Reserved   Blocking A request that matches a Reserved line waits for   Message model (20-step trace).
    buffer line that then turned out              the line's beats, and a void line withdraws its    ``+test=writeback``.
    void, so nothing supplied it.                 hit (specification 5.3).
30  Two requests held hits on one        Blocking An accepted hit claims its line, and every other   Message model (16-step traces).
    buffer line, or a drain was queued            hit on it is withdrawn. A snoop's buffer answer    ``+test=writeback``.
    behind an accepted hit, and the               waits behind an unanswered offer of the same line
    second user found the line gone.              (specification 5.3).
31  The order list of expected ``wd``    Major    The list holds four places a core, and a go or a   Message model (21-step trace).
    lines had no stated depth and could           snoop is issued only with a place free
    overflow.                                     (specification 4).
32  A line to both a core and memory     Blocking Until release 2.1, such a line sent its first beat ``+test=reset_axi`` and
    claimed the memory write port first,          to the core side alone and claimed the port after  ``+test=random`` in the team
    while a local line held the core's            it. From release 2.2 no line goes to a core and    simulator. From release 2.2
    ``rd`` and waited for the port.               memory together: memory's copy is written later    ``+test=conflict`` (case 61).
                                                  from a copy line (case 61, specification 11.5).
=== ==================================== ======== ================================================== ======================================

2 Review of the releases after 1.0
==================================

The plan for releases 1.1 and 1.2 (base layers for integration, then a
memory link framing check made in metal alone) was checked the same way, one
case at a time, against the requirements and the released block, by reading.
No flow was run for the review. The failing cases are listed below. Cases 36
and 37 were fixed in release 1.1's base layers and are covered by release
1.2, whose function and metal-only change they concern. Cases 38 to 41 were
found while release 1.2 was built and tested, and are left as stated.

=== ==================================== ======== ================================================== ======================================
No. Failing case                         Severity Fix                                                Covered by
=== ==================================== ======== ================================================== ======================================
33  A metal-only change could not pass   Blocking Every spare cluster holds two antenna diodes. The  Release 1.1: the floorplan check holds
    the base-layer freeze. The framing            metal-only change of release 1.2 leaves fill alone every cluster to its contents, two
    error runs about 1.9 mm from the              and repairs antennas by layer changes or with the  diodes included, in both revisions.
    memory link to the counters, and in           clusters' diodes (specification 14.6).             Release 1.2: the base-layer freeze of
    revision B ``mem_rd_last`` runs 942                                                              its sign-off with no antenna
    um to the link. Nets of that length                                                              violation.
    drew 17 antenna diodes in the
    revision B ECO of release 1.0, and
    fill was placed again, either of
    which changes the base layers.
34  ``mem_rd_last`` would enter the      Major    The pin gets a port buffer, which drives the D     The views check, which requires the
    fixed base layers with no load. Its           input of a spare flip-flop beside the link's       pin to be loaded and to carry setup
    1.0 timing model gives 0.1 fF and no          receive registers. That flip-flop's output reaches and hold arcs and fails on the 1.0
    arcs, so the top level would size             only its scan chain (specification 14.6).          views. The logic comparison against
    its driver and its hold delay                                                                    the frozen RTL in both revisions'
    against nothing.                                                                                 sign-off.
35  A correlation target of 2% of the    Major    The flow's last stage and the ECO time on          ``make correlation`` after each
    period (0.17 ns) was wider than the           sign-off's parasitics and cell views, to within    revision's sign-off, with the run
    margins it protects. Revision B               0.03 ns on the 20 worst setup and hold endpoints,  record of release 1.1.
    released at +0.079 ns after its ECO           or the margin is raised to the gap plus 0.05 ns
    timing showed +0.22 ns on the same            (specification 16.6).
    paths, and a metal-only change has
    no repair to fall back on.
36  One lost beat on the memory link     Major    Release 1.2: a sticky framing error flag counts    Release 1.2: ``+test=framing`` (lost,
    would flood ``PROTO_COUNT`` and               once until ``CLEAR`` or ``rst_core_n`` and loads   extra and mis-flagged beats, fifty
    raise no interrupt. Every later line          the error log with source code 3, so that          lines after one lost beat), checking
    would end on the wrong count, the             ``irq_err`` rises.                                 the count, both log registers,
    counter would saturate within about                                                              ``STATUS`` and ``irq_err``, in the
    1.1 ms, and ``irq_err`` follows only                                                             bench of both 1.2 sign-off
    the error log.                                                                                   configurations (runs 31 and 32) and
                                                                                                     ``make framing-bench``, which
                                                                                                     ``make framing-bench-frozen`` shows
                                                                                                     failing on the frozen RTL.
37  Spare flip-flops with their reset    Major    Each spare flip-flop is a clock sink of its        Release 1.1: the floorplan check
    tied off would not match the patch's          region's tree and a load of its domain's           traces every spare flip-flop's clock
    registers. The logic comparison               synchronized reset, in the domain of the logic     and reset to those of its chain's
    holds each register's clock, edge             beside it (specification 14.6).                    logic, and fails on a tied reset.
    and reset to the RTL's, and a patch                                                              Release 1.2: the logic comparison with
    without reset would keep a false                                                                 the patched RTL, and a testbench case
    framing error across a reset in                                                                  with ``rst_core_n`` asserted in
    mid-line.                                                                                        mid-line (``+test=framing``). The
                                                                                                     three spare flip-flops used keep
                                                                                                     their clock, reset and chain places
                                                                                                     in the routed floorplan check and
                                                                                                     the scan shift of both 1.2 layouts
                                                                                                     (runs 31 and 32).
38  After a lost or an extra beat the    Major    None in release 1.2, which only reports the        ``+test=framing``, extra beat case,
    link stays out of step, and lines             fault. The interface tells software to assert      which expects those four beats and
    keep valid check bits, so no core             ``rst_core_n`` on a source 3 log (interface 3.1).  counts them.
    sees bad data as an error. After an
    extra beat, the next line carries
    the tag of the read the beat
    belonged to, so its beats can go
    in part to that read's core, with
    no request outstanding, and in
    part to a later request that took
    the tag, whose response ends early.
39  A framing error in the cycle in      Minor    None. On a link out of step the next line counts   Stated in the interface (3.1). No
    which ``CLEAR`` acts is neither               again, so only a single mis-flagged beat can be    test makes the two coincide.
    counted nor logged, since ``CLEAR``           lost this way.
    wins over the flag and the log.
40  The framing run measures the         Minor    None in release 1.2. The edge table of interface   Listed only.
    count's and the reserved opcode's             3.1 is checked in relative terms: the framing
    delays at the pins and compares               event one cycle after its beat, against the
    them with each other, not with                reserved opcode's measured delay.
    fixed cycle counts, so a delay that
    changed for both alike would pass.
41  Two cores of one cluster that answer Minor    None in releases 1.2 to 2.1, whose RTL was frozen. Found by the sign-off gate-level run
    one snoop with the reserved status            Mended in release 2.2 (case 63).                   of ``+test=reset_core``. Covered as
    in the same cycle add one to                                                                     case 63.
    ``PROTO_COUNT``, not two. Found in
    the gate-level run of release 1.2,
    whose reseeded traffic made two such
    answers coincide.
=== ==================================== ======== ================================================== ======================================

3 Review of release 2.0
=======================

The plan for release 2.0, the block at 125 MHz in both revisions with the
function of release 1.2, was reviewed in the same way. Cases 42 to 46 are the
failing cases of that review, each with what the runs of the release found.
Cases 47 and 48 were found by those runs at 8.0 ns (runs 33 and 34), and
case 49 by its sign-off runs. A class
figure is the worst setup slack of that class of paths in the flow's report by
path class. The spare flip-flop that took ``mem_rd_last`` in case 34 is tied
low in release 2.0, because the framing check now reads the pin.

=== ==================================== ======== ================================================== ======================================
No. Failing case                         Severity Fix, or reason for none                            Covered by
=== ==================================== ======== ================================================== ======================================
42  The path that forms the directory's  Major    None. Once the filter read was repaired (case 48), The classes reports of the run record
    write word for the filter SRAMs was           the directory word class was at +0.236 ns at       of release 2.0. Setup slack of both
    expected to miss 8.0 ns and to need           global route in run 36, so the RTL is unchanged.   revisions in the release 2.0 sign-off
    a change to the RTL.                                                                             run.
43  The bridge's buffer address match,   Major    None. The bridge match class was at +0.286 ns at   As case 42.
    which compares a broadcast address            global route in run 36. A rewrite of the match in
    with the 64 buffered line addresses,          logic alone, tried in synthesis, took the worst
    was expected to miss 8.0 ns.                  bridge path from 32 to 23 logic levels and 967
                                                  cells out, and every bench run passed with it. It
                                                  is not in the RTL, because no placed path asked
                                                  for it.
44  ``mem_rd_valid`` reached the enables Blocking The eight receive slots and the two line tags load ``make
    of the receive slots' and line tags'          through data enables, which synthesis is told to   module-equivalence-scu_mem_link``,
    clock gates in the cycle of its               keep, so every memory link input ends on a plain   EQUIVALENT with release 1.2's module
    beat. On revision B its pin lies              register. The block has 298 clock gates, 10 fewer  and ``scan_en`` at 0, and ``make
    about 940 um from the link, and the           than release 1.2 (specification 9, 12.1, 14.8).    module-equivalence-selftest``,
    revision B ECO may neither move nor                                                              NOT-EQUIVALENT on a copy whose slot 5
    resize a clock gate, so it could not                                                             loads on ``rx_write`` 6. Revision B's
    repair the path. Run 35, with                                                                    sign-off in the release 2.0 sign-off
    release 1.2's RTL, found the enable                                                              run.
    of ``u_mem_link.g_rx[4].u_cg_slot``
    at -0.41 ns after the pin move.
45  A pipeline stage added to meet       Blocking No stage is added and no cycle at the pins moves.  ``+test=latency`` and
    8.0 ns would take the miss past its           The period is met by the flow (case 48) and by the ``+test=workload`` of the locked
    limit of 8 cycles, which it already           change of case 44, which keeps every register.     testbench, with ``miss_latency`` at
    reaches in the worst slot phase                                                                  most 8 and ``cycles_per_fill`` at most
    (specification 16.2).                                                                            4.0 in the release 2.0 sign-off run.
46  Release 2.0's views differ from      Major    The views check compares release 2.0's views with  ``make views-frame-selftest``, which
    release 1.2's in the LEF's antenna            release 1.2's frame: LEF size, pin shapes and      moves one pin of a copy of release
    figures and the pin file's budgets,           layers, obstructions, and every column of the pin  1.2's LEF and must fail. The views
    so they could not be checked equal            file but the budget.                               check of the release 2.0 sign-off run.
    to the released views, as release
    1.2's were to release 1.1's. A moved
    pin or a changed obstruction would
    then reach the top level unseen.
47  In run 33, release 1.2's RTL at      Major    A cluster stays where it is when the nearest free  Run 36, whose placement was kept. The
    8.0 ns, the AXI4-Lite registers were          place to its registers is not at least 25 um       cluster checks on the placed and the
    placed beside an SRAM with no free            closer. A cluster still out of reach after six     routed layout.
    place within 100 um. Their spare              placements is moved onto the kept placement, and
    cluster was moved by 125 to 143 um            detailed placement makes room for it
    in each of six trial placements, and          (specification 14.6).
    placement stopped.
48  In run 34 the filter read was at     Blocking The 248 filter capture flip-flops are fixed beside Run 36, with the filter read class at
    -0.53 ns at global route, and at              their SRAM pins before global placement, and the   +0.460 ns and the block at +0.250 ns
    -0.58 ns in the classes report, from          filter SRAM clocks are built 0.15 ns ahead of the  at global route. The clock script's
    the SRAM of bank 1, ways 2 and 3, to          mean register arrival. The two-port SRAMs stay     skew over every sink, and setup slack
    its capture flip-flop                         balanced as in case 17, and the advance eases the  of both revisions, in the release 2.0
    ``cap_bank1_way23[46]``. The capture          filter's input hold (specification 12.1, 13.2,     sign-off run.
    flip-flops had landed up to 240 um            13.3, 14.8).
    from their pins, and the SRAM clock
    arrived 0.33 ns after the
    flip-flop's.
49  The kit's extra DRC rules on the     Minor    None within release 2.0. The release run's main    Open for 2.0. The release 2.0 run
    release 2.0 GDS files had not                 deck found no marker on either revision. On the    record (r14, section 5) gives the
    finished after 180 minutes, the               2.1 GDS files, alone on the machine with a         time-out and the main deck's result;
    sign-off command's time-out, on               patience of 6, the check passed in 37 minutes      run 70 (run record r17, section 4)
    either revision (run 40). On                  with no marker on either revision.                 the 2.1 result.
    release 1.1's GDS they had taken
    about 150 minutes.
=== ==================================== ======== ================================================== ======================================

4 Review of release 2.1
=======================

The plan for release 2.1, the 125 MHz grade at release 1.2's area and
energy, was reviewed in the same way. Cases 50 to 54 are the failing cases of
that review, each with what the runs of the release found, cases 55 and
56 were found by those runs (run record r15), and cases 57 and 58 by the
correlation trace and the cell comparison made on the release layouts
after the release (run record r17).

=== ==================================== ======== ================================================== ======================================
No. Failing case                         Severity Fix, or reason for none                            Covered by
=== ==================================== ======== ================================================== ======================================
50  Sharing hardware across the          Blocking No sharing across the cadence. The bridge's lowest ``make
    two-cycle cadence to save area:               matching line is found by a balanced tree of pairs module-equivalence-scu_bridge``,
    splitting the bridge's 64-line match          in place of a 64-deep priority chain, in logic     EQUIVALENT with release 2.0's module.
    over two cycles gives a 9-cycle miss          alone, with every register kept; other area came   ``miss_latency`` 8 and
    in the worst slot phase, and halving          from synthesis at high effort and from the flow    ``cycles_per_fill`` 4.0 of the locked
    a per-beat read port of the                   (run record r15, section 2).                       testbench.
    in-flight table gives about 8 cycles
    per fill.
51  Revision B's ECO repairs every path  Major    The recovery stage sizes a cell down only where    The recovery stage's log in runs 45
    below its 0.25 ns margin, so a cell           its worst path has over 0.274 ns of setup in both  and 61, and revision B's change count
    that revision A sized down on a path          revisions' constraints (the ECO margin plus the    and area in its sign-off run.
    between the flow's 0.10 ns margin             flow's 0.024 ns optimistic gap on port paths), and
    and 0.25 ns is sized up again in              never touches port cells, hold delay cells, slew,
    revision B, which raises its area             load and fanout buffers, the clock tree, spares or
    and change count. Removing buffers            SRAMs (specification 14.9).
    that no path needs would also take
    the port cells that the ECO moves.
52  A receive gate enabled from the      Major    Each slot's and line tag's gate opens on the       ``make
    credit state would leave a slot               registered write pointer alone, and                module-equivalence-scu_mem_link`` with
    stale when a beat arrives with no             ``mem_rd_valid`` is the data enable inside, so the only ``scan_en`` held, and its failing
    credit, while the pointer and the             next state equals release 2.0's in every case      case with slot 5's gate on
    framing advance, and the stale beat           (specification 9, 14.9).                           ``rx_write`` 6. ``make gate-enables``
    would be delivered with good check                                                               and its failing case.
    bits.
53  The skew under the 0.6 ns bound is   Major    A tree is kept only if setup and hold at the same  The tree records of run record r15,
    not room for a weaker tree: it comes          stage are no worse than release 2.0's, port        section 5, and the clock script's
    out of setup, hold at the fast                register skew stays at about 0.1 ns and hold delay insertion and skew over every sink in
    corner and the port budgets, and              cells number at most 1,519. The kept tree aims its run 61.
    release 2.0's shorter tree is what            leaves at 150 ps of slew. Its port register skew
    removed 380 hold delay cells.                 of 0.153 ns is over the aim (weakness in case 55).
54  One cap for both revisions hid the   Major    Revision B has its own goals, revision A's plus    The goals of both configurations in
    ECO's own cost at 125 MHz: it added           the ECO's measured increment: 49.3 mW and          their sign-off runs.
    3,210 um2 and 0.103 mW in release             1,606,200 um2.
    2.0, so a common 1,603,000 um2 would
    hold revision A to about 1,599,790
    um2, and revision B's own 1.2 energy
    at 8.0 ns is 49.25 mW.
55  With the 2.1 netlist the clock       Minor    None in release 2.1. The same netlist with release Sign-off's clocks check of both
    arrives at some port registers up to          2.0's tree settings read 0.17 to 0.22 ns, and a    revisions. Open in the README.
    0.15 ns from the mean (sign-off's             step that delayed early leaves at the tree stage
    port skew 0.153 ns on run 51,                 cost 0.5 ns of setup. Sign-off's bound is 0.5 ns,
    against 0.099 ns in release 2.0),             and the port budgets are met in both revisions.
    most of them in the memory link
    behind the new receive gates and
    beside them.
56  Global routing of the 2.1 netlist    Minor    The shares are lowered to 0.5, 0.25, 0.3, 0 and 0  Run record r15, section 4. Open in the
    with release 2.0's shares ended with          on Metal1 to Metal5, which took the overflow to    README and in ``signoff/pending``.
    1,388 to 1,992 tracks of overflow,            one track with better setup and hold at global
    and with lower shares one track               route. The last track moves between SRAM corners
    stays at the east corner of a filter          and was not removed by capacity, by routing again
    SRAM.                                         or by a routability-driven placement.
57  The flow's setup slack at the slow   Minor    Traced: on sign-off's SPEF files the flow's timer  ``make correlation`` and ``make
    corner was over 0.03 ns from                  agrees within 0.004 ns on all eight lists of both  correlation-trace`` on run 66's layouts
    sign-off's on 7 of revision A's 20            revisions, so every larger gap is the layout       (run record r17, section 2). The bound
    worst endpoints and 8 of revision             tool's extraction, which reads short nets' ground  itself stays missed; extracting the
    B's (up to +0.090 ns), in both                capacitance about 5% high and that of 20 to 100 fF routed stages as sign-off does is not
    directions.                                   nets about 2.5% low. The routed, ECO and recovery  done in release 2.1.
                                                  margins still cover the optimistic gaps plus
                                                  0.05 ns, except the recovery threshold (case 58)
                                                  (specification 16.6).
58  Recovery's threshold of 0.274 ns     Minor    None in release 2.1. Of the 4,167 cells that       The comparison of the droute,
    takes 2.0's optimistic gap of                 recovery sized down, revision B's ECO sized 89 up  recovery, revision A and revision B
    0.024 ns, while 2.1's measured gap            again (87 of them repair buffers), which gave back DEFs of run 68, and run 71 with the
    is 0.090 ns on revision B; cells              183 um2 of the 15,368 um2 recovered. Revision B    threshold at 0.340 ns (run record
    that recovery sized down are sized            stays under its area goal. With the threshold at   r17, section 3). Open in the README.
    up again by the ECO.                          0.340 ns (run 71, not signed off) 79 remain, so
                                                  the gap is not their main cause; the cause was not
                                                  traced per cell.
=== ==================================== ======== ================================================== ======================================

5 Review of release 2.2
=======================

Release 2.2 mends six cases in which release 2.1 broke the interface (59 to
64). Each has a directed case in the testbench, which fails on release 2.1's
RTL and passes on release 2.2's. Case 65 was found in the first layout of
release 2.2, by the message model, and is mended in its second.

=== ==================================== ======== ================================================== ======================================
No. Failing case                         Severity Fix, or reason for none                            Covered by
=== ==================================== ======== ================================================== ======================================
59  A snoop that met two Reserved buffer Blocking The snoop compares its address with the buffer     ``+test=writeback``, two Reserved
    lines of one address recorded the             again when its line turns void, and answers for    lines of one address, with the void
    lower one and answered no data when           the next matching line, or no data when none is    line and the other line's beats 0 to
    that line turned void, while the              left. A ReadShared or ReadUnique whose requester's 12 cycles after the snoop, in seven
    other line held the latest data, so           bit is set also snoops its own cluster with no     rounds.
    the requester got memory's stale              core target, so the same compare serves the
    copy. A request of the same cluster           request (specification 5.3, 6 and 8).
    lost its hit in the same way.
60  A buffered line's supply, and every  Blocking A drain or a copy is accepted only while the       ``+test=backpressure``, a buffered
    later snoop of its cluster, waited            memory link has room for its line, which is set    line supplied behind four drains with
    behind a drain whose beats waited             aside for it at acceptance, so its beats never     write-data credits withheld, and two
    for write-data credits in the                 wait for memory (room from release 2.3, case 68)   snoops of its cluster behind it.
    bridge's one read-out engine. With a          (specification 5.3 and 6, interface 3).
    memory that returns those credits
    only after earlier reads of the
    line, the block hung.
61  The fill of a ReadShared of a dirty  Blocking The requester's copy leaves at once. Memory's copy ``+test=conflict``, a ReadShared of a
    line moved in step with its memory            is written into a copy line of the supplying       dirty line from the holder's cluster
    write, so with write-data credits             cluster's buffer and offered like a drain under    and from the other cluster, with
    withheld the requester got one beat           the line's live entry, whose write flag holds      write-data credits withheld.
    at most, and the block could hang.            later requests of the line until the copy has left
                                                  (specification 4, 5.3, 7 and 11.5).
62  A buffered line that a snoop took in Major    No drain is picked for a line that the snoop holds ``+test=victim``, a victim's buffered
    the cycle its last beat made it Full          or that a request hits in the same cycle           line taken as it becomes Full, in five
    was picked for a drain as well. The           (specification 5.3).                               rounds, with memory writes counted per
    drain ran once the victim's entry                                                                line.
    freed, so memory got two writes of
    the line and ``BUFFER_CE`` counted
    each corrected beat twice.
63  Two protocol events of one cluster   Minor    Each local bus reports the number of its events in ``+test=reset_core``, two reserved
    in one cycle added one to                     a cycle, and the counter adds them (interface      answers of one cluster at one edge and
    ``PROTO_COUNT`` (case 41).                    2.3).                                              a reserved opcode beside a reserved
                                                                                                     answer. Every run checks
                                                                                                     ``PROTO_COUNT`` exactly.
64  The ``clk_axi`` registers of         Major    The counters, the log, the status and the command  ``+test=reset_axi``, ``rst_core_n``
    ``irq_err`` and of the read data              levels take a copy of the fabric reset that a      falling 0.02 to 0.45 of a period
    sampled registers that                        second two-stage synchronizer on ``clk_core``      before the ``clk_axi`` edge of four
    ``rst_core_n`` cleared                        asserts and releases at clock edges (specification reads. Zero-delay simulation shows no
    asynchronously, so both could                 12.2, interface 6).                                metastability, so the synchronizer's
    capture a change between clock                                                                   logic was also read.
    edges.
65  With all 64 buffer lines of a        Blocking WriteBacks take lines 0 to 61 only, and lines 62   ``+test=backpressure``, a cluster's
    cluster taken, a dirty line that a            and 63 hold copies. The directory accepts a        WriteBack lines all taken with write-
    core supplied for a shared fill or a          request only if each cluster that it snoops for a  data credits withheld, then a
    victim waited for a copy line while           shared fill or a victim has a copy line free and   ReadShared of a dirty line from each
    its first beat held the line mover,           not promised for each such snoop, and promises     cluster and a request with a dirty
    which the drains that would free a            them (specification 4 and 6). A copy line's write  victim. ``make model`` (message model,
    line also need, so the cluster hung           waits only for room in the memory link and for the specification 17).
    (message model, 18 steps).                    queue entry that requests leave (case 67), so a
                                                  promise never waits behind a request.
=== ==================================== ======== ================================================== ======================================

6 Review of release 2.3
=======================

Release 2.3 mends three cases in which release 2.2 lost a written-back line
or hung, with input that the interface allows (66 to 68). Release 2.1's RTL
serves all three. Each has a directed case in the testbench, which fails on
release 2.2's RTL and passes on release 2.3's.

=== ==================================== ======== ================================================== ======================================
No. Failing case                         Severity Fix, or reason for none                            Covered by
=== ==================================== ======== ================================================== ======================================
66  A snoop whose Reserved buffer line   Blocking Once a core's line has been combined for the       ``+test=writeback``, core 1's void
    belonged to the WriteBack of the              snoop, a void line is not replaced and the snoop   line 0 to 40 cycles after core 0's
    core that supplied the line compared          answers no data. Only lines whose go issued before later WriteBack of the line, in six
    its address again when that line              the snoop's broadcast belong to it, and no later   rounds, and core 6 reading the line.
    turned void, after the cluster had            WriteBack of the line can exist before a core has  ``+test=random`` ends with cluster 0
    combined the core's line. It found a          supplied it (specification 5.3).                   alone on two to six lines.
    later WriteBack of the line by the
    requester of the same cluster, took
    it and dropped it, so the written
    value never reached memory and
    ``PROTO_COUNT`` rose by one.
67  Copies could not enter a bridge      Blocking A copy that finds every entry taken removes a      ``+test=backpressure``, two ReadShared
    queue that held seven waiting                 queued drain that is not being offered, and while  copies of cluster 0 behind a held
    requests and a drain ordered behind           every entry is taken only copies are picked.       snoop answer, seven requests queued in
    a request of its line. The requests           Requests still take at most seven entries, so one  bridge 0 and a drain of a line that
    waited for the copied lines' entries          always holds a drain or a copy (specification 5.1  one of them asks for.
    or for copy room, which needed the            and 6).
    copies, so the cluster hung.
68  A drain or a copy was accepted only  Blocking The memory link holds three beats of a write, and  ``+test=backpressure``, memory
    while the memory link held four               accepts a write while its credits and free beat    granting 1, 2 and 3 write-data credits
    write-data credits, so a memory that          registers, less the beats of writes already        after a reset, with a copy, a drain
    grants fewer than four was never              accepted, make room for a line. The beats leave as and a ReadUnique of the copied line.
    written to, and the block hung at             credits return, and none waits at the global bus
    the first copy or drain.                      (specification 9, interface 3).
=== ==================================== ======== ================================================== ======================================
