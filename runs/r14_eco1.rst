.. ============================================================================
.. r14_eco1.rst
.. ECO 1 on the released top: trials, fixes and the recorded run
.. ============================================================================

=====================================================
r14: ECO 1, link state in STATUS, on the released top
=====================================================

ECO 1 adds LINK_UP to STATUS and changes ID (plan, section 15). The ECO
stage ``flow/felis_rtr_eco1/eco.tcl`` starts from the routed database of the
released top, which make rebuilds from the release 1.0 sources, and writes
the ECO top's database, DEF and netlist; GDS, SPEF and views follow by the
released rules. The stage was brought up in three trial runs in the working
tree, and the run recorded here was made on the build of commit e6999b8,
whose layout inputs the release run r15 keeps. The partition and its GDS
are those of release 1.0.

1 Trials and fixes
==================

.. table:: Trial runs of the ECO stage

   =====  ===========  ==========================================  ============================================
   Trial  Cells added  What sign-off found                         Fix
   =====  ===========  ==========================================  ============================================
   1      61           ``equiv``: 2 of 6,313 registers' next       ID's two read data registers take their
                       states differ from the resynthesized        whole cone from the resynthesis (88 gates),
                       netlist, ``ahb_hrdata[0]`` and ``[1]``      and the 27 released gates of those cones go
   2      144          ``electrical``: 9 ports meet logic with     new gates meet a port behind its port
                       no buffer between (``ahb_haddr[2]`` and     buffer; ``ahb_hsize[1]``, which has none,
                       8 more)                                     gets one buffer of its own
   3      145          nothing                                     --
   =====  ===========  ==========================================  ============================================

In trial 1 ID's bits were patched with one gate ahead of each register, as
LINK_UP's bits are. The bench found the ECO netlist right, and a random
comparison of it with the resynthesized netlist over 200,000 cycles of
``clk_fabric`` (random bus accesses, bus and core resets, up bits) found no
difference at the ports. The two netlists differ where the RTL reads past the
end of the counter snapshot (counter indexes 9 to 15, which no access
reaches): each synthesis chooses its own value there, and the resynthesis
chose another for the two bits whose logic the ID change moved. Sign-off
compares register by register with the resynthesis, so both registers now
take its cones. The goals of the ECO's configuration were set from the
plan's estimate of trial 3's design before the recorded run: at most 290
cells added (twice 145), at most 27 removed, none moved.

2 Recorded run
==============

``signoff run signoff/felis_rtr_eco1.toml --record`` gave::

    SIGNOFF PASS felis_rtr_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

after ``signoff run signoff/rtr_port.toml`` on the same build gave
``SIGNOFF PASS rtr_port``. Its figures went to ``runs/signoff.csv``. The
frozen check compared the ECO top with the released top's routed DEF and
kept ports, pins, pin order and outline; the goals gave:

.. table:: ECO figures

   ======================  =======  ==========================================
   Figure                  Value    Note
   ======================  =======  ==========================================
   Cells added             145      goal 290 at most; the plan's 145
   Cells removed           27       goal 27 at most; the released cones of
                                    ID's two read data bits
   Cells moved             0        goal 0
   Nets rerouted           313      sign-off's count of nets whose wiring
                                    differs from the start, the 145 new ones
                                    included
   Released nets opened    104      nets that gained or lost a pin, whose
                                    wires the ECO took off
   New nets                145
   Hold buffers            0        no new path missed hold at global route
   Fill cells              52,240   before, 51,808 after
   ======================  =======  ==========================================

The cells by group are those of the plan's table: 8 taps, 4 link gates
(``AND2x6``) and 4 entry buffers (``BUFx4``), 4 core registers with their
clear gates, 8 synchronizer flops with 8 clear gates and one inverter, 7
gates of the STATUS decode, one input buffer, 8 read data gates, and 88
gates of ID's two cones. Every new cell took a run of fill wide enough
within 27.2 um of its place, widest first. The flops ended up to 27 um apart
from one another, so a synchronizer's two stages are not always side by
side; the path between them has over 1.7 ns of slack at SS. Each new flop
took the clock leaf net and scan enable net of the scan flop nearest its
planned place, chosen before legalization: 4 flops on
``clknet_leaf_119_clk_core`` and 8 on ``clknet_leaf_6_clk_fabric``. The core
registers joined chains 16 to 19, one each, and the synchronizers chain 20,
each first stage followed by its last stage.

3 Branches and new paths
========================

