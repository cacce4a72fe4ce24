.. ============================================================================
.. r17_release_1_1_1.rst
.. Release 1.1.1: the reopen check, the seed regression and sign-off
.. ============================================================================

===================================================================
r17: release 1.1.1, seed regression and sign-off from a clean clone
===================================================================

Release 1.1 (run r16 on commit 660f838) listed a failing bench run:
``reset_core`` at ``+seed=15``, on the released bench and on ECO 1's. This
record gives the diagnosis of that run, the corrected check and the two
design faults that it must catch, the seed regression of both benches, and
the sign-off of release 1.1.1. No design file changed, so release 1.1.1 has
the layout, GDS and views of release 1.1.

1 The failing run
=================

1.1 Failure
-----------

On commit d36230a (the release 1.1 sources), ``reset_core`` at
``+seed=15`` ended in both benches with::

    ERROR reopen: t=422.000 ns core edge 422: ports not open 80 cycles after a core reset with the enable bit set
    BENCH FAIL 1 errors

The check read ``in_up[P_XM]`` and ``loc_in_ready`` 80 cycles after each
of the run's four core resets had been released, and required both up and
``loc_in_ready`` = 11. It failed after the first of them in the run, whose
edge B (the first edge at which ``rst_core_n`` was sampled high, *Felis-RTR
interface*, section 8.1) was core edge 344, so the check read the values of
the cycle after edge B+78.

1.2 Trace
---------

The run was repeated in the four-state simulator with the probe
``tb/diag/reopen_probe.sv`` as a second top, which prints, at each rising
edge of ``clk_core`` from B-1 to B+90, the control unit's reset and copy
signals, the up bits, ``loc_in_ready``, the free slot counts of the two
local class queues, the injection grants and the outputs on the network
side, as sampled at that edge (the value of the cycle that the edge ends).
The bench never reaches inside the design; only the probe does. ``make
diag-reopen`` repeats the run with the bench of d36230a and writes the trace
to ``build/regress/diag/reset_core_15.log``. Excerpt of that reset:

::

    edge B+5  core_reset 1 load 1 ack 0 wanted 1 request 1 enable 0 open 0 in_up 0000 loc_in_ready 00 free0 32 free1 32
    edge B+6  core_reset 0 load 1 ack 0 wanted 1 request 1 enable 0 open 0 in_up 0000 loc_in_ready 00 free0 32 free1 32
    edge B+7  core_reset 0 load 0 ack 1 wanted 0 request 1 enable 1 open 0 in_up 0000 loc_in_ready 00 free0 32 free1 32
    edge B+8  core_reset 0 load 0 ack 1 wanted 0 request 1 enable 1 open 1 in_up 0000 loc_in_ready 00 free0 32 free1 32
    edge B+9  core_reset 0 load 0 ack 1 wanted 0 request 1 enable 1 open 1 in_up 1111 loc_in_ready 11 free0 32 free1 32
    edge B+40 ... in_up 1111 loc_in_ready 11 free0 27 free1 18 gnt 0/1 noc_ready 11 out_valid 1100
    edge B+60 ... in_up 1111 loc_in_ready 11 free0 25 free1 7  gnt 1/0 noc_ready 11 out_valid 1100
    edge B+70 ... in_up 1111 loc_in_ready 01 free0 25 free1 2  gnt 0/1 noc_ready 11 out_valid 1100
    edge B+78 ... in_up 1111 loc_in_ready 01 free0 21 free1 1  gnt 0/0 noc_ready 10 out_valid 1100
    edge B+79 ... in_up 1111 loc_in_ready 01 free0 20 free1 1  gnt 1/0 noc_ready 10 out_valid 1110

What the design did:

- The core logic left reset after edge B+5, as section 8.1 states.
- The copy that reopened the ports was the one that the register block had
  started while the core was in reset: the core's request for a copy
  (``copy_wanted``) is high throughout a core reset, and ``copy_request``
  was high from before edge B+1. The shadow loaded CONFIG, with ENABLE set,
  at edge B+6 (edge *k* of section 9.5), the acknowledge rose and the
  request for a copy fell there.
- The ports opened at edge B+7 (*k+1*) and every up bit and both bits of
  ``loc_in_ready`` rose at edge B+8 (*k+2*), sampled high at B+9.
