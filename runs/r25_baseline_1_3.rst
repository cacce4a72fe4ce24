.. ============================================================================
.. r25_baseline_1_3.rst
.. Release 1.2 at 909 ps, the baseline of release 1.3
.. ============================================================================

===================================================
r25: release 1.2 at 909 ps, the baseline of 1.3
===================================================

Run r25 is the baseline of release 1.3 (*Felis-RTR plan*, section 17). It
has three parts. The routed and extracted layouts of release 1.2, the
databases of run r24 (commit ``fc77473``), were timed with the constraints
of commit ``3ef2659`` and ``clk_core`` set to 909 ps, and their power was
measured with the workload at 0.909 ns. The release 1.2 RTL and flow then
went through the clock tree and global route at 909 ps, first with the
release 1.2 port budgets and then with those of commit ``f50ef25``, which
go on to routing. Each part ran the sign-off command with ``--only slack,
power`` or ``--only timing,power``, not whole runs.

1 Release 1.2 layouts at 909 ps
===============================

The sign-off command's slack check failed at both levels::

    fail output_setup/func/SS: -0.058798 ns (at least 0), u_input.ir_valid$_SDFF_PP0_/QN to cnt_in; 347 of 623 endpoints miss, by 15.07 ns in all
    fail setup/func/SS: -0.057763 ns (at least 0), xb_valid to u_output.g_vc[0].count[1]$_SDFF_PP0_/D; 60 of 11134 endpoints miss, by 1.299 ns in all
    fail setup/func/SS: -0.02564 ns (at least 0), xm_out_up to u_port_xm/out_up; 240 of 15304 endpoints miss, by 2.432 ns in all
    fail min_period/func/SS: -0.009146 ns (at least 0), u_port_xm/clk_core; 4 of 4 endpoints miss, by 0.03658 ns in all

The first two lines are the partition's, the last two the top's. The
partition's timing view, written at 1.0 ns, gives a minimum period of
918.1 ps. Flat timing (``flow/flat_timing.tcl``, one corner and mode a
session) read::

    flat slow  func  setup wns   -43.2 tns   -5901.9  hold wns    14.4 tns       0.0
    flat fast  func  setup wns   135.5 tns       0.0  hold wns     1.3 tns       0.0

The clock-gating setup check (``flow/gate_setup.tcl``) failed 10 gates of
the partition after the tree and 6 routed, and 4 of the top at both
stages::

    gate setup rtr_port 6_cts: 76 gates, 10 below 20 ps, 0 not timed; lead 27.2 to 84.2 ps, mean 64.8
    gate setup felis_rtr 7_route: 100 gates, 4 below 20 ps, 0 not timed; lead 26.3 to 73.2 ps, mean 59.2

The failing banks are ``u_output.u_out_bank`` (-60.2 ps after the tree,
-49.4 ps routed), ``u_queue.g_prefetch[2].u_prefetch.g_entry[0].u_flit_bank``
(-9.1 ps) and ``u_eject.u_out_bank`` at the top (-7.1 and -8.4 ps). The
power check ran the workload at 0.909 ns::

    pass total: 21.75 mW on the run test=workload, mode func, corner TT
    pass period/clk_core: the workload test=workload runs clk_core at 0.91 ns, and the mode func signs it off at 0.909 ns
    pass total: 24.82 mW on the run test=workload, mode func, corner TT

The second figure is the top's, which counted the partitions at zero, as
they had no whole run at 909 ps. The router draws 24.82 + 4 x 21.75 =
111.82 mW, 5.6% more than the 105.86 mW of release 1.2 at 1.0 GHz.

.. table:: Release 1.2 layouts at 1.0 ns (run r24) and at 909 ps (run r25)

   ==================================  ===============  ===============  ===============  ===============
   Figure                              Partition, r24   Partition, r25   Top, r24         Top, r25
   ==================================  ===============  ===============  ===============  ===============
   Setup at SS                         +32.2 ps         -58.8 ps         +65.4 ps         -25.6 ps
   Hold at FF                          +0.71 ps         +0.71 ps         +0.81 ps         +0.81 ps
   Power at the workload               20.61 mW         21.75 mW         105.86 mW        111.82 mW
   ==================================  ===============  ===============  ===============  ===============

2 Classes
=========

