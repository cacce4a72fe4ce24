.. ============================================================================
.. integration.rst
.. Felis-RTR integration notes and hand-off views
.. ============================================================================

==============================
Felis-RTR integration notes
==============================

1 Hand-off
==========

Felis-RTR is delivered as the routed top level ``felis_rtr``, which holds
four placements of the hardened partition ``rtr_port``. Every view is built
by make from the repository, and none is committed. The table lists the
views and the targets that build them.

.. table:: Hand-off views

   ==============================  ========================================  ======================
   View                            File under ``build/``                     Target
   ==============================  ========================================  ======================
   Top GDS, partitions merged      ``felis_rtr/final.gds``                   ``make final-top``
   Top netlist                     ``felis_rtr/final.v``                     ``make final-top``
   Top DEF and database            ``felis_rtr/final.def``, ``final.odb``    ``make final-top``
   Top abstract                    ``felis_rtr/views/felis_rtr.lef``         ``make views-top``
   Top timing, per corner          ``felis_rtr/views/felis_rtr_CORNER.lib``  ``make views-top``
   Top parasitics                  ``felis_rtr/final.spef``                  ``make spef-top``
   Partition GDS                   ``rtr_port/final.gds``                    ``make final-port``
   Partition netlist               ``rtr_port/final.v``                      ``make final-port``
   Partition abstract              ``rtr_port/final/rtr_port.lef``           ``make final-port``
   Partition timing, per corner    ``rtr_port/final/rtr_port_CORNER.lib``    ``make final-port``
   Partition parasitics            ``rtr_port/final.spef``                   ``make spef-port``
   Partition clock latency         ``rtr_port/reports/clock_latency.txt``    ``make final-port``
   Constraints                     ``constraints/felis_rtr_func.sdc``,       committed
                                   ``felis_rtr_shift.sdc``
   ==============================  ========================================  ======================

CORNER is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT) or ``fast`` (FF).
Each timing view is written in a session that holds only its own corner, and
from the level's constraints without their driving cells, so that a view
carries neither another corner's delays nor the driver of the clock port.
The top's view of a corner is written with the partition's view of the same
corner. ASAP7 has one set of extraction rules, so one SPEF serves every
corner. The SRAM ``fakeregfile_64x64`` has a typical timing view only, so
every figure on a path through it is an estimate, and it has no layout
(section 6).

The figures in this document come from run r11, the sign-off of both levels,
unless a table names another run. Each table that holds run figures names
its run in its title.

2 Partition
===========

2.1 Outline and pins
--------------------

The partition is 171.072 x 48.0 um and routes on M1 to M6. Its supplies
``VDD`` and ``VSS`` are pins on its M6 straps, which run east to west over
the whole partition. The top joins them from M7. The signal pins lie on M4
and M6 on the two short edges. The table gives them by edge, with the
partition placed R0, as counted by ``scripts/pin_map.py`` on the routed
partition.

.. table:: Partition pins (run r11)

   ============  =====  ==========================================================
   Edge          Pins   Signals
   ============  =====  ==========================================================
   West (outer)  553    the link in both directions (544), ``scan_en`` and the
                        four scan chains (8)
   East (inner)  650    requests, grants, traversal, crossbar input, credit
                        counts, counter events, configuration, reset, index
                        and ``clk_core``
   ============  =====  ==========================================================

Every switching pin has its own buffer (BUFx4) placed at the pin, so the pin
capacitance of each output is that of the buffer's wire stub alone (0.32 fF
on ``in_credit[0]`` in the slow view of run r11), and each input sees one
buffer input.

2.2 Port budgets
----------------

The partition's port budgets are input and output delays counted from the
mean clock arrival at its registers. They follow from the top's floorplan
(*Felis-RTR plan*, section 11.2). One set of constraints serves every corner,
so each budget is the same at the slow, typical and fast corner. The minimum
delay of every port is 0 ps, so the partition holds its inputs for hold as
if the top added no delay. The table gives the budgets of the functional
mode.

.. table:: Partition port budgets in the functional mode, every corner

   ======================================  =========  ==========  ==========
   Ports                                   Direction  Maximum     Minimum
   ======================================  =========  ==========  ==========
   Link (``in_*``, ``out_credit``,         in         385 ps      0 ps
   ``out_up``)
   Link (``out_*``, ``in_credit``,         out        385 ps      0 ps
   ``in_up``)
   Top inputs (reset, open, index,         in         250 ps      0 ps
   configuration, grant)
   Crossbar input (``xb_*``)               in         720 ps      0 ps
   Top outputs (request, traversal,        out        820 ps      0 ps
   credit counts, counters)
   Scan                                    both       200 ps      0 ps
   ======================================  =========  ==========  ==========