- From B+9 to B+78, with every port offering in every cycle it could
  (``gen_rate`` 100), the free count of class 1 fell from 32 to 1 and that
  of class 0 from 32 to 21, while the allocator granted the injection
  queues 13 class-1 and 12 class-0 flits in those 70 cycles. On the network
  side the -X and +X outputs sent in 60 and 61 of the 70 cycles, the -Y and
  +Y outputs in 7 each, and the local output in 13, with ``loc_out_ready``
  random. In the cycle that the check read, class 1 held 31 of its 32
  slots and class 0 held 12. ``loc_in_ready[1]`` was low from B+70 on, apart from single cycles,
  and low in the cycle that the check read.

What the specification requires at that cycle: the ports must have opened
within the bound after edge B (section 1.3 below), which they had, at B+9;
and ``loc_in_ready[c]`` "stays high while the class can take one flit a
cycle" (section 5), which a class queue with one free slot cannot. The
design did what the specification states; the check required a readiness
that the specification does not promise.

The old check failed at 19 of seeds 1 to 300 of the released bench in the
four-state simulator. Each was traced with the probe in the same way, and
the table gives them: the run is ``reset_core`` in every row, the check
edge is the core edge of the failure, B the edge B of the core reset before
it, and the last column the class whose readiness was low in the cycle that
the check read, with the slots that its queue held. In every row the copy
landed at B+6, every up bit and both readiness bits were high from B+9, and
every up bit was high at the check. The cause is the same in each, a check
that required readiness of a nearly full class queue, and so is the fix,
the corrected check of section 1.3.

.. table:: Failures of the old reopen check, released bench, four-state simulator

   ====  =============  ======  ======================
   Seed  Check edge     B       Low class, slots held
   ====  =============  ======  ======================
   15    422 (B+78)     344     class 1, 31 of 32
   26    750 (B+79)     671     class 1, 29 of 32
   43    692 (B+79)     613     class 0, 30 of 32
   51    1410 (B+79)    1331    class 0, 29 of 32
   74    1008 (B+78)    930     class 0, 31 of 32
   100   384 (B+79)     305     class 0, 30 of 32
   109   392 (B+79)     313     class 0, 31 of 32
   151   1253 (B+79)    1174    class 0, 30 of 32
   167   1062 (B+79)    983     class 0, 30 of 32
   183   784 (B+79)     705     class 0, 30 of 32
   193   1033 (B+78)    955     class 0, 31 of 32
   201   398 (B+78)     320     class 0, 30 of 32
   205   1378 (B+78)    1300    class 1, 30 of 32
   235   1402 (B+78)    1324    class 1, 30 of 32
   236   1516 (B+78)    1438    class 0, 30 of 32
   241   466 (B+78)     388     class 0, 30 of 32
   242   1077 (B+79)    998     class 1, 31 of 32
   256   1129 (B+79)    1050    class 1, 29 of 32
   263   935 (B+78)     857     class 0, 30 of 32
   ====  =============  ======  ======================

The ECO bench failed at seeds 15, 26, 43, 51, 74 and 100 of seeds 1 to 100,
the same seeds with the same message. In Verilator from a random start
state the old check failed at seeds 21 and 43 of seeds 1 to 64, with the
same message; those two were not traced with the probe.

1.3 Corrected check
-------------------

The specification gives no cycle for the reopening, so the bound derives
from its figures: the core logic leaves reset after edge B+5 and then asks
for a copy (section 8.1), a request that is a register and so is launched
by edge B+6; as for LINK_UP (section 9.5), the last stage of the fabric
side's two-stage synchronizer holds it after the fourth rising edge of
``clk_fabric`` after that edge, and the copy starts at the fifth; a copy
lands within 16 cycles of ``clk_fabric`` (section 9.4) at an edge *k*; the
ports open at *k+1* and the up bits rise at *k+2* (section 9.5). With the
periods of section 1 (1 ns and 2 ns) that is edge B+50, sampled high at
edge B+51 at the latest. The bench computes it from its own periods.

``reset_core`` now, after each of its four core resets (commit 99d1a79):

- records the edge at which each of the four up bits and each bit of
  ``loc_in_ready`` is first sampled high after edge B+5, fails any that is
  not high by the bound, and prints them, for example ``reopen: edge B 344,
  bound B+51: xm_in_up B+9 xp_in_up B+9 ym_in_up B+9 yp_in_up B+9
  loc_in_ready[0] B+9 loc_in_ready[1] B+9``;
