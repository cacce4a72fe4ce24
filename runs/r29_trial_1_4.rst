.. ============================================================================
.. r29_trial_1_4.rst
.. Trial of release 1.4: frozen pins and spare cells
.. ============================================================================

========================================================
r29: trial of release 1.4, frozen pins and spare cells
========================================================

Run r29 is the trial that took release 1.3 (run r27, commit ``0aebe37``) to
the layout of release 1.4. The goals were set in commit ``6203da7`` before
it. Both levels went through the flow to GDS at eight threads, were judged
after the tree and at global route against the setup classes of run r27
(the plan's section 18.1), and then ran the sign-off command's slack and
clocks checks, flat timing and the floorplan check. The trial's layout is
that of commit ``0d33523``, which runs r30 and r31 build again.

1 Pins
======

Every signal pin of both levels is placed from its committed table with
``place_pin``, and the pin placer is no longer called. The first top build
stopped in the power grid (PDN-0179): the local port's pins covered the
middle of the gap between the injection queue's SRAM pairs, where the grid
mends the rails of the gap's top rows with an M5 strap. The local port
therefore leaves 1 um free there. The top's tree stage had moved 115 pins
that stood under or beside the M5 and M7 straps of the north and south
edges. Those tracks are no slots now, and the tree stage stops on a pin at
a strap instead of moving it, so a pin can only stand where its table
puts it. The floorplan check found every pin of both levels exactly on its
table row after placement and after routing::

    floorplan rtr_port: pins against table: 1203 of 1203 exact, 0 not in the table
    floorplan felis_rtr: pins against table: 2853 of 2853 exact, 0 not in the table
    floorplan felis_rtr: die links: 2176 of 2176 exactly in front of their partition pins
    floorplan felis_rtr: die link neighbours: 0 without a free slot

The table gives the setup classes that had endpoints within 30 ps of the
goal, in the flow's own timing, against run r27.

.. table:: Setup classes, trial against run r27 (worst slack at SS, ps)

   ==========================  =========  =========  =========  =========
   Class and stage             Run r27    Trial      Run r27    Trial
                               partition  partition  top        top
   ==========================  =========  =========  =========  =========
   Allocation, global route    +26.0      +20.3      --         --
   Grant fan-out, global       +24.1      --         --         --
   route
   Link outputs, global route  +1.5       --         --         --
   Other paths, global route   +26.6      +6.2       --         --
   Local port, global route    --         --         +11.2      +18.7
   Allocation, routed          +27.2      +23.8      --         --
   Other paths, routed         --         +14.4      --         --
   Local port, routed          --         --         +28.4      +14.8
   ==========================  =========  =========  =========  =========

The link output, which had the partition's worst path at global route in
run r27, left the list: its pins now stand level with the crossbar inputs
that open the output register's gates, and the bits cross the partition
straight. The partition's ``cnt_in`` output got longer (+6.2 ps at global
route, +14.4 ps routed), since its pin moved 9.1 um north, from y = 34.956
um in run r27 to the control region at 44.048 um, away from the input
register's ``ir_valid`` that drives it. At the top the local port gained 7.5 ps at
global route and lost 13.6 ps routed, on ``loc_out_ready`` into the
ejection register, whose pins now stand on both sides of the SRAM gap.
No order was changed: every class met the goal in the sign-off command's
timing and in flat timing (section 3).

2 Spare cells
=============

``flow/spares.tcl`` placed 27 groups in the partition and 32 at the top,
after the scan swap and before global placement, fixed and tied. Four
groups of each level stand off their grid point, up to 11.9 um, beside the
SRAMs. The floorplan check first failed every spare cell, because the
script wrote the orientation as the database names it (R0, MX) while the
check reads DEF (N, FS). The table now uses the DEF names.

Three ways of clocking the spare flops were tried.

.. table:: Clock of the spare flops

   ==========================================  ==============================================
   Way                                         Result
   ==========================================  ==============================================
   Sinks of the tree builder, on the root net  Clocks and flat clock pass. 15 partition and 17
   before the tree                             top leaves carry spares, one and two of them
                                               spares alone (4 and 3 flops at most)
   On the nearest leaf buffer after the tree   Partition clock slew 74.8 ps at TT against 60 ps
                                               on ``spare_g00_dff/CLK``, 17 pins over, a leaf
                                               buffer up to 63.9 um away
   On the ungated leaf of the nearest          Clocks check passes; flat clock skew inside each
   register or clock gate after the tree       partition 89.0 ps at SS against 80 ps, since a
                                               spare on a gate's leaf arrives with its lead
   ==========================================  ==============================================

The first way stays. The floorplan check accepts a spare flop whose clock
net leads back to ``clk_core`` or ``clk_fabric`` through the tree's
buffers alone, so a leaf that serves spares alone passes and a clock gate
or a tie on the way fails.

3 Results
=========

The sign-off command's slack and clocks checks passed on the partition,
and flat timing and the flat clock check passed in both modes. The top's
slack and clocks checks of the trial ran before the last build of the top,
on the layout of the third way of clocking the spare flops, and read +43.7
ps of setup at SS and +2.55 ps of hold at FF there (record r32). They were
not run again on the kept layout in the trial. That layout's DEF has the
sha256 of runs r30 and r31, so the table gives the top's figures of run r30.

.. table:: Trial against run r27

   ==================================  ==============  ==============
   Figure                              Run r27         Trial
   ==================================  ==============  ==============
   Setup at SS, partition              +46.5 ps        +38.3 ps
   Setup at SS, top (1)                +28.7 ps        +18.7 ps
   Setup at SS, flat                   +24.0 ps        +13.6 ps
   Hold at FF, partition, top (1),     +2.23, +2.64,   +2.71, +2.81,
   flat                                +3.1 ps         +3.1 ps
   Flat clock skew, ``clk_core``       19.1 ps         23.4 ps
   ==================================  ==============  ==============

(1) The trial's layout timed by run r30's whole sign-off run.

The partition's worst path runs from the input register's ``ir_valid`` to
the ``cnt_in`` output, and the top's and the flat worst from
``loc_out_ready``, a die input at 500 ps, into the ejection register. The
top's line is run r30's::

    output_setup/func/SS: 0.038301 ns (at least 0), u_input.ir_valid$_SDFF_PP0_/QN to cnt_in
    setup/func/SS: 0.018747 ns (at least 0), loc_out_ready[1] to u_eject.u_out_bank.g_slice[0].bits[31]$_DFF_P_/D
    flat slow  func  setup wns    13.6 tns       0.0  hold wns    11.9 tns       0.0

Flat timing meets the goal of +10 ps by 3.6 ps. Its worst path carries a
hold buffer (HB1xp67, 25.5 ps) that the flow put in for the fast corner,
and the ejection register is clocked 47 ps ahead of the latency that the
port's budget counts from. Neither was changed in this trial.

Not run in the trial: the whole sign-off runs, the top's slack and clocks
checks on the kept layout, the regression, the hand-off set and the power
and IR checks of the top. Runs r30 and r31 run them.
