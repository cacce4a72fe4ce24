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
listing names the release. ``make handoff`` builds the set of release
1.6, a new layout of both levels with release 1.4's pins and spare groups
(section 10). Release 1.5 is release 1.4's top changed in metal by ECO 2
(section 9), with release 1.4's partition; its set is built by ``make
handoff`` on commit ``8e67388``, and that of release 1.4 there by ``make
handoff HANDOFF_RELEASE=1.4 HANDOFF_TOP=build/felis_rtr
HANDOFF_TOP_SPARES=flow/felis_rtr/spares.csv``. These sets use the
constraints at 909 ps, so the functional SDC of each level and corner
carries ``clk_core`` at 909 ps. They hold the files of release 1.3 and,
for each level, the frozen pin table and the table of spare cells. The sets of
releases 1.0 to 1.1.1 are built by ``make signoff`` on their own commits
(``cee3a81`` for 1.0 and ``d8a2e95`` for 1.1.1, whose top is the ECO 1
database), that of release 1.2, the 1.0 GHz grade, by ``make signoff`` on
commit ``fc77473`` (run r24), and that of release 1.3 on commit
``1112887`` (run r28). The table lists the views of the set and
the build file that each one comes from.

.. table:: Hand-off views in ``build/handoff``

   ============================  ===============================  ==========================================
   View                          File                             Source, under ``build/`` 
   ============================  ===============================  ==========================================
   Top GDS, partitions merged    ``felis_rtr.gds``                ``felis_rtr_eco2/final.gds``
   Top netlist                   ``felis_rtr.v``                  ``felis_rtr_eco2/final.v``
   Top abstract                  ``felis_rtr.lef``                ``felis_rtr_eco2/views/felis_rtr.lef``
   Top timing, per corner        ``felis_rtr_CORNER.lib``         ``felis_rtr_eco2/views/felis_rtr_CORNER.lib``
   Top parasitics                ``felis_rtr.spef``               ``felis_rtr_eco2/final.spef``
   Top constraints               ``felis_rtr_MODE_CORNER.sdc``    written by OpenSTA
   Partition GDS                 ``rtr_port.gds``                 ``rtr_port/final.gds``
   Partition netlist             ``rtr_port.v``                   ``rtr_port/final.v``
   Partition abstract            ``rtr_port.lef``                 ``rtr_port/final/rtr_port.lef``
   Partition timing, per corner  ``rtr_port_CORNER.lib``          ``rtr_port/final/rtr_port_CORNER.lib``
   Partition parasitics          ``rtr_port.spef``                ``rtr_port/final.spef``
   Partition constraints         ``rtr_port_MODE_CORNER.sdc``     written by OpenSTA
   Published clock latency       ``rtr_port_latency_CORNER.tsv``  ``rtr_port/reports/clock_latency_CORNER.txt``
   Pin table, per level          ``LEVEL_pins.csv``               ``flow/LEVEL/pins.csv``, committed
   Spare cells, per level        ``LEVEL_spares.csv``             ``flow/rtr_port/spares.csv`` and
                                                                  ``eco/spares.csv``, committed
   Listing                       ``MANIFEST.tsv``                 written by ``scripts/handoff_list.py``
   Constraint check              ``timing_check.tsv``             written by ``make handoff``
   ============================  ===============================  ==========================================

CORNER is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT) or ``fast`` (FF),
MODE is ``func`` or ``shift``, and LEVEL is ``rtr_port`` or ``felis_rtr``. Each timing view is written in a session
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
levels, two modes and three corners) agree in setup and hold in runs r13,
r15, r22, r23 and r24, and ``timing_check.tsv`` lists their slacks. ``make
test-handoff-check`` changes the hold budget of one partition port in the
delivered SDC, and the check must then fail.

``MANIFEST.tsv`` lists every file of the set with its level, kind, corner,
mode, size, SHA-256 digest, source file and build time. It also gives the
layout commit, which is the last commit of the layout's inputs (RTL,
constraints, flow scripts, tool files, design files and Makefile), marked
``dirty`` when they held uncommitted changes as the set was listed.

The routed DEF and database of each level (``final.def``, ``final.odb``)
stay in the level's build folder and are not part of the set. The
partition's published clock latency is given in section 2.3, written by
``make final-port`` to ``rtr_port/reports/clock_latency_CORNER.txt`` and
delivered with a header as ``rtr_port_latency_CORNER.tsv``. Its port
budgets are given in section 2.2 and held in its delivered SDC.

The figures in this document are those of release 1.4 at 909 ps, unless a
table names another run, and each table that holds run figures names its
run in its title. Section 2.3 gives the published clock latency of
release 1.6, and section 10 the other figures of release 1.6 that differ. They come from run r30, the recording run of release 1.4
on commit ``1e082f8``, whose routed layouts are those of the trial, run r29
(``runs/r29_trial_1_4.rst``), byte for byte. The figures of release 1.3 at
909 ps stand beside them for comparison. They come from run r27, ``make
signoff`` with ``--record`` on commit ``0aebe37``, which rebuilt the layout
of the third trial of run r26 byte for byte. Power at low load was not
measured again for release 1.4, so section 5.2 gives that of release 1.3.
A layout of release 1.4 also serves a 1.0 GHz part, since hold and the
clock targets do not depend on the period (section 2.2).

2 Partition
===========

2.1 Outline and pins
--------------------

The partition is 171.072 x 48.0 um and routes on M1 to M6. Its supplies
``VDD`` and ``VSS`` are pins on its M6 straps, which run east to west over
the whole partition. The top joins them from M7. The signal pins lie on M4
and M6 on the two short edges. The west edge, which faces the link, holds
the link in both directions (544 pins), ``scan_en`` and the four scan
chains (8 pins). The east edge holds the 650 pins that face the top.
Every signal pin stands where the partition's pin table puts it (section
3.3). The table below is generated by ``scripts/pin_map.py`` from the
routed partition's DEF, with the partition placed R0, and each bus is
listed in the order of its first pin along the edge (south to north).

.. Generated by scripts/pin_map.py from build/rtr_port/final.def; do not edit.

.. table:: Pins of ``rtr_port`` by edge and layer (run r30)

   ====  =====  ====  ===========  ============================================================
   Edge  Layer  Pins  Span (um)    Buses, in order along the edge (pins)
   ====  =====  ====  ===========  ============================================================
   west  M4     316   1.1 to 40.0  scan_in (1), scan_out (4), in_valid (1), in_vc (1),
                                   in_flit (146), in_side (5), in_credit (2), in_up (1),
                                   out_vc (2), out_flit (146), out_side (4), out_credit (3)
   west  M6     237   1.0 to 40.1  scan_en (1), scan_in (3), in_vc (1), in_flit (110),
                                   in_side (3), in_credit (2), out_valid (1), out_flit (110),
                                   out_side (4), out_credit (1), out_up (1)
   east  M4     372   6.1 to 45.9  st_valid (1), st_vc (1), st_flit (146), st_side (5),
                                   gnt_valid (1), gnt_vc (1), req_valid (4), req_port (23),
                                   req_level (5), clk_core (1), cred_count (12), xb_vc (2),
                                   xb_flit (146), xb_side (4), cnt_out (1), cnt_drop (1),
                                   core_reset (1), port_index (1), cfg_x (3), cfg_y (2),
                                   cfg_nx_m1 (2), cfg_ny_m1 (3), cfg_twist (2), cfg_dlx (2),
                                   cfg_dly (2)
   east  M6     278   6.2 to 46.0  st_vc (1), st_flit (110), st_side (3), gnt_vc (1),
                                   req_valid (4), req_port (17), req_level (3), cred_count (8),
                                   xb_valid (1), xb_flit (110), xb_side (4), cnt_in (1),
                                   cnt_drop (1), core_open (1), port_index (1), cfg_x (1),
                                   cfg_y (2), cfg_nx_m1 (2), cfg_ny_m1 (1), cfg_twist (2),
                                   cfg_dlx (2), cfg_dly (2)
   ====  =====  ====  ===========  ============================================================

