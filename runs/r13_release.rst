.. ============================================================================
.. r13_release.rst
.. Release 1.0: sign-off of both levels from a clean clone
.. ============================================================================

===================================================
r13: release 1.0, sign-off from a clean clone
===================================================

Release 1.0 was built and judged from a clean clone of commit dd1473c into
an empty ``build/``, by ``make signoff``, which builds both levels from
synthesis to GDS and runs ``signoff run ... --release`` on each level, then
the project's checks (``make project-checks``) and the hand-off set
(``make handoff`` with its SDC check). The later commits change documents
and records only, and no layout input.

1 Commands and attempts
=======================

.. table:: Runs of ``make signoff`` on the clean clone

   =======  ==============  ========  ==========================================
   Attempt  Wall time       Exit      What it did
   =======  ==============  ========  ==========================================
   1        10:27 to 11:07  0         both levels to GDS, sign-off, project
            (40 min)                  checks, hand-off; the sign-off command
                                      found no locked limits beside the clone
                                      and reported its lock check as not
                                      applicable
   2        12:40 to 13:04  0         the same command again in the same clone,
            (24 min)                  with the locked limits beside it: make ran
                                      no synthesis or layout stage, and both
                                      levels passed with the lock check
   =======  ==============  ========  ==========================================

An earlier attempt at this release, on commit 06c58f4, also passed at both
levels, but the recursive make of its project checks remade both layouts
after sign-off (the stamp rule then had a forced prerequisite), so that its
hand-off GDS was not the file that had been signed off. Commit dd1473c
refreshes the content stamps once, as the Makefile is read. In this run the
hand-off GDS files have the same sha256 as ``final.gds`` of each level
(``ed91393b42c9...`` and ``34289fa218a1...``), whose dates are those of
the first attempt's layout stages (10:28:32 and 10:30:35).

2 Sign-off verdicts
===================

The second attempt ended::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first attempt's lines were the same but for ``lock`` among the not
applicable checks, and its figures lines were identical. The antenna check is
not applicable because the ASAP7 kit has no antenna rules; ``frozen`` and
``rebuilt`` because the configurations freeze nothing and list no rebuilt
view; ``faults`` because no fault is listed; ``levels`` and ``goals`` apply
to the top only.

.. table:: Sign-off figures (attempt 2)

   ===========================  ===============  ===============
   Figure                       ``rtr_port``     ``felis_rtr``
   ===========================  ===============  ===============
   Setup at SS, func            +6.6 ps          +40.4 ps
   Hold at FF                   +13.9 ps         +13.8 ps
   Timed endpoints              23,378           33,214
   Wire length                  241,620 um       362,230 um
   Power (workload)             25.2 mW          129.6 mW
   Die area                     8,211.5 um2      43,273 um2
   Synthesized cells            19,694           26,502
   Mutants caught, all logic    28 of 30         29 of 30 (3
                                                 equivalent)
   Mutants caught, control      18 of 20         19 of 20
   ===========================  ===============  ===============

The survivors are ``rtr_port`` 7 and 17 and ``felis_rtr`` 17 of the whole
draw, and ``rtr_port`` 94 and 98 and ``felis_rtr`` 96 of the control draw;
the README gives the check that covers each.

3 Project checks
================

All passed in attempt 1; attempt 2 found their results up to date but for
the netlist simulations, which ran again and passed. Each check's bad
input failed as it should.

.. table:: Project checks

   ============================  ==============================================
   Check                         Result
   ============================  ==============================================
   Flat timing, func             setup +31.7 ps at SS, +205.3 at FF; hold
                                 +35.4 ps at SS, +14.1 at FF
   Flat timing, shift            setup +7,367.5 ps at SS, +7,635.2 at FF;
                                 hold +35.4 ps at SS, +14.1 at FF
   Flat clock figures            32 within their targets: insertion 311.2 ps
                                 (SS) and 186.9 ps (FF), skew flat 19.0 and
                                 19.4 ps, skew in a partition 8.0 and 9.7 ps,
                                 arrival difference up to 11.7 ps, published
                                 latency error up to 4.9 ps
   Scan shift, partition         14 passed in each of two reset states
   Scan shift, top               63 passed in each of two reset states
   Cell shares                   hold buffers 5.20% and 6.14% of cell area,
                                 SLVT 8.26% and 5.40% of cells
   Floorplan and outline         PASS at both levels
   Proofs of survivors           ``rtr_port`` 17, 94 and 98 PASS
   Assertion mutant              ``felis_rtr`` 96: ``a_bypass_order`` fired,
                                 the RTL passed
   Top equivalence               EQUIVALENT (exit 0); the three faulty copies
                                 NOT-EQUIVALENT (exit 1)
   Hand-off SDC check            24 comparisons of worst setup and hold, each
                                 equal to 0.0001 ps; a changed port delay
                                 rejected
   ============================  ==============================================

4 Stage wall times (attempt 1)
==============================

