.. ============================================================================
.. design_review.rst
.. Felis-RTR design review findings and their coverage
.. ============================================================================

==========================
Felis-RTR design review
==========================

1 Review
========

The plan of Felis-RTR was reviewed against the requirements before design
work began. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across the boundary and the
corners, the clock and power plans, and the hazards of the design itself.
Every fault that a case could show is a row of the table in section 2, with
its failing case, its severity, the fix and the test or run that covers it.
A second review of the fixed plan found the cases of rows A to D, which
*Felis-RTR interface* now settles.

The cases that were worked without finding a fault are the latency on the
bypass path for link and local traffic, the credit loop against 16 slots, the
dateline channels on every ring size from 1 to 16 with a twist of 0 or half
the Y ring, a full-rate permutation over the five ports, the pin density on
the partition and die edges, SRAM read, write and hold timing, the crossbar
and link path lengths, the insertion delay, the hold-buffer share and the 21
scan chains.

2 Findings
==========

The table holds one row for each finding. The runs are runs of the top-level
testbench, selected by ``+test=NAME``. The models are run by ``make model``.
The status names the record in ``runs/`` whose runs passed, or is open while the covering run has not been made.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 7 30 20 5

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The bypass rule could be read two ways. With two flits one cycle apart
       on one VC, the second finds the first in the prefetch, goes through
       the SRAMs and takes 8 cycles. Read the other way, a third flit bypasses
       into a full prefetch and overwrites an entry.
     - High
     - A flit bypasses only when its VC has no flit in the SRAMs and no read
       in flight, and the prefetch has a free entry after the pop of the
       same edge (*Felis-RTR interface*, 7.2).
     - ``latency`` run with back-to-back flits on one VC (largest latency
       7 at most), ``model/murphi/pipeline.m``
     - passed r03
   * - 2
     - The refill loop took three cycles. A lone VC draining from the SRAMs
       at depth 2 is granted two flits and then waits for the third to land,
       2 flits in 3 cycles or about 171 Gb/s on the port. After one stall a
       stream at line rate stays in the SRAMs for good.
     - High
     - The refill read and the request of its flit are loaded at the same
       edge, so the flit can be granted at the edge at which it lands. The
       refill condition is now the rule of row B.
     - ``model/murphi/pipeline.m``, ``stall_stream`` run
     - passed r03
   * - 3
     - A reset of one router broke its links. The neighbor's credits were
       lost, or reloaded to 16 while the neighbor still held flits (26 flits
       for 16 slots). A flit sent in the first cycle after the reset was
       dropped although its sender held a credit, and a cut packet could
       hold a VC forever.
     - High
     - An up bit in each link direction. The sender's counters stay at zero
       while the link is down, and the receiver returns one credit for every
       free slot when it comes up. Every flit is routed on its own with its
       destination in the sideband, so no packet can be cut. The credit rule
       is now that of row A.
     - ``model/murphi/link.m`` with one router reset in mid-traffic,
       ``reset_core`` run with link models that obey the up bits and a flit
       in the first cycle after the reset, ``link_down`` run
     - passed r03
   * - 4
     - The accept outputs stayed high in the cycle in which the reset was
       asserted. ``loc_in_ready`` is registered high at edge *k*, the reset
       falls 0.4 ns later, the NoC transfers at *k+1*, and the reset drops
       the flit.
     - High
     - The first fix cleared ``*_in_up`` and ``loc_in_ready`` at once from an
       asynchronously cleared synchronizer. It is replaced by the sequence
       of row C, which closes the ports from registers and takes the promised
       flits before the logic is reset.
     - ``reset_core`` run with ``rst_core_n`` asserted in each phase of a
       local and a link transfer, ``reset_both`` run
     - passed r03
   * - 5
     - A core reset alone lost the configuration. The shadows returned to
       (0, 0) while the register block still read (5, 9), so flits were
       misrouted and bounced. A fabric reset alone made a toggle handshake
       see a false request, and a counter read during a core reset hung the
       bus.
     - High
     - ENABLE resets to 0. After its reset the core asks for a full copy of
       the configuration and keeps the ports closed until it arrives. Both
       sides of each handshake are cleared by either reset, and an access
       that needs the core while it is in reset ends with ERROR
       (*Felis-RTR interface*, 8 and 9.1).
     - ``reset_core``, ``reset_fabric`` and ``reset_both`` runs from a
       random start state with an AHB access in the first cycle after each
       reset, ``regs`` run
     - passed r03
   * - 6
     - Self-addressed flits had no path. A flit from the local port for
       this chip, or every flit with rings of 1, requests the local output,
       which the crossbar did not connect to the local input, and the class
       queue fills for good. A destination outside the configured rings had
       no route at all.
     - High
     - The crossbar connects the local input to the local output. A
       destination outside the rings is dropped and counted in DROP.
     - ``rings`` run with self-addressed flits, rings of 1 and destinations
       out of range
     - passed r03
   * - 7
     - The local output could livelock or deadlock. A NoC that alternates its
       two ready bits meets a router that always presents the class whose
       ready has just dropped. A NoC that waits for valid before it raises
       ready never sees one.
     - Medium
     - Both directions of the local port use a ready latency of one cycle. A
       high ``ready[c]`` means that a class-*c* flit presented in the next
       cycle is taken, and ready never depends on valid.
     - ``local_ready`` run with a NoC model that obeys and checks the rule,
       with alternating and random ready
     - passed r03
   * - 8
     - The first AHB access after a fabric reset was lost. A reset
       synchronizer kept the block in reset for two more edges, and a NONSEQ
       write sampled then got OKAY and was dropped.
     - Medium
     - ``ahb_hresetn`` is the bus reset, released synchronously by the bus.
       The register block leaves reset at the first edge at which it is
       sampled high, with no synchronizer on the release.
     - ``reset_fabric`` run with an access in the first cycle after the
       reset and a reset during a wait state
     - passed r03
   * - 9
     - The reset and scan pins were on the long south edge, which the
       requirements reserve for the AHB-Lite port and the clocks.
     - High
     - ``rst_core_n``, ``scan_en`` and the top's chains enter at the west
       channel mouth, and each partition's chains lie beside its outer edge.
       The fabric reset is the AHB-Lite ``ahb_hresetn``.
     - CI floorplan check of pin sides
     - passed r02
   * - 10
     - The 40 ps arrival target was spent twice. Port registers at L - 40 ps
       and L + 40 ps within the partition's 80 ps skew, plus 20 ps of error in
       the published latency, give 60 ps.
     - Medium
     - The 40 ps are shared as 10 ps for the spread of the partition's port
       registers, 10 ps for the top's boundary registers, 10 ps for the
       published latency and 10 ps of margin. The latency is published at SS
       and FF.
     - Arrival-difference and published-latency scripts of ``make signoff``,
       flat, in all four placements
     - passed r11: 20.3 ps at SS and 22.4 ps at FF in the worst copy, port
       registers within -9.1 and +6.9 ps of the published latency, published
       latency 4.8 ps from flat
   * - 11
     - The partitions were at 66% against a center at 27%. 4,336 um2 in
       44 x 150 um leaves no room for the growth of 8 to 24% from the scan
       netlist to routing.
     - Medium
     - The partition is sized for about 55% before the clock tree, with a
       channel of about 4 um against the limit of 12 um and a narrower
       center.
     - First placement of both levels, utilization script, CI floorplan check
     - passed r02
   * - 12
     - The IR split left the top short. The top draws about 1.6 W/mm2 or
       more with the SRAMs. The kit's notes show 1.3 to 2.7% of drop at a top
       and 0.2% in a block, and an SRAM's Liberty power is about 5.5 mW with a
       free-running clock.
     - Medium
     - The 3% are split as 2.5% for the top and 0.5% for the partition.
       Feeds lie at most 50 um apart on each rail with pad-sized feeds on
       the straps. The SRAM clocks are gated by their enables.
     - Sign-off ``ir`` check at both levels, and the flat sum in the README
     - passed r11 with the bumps of the plan: top 1.82%, partition 0.22%,
       sum 2.04%; the first bump-fed grid failed at 5.1% (r09)
   * - 13
     - The sizing rule compared synthesized cells with a placed estimate, and
       could only add a stage to reach a size or drop to depth 1.
     - Medium
     - Cells are counted at the first synthesis and at the first placement,
       and the depth is set within 1 to 3 on placed cells. The flit data
       flops carry no reset, and no logic is added to reach a size.
     - Cell-count record in runs/, sign-off ``size`` check
     - passed r02
   * - 14
     - Twist values other than 0 or half the Y ring can deadlock on small X
       rings (X ring of 1, Y ring of 16, twist of 3), where two wrap hops
       close a cycle of channel dependencies.
     - Medium
     - The twist is 0 or half the Y ring, and CONFIG refuses other values
       (*Felis-RTR interface*, 9.3).
     - ``model/murphi/link.m`` on a small twisted ring, ``rings`` run for
       each allowed twist, ``regs`` run with a refused value
     - passed r03
   * - 15
     - The bound on the crossing between the clocks named only the maximum
       delay, and left hold on the same paths open.
     - Low
     - ``set_max_delay -ignore_clock_latency`` of one core period together
       with ``set_false_path -hold``, each with a written reason.
     - ``signoff run --early`` on both levels
     - passed r03
   * - A
     - Resetting one router alone gives its neighbor too many credits or
       none. If the neighbor keeps its count while the reset router empties
       its buffers and then returns a credit for every slot, the neighbor
       holds more credits than there are free slots. If neither side returns
       credits first, the link never starts.
     - High
     - A link counts as up only while both up bits are high. While it is
       down the sender's counters are held at zero and the receiver returns
       no credits. On link-up the receiver returns one credit for every free
       slot (*Felis-RTR interface*, 4.2).
     - ``model/murphi/link.m``, ``reset_core`` and ``link_down`` runs
     - passed r03
   * - B
     - A refill read issued only on a grant leaves a VC at half rate under
       continuous traffic. Once a flit has gone to the SRAMs, a prefetch
       entry that is not refilled at once stays empty until the next grant.
     - High
     - A refill read is issued whenever the VC has a flit in the SRAMs and
       its prefetch entries plus reads in flight, less the pop of the edge,
       are fewer than ``PREFETCH_DEPTH``. The granted VC has priority for the
       read port (*Felis-RTR interface*, 7.2).
     - ``model/murphi/pipeline.m``, ``stall_stream`` and ``workload`` runs
     - passed r03
   * - C
     - A core reset breaks a local transfer that ready has already promised.
       The accept outputs, cleared asynchronously, change at any time within
       the cycle at the pins of live neighbors.
     - High
     - The reset is synchronized for assertion and release. The ports close
       from registers first, flits already promised are taken, and the logic
       is reset later. The sequence is counted in the minimum reset length
       (*Felis-RTR interface*, 8.1).
     - ``reset_core`` run with the reset in each phase of a local and a link
       transfer, ``reset_both`` run, sign-off ``crossings`` check
     - passed r03
   * - D
     - A fabric reset during a configuration copy loads a configuration that
       is part old and part new, with ring sizes, twist and datelines that
       do not belong together.
     - High
     - CONFIG is one word and crosses through a holding register, so a copy
       lands whole or not at all. A fabric reset alone copies the reset
       configuration, with ENABLE clear, and so closes the ports
       (*Felis-RTR interface*, 8.2 and 9.4).
     - ``reset_fabric`` run with the reset during a configuration copy,
       ``reset_both`` run, sign-off ``crossings`` check
     - passed r03

