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

5 Power at low load
===================

The three steps of ``make power-low-load`` ran one after the other on
commit ``e0fc3ad`` (``power-low-load-port``, ``power-low-load-top`` and
``power-low-load-table RUN=r18``), over the routed levels of run r18, whose
netlists, DEF, GDS and partition views were linked file by file into the
build folder. They ran the partition's sign-off power check four times on
``long_count`` between 20,000 and 120,000 ns, once for each copy, and then
the top's with the counted copy's report.

.. table:: Low-load runs on the r18 build

   ===============================  ===========  ===========  ============
   Run (``build/signoff/``)         Power        Power check  Simulation
   ===============================  ===========  ===========  ============
   ``rtr_port.lowload``, u_port_xm  20.75 mW     794 s        490 s
   ``rtr_port.lowload_xp``          20.75 mW     890 s        558 s
   ``rtr_port.lowload_ym``          24.07 mW     837 s        532 s
   ``rtr_port.lowload_yp``          22.63 mW     752 s        494 s
   ``felis_rtr.lowload``            106.54 mW    388 s        174 s
   ===============================  ===========  ===========  ============

The router draws 111.74 mW at low load, the top's own 23.53 mW and the
four copies. ``doc/integration.rst`` (section 5.2) gives the figures beside
the workload's. The simulation runs the whole 1,053 us of ``long_count``
whatever the window, because the window only bounds the counting, so a
shorter window would not have shortened it. The window was chosen from an
RTL simulation of ``long_count`` in Verilator with a probe that counted the
valid cycles of each port and the bus transfers in steps of 10 us. The
stream ran from 0.1 us to 1,052.8 us with every cycle valid, and the bus
moved only in the first and the last step. In the top's activity over the
window both streaming valids are high throughout and the others never
rise, which ``scripts/low_load_power.py`` checks.

Three things did not work as first planned:

- A window passed through ``[vars]`` reaches the command as text, which it
  takes for the name of a FIGURE line. ``signoff validate`` accepts it, and
  the run then fails: ``power.from_ns must be a time within the run's 2543
  ns, or the name of a FIGURE that the run prints`` (``-D power_from=100``
  on the workload). The ``[power]`` selection is therefore a file of its
  own, included by a ``[vars]`` entry.
- A partition run with ``--only power`` reads no GDS, so its report holds no
  digest of it, and the top takes a partition report only where it holds
  the digest of the partition's GDS. The reports of the three copies run so
  list no GDS among their inputs. With the report of ``u_port_ym`` named,
  the top's power check still passed, at 23.53 mW, the top's own logic
  alone, with only a note that the power of ``rtr_port`` is what Liberty
  states (``felis_rtr.lowload_nogds``). ``scripts/low_load_power.py``
  rejects that report. The counted copy's run adds ``lvs``, which reads the
  GDS. The top's report then notes ``each rtr_port counts with the 20.75 mW
  of its own run`` and lists that report with its digest among its inputs.
- The top counts all four copies with one report's figure, so at low load
  its own figure, 106.54 mW, holds four idle partitions. The router's power
  is the sum above.

The defaults still give the sign-off figures. With the changed
configurations the partition's power check gave 25.19 mW
(``rtr_port.workload``) and the top's 129.44 mW with run r18's partition
report named (``felis_rtr.workload``), both equal to run r18's to the last
digit. ``test-power-low-load`` rejected its four bad inputs, and
``test-power-low-load-run`` stopped on a run that the bench lacks::

    error run: power.workload is plusargs, or one of the bench's runs: test=workload, ...
    test-power-low-load-run: low_load_missing_run rejected

The IR drop was not taken at low load.