In the shift mode every port takes 20% of the 10 ns period. The link
budget holds the top's 350 ps outside the die and the top's port buffer at
the die edge (27 ps at SS) with its two stubs.

The partition meets the budgets at each corner. The table gives its worst
slack in the functional mode from the sign-off report. The worst setup path
starts at a crossbar input at every corner.

.. table:: Partition slack against its budgets (run r11)

   =======  ====================  ============  =========================  ===========
   Corner   Setup, worst path     Output setup  Hold, worst path           Output hold
   =======  ====================  ============  =========================  ===========
   Slow     +9.7 ps from          +32.7 ps      +36.0 ps from              +70.3 ps
            ``xb_vc[0]``                        ``xb_flit[106]``
   Typical  +79.8 ps from         +65.1 ps      +23.2 ps, scan shift path  +48.8 ps
            ``xb_valid``                        inside the partition
   Fast     +116.9 ps from        +83.5 ps      +13.4 ps, scan shift path  +37.0 ps
            ``xb_valid``                        inside the partition
   =======  ====================  ============  =========================  ===========

2.3 Clock latency
-----------------

The partition's tree is built once from ``clk_core`` in the middle of its
inner edge. The SRAM clock pins hang on the register tree. The published
latency is the mean arrival at the partition's 5,377 registers from its
clock pin, with an ideal edge at the pin. With a BUFx4 driving the pin, as
the top drives it, the arrival counted from the buffer's input is given
beside it. The table gives the figures of the routed partition at each
corner, from ``reports/clock_latency.txt``.

.. table:: Published clock-pin latency (run r11)

   =======  ==========  ===========  ===========================  ======================
   Corner   Published   With BUFx4   Port registers (5,104)       SRAM clock pins (8)
   =======  ==========  ===========  ===========================  ======================
   Slow     178.1 ps    189.9 ps     169.0 to 185.0 ps            179.7 to 184.8 ps
   Typical  133.5 ps    141.4 ps     126.6 to 138.9 ps            133.8 to 136.4 ps
   Fast     108.9 ps    114.3 ps     103.3 to 113.9 ps            108.0 to 109.5 ps
   =======  ==========  ===========  ===========================  ======================

The port registers lie within -9.1 and +6.9 ps of the published figure at
the slow corner, within -6.9 and +5.4 ps at the typical corner and within
-5.6 and +5.0 ps at the fast corner. This is inside the 10 ps share of the
40 ps arrival budget (*Felis-RTR plan*, section 9).

Flat timing of the assembled design (section 7) measures the latency of
each copy from the arrival at its clock pin. Each copy lies a few
picoseconds above the published figure, because the top's buffer gives the
pin a real edge. The flat runs cover the slow and fast corners only. The
table gives the error of each copy.

.. table:: Published latency against flat extraction (run r11)

   ==============  ==========  =======  ==========  =======
   Copy            Slow, flat  Error    Fast, flat  Error
   ==============  ==========  =======  ==========  =======
   ``u_port_xm``   182.9 ps    +4.8 ps  111.4 ps    +2.5 ps
   ``u_port_xp``   182.8 ps    +4.7 ps  111.2 ps    +2.3 ps
   ``u_port_ym``   182.8 ps    +4.7 ps  111.3 ps    +2.4 ps
   ``u_port_yp``   182.7 ps    +4.6 ps  111.2 ps    +2.3 ps
   ==============  ==========  =======  ==========  =======

The limit is 20 ps. The top balances its own registers against the
published figure of each corner.

3 Top level
===========

3.1 Outline and layers
----------------------

The top is 432.0 x 100.17 um and routes signals on M1 to M7, with M8 and M9
for power. Its pins are described in *Felis-RTR interface*. The links leave
beside the outer edge of their partition, the local port at the north
center, and the AHB-Lite port with both clocks at the south center. Each
link and partition scan port has a BUFx4 in the rows between the die edge
and its partition.

3.2 Pin map
-----------

The 2,853 signal pins lie on M4 and M6 on the west and east edges and on M5
and M7 on the north and south edges. The pins alternate between the two layers
of their edge, so a bus is split between them. The supplies ``VDD`` and
``VSS`` are pins on their straps on M7, M8 and M9. The table is generated by
``scripts/pin_map.py`` from the routed top's DEF, and each bus is listed in
the order of its first pin along the edge (south to north, or west to east).
The span is the range of pin centers along the edge.

