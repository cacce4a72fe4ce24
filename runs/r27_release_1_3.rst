.. ============================================================================
.. r27_release_1_3.rst
.. Release 1.3: sign-off with the figures recorded
.. ============================================================================

====================================================
r27: release 1.3, sign-off with the figures recorded
====================================================

Run r27 built both levels of release 1.3 from a clean clone of commit
``0aebe37`` into an empty ``build/``, with the locked limits beside the
clone, and renewed ``runs/signoff.csv`` with::

    make signoff SIGNOFF_FLAGS=--record

It ran for 79.0 minutes, the last 43 of them beside run r28, and exited 0: both levels to GDS at the
default 8 threads, the sign-off command on both levels, ``make
project-checks``, ``make regress`` and ``make -j 4 handoff
test-handoff-check``. Run r28 ran the same on commit ``1112887``, which adds
this record, with ``--release``.

1 Sign-off
==========

::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS felis_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels, and the goals check with 3 of 3
goals at the partition and 5 of 5 at the top. Both routed DEFs have the
sha256 of the third trial of run r26 (``8c62a4a6...`` for ``rtr_port`` and
``95e1d342...`` for ``felis_rtr``). The bench ran every run at 0.909 ns.

.. table:: Sign-off figures of run r27 at 909 ps

   ==============================  ==============  ==============
   Figure                          ``rtr_port``    ``felis_rtr``
   ==============================  ==============  ==============
   Setup at SS                     +46.5 ps        +28.7 ps
   Setup at TT and FF              +82.3, +102.2   +123.4, +173.1
                                   ps              ps
   Hold at SS                      +8.3 ps         +18.2 ps
   Hold at FF                      +2.23 ps        +2.64 ps
   Power at the workload           21.81 mW        112.60 mW
   Cell area                       3,553.8 um2     4,470.2 um2
   Placed cells                    21,792          27,341
   Static IR drop                  0.168%          1.545%
   Clock skew                      15.8 ps         12.1 ps
   Throughput                      1,408.1 Gb/s    1,408.1 Gb/s
   Mutants caught, all, control    29/30, 18/20    28/30 (2 proved
                                                   equivalent), 20/20
   Synthesized cells, all levels   --              88,238
   ==============================  ==============  ==============

The partition's worst setup path runs from ``xb_valid`` to a clock gate of
its output register (+46.5 ps), and its register-driven outputs follow at
+48.8 ps (``cred_count``). The top's worst runs from ``loc_out_ready[0]``
into the local output register (+28.7 ps). The worst hold paths are shift
hops at both levels.

2 Project checks
================

Every project check passed, and every bad input failed as it should::

    flat slow  func  setup wns    24.0 tns       0.0  hold wns    15.7 tns       0.0
    flat fast  func  setup wns   162.9 tns       0.0  hold wns     3.1 tns       0.0
    PASS  insertion_delay    slow func  clk_core   flat          330.6 ps       limit  600.0 ps
    PASS  skew               slow func  clk_core   flat           19.1 ps       limit  100.0 ps
    PASS  arrival_difference fast func  clk_core   u_port_ym      19.9 ps       limit   40.0 ps
    PASS  latency_error      slow func  clk_core   u_port_yp       6.0 ps       limit   20.0 ps
    xbar hold: fast shortest path 72.1 ps to u_port_yp/xb_flit[196] from u_inject.u_queue.u_st_bank.g_slice[3].bits[4]$_DFF_P_, 51.4 ps least after the capturing partition's mean clock; budget 30.0 ps needs 70.0 ps
    gate setup rtr_port 7_route: 76 gates, 0 below 20 ps, 0 not timed; lead 26.2 to 78.6 ps, mean 66.9
    gate setup felis_rtr 7_route: 100 gates, 0 below 20 ps, 0 not timed; lead 27.1 to 73.6 ps, mean 58.7
    PASS  hold_buffers_shift: hold buffers on shift paths 143 (4 x 32 + 1 x 15), goal at most 3500
    floorplan rtr_port: utilization 53.1% of 7890 um2 (rows 6659 um2)
    floorplan felis_rtr: utilization 47.4% of 10428 um2 (rows 6631 um2)
    assertion mutant rtr_port_11: a_last_load_held fired, RTL passed
    assertion mutant felis_rtr_11: a_out_held fired, RTL passed
    proof rtr_port_94: PASS, expected PASS
    proof rtr_port_97: PASS, expected PASS

The scan shift simulation passed through every chain of both levels, the
first-read check after resets passed every case at every seed, and
``make equiv-release`` proved the three changed modules equal to release
1.2. After the run, ``make power-split-port power-split-top`` split the
power of both levels by role (the README's table of release 1.3 against
1.2).

3 Regression and hand-off
=========================

``make regress`` ran each of the bench's 12 runs at 40 seeds in Verilator,
in Verilator from a random start and in the four-state simulator, and
three seeds of each on the routed netlists, at both core periods, with no
failing seed::

    regress release-0.909 verilator: 480 of 480 runs passed at 0.909 ns in 158 s
    regress release-0.909 verilator-random: 480 of 480 runs passed at 0.909 ns in 143 s
    regress release-0.909 four-state: 480 of 480 runs passed at 0.909 ns in 127 s
    regress release-1.0 verilator: 480 of 480 runs passed at 1.0 ns in 202 s
    regress release-1.0 verilator-random: 480 of 480 runs passed at 1.0 ns in 202 s
    regress release-1.0 four-state: 480 of 480 runs passed at 1.0 ns in 120 s
    regress netlist-0.909 four-state-netlist: 36 of 36 runs passed at 0.909 ns in 275 s
    regress netlist-1.0 four-state-netlist: 36 of 36 runs passed at 1.0 ns in 232 s

Its fault tests, the reopen tests and the period checks failed as they
should. ``make handoff`` listed 29 files at layout commit ``8c9db50``, the
last commit of the layout's inputs, with ``clk_core`` at 909 ps and the
partition's output delay of 709 ps in the delivered SDC, and its 12 SDC
sessions agreed with the project's within 0.1 ps.

4 Not run
=========

- Flat timing at the typical corner, netlist simulations with delays and
  the scan capture cycle, as in the runs before.
- The IR drop at low load.