Every switching pin has its own buffer (BUFx4) placed at the pin, so the pin
capacitance of each output is that of the buffer's wire stub alone (0.23 fF
on ``in_credit[0]`` in the slow view of run r13), and each input sees one
buffer input.

2.2 Port budgets
----------------

The partition's port budgets are input and output delays counted from the
mean clock arrival at its registers. They follow from the top's floorplan
(*Felis-RTR plan*, section 11.2) and, at 909 ps, from the paths measured
after the clock tree (*Felis-RTR plan*, section 17.2). One set of
constraints serves every corner, so each budget is the same at the slow,
typical and fast corner. The minimum delay of every port but the crossbar
inputs is 0 ps, so the partition holds those inputs for hold as if the top
added no delay. The budgets of release 1.4 are those of release 1.3,
unchanged. Its pin tables moved every partition pin, and with them the
paths through the pins, so these paths were measured again on the routed
layout of release 1.4. Every share kept a margin on both sides of the
pins, and *Felis-RTR plan*, section 18.8, gives the worst slack of each
class of path. The table gives the budgets of the functional mode in
release 1.4 (``constraints/rtr_port.sdc``) and in release 1.3.

.. table:: Partition port budgets in the functional mode, every corner

   ======================================  =========  ===========  ===========  ==========
   Ports                                   Direction  Maximum,     Maximum,     Minimum
                                                      909 ps       909 ps
                                                      (1.4)        (1.3)
   ======================================  =========  ===========  ===========  ==========
   Link (``in_*``, ``out_credit``,         in         385 ps       385 ps       0 ps
   ``out_up``)
   Link (``out_*``, ``in_credit``,         out        385 ps       385 ps       0 ps
   ``in_up``)
   Top inputs (reset, open, index,         in         250 ps       250 ps       0 ps
   configuration, grant)
   Crossbar input (``xb_*``)               in         629 ps       629 ps       30 ps
   Top outputs (request, traversal,        out        709 ps       709 ps       0 ps
   credit counts, counters)
   Scan                                    both       181.8 ps     181.8 ps     0 ps
   ======================================  =========  ===========  ===========  ==========

The partition's sign-off configuration (``signoff/rtr_port.toml``)
publishes the same maximum delays at 909 ps, and sign-off holds the
constraints to them, with 360 ps as the least for the link pins. In the
shift mode every port takes 20% of the 10 ns period. Release 1.2, the
1.0 GHz grade, had 720 ps on the crossbar inputs, 820 ps on the top
outputs and 200 ps on the scan pins, and the same budgets on the link and
top inputs.

A path between the levels has one period less the 30 ps setup
uncertainty, 879 ps at 909 ps against 970 ps at 1.0 ns. The partition
keeps its share of each path, and the top gives up the 91 ps, because its
paths through the partition's pins had 37 ps (requests into the allocator)
to 244 ps (crossbar select into the crossbar inputs) of slack at 909 ps
after the tree (run r25). The table gives the share of the partition and
the path behind each budget.

.. table:: Derivation of the budgets at 909 ps

   ===============  ==============  ========================================================
   Budget           Partition's     Path behind it
                    share
   ===============  ==============  ========================================================
   Top outputs,     170 ps          Launch, the output inverter of the QN-only scan flop and
   709 ps                           the pin buffer took 144 to 157 ps after the tree, which
                                    leaves 13 ps over the longest. The 150 ps of release 1.2
                                    failed by 6.5 ps on ``cnt_in`` (run r26, second trial).
   Crossbar         250 ps          Input buffer, OR input and setup of the output
   inputs, 629 ps                   register's gates. The top's latest arrival, from the
                                    crossbar select, was about 510 ps.
   Top inputs,      629 ps          Launch (90 ps), crossing (80 ps) and fanout at the pin
   250 ps                           (80 ps) in the top, as in release 1.2.
   Link pins,       494 ps          The specification's 350 ps outside the die, the top's
   385 ps                           port buffer at the die edge (27 ps at SS) and its two
                                    stubs, as in release 1.2.
   Scan, 181.8 ps   697.2 ps        20% of the period.
   ===============  ==============  ========================================================

Releases 1.3 and 1.4 publish their budgets at 909 ps only. A part of
either release that runs at 1.0 GHz keeps the partition's shares, so the
top's side of every path between the levels gains the 91 ps.

The crossbar inputs (``xb_valid``, ``xb_vc``, ``xb_flit`` and ``xb_side``)
take a minimum delay of 30 ps in both modes, and neither level puts a hold
cell on them, because the path from these pins to the output register sets
the partition's setup slack. The budget is derived from the shortest real
path into these pins at the fast corner with the early derate, over every
source in all four placements. These sources are the traversal registers
of the other three partitions and the injection and select registers in
the center of the top. Two partitions' port registers can differ in clock
arrival by 40 ps, which is two spreads about the published latency and two
errors of the published latency of 10 ps each (section 2.3). The top
therefore holds every path into a crossbar input at 70 ps at least at the
fast corner, counted from the launching register's clock pin, with any
delay on the source's side of the crossbar, and the budget is
70 - 40 = 30 ps (*Felis-RTR plan*, section 11.4). The budget does not
depend on the period, but faster sources and moved pins change the
shortest paths, so it is measured again on the layout of each release.

``make xbar-hold-report`` times the assembled design flat at the fast and
slow corners and reports the shortest path from every start point to every
crossbar input pin. ``make check-xbar-hold`` checks the shortest path at
the fast corner against the 70 ps and counts the hold cells behind the
partition's crossbar inputs and on the top's crossbar nets, which must be
none. The table gives the shortest path from each kind of source, with
that of release 1.3 beside it.

.. table:: Shortest flat paths into the crossbar inputs (run r30, and run r27 for comparison)

   ===================================  =======  ========  ==================================  ===========
   Source                               FF       SS        Shortest at FF                      FF, run r27
   ===================================  =======  ========  ==================================  ===========
   Injection traversal register         74.0 ps  138.0 ps  ``u_port_yp`` ``xb_flit[199]``      72.1 ps
   Another partition's traversal        73.9 ps  134.5 ps  ``u_port_xm`` to ``u_port_ym``      75.6 ps
   register                                                ``xb_flit[34]``
   Crossbar select register             84.8 ps  161.3 ps  ``u_port_ym`` ``xb_flit[6]``        86.2 ps
   ===================================  =======  ========  ==================================  ===========

The shortest path, 73.9 ps from the traversal register of ``u_port_xm``
(``u_queue.u_st_bank``) to ``xb_flit[34]`` of ``u_port_ym``, meets the
70 ps with 3.9 ps to spare, so the 30 ps budget still holds. Counted from
the capturing partition's mean clock arrival, every path arrives 54.7 ps
at least after it (51.4 ps in release 1.3), against the 30 ps budget. No
hold cell stands in the input chains of the partition's 267 crossbar
inputs, on the top's 1,068 crossbar input pins or on the sources' own nets
before the crossbar, where release 1.3 had four.

The partition meets the budgets at each corner. The table gives its worst
slack in the functional mode at 909 ps from its sign-off report.

