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
four placements of the hardened partition ``rtr_port``. ``make handoff``
builds both levels if needed and collects their views in
``build/handoff``, together with the constraints of each mode and corner
and a check of those constraints. None of the files is committed. The set
is built from the top level that make synthesizes, places and routes from
the RTL, which holds the link state of release 1.1 (section 8), and the
listing names the release. The sets of releases 1.0 to 1.1.1 are built by
``make signoff`` on their own commits (``cee3a81`` for 1.0 and ``d8a2e95``
for 1.1.1, whose top is the ECO 1 database). The table lists the views of
the set and the build file that each one comes from.

.. table:: Hand-off views in ``build/handoff``

   ============================  ===============================  ==========================================
   View                          File                             Source, under ``build/`` 
   ============================  ===============================  ==========================================
   Top GDS, partitions merged    ``felis_rtr.gds``                ``felis_rtr/final.gds``
   Top netlist                   ``felis_rtr.v``                  ``felis_rtr/final.v``
   Top abstract                  ``felis_rtr.lef``                ``felis_rtr/views/felis_rtr.lef``
   Top timing, per corner        ``felis_rtr_CORNER.lib``         ``felis_rtr/views/felis_rtr_CORNER.lib``
   Top parasitics                ``felis_rtr.spef``               ``felis_rtr/final.spef``
   Top constraints               ``felis_rtr_MODE_CORNER.sdc``    written by OpenSTA
   Partition GDS                 ``rtr_port.gds``                 ``rtr_port/final.gds``
   Partition netlist             ``rtr_port.v``                   ``rtr_port/final.v``
   Partition abstract            ``rtr_port.lef``                 ``rtr_port/final/rtr_port.lef``
   Partition timing, per corner  ``rtr_port_CORNER.lib``          ``rtr_port/final/rtr_port_CORNER.lib``
   Partition parasitics          ``rtr_port.spef``                ``rtr_port/final.spef``
   Partition constraints         ``rtr_port_MODE_CORNER.sdc``     written by OpenSTA
   Listing                       ``MANIFEST.tsv``                 written by ``scripts/handoff_list.py``
   Constraint check              ``timing_check.tsv``             written by ``make handoff``
   ============================  ===============================  ==========================================

CORNER is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT) or ``fast`` (FF),
and MODE is ``func`` or ``shift``. Each timing view is written in a session
that holds only its own corner, and from the level's constraints without
their driving cells, so that a view carries neither another corner's delays
nor the driver of the clock port. The top's view of a corner is written
with the partition's view of the same corner. ASAP7 has one set of
extraction rules, so one SPEF serves every corner. The netlists are those
of the routed levels without taps and fill. The SRAM ``fakeregfile_64x64``
has a typical timing view only, so every figure on a path through it is an
estimate, and it has no layout (section 6).

Each level has one SDC for each mode and corner, six in all. OpenSTA writes
it in a session that reads the level's routed netlist and SPEF, the
libraries of the corner and the project's constraints of the mode from
``constraints/``. The project's constraints count the port delays from the
mean clock arrival at the level's registers, which they find with the
sign-off command's ``sdc.tcl``. The delivered SDC instead sets each port
delay against the register clock pin nearest that mean arrival at its
corner, so it reads in a plain STA session without the sign-off command's
installation. It keeps the clocks, uncertainties, derates, exceptions,
driving cells and loads of the project's constraints.

``make handoff`` then checks every delivered SDC. A new OpenSTA session
reads the routed netlist and SPEF with the delivered SDC alone, and its
worst setup and hold slack must agree with those of the session that read
the project's constraints within 0.1 ps. All 12 delivered SDC files (two
levels, two modes and three corners) agree in setup and hold in runs r13
and r15,
and ``timing_check.tsv`` lists their slacks. ``make test-handoff-check``
changes the hold budget of one partition port in the delivered SDC, and the
check must then fail.

``MANIFEST.tsv`` lists every file of the set with its level, kind, corner,
mode, size, SHA-256 digest, source file and build time. It also gives the
layout commit, which is the last commit of the layout's inputs (RTL,
constraints, flow scripts, tool files, design files and Makefile), marked
``dirty`` when they held uncommitted changes as the set was listed.

