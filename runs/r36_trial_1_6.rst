.. ============================================================================
.. r36_trial_1_6.rst
.. Trial layouts of release 1.6
.. ============================================================================

=====================================================
r36: trial layouts of release 1.6
=====================================================

Run r36 holds the first layouts of release 1.6, made by ``make final-port
final-top`` at eight threads from the RTL that holds release 1.5's
ignored writes and the two mends: the link output's count clear in the
link's first down cycle and the register block's copy start and read-data
clear under a bus reset asserted at any time. Pins, spare groups, flow
scripts and constraints are those of release 1.4. Slack is the sign-off
command's slack check (``--only slack,electrical``) and flat timing the
project's ``make check-goals``, not whole sign-off runs.

1 First layout
==============

With the RTL of commit ``ff9d5b5``, in which the link-state clear was a
priority branch of the count, the partition signed off at +6.0 ps of setup
against its goal of +10 ps, and the flow's routed figure was +5.1 ps::

    figures: period_ns=0.909 setup_slack_ns=0.005969 hold_slack_ns=0.002647

Every one of the worst paths ran from a crossbar input into a send credit
count. The first came from ``xb_vc[1]`` at the input's 629 ps through a
port buffer, NOR3, NAND2, AO22, NOR2, XOR2 and the clear's AND2 into
``u_output.g_vc[1].count[4]``, 192 ps of logic. Synthesis had merged the
spend into the count's decrement behind the late input, so the crossbar
valid and VC were no longer the last select of the next count, as the RTL
comment asked. The flow's setup repair at 30 ps could not shorten the chain.

2 Second layout
===============

Commit ``03f8329`` folds the clear into both outcomes of the count (kept
and spent), so that the spend selects between two values that are ready
early. The function is the same. The partition's routed setup rose to
+24.0 ps in the flow, and the sign-off command's slack check read::

    rtr_port   figures: period_ns=0.909 setup_slack_ns=0.035131 hold_slack_ns=0.002512
    felis_rtr  figures: period_ns=0.909 setup_slack_ns=0.034911 hold_slack_ns=0.003141

Flat timing of both levels::

    PASS  flat_setup: flat setup +31.3 ps (slow func), goal at least +10.0 ps
    PASS  flat_hold: flat hold +3.2 ps (fast func), goal at least +0.0 ps
    PASS  hold_buffers_shift: hold buffers on shift paths 129 (4 x 25 + 1 x 29), goal at most 3500

.. table:: Trial figures against release 1.4 (run r30)

   ======================  ===========  ===========
   Figure                  Run r30      Run r36
   ======================  ===========  ===========
   Setup, partition        +38.3 ps     +35.1 ps
   Setup, top              +18.7 ps     +34.9 ps
   Setup, flat             +13.6 ps     +31.3 ps
   Hold at FF, partition   +2.71 ps     +2.51 ps
   Hold at FF, top         +2.81 ps     +3.14 ps
   Hold at FF, flat        +3.1 ps      +3.2 ps
   ======================  ===========  ===========

The top's slack and flat setup are not compared path by path here; run r37
gives the worst paths of the released layout.

3 Function checks
=================

The sign-off command's lock, design, bench, coverage and mutants checks of
the partition's configuration passed on the RTL of commit ``03f8329``. Its
mutants check left four survivors of the partition's control draw and
draw of all logic: 11 (the last prefetch entry, as in release 1.4), 94 (a
constant bit of ``count_spent`` of VC 3, which leaves that count at 2 in the
first down cycle after a flit sent in the last up cycle), and 95 and 98,
the reset conditions of ``in_up`` and ``up_delay1`` that releases 1.3 to
1.5 drew as 94 and 97. Survivor 94 is new; it fires the check of
``tb/formal/link_output_checks.sv`` in the ``link_down`` run, which
``make assertion-mutants`` runs.

Not run: the sign-off command's whole runs, the regression and the
project's other checks, which run r37 makes.