- offers a flit on each link in the first cycle in which its sender may
  launch (one edge after the up bit was sampled high, with a credit if one
  has come back and without one into the empty buffer if not, section 7.4),
  and a flit on the local port in the first cycle in which the chosen class
  is ready, class 0 after the first and third reset and class 1 after the
  second and fourth; each of these five flits must then leave the router
  before the next reset;
- does not judge the class queues' readiness after the ports have opened,
  since a full queue is a legal state; the other runs check the readiness
  rules of section 5.

``reset_core`` runs at ``+seed=15`` as sign-off's run of both benches
(``design.json``, ``designs/rtr_port.json`` and the ECO patch), so it runs on
every change in CI; the regression covers the other seeds.

1.4 The two design faults
-------------------------

``make test-reopen`` applies each fault of ``tests/cases`` to a copy of the
RTL and runs ``reset_core`` at seed 15 in the four-state simulator; each
must fail at the reopen check. Both did, in this run and in the trial on
the working build:

``reopen_late.patch`` (``rtr_reset_ctrl``: once the ports have been open, a
core reset reopens them 44 cycles after the copy lands)::

    first failure: ERROR reopen: t=394.500 ns core edge 395: xm_in_up not sampled high at any edge from B+6 to B+51, the bound after a core reset with the enable bit set (edge B 344)
    reopen: edge B 344, bound B+51: xm_in_up B+53 xp_in_up B+53 ym_in_up B+53 yp_in_up B+53 loc_in_ready[0] B+53 loc_in_ready[1] B+53

``reopen_class1_closed.patch`` (``rtr_inject``: once the ports have been
open, a core reset leaves class 1 of the local port closed for good)::

    first failure: ERROR reopen: t=394.500 ns core edge 395: loc_in_ready[1] not sampled high at any edge from B+6 to B+51, the bound after a core reset with the enable bit set (edge B 344)
    reopen: edge B 344, bound B+51: xm_in_up B+9 xp_in_up B+9 ym_in_up B+9 yp_in_up B+9 loc_in_ready[0] B+9 loc_in_ready[1] none

The late fault opens the ports at B+53, two edges past the bound and before
the bench's older settle check, so only the reopen check sees it. Under the
class-1 fault the run also reports ``reopen_taken`` after the second and
fourth reset, whose first local flit is of class 1 and is never offered.

2 Seed regression
=================

``make regress`` ran inside ``make signoff`` of this run (section 3), from
23:23 to 23:44, with 8 simulations side by side. The Verilator bench of each
configuration was built as sign-off builds it, with ``--assert`` added
(about five minutes each); each of its twelve runs then ran at seeds 1 to
40 from the run's own start state and from a random one, and in the
four-state simulator from X. The runs of the patched bench then ran at
seeds 3, 15 and 27 on the routed netlists of release 1.1, the ECO top with
the released partition, in the four-state simulator without delays. A
run's own ``+seed`` is replaced by the regression's, so ``reset_core``
runs at every seed of the list here.

.. table:: Seed regression of run r17

   =========================  ==================  ==========  ==========  ==============
   Bench                      Mode                Runs        Seeds       Passed
   =========================  ==================  ==========  ==========  ==============
   released                   Verilator           12          40 each     480 of 480
   released                   Verilator, random   12          40 each     480 of 480
   released                   four-state          12          40 each     480 of 480
   ECO 1, patched             Verilator           12          40 each     480 of 480
   ECO 1, patched             Verilator, random   12          40 each     480 of 480
   ECO 1, patched             four-state          12          40 each     480 of 480
   ECO 1 on the netlists      four-state          12          3 each      36 of 36
   =========================  ==================  ==========  ==========  ==============

Each line of the regression read ``N of N seeds passed, 0 failed``. The
slowest run was ``long_count``: 20.1 to 22.9 s in Verilator, 7.0 and 7.1 s
in the four-state simulator, and 282.2 s on the netlists, where every other
run took under 4 s.

The regression's own test on a fault (``make test-regress``, the late
reopening of ``tests/cases/reopen_late.patch``, seeds 15 and 16, four-state)
exited 1 as it must, in this run and again on the working build after
commit 4cecd55, which names the modes by the simulator's kind; from the
latter::

    regress fault four-state test=workload: 2 of 2 seeds passed, 0 failed, slowest 0.8 s
    regress fault four-state test=reset_core: 0 of 2 seeds passed, 2 failed (seeds 15 16), slowest 0.4 s
    regress fault four-state test=reset_both: 0 of 2 seeds passed, 2 failed (seeds 15 16), slowest 0.5 s