3 Review of ECO 1
=================

ECO 1 adds the state of each link to STATUS and changes ID, as a functional
change of the top level alone (release 1.1). Its plan was reviewed in the
same way, for ordinary operation, resets, link changes and scan, and for
the timing, clock, routing and frozen-database budgets. The table holds one
row for each finding, with the columns of section 2. Its runs were runs of
the top-level testbench on the RTL with the ECO's patch applied. From
release 1.2 on the change is part of the tracked RTL and the locked bench,
so the same runs cover E1 to E3 at every landing. E4 concerns the routed
database of release 1.1, on which the ECO was made. The top of release 1.2
is placed and routed from the RTL, and its branches are ordinary nets,
held by the same sign-off ``electrical`` check and flat timing run.

The cases that were worked without finding a fault are a core reset alone,
a fabric reset alone and a link going down and up against the bound from
the pins, the crossing bound of one core period with its hold false path,
setup at SS with 5% OCV on the branches of ``*_out_up`` and ``*_in_up``
(about 300 ps to spare on each), hold on the new paths, free room in the
gap rows and the channel, the clock targets with 12 new sinks on existing
leaf nets, the scan chains by domain, and the frozen table and goals of the
ECO's sign-off configuration. The review raised the ECO's estimate from
about 40 to about 60 cells.