``make eco1-checks`` writes ``build/felis_rtr_eco1/reports/eco_branches.txt``
from the extracted ECO top. Each link's branch runs from its AND gate in the
die-edge gap through the channel of its pair to its entry buffer, with no
cell between.

.. table:: Unbuffered branches at SS

   ====  ==========  ===========  ========  ===========
   Link  Wire (um)   Delay (ps)   Slew      Load (fF)
   ====  ==========  ===========  ========  ===========
   -X    215.3       38.5         130.2 ps  27.6
   +X    217.3       37.1         124.6 ps  25.5
   -Y    193.2       25.3         90.6 ps   20.6
   +Y    194.7       26.0         92.9 ps   21.1
   ====  ==========  ===========  ========  ===========

The slew stays far under the Liberty limit that sign-off's electrical check
judges (320 ps). The worst new path at SS in the top's own session is
``xm_out_up`` to ``u_ctrl.link_up[0]``, with 305.3 ps to spare::

    350.0  654.2 v input external delay
     32.4  688.0 v port_buffer3150/Y (BUFx4_ASAP7_75t_L)
     24.2  712.3 v eco1_tap_xm_out_up/Y (BUFx2_ASAP7_75t_L)
     33.1  745.5 v eco1_link_xm/Y (AND2x6_ASAP7_75t_L)      27.6 fF
     38.5  784.0 v eco1_entry_xm/A (BUFx4_ASAP7_75t_L)      wire, slew 121.8 ps
     73.3  857.3 v eco1_entry_xm/Y (BUFx4_ASAP7_75t_L)      15.7 fF
     15.0  872.3 v eco1_core_d_0/A (AND2x2_ASAP7_75t_L)     wire
     42.1  914.4 v eco1_core_d_0/Y (AND2x2_ASAP7_75t_L)
                  slack 305.3 ps

In flat timing the worst hold at FF is now a new shift path, from
``u_eject.entry_q[687]`` into the scan input of ``u_ctrl.link_up[1]``, with
8.6 ps to spare; the capture leaf arrives 24 ps after the launch leaf.

4 Before and after
==================

The table sets the ECO top with the released partition against release 1.0
(run r13). The flat figures are from ``make eco1-checks``, the others from
the recorded sign-off run.

.. table:: Release 1.0 (r13) and the ECO top (r14)

   ================================  ============  ============
   Figure                            r13           r14
   ================================  ============  ============
   Setup at SS, top (sign-off)       +40.4 ps      +40.3 ps
   Hold at FF, top (sign-off)        +13.8 ps      +7.2 ps
   Setup at SS, flat                 +31.7 ps      +31.7 ps
   Hold at FF, flat                  +14.1 ps      +8.6 ps
   Insertion delay, flat (SS)        311.2 ps      311.2 ps
   Skew flat, clk_core (FF)          19.4 ps       19.4 ps
   Insertion flat, clk_fabric (SS)   64.1 ps       83.6 ps
   Skew flat, clk_fabric (SS)        1.5 ps        19.6 ps
   Port-register arrival difference  11.7 ps       11.7 ps
   Published latency error           4.9 ps        4.9 ps
   Static IR drop, top (VDD)         1.79%         1.79%
   Hold buffers, top                 6.14%         6.13%
   SLVT share, top                   5.40%         5.39%
   Cell area, top                    5,131.7 um2   5,144.4 um2
   Wire length, top                  362,227 um    365,700 um
   Power, top (workload)             129.6 mW      129.6 mW
   Timed endpoints, top              33,214        33,262
   Synthesized cells, top            26,502        26,375
   ================================  ============  ============

The hold figures fell by the new scan paths, which join flops on leaves
24 ps apart. The resynthesized netlist has fewer cells than the released
synthesis; only its two cones enter the layout.

The fabric clock's flat skew rose from 1.5 to 19.6 ps, within its 100 ps
target but the largest change of the ECO. All eight synchronizer flops hang
on one leaf, chosen at their planned place beside the core reset's
synchronizer, and legalization put some of them up to 23 um from that
leaf's other sinks: the latest, ``u_link_up_sync.q[2]``, arrives 20 ps after
the released latest. Choosing each flop's leaf after legalization, nearest
its placed cell, and spreading the eight over the register block's leaves
would take most of that back; it was not tried, since the figure meets its
target.

5 Not run or open
=================

The ECO's layout, mutants and checks run in ``make signoff`` only, not in
CI. The bench runs took 44 s in all, over the 40 s that sign-off advises,
as in release 1.0. A core register delayed by one more core cycle passes
every bench run, because the stated bounds allow it; the bounds leave that
freedom to the implementation. Flat timing was run at SS and FF only.
