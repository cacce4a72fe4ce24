.. ============================================================================
.. r30_release_1_4.rst
.. Release 1.4: sign-off with the figures recorded
.. ============================================================================

====================================================
r30: release 1.4, sign-off with the figures recorded
====================================================

Run r30 built both levels of release 1.4 from a clean clone of commit
``1e082f8`` into an empty ``build/``, with the locked limits beside the
clone, and renewed ``runs/signoff.csv`` with::

    make signoff SIGNOFF_FLAGS=--record

It ran for 55 minutes and exited 0: both levels to GDS at the default 8
threads, the sign-off command on both levels, ``make project-checks``,
``make regress`` and ``make -j 4 handoff test-handoff-check``. Run r31 ran
the same on the commit that adds this record, with ``--release``.

1 Sign-off
==========

::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS felis_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels, and the goals check with every goal.
Both routed DEFs have the sha256 of the trial, run r29 (``e387e1b6...`` for
``rtr_port`` and ``8e728910...`` for ``felis_rtr``). The bench ran every
run at 0.909 ns. No check objected to the spare cells, so neither
configuration lists an exception for them.

.. table:: Sign-off figures of run r30 at 909 ps

   ==============================  ==============  ==============
   Figure                          ``rtr_port``    ``felis_rtr``
   ==============================  ==============  ==============
   Setup at SS                     +38.3 ps        +18.7 ps
   Setup at TT and FF              +77.1, +99.4    +120.0, +174.7
                                   ps              ps
   Hold at SS                      +13.7 ps        +17.2 ps
   Hold at FF                      +2.71 ps        +2.81 ps
   Power at the workload           22.02 mW        113.90 mW
   Cell area, spares included      3,570.7 um2     4,515.0 um2
   Spare cells                     351, 31.1 um2   408, 34.5 um2
   Placed cells, spares apart      21,852          27,655
   Static IR drop                  0.185%          1.560%
   Clock slew at TT                32.7 ps         30.4 ps
   Throughput                      1,408.1 Gb/s    1,408.1 Gb/s
   Mutants caught, all, control    29/30, 18/20    28/30 (2 proved
                                                   equivalent), 20/20
   Synthesized cells, all levels   --              88,249
   ==============================  ==============  ==============

The partition's worst setup path runs from the input register's
``ir_valid`` to the ``cnt_in`` output (+38.3 ps), and its worst path into a
register from ``xb_valid`` into an output credit counter (+40.1 ps). The top's worst runs from ``loc_out_ready[1]`` into the
ejection register (+18.7 ps). The worst hold paths are shift hops at both
levels.

2 Project checks
================

Every project check passed, and every bad input failed as it should::

    floorplan rtr_port: pins against table: 1203 of 1203 exact, 0 not in the table
    floorplan rtr_port: spare groups: 27 of 27 complete, fixed, tied and open, 0 without a flop (goal 27, 0 without a flop)
    floorplan felis_rtr: pins against table: 2853 of 2853 exact, 0 not in the table
    floorplan felis_rtr: die links: 2176 of 2176 exactly in front of their partition pins
    floorplan felis_rtr: die link neighbours: 0 without a free slot
    floorplan felis_rtr: spare groups: 32 of 32 complete, fixed, tied and open, 8 without a flop (goal 32, 8 without a flop)
    flat slow  func  setup wns    13.6 tns       0.0  hold wns    11.9 tns       0.0
    flat fast  func  setup wns   168.2 tns       0.0  hold wns     3.1 tns       0.0
    flat slow func unconstrained endpoints 0, spare flops apart 0 (of 132 spare flops)
    PASS  insertion_delay    slow func  clk_core   flat          333.7 ps       limit  600.0 ps
    PASS  skew               slow func  clk_core   flat           23.4 ps       limit  100.0 ps
    xbar hold: fast shortest path 73.9 ps to u_port_ym/xb_flit[34] from u_port_xm/u_queue.u_st_bank.g_slice[0].bits[34]$_DFF_P_, 57.0 ps least after the capturing partition's mean clock; budget 30.0 ps needs 70.0 ps
    gate setup rtr_port 7_route: 76 gates, 0 below 20 ps, 0 not timed; lead 28.5 to 85.5 ps, mean 67.9
    gate setup felis_rtr 7_route: 100 gates, 0 below 20 ps, 0 not timed; lead 29.0 to 74.0 ps, mean 59.5
    cell shares: spare cells 351, 31.1 um2, 0 of them SLVT, counted in neither share; cell area with spares 3570.7 um2
    cell shares: spare cells 408, 34.5 um2, 0 of them SLVT, counted in neither share; cell area with spares 4515.0 um2
    PASS  flat_setup: flat setup +13.6 ps (slow func), goal at least +10.0 ps
    PASS  flat_hold: flat hold +3.1 ps (fast func), goal at least +0.0 ps
    PASS  hold_buffers_shift: hold buffers on shift paths 163 (4 x 37 + 1 x 15), goal at most 3500

The scan chains, stitched again along the tree, hold the flops of release
1.3 and no spare (1,343 to 1,344 flops on the partition's chains, 1,545 to
1,546 and 101 at the top), and the scan shift simulation passed through
every chain of both levels. The first-read check after resets passed every
case at every seed, both levels' equivalence proofs and ``make
equiv-release`` passed, and the assertion-mutant and proof runs caught
every survivor.

3 Regression and hand-off
=========================

``make regress`` ran each of the bench's 12 runs at 40 seeds in Verilator,
in Verilator from a random start and in the four-state simulator, and
three seeds of each on the routed netlists, at both core periods, with no
failing seed::

    regress release-0.909 verilator: 480 of 480 runs passed at 0.909 ns in 110 s
    regress release-0.909 verilator-random: 480 of 480 runs passed at 0.909 ns in 101 s
    regress release-0.909 four-state: 480 of 480 runs passed at 0.909 ns in 57 s
    regress release-1.0 verilator: 480 of 480 runs passed at 1.0 ns in 106 s
    regress release-1.0 verilator-random: 480 of 480 runs passed at 1.0 ns in 102 s
    regress release-1.0 four-state: 480 of 480 runs passed at 1.0 ns in 54 s
    regress netlist-0.909 four-state-netlist: 36 of 36 runs passed at 0.909 ns in 153 s
    regress netlist-1.0 four-state-netlist: 36 of 36 runs passed at 1.0 ns in 168 s

Its fault tests, the reopen tests and the period checks failed as they
should. ``make handoff`` listed 33 files, the pin and spare tables of both
levels among them, at layout commit ``0d33523``, the last commit of the
layout's inputs, and its 12 SDC sessions agreed with the project's within
0.1 ps.

4 Not run
=========

- Flat timing at the typical corner, netlist simulations with delays and
  the scan capture cycle, as in the runs before.
- The IR drop and power at low load.