.. list-table:: Findings of the review of ECO 1
   :header-rows: 1
   :widths: 4 34 7 30 20 5

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - A read right after COPY_BUSY clears shows a live link as down. After
       a write of CONFIG with ENABLE set, software reads STATUS until
       COPY_BUSY is 0. The ports open only after the copy lands, the up bit
       and the new core register follow a few core cycles later, and the
       synchronizer takes two more fabric edges, so that read and the next
       two can return LINK_UP = 0 with the peer up. The bound was counted
       only from the pins, which software cannot see.
     - Medium
     - The bound is also given from the first read with COPY_BUSY = 0 after
       a write of CONFIG with ENABLE set or a core reset with ENABLE set in
       CONFIG (*Felis-RTR interface*, 9.5).
     - ``link_down`` run, which clears and sets ENABLE and polls
       COPY_BUSY after each enabling write, and ``reset_core`` run, which
       polls it after each core reset of the minimum length; both check
       LINK_UP at the stated read and at every read after it. The bench's
       STATUS monitor holds every read of every run to the bounds.
     - passed r14
   * - E2
     - Release 1.0 and release 1.1 could not be told apart. On a release 1.0
       chip with traffic flowing, ID is the same and STATUS bits 5:2 read
       0000, which release 1.1 returns only while no link is up.
     - Low
     - ID reads 0x46455202 in release 1.1 (*Felis-RTR interface*, 9.2).
     - ``regs`` run, and the first reads after the power-up reset in
       every run, on the patched RTL, which read 0x46455202. The testbench
       of release 1.0 keeps 0x46455201.
     - passed r14
   * - E3
     - The synchronizer wrapper named in the plan, ``rtr_sync``, has no
       clear. A clear added to it would also change the synchronizer of the
       core reset pin, which the bus reset must never clear. Without a
       clear, the first read after a fabric reset of the minimum length
       from a random start state can return a stale 1.
     - Low
     - The four new synchronizers use a wrapper of their own,
       ``rtr_sync_clear``, with a synchronous clear while ``ahb_hresetn`` is
       low. ``rtr_sync`` stays as released (*Felis-RTR interface*, 8.2).
     - ``reset_fabric`` run, six fabric resets of the minimum length
       with a peer dropped across the reset's last edges and a read of
       STATUS in the first cycle after each; ``reset_core``,
       ``reset_fabric`` and ``reset_both`` each start from a random state
     - passed r14
   * - E4
     - The branches from the taps could not be buffered along the way as
       first planned. Over a partition the top has only M7, which runs north to
       south, so a branch from the die-edge gap runs along the plain channel
       between a pair. The channel holds no cells, which leaves about
       170 um unbuffered.
     - Low
     - Each branch runs through the channel unbuffered (planned at about
       190 ps; r14 measured 193 to 217 um of wire and 25 to 39 ps),
       with a buffer at the tap and another where it enters the center,
       and its slew is checked against the limit.
     - Sign-off ``electrical`` check in the ECO top's own sign-off
       configuration, and the flat timing run with the ECO top and the
       released partition
     - passed r14