.. table:: Partition slack against its budgets (run r30)

   =======  ======================  ============  ==============================  ===========
   Corner   Setup, worst path       Output setup  Hold, worst path                Output hold
   =======  ======================  ============  ==============================  ===========
   Slow     +40.1 ps from           +38.3 ps      +13.7 ps from ``xb_flit[199]``  +70.6 ps
            ``xb_valid``
   Typical  +94.7 ps from           +77.1 ps      +7.5 ps, scan shift path        +47.9 ps
            ``xb_valid``                          inside the partition
   Fast     +126.0 ps from          +99.4 ps      +2.7 ps, scan shift path        +35.2 ps
            ``xb_valid``                          inside the partition
   =======  ======================  ============  ==============================  ===========

The worst path into a register at every corner runs from the crossbar
valid to a credit counter of the output stage
(``u_output.g_vc[3].count[1]``). The worst output path is the counter
output ``cnt_in``, launched by ``u_input.ir_valid``, and it sets the
partition's setup slack at every corner, 1.8 ps below that counter at the
slow corner and 17.5 and 26.5 ps below it at the typical and fast corners.
The enable of the output register's clock gate, which set the slack of
release 1.3, has +52.1 ps at the slow corner. In release 1.3 (run r27) the
partition had +46.5 ps of setup slack at the slow corner and +2.23 ps of
hold slack at the fast corner, against +38.3 and +2.71 ps in release 1.4.

At the slow corner the worst hold path runs from a crossbar input into the
output register against the 30 ps budget. Hold repair takes no margin on
the crossbar inputs and on the scan shift hops inside a level, and mends
both to 3 ps on the flow's own extraction, so their hold slack is thin by
design. Sign-off's extraction reads these paths up to 1.24 ps lower than
the flow's (run r25).

2.3 Clock latency
-----------------

The partition's tree is built once from ``clk_core`` in the middle of its
inner edge. The clock gates of the register banks and of the SRAMs stand
in the tree, and each drives its own branch (section 3.6). The published
latency is the mean arrival at the partition's 5,404 register clock pins
from its clock pin, with an ideal edge at the pin, and it counts the
registers behind the gates and the 27 spare flops with the others. With a
BUFx4 driving the pin, as the top drives it, the arrival counted from the
buffer's input is given beside it. The latency does not depend on the
period. The table gives the
figures of the routed partition of release 1.6 at each corner, from
``reports/clock_latency_CORNER.txt``, with the published latency of
release 1.4, which release 1.5 shares, beside them.

.. table:: Published clock-pin latency (run r37, and run r30 for comparison)

   =======  ==========  ===========  ===========================  ======================  ==========
   Corner   Published   With BUFx4   Port registers (5,104)       SRAM clock pins (8)     Published,
                                                                                          run r30
   =======  ==========  ===========  ===========================  ======================  ==========
   Slow     174.0 ps    200.5 ps     168.4 to 182.2 ps            174.9 to 181.7 ps       172.9 ps
   Typical  131.4 ps    147.2 ps     126.8 to 138.7 ps            129.7 to 135.9 ps       130.0 ps
   Fast     107.3 ps    117.5 ps     102.3 to 114.1 ps            104.1 to 110.2 ps       105.9 ps
   =======  ==========  ===========  ===========================  ======================  ==========

The port registers lie within -5.6 and +8.2 ps of the published figure at
the slow corner, within -4.6 and +7.3 ps at the typical corner and within
-5.0 and +6.8 ps at the fast corner, so each lies inside the 10 ps share
of the 40 ps arrival budget that the spread may take (*Felis-RTR plan*,
section 9). In release 1.4 the latest port registers lay 2.1 and 0.8 ps
outside that share at the slow and typical corners. The arrival difference
that the budget limits is measured flat in every copy (section 3.5) and
stays within 29.3 ps in release 1.6. The latency of release 1.6 is 1.1 to
1.4 ps longer than that of releases 1.4 and 1.5, so the top of a chip must
balance against the figures of the release it holds.

Flat timing of the assembled design (section 7) measures the latency of
each copy from the arrival at its clock pin. Each copy lies above the
published figure, because the top's buffer gives the pin a real edge. The
flat runs cover the slow and fast corners only. The table gives the error
of each copy from the flat clock report (``flat/reports/flat_clock.tsv``,
written by ``make flat-clock``).

.. table:: Published latency against flat extraction (run r37)

   ==============  ==========  ========  ==========  =======
   Copy            Slow, flat  Error     Fast, flat  Error
   ==============  ==========  ========  ==========  =======
   ``u_port_xm``   180.2 ps    +6.2 ps   110.7 ps    +3.4 ps
   ``u_port_xp``   179.8 ps    +5.8 ps   110.4 ps    +3.1 ps
   ``u_port_ym``   180.2 ps    +6.2 ps   110.8 ps    +3.5 ps
   ``u_port_yp``   179.8 ps    +5.8 ps   110.4 ps    +3.1 ps
   ==============  ==========  ========  ==========  =======

The limit is 20 ps. Every copy lies within its 10 ps share of the arrival
budget, with a largest error of 6.2 ps (``u_port_xm`` and ``u_port_ym`` at
the slow corner), against 7.9 ps in release 1.4 (run r30). The top balances its own registers against the published
figure of each corner.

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

Every signal pin stands where the die's pin table puts it (section 3.3).
Releases 1.2 and 1.3 let the layout place each pin inside the region of its
interface, so their pins moved from release to release: 2,814 of the 2,853
die pins of release 1.3 lie elsewhere than in release 1.2. Release 1.4
moves them once more, to the places of its pin table, and a chip that
moves from release 1.3 to 1.4 must route its links, local port and bus
once more to the abstract of release 1.4 (``felis_rtr.lef`` of its
hand-off set). From release 1.4 on the pins stay.

.. Generated by scripts/pin_map.py from build/felis_rtr/final.def; do not edit.

.. table:: Pins of ``felis_rtr`` by edge and layer (run r30)

   =====  =====  ====  ==============  ============================================================
   Edge   Layer  Pins  Span (um)       Buses, in order along the edge (pins)
   =====  =====  ====  ==============  ============================================================
   west   M4     639   1.1 to 92.1     scan_in (4), scan_out (12), ym_in_valid (1), ym_in_vc (1),
                                       ym_in_flit (146), ym_in_side (5), ym_in_credit (2),
                                       ym_in_up (1), ym_out_vc (2), ym_out_flit (146),
                                       ym_out_side (4), ym_out_credit (3), rst_core_n (1),
                                       xm_in_valid (1), xm_in_vc (1), xm_in_flit (146),
                                       xm_in_side (5), xm_in_credit (2), xm_in_up (1),
                                       xm_out_vc (2), xm_out_flit (146), xm_out_side (4),
                                       xm_out_credit (3)
   west   M6     477   1.2 to 92.1     scan_in (9), ym_in_vc (1), ym_in_flit (110), ym_in_side (3),
                                       ym_in_credit (2), ym_out_valid (1), ym_out_flit (110),
                                       ym_out_side (4), ym_out_credit (1), ym_out_up (1),
                                       scan_en (1), scan_out (1), xm_in_vc (1), xm_in_flit (110),
                                       xm_in_side (3), xm_in_credit (2), xm_out_valid (1),
                                       xm_out_flit (110), xm_out_side (4), xm_out_credit (1),
                                       xm_out_up (1)
   north  M5     329   198.2 to 234.3  loc_in_valid (1), loc_in_flit (158), loc_in_side (5),
                                       loc_in_ready (1), loc_out_ready (1), loc_out_valid (1),
                                       loc_out_flit (158), loc_out_side (4)
   north  M7     207   198.2 to 233.9  loc_in_class (1), loc_in_flit (98), loc_in_side (3),
                                       loc_in_ready (1), loc_out_ready (1), loc_out_class (1),
                                       loc_out_flit (98), loc_out_side (4)
   east   M4     632   1.1 to 92.1     scan_in (2), scan_out (8), yp_in_valid (1), yp_in_vc (1),
                                       yp_in_flit (146), yp_in_side (5), yp_in_credit (2),
                                       yp_in_up (1), yp_out_vc (2), yp_out_flit (146),
                                       yp_out_side (4), yp_out_credit (3), xp_in_valid (1),
                                       xp_in_vc (1), xp_in_flit (146), xp_in_side (5),
                                       xp_in_credit (2), xp_in_up (1), xp_out_vc (2),
                                       xp_out_flit (146), xp_out_side (4), xp_out_credit (3)
   east   M6     472   1.2 to 92.1     scan_in (6), yp_in_vc (1), yp_in_flit (110), yp_in_side (3),
                                       yp_in_credit (2), yp_out_valid (1), yp_out_flit (110),
                                       yp_out_side (4), yp_out_credit (1), yp_out_up (1),
                                       xp_in_vc (1), xp_in_flit (110), xp_in_side (3),
                                       xp_in_credit (2), xp_out_valid (1), xp_out_flit (110),
                                       xp_out_side (4), xp_out_credit (1), xp_out_up (1)
   south  M5     59    199.8 to 216.0  ahb_hresetn (1), ahb_haddr (7), ahb_htrans (1),
                                       ahb_hwrite (1), ahb_hsize (2), ahb_hburst (1),
                                       ahb_hmastlock (1), ahb_hready (1), ahb_hwdata (24),
                                       ahb_hrdata (18), ahb_hreadyout (1), clk_core (1)
   south  M7     38    199.8 to 216.0  ahb_hsel (1), ahb_haddr (5), ahb_htrans (1), ahb_hsize (1),
                                       ahb_hburst (2), ahb_hprot (4), ahb_hwdata (8),
                                       ahb_hrdata (14), ahb_hresp (1), clk_fabric (1)
   =====  =====  ====  ==============  ============================================================

