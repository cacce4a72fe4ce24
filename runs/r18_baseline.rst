.. ============================================================================
.. r18_baseline.rst
.. Folded RTL through the release 1.1.1 flow
.. ============================================================================

=====================================================
r18: the folded RTL through the release 1.1.1 flow
=====================================================

Run r18 is the baseline of release 1.2. The RTL with the link state in
STATUS (*Felis-RTR plan*, section 15) went through the flow of release 1.1.1,
unchanged, to routed databases at both levels, and ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clean clone of commit ``9121158``. The
record option renews ``runs/signoff.csv``, which held the released top of
release 1.0, and cannot be combined with ``--release``.

1 Sign-off
==========

Both levels signed off::

    SIGNOFF PASS rtr_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS felis_rtr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition is the partition of release 1.1.1, built again, and gave the
same figures. The top now carries the link state registers and
synchronizers in its own RTL. It synthesizes to the same 26,375 cells as
the patched copy of ECO 1, and is placed and routed from them, where the
ECO top kept the layout of release 1.0 and added its cells to it. It holds
741 fewer placed cells and 391 fewer hold buffers than the ECO top of
release 1.1.1 (run r17).

.. table:: Run r18 against run r17

   ===============================  ===============  ===============  ===============
   Figure                           ``rtr_port``     Top, r18         ECO top, r17
   ===============================  ===============  ===============  ===============
   Setup at SS                      +6.6 ps          +42.9 ps         +40.3 ps
   Hold at FF                       +13.9 ps         +13.0 ps         +7.2 ps
   Power at the workload            25.19 mW         129.44 mW        129.59 mW
   Cell area                        3,987.0 um2      5,096.2 um2      5,144.4 um2
   Synthesized cells                19,694           26,375           26,375
   Placed cells                     26,850           36,241           36,982
   Hold buffers                     3,285            4,571            4,962
   Static IR drop                   0.17%            1.79%            1.79%
   Mutants caught, all and control  28/30, 18/20     29/30, 19/20     29/30, 19/20
   ===============================  ===============  ===============  ===============

The top's record figures moved from those of release 1.0, among them 284
excepted endpoints against 268 (the four link state registers and their
synchronizers, under the existing bound between the clocks), so the run
renewed ``runs/signoff.csv`` and dropped the ECO configuration's rows.

2 Flat timing and clock targets
===============================

``make project-checks`` read both routed levels flat. The summaries::

    flat slow  func  setup wns    29.3 tns       0.0  hold wns    37.9 tns       0.0
    flat fast  func  setup wns   214.4 tns       0.0  hold wns    13.8 tns       0.0
    flat slow  shift setup wns  7379.3 tns       0.0  hold wns    37.9 tns       0.0
    flat fast  shift setup wns  7637.6 tns       0.0  hold wns    13.8 tns       0.0

Flat insertion delay of ``clk_core`` was 295.7 ps at SS, flat skew 13.8 ps
at SS and 16.9 ps at FF, skew inside a partition 9.7 ps at FF, the largest
port-register arrival difference 14.5 ps (FF) and the largest error of the
published latency 4.7 ps (SS). Every flat target was met.

3 Power split and hold buffers
==============================

``make power-estimate`` ran on the r18 build with the duties of ``make
diag-duty``. The split, the hold buffers by class, the duties and the
estimate that follows from them are in the *Felis-RTR plan*, section 16.
In short, the clock pins of the registers draw 6.60 mW of each partition's
25.19 mW and 7.63 mW at the top, the clock network 2.96 and 3.31 mW, and
13,442 of the 17,711 hold buffers and delay cells over all levels are on
shift paths. Gating every bank of 32 bits or more is estimated to save
20.08 mW, and the goal of 108.5 mW was set from that estimate.

4 Seed regression and hand-off
==============================

``make regress`` ran every one of the bench's 12 runs at 40 seeds in each of
its three modes, and three seeds of each on the routed netlists, with no
failing seed. Its fault test then stopped ``make signoff``::

    regress fault four-state test=reset_core,verilator+rand+reset+2: 0 of 2 seeds passed, 2 failed (seeds 15 16), slowest 0.5 s
    test-regress: reset_core did not fail on every seed

The fault was caught, but the test looked for the run under the name
``reset_core`` alone, and the folded design file gives it the random-start
option. Commit ``ddb0530`` matches the name with its options. The next test
failed in the same way for another reason. On the late reopening, the link
state check of STATUS now fails first (edge 383) and the reopen check
follows (edge 395) with the expected error, while the test required the
reopen error to be the first. Commit ``aaaddf4`` looks for it anywhere in
the log. On that commit, over the same build, ``test-regress``,
``test-reopen``, ``handoff`` and ``test-handoff-check`` passed.

No power figure at low load was taken for the baseline.