.. Generated by scripts/pin_map.py from build/felis_rtr/final.def; do not edit.

.. table:: Pins of ``felis_rtr`` by edge and layer (run r11)

   =====  =====  ====  ==============  ============================================================
   Edge   Layer  Pins  Span (um)       Buses, in order along the edge (pins)
   =====  =====  ====  ==============  ============================================================
   west   M4     724   0.8 to 99.2     ym_in_flit (150), ym_out_flit (146), ym_out_side (7),
                                       scan_in (6), scan_out (7), ym_in_side (5), ym_in_credit (2),
                                       ym_in_vc (1), ym_in_valid (1), ym_out_up (1),
                                       ym_out_credit (4), ym_out_vc (2), rst_core_n (1),
                                       xm_in_flit (214), xm_out_flit (158), xm_in_side (4),
                                       xm_in_credit (4), xm_in_vc (2), xm_in_valid (1),
                                       xm_out_side (3), xm_in_up (1), xm_out_credit (3),
                                       xm_out_vc (1)
   west   M6     392   1.0 to 98.8     ym_out_flit (110), ym_in_flit (106), ym_out_side (1),
                                       scan_in (7), scan_out (6), ym_in_side (3), ym_in_vc (1),
                                       ym_in_credit (2), ym_in_up (1), ym_out_valid (1),
                                       scan_en (1), xm_out_flit (98), xm_out_side (5),
                                       xm_in_flit (42), xm_in_side (4), xm_out_up (1),
                                       xm_out_valid (1), xm_out_vc (1), xm_out_credit (1)
   north  M5     312   180.0 to 252.0  loc_out_flit (151), loc_in_flit (147), loc_out_side (4),
                                       loc_in_ready (2), loc_in_class (1), loc_in_side (6),
                                       loc_out_valid (1)
   north  M7     224   179.0 to 252.7  loc_out_flit (105), loc_in_flit (109), loc_out_side (4),
                                       loc_out_ready (2), loc_out_class (1), loc_in_side (2),
                                       loc_in_valid (1)
   east   M4     720   0.8 to 99.2     yp_in_flit (150), yp_out_flit (147), yp_out_side (7),
                                       scan_in (5), scan_out (4), yp_in_side (5), yp_in_credit (2),
                                       yp_in_vc (1), yp_in_valid (1), yp_out_up (1),
                                       yp_out_credit (4), yp_out_vc (2), xp_in_flit (213),
                                       xp_out_flit (158), xp_out_side (4), xp_in_side (4),
                                       xp_in_credit (4), xp_in_vc (2), xp_in_valid (1),
                                       xp_in_up (1), xp_out_credit (3), xp_out_vc (1)
   east   M6     384   1.0 to 98.8     yp_out_flit (109), yp_in_flit (106), yp_out_side (1),
                                       scan_in (3), scan_out (4), yp_in_side (3), yp_in_vc (1),
                                       yp_in_credit (2), yp_in_up (1), yp_out_valid (1),
                                       xp_out_flit (98), xp_in_flit (43), xp_out_side (4),
                                       xp_in_side (4), xp_out_up (1), xp_out_valid (1),
                                       xp_out_vc (1), xp_out_credit (1)
   south  M5     63    180.0 to 251.9  ahb_hburst (2), ahb_hprot (3), clk_core (1),
                                       ahb_hwdata (19), clk_fabric (1), ahb_hreadyout (1),
                                       ahb_hresp (1), ahb_hwrite (1), ahb_haddr (5), ahb_hsel (1),
                                       ahb_htrans (1), ahb_hsize (2), ahb_hrdata (25)
   south  M7     34    179.6 to 251.9  ahb_hprot (1), ahb_hmastlock (1), ahb_hburst (1),
                                       ahb_hwdata (13), ahb_hresetn (1), ahb_haddr (7),
                                       ahb_hready (1), ahb_hsize (1), ahb_hrdata (7),
                                       ahb_htrans (1)
   =====  =====  ====  ==============  ============================================================

3.3 Clocks
----------

``clk_core`` enters at the south center and ``clk_fabric`` beside it. Both
are asynchronous to each other. The constraints of each mode are those of
``constraints/``, with port delays counted from the mean clock arrival at
the top's registers. The table gives that mean arrival at each corner from
the sign-off report, and the flat insertion delay and skew of
``clk_core`` from flat timing.