``make setup-classes`` sorts the endpoints into the classes of the plan.
The table gives WNS, TNS and failing endpoints of each class on the
release 1.2 layouts at 909 ps, from a session that read each level's
database and extraction with ``flow/reports.tcl`` (the top's WNS there is
-33.5 ps against sign-off's -25.6 ps), and after the tree in the flow with
the release 1.2 budgets, in which the partition stopped at global route at
-87.5 ps.

.. table:: Setup by class at 909 ps (WNS ps, TNS ps, failing endpoints)

   ==========================  ===========================  ===========================
   Class                       Release 1.2 layouts          Flow at 1.2 budgets, tree
   ==========================  ===========================  ===========================
   Partition: allocation       -69.4, -4,947.4, 76          -84.9, -5,469.0, 76
   Partition: traversal        -71.5, -17,079.4, 287        -72.4, -18,145.9, 288
   Partition: grant fan-out    -27.0, -372.5, 33            none
   Partition: link             -27.9, -261.3, 15            -9.2, -46.7, 11
   Partition: clock gates      -49.4, -190.7, 5             -62.2, -263.7, 5
   Partition: other            -72.8, -290.9, 7             -84.2, -419.4, 8
   Top: local port             -33.5, -3,292.1, 251         --
   Top: link                   -31.1, -114.2, 4             --
   Top: clock gates            -8.4, -22.4, 4               --
   ==========================  ===========================  ===========================

The worst paths, by their parts (launch is clock to output):

* ``u_output.g_vc[1].count[0]`` to ``cred_count[5]``: clock at 211.8 ps, launch
  75.8 ps, 53.3 ps in two cells, 1.4 ps of wire. Traversal and the counters'
  outputs are alike. Only the 59 ps that the release 1.2 budget leaves fails
  them.
* ``gnt_vc[0]`` to ``u_input.g_vc[0].owed[4]``: 588.5 ps in 14 cells and 10.2
  ps of wire, after an input delay of 250 ps.
* ``out_up`` to ``u_input.g_vc[2].owed[2]``: 449.9 ps in 15 cells after 385 ps.
* ``xb_valid`` to the gates of ``u_output.u_out_bank``: 56.6 ps in two cells
  after 720 ps.
* ``u_inject.u_ir_bank`` to ``u_inject.u_rc_bank`` at the top: clock at 317.9
  ps, launch 103.0 ps, 797.7 ps in 26 cells, 3.1 ps of wire.
* ``loc_out_ready[1]`` to the gates of ``u_eject.u_out_bank``: 207.7 ps in 8
  cells after 500 ps.

3 Release 1.2 RTL and flow at 909 ps
====================================

Commit ``f50ef25`` sets the partition's budgets of the plan's section 17.2.
With them, the flow's own figures (setup at SS with its 30 ps uncertainty)
were:

.. table:: Flow at 909 ps with the new budgets (commit ``f50ef25``)

   ==============  ==============  ==============  ==============  ==============
   Level           Tree            Global route    After repair    Detailed route
   ==============  ==============  ==============  ==============  ==============
   ``rtr_port``    +5.4 ps         -25.5 ps        +6.7 ps         +9.9 ps
   ``felis_rtr``   +37.4 ps        +35.3 ps        +35.3 ps        +40.1 ps
   ==============  ==============  ==============  ==============  ==============

No endpoint failed after the tree. The partition's closest classes there
were its register-driven outputs (allocation +6.6 ps, counters +5.4 ps,
traversal +14.3 ps) and the grant fan-out (+28.5 ps). A fresh global route
put one grant fan-out endpoint at -25.5 ps, which repair at global route
took back.

The routed baseline then went through the sign-off command's slack check at
both levels, the partition's power check, and flat timing:

.. table:: Routed baseline at 909 ps (commit ``f50ef25``)

   ==============================  ===============  ===============  ===============
   Figure                          ``rtr_port``     ``felis_rtr``    Flat
   ==============================  ===============  ===============  ===============
   Setup at SS                     +26.0 ps         +40.9 ps         +36.3 ps
   Hold at FF                      -0.24 ps         +0.63 ps         +1.1 ps
   Power at the workload           21.98 mW         not run          --
   ==============================  ===============  ===============  ===============

The partition failed hold at FF, in both modes, on one shift hop::

    fail hold/func/FF: -0.000238 ns (at least 0), u_queue.g_prefetch[1].u_prefetch.g_entry[0].u_flit_bank.g_slice[1].bits[5]$_DFF_P_/QN to u_queue.g_prefetch[1].u_prefetch.g_entry[2].u_flit_bank.g_slice[1].bits[5]$_DFF_P_/SI; 1 of 11134 endpoints miss, by 0.000238 ns in all

The flow repairs shift hops on extracted wires to 1 ps, and sign-off's
extraction read this one 1.24 ps lower. The top's power check stopped, as
the partition's report was not in the folder it reads.

The routed baseline holds 3,564.1 um2 of cells in the partition (+1.3%)
and 4,458.7 um2 at the top (+1.5%), with 13.3% and 9.0% of its cells in
SLVT. Every gate passed the clock-gating check after the tree and routed,
with 40.0 ps at ``u_output.u_out_bank`` and 34.8 ps at ``u_eject.u_out_bank``
as the worst.

4 Testbench at 0.909 ns
=======================

The locked testbench ran over the seed regression on the release 1.2 RTL
with the design file at 0.909 ns, ``make regress-release`` at both core
periods with ``clk_fabric`` at 2.0 ns (the regression of commits ``e6677b1``
and ``6f5768b``), and no run failed::

    0.909 ns   Verilator 480 of 480, from a random start 480 of 480, four-state 480 of 480
    1.0 ns     Verilator 480 of 480, from a random start 480 of 480, four-state 480 of 480

Throughput at 0.909 ns was 1,408.1 Gb/s, and the bench's reopen bound after
a core reset B+55 against B+51 at 1.0 ns, with the design reopening at
B+9. The kept fault of the reopen test, which reopened at B+53, lay within
the bound at 0.909 ns, so it now reopens at B+57, past both bounds.

The goals of release 1.3 were set from this run in commit ``611280d``,
before the first trial.

5 Not run
=========

Neither part was a whole sign-off run. Routing, DRC, LVS, IR drop,
function and equivalence were not run on the layouts at 909 ps, nor the
typical corner of flat timing.