3.3 Frozen pins
---------------

The pins of both levels are frozen from release 1.4 on. Each level's pin
table (``rtr_port_pins.csv`` and ``felis_rtr_pins.csv`` in the hand-off
set, committed as ``flow/rtr_port/pins.csv`` and ``flow/felis_rtr/pins.csv``)
gives every signal pin's edge, layer, center and size in um, in the level's
own frame. The floorplan of each level places every pin from its table, and
``make check-floorplan-routed`` holds each routed level to it, exactly. A
pin moves only by a change of the *Felis-RTR plan* that gives its reason,
and a port added later takes a free slot of its region, so every other pin
keeps its place.

The rule that wrote the tables is given in the *Felis-RTR plan*, section
18. Pins stand on every second track of the edge's two layers, and a
region's pins take consecutive slots in a fixed order of interfaces,
signals and bits. Each die link pin stands exactly in front of the
partition pin that it serves, on the same layer and at the same
coordinate along the edge, so the port buffer in the gap joins two
straight stubs. On the north and south edges no pin stands under or within
96 nm of the top's M5 and M7 straps. The table gives the regions of the
die, with the coordinate along the edge (y on the west and east edges, x
on the north and south edges).

.. table:: Pin regions of ``felis_rtr``

   =================  ======  ====  ================  ==============================================
   Region             Edge    Pins  Along the edge    Order
                                    (um)
   =================  ======  ====  ================  ==============================================
   -Y link            west    544   10.284 to 40.080  ``ym_in_*``, then ``ym_out_*``
   Chains 4 to 7      west    8     1.068 to 1.452    ``scan_in[k]``, ``scan_out[k]``
   Channel mouth      west    12    49.740 to 50.320  ``rst_core_n``, ``scan_en``, chains 16 to 20
   Chains 0 to 3      west    8     53.100 to 53.484  ``scan_in[k]``, ``scan_out[k]``
   -X link            west    544   62.316 to 92.112  ``xm_in_*``, then ``xm_out_*``
   +Y link            east    544   10.284 to 40.080  ``yp_in_*``, then ``yp_out_*``
   Chains 12 to 15    east    8     1.068 to 1.452    ``scan_in[k]``, ``scan_out[k]``
   Chains 8 to 11     east    8     53.100 to 53.484  ``scan_in[k]``, ``scan_out[k]``
   +X link            east    544   62.316 to 92.112  ``xp_in_*``, then ``xp_out_*``
   Local input        north   268   198.156 to        ``loc_in_valid``, ``loc_in_class``,
                                    215.440           ``loc_in_flit``, ``loc_in_side``,
                                                      ``loc_in_ready``
   Local output       north   268   216.588 to        ``loc_out_ready``, ``loc_out_valid``,
                                    234.252           ``loc_out_class``, ``loc_out_flit``,
                                                      ``loc_out_side``
   AHB-Lite           south   95    199.788 to        ``ahb_hresetn`` to ``ahb_hresp``
                                    205.840
   Clocks             south   2     215.952 and       ``clk_fabric``, ``clk_core``
                                    216.012
   =================  ======  ====  ================  ==============================================

Within a link region the signals follow in the order ``valid``, ``vc``,
``flit``, ``side``, ``credit``, ``up``, and each bus in index order. The
partition's own table follows the same rule on its outer edge, and on its
inner edge it holds the traversal, grant and request pins south of
``clk_core`` (6.060 to 23.916 um), ``clk_core`` at 24.012 um, the credit
count and crossbar output north of it (24.108 to 39.824 um), and the
counters and configuration at 44.048 to 45.968 um.

3.4 Spare cells
---------------

Both levels hold spare cell groups for later metal-only changes, which keep
the base layers and use only cells that already stand in the layout. A
group is one row of 13 cells: TIELOx1, TIEHIx1, 2 x INVx2, 2 x NAND2xp5, 2 x
NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5, BUFx4f and DFFHQNx1, all LVT. The
partition holds 27 groups on a grid of 9 x 3, about 19 um apart along the
strip and 16 um across it. The top holds 24 groups on a grid of 4 x 6 in
the center and two in each of the four edge gaps, 12 and 36 um from the
gap's south end, 32 in all. The gap groups hold no flop, because a clock
branch into a gap cannot meet the clock slew limit and the skew. A group
that falls on an SRAM, its keep-out or a fixed cell stands on the nearest
free stretch of a row. ``flow/spares.tcl`` places the groups after the
scan swap and before global placement, and the spare tables
(``rtr_port_spares.csv`` and ``felis_rtr_spares.csv``) list every cell
with its master, origin and orientation.

Each cell is named ``spare_g`` with its group and its kind
(``spare_g07_nand1``) and is fixed and dont_touch. Every input is tied to
the group's own TIELO or TIEHI, and every output is open. The spare flop is
in no scan chain. Its clock pin is a sink of its clock's tree, balanced
with the other registers, on ``clk_core`` everywhere except in the top's
register block, where it is on ``clk_fabric``.

Release 1.5 takes 15 gates and the flop of groups g00 and g01 at the top
(section 9). A metal-only change takes a cell by its name from the spare table. It
removes the wires that tie the inputs it needs, routes the new signals to
them, and routes the output, and the inputs it leaves tied stay on the
group's tie cell. The group's TIELO and TIEHI also give the change a
constant. A flop taken for a change keeps its clock and needs only its D
input and its QN output routed. The floorplan check then fails on the
changed group by design, and the change lists the cells it used in the
check's spare table.

3.5 Clocks
----------

