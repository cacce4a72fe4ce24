.. ============================================================================
.. r23_release_1_2.rst
.. Release 1.2: sign-off with the figures recorded
.. ============================================================================

====================================================
r23: release 1.2, sign-off with the figures recorded
====================================================

Run r23 built both levels of release 1.2 from a clean clone of commit
``b8203dd`` into an empty ``build/``, with the locked limits beside the
clone, and renewed ``runs/signoff.csv``. Commit ``b8203dd`` merges the
release 1.2 work into the main line: the three changes of run r22 and the
commits that moved the router's own options into tool hooks, whose DEFs
were shown byte-identical before.

1 Runs
======

The sign-off command does not take ``--release`` and ``--record`` together.
An earlier attempt on the same sources with both stopped, after both
levels had been built, with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was therefore written by::

    make signoff SIGNOFF_FLAGS=--record

It ran for 52.6 minutes and exited 0: both levels to GDS at the default 8
threads, the sign-off command on both levels, ``make project-checks``,
``make regress`` and ``make -j 4 handoff test-handoff-check``.

::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS felis_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels. Both routed DEFs have the sha256 of
run r22's (``f87a5511...`` for ``rtr_port`` and ``70a225ea...`` for
``felis_rtr``), and every figure of the two reports equals run r22's, so
the tables of ``runs/r22_release_1_2.rst`` hold for this run. The goals
check passed with 2 of 2 goals at the partition and 7 of 7 at the top. The
bench's runs took 63.0 s at the partition and 62.3 s at the top. The
mutation check caught 29 of 30 and 18 of 20 of the partition and 30 of 30 and 19 of
20 of the top, with the survivors of run r22.

.. table:: Sign-off figures of run r23

   ==============================  ==============  ==============
   Figure                          ``rtr_port``    ``felis_rtr``
   ==============================  ==============  ==============
   Setup at SS                     +32.2 ps        +65.4 ps
   Hold at SS                      +9.8 ps         +17.5 ps
   Hold at FF                      +0.71 ps        +0.81 ps
   Power at the workload           20.61 mW        105.86 mW
   Cell area                       3,519.7 um2     4,393.5 um2
   Placed cells                    21,819          26,969
   Static IR drop                  0.195%          1.46%
   Clock skew                      14.1 ps         16.7 ps
   Synthesized cells, all levels   --              88,297
   ==============================  ==============  ==============

2 Project checks, regression and hand-off
=========================================

Every project check passed, and every bad input failed as it should::

    flat slow  func  setup wns    47.8 tns       0.0  hold wns    14.4 tns       0.0
    flat fast  func  setup wns   226.5 tns       0.0  hold wns     1.3 tns       0.0
    PASS  insertion_delay    slow func  clk_core   flat          362.4 ps       limit  600.0 ps
    PASS  skew               slow func  clk_core   flat           27.2 ps       limit  100.0 ps
    PASS  arrival_difference slow func  clk_core   u_port_xp      21.1 ps       limit   40.0 ps
    PASS  latency_error      slow func  clk_core   u_port_xp      12.4 ps       limit   20.0 ps
    xbar hold: fast shortest path 74.4 ps to u_port_yp/xb_flit[202] from u_inject.u_queue.u_st_bank.g_slice[3].bits[10]$_DFF_P_
    PASS  hold_buffers_shift: hold buffers on shift paths 68 (4 x 15 + 1 x 8), goal at most 3500
    scan_shift: 14 passed, 0 failed      (partition, each of two runs)
    scan_shift: 63 passed, 0 failed      (top, each of two runs)

``make regress`` ran each of the bench's 12 runs at 40 seeds in Verilator,
in Verilator from a random start and in the four-state simulator, and
three seeds of each on the routed netlists, with no failing seed. Its fault
tests and the reopen tests failed as they should. ``make handoff`` listed
26 files at layout commit ``18c2527``, the last commit of the layout's
inputs, and its 12 SDC sessions agreed with the project's within 0.1 ps.

At ``b8203dd`` the project checks did not yet hold the clock-gating setup
check or the first-read check after resets. Both ran on the build of this
run after it, with their bad inputs, and passed::

    gate setup rtr_port 6_cts: 76 gates, 0 below 20 ps, 0 not timed; lead 27.2 to 84.2 ps, mean 64.8
    gate setup felis_rtr 6_cts: 100 gates, 0 below 20 ps, 0 not timed; lead 26.4 to 71.8 ps, mean 58.0
    gate setup rtr_port 7_route: 76 gates, 0 below 20 ps, 0 not timed; lead 26.8 to 83.5 ps, mean 65.6
    gate setup felis_rtr 7_route: 100 gates, 0 below 20 ps, 0 not timed; lead 26.3 to 73.2 ps, mean 59.2
    reset-read: every case passed at every seed
    test-reset-read: both bad inputs failed the check

Commit ``f8d56e2`` adds both to ``make project-checks``, and commit
``9744380`` adds the partition's published latency of each corner to the
hand-off set. Run r24 signs off with them.

3 Not run
=========

- Flat timing at the typical corner, netlist simulations with delays and
  the scan capture cycle, as in the runs before.
- The IR drop at low load.