The routed DEF and database of each level (``final.def``, ``final.odb``)
stay in the level's build folder and are not part of the set. The
partition's published clock latency is given in section 2.3 and written by
``make final-port`` to ``rtr_port/reports/clock_latency_CORNER.txt``. Its
port budgets are given in section 2.2 and held in its delivered SDC.

The figures in this document come from run r13, the sign-off of release
1.0, unless a table names another run. Each table that holds run figures
names its run in its title. ECO 1 keeps the top's ports, pins, outline, grid
and bumps, and the partition is unchanged, so the tables of pins, bumps and
partition figures hold for release 1.1 too. The ECO top's own figures,
clock arrival and drop among them, are in ``runs/r14_eco1.rst`` and
``runs/r15_release_1_1.rst``. From run r18 on, the top is placed and routed
from the RTL with the link state, and its figures at that run are in
``runs/r18_baseline.rst``. The power and clock figures of this document
will be renewed with release 1.2.

2 Partition
===========

2.1 Outline and pins
--------------------

The partition is 171.072 x 48.0 um and routes on M1 to M6. Its supplies
``VDD`` and ``VSS`` are pins on its M6 straps, which run east to west over
the whole partition. The top joins them from M7. The signal pins lie on M4
and M6 on the two short edges. The west edge, which faces the link, holds
the link in both directions (544 pins), ``scan_en`` and the four scan
chains (8 pins). The east edge holds the 650 pins that face the top. The
table is generated by ``scripts/pin_map.py`` from the routed partition's
DEF, with the partition placed R0, and each bus is listed in the order of
its first pin along the edge (south to north).

.. Generated by scripts/pin_map.py from build/rtr_port/final.def; do not edit.

.. table:: Pins of ``rtr_port`` by edge and layer (run r13)

   ====  =====  ====  ===========  ===========================================================
   Edge  Layer  Pins  Span (um)    Buses, in order along the edge (pins)
   ====  =====  ====  ===========  ===========================================================
   west  M4     326   0.8 to 47.1  in_flit (150), out_flit (147), out_side (7), scan_in (3),
                                   scan_out (2), scan_en (1), in_side (5), in_credit (2),
                                   in_vc (1), in_valid (1), out_up (1), out_credit (4),
                                   out_vc (2)
   west  M6     227   1.0 to 46.9  out_flit (109), in_flit (106), out_side (1), scan_in (1),
                                   scan_out (2), in_side (3), in_vc (1), in_credit (2),
                                   in_up (1), out_valid (1)
   east  M4     377   0.8 to 47.1  st_flit (160), xb_flit (135), xb_side (4), cfg_twist (4),
                                   cfg_dly (3), cfg_ny_m1 (3), cfg_y (1), req_port (25),
                                   st_side (6), req_valid (7), req_level (3), cfg_nx_m1 (2),
                                   cfg_dlx (3), cfg_x (3), st_valid (1), gnt_vc (1),
                                   cnt_drop (2), cred_count (11), core_open (1), xb_vc (2)
   east  M6     273   1.0 to 46.9  st_flit (96), xb_flit (121), xb_side (4), cfg_y (3),
                                   cfg_ny_m1 (1), cfg_dly (1), req_port (15), req_level (5),
                                   core_reset (1), st_side (2), cfg_nx_m1 (2), port_index (2),
                                   cfg_x (1), cfg_dlx (1), clk_core (1), req_valid (1),
                                   st_vc (2), gnt_valid (1), gnt_vc (1), cnt_in (1),
                                   cred_count (9), xb_valid (1), cnt_out (1)
   ====  =====  ====  ===========  ===========================================================

Every switching pin has its own buffer (BUFx4) placed at the pin, so the pin
capacitance of each output is that of the buffer's wire stub alone (0.23 fF
on ``in_credit[0]`` in the slow view of run r13), and each input sees one
buffer input.

2.2 Port budgets
----------------