.. table:: Clock arrival at the top (run r11)

   ==================================  ========  ========  ========
   Figure                              Slow      Typical   Fast
   ==================================  ========  ========  ========
   Mean arrival, ``clk_core``          265.5 ps  193.1 ps  152.0 ps
   Mean arrival, ``clk_fabric``        56.9 ps   41.8 ps   33.1 ps
   Insertion delay flat, ``clk_core``  308.9 ps  not run   185.2 ps
   Skew flat, ``clk_core``             21.0 ps   not run   22.4 ps
   ==================================  ========  ========  ========

4 Power grid and bumps
======================

4.1 Bumps
---------

The partition's supply pins lie on its M6 straps, and the top joins them
from its M7 to M9 grid. M7 straps run north to south at a pitch of 5.4 um
for each rail. M8 and M9 carry only power, with 2.0 um straps at a pitch of
6.0 um for each rail, M8 east to west and M9 north to south.

The grid is fed at 40 bumps, 20 on each rail, in two rows at y = 25.0 and
75.0 um (*Felis-RTR plan*, section 10). Along a row the bump columns stand
21.6 um apart and the rails alternate. Each bump is a 16 um pad on M9 that
feeds every M9 strap of its rail under it, at 8 points 2 um apart along the
pad's height, from y = 18.0 to 32.0 um and from y = 68.0 to 82.0 um. The
chip's bump map must place a bump of the right rail over each of these
positions. The table gives the bump centers and the M9 straps under each, as
``scripts/bump_sources.py`` found them in the routed top.

.. table:: Bumps and the M9 straps they feed (run r11)

   ====  ========  ==========================
   Rail  x (um)    M9 straps fed, x (um)
   ====  ========  ==========================
   VDD   10.8      6.08, 12.08, 18.08
   VSS   32.4      27.08, 33.08, 39.08
   VDD   54.0      48.08, 54.08, 60.08
   VSS   75.6      69.08, 75.08, 81.08
   VDD   97.2      90.08, 96.08, 102.08
   VSS   118.8     111.08, 117.08, 123.08
   VDD   140.4     138.08, 144.08
   VSS   162.0     159.08, 165.08
   VDD   183.6     180.08, 186.08
   VSS   205.2     201.08, 207.08, 213.08
   VDD   226.8     222.08, 228.08, 234.08
   VSS   248.4     243.08, 249.08, 255.08
   VDD   270.0     264.08, 270.08, 276.08
   VSS   291.6     285.08, 291.08, 297.08
   VDD   313.2     306.08, 312.08, 318.08
   VSS   334.8     327.08, 333.08, 339.08
   VDD   356.4     354.08, 360.08
   VSS   378.0     375.08, 381.08
   VDD   399.6     396.08, 402.08
   VSS   421.2     417.08, 423.08, 429.08
   ====  ========  ==========================

Each column holds one bump in each row, so every x appears twice. This
gives 416 feed points on ``VDD`` and 448 on ``VSS``, which the top's
sign-off configuration lists.

4.2 Static IR drop
------------------

The 3% limit of the specification is shared between the levels, 2.5% for the
top and 0.5% for the partition, because a partition cell sees both drops.
The sign-off command draws each partition's power at its center, which makes
the top's drop at the partitions pessimistic. The table gives the drops.

.. table:: Static IR drop at 0.63 V (run r11)

   ==============  ===================  ===================  =======
   Level           ``VDD``              ``VSS``              Limit
   ==============  ===================  ===================  =======
   ``felis_rtr``   1.82% (12.7 mV) at   1.52% (10.7 mV) at   2.5%
                   ``u_port_xp``        ``u_port_ym``
   ``rtr_port``    0.22% (1.54 mV)      0.15% (1.08 mV)      0.5%
   ==============  ===================  ===================  =======

The flat sum of the two drops on ``VDD`` is 1.82 + 0.22 = 2.04%.

5 Power
=======

Power is taken from the sign-off report of each level, on the ``workload``
run of the testbench (all five ports busy at one flit a cycle for
2,543.23 ns), in the functional mode at the typical corner. The activity
comes from a simulation without cell delays, so glitch power is left out.
Each SRAM counts 2 mW (estimate) with what its Liberty view adds, so the SRAM
figures and the totals are estimates. The top's report counts each
partition with the 25.69 mW of the partition's own report. The table gives
the power of each level.