``clk_core`` enters at the south center and ``clk_fabric`` beside it. Both
are asynchronous to each other. ``clk_core`` runs at 909 ps in the
functional mode of releases 1.3 and 1.4 and at 1.0 ns in release 1.2, and
``clk_fabric`` at 2.0 ns in all three. The constraints of each mode are
those of ``constraints/``, with port delays counted from the mean clock
arrival at the top's registers. The table gives that mean arrival at each
corner from the top's sign-off report, and the insertion delay, skew and
port-register arrival difference of the assembled design from flat timing
(``make flat-clock``), with the figures of release 1.3 beside them. None
of these figures depends on the period. The error of the published
latency in each copy is given in section 2.3.

.. table:: Clock arrival at the top and flat clock figures (run r30, and run r27 for comparison)

   ====================================  ========  ========  ========  =========  =========  ======
   Figure                                Slow      Typical   Fast      Slow,      Fast,      Limit
                                                                       run r27    run r27
   ====================================  ========  ========  ========  =========  =========  ======
   Mean arrival, ``clk_core``            292.7 ps  212.5 ps  167.3 ps  291.9 ps   166.0 ps   --
   Mean arrival, ``clk_fabric``          83.0 ps   61.2 ps   48.6 ps   82.1 ps    48.2 ps    --
   Insertion delay flat, ``clk_core``    333.7 ps  not run   200.3 ps  330.6 ps   196.9 ps   600 ps
   Skew flat, ``clk_core``               23.4 ps   not run   24.8 ps   19.1 ps    20.6 ps    100 ps
   Insertion delay flat, ``clk_fabric``  94.3 ps   not run   54.0 ps   91.7 ps    53.4 ps    600 ps
   Skew flat, ``clk_fabric``             4.4 ps    not run   2.0 ps    1.9 ps     2.4 ps     100 ps
   Skew inside a partition, largest      20.1 ps   not run   17.9 ps   16.3 ps    11.2 ps    80 ps
   Port-register arrival difference,     20.6 ps   not run   22.1 ps   17.2 ps    19.9 ps    40 ps
   largest
   ====================================  ========  ========  ========  =========  =========  ======

The arrival difference is taken between each copy's port registers and the
top registers that exchange data with them. The largest is that of
``u_port_yp`` at the slow corner and that of ``u_port_ym`` at the fast
corner. The latest sink of ``clk_core`` at the slow corner is a write clock
pin of an SRAM in ``u_port_yp``. ``make flat-clock`` passes all 32 figures
against their targets. In the top's own sign-off check of its clocks, its
562 port registers of ``clk_core`` lie within 13.0 ps of the mean arrival
(5.8 ps in release 1.3), against 5% of the period (45.5 ps), and the
clock-pin slew is 30.4 ps at the typical corner, against 60 ps.

The bus reset ``ahb_hresetn`` may be asserted asynchronously, as the *AMBA 3
AHB-Lite Protocol Specification*, section 7.1.2, allows, and must be
released synchronously to ``clk_fabric`` (*Felis-RTR interface*, section
8.2). A reset asserted at any time, the edge at which a configuration copy
starts included, either lets that copy land whole or stops it before the
core sees it.

3.6 Clock gates
---------------

Every register bank of 32 bits or more that loads under an enable is
clocked through ``rtr_clock_gate``, which holds the kit's ICG, and has no
feedback multiplexer. Each gate clocks at most 64 flops, which form one
leaf group of the tree, and a wider bank has one gate for each group. A
bank with a reset value takes its load enable or its reset as the gate's
enable, so that a reset clears it while nothing loads. The test enable of
every gate is ``scan_en``, so every flop shifts in the shift mode. The
layout sizes the gates of the banks to ICGx4, and the read and write clock
gates of each SRAM stay ICGx1.

The gated branches are part of each level's tree. The insertion delay,
skew, port-register arrival and published latency of sections 2.3 and 3.5
count the registers behind the gates with the others. A gate's clock pin
leads its flops by its own delay and the branch below it, so its enable
must meet the gate's setup at that earlier edge. ``make gate-setup-port``
and ``make gate-setup-top`` time the enable of every gate at the slow
corner after the tree (``reports/gate_setup_6_cts.txt`` of each level), and
the same rule checks the routed database (``gate_setup_7_route.txt``). The
slack at the enable pin counts the gate's lead and setup, and each gate
must keep 20 ps of it, so that against its flops' own edge the enable
meets the lead, the gate's setup and 20 ps. At 909 ps an enable must
therefore arrive by 859 ps less the lead and the setup, against 950 ps at
1.0 ns. A bank whose gates fall below 20 ps after the tree keeps its
feedback multiplexer (*Felis-RTR plan*, section 17.4). ``make
project-checks`` runs the check on both databases of each level, with a
late grant as its bad input (``test-gate-setup``), so ``make signoff`` and
CI run it. The tables give it for run r30, with run r27 beside it, both at
909 ps. No spare flop stands behind a gate, and the counts of flops leave
the spare flops out.

.. table:: Clock gates of ``rtr_port`` (run r30, and run r27 for comparison)

   ====================================  ===============================  ===============================
   Figure                                Run r30, 909 ps                  Run r27, 909 ps
   ====================================  ===============================  ===============================
   Register-bank gates, ICGx4            68                               68
   SRAM clock gates, ICGx1               8                                8
   Flops behind the bank gates           4,142 of 5,373                   4,142 of 5,373
   Lead of a bank gate, routed           28.5 to 85.5 ps, mean 69.1 ps    26.2 to 78.6 ps, mean 67.8 ps
   Worst enable slack, after the tree    +51.6 ps                         +35.0 ps
   Worst enable slack, routed            +52.0 ps                         +46.9 ps
   Gate with the worst slack             ``u_output.u_out_bank``,         ``u_output.u_out_bank``,
                                         slice 2                          slice 2
   ====================================  ===============================  ===============================

.. table:: Clock gates of ``felis_rtr`` (run r30, and run r27 for comparison)

   ====================================  ===============================  ===============================
   Figure                                Run r30, 909 ps                  Run r27, 909 ps
   ====================================  ===============================  ===============================
   Register-bank gates, ICGx4            92                               92
   SRAM clock gates, ICGx1               8                                8
   Flops behind the bank gates           4,922 of 6,305                   4,922 of 6,305
   Lead of a bank gate, routed           29.0 to 74.0 ps, mean 59.2 ps    27.1 to 73.6 ps, mean 58.6 ps
   Worst enable slack, after the tree    +68.0 ps                         +62.3 ps
   Worst enable slack, routed            +57.3 ps                         +59.0 ps
   Gate with the worst slack, tree       ``u_inject.u_ir_bank``,          ``u_eject.u_out_bank``,
                                         slice 4                          slice 0
   Gate with the worst slack, routed     ``u_eject.u_out_bank``,          ``u_inject.u_ir_bank``,
                                         slice 1                          slice 0
   ====================================  ===============================  ===============================

Every gate of release 1.2 with less than 111 ps of enable slack at
1.0 GHz, which is 20 ps plus the 91 ps, failed the rule at 909 ps on the
layout of release 1.2. In release 1.3 the enables of the prefetch entries
and of the top's ejection output register take their late term through
one gate before the ICG. The partition's output register keeps the
crossbar valid as its enable, and the crossbar input budget of section 2.2
leaves that valid 250 ps inside the partition. The table gives the worst
gate of each of these banks on release 1.2's layout at 909 ps (run r25),
on release 1.3's and on release 1.4's.