The partition's port budgets are input and output delays counted from the
mean clock arrival at its registers. They follow from the top's floorplan
(*Felis-RTR plan*, section 11.2). One set of constraints serves every corner,
so each budget is the same at the slow, typical and fast corner. The minimum
delay of every port but the crossbar inputs is 0 ps, so the partition holds
those inputs for hold as if the top added no delay. The crossbar inputs
take 30 ps in both modes and have no hold cell, so the top must hold every
path into them at 70 ps at least at the fast corner, counted from the
launching register's clock pin (*Felis-RTR plan*, section 11.4). The table
gives the budgets of the functional mode.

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
   Crossbar input (``xb_*``)               in         720 ps      30 ps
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

.. table:: Partition slack against its budgets (run r13)

   =======  ====================  ============  =========================  ===========
   Corner   Setup, worst path     Output setup  Hold, worst path           Output hold
   =======  ====================  ============  =========================  ===========
   Slow     +6.6 ps from          +35.3 ps      +38.4 ps, scan shift path  +70.7 ps
            ``xb_flit[141]``                    inside the partition
   Typical  +78.9 ps from         +68.5 ps      +22.6 ps, scan shift path  +47.9 ps
            ``xb_vc[1]``                        inside the partition
   Fast     +117.4 ps from        +86.8 ps      +13.9 ps, scan shift path  +34.6 ps
            ``xb_vc[1]``                        inside the partition
   =======  ====================  ============  =========================  ===========

2.3 Clock latency
-----------------

The partition's tree is built once from ``clk_core`` in the middle of its
inner edge. The SRAM clock pins hang on the register tree. The published
latency is the mean arrival at the partition's 5,377 registers from its
clock pin, with an ideal edge at the pin. With a BUFx4 driving the pin, as
the top drives it, the arrival counted from the buffer's input is given
beside it. The table gives the figures of the routed partition at each
corner, from ``reports/clock_latency_CORNER.txt``.

.. table:: Published clock-pin latency (run r13)

   =======  ==========  ===========  ===========================  ======================
   Corner   Published   With BUFx4   Port registers (5,104)       SRAM clock pins (8)
   =======  ==========  ===========  ===========================  ======================
   Slow     166.5 ps    177.8 ps     162.0 to 169.9 ps            162.0 to 166.6 ps
   Typical  125.0 ps    132.6 ps     120.1 to 127.9 ps            119.4 to 123.2 ps
   Fast     102.1 ps    107.4 ps     96.5 to 105.7 ps             96.0 to 99.4 ps
   =======  ==========  ===========  ===========================  ======================

The port registers lie within -4.5 and +3.4 ps of the published figure at
the slow corner, within -4.9 and +2.9 ps at the typical corner and within
-5.6 and +3.6 ps at the fast corner. This is inside the 10 ps share of the
40 ps arrival budget (*Felis-RTR plan*, section 9).

Flat timing of the assembled design (section 7) measures the latency of
each copy from the arrival at its clock pin. Each copy lies a few
picoseconds above the published figure, because the top's buffer gives the
pin a real edge. The flat runs cover the slow and fast corners only. The
table gives the error of each copy.

.. table:: Published latency against flat extraction (run r13)

   ==============  ==========  =======  ==========  =======
   Copy            Slow, flat  Error    Fast, flat  Error
   ==============  ==========  =======  ==========  =======
   ``u_port_xm``   171.0 ps    +4.5 ps  104.4 ps    +2.3 ps
   ``u_port_xp``   171.3 ps    +4.8 ps  104.5 ps    +2.4 ps
   ``u_port_ym``   171.4 ps    +4.9 ps  104.8 ps    +2.7 ps
   ``u_port_yp``   171.3 ps    +4.8 ps  104.5 ps    +2.4 ps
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