.. table:: Power on the workload, typical corner (run r11)

   ===========================  ==========  ==========  ==============
   Item                         Partition   Top's own   Router
                                (each)      logic       (top and four
                                                        partitions)
   ===========================  ==========  ==========  ==============
   Clock tree                   2.72 mW     3.27 mW     14.17 mW
   Sequential                   8.15 mW     9.43 mW     42.01 mW
   Combinational                6.30 mW     8.64 mW     33.84 mW
   SRAMs, four a level          8.52 mW     8.52 mW     42.58 mW
   Total                        25.69 mW    29.86 mW    132.60 mW
   Energy over the run          65.3 nJ     75.9 nJ     337.2 nJ
   ===========================  ==========  ==========  ==============

The top's own column is the top's total less four partitions, and the
router's column adds four partitions to it. Leakage is
0.58 mW in the partition's report and 0.60 mW in the top's.

6 SRAM
======

The flit buffers and the injection queue use the platform's
``fakeregfile_64x64``, a 64-word by 64-bit memory with one read and one
write port, 20 in all (four in each partition and four in the top). The
platform ships its LEF abstract and a typical Liberty view, but no layout.
Its cell is therefore empty in both GDS files, ``rtr_port/final.gds`` and
the merged ``felis_rtr/final.gds``, and the sign-off DRC and LVS take it as
a black box with its LEF pins and do not see inside it.

Chip assembly must put a real 64 x 64 1R1W memory macro in place of that
cell, under the same cell name or mapped to it, with the following:

- the same LEF abstract, 8.360 x 28.000 um, with obstructions on M1 to M3
  over the whole cell;
- the same pins on M4, at the same places (``rclk``, ``ren_in``,
  ``raddr_in[5:0]``, ``rdata_out[63:0]``, ``wclk``, ``wen_in``,
  ``waddr_in[5:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``, ``VDD`` and
  ``VSS``);
- Liberty views at the slow, typical and fast corners with the same pins
  and arcs (read and write clocks, setup and hold of the enables, addresses,
  data and mask, and clock to read data).

Every path through the SRAM was timed here with its typical view at every
corner and a 10% derate on its arcs, and each SRAM was counted at 2 mW. The
design must therefore be timed flat again with the macro's own views
(section 7), and the power and IR drop of sections 4.2 and 5 taken again
with its own power. DRC and LVS must run again on the assembled GDS, since
they have not seen inside the SRAM.

7 Flat timing
=============

The assembled design is timed flat, with both levels' netlists and their
extracted parasitics, at the slow and the fast corner in each mode. One
session holds one corner and one mode, as follows:

1. Read the Liberty of the standard cells for the corner, and the SRAM's
   view. The partition's timing view is not read, because the partition is
   timed from its netlist.
2. Read the partition's routed netlist and the top's routed netlist, and
   link ``felis_rtr`` with no black box left.
3. Read the top's SPEF, and the partition's SPEF once for each of the four
   placements, with the placement's instance path.
4. Read the SDC of the mode after the parasitics, with the clocks
   propagated. The port delays count from the mean arrival of the built
   tree, so the SDC must see the tree.
5. Check that every net with loads is annotated, then report setup and
   hold, unconstrained endpoints and clock arrivals.

The SDC sources the sign-off command's ``sdc.tcl``, which finds the mean
arrival, and reads the Tcl variable ``clock_tree_built``, which must be 1.
In OpenSTA the session of the slow corner and the functional mode is the
following, with the libraries of the corner in ``$libraries``::

    foreach lib $libraries { read_liberty $lib }
    read_liberty fakeregfile_64x64.lib
    read_verilog rtr_port/final.v
    read_verilog felis_rtr/final.v
    link_design felis_rtr
    read_spef felis_rtr/final.spef
    foreach copy {u_port_xm u_port_xp u_port_ym u_port_yp} {
      read_spef -path $copy rtr_port/final.spef
    }
    set clock_tree_built 1
    read_sdc constraints/felis_rtr_func.sdc
    set_propagated_clock [all_clocks]
    report_parasitic_annotation -report_unannotated
    report_checks -path_delay max
    report_checks -path_delay min
    check_setup -unconstrained_endpoints

``make flat-timing`` runs the four sessions in this way, and ``make
flat-clock`` checks the clock figures against the specification. The table
gives the results.

.. table:: Flat timing (run r11)

   ======  ============  ===========  ============  ===========
   Mode    Setup, slow   Hold, slow   Setup, fast   Hold, fast
   ======  ============  ===========  ============  ===========
   func    +11.0 ps      +26.7 ps     +220.9 ps     +14.1 ps
   shift   +7,366.5 ps   +26.7 ps     +7,629.4 ps   +14.1 ps
   ======  ============  ===========  ============  ===========

No endpoint is unconstrained flat, and every net with loads is annotated.