4 Review of release 1.2
=======================

Release 1.2 recovers power and area with ECO 1's function folded into the
RTL: clock gates on the register banks that load under an enable, the scan
chains stitched again after the clock tree, and a hold budget on the
partition's crossbar inputs taken from the real paths (*Felis-RTR plan*,
section 16). Its plan was reviewed for ordinary
operation, for resets, scan shift and gate latches that start unknown, and
for the timing, clock, hold-buffer and power budgets. The table holds one
row for each finding, with the columns of section 2.

The cases that were worked without finding a fault are the sums of the
release 1.1.1 figures (18,102 hold buffers, of which 13,867 on shift
paths), the 21 chains, the 12 prefetch entries of a partition, area goals
of 3,867 and 4,989 um2 against the feedback multiplexers and shift-path
hold buffers that go, the input and output flit register enables with a
gate lead of 80 ps, the setup goal once the crossbar input's hold cell
goes, the test enable on ``scan_en`` with no glitch on leaving shift, gate
latches that start unknown and clear in the first low phase once the
enable is known, the later-to-earlier rule for hold, and ID and STATUS
after the fold.

.. list-table:: Findings of the review of release 1.2
   :header-rows: 1
   :widths: 4 34 7 30 20 5

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - A gated bank misses its synchronous reset. A 32-bit counter holds
       0x1234 when ``rst_core_n`` falls in mid-traffic. The ports close, the
       load enable stays 0, the gate never opens, and the first read after
       the reset returns 0x1234. From a random start the value stays
       unknown. Register words under ``ahb_hresetn`` behave alike.
     - High
     - A bank with a reset value takes the OR of its load enable and its
       reset as the gate's enable, or stays ungated.
     - Four-state runs from an unknown start of each reset alone and both
       together at the minimum length, with every counter and register
       that has a reset value read in the first access after the reset
       (``make reset-read``, 12 runs, and ``test-reset-read`` on two
       banks gated on their load alone); the bench's ``reset_core``,
       ``reset_fabric`` and ``reset_both`` runs in the sign-off command's
       bench check, runs r22 and r24
     - closed
   * - P2
     - The crossbar hold budget was taken from the wrong shortest path. The
       injection and select registers in the center lie about 45 um closer
       to a partition's crossbar input than the other partition at the same
       end, which is 15 to 25 ps less at FF, and both ends are port
       registers whose clocks may differ by 40 ps. Taken from the partition
       source, flat hold fails, or the top's repair hangs delay on the
       shared crossbar output nets, on the far partitions' setup paths.
     - Medium
     - The budget is the shortest path over every source in all four
       placements at FF with the early derate, less 40 ps. Any delay at the
       top goes before the crossbar, on the short source.
     - Flat minimum-delay report at FF and SS to every ``xb_*`` pin, one
       path per start point (``make xbar-hold-report``); count of hold
       cells on the top's crossbar nets and at the partition's crossbar
       inputs, which must be 0, and the shortest path against the budget
       (``make check-xbar-hold``, 0 and 0 cells and 74.4 ps at FF in run
       r22, and in the project checks of run r24)
     - closed
   * - P3
     - The gate cannot lead its flops by only 20 ps. A 264-bit entry is
       about 200 fF of clock load, beyond one clock gate within the slew
       limit, so clones or a buffer level follow, and the lead is 40 to
       80 ps at SS. An enable arriving at 880 ps then has 0 ps of slack
       (1000 - 30 - 70 - 20) against the goal of +20 ps. The bypass push
       enable, which follows a grant from the top, is the likely case.
     - Medium
     - Each gate drives at most one leaf group and is cloned. The lead is
       measured after the clock tree, and a bank whose enable slack falls
       below the lead, the gate's setup and 20 ps keeps its multiplexer.
     - Clock-gating setup check of every gate at SS after the clock tree,
       with each gate's lead to its flops (``make gate-setup-port``,
       ``make gate-setup-top``, ``test-gate-setup``, in the project
       checks); in runs r22 and r24 every gate passes, the worst with
       30.8 ps after the tree and 41.6 ps routed, and no bank keeps its
       multiplexer
     - closed
   * - P4
     - The two scan order rules contradict each other. Leaves A, B and C in
       location order arrive at 410, 450 and 420 ps. Location order needs A
       before B, and arrival order needs B before A. A tree built for skew
       gives no monotonic arrival along a chain, and 5% OCV reverses leaves
       that arrive within about 30 ps.
     - Low
     - Location order comes first. The arrival rule only chooses between
       orders of about equal length, and the repaired hops between leaves
       count against the hold-buffer goal.
     - Shift-mode hold at FF on every hop between leaves after stitching
       again, wire length of each chain and hold buffers on shift paths
       (``make check-restitch``, ``make scan-hops-port``, ``make
       scan-hops-top``, ``make check-goals``); 68 hold cells on shift paths
       and sign-off hold at FF of +0.71 and +0.81 ps in runs r22 and r24
     - closed
   * - P5
     - The power goal counted gains that do not exist at its operating
       point. At the workload every port moves a flit each cycle, so the
       flit and staging registers load in nearly every cycle and their gates
       save nothing there, and a refill and a bypass can load two VCs of
       the prefetch in one cycle. A fixed cut of 10% rested on the prefetch
       and the hold buffers alone.
     - Low
     - The goal is the estimate from the measured power split and each
       bank's enable duty cycle in the workload run, set before the first
       trial, and at least a 5% cut. Power at low load is reported apart.
     - ``make power-split-port``, ``make power-split-top``, ``make
       diag-duty`` and ``make power-estimate`` on run r18, before any
       change; the goals in commit ``dbc99be`` (*Felis-RTR plan*, section
       16)
     - closed
   * - P6
     - The plan added the top's power to the four partitions' (230 mW). The
       sign-off command counts each hardened partition in the top's figure
       with its own run's power, so 129.59 mW is already the whole router,
       and the sum counted the partitions twice.
     - Low
     - The router's power is the top's sign-off figure, 129.59 mW in
       release 1.1.1, of which 100.76 mW in the partitions and 40 mW in
       the SRAMs.
     - The ``power_mw`` goal of ``signoff/felis_rtr.toml``, on the top's
       figure, which counts each partition with its own run
     - closed