.. table:: Pins of ``felis_rtr`` by edge and layer (run r13)

   =====  =====  ====  ==============  ============================================================
   Edge   Layer  Pins  Span (um)       Buses, in order along the edge (pins)
   =====  =====  ====  ==============  ============================================================
   west   M4     725   0.8 to 99.2     ym_in_flit (150), ym_out_flit (146), ym_out_side (7),
                                       scan_in (6), scan_out (8), ym_in_side (5), ym_in_credit (2),
                                       ym_in_vc (1), ym_in_valid (1), ym_out_up (1),
                                       ym_out_credit (4), ym_out_vc (2), rst_core_n (1),
                                       xm_in_flit (214), xm_out_flit (158), xm_in_side (4),
                                       xm_in_credit (4), xm_in_vc (2), xm_in_valid (1),
                                       xm_out_side (3), xm_in_up (1), xm_out_credit (3),
                                       xm_out_vc (1)
   west   M6     391   1.0 to 98.8     ym_out_flit (110), ym_in_flit (106), ym_out_side (1),
                                       scan_in (7), scan_out (5), ym_in_side (3), ym_in_vc (1),
                                       ym_in_credit (2), ym_in_up (1), ym_out_valid (1),
                                       scan_en (1), xm_out_flit (98), xm_out_side (5),
                                       xm_in_flit (42), xm_in_side (4), xm_out_up (1),
                                       xm_out_valid (1), xm_out_vc (1), xm_out_credit (1)
   north  M5     310   180.0 to 252.0  loc_out_flit (152), loc_in_flit (145), loc_out_side (4),
                                       loc_out_ready (2), loc_in_ready (2), loc_in_side (5)
   north  M7     226   178.8 to 252.4  loc_out_flit (104), loc_in_flit (111), loc_out_side (4),
                                       loc_out_class (1), loc_in_class (1), loc_in_valid (1),
                                       loc_in_side (3), loc_out_valid (1)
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
   south  M5     58    180.0 to 251.9  ahb_hburst (2), ahb_hprot (3), ahb_hwdata (20),
                                       clk_fabric (1), ahb_haddr (7), ahb_hresetn (1),
                                       ahb_hresp (1), ahb_hsize (1), ahb_hsel (1), ahb_hready (1),
                                       ahb_hrdata (20)
   south  M7     39    179.6 to 251.9  ahb_hprot (1), ahb_hmastlock (1), ahb_hburst (1),
                                       clk_core (1), ahb_hwdata (12), ahb_hsize (2),
                                       ahb_hreadyout (1), ahb_haddr (5), ahb_htrans (2),
                                       ahb_hwrite (1), ahb_hrdata (12)
   =====  =====  ====  ==============  ============================================================

3.3 Clocks
----------

``clk_core`` enters at the south center and ``clk_fabric`` beside it. Both
are asynchronous to each other. The constraints of each mode are those of
``constraints/``, with port delays counted from the mean clock arrival at
the top's registers. The table gives that mean arrival at each corner from
the sign-off report, and the flat insertion delay and skew of
``clk_core`` from flat timing.

.. table:: Clock arrival at the top (run r13)

   ==================================  ========  ========  ========
   Figure                              Slow      Typical   Fast
   ==================================  ========  ========  ========
   Mean arrival, ``clk_core``          278.5 ps  205.3 ps  163.5 ps
   Mean arrival, ``clk_fabric``        56.8 ps   41.8 ps   33.1 ps
   Insertion delay flat, ``clk_core``  311.2 ps  not run   186.9 ps
   Skew flat, ``clk_core``             19.0 ps   not run   19.4 ps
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

.. table:: Bumps and the M9 straps they feed (run r13)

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

.. table:: Static IR drop at 0.63 V (run r13)

   ==============  ===================  ===================  =======
   Level           ``VDD``              ``VSS``              Limit
   ==============  ===================  ===================  =======
   ``felis_rtr``   1.79% (12.5 mV) at   1.49% (10.5 mV) at   2.5%
                   ``u_port_xp``        ``u_port_ym``
   ``rtr_port``    0.17% (1.16 mV)      0.15% (1.05 mV)      0.5%
   ==============  ===================  ===================  =======

The flat sum of the two drops on ``VDD`` is 1.95%.

5 Power
=======

5.1 Workload
------------

Power is taken from the sign-off report of each level, on the ``workload``
run of the testbench (all five ports busy at one flit a cycle for
2,543.23 ns), in the functional mode at the typical corner. The activity
comes from a simulation without cell delays, so glitch power is left out.
Each SRAM counts 2 mW (estimate) with what its Liberty view adds, so the SRAM
figures and the totals are estimates. The top's report counts each
partition with the 25.19 mW of the partition's own report. The table gives
the power of each level.

