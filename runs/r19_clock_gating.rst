.. ============================================================================
.. r19_clock_gating.rst
.. Run r19: clock-gated register banks to routed databases
.. ============================================================================

=================================
Run r19: clock-gated banks routed
=================================

Run r19 took the clock-gated RTL of release 1.2 (section 6.4 of the plan)
through synthesis and both levels' layout to routed databases, with the
partition to GDS and views and the top to its final stage. The scan chains
are still stitched by location, and the crossbar-input hold budget is that
of release 1.1.1. The sign-off command ran only its slack and electrical
checks on the layouts, and its function checks on the RTL. Run r18 is the
baseline: the folded RTL through the flow of release 1.1.1.

1 Synthesis
===========

Synthesis keeps every clock gate and leaves no feedback path from a gated
flop's output to its input within three gates, but through the counters'
adders. The table compares the synthesized netlists.

.. table:: Synthesis, r18 against r19

   ===================================  ===========  ===========  ===========  ===========
   Figure                               port r18     port r19     top r18      top r19
   ===================================  ===========  ===========  ===========  ===========
   Cells                                19,698       16,870       26,383       20,872
   Flops                                5,373        5,373        6,305        6,305
   Clock gates                          8            76           8            100
   Gated flops                          0            4,142        0            4,922
   Gated flops with a feedback path     --           0            --           350 (adders)
   Area (um2), top with its blocks      3,906.5      3,576.6      22,600.2     20,758.8
   ===================================  ===========  ===========  ===========  ===========

Both synthesized netlists and the partition's placed netlist are proved
equal to the RTL (``make equiv-port``: EQUIVALENT).

2 The output register's gates
=============================

On the first layout the gate setup check (``make gate-setup-port``) failed
four of the five gates of the partition's output register after the tree,
with 1.2 ps below zero to 16.8 ps at their enables against 20 ps:

::

    u_output.u_out_bank.g_slice[0].u_gate.u_icg   64  124.2  220.5  96.3  46.6  -1.2  141.7  FAIL
    u_output.u_out_bank.g_slice[4].u_gate.u_icg   10  177.9  225.3  47.4  45.0  16.8  109.2  FAIL

Their enable is the crossbar valid, 720 ps into the cycle, and the
register's flops were spread over up to 106 um, so the tree built two
levels below each gate and its clock pin led the flops by 82 to 96 ps. The
trials below were each a clock-tree stage on the same placement, but for
the fenced ones, which were placed again.

.. table:: Clock-tree trials on the partition

   ===============================================  =======  =========  ===========  ==========
   Trial                                            Buffers  Mean lead  Worst gate   Setup WNS
   ===============================================  =======  =========  ===========  ==========
   Tree of release 1.1.1                            502      78.5 ps    -1.2 ps      -6.6 ps
   Gates as leaves of the tree (ICGx1)              235      --         --           -335.4 ps
   Gates as leaves, sized to ICGx5                  124      --         --           -59.8 ps
   Leaf slew of 60 ps                               530      82.1 ps    fails        -9.9 ps
   Copies of the gates allowed (306 made)           455      40.3 ps    fails        -10.4 ps
   Output register fenced at the inner edge         430      77.3 ps    +28.7 ps     +0.3 ps
   Fenced, and the gates sized to ICGx4             523      71.8 ps    +39.0 ps     +11.2 ps
   ===============================================  =======  =========  ===========  ==========

As leaves, the gates drove their flops with slews up to 1,022 ps. The
copies cut the lead but loaded the late enable with more gates. The run
keeps the fence, with the credit counters and ``out_valid`` inside it too,
since without them the crossbar VC and the ``cred_count`` outputs set the
routed setup slack at +2.8 ps, and the sizing to ICGx4.

The top's clock balance counted the gates among its boundary registers,
and their leading clock pins gave a worst arrival difference of 62.8 ps;
the gates are now left out of it.

3 Results
=========

Every gate passes its setup check at both levels, after the tree and
routed:

::

    gate setup rtr_port 7_route: 76 gates, 0 below 20 ps, 0 not timed; lead 27.2 to 83.7 ps, mean 65.9
    gate setup felis_rtr 7_route: 100 gates, 0 below 20 ps, 0 not timed; lead 27.8 to 72.8 ps, mean 59.4

The worst enables are the partition's output register (37.6 ps) and the
top's local output register (64.3 ps). No bank keeps its mux. The table
gives the layouts against run r18.

.. table:: Layouts, r18 against r19

   ====================================  =============  =============  =============  =============
   Figure                                port r18       port r19       top r18        top r19
   ====================================  =============  =============  =============  =============
   Setup at SS, sign-off                 +6.6 ps        +15.7 ps       +40.4 ps       +29.6 ps
   Hold at FF, sign-off                  +13.9 ps       +13.4 ps       +13.8 ps       +13.8 ps
   Cells, routed                         26,850         27,107         36,241         33,011
   Cell area, routed                     3,987.0 um2    3,855.3 um2    5,096.2 um2    4,776.4 um2
   Clock buffers made by the tree        289            348            188            470
   Hold buffers, shift paths             2,486          4,412          3,498          5,635
   Hold buffers, crossbar inputs         187            490            0              0
   Hold buffers, other                   657            1,345          1,074          1,557
   Hold buffers, share of cell area      5.20%          10.44%         5.64%          9.48%
   Published latency, SS and FF          166.5, 102.1   187.3, 115.3   --             --
   Register spread in the partition      7.9 ps         14.9 ps        --             --
   Arrival difference, routed, SS/FF     --             --             15.8, 16.6     29.2, 26.1
   Flat insertion, routed, SS            --             --             277.7 ps       329.9 ps
   ====================================  =============  =============  =============  =============

Both levels route with no violation left. The sign-off command's electrical
checks pass at both levels, its slack check passes with the figures above.
The routed cell areas meet the goals of 3,867.4 and 4,989.0 um2; the
partition's by 12 um2 only. The setup goal of +20 ps is missed at the
partition, at the path from ``xb_vc`` to the output credit counters.

4 What failed or was not checked
================================

- The partition's hold buffers take 10.44% of its cell area, over the
  specification's 10% (``make check-cell-shares-port`` fails). The gated
  branches spread the flops' clock arrivals (14.9 ps against 7.9 ps), the
  chains stitched by location cross them, and the output register at the
  inner edge takes hold cells at the crossbar inputs (490 against 187). The
  scan order and the crossbar-input budget of release 1.2 are the changes
  planned for both.
- The trees make more clock buffers, most at the top (470 against 188),
  which takes back part of the power that the gates save. Power was not
  measured.
- The top was not taken to its hand-off views; flat timing, the netlist
  simulations, DRC, LVS and the whole sign-off runs were not made.
