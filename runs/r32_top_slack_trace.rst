.. ============================================================================
.. r32_top_slack_trace.rst
.. Top setup of release 1.4: +43.7 against +18.7 ps
.. ============================================================================

======================================================
r32: top setup of release 1.4, +43.7 against +18.7 ps
======================================================

In the trial of release 1.4 (run r29) the sign-off command's slack check of
the top, run alone, read +43.7 ps at SS. The whole runs r30 and r31 read
+18.7 ps, and record r29 and the README took the two for the same layout
and path. This record traces the difference from the reports, scripts and
input digests that the sign-off command left in each output folder.
Nothing was run again.

1 What each run read
====================

The trial's check ran from 19:18 to 19:30 on the trial build, with
``--only electrical,slack`` and its own output folder
(``build/signoff/felis_rtr.t1``). The trial built the top six times (t1,
then t1b to t1f). The check started five minutes after flow t1e had
finished, and 17 to 18 minutes before flow t1f wrote the partition views
and the top layout that were kept, so it read t1e's layout and views.
Flow t1e was the third way of clocking the spare flops in record r29
(joined after the tree to the leaf of the nearest register or clock gate),
with the spare clock script that commit ``ff51836`` added and ``0d33523``
removed. Its log prints that script's line (``Spare flops on the leaf of
the nearest register or clock gate: 24, farthest 11.6 um from it``). The
input digests in each ``report.json`` show the same.

.. table:: Inputs of the top's timing, from each report's digests

   ====================================  ==================  ==================
   Input                                 Trial check         Runs r30 and r31
   ====================================  ==================  ==================
   ``build/felis_rtr/final.def``         ``d2307a0d...``     ``8e728910...``
   Hold cells, port buffers in the DEF   1,322, 2,536        1,590, 2,535
   ``rtr_port_slow.lib`` (final view)    ``a86d88a5...``     ``511bd698...``
   ``rtr_port_fast.lib``                 ``45fc22cc...``     ``c17b1438...``
   ``rtr_port.lef``                      ``f715e969...``     ``f715e969...``
   ``constraints/felis_rtr_func.sdc``    ``e0f8b52a...``     ``e0f8b52a...``
   ``build/felis_rtr/synth/synth.v``     ``8f12e382...``     ``8f12e382...``
   Extracted nets (SS)                   31,955              31,973
   Clock skew, ``clock_skew_ns``         80.7 ps             19.6 ps
   ====================================  ==================  ==================

Flow t1e's own log gives 1,322 hold cells, 2,536 port buffers and 4,520.9
um2, and flows t1, t1b and t1f give 1,590, 2,535 and 4,515.0 um2, the
layout that runs r30 and r31 rebuilt. The partition check of the trial
that ran just before (``rtr_port.t1``, +38.86 ps) also read t1e's partition
(DEF ``f8be072f...``). Record r29's partition figure of +38.3 ps comes from
a later check (``rtr_port.t1f``) on DEF ``e387e1b6...``, which is run r30's.
The project checks run on t1e's layout gave +39.0 ps flat and an 89.0 ps
flat skew inside a partition, the failure for which record r29 dropped that
way.

Everything else was the same in both runs. The timing scripts
(``timing/func/SS/sta.tcl``) differ only in their paths. Both read the
routed partition's final views, not the abstract from before the tree, and
the ASAP7 NLDM SS libraries, whose copied SEQ files have equal digests.
Both took SPEF that the sign-off command extracted from the layout with
``rcx_patterns.rules``, and both timed SS, TT and FF one corner a session.
The SDC sets no ``set_clock_latency`` and no ``-source`` latency. It takes
the port budgets from ``at_mean_arrival``, which puts a ``-reference_pin``
on the register nearest to the mean clock arrival of the layout at hand,
so each run has its own reference register. The effective SDCs that the
two runs wrote at SS (``effective.sdc``) are equal line for line once the
reference pins are set aside.

2 Worst path
============

Both worst paths run from ``loc_out_ready`` (500 ps input delay) into the
ejection output register, but on different bits::

    trial: setup/func/SS: 0.04367 ns (at least 0), loc_out_ready[0] to u_eject.u_out_bank.g_slice[1].bits[3]$_DFF_P_/D
    r30:   setup/func/SS: 0.018747 ns (at least 0), loc_out_ready[1] to u_eject.u_out_bank.g_slice[0].bits[31]$_DFF_P_/D