5 Review of release 1.3
=======================

Release 1.3 moves ``clk_core`` from 1,000 to 909 ps (*Felis-RTR plan*,
section 17). Its plan was reviewed against the requirements, the earlier
sections, the design's own budgets and the locked limits, for the faults
that the shorter period causes at the budgets, the clock crossing, scan
shift and the goals. The table holds one row for each finding, with the
columns of section 2.

The cases that were worked without finding a fault are the boundary path
of 879 ps, 529 and 379 ps inside the die for a link and the local port, 644
ps for allocation, the crossing bound at 909 ps, the holding register to
the shadow (two core periods after launch), LINK_UP from the pins (1.82 ns,
under one fabric period of 2 ns) and from the copy (3.64 ns, under 4 ns),
COPY_BUSY reads after a minimum core reset (8.18 ns available against 6.91
ns needed), a 16-cycle core reset of 14.5 ns against the fabric side, copy
and snapshot bounds counted in fabric cycles, the testbench's reopen bound
from its own periods (B+55 at 0.909 ns), its clock for the power check
within 1% of the constraints', throughput of 1,408 Gb/s against the goal of
1,401 and the specification's 1,274, the locked 1.0 ns as the longest
period, 20% of 909 ps for the scan and reset ports, the port-register
arrival check at 5% of 909 ps (45.5 ps) against 14 to 17 ps of skew, IR
drop at about 1.1 times the power, and scan shift at 10 ns with the
crossbar hold budget in shift.

