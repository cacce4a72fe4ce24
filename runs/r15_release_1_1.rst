.. ============================================================================
.. r15_release_1_1.rst
.. Release 1.1: sign-off of the partition, the released top and the ECO top
.. ============================================================================

=============================================================
r15: release 1.1, sign-off from a clean clone
=============================================================

Release 1.1 was built and judged from a clean clone of commit b66127f into an
empty ``build/``, with the locked limits beside the clone, by one command::

    make signoff

It ran from 17:52 to 18:42 (49.5 minutes) and exited 0. It built the
partition and the released top from synthesis to GDS (17:53 and 17:55), then
the patched copy, its synthesis and the ECO stage on the released top's
routed database (17:56), and ran in turn:

- ``signoff run signoff/rtr_port.toml --release``;
- ``signoff run signoff/felis_rtr.toml --release``, the released top;
- ``signoff run signoff/felis_rtr_eco1.toml --release``, the top of 1.1;
- ``make project-checks``, the released levels' own checks with their bad
  inputs;
- ``make eco1-checks``, the ECO top's own checks;
- ``make -j 4 handoff test-handoff-check``, the 1.1 hand-off set.

The working tree of the clone had no change after the run.

1 Verdicts
==========

::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS felis_rtr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed in all three runs, and the record check compared every
figure with ``runs/signoff.csv``. Antenna is not applicable because the kit
has no antenna rules, ``rebuilt`` and ``faults`` because none is listed, and
``frozen``, ``levels`` and ``goals`` of the partition because it freezes and
reads nothing and sets no goal.

.. table:: Sign-off figures

   ===========================  ============  ============  ==============
   Figure                       rtr_port      felis_rtr     felis_rtr_eco1
   ===========================  ============  ============  ==============
   Setup at SS, func            +6.6 ps       +40.4 ps      +40.3 ps
   Hold at FF                   +13.9 ps      +13.8 ps      +7.2 ps
   Timed endpoints              23,378        33,214        33,262
   Wire length                  241,622 um    362,227 um    365,700 um
   Power (workload)             25.2 mW       129.6 mW      129.6 mW
   Static IR drop (VDD)         0.17%         1.79%         1.79%
   Lines, branches covered      100%, 100%    100%, 99.5%   100%, 99.5%
   Mutants caught, all logic    28 of 30      29 of 30      29 of 30
   Mutants caught, control      18 of 20      19 of 20      19 of 20
   ECO cells added, removed,    --            --            145, 27, 0
   moved
   ===========================  ============  ============  ==============

The ECO top's frozen check found no change of ports, pins, pin order or
outline against the released top's routed DEF, and its goals held (145
added of at most 290, 27 removed of at most 27, none moved). Its survivors
are 19 of the whole draw (a clock gate's test enable) and 96 of the control
draw (the bypass of a queue in ``u_port_xp``), the same mutants that the
released top leaves as 17 and 96; the README gives their checks.

2 Project checks
================

Every project check passed, and every bad input failed as it should.

.. table:: Project checks of the run

   =====================================  =================================================
   Check                                  Result
   =====================================  =================================================
   Flat timing, released top              SS setup +31.7 ps, FF hold +14.1 ps, both modes
   Flat timing, ECO top                   SS setup +31.7 ps, FF hold +8.6 ps, both modes
   Flat clock, ECO top                    32 figures within target: insertion 311.2 ps,
                                          skew 19.4 ps (``clk_core``, FF) and 19.6 ps
                                          (``clk_fabric``, SS), arrival difference
                                          11.7 ps, latency error 4.9 ps
   Scan shift, partition and both tops    14 and 63 of 63 passed, every SRAM clock running
   Four-state runs after reset            no control output X or Z at any level
   Cell shares, ECO top                   hold buffers 6.13%, SLVT 5.39%
   Bump feed points, both tops            equal to ``signoff/felis_rtr_bumps.toml``
   Equivalence, released top              EQUIVALENT; three faulty copies NOT-EQUIVALENT
   Equivalence, ECO top against its RTL   EQUIVALENT
   Proofs and assertion mutants           passed, with their bad inputs failing
   Hand-off SDC check                     12 sessions within 0.1 ps; the changed port
                                          delay rejected
   =====================================  =================================================

The hand-off listing starts ``# Felis-RTR release 1.1 hand-off set, listed
at b66127f`` and gives layout commit e6999b8. Its ``felis_rtr.gds`` and
``rtr_port.gds`` have the sha256 of the ECO top's and the partition's
``final.gds`` (``11c59259297a...`` and ``d143453ec354...``). The branch
report gave the figures of ``runs/r14_eco1.rst``, section 3, unchanged.

3 Not run
=========

Flat timing at the typical corner, netlist simulations with delays, and the
scan capture cycle were not run. The ECO's layout and its own checks are not
part of CI.

``.ci/run`` on a clean clone of commit 7656549, which adds documents and
records to b66127f, with an empty HOME, exited 0 in 23 minutes 5 seconds.

After this run ``reset_core`` and ``reset_fabric`` of the ECO's bench were
given a random start state, as ``reset_both`` had, and the release was
signed off again from a clean clone in run r16, whose figures the README
gives.