.. table:: Power on the workload, typical corner (run r13)

   ===========================  ==========  ==========  ==============
   Item                         Partition   Top's own   Router
                                (each)      logic       (top and four
                                                        partitions)
   ===========================  ==========  ==========  ==============
   Clock tree                   2.96 mW     3.32 mW     15.17 mW
   Sequential                   8.12 mW     9.34 mW     41.84 mW
   Combinational                5.59 mW     7.63 mW     29.97 mW
   SRAMs, four a level          8.52 mW     8.52 mW     42.58 mW
   Total                        25.19 mW    28.80 mW    129.56 mW
   Energy over the run          64.1 nJ     73.2 nJ     329.5 nJ
   ===========================  ==========  ==========  ==============

The top's own column is the top's total less four partitions, and the
router's column adds four partitions to it. Leakage is
0.58 mW in the report of each level.

5.2 Low load
------------

At low load one port streams and the others are idle. The ``long_count``
run of the testbench sends one flit a cycle in at the -Y link and out at
the +Y link for about 1,050 us. Both levels count its activity from 20,000
to 120,000 ns (``signoff/power_low_load.toml``). In an RTL simulation of the
run the stream lasts from 0.1 us to 1,052.8 us, and the register bus is
idle between those times, so the window of 100,000 cycles lies well inside
it. In the top's activity over the window ``ym_in_valid`` and
``yp_out_valid`` are high in every cycle, and the valid of every other port
stays low.

The top's report counts all four partitions with the power of one partition
report, and that report counts the copy that the partition's design file
names, ``u_port_xm``. At the workload every port carries the same traffic.
At low load the copies differ: ``u_port_ym`` takes the stream in,
``u_port_yp`` sends it out, and ``u_port_xm`` and ``u_port_xp`` are idle.
The top's figure therefore holds four idle partitions. The partition is
also run with each other copy named, and the router's power is the top's
own logic (its figure less four times ``u_port_xm``) with the four copies
added. ``make power-low-load`` runs both levels and this sum. The table
gives the figures of run r18 at both loads. At the workload every partition
is counted at ``u_port_xm``'s figure, as the top's report counts it.

.. table:: Power at the workload and at low load, typical corner (run r18)

   ========================================  ==========  ==========
   Item                                      Workload    Low load
   ========================================  ==========  ==========
   Partition ``u_port_xm``                   25.19 mW    20.75 mW
   Partition ``u_port_xp``                   25.19 mW    20.75 mW
   Partition ``u_port_ym``                   25.19 mW    24.07 mW
   Partition ``u_port_yp``                   25.19 mW    22.63 mW
   Top's own logic                           28.68 mW    23.53 mW
   Top's sign-off figure                     129.44 mW   106.54 mW
   Router                                    129.44 mW   111.74 mW
   ========================================  ==========  ==========

At low load the router draws 86% of its power at the workload. The 20
SRAMs count 42.6 mW at both loads, of which 40 mW is the 2 mW estimate of
each. Only the SRAM clocks are gated, so an idle partition still draws
2.96 mW in its clock tree and 7.37 mW in its registers, against 2.96 and
8.12 mW at the workload.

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
4. Read the top's SDC of the mode after the parasitics, with the clocks
   propagated. The flat design has only the top's ports, and the
   partition's ports become internal pins timed through its netlist, so
   no SDC of the partition is read. The port delays count from the mean
   arrival of the built tree, so the SDC must see the tree.
5. Check that every net with loads is annotated, then report setup and
   hold, unconstrained endpoints and clock arrivals.

The project's SDC sources the sign-off command's ``sdc.tcl``, which finds
the mean arrival, and reads the Tcl variable ``clock_tree_built``, which
must be 1. In OpenSTA the session of the slow corner and the functional
mode is the following, with the libraries of the corner in
``$libraries``::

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