.. list-table:: Findings of the review of release 1.3
   :header-rows: 1
   :widths: 4 34 7 30 20 5

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - The power goal left no room for the fixes. Its binding half was an
       estimate of the unchanged layout at 909 ps, about 5 x 8.52 + 1.1 x
       63.3 = 112.2 mW, to come from a run that stops at global route,
       while sign-off's power needs the final netlist with extracted wires.
       Every fix adds power: 8% more area at 3.4 uW per um2, scaled by 1.1,
       costs 5.6 mW, which gives about 117.8 mW, over both 112.2 mW and the
       cap of 116.4 mW. The cap also scaled the SRAMs' fixed 42.6 mW.
     - Medium
     - Run r25 measures the power of release 1.2's routed and extracted
       layouts at 909 ps with the sign-off command's power check. The goal
       is that figure plus an allowance itemized before the first trial
       (added area at the measured density, SLVT leakage, banks that keep
       their multiplexer), and at most 116.4 mW. The area goal drops to 5%
       over release 1.2, set together with the power goal.
     - Run r25 (111.82 mW at 909 ps), the allowance in the plan's section
       17.5 (115.5 mW, commit ``611280d``), the ``power_mw`` goal of the
       top's configuration, met at 112.60 mW in runs r27 and r28
     - closed
   * - S2
     - A second clock gate fails at 909 ps, and the planned cure cannot
       serve it. The top's ``u_eject.u_out_bank`` gates had +83.9 ps of
       enable slack at 1.0 GHz and -7.0 ps at 909 ps on the same layout.
       The enable takes ``loc_out_ready``, a die input at 500 ps, so a
       registered enable would add a cycle at the local port. Every gate
       under 111 ps at 1.0 GHz fails alike, and the power estimate counted
       every gate as kept.
     - Low
     - Before the first trial, every gate of both levels under 111 ps in
       release 1.2 is listed with its cure, an enable whose late term
       passes at most one gate before the ICG, or the multiplexer kept and
       counted in the power estimate (the plan's section 17.4).
     - The clock-gating setup check of every gate at SS after the tree and
       routed, at 909 ps, with each gate's lead (``make gate-setup-port
       gate-setup-top gate-setup-routed``); run r25 on release 1.2's
       layouts (-7.1 and -8.4 ps at ``u_eject.u_out_bank``); runs r27 and
       r28, every gate at 20 ps or more after the tree and routed, with the
       enables of the plan's section 17.4 and no bank keeping its
       multiplexer; ``make equiv-release`` for the changed enables
     - closed

6 Review of release 1.4
=======================

Release 1.4 freezes the pins of both levels by a stated rule and adds spare
cell groups (*Felis-RTR plan*, section 18). Its plan was reviewed against
the requirements, the earlier sections, the floorplan and scan scripts, the
tracks and cell widths of the ASAP7 platform and the sign-off command's
description of its checks, for faults of the pin rule and the spare cells
in ordinary operation, at the edge gaps, the channel mouths and scan shift,
for a later metal-only change, and against the slot, area, power and clock
budgets. The table holds one row for each finding, with the columns of
section 2.

The cases that were worked without finding a fault are the slots against
the pins of every edge (875 slots for 553 and 650 pins on the partition's
edges, about 1,312 for 536 at the north center), the mirrored east pair,
whose MY placement keeps y, a spare group of 4.27 um of one row (1.15 um2)
against the estimate of 1.4 um2, and the cell-area goals with the spares
(about 3,585 against 3,695.7 um2 and 4,505 against 4,613.2 um2).