.. table:: Stage times, 8 threads a layout stage

   =================================  ===========
   Stage                              Wall time
   =================================  ===========
   ``rtr_port`` synthesis to GDS and  1 min 28 s
   views
   ``felis_rtr`` synthesis to GDS     1 min 35 s
   ``rtr_port`` sign-off              about 10 min
   ``felis_rtr`` sign-off             about 17 min
   Project checks                     about 6 min
   Hand-off set and its check         about 3.5 min
   =================================  ===========

In attempt 2 the partition's sign-off took 7 min 46 s and the top's 12 min
30 s.

5 Restart by content
====================

On a separate clean clone of 8e677df with the Makefile of dd1473c, after
``make final-port final-top`` had built both levels, a second ``make
final-port final-top`` ran nothing (``make -q`` exit 0). Every RTL file and
the partition's placement script touched without change left ``make -q`` at
exit 0. A comment added to the top's routing script, and then taken out
again, made the next ``make final-port final-top`` rebuild the top from its
routing stage on and nothing of the partition, since the stamp follows each
change of content. ``make --debug=b project-checks`` then ran for ten
minutes without remaking any synthesis or layout stage.

6 Flat timing across both levels
================================

Both routed netlists, the top's SPEF and the partition's SPEF for each of
its four placements, read by ``make flat-timing`` at SS and FF in both
modes (attempt 1, unchanged in attempt 2). Worst path of each report:

.. table:: Worst flat paths

   =====  =====  ======  ==========  ===================================================
   Mode   Check  Corner  Slack (ps)  Path
   =====  =====  ======  ==========  ===================================================
   func   setup  SS      +31.7       ``u_port_xm/u_input.ir_side[4]`` to
                                     ``u_port_xm/rc_valid``
   func   setup  FF      +205.3      ``loc_out_ready[0]`` to ``u_eject.loc_out_flit[241]``
   func   hold   SS      +35.4       ``ahb_hwrite`` to ``u_ctrl.u_regs.ahb_hreadyout``
   func   hold   FF      +14.1       ``ahb_hwrite`` to ``u_ctrl.u_regs.ahb_hreadyout``
   shift  setup  SS      +7,367.5    ``ahb_haddr[11]`` to ``u_ctrl.u_regs.ahb_hrdata[14]``
   shift  setup  FF      +7,635.2    ``ahb_haddr[11]`` to ``u_ctrl.u_regs.ahb_hrdata[14]``
   shift  hold   SS      +35.4       ``ahb_hwrite`` to ``u_ctrl.u_regs.ahb_hreadyout``
   shift  hold   FF      +14.1       ``ahb_hwrite`` to ``u_ctrl.u_regs.ahb_hreadyout``
   =====  =====  ======  ==========  ===================================================

The end of the worst functional setup report at SS
(``flat/reports/slow_func_setup.txt``)::

    Startpoint: u_port_xm/u_input.ir_side[4]$_DFF_P_
    Endpoint: u_port_xm/rc_valid$_SDFF_PP0_
     307.3  307.3   clock network delay (propagated)
      23.9 1201.6 ^ u_port_xm/hold8140/Y (HB1xp67_ASAP7_75t_L)
           1201.7   data arrival time
     263.2 1263.2   clock network delay (propagated)
     -30.0 1233.2   clock uncertainty
      23.4 1256.6   clock reconvergence pessimism
     -23.2 1233.4   library setup time
             31.7   slack (MET)

.. table:: Clock figures of the four placements (``flat/reports/flat_clock.tsv``)

   ===========  ==========  ==========  ===========  ===========  ===========  ===========
   Placement    Skew SS     Skew FF     Arrival      Arrival      Latency      Latency
                                        diff. SS     diff. FF     error SS     error FF
   ===========  ==========  ==========  ===========  ===========  ===========  ===========
   u_port_xm    8.0 ps      9.7 ps      11.0 ps      11.7 ps      4.5 ps       2.3 ps
   u_port_xp    8.0 ps      9.7 ps      11.5 ps      10.7 ps      4.8 ps       2.4 ps
   u_port_ym    8.0 ps      9.7 ps      10.2 ps      10.8 ps      4.9 ps       2.7 ps
   u_port_yp    8.0 ps      9.7 ps      11.2 ps      10.4 ps      4.8 ps       2.4 ps
   ===========  ==========  ==========  ===========  ===========  ===========  ===========

Flat, ``clk_core`` has 311.2 ps of insertion at SS and 186.9 ps at FF and
19.0 and 19.4 ps of skew over its 27,716 pins; ``clk_fabric`` has 64.1 and
37.2 ps of insertion and 1.5 and 1.2 ps of skew. The published latency is
166.5 ps at SS and 102.1 ps at FF.

7 Not run
=========

- Flat timing at the typical corner; the flat runs are at SS and FF.
- The scan capture cycle, and netlist simulations with cell delays.
- Ordering the scan chains along the clock tree.
- Variant C of record r12 at sign-off.
- DRC on the die windows that the sign-off command's draw did not pick
  (36 of 90 windows of the partition and 97 of 484 of the top were run).

8 Continuous integration
========================

``.ci/run`` on a clean clone of cee3a81, with an empty HOME and no other
environment than PATH, ended with exit 0 after 18 min 32 s (13:52:39 to
14:11:11), the top's three faulty copies proved different last.