.. table:: Enable slack at 909 ps of the banks under 111 ps in release 1.2, worst gate after the tree and routed (runs r25, r27 and r30)

   =================================================  =======  =================  =================  =================
   Bank                                               Gates    Release 1.2        Release 1.3        Release 1.4
                                                               layout (run r25)   (run r27)          (run r30)
   =================================================  =======  =================  =================  =================
   ``u_output.u_out_bank`` (partition)                5        -60.2, -49.4 ps    +35.0, +46.9 ps    +51.6, +52.0 ps
   ``u_queue.g_prefetch[2].u_prefetch.g_entry[0]``    4        -9.1 ps, over 20   +161.9, +131.8 ps  +108.2, +110.8 ps
   ``.u_flit_bank`` (partition)
   ``u_queue.g_prefetch[3].u_prefetch.g_entry[0]``    4        +19.3 ps, over 20  +213.9, +189.2 ps  +188.7, +186.7 ps
   ``.u_flit_bank`` (partition)
   ``u_queue.g_prefetch[3].u_prefetch.g_entry[2]``    4        over 20, +19.4 ps  +189.1, +171.2 ps  +180.6, +175.8 ps
   ``.u_flit_bank`` (partition)
   ``u_eject.u_out_bank`` (top)                       5        -7.1, -8.4 ps      +62.3, +64.2 ps    +76.6, +57.3 ps
   =================================================  =======  =================  =================  =================

The partition's worst gate clocks the output register, whose enable is the
crossbar valid. The top's worst gate after the tree clocks the injection
register ``u_inject.u_ir_bank``, and its worst routed gate clocks the
ejection output register, whose enable takes ``loc_out_ready``, a die
input at 500 ps, through one AND-OR gate. No gate of either level falls
below 20 ps after the tree or routed in release 1.4 (76 gates of the
partition and 100 of the top), so no bank keeps its multiplexer.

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
``scripts/bump_sources.py`` found them in the routed top. Release 1.4
keeps the grid and the bumps of release 1.3, and the script found the same
feed points in both.

.. table:: Bumps and the M9 straps they feed (runs r27 and r30)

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
the top's drop at the partitions pessimistic. The drops follow the power at
the workload (section 5.1), which is 1.1% higher in release 1.4 than in
release 1.3.

The table gives the drops of release 1.4 at 909 ps, from the sign-off
reports of run r30.

.. table:: Static IR drop at 0.63 V, release 1.4 at 909 ps (run r30)

   ==============  ===================  ===================  =======
   Level           ``VDD``              ``VSS``              Limit
   ==============  ===================  ===================  =======
   ``felis_rtr``   1.56% (10.9 mV) at   1.48% (10.4 mV) at   2.5%
                   ``u_port_xp``        a clock buffer
   ``rtr_port``    0.185% (1.30 mV)     0.151% (1.05 mV)     0.5%
   ==============  ===================  ===================  =======

The flat sum of the two drops is 1.75% on ``VDD`` and 1.63% on ``VSS``,
within the 3% of the specification. The top's worst ``VSS`` drop lies at
``clkbuf_leaf_4_clk_core``, a leaf buffer of its core clock tree at the
north center, where release 1.3 had it in ``u_port_ym``.

The table gives the drops of release 1.3 at 909 ps for comparison.

.. table:: Static IR drop at 0.63 V, release 1.3 at 909 ps (run r27)

   ==============  ===================  ===================  =======
   Level           ``VDD``              ``VSS``              Limit
   ==============  ===================  ===================  =======
   ``felis_rtr``   1.55% (10.8 mV) at   1.29% (9.05 mV) at   2.5%
                   ``u_port_xp``        ``u_port_ym``
   ``rtr_port``    0.168% (1.17 mV)     0.151% (1.06 mV)     0.5%
   ==============  ===================  ===================  =======

In release 1.3 the flat sum of the two drops was 1.71% on ``VDD`` and
1.44% on ``VSS``.

5 Power
=======

5.1 Workload
------------

Power is taken from the sign-off report of each level, on the ``workload``
run of the testbench (all five ports busy at one flit a cycle), in the
functional mode at the typical corner. The sign-off command runs the
workload at the period of the functional mode, so releases 1.3 and 1.4
are measured with ``clk_core`` at 0.909 ns (2,325.23 ns). The activity
comes from a simulation without cell delays, so glitch power is left out.
Each SRAM counts 2 mW (estimate) with what its Liberty view adds, so the
SRAM figures and the totals are estimates. In a whole sign-off run the
top's report counts each partition with the power of the partition's own
report, so its figure is the power of the whole router.
The table gives the power of each level by the sign-off command's groups,
with the router of release 1.3 beside it.

.. table:: Power on the workload, typical corner (run r30, and run r27 for comparison, both at 909 ps)

   ===========================  ==========  ==========  ==============  ==============
   Item                         Partition   Top's own   Router          Router,
                                (each)      logic       (top and four   release 1.3
                                                        partitions)     (run r27)
   ===========================  ==========  ==========  ==============  ==============
   Clock tree                   2.42 mW     3.11 mW     12.79 mW        12.76 mW
   Sequential                   5.57 mW     6.59 mW     28.89 mW        28.49 mW
   Combinational                5.51 mW     7.60 mW     29.64 mW        28.77 mW
   SRAMs, four a level          8.52 mW     8.52 mW     42.58 mW        42.58 mW
   Total                        22.02 mW    25.82 mW    113.90 mW       112.60 mW
   Energy over the run          51.2 nJ     60.0 nJ     264.8 nJ        261.8 nJ
   Energy per cycle             20.0 pJ     23.5 pJ     103.5 pJ        102.4 pJ
   ===========================  ==========  ==========  ==============  ==============

The router's column adds four partitions to the top's own logic, 25.82 +
4 x 22.02 = 113.90 mW. Leakage is 0.58 mW in the partition's report and
0.59 mW in the top's. The router draws 1.29 mW (1.1%) more than release
1.3 at the same period, within the goal of 115.5 mW (*Felis-RTR plan*,
section 18.6). Each partition draws 0.21 mW more and the top's own logic
0.44 mW more.

Each level's power at the workload splits by role as the table shows,
from ``make power-split-port power-split-top`` on run r30's build, with
release 1.3's split (run r27) beside it. The top counts each partition with
its own run. The spare cells are a part of their own, the cells named
``spare_*`` with their flops' clock pins. They draw 0.036 mW in each
partition and 0.032 mW at the top, 0.18 mW for the router, against the
estimate of about 0.1 mW (*Felis-RTR plan*, section 18.5).

.. table:: Power on the workload by role, typical corner (run r30, and run r27 for comparison, both at 909 ps)

   ==============================  =========  =========  =========  =========
   Part                            Partition  Partition  Top        Top
                                   run r30    run r27    run r30    run r27
   ==============================  =========  =========  =========  =========
   Clock network                   2.42 mW    2.40 mW    3.11 mW    3.15 mW
   Register clock pins             3.69 mW    3.69 mW    4.34 mW    4.33 mW
   Registers, data and leakage     1.85 mW    1.80 mW    2.23 mW    2.19 mW
   SRAMs                           8.52 mW    8.52 mW    8.52 mW    8.52 mW
   Hold cells                      0.17 mW    0.14 mW    0.46 mW    0.43 mW
   Spare cells                     0.036 mW   --         0.032 mW   --
   Other logic                     5.34 mW    5.26 mW    7.14 mW    6.75 mW
   Partitions                      --         --         88.08 mW   87.23 mW
   Total                           22.02 mW   21.81 mW   113.90 mW  112.60 mW
   ==============================  =========  =========  =========  =========

Of the partition's 0.21 mW over release 1.3, the spare cells take
0.036 mW, the other logic 0.08 mW, the registers' data and leakage
0.05 mW and the hold cells 0.03 mW (843 hold cells outside the shift hops
against 641).

5.2 Low load
------------