.. list-table:: Findings of the review of release 1.4
   :header-rows: 1
   :widths: 4 34 7 30 20 5

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - B1
     - The spare flops of the edge gaps cannot be clocked within the
       limits. The only ways from the center to a gap are the 4.032 um
       channel, which has no rows, or M7 over a partition, so at least 171
       um of that branch cannot be buffered: about 5.5 kohm and 29 fF, 159
       ps of RC and a far-end slew near 140 ps against sign-off's 60 ps
       clock-pin slew, or, with a buffer in the gap, 80 to 190 ps more
       insertion on one sink against 19.1 ps of flat skew. One group per 48
       um gap also leaves sites 24 um from a group.
     - High
     - The gap groups hold no flop, and each gap holds two groups, 12 and
       36 um from its end: 32 groups at the top, 8 of them without a flop.
     - ``make check-floorplan check-floorplan-routed`` (group count and
       contents per level, no flop in a gap group) with its bad input
       ``floorplan_spares_top_gap``; sign-off's clock slew and skew on the
       routed top; ``make flat-clock``; runs r30 and r31 (clock slew 30.4
       ps at the top, flat skew 23.4 ps)
     - closed
   * - B2
     - Consecutive slots let one added port move hundreds of pins. A pin
       took the n-th slot of its region, so its place followed from the
       ports before it: one port added near the start of the inner edge
       moves about 640 of its 650 pins, and 6 in 7 of them change layer; one
       on the outer edge moves up to 552 partition pins and, through the die
       links, about 2,170 die pins. A check against the table that the
       generator rewrites passes while the interface moves.
     - High
     - The tables committed with release 1.4 are the frozen reference and
       fix each pin's slot. Each region keeps its free slots in reserve, a
       new port takes a reserved slot by a change of the plan, and the
       generator stops rather than renumber.
     - ``make check-floorplan check-floorplan-routed`` against the
       committed tables, in CI, with the bad inputs of ``make
       test-check-floorplan`` (a pin moved by one track, a missing pin, a
       pin that the table lacks); ``make pin-tables test-pin-tables`` (a
       port that the table lacks, a row without a port, and the rule's own
       faults); runs r30 and r31 (1,203 and 2,853 pins exact)
     - closed
   * - B3
     - The die-link alignment contradicts the die's slot grid on M6 in the
       north half. M4 tracks lie at 0.012 + 0.048 k um and M6 at 0.016 +
       0.064 k um, and the north partitions stand at y = 52.032 um, 1,084
       M4 pitches but 813 M6 pitches, so every partition M6 slot lands on
       an odd die track, about 233 M6 link pins per north partition.
       Snapped to die slots, each is one track off its partition pin, which
       a one-track tolerance passes. Unsnapped, it can stand 0.064 um from a
       chain pin of the channel mouth with no free track between.
     - Medium
     - On the link halves of the west and east edges the die's slots are
       the partition's slots moved by the placement's origin. The other die
       regions on those edges keep at least one free slot from any link
       pin, and the check allows no offset.
     - ``make check-floorplan check-floorplan-routed`` (die links exact,
       a free slot between a link pin and any other pin) with its bad
       inputs ``floorplan_links_offset``, ``floorplan_links_layer`` and
       ``floorplan_links_slot``; sign-off's routing and DRC on the routed
       top; runs r30 and r31 (2,176 die links exact, none without a
       free slot)
     - closed
   * - B4
     - The scan swap turns spare flops into chained scan flops. The flow
       swaps every DFFHQNx1 to SDFHx1 unless its exclusion list names it,
       and the partition's list is empty. A group placed at the floorplan,
       before the scan step, then gets a 1.35 um flop in a 1.08 um place,
       which overlaps its neighbour and fails the placement check, and the
       stitch puts 27 spare flops in the partition's chains.
     - Medium
     - The groups are placed after the scan swap, in the placement step,
       and the exclusion list names ``spare_*`` at both levels.
     - ``make check-restitch`` (chain lengths held to release 1.3, no
       ``spare_`` cell in a chain) with ``make test-check-restitch`` and
       ``make test-scan-chains-spares``; sign-off's placement check;
       runs r30 and r31 (chains of 1,343 to 1,344 and 101 to 1,546 flops,
       as in release 1.3)
     - closed

7 Review of ECO 2
=================

ECO 2 makes an aligned word write to a read-only register end with OKAY,
records it in STATUS.WRITE_IGNORED and moves ID to ``0x46455203``, in
metal alone on release 1.4's routed top (*Felis-RTR plan*, section 19).
Its plan was reviewed against the requirements and the earlier sections
for faults of the change in ordinary AHB-Lite operation, at resets, refused
accesses and scan shift, in what a metal-only change can do physically,
and against the timing, antenna and held-layer budgets. The table holds one
row for each finding, with the columns of section 2.