with every other run passing in both; ``reset_both`` fails there too, at the
bench's settle check, because its core resets also come after the ports
have been open. ``make test-reopen`` gave the two failures of section 1.4.

Failures found: with the corrected check none, in any mode or on the
netlists. Before it, on commit d36230a and with the same simulators, the
failures were those of section 1.2, all of the old reopen check, and its
correction is their fix. No failure is left, so nothing stands in
``signoff/pending``.

After this run, commit 4cecd55 named the modes by the simulator's kind
(``four-state``, ``four-state-netlist``) and added ``make diag-reopen``, and
``make regress`` ran again on the working build of commit a891220, from
00:14 to 00:33 (18.9 minutes), with the same result: all 84 lines of the
released bench, the ECO bench and the netlists passed every seed, and
``test-regress`` and ``test-reopen`` failed as they must. Commit aa4d1c2 then
made the summary print read only the seven reports of the run, since that
working build still held reports under the old mode names; its command was
run on those seven reports and printed the 84 lines.

Before this run, the same regression ran on the working build of commits
99d1a79 and 8f3beb4 with the same results, and the ECO's patched copy,
synthesis and ECO stage, which make ran again because the bench in the
patch had changed, gave a netlist and DEF with the same sha256 as before.

3 Sign-off of release 1.1.1
===========================

Release 1.1.1 was built and judged from a clean clone of commit d8a2e95 into
an empty ``build/``, with the locked limits beside the clone, by::

    make signoff

It ran from 22:34 to 23:48 (74.2 minutes) and exited 0: both released levels
and the ECO top to GDS, the sign-off command with ``--release`` on the three
configurations, ``make project-checks``, ``make eco1-checks``, ``make
regress``, ``make -j 4 handoff test-handoff-check`` and ``make
check-release-same test-release-same``. The working tree of the clone had
no change after the run.

::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS felis_rtr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the three reports equals r16's, so the table of
``runs/r15_release_1_1.rst`` holds, except the bench's run time
(``rtl_simulation_s``): 36.6 s for the partition's configuration, 45.4 s
for the released top and 50.9 s for the ECO top, against 32.2, 41.7 and
40.4 s in r16. ``long_count`` took 49.8 s of the ECO top's 50.9 s, against
39.0 s in r16, with the same stimulus; ``reset_core`` at seed 15 took 0.2 s.
The mutation check caught the same mutants as in r16, and the lock and
record checks passed in all three.

Every project check and every ECO check passed with r16's results (flat
timing of the ECO top at SS setup +31.7 ps and FF hold +8.6 ps in both
modes, flat insertion 311.2 ps), and every bad input failed as it should.
The hand-off listing starts ``# Felis-RTR release 1.1.1 hand-off set,
listed at d8a2e95``, its 12 SDC sessions agreed within 0.1 ps, and::

    release_digests: all 26 files of build/handoff equal those of runs/release_1_1_digests.tsv

so the GDS, LEF, netlists, SPEF, Liberty views and SDC of the set are those
of release 1.1 (run r16), the GDS apart from the writer's dates.

4 CI
====

``.ci/run`` on a clean clone of commit a891220, with an empty HOME, exited 0
in 23 minutes 41 seconds (23 minutes 16 seconds in r16), over its aim of
20, and on commit 8ed6d7d, which adds aa4d1c2 and this record, in 23 minutes
51 seconds. The regression adds nothing to it; its sign-off bench runs now include
``reset_core`` at seed 15.

5 Not run
=========

- The Verilator modes of the regression were not run on a design fault,
  since each fault needs a Verilator build of its own (about five minutes);
  the four-state mode was (``test-regress``), and the judge of a run is the
  same code in every mode.
- The netlist runs are three seeds of each run, in the four-state simulator
  without delays, on the ECO top with the released partition only; the
  released top of 1.0 was not run as a netlist by the regression. Sign-off's
  gate-level check runs each run on both netlists of each configuration
  from three random starts and from all ones.
- The old check's failures in Verilator from a random start (seeds 21 and
  43) were not traced with the probe.
- Flat timing at the typical corner, netlist simulations with delays and the
  scan capture cycle were not run, as in r16.