At low load one port streams and the others are idle. The ``long_count``
run of the testbench sends one flit a cycle in at the -Y link and out at
the +Y link. Both levels count its activity from 20,000 to 120,000 ns
(``signoff/power_low_load.toml``), with ``clk_core`` at 0.909 ns in release
1.3. In the sign-off command's run of the routed netlist at 0.909 ns the
bench streams 1,052,682 flits in 1,053,092 core cycles and ends at
958 us, so the window of 110,000 cycles lies well inside the stream. In
the top's activity over the window ``ym_in_valid`` and ``yp_out_valid``
are high in every cycle, and the valid of every other port stays low.

Power at low load was not measured for release 1.4, because run r30 did
not run ``make power-low-load``. For release 1.5 ``make
eco2-power-low-load`` ran on run r34's build, the partitions of release
1.4 and the ECO top: the router draws 74.93 mW (the top's own logic 14.83
mW, ``u_port_xm`` and ``u_port_xp`` 12.10 mW each, ``u_port_ym`` 21.09 mW
and ``u_port_yp`` 14.80 mW), 0.75 mW more than release 1.3's 74.18 mW.
The other figures of this section are of release 1.3, on the layout of
run r27, or of release 1.2, and none of them counts the spare cells.

The top's report counts all four partitions with the power of one partition
report, and that report counts the copy that the partition's design file
names, ``u_port_xm``. At the workload every port carries the same traffic.
At low load the copies differ: ``u_port_ym`` takes the stream in,
``u_port_yp`` sends it out, and ``u_port_xm`` and ``u_port_xp`` are idle.
The top's figure therefore holds four idle partitions. The partition is
also run with each other copy named, and the router's power is the top's
own logic (its figure less four times ``u_port_xm``) with the four copies
added. ``make power-low-load`` runs both levels and this sum. For release
1.3 it ran on the routed levels of the third trial of run r26, the layout
that run r27 rebuilds byte for byte. The bench reported its core clock at
0.909 ns in every run, and the power check of every run passed its period
item, which read 0.91 ns against the functional mode's 0.909 ns. For
release 1.2 it ran on the routed levels of run r22, the layout that runs
r23 and r24 rebuilt byte for byte. The table gives the figures of both
releases at both loads. At the workload every partition is counted at
``u_port_xm``'s figure, as the top's report counts it.

.. table:: Power at the workload and at low load, typical corner, releases 1.3 and 1.2 (run r27 at 909 ps, and run r22 at 1.0 ns, same layout as run r23)

   ==============================  ==========  ==========  ==========  ==========
   Item                            Workload,   Low load,   Workload,   Low load,
                                   run r27     run r27     run r22     run r22
   ==============================  ==========  ==========  ==========  ==========
   Partition ``u_port_xm``         21.81 mW    12.00 mW    20.61 mW    11.81 mW
   Partition ``u_port_xp``         21.81 mW    12.00 mW    20.61 mW    11.81 mW
   Partition ``u_port_ym``         21.81 mW    20.93 mW    20.61 mW    19.81 mW
   Partition ``u_port_yp``         21.81 mW    14.63 mW    20.61 mW    14.13 mW
   Top's own logic                 25.38 mW    14.62 mW    23.42 mW    13.90 mW
   Top's sign-off figure           112.60 mW   62.63 mW    105.86 mW   61.14 mW
   Router                          112.60 mW   74.18 mW    105.86 mW   71.46 mW
   ==============================  ==========  ==========  ==========  ==========

At low load the router of release 1.3 draws 74.18 mW at 1.1 GHz, 66% of
its power at the workload, against 71.46 mW and 68% for release 1.2 at
1.0 GHz. That is 2.72 mW (3.8%) more power and 5.6% less energy per cycle
(67.4 pJ against 71.5 pJ). The table gives each level's part at low load
by the sign-off command's groups.

.. table:: Power at low load by part, typical corner, release 1.3 (run r27 at 909 ps)

   ======================  ==============  ==============  ==============  ===========  ==========
   Item                    ``u_port_xm``   ``u_port_ym``   ``u_port_yp``   Top's own    Router
                           and ``xp``
                           (each)
   ======================  ==============  ==============  ==============  ===========  ==========
   Clock tree              1.27 mW         2.44 mW         1.44 mW         1.81 mW      8.23 mW
   Sequential              1.82 mW         5.50 mW         2.47 mW         2.05 mW      13.66 mW
   Combinational           0.39 mW         4.47 mW         2.21 mW         2.25 mW      9.71 mW
   SRAMs, four a level     8.52 mW         8.52 mW         8.52 mW         8.52 mW      42.58 mW
   Total                   12.00 mW        20.93 mW        14.63 mW        14.62 mW     74.18 mW
   ======================  ==============  ==============  ==============  ===========  ==========

The gated banks stop while they do not load, so an idle partition draws
1.27 mW in its clock tree and 1.82 mW in its registers, against 2.40 and
5.49 mW at the workload (1.30 and 1.65 mW in release 1.2 at 1.0 GHz).
The partition that takes the stream in draws as much in its clock tree as
at the workload. The 20 SRAMs count 42.6 mW at both loads, of which 40 mW is
the 2 mW estimate of each, so they make up 57% of the router's figure at
low load.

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
``loc_out_ready[0]``. These OpenSTA figures cannot be set against the
table below, which is of run r30. ``make flat-timing`` also runs its
sessions in the layout tool's own timer (*Felis-RTR build tools*, section
6), which put the worst path inside ``u_port_xm`` 4.5 ps lower than
OpenSTA did on the layout of run r13.

``make flat-timing`` runs the four sessions with the project's SDC, and
``make flat-clock`` checks the clock figures against the specification.
The table gives the results of release 1.4 and those of release 1.3, both
with ``clk_core`` at 909 ps in the functional mode.

.. table:: Flat timing (run r30, and run r27 for comparison, both at 909 ps)

   ======  =======  ============  ===========  ============  ===========
   Mode    Run      Setup, slow   Hold, slow   Setup, fast   Hold, fast
   ======  =======  ============  ===========  ============  ===========
   func    r30      +13.6 ps      +11.9 ps     +168.2 ps     +3.1 ps
   func    r27      +24.0 ps      +15.7 ps     +162.9 ps     +3.1 ps
   shift   r30      +7,375.1 ps   +11.9 ps     +7,643.9 ps   +3.1 ps
   shift   r27      +7,385.5 ps   +15.7 ps     +7,648.9 ps   +3.1 ps
   ======  =======  ============  ===========  ============  ===========

Flat setup at the slow corner meets the goal of +10 ps at 909 ps
(*Felis-RTR plan*, section 18.6) with 3.6 ps to spare. In the functional
mode the worst setup path at both corners runs from the local port's
``loc_out_ready[1]`` to the ejection output register ``u_eject.u_out_bank``,
whose gate enable takes the same input, as in release 1.3. Release 1.4
loses 10.4 ps on this path at the slow corner. The ejection register's
pins now stand on both sides of the gap between the injection queue's SRAM
pairs (*Felis-RTR plan*, section 18.9). The worst hold path at the
slow corner, in both modes, runs from the die's scan input ``scan_in[18]``
to the first flop of its chain in the ejection buffer. At the fast corner
it is a scan shift hop between two prefetch entries, with the same slack
in every partition and in the top's injection queue. The worst setup path
of the shift mode runs from ``ahb_hwdata[27]`` to
``u_ctrl.u_regs.config_value[8]`` at both corners.

No endpoint is unconstrained flat, the 132 spare flops included, and every
net with loads is annotated. The 1,556 drivers that the annotation report
lists have no loads. Of these, 1,532 are the open outputs of the spare cells
and 24 are unused outputs of logic cells (28 in release 1.3).

8 Software
==========