.. list-table:: Findings of the review of ECO 2
   :header-rows: 1
   :widths: 4 34 7 30 20 5

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - G1
     - The WRITE_IGNORED flop can sit behind a clock gate. The CONFIG bank
       and the read word are gated banks, so a spare flop on the leaf of
       either gate is clocked only when that bank loads. A write to ID
       keeps the write state idle, the gate stays closed, the flop never
       sets and the next STATUS read returns 0. Below the read word's gate,
       whose enable has no reset term, a fabric reset does not clear it,
       and the first STATUS read after the reset can return a stale 1.
     - High
     - The flop used reaches the ``clk_fabric`` root through tree buffers
       alone: ``spare_g00_dff`` on ``clknet_leaf_4_clk_fabric``, traced in
       run r31's database through ``clkbuf_leaf_4_clk_fabric``,
       ``clkbuf_2_4__f_clk_fabric`` and ``clkbuf_0_clk_fabric``.
     - ``make eco2-check-floorplan`` (the taken flop's clock trace, leaf and
       root printed) with the bad case of ``make test-check-floorplan`` that
       puts the taken flop behind a clock gate; the patched bench's parts
       "ignored write then STATUS read back to back" and "fabric reset with
       WRITE_IGNORED set" at both core periods, ``make eco2-reset-read``,
       and the ``reset_kept`` fault of ``make test-eco2-bench``
     - closed
   * - G2
     - Two more terms rely on read-only writes being refused. In release 1.4
       every counter access past the refusal is a read, so the snapshot
       request and the core-reset refusal may lack ``hwrite`` in the
       netlist. After the change a write to a counter would start the
       snapshot handshake, hold ``ahb_hreadyout`` low and take a snapshot,
       and during core reset end with ERROR and the bit clear.
     - High
     - The fan-outs of the refusal and of the counter decode were traced in
       run r31's netlist (plan, section 19.2). The write state entry and
       the ERROR response lack the read term. The change removes the
       ignored write from the transfer at the two gates through which the
       transfer reaches the block, so that no term behind them sees it.
     - The patched bench's parts "word writes to every read-only register"
       (``ahb_hreadyout`` high and OKAY in the data phase), "two counter
       reads with an ignored counter write between them" and "counter read
       and ignored write in a core reset" at both core periods, with the
       ``snapshot``, ``core_reset`` and ``id_refused`` faults of ``make
       test-eco2-bench``; sign-off's equivalence and RTL proofs of the ECO
       netlist against the patched RTL
     - closed
   * - G3
     - Routing a changed net again drops its M5 to M7 wiring, and the
       held-layer check fails. Routing only the new branch can leave it
       joined to its driver through M5 alone, an antenna on the spare input
       that no route on M1 to M4 cures and no diode may fix.
     - High
     - Every existing net keeps its release 1.4 wiring. The router joins
       each new pin to its net's driver pin on M2 to M4 with all other
       wiring held, and the splice adds that branch. A moved pin is cut at
       its V1 via and the wiring back to the last junction on M1 to M4,
       and a held via keeps its landing.
     - Sign-off's frozen check (placement, base layers, M5 to M9 and V5 to
       V8 unchanged); ``eco_def.py branches`` in the stage (every new pin
       reaches its driver on M1 to M4) with its bad input in ``make
       test-eco2-stage``; the mask comparison (only M1 to M4 and V1 to V3
       differ); the DRC comparison of the changed region. The kit has no
       antenna rules, so sign-off's antenna check does not apply and the
       branch check stands in.
     - closed
   * - G4
     - The ECO starts from a rebuild, not from the released layout. A new
       router version or another thread count moves one repair buffer or
       renames a repair net, and the hand-derived change lands on other
       nets or on a base that release 1.4 does not have, while the frozen
       check, which compares with the same rebuild, reports no moved cell.
     - High
     - Digests of release 1.4's top from a clean rebuild of ``958e909``
       that equals run r31 are committed (``eco/release_1_4_digests.txt``).
       The stage compares the rebuilt top with them and stops on any
       difference, and checks the release net of each pin of the mapping
       before it moves the pin.
     - ``make test-eco2-stage`` (the digest check on release 1.4's top with
       ``spare_g00_dff`` moved one site, and the cut on a mapping pin given
       on another net); the clean-clone ``make signoff`` runs
     - closed