The table breaks both down from ``timing/func/SS/setup.rpt``, with the
project's flat path of run r30 (``slow_func_setup.txt``) beside them. Run
r31's report is byte for byte run r30's.

.. table:: Worst setup path at SS, func (ps)

   ====================================  ==========  ==========  ==========
   Step                                  Trial       Run r30     Run r30
                                         check       top         flat
   ====================================  ==========  ==========  ==========
   Launch, clock at the reference pin    318.5       314.1       320.1
   Port to D pin                         270.4       292.5       295.0
   Of which a hold cell (HB1xp67)        --          25.1        25.5
   Data arrival                          1,088.9     1,106.6     1,115.1
   Capture clock at the register         274.8       269.7       273.1
   Uncertainty, setup time               30, 21.2    30, 23.3    30, 23.3
   Slack                                 +43.7       +18.7       +13.6
   ====================================  ==========  ==========  ==========

The trial check is better by 25.0 ps: 22.1 ps in the data path, 5.1 ps at
capture and 2.1 ps in setup time, less 4.4 ps at launch, with 0.1 ps lost
to rounding. The trial's
reference pin is ``u_eject...u_entry_bank.g_slice[2].bits[16]``, and run
r30's is ``u_inject.u_queue.u_st_bank.g_slice[2].bits[11]``. Most of the
gap is the hold cell that the release layout's repair put on the D pin of
the register bits in ``g_slice[0]``::

    1    0.6480    0.0170    0.0251    1.1066 ^ hold8302/Y (HB1xp67_ASAP7_75t_L)

It serves the short path into the same pin from the entry register (+26.2
ps of hold at FF with it), and each of run r30's five worst paths carries
one. Without it, run r30's path from port to
pin (267.4 ps) equals the trial's within 3 ps. The t1e layout had 268 fewer
hold cells, and none on its worst path.

3 Cause and the right figure
============================

The +43.7 ps is a real sign-off figure, but of the t1e layout, whose way of
clocking the spare flops was dropped before release. It was never measured on the layout of release
1.4. The record of run r29 placed it next to flat timing and the partition
check, which both ran on flow t1f's layout. The trial build was rebuilt
after the check, so the check's own output folder, with its DEF copy and
digests, is the only record of what it read.

For release 1.4 the top's setup at SS is +18.7 ps, from runs r30 and r31 on
DEF ``8e728910...``. Flat timing of the same layout gives +13.6 ps on the same
endpoint and the same hold cell. Its reference is 6.0 ps later, since the
flat mean also counts the partitions' registers, its data path is 2.5 ps
longer on the project's own extraction, and its capture clock is 3.4 ps
later. The top's hold at FF on that layout is +2.81 ps (run r30), not the
+2.55 ps that record r29 gave.

No sign-off configuration, project script or constraint is at fault, so
none is changed. Record r29, the table of runs and the README are corrected
in a commit of their own.

.. table:: Top level of release 1.4, figures as recorded and as traced

   ==============================  ================  ================
   Figure                          As recorded       Traced
   ==============================  ================  ================
   Setup at SS, top, trial         +43.7 ps          t1e layout only
   Setup at SS, top, release 1.4   +18.7 ps (r30)    +18.7 ps (r30)
   Hold at FF, top, trial          +2.55 ps          t1e layout only
   Hold at FF, top, release 1.4    +2.81 ps (r30)    +2.81 ps (r30)
   Setup at SS, flat               +13.6 ps          +13.6 ps (r30)
   ==============================  ================  ================

4 Not checked
=============

- No timing was run again. The t1e layout cannot be timed again in full,
  because its DEF survives only as the export copy in the check's output
  folder and its partition views were overwritten by flow t1f.
- The t1e views were not compared with the release views beyond their
  digests. The worst path does not touch the partition, and the next path
  into a partition pin (``xm_out_up``) reads +45.4 ps on the t1e layout
  against +41.9 ps in run r30.
- Why hold repair left t1e's worst bit without a hold cell was not
  traced beyond the counts. The spare flops that join leaves after the
  tree raised the top's skew from 19.6 to 80.7 ps, which moves hold
  everywhere.
- Flow t1e's working tree was not recorded. The match with ``ff51836``
  rests on the spare clock script's printed line, and on that commit and
  ``0d33523``'s parent differing only in documents.