Release 1.1 adds the state of each network link to STATUS, so that bring-up
can tell a link whose peer is down from one that carries no traffic.
Software tells the releases apart by ID, which reads 0x46455203 in release
1.5, 0x46455202 in releases 1.1 to 1.4 and 0x46455201 in release 1.0. Releases 1.2 to 1.4
keep the function of release 1.1, so software need not tell them apart,
and ID does not show the speed grade. Release 1.0
reads 0 in STATUS bits 5:2 whatever its links do, so LINK_UP is used only
after ID has shown release 1.1 or later. The table gives the bits of STATUS that software reads
(*Felis-RTR interface*, section 9.5).

.. table:: STATUS bits for software

   ====  ===============  ======================================================
   Bit   Field            Reading
   ====  ===============  ======================================================
   0     CORE_RESET       1 while the core logic is in reset, and counter reads
                          then end with ERROR
   1     COPY_BUSY        1 until a configuration copy has landed in the core
   2     LINK_UP          1 while the -X link is up
   3     LINK_UP          1 while the +X link is up
   4     LINK_UP          1 while the -Y link is up
   5     LINK_UP          1 while the +Y link is up
   6     WRITE_IGNORED    1 after an ignored write (release 1.5, section 9),
                          until the STATUS read that returns it or a fabric
                          reset
   ====  ===============  ======================================================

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

9 Release 1.5
=============

Release 1.5 is ECO 2 on release 1.4's routed top (*Felis-RTR plan*,
section 19). An aligned word write to ID, STATUS or a counter address ends
with OKAY and no wait state and has no effect, STATUS bit 6
(WRITE_IGNORED) records it, and ID reads ``0x46455203``
(*Felis-RTR interface*, sections 9.1 and 9.6). The partition, its GDS and
its views, every cell of the top and its place, fill included, the clock
tree, the pins and the outline are those of release 1.4, so a chip that
holds release 1.4 takes release 1.5 as new masks of M1 to M4 and their vias.

9.1 Masks
---------

``make signoff`` compares the GDS of the ECO top with release 1.4's layer by
layer (``build/felis_rtr_eco2/reports/masks.txt``). The table gives the
layers that differ, with their shape counts after flattening, in run
r34. Every other layer, the base layers, V4 and M5 to M9 among them, holds
the same shapes.

.. table:: Layers that ECO 2 changes (shapes of the flattened top)

   =========  ==========  ============  ===========  ======
   Layer      GDS         Release 1.4   Release 1.5  Change
   =========  ==========  ============  ===========  ======
   M1         19/0        2,789,901     2,789,925    +24
   V1         21/0        4,273,355     4,273,379    +24
   M2         20/0        1,750,048     1,750,184    +136
   V2         25/0        699,081       699,141      +60
   M3         30/0        1,406,824     1,407,223    +399
   V3         35/0        341,769       341,972      +203
   M4         40/0        716,386       716,694      +308
   =========  ==========  ============  ===========  ======

The M1 shapes that differ are the landing pads of the new V1 vias on the
cells' pins; no cell's own M1 changes.

9.2 Spare cells
---------------

ECO 2 takes 16 of the top's 408 spare cells, all in the two groups of the
register block's region, and marks them in ``eco/spares.csv``, the top's
spare table of release 1.5. The table gives what each region holds after
it, counting the tie cells.

.. table:: Spare cells of release 1.5

   =============================  ======  =====  =====  =================
   Region                         Groups  Cells  Taken  Flops left
   =============================  ======  =====  =====  =================
   Register block, g00            1       13     7      0
   Register block, g01            1       13     9      1 (``clk_core``)
   Rest of the top's center       22      286    0      22 (``clk_core``)
   Edge gaps                      8       96     0      none (flopless)
   Each partition                 27      351    0      27 (``clk_core``)
   =============================  ======  =====  =====  =================

``spare_g00_dff`` was the only spare flop on ``clk_fabric``, so a later
metal-only change of the register block has no fabric flop left and must
make do with logic or wait for a change of the base layers. The taken
cells' inputs are no longer tied and their outputs drive the change, so the
floorplan check judges them by the release 1.5 table and holds every other
spare cell to release 1.4's rules.

9.3 What software sees
----------------------

Software reads ID ``0x46455203`` and tells release 1.5 from 1.4 by it. A
boot loop that writes whole register windows no longer takes a bus fault
on the read-only words: each such write ends with OKAY and changes
nothing, and WRITE_IGNORED reads 1 at the next STATUS read. That read
clears it, so software that polls STATUS for COPY_BUSY or LINK_UP also
clears it, and should read it where it wants to know of stray writes. Every
other refused access (another size or alignment, an unmapped address, a
refused CONFIG value, a counter read in core reset) still ends with ERROR
and leaves the bit as it is. The fabric reset clears the bit; the core reset
does not.

9.4 Figures
-----------

The table gives release 1.5 against release 1.4, both from run r34 on
commit ``75be50d``, which builds and signs off both tops with release
1.4's partition.

.. table:: Release 1.5 against release 1.4 (run r34)

   ==================================  ===============  ===============
   Figure                              Release 1.4      Release 1.5
   ==================================  ===============  ===============
   Setup at SS, top and flat           +18.7, +13.6 ps  +18.0, +14.9 ps
   Hold at FF, top and flat            +2.81, +3.1 ps   +2.81, +3.1 ps
   Router power at the workload        113.90 mW        113.90 mW
   Router power at low load            not measured     74.93 mW
   Clock latency, insertion and skew   unchanged        unchanged
   Pins, outline, abstract             frozen tables    unchanged
   ID                                  0x46455202       0x46455203
   ==================================  ===============  ===============

The ECO top's timing views are written from its own extraction, and the
paths through the changed gates run on ``clk_fabric`` with over 280 ps of
setup slack against the bus's budgets of 1,000 ps at 2 ns. The
constraints of both releases are the same files.

10 Release 1.6
==============

Release 1.6 is a new layout of both levels from RTL that holds release
1.5's function. The allocator grants no flit toward a link in a cycle in
which that link is down, and a bus reset may be asserted at any time
(section 3.5, and *Felis-RTR interface*, sections 4.3 and 8.2). Pins,
outline, abstract, port budgets, constraints and the spare groups'
places are those of release 1.4, so a chip that holds release 1.4 or 1.5
takes release 1.6 with the same pin map and new masks of every layer, and
balances its tree against the latency of section 2.3. Every spare cell of
both levels is free, among them the top's one spare flop on
``clk_fabric``. ID stays ``0x46455203``.

The table gives the figures of release 1.6 that chip integration uses,
against release 1.5.

.. table:: Release 1.6 against release 1.5 (runs r37 and r34)

   ==================================  ===============  ===============
   Figure                              Release 1.5      Release 1.6
   ==================================  ===============  ===============
   Setup at SS, partition              +38.3 ps         +35.1 ps
   Setup at SS, top and flat           +18.0, +14.9 ps  +34.9, +31.3 ps
   Hold at FF, top and flat            +2.81, +3.1 ps   +3.14, +3.2 ps
   Published latency, SS and FF        172.9, 105.9 ps  174.0, 107.3 ps
   Flat insertion delay at SS          333.7 ps         325.1 ps
   Flat skew of ``clk_core`` at SS     23.4 ps          20.5 ps
   Port-register arrival difference    22.1 ps          29.3 ps
   Shortest flat path into a crossbar  73.9 ps          72.5 ps
   input at FF
   Partition power at the workload     22.02 mW         21.99 mW
   Router power at the workload        113.90 mW        113.58 mW
   Static IR drop, top and partition   1.56%, 0.19%     1.56%, 0.20%
   ==================================  ===============  ===============

The shortest flat path into a crossbar input keeps the partition's hold
budget of 30 ps, which needs 70 ps. Power at low load was not measured
for release 1.6.