Where the sign-off command is not installed, the top's delivered SDC of
the mode and corner (``build/handoff/felis_rtr_MODE_CORNER.sdc``, section 1)
can be read in step 4 instead. It constrains only the top's ports and
clocks, and its port delays refer to a register of the top, which the flat
design holds under the same name. The project's SDC finds the mean arrival
again in the flat session, while the delivered SDC keeps the pin chosen
for the top alone, so the slack of paths at the top's ports can differ by a
few picoseconds. On the layout of run r13, an OpenSTA session of the slow
corner and the functional mode gave +36.2 ps setup and +35.6 ps hold with
``felis_rtr_func_slow.sdc``, and +32.9 ps and +35.6 ps with the project's
SDC. The worst setup path with the project's SDC starts at
``loc_out_ready[0]``. These OpenSTA figures are not those of the table
below, because ``make flat-timing`` runs its sessions in the layout tool's
own timer (*Felis-RTR build tools*, section 6), which puts the path inside
``u_port_xm`` 4.5 ps lower than OpenSTA does.

``make flat-timing`` runs the four sessions with the project's SDC, and
``make flat-clock`` checks the clock figures against the specification.
The table gives the results.

.. table:: Flat timing (run r13)

   ======  ============  ===========  ============  ===========
   Mode    Setup, slow   Hold, slow   Setup, fast   Hold, fast
   ======  ============  ===========  ============  ===========
   func    +31.7 ps      +35.4 ps     +205.3 ps     +14.1 ps
   shift   +7,367.5 ps   +35.4 ps     +7,635.2 ps   +14.1 ps
   ======  ============  ===========  ============  ===========

In the functional mode the worst setup path at the slow corner lies inside
``u_port_xm``, from ``u_input.ir_side[4]`` to ``rc_valid``. At the fast
corner it runs from ``loc_out_ready[0]`` to ``u_eject.loc_out_flit[241]``.
The worst hold path in both modes and at both corners runs from
``ahb_hwrite`` to ``u_ctrl.u_regs.ahb_hreadyout``, and the worst setup path
of the shift mode from ``ahb_haddr[11]`` to ``u_ctrl.u_regs.ahb_hrdata[14]``.

No endpoint is unconstrained flat, and every net with loads is annotated.
The 34 drivers that the annotation report lists have no loads.

8 Software
==========

Release 1.1 adds the state of each network link to STATUS, so that bring-up
can tell a link whose peer is down from one that carries no traffic.
Software tells the releases apart by ID, which reads 0x46455202 in release
1.1 and 0x46455201 in release 1.0. Release 1.0 reads 0 in STATUS bits 5:2
whatever its links do, so LINK_UP is used only after ID has shown release
1.1. The table gives the bits of STATUS that software reads
(*Felis-RTR interface*, section 9.5).

.. table:: STATUS bits for software

   ====  ==========  ==========================================================
   Bit   Field       Reading
   ====  ==========  ==========================================================
   0     CORE_RESET  1 while the core logic is in reset, and counter reads
                     then end with ERROR
   1     COPY_BUSY   1 until a configuration copy has landed in the core
   2     LINK_UP     1 while the -X link is up
   3     LINK_UP     1 while the +X link is up
   4     LINK_UP     1 while the -Y link is up
   5     LINK_UP     1 while the +Y link is up
   ====  ==========  ==========================================================

After a write of CONFIG with ENABLE set, or after a core reset while CONFIG
has ENABLE set, software reads STATUS until COPY_BUSY reads 0. After a core
reset these reads start once ``rst_core_n`` has been released. The links
are then read at the read that *Felis-RTR interface*, section 9.5, states.
With back-to-back reads this is the fourth read, counted from the one that
returned COPY_BUSY = 0. An earlier read can show a link that is up as down.
From that read on, LINK_UP follows each change of the up bits within the
bound of the same section.

A bit that reads 1 there means that both up bits of the link are high. A
bit that reads 0 means one of the following:

- the peer holds its up bit (``*_out_up``) low;
- ENABLE is clear in CONFIG, as it is after a fabric reset;
- the core logic is in reset, or a core reset is under way.

The ports close a few core cycles before the core logic is reset
(*Felis-RTR interface*, section 8.1), so LINK_UP can fall before
CORE_RESET rises.
