.. ============================================================================
.. plan.rst
.. Felis-RTR plan, floorplan and clocking
.. ============================================================================

=====================
Felis-RTR plan
=====================

1 Design overview
=================

Felis-RTR is the router of one chip in a twisted-torus pod of up to 16 x 16
chips. The X wrap links of the pod add a half-ring shift in Y. The router has
four network ports (+X, -X, +Y, -Y), a local port to the on-chip NoC and an
AHB-Lite register block. Every port moves one 256-bit flit a cycle at
1.0 GHz, which gives 5 x 256 bits x 1.0 GHz = 1,280 Gb/s through the router.
Two traffic classes each have a low and a high virtual channel, and a flit
moves to the high channel at the dateline of a ring.

The router is built in ASAP7 for the slow corner (SS, 0.63 V, 100 C). It is a
top level with four placements of one hardened partition. Each partition
holds one network port with its input register, route unit, dateline logic,
flit buffer, prefetch and output register. The top holds the allocator, the
crossbar, the injection and ejection paths of the local port, the register
block on the fabric clock, and the clock and reset logic.

The first estimate is 22,000 placed cells for each partition and 16,000 for
the top. The design then holds 38,000 unique and 4 x 22,000 + 16,000 =
104,000 placed cells, with 20 SRAMs. These counts are estimates until the first
synthesis and placement replace them (section 13).

2 Levels and names
==================

The names in the table are fixed, and the limits in signoff/ use them.

.. table:: Levels, instances, clocks and modes

   ==========================  ==================================================
   Item                        Name
   ==========================  ==================================================
   Top level and module        ``felis_rtr``
   Partition level and module  ``rtr_port``
   Partition instances         ``u_port_xm`` (west, north, R0),
                               ``u_port_ym`` (west, south, R0),
                               ``u_port_xp`` (east, north, MY),
                               ``u_port_yp`` (east, south, MY)
   Top instances               ``u_inject`` (``rtr_inject``), ``u_alloc``
                               (``rtr_alloc``), ``u_xbar`` (``rtr_xbar``),
                               ``u_eject`` (``rtr_eject``), ``u_ctrl``
                               (``rtr_control``)
   Shared modules              ``rtr_pkg``, ``rtr_route``, ``rtr_sync``
   Core clock                  ``clk_core``, 1.0 ns
   Fabric clock                ``clk_fabric``, 2.0 ns, asynchronous to
                               ``clk_core``
   Core reset                  ``rst_core_n``
   Fabric reset                ``ahb_hresetn``, the AHB-Lite bus reset
   Modes                       ``func``, and ``shift`` with both clocks at
                               10.0 ns under the same SDC names
   Sizing parameter            ``PREFETCH_DEPTH``, 1 to 3, set to 3
   SRAM                        ``fakeregfile_64x64`` behind ``rtr_sram_64x64``
   Clock gate                  the kit's ICG behind ``rtr_clock_gate``
   ==========================  ==================================================

3 Interfaces
============

The signals, protocols, resets and registers at the pins are specified in
*Felis-RTR interface*. This section counts the pins that the floorplan must
place. A link carries 267 bits in each direction (valid, VC, flit and side)
and 5 bits against it (credits and up bit). It needs
2 x (1 + 2 + 256 + 8) + 2 x (4 + 1) = 544 pins. The local port needs
2 x (1 + 1 + 256 + 8) + 2 x 2 = 536 pins. The AHB-Lite slave has 61 input
pins (``ahb_hresetn`` 1, ``hsel`` 1, ``haddr`` 12, ``htrans`` 2, ``hwrite``
1, ``hsize`` 3, ``hburst`` 3, ``hprot`` 4, ``hmastlock`` 1, ``hready`` 1,
``hwdata`` 32) and 34 output pins (``hrdata`` 32, ``hreadyout`` 1, ``hresp``
1).

The table lists the top-level pins by interface and edge.

.. table:: Top-level pins

   ==================================  =======  ============================
   Interface                           Pins     Edge
   ==================================  =======  ============================
   -X link (``xm_``)                   544      west, north half
   -Y link (``ym_``)                   544      west, south half
   +X link (``xp_``)                   544      east, north half
   +Y link (``yp_``)                   544      east, south half
   Local port (``loc_``)               536      north center
   AHB-Lite slave (``ahb_``)           95       south center
   Clocks (``clk_``)                   2        south center
   Core reset (``rst_core_n``)         1        west, channel mouth
   ``scan_en`` and top chains 16-20    11       west, channel mouth
   Partition chains 0-15               32       beside each partition's
                                                outer edge, 8 each
   Total                               2,853
   ==================================  =======  ============================

The partition uses the link names without the direction prefix. Its 544 link
pins and its 8 scan pins lie on its outer edge, and its 649 top-facing pins
(requests, grant, traversal, crossbar input, credit status, counter events,
configuration, reset, ``scan_en`` and ``clk_core``) lie on its inner edge.

4 Pipeline
==========

4.1 Stages and latency
----------------------

A flit that finds its VC empty and meets no contention passes the registers
in the table. Edge 0 is the edge that samples it at the input pins.

.. table:: Registers of a network-to-network flit

   ====  ==========================  =========  ==============================
   Edge  Register                    Level      Place
   ====  ==========================  =========  ==============================
   0     input register (IR)         partition  outer edge, beside the pins
   1     route register (RC)         partition  next to IR
   2     prefetch entry and request  partition  inner edge
   3     grant (SA)                  top        center, between the partitions
   4     switch traversal (ST)       partition  inner edge
   5     output register (OR)        partition  inner side of the destination
   ====  ==========================  =========  ==============================

The route unit and the dateline logic work between edges 0 and 1. Between
edges 1 and 2 the flit is written either into the prefetch (bypass) or into
the SRAMs, and its request is loaded at the same edge. The allocator works
from registered requests between edges 2 and 3. The grant selects the head of
one VC into ST at edge 4, and the crossbar carries it into the destination
OR at edge 5. OR drives the link pins, and the neighbor samples the flit at
edge 6.

The port-to-port latency is 6 - 0 = 6 cycles against the limit of 7, which
leaves one cycle. A flit that goes through the SRAMs spends that cycle. It
is written at edge 2 and read at edge 3 at the earliest, and because its
request is loaded with the read address it is granted at edge 4, the edge at
which it lands, one edge later than a bypass (section 4.3). The local port has the same count,
because the injection path has the same registers and the ejection buffer
drives ``loc_out_*`` from the edge at which OR would be loaded.

4.2 Credit loop
---------------

One slot of a VC goes round the loop in the table at one flit a cycle and
without contention. Edge *t* is the edge at which a flit leaves the
receiver's buffer into ST.

.. table:: Credit loop

   =====  ====================================================================
   Edge   Event
   =====  ====================================================================
   t      the slot is free and the credit register is loaded
   t+1    the sender samples the credit into its credit counter
   t+2    the sender's allocator grants a flit against that credit
   t+3    the flit is in the sender's ST
   t+4    the flit is in the sender's OR and on the link
   t+5    the receiver's IR samples it
   t+6    RC
   t+7    the flit lands in the prefetch and requests
   t+8    grant
   t+9    the flit leaves the buffer, and its slot is free again
   =====  ====================================================================

The sender can use a credit 2 cycles after the flit left the receiver's
buffer, and a slot is back in use after 9 cycles. At one flit a cycle a VC
therefore holds 9 slots in the loop, and its 16 slots leave 7 slots of
margin. A flit that passes through the SRAMs is granted one edge later, which
gives 10 cycles and 6 slots of margin. Each register added on this loop in a later change
costs one slot.

The ejection buffer has a shorter loop. A grant to the local output at edge
*g* lands the flit in the buffer at *g+2*, the NoC takes it at *g+3*, and the
free slot is seen by the allocator for the grant at *g+4*. A class that the
NoC keeps ready therefore needs at least 4 entries to receive one flit a
cycle.

4.3 Prefetch depth
------------------

The request register shows the allocator the first two flits of each VC,
whether they are in the prefetch or land there at the next edge. A prefetch
entry is busy for two edges per flit, from the edge at which the flit lands
to the edge at which it is popped, because the grant comes in between. The
refill read can be issued at the pop edge, together with the flit's request,
and the flit lands one edge later.

.. table:: Effect of the prefetch depth

   =====  ==============  ==========================================  =========
   Depth  Lone VC rate    Reason                                      Flops (*)
   =====  ==============  ==========================================  =========
   1      1 flit in 2     one entry, busy two edges per flit          1,080
   2      1 flit a cycle  two entries cover the two busy edges        2,160
   3      1 flit a cycle  a spare entry covers a second read cycle    3,240
   =====  ==============  ==========================================  =========

(*) In each partition. One entry holds about 270 bits (flit 256, side 8 and the
route fields). One step of depth adds 4 x 270 = 1,080 flops in each
partition and 2 x 270 = 540 in the injection path, 4 x 1,080 + 540 = 4,860
flops in the design, with their multiplexers.

Depth 2 is the smallest depth at which a lone VC streams one flit a cycle,
both from the bypass and from the SRAMs. Depth 3 gives no more rate, because
a port moves one flit a cycle at most. It does keep that rate if the SRAM
read needs a second cycle (a register after the SRAM output). It is the
fallback if the read path misses timing.

At depth 1 two or more VCs of a port together still stream one flit a
cycle, but a run of back-to-back flits on one VC falls behind. The second
flit of the run goes through the SRAMs and takes 7 cycles, and the third
takes 8, which the latency limit of 7 does not allow. Depth 1 therefore fails
the latency run of section 12 even though it lies in the accepted range.

5 Memories
==========

The design holds 20 SRAMs, four in each partition and four in the injection
queue. Each is a ``fakeregfile_64x64`` (1R1W, 64 words of 64 bits) behind the
wrapper ``rtr_sram_64x64``, which gates the read and the write clock with
their enables through ``rtr_clock_gate``.

.. table:: SRAM use

   ===============  =====  ================================================
   Use              SRAMs  Organization
   ===============  =====  ================================================
   Flit buffer      4      one 64-bit slice of the flit each, one address,
                           4 VCs x 16 slots = 64 words
   Injection queue  4      one 64-bit slice each, address {class, pointer},
                           2 classes x 32 flits = 64 words
   ===============  =====  ================================================

The side, VC and route fields of buffered flits are held in flops. The
macro is 8.36 x 28.0 um, which is 234 um2, with its signal pins on M4 on its
left edge and obstructions on M1 to M4. A read address is sampled at the
rising edge with the read enable high, and the data are valid 218 ps later
and held until the next read. A read and a write of one address at one edge
return the old word. A refill read of a flit can therefore follow its write
no earlier than the next edge. The read setup time is 50 ps.

The macro has one timing view, characterized at 0.7 V, and the figures that
rest on it are estimates. The platform's behavioral model of this SRAM has
other ports, and the testbench uses the project's model in tb/macros/.

6 Clocks and resets
===================

6.1 Clocks and modes
--------------------

All partition logic and all of the top except the register block run on
``clk_core``. The register block is the fabric domain and runs on
``clk_fabric``. In the ``func`` mode ``scan_en`` is 0. In the ``shift`` mode
``scan_en`` is 1 by case analysis and both clocks run at 10.0 ns (100 MHz).

Control and valid flops have a synchronous reset, because the kit's scan
flops have no asynchronous reset. The flit data path (flit, side and VC
payload registers and the SRAM data) has no reset.

6.2 Reset sequence
------------------

A core reset is synchronized for both assertion and release, so that the
outputs change only after a rising edge of ``clk_core``. The router first
closes its ports from registers (up bits and ``loc_in_ready`` low), then takes
the flits that were already promised, and only then resets the core logic.
After release the core asks the register block for a full copy of the
configuration and keeps the ports closed until a copy with ENABLE set has
arrived. The edges of the sequence and the minimum length are given in
*Felis-RTR interface*, section 8.1.

A fabric reset resets the register block alone. ``ahb_hresetn`` may be
asserted asynchronously and is released synchronously to ``clk_fabric`` by
the bus. The first address phase after it is served. The reset CONFIG has
ENABLE clear and is copied to the core, which closes the ports and keeps the
core's counters and buffered flits. A copy under way lands whole or not at
all, whatever the time of the assertion, the edge at which a copy starts
included (*Felis-RTR interface*, sections 8.2 and 9.4).

6.3 Crossings
-------------

The configuration crosses into ``clk_core`` shadow registers as one word
through a holding register, with a four-phase request and acknowledge
handshake through ``rtr_sync``. The counters are read through a snapshot
handshake. Each side of a handshake is cleared by either reset, through a
synchronizer. The timing of the crossings is given in section 11.1.

6.4 Clock gating
----------------

Every register bank of 32 bits or more that loads under an enable is
clocked through ``rtr_gated_bank``, which splits the bank into slices of
``GATE_FLOPS`` (64) flops and gives each slice its own ``rtr_clock_gate``
with the bank's enable. No gate then clocks more than one leaf group, and
no bank keeps a feedback mux. The test enable of every gate is ``scan_en``,
so every flop shifts in the ``shift`` mode. A bank with a reset value opens
its gates on the OR of its load and its reset, so that a reset clears it in
a cycle in which nothing loads. The flit fields of the pipeline registers
load with their valid, and a flit that is dropped after it has loaded is
harmless because its valid is low. The partition holds the banks below.

.. table:: Gated banks of each partition

   =========================  ===================  =====  =====  ==================================
   Bank                       Module               Bits   Gates  Enable
   =========================  ===================  =====  =====  ==================================
   Input register             ``rtr_link_input``   266    5      a flit taken at the link pins
   Route register             ``rtr_port``         272    5      ``ir_valid``
   Prefetch flits, 12         ``rtr_prefetch``     3,072  48     landing, bypass or pop
                                                                 (the last entry takes no pop)
   Traversal register         ``rtr_queue``        266    5      ``gnt_valid``
   Output register            ``rtr_link_output``  266    5      ``xb_valid``
   =========================  ===================  =====  =====  ==================================

The bits are the flops of the synthesized netlist. The partition's
traversal register has no flop for bit 0 of the queue number, which the
routed level replaces and nothing reads. The partition's 4,142 gated flops take 68 gates, and its
SRAMs 8 more. The top holds the banks in the next table.

.. table:: Gated banks of the top level

   =========================  ===================  =====  =====  ==================================
   Bank                       Module               Bits   Gates  Enable
   =========================  ===================  =====  =====  ==================================
   Injection input register   ``rtr_inject``       265    5      a flit taken at the local port
   Injection route register   ``rtr_inject``       271    5      ``ir_valid``
   Injection prefetch, 6      ``rtr_prefetch``     1,536  24     landing, bypass or pop
   Injection traversal        ``rtr_queue``        266    5      ``gnt_valid``
   Ejection slots, 6          ``rtr_eject``        1,584  30     an arrival at that slot
   Local output register      ``rtr_eject``        264    5      a send
   Counters, 11               ``rtr_counters``     352    11     a nonzero increment, or the core
                                                                 reset
   Counter snapshot           ``rtr_counters``     352    6      a snapshot taken
   Read data                  ``rtr_regs``         32     1      a read or counter taken, or the bus
                                                                 reset (``clk_fabric``)
   =========================  ===================  =====  =====  ==================================

The top's 4,922 gated flops take 92 gates, and its SRAMs 8 more. The side,
port and level fields of the prefetch entries (14 bits an entry, under two
enables), the route fields of buffered flits (14 bits a word), the
configuration, holding and shadow registers (29 bits) and the allocator's
registers stay ungated.

Section 16.2 gives the setup rule of the gates' enables, which
``make gate-setup-port`` and ``make gate-setup-top`` check after the tree.

7 Scan
======

Scan uses the kit's muxed-D flops (``SDFH*``, output QN) and runs 21 chains.
No chain crosses a clock domain or a level, and no chain ends on the first
stage of a synchronizer. Clock gates take their test enable from ``scan_en``.

.. table:: Scan chains

   ========  ===============  ==============================================
   Chains    Domain           Pins
   ========  ===============  ==============================================
   3 to 0    ``u_port_xm``    west edge, beside the partition's outer edge
   7 to 4    ``u_port_ym``    west edge, beside the partition's outer edge
   11 to 8   ``u_port_xp``    east edge, beside the partition's outer edge
   15 to 12  ``u_port_yp``    east edge, beside the partition's outer edge
   19 to 16  top, core        west edge, channel mouth
   20        top, fabric      west edge, channel mouth
   ========  ===============  ==============================================

The partition declares ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]`` in
its RTL, with the outputs tied low until the chains are stitched. The chains
are stitched by location after the first global placement, which gives the
placement checks and the equivalence proof complete chains. ``scan_en``
enters at the west channel mouth and is distributed by a buffer tree.

Once the clock tree is built, each chain is stitched again along it. The
flops of one leaf driver (a leaf buffer or a clock gate) run together, so
that only the hops between leaves see skew, and the leaves follow location
within a horizontal band of the level, one band a chain. A chain keeps its
ports, port buffers, clock and exact length. Location comes first, because a
tree built for skew gives no monotonic arrival along a chain. Of two leaf
orders about equally long, the one that runs from the later leaf to the
earlier is taken, so that the capturing clock is not the later one. The
arrivals are those that hold sees at the fast corner: the capturing leaf's
late arrival against the launching leaf's early one, less the pessimism of
the tree above both. Each picosecond of that difference is priced as
0.2 um of wire.

Hold repair keeps its margin (15 ps after the tree and at global route,
10 ps on extracted wires) on every path between levels, the scan ports
among them, because flat timing and the level's own differ there. The hops
between two flops of one level hang on the level's own tree, which sign-off
times the same way, so they take no margin beyond the constraints' 10 ps
uncertainty and 5% derates. They are held out of every repair on estimated
wires, which price the tree's branches above extraction, and on extracted
wires only the hops under 1 ps get a cell. That 1 ps covers sign-off's own
extraction, which read the thinnest hops 0.4 to 0.5 ps below the flow's
(record r22).

8 Floorplan
===========

8.1 Outline
-----------

The outline follows from the cell and SRAM area at 52% utilization. The
figures in the table are the first estimate, and the first synthesis
replaces them before the outline is fixed at RTL freeze.

.. table:: First area estimate (before synthesis)

   =============================================  ============
   Item                                           Area (um2)
   =============================================  ============
   Partition cells (22,000, scan flops included)  3,400
   Partition SRAMs (4 x 234)                      936
   One partition                                  4,336
   Top cells (16,000)                             2,800
   Top SRAMs (4 x 234)                            936
   Design, 4 x 4,336 + 3,736                      21,080
   =============================================  ============

At 52% the die needs 21,080 / 0.52 = 40,540 um2. A strip of 4:1 with that
area has a height of sqrt(40,540 / 4) = 100.7 um. The outline is
400 x 100 um (40,000 um2), which gives 21,080 / 40,000 = 52.7%. The strip lies
east to west between the two compute clusters, north and south.

8.2 Partitions and center
-------------------------

The partition is sized for about 55% utilization before the clock tree and
repair, so that it is not denser than the center, and needs
4,336 / 0.55 = 7,880 um2. Two partitions are stacked at each end with a plain
channel of 4 um between them, against the limit of 12 um. Each is then
(100 - 4) / 2 = 48 um high and 7,880 / 48 = 164 um long, rounded to 165 um.

.. table:: Floorplan sizes

   ==========================  ==================  ======================
   Region                      Size (um)           Utilization
   ==========================  ==================  ======================
   Die                         400 x 100           52.7%
   Partition                   165 x 48            4,336 / 7,920 = 54.7%
   Channel between a pair      165 x 4             routing only
   Gap at the die edge         7 x 48              link port buffers
   Center                      56 x 100            3,736 / 5,600 = 66.7%
   ==========================  ==================  ======================

The partition's outer edge stands about 7 um inside the die edge. The gap
holds rows for a buffer at every link and partition scan port of the top, so
that each top port drives a short stub into its own buffer, and the buffer a
short stub into the partition pin. A partition pin reached straight from a
die pin would leave the port without a buffer, and the partition's output
drivers would see the die pin's load. The 2,208 buffers (4 x 552) fill
about a third of the rows in the gap. The center is then
400 - 2 x (7 + 165) = 56 um wide in this estimate. The west pair is placed R0
and the east pair MY. Each partition then has its link pins on its outer edge
and its top-facing pins on its inner edge. The north partition of each pair
touches the north die edge and the south partition the south die edge. The
outline as built is given in section 14.

Inside a partition the data flow from the outer edge inward. The input
register and the route unit lie beside the link pins. The four SRAMs stand in
one row across the middle of the partition, 4 x 8.36 = 33.4 um of its length
and 28.0 of its 48 um height, with a keep-out on each pin edge for pin access.
The partition's wires cross the macros on M5 and M6. The prefetch, request
and traversal registers lie at the inner edge, and the output register on the
inner side. The path from the output register to the link pins uses the
link's output budget.

In the center, the allocator lies between the four request interfaces with
the crossbar beside it. The injection queue and ejection buffer lie toward
the local port pins in the north, and the register block and clock entry
toward the south pins.

8.3 Pin density
---------------

Pins go on the horizontal layers M4 and M6 on the west and east edges and on
the vertical layers M5 and M7 on the north and south edges. The technology
LEF of the ASAP7 platform gives a pitch of 0.048 um on M4 and M5 and 0.064 um
on M6 and M7. So an edge offers 1 / 0.048 = 20.8 tracks per um on M4 or M5
and 1 / 0.064 = 15.6 tracks per um on M6 or M7, 36.5 tracks per um on a pair.
The table gives the pins of each edge as a share of all its tracks, and of
half of them for pins on every second track.

.. table:: Pin density against tracks

   ============================  =====  ===========  ======  ======  =====  =====
   Edge                          Pins   Length (um)  Per um  Tracks  All    Half
   ============================  =====  ===========  ======  ======  =====  =====
   Partition outer edge (M4+M6)  552    48           11.5    1,750   32%    63%
   Partition inner edge (M4+M6)  649    48           13.5    1,750   37%    74%
   Die west edge (M4+M6)         1,116  100          11.2    3,645   31%    61%
   Die east edge (M4+M6)         1,104  100          11.0    3,645   30%    61%
   Die north center (M5+M7)      536    66           8.1     2,406   22%    45%
   Die south center (M5+M7)      97     66           1.5     2,406   4%     8%
   ============================  =====  ===========  ======  ======  =====  =====

The tracks of a 48 um edge are 48 / 0.048 = 1,000 on M4 and 48 / 0.064 = 750
on M6. Pins are placed on every second track, so that a free track lies
between two pins. An outer edge then has 500 + 375 = 875 places for 552 pins.
M4 alone would offer only 500, and the pins are split over both layers.
The inner edge is the densest edge of the design, with 649 pins in 875
places (74%). Its pins are assigned in the order of the top's data flow to
avoid crossings in the center. On the die's west and east edges the pins
stand in front of the partitions, 552 in each 48 um, at the same density as
the partition's outer edge. The west channel mouth carries only 12 pins
(``rst_core_n``, ``scan_en`` and 10 chain pins) in 4 um.

8.4 Layers
----------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. The top's signal wires cross the partitions on M7.

9 Clock distribution
====================

Both clocks enter at the south center. ``clk_fabric`` serves only the
register block, which lies beside the entry. ``clk_core`` must reach the
partitions about 200 um away at both ends of the strip.

Each partition builds its tree once, with low skew, from its clock pin on
the middle of its inner edge, and publishes its clock-pin latency at SS and
at FF. The top builds a trunk from ``clk_core`` to the four partition clock
pins and a tree for the top's sinks. The trunk runs as one branch from the entry
toward the center before it divides, so that the common path is removed from
the on-chip variation of the paths between partitions and the top. The top
delays its sinks by the published latency, so that the partition port
registers and the top registers they exchange data with arrive together.
SRAM clock pins join the register tree of their level.

.. table:: Clock budget

   ======================================  ======  ==========================
   Item                                    Budget  Note
   ======================================  ======  ==========================
   Insertion delay, flat, any sink         600 ps  limit
   Top trunk to a partition clock pin      200 ps  includes padding of the
                                                   south pair
   Partition tree, published latency       300 ps  pin to any sink
   Margin on insertion delay               100 ps  600 - 200 - 300
   Skew inside a partition                 80 ps   limit
   Skew flat                               100 ps  limit
   Partition clock pins and top sinks      20 ps   100 - 80
   Port-register arrival difference        40 ps   limit, split below
   Published latency against flat          20 ps   limit
   ======================================  ======  ==========================

The trunk gets the larger share per micrometer, 200 / 109 = 1.8 ps/um
against 300 / 213 = 1.4 ps/um in the partition, whose farthest sink lies
165 + 48 = 213 um from its pin. The north pair's clock pins lie about 109 um
from the entry (33 um across and 76 um up) and the south pair's about 57 um,
and the trunk must pad the south branches to match the north ones. The flat skew of 100 ps leaves 100 - 80 = 20 ps over a
partition's skew for the spread of the four clock-pin arrivals and of the
top's sinks.

The arrival difference of 40 ps between a partition's port registers and the
top registers they exchange data with is split as follows:

- 10 ps for the spread of the partition's port registers about its published
  latency;
- 10 ps for the spread of the top's boundary registers about their target;
- 10 ps for the error of the published latency in any of the four placements;
- 10 ps of margin.

The worst case is 10 + 10 + 10 = 30 ps, which leaves the margin. The port
registers therefore form a group whose arrivals are balanced to 20 ps,
much tighter than the partition's 80 ps skew. Note that the published latency
may be off by 20 ps and still meet its target, but any error above 10 ps
is taken from the margin.

Paths from ST of one partition through the crossbar into OR of another run
between two partitions. Their clock difference can reach 2 x 10 + 2 x 10 =
40 ps (two spreads and two errors), which the hold repair of the crossbar's
short paths into the near partitions must cover.

The top and the partition measure insertion delay, skew, port-register
arrival and published-latency error with the project's scripts, because the
sign-off command counts one level's registers only.

10 Power
========

Each level has a grid from the M1 rails up. The partition's supply pins lie
on its M6 straps, and the top joins them from its M7 to M9 grid. M7 straps
run north to south at a pitch of 5.4 um for each rail. M8 and M9 carry only
power, with straps of 2.0 um (the layers' widest) at a pitch of 6.0 um for
each rail, M8 east to west and M9 north to south.

The top is fed at 40 bumps, 20 on each rail, in two rows at y = 25 and 75 um.
Along a row the bump columns stand 21.6 um apart and the rails alternate, so
the bumps of one rail are 43.2 um apart along a row and 50 um apart across
the rows. No bump is then more than 50 um from the next bump of its rail.
Each bump is a 16 um pad on M9. It feeds each M9 strap of its rail under it
(two or three) at 8 points 2 um apart along the pad's height. The table
gives the bump centers.

.. table:: Bump centers of the top level

   ======  =====================================  ===============
   Rail    x (um), i = 0 to 9                     y (um)
   ======  =====================================  ===============
   VDD     10.8 + 43.2 i (10.8 to 399.6)          25.0 and 75.0
   VSS     32.4 + 43.2 i (32.4 to 421.2)          25.0 and 75.0
   ======  =====================================  ===============

The feed points are written into the top's sign-off configuration by
``scripts/bump_sources.py`` from the routed layout, and the script stops if a
bump covers no strap of its rail. A first grid with 1.6 um straps at 21.6 um
on M8 and M9 and M7 at 10.8 um dropped 2.6% at the top's own cells and 5.1%
at the partitions (record r09), against 1.1% and 1.8% with this grid.

The static IR-drop limit of 3% is shared between the levels, because a
partition cell sees the drop of the top's grid at its strap plus the drop of
the partition grid. At 0.63 V the limit is 18.9 mV, and the split is:

- top, 2.5% or 15.75 mV, from the feed points through M9 to M7 and down to the
  partition straps and the center's rails;
- partition, 0.5% or 3.15 mV, from its M6 straps down to its M1 rails.

The top takes the larger share because it carries the long lateral path from
the feeds, while the partition's straps lie directly below the top's grid.
Each SRAM counts 2 mW (estimate), 8 mW in each partition and 40 mW in the
design. The SRAM clocks are gated by their enables to keep the SRAMs near that
figure. The activity for the power and IR checks comes from the workload run
of the testbench.

11 Timing budgets
=================

11.1 Ports and clocks
---------------------

Port delays count from the mean clock arrival at the registers. The table
lists the budgets of the top level in the ``func`` mode.

.. table:: Top-level budgets

   ===============================  ==========  ==============  ===============
   Item                             Value       Clock           Left inside
   ===============================  ==========  ==============  ===============
   Link input and output delay      350 ps      ``clk_core``    620 ps
   Local port input, output delay   500 ps      ``clk_core``    470 ps
   AHB-Lite input and output delay  1.0 ns      ``clk_fabric``  940 ps
   Scan ports, every port in shift  20% period  both            7.97 ns
                                                                in shift
   Setup uncertainty                30 ps       ``clk_core``
   Setup uncertainty                60 ps       ``clk_fabric``
   Hold uncertainty                 10 ps       both
   On-chip variation                5%          both
   ===============================  ==========  ==============  ===============

The last column is the period less the port delay and the setup uncertainty,
for example 1,000 - 350 - 30 = 620 ps for a link. The input register lies
beside the link pins. The output register lies on the partition's inner
side, and its 620 ps include the 165 um to the outer pins. The platform's
average signal RC (32 ohm and 0.17 fF per um) gives that route 5.3 kohm and
29 fF, about 76 ps of wire delay unbuffered (half of R x C). The budget
holds it with margin.

The crossing between the clocks is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (1.0 ns), with ``set_false_path
-hold`` on the same paths. LVT is the main threshold. SLVT is allowed on 32%
of cells at most, and RVT is not used on the allocation path (section 11.3).
Hold buffers must stay under 10% of cell area.

11.2 Partition port budgets
---------------------------

The partition's ports toward the top are budgeted from the top floorplan. The
request and traversal outputs and the crossbar inputs each cross about a
quarter of the strip, 400 / 4 = 100 um, inside the top. With the platform's
average signal RC a 100 um route has 3.2 kohm and 17 fF. Driven by a BUFx4 at
the slow corner it costs about 80 ps, about 55 ps in the buffer and 28 ps in
the wire. A register launches in about 90 ps (SDFHx1, LVT, SS) and captures
with about 25 ps of setup. Each boundary path has 1,000 - 30 = 970 ps,
shared as in the table.

.. table:: Partition port budgets, slow corner

   ============================  ===  =========  ========  ===================
   Ports                         Dir  Partition  Top       Partition SDC
   ============================  ===  =========  ========  ===================
   ``req_*``, ``cred_count``     out  150 ps     820 ps    output delay 820 ps
   ``st_*``                      out  150 ps     820 ps    output delay 820 ps
   ``cnt_*``                     out  150 ps     820 ps    output delay 820 ps
   ``gnt_*``                     in   720 ps     250 ps    input delay 250 ps
   ``core_*``, ``cfg_*``         in   720 ps     250 ps    input delay 250 ps
   ``xb_*``                      in   250 ps     720 ps    input delay 720 ps
   Link inputs                   in   585 ps     385 ps    input delay 385 ps
   Link outputs                  out  585 ps     385 ps    output delay 385 ps
   ============================  ===  =========  ========  ===================

The link ports carry the link's own 350 ps outside the die, the top's port
buffer in the rows at the die edge (27 ps at SS) and two short stubs, so
they get 350 + 30 + 5 = 385 ps. The first budget of 360 ps left out the
port buffer and missed setup by 2.6 ps in the flat run (record r10).

The register-driven outputs give the partition 150 ps for the launch (90 ps)
and the pin buffer. The top's 250 ps on the grant and configuration inputs
hold the launch (90 ps), the 100 um crossing (80 ps) and 80 ps of fanout at
the pin. Inside the partition the grant then drives the select of about 270
ST bits and the refill read address. The address must meet the SRAM's 50 ps
setup, which leaves 1,000 - 250 - 30 - 50 = 670 ps for its logic.

The traversal path runs from ST of one partition through the crossbar into OR
of another. The source partition takes 150 ps, the top 570 ps for two 100 um
crossings (160 ps) and the 5 x 5 crossbar of 266 bits with its select fanout,
and the destination partition 250 ps for the input buffer, the OR input and
setup. The input delay of ``xb_*`` is therefore 150 + 570 = 720 ps.

The minimum input delay of the partition inputs is 0 ps, but for the
crossbar inputs, whose hold budget section 11.4 derives. The partition pads
its other inputs for hold as if the top added no delay. Hold buffers of
both levels count against the 10% limit.

11.3 Allocation cycle
---------------------

Switch allocation is fixed at one cycle, from the registered requests in the
partitions to the grant registers in the top. The table gives the path's
budget at 1.0 ns.

.. table:: Allocation cycle, slow corner

   ==========================================  =========
   Item                                        Time (ps)
   ==========================================  =========
   Clock period                                1,000
   Setup uncertainty                           -30
   Grant register setup                        -25
   Request register launch                     -90
   Partition pin buffer                        -40
   100 um crossing to the allocator            -80
   Left for VC and switch allocation           735
   ==========================================  =========

The whole path is estimated at about 900 ps in LVT and about 1,035 ps in RVT
(estimate, before synthesis), against 1,000 - 30 - 25 = 945 ps. RVT misses by
90 ps and is not used on this path. LVT meets the budget by 45 ps before
on-chip variation. The 5% OCV adds about 45 ps on a 900 ps data path. If it
also applies to the uncommon clock paths, about 450 ps on each side, it costs
another 2 x 0.05 x 450 = 45 ps. The path then needs about
(945 - 45) / 1.05 = 857 ps before derating, 43 ps below the estimate. The
allocator is therefore timed with OCV at the first synthesis, and SLVT on the
path's critical cells, within the 32% limit, is the reserve.

11.4 Crossbar input hold
------------------------

The crossbar inputs (``xb_valid``, ``xb_vc``, ``xb_flit``, ``xb_side``)
feed the output register, and the path from them is the partition's
setup-critical path. A delay cell that hold repair puts at one of these
pins costs that path its setup slack (+6.6 ps in release 1.1.1, set by a
delay cell at ``xb_flit[141]`` that drives 11.5 fF with a 216 ps slew). The
crossbar inputs therefore take a hold budget in place of the 0 ps of the
other inputs, and neither level puts a hold cell on the crossbar.

The budget is the shortest flat path into these pins at the fast corner
with the early derate, over every source in all four placements, less 40 ps
for the clock difference between two partitions' port registers (two
spreads and two errors of 10 ps, section 9). A path is counted from the
launching register's clock pin to the buffer at the partition pin. The
sources are the traversal registers of the other three partitions and the
injection and select registers in the center. The table gives the shortest
path from each kind of source on the routed databases of run r18, the
release 1.1.1 flow on the folded RTL.

.. table:: Shortest flat paths into the crossbar inputs (run r18)

   =======================  ========  ========  =================================
   Source                   FF (ps)   SS (ps)   Shortest at FF
   =======================  ========  ========  =================================
   Another partition's ST   73.5      135.2     ``u_port_xm`` to ``u_port_ym``
                                                ``xb_flit[18]``
   Injection ST register    75.0      142.4     ``u_port_yp`` ``xb_flit[225]``
   Crossbar select          97.0      185.5     ``u_port_ym`` ``xb_flit[27]``
   =======================  ========  ========  =================================

Note that the injection register is not the only near source. The crossbar
gates of a west partition's output are placed near the west pair, so the
other partition of that pair reaches it as soon as the injection register
does. The top holds every path from its injection and select registers to
the partition pins at 70 ps at least at the fast corner, with any delay on
the source's side of the crossbar, and the partitions' own paths measured
73.5 ps. The budget is then 70 - 40 = 30 ps. It holds in both modes,
because the output registers' data pins keep their hold check in shift.

The partition's own analysis needs 13.7 ps of budget on its worst crossbar
input (``xb_vc[0]``, whose pin buffer drives the output register directly)
once the delay cells of run r18 are taken out and the wires estimated from
the placement, and 28.7 ps with the 15 ps hold-repair margin. That margin pays for the difference between a level's
own analysis and the flat one. On these inputs the budget already holds
the clock difference, and the partition's analysis read 8.9 to 26.6 ps
(median 16.3 ps) more pessimistic than the flat one on each of the 1,068
inputs at the fast corner. The partition therefore repairs its crossbar
inputs to the budget alone, without the margin, and the budget leaves
16 ps over its worst need.

The top's hold repair keeps the crossbar's nets and cells, from the
sources' own nets to the partition pins, as they are. Delay that the
partition's timing view asks for then goes on a source's own net, never on
a net that several sources share, which lies on the other sources' setup
paths. The 70 ps floor on the center's sources stands only for its own
repair. A minimum delay that ends at a partition pin is counted on top of
the view's hold time there, and one that ends inside the logic cuts every
other path through that pin, so the floor is set pin by pin less the
view's hold time at the fast corner and taken back after the repair. The
flat report checks it on the assembled design.

``make xbar-hold-report`` writes the shortest path from every source to
every crossbar input of the routed design at both corners, and
``make check-xbar-hold`` fails on a hold cell behind a partition's crossbar
input or on the top's crossbar nets, on a shortest path under
30 + 40 = 70 ps, and on an arrival under 30 ps after the capturing
partition's mean register clock.

12 Verification plan
====================

12.1 Models
-----------

The specification and a reference model come before the RTL. Two Murphi
models are checked before the allocator and buffer RTL, and ``make model``
runs them outside CI. They check ownership of slots and credits, data, order
and deadlock. Each counterexample becomes a test case in tests/cases/. The
size of each model, what it leaves out and its result are recorded in runs/.

.. table:: Models

   ===========================  ===============================================
   Model                        Content
   ===========================  ===============================================
   ``model/murphi/link.m``      link protocol: credits, up bits across a reset
                                of one router, and dateline VCs on a small
                                twisted ring
   ``model/murphi/pipeline.m``  allocation pipeline cycle by cycle: bypass,
                                refill read, request, grant, traversal and
                                credit accounting
   ===========================  ===============================================

12.2 Testbench
--------------

The self-checking top-level testbench was written from *Felis-RTR
interface*, the interface specification, separately from the RTL, and
checks every flit against the reference model. Its runs are selected by
``+test=NAME``.

.. table:: Testbench runs

   ================  ==========================================================
   Run               Content
   ================  ==========================================================
   ``workload``      all five ports busy at one flit a cycle, prints
                     ``FIGURE throughput_gbps``, gives the activity for power
   ``latency``       no contention, back-to-back flits on one VC included,
                     prints ``FIGURE latency_cycles``
   ``stall_stream``  one output stalled for a few cycles by withheld credits,
                     then one VC must stream one flit a cycle
   ``contention``    random traffic on all ports, several inputs to one output
                     port and VC, back-pressure
   ``local_ready``   NoC model with alternating and random ready, checks the
                     ready latency in both directions
   ``rings``         ring sizes 1, 2, odd and 16, each allowed twist,
                     self-addressed flits, destinations out of range
   ``link_down``     a peer's up bit falls with flits in flight and rises
                     again
   ``reset_core``    core reset alone in mid-traffic at the minimum length,
                     each up bit and each class's readiness held to the
                     reopening bound after edge B, a flit taken on every
                     port in its first open cycle, and an access in the
                     first cycle after it; run at seed 15
   ``reset_fabric``  fabric reset alone in mid-traffic, during a configuration
                     copy and a counter read, and an access in the first cycle
                     after it
   ``reset_both``    both resets at the minimum length from a random start
                     state, in each cycle of a transfer between the clocks
   ``regs``          ID, CONFIG with accepted and refused values, STATUS,
                     counters, error responses and wait states
   ================  ==========================================================

12.3 Sign-off and CI
--------------------

Sign-off is the installed command ``signoff``, configured in signoff/ for the
partition and for the top. It checks the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, setup
and hold in both modes at the slow and fast corners with extracted parasitics
and 5% OCV, port budgets and skew at port registers, slew, capacitance and
fanout, placement, routing, antennas, the power grid and static IR drop, and
DRC and LVS. The ASAP7 kit has no antenna rules, so the antenna check has
nothing to judge, and the command reports it as not applicable at both
levels.

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels on every landing. It runs the flow of both levels through placement,
which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, and proves the partition's netlist
equal to the RTL. It runs ``signoff run --early`` on both placed levels. A
floorplan check holds the placed design and the flow's settings to
utilization, keep-outs, pin sides, macro orientation, scan chains and
routing layers. CI then routes both levels and runs the project's own
scripts below with their bad inputs.

From release 1.4 the same check also runs on both routed levels and holds
each level to its committed pin and spare tables. Every signal pin must
match its table row in DEF units: layer, edge, size and center. The center
across the edge may differ by half a unit where the pin's size is odd,
because the table gives three decimals, but all pins of one edge and layer
must then round alike. A die link pin must lie on its partition pin's
layer at the same coordinate along the edge, taken from the partition
abstract moved by the partition's placement, with no offset. Along the
west and east die edges a link pin and a neighbouring pin of another
region must be more than the finer slot pitch of their two layers apart
(0.096 um with M4, else 0.128 um), so that at least one free slot lies
between them on either grid. Each spare group of the table must be
complete, at its listed place and orientation and FIXED. Every input must
be tied to its own group's TIELO or TIEHI, the flop's clock must be on a
clock net of the level's registers, and every other output must be open.
The top's flopless groups stand two to each edge gap. The goals are 27
groups per partition and 32 at the top, 8 of them without a flop.

A top changed in metal is checked against a spare table of its own: the
released table with a column ``taken``, which names the change that uses
the cell. For ECO 2 this is ``eco/spares.csv``, written by
``scripts/eco_spare_table.py`` from the release 1.4 table and the ECO's
mapping. A cell is taken when the mapping moves one of its pins. The
generator stops on a pin moved onto a group's tie net, since that would
take the tie as a constant, which the rule does not cover. A taken
cell must still be present, at its place, FIXED and of its master, but its
inputs and outputs may join the logic. A taken flop's clock must still lead
back to a clock port through tree buffers alone, never through a clock
gate, and the check prints its leaf net and root. A taken cell that is
still tied and open fails, and so does a cell that is not taken but has an
input off its group's tie or an output that drives a pin. On such a top
the goal counts groups that are complete and fixed, and the groups with
taken cells are reported apart from the untouched ones, which alone are
tied and open.

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
the command with ``--release`` on the partition and then on the top, and
then the project's scripts for the targets that the command does not
measure:

- a scan shift simulation through every chain of both routed netlists, in
  which every SRAM clock must run;
- the chains stitched along the tree against the placed stitch (count,
  ports, clocks, lengths, one run a leaf, no end on a synchronizer's first
  stage), and a report of the shift hold at the fast corner of every hop
  between clock leaves, the wire of each chain and the hold cells on shift
  paths;
- a short four-state simulation in which no control output is unknown after
  reset, at both levels;
- flat timing across both levels at both corners and in both modes, with
  extracted parasitics for every partition copy;
- flat insertion delay, skew inside each partition and across the
  hierarchy, the arrival difference at the port registers, and the published
  latency against flat extraction, in all four placements;
- the hold-buffer share of cell area and the SLVT share of cells of both
  routed levels;
- utilization of each placed level against its outline;
- the bump feed points against the routed top's M9 straps;
- the top's equivalence proof with the partition as a black box;
- proofs that the partition's surviving mutants 94 and 97 are
  equivalent, runs in which RTL assertions must fire on the partition's
  surviving mutant 11 and the top's 11 (and on release 1.2's 96), and a
  run of the route constants over every configuration that must fail on
  the top's survivor 7;
- each floorplan on a netlist grown past its frozen outline, which must
  stop;
- the cell growth from synthesis to routing, the top's pin map and the
  picture of the placed cells;
- the seed regression: every bench run at 40 seeds in Verilator (from the
  run's own and from a random start state) and in the four-state simulator,
  and a few seeds of each run on the routed netlists of both levels.

Each script is also run on a bad input of its own, which must fail. CI
runs the same scripts in its routed step, apart from the seed regression,
which runs in ``make signoff`` only. The SDC
sets no limit on clock-pin slew, so the command's own limit of 60 ps at the
typical corner is the only one, and no script of the project measures it.

13 Sizing
=========

Cells are counted at the first synthesis and again at the first placement.
``PREFETCH_DEPTH`` is then set within 1 to 3 so that the placed cells, fill,
decap and taps aside, come nearest 22,000 in each partition and 16,000 at the
top. Depth is the parameter that moves size most, by about 4,860 flops a step
with their multiplexers (section 4.3). Depth 1 fails the latency run, and the
choice is between 2 and 3 in practice. The flit data flops have no reset,
and no logic is added to reach a size.

The first synthesis and placement of both levels were run at depths 2 and 3
(records r01 and r02 in ``runs/``). The table gives the placed counts.

.. table:: Placed cells by depth

   ==============  ========  ========  ==========
   Level           Depth 2   Depth 3   Estimate
   ==============  ========  ========  ==========
   ``rtr_port``    16,436    21,549    22,000
   ``felis_rtr``   26,371    29,658    16,000
   All placements  92,115    115,854   104,000
   ==============  ========  ========  ==========

The total misses the estimate by 11.4% at either depth. The partition, placed
four times, is within 2% of its estimate at depth 3 and 25% under it at
depth 2, so ``PREFETCH_DEPTH`` is 3. The top is over its estimate at every
depth, because its crossbar, ejection buffers, counters and injection path do
not depend on the depth. At depth 3 the partition outline is 171.072 x
48.0 um and the die 432.0 x 100.17 um.

14 RTL freeze and outline
=========================

The RTL is frozen at commit ``9ceede4``, the last commit that changed
``rtl/``, with ``PREFETCH_DEPTH`` 3. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the run record that
gives it. The runs from r08 on were made on the frozen RTL.

The outline follows from 52% utilization of the synthesized design (section
8.1), with the partitions at their synthesized area. The top's flops are
counted at the size of their scan twins. The table gives the result. The
floorplan scripts hold these figures fixed, so that a later change of the
netlist cannot move the die. Each measures its netlist in the same way and
stops with the length that it would need when the netlist no longer fits
at the utilization of the plan (55% in the partition, 52% at the top).

.. table:: Outline at RTL freeze

   ======================  ==================  ============  ===============
   Item                    Size (um)           Area (um2)    Utilization
   ======================  ==================  ============  ===============
   Die                     432.0 x 100.17      43,273.4      51.9%
   Partition               171.072 x 48.0      8,211.5       52.6%
   Gap at the die edge     6.912 x 48.0        --            link buffers
   Channel between a pair  171.072 x 4.032     --            routing only
   Center                  76.0 x 100.17       7,613.2       68.1%
   ======================  ==================  ============  ===============

The design holds 4 x 4,319 um2 of partitions (cells and SRAMs), 4,251 um2 of
top cells and 936 um2 of top SRAMs, 22,463 um2 in all, and
22,463 / 43,273 = 51.9%. The center holds the top's cells and SRAMs,
5,187 um2 on 7,613 um2. The die width is a whole multiple of 1.728 um, so
that the partitions' pins stay on the top's tracks.

15 Link state in STATUS
=======================

Release 1.1 added the state of each network link to STATUS and changed ID
(interface specification, section 9.5). It was first made as ECO 1 on the
routed database of release 1.0. From release 1.2 on, the change is part of
the RTL, the bench and the reference model, and the top is synthesized,
placed and routed from them like the rest of the design. The partition does
not change. Release 1.1.1 is still rebuilt from its own commit, ``d8a2e95``,
with ``make signoff``.

15.1 Logic
----------

For each link the top has a core register, loaded at every edge of
``clk_core`` with ``*_in_up & *_out_up`` and cleared by the core reset, and a
two-stage synchronizer on ``clk_fabric`` with a synchronous clear while
``ahb_hresetn`` is low. ``rtr_sync`` has no clear and also serves the core
reset pin, which the bus reset must never clear, so these synchronizers use
a wrapper of their own, ``rtr_sync_clear``. STATUS bits 5:2 read the
synchronizers' last stages, and ID reads 0x46455202.

15.2 Crossing
-------------

Each core register feeds exactly one synchronizer's first stage, through the
gate of its clear, and nothing else in the fabric domain. The
``set_max_delay -ignore_clock_latency`` of one core period between the clocks
bounds the wire, and the top's sign-off configuration lists the four
registers as a synchronizer crossing. The bounds that software sees are
derived in the interface specification, section 9.5.

15.3 Scan
---------

The core registers are stitched into the four ``clk_core`` chains of the top
and the eight synchronizer flops into the ``clk_fabric`` chain, by the same
rules as every other flop (section 7). No chain ends on a synchronizer's
first stage.

16 Release 1.2
==============

Release 1.2 keeps the function, ports, pins, outlines, floorplan, SRAMs,
clocks, modes and port budgets of release 1.1.1, with ``PREFETCH_DEPTH`` at
3, and is a new implementation of both levels that spends less power and
area. Three changes are planned: clock gates on the wide register banks,
scan chains ordered along the clock tree, and a hold budget on the
partition's crossbar inputs taken from the real shortest paths. The
release 1.1.1 figures that the goals refer to are those of run r17.

16.1 Baseline
-------------

Run r18 took the RTL with the link state of section 15, which the rest of
this section calls the folded RTL, through the flow of release 1.1.1 to
routed databases and sign-off at both levels, on commit ``9121158``. Both
levels signed off. Its figures are the "before" of every comparison of this
release. ``make power-split-port`` and ``make power-split-top`` divide each
level's sign-off power at the workload by the role of each cell, and the
table gives the result. The clock pins of the registers are measured in a
session of the routed layout in which only the clocks toggle. The top's
figure counts each partition with the power of its own run, so it is the
power of the whole router.

.. table:: Power at the workload by role, run r18

   ==================================  ====================  ====================
   Part                                ``rtr_port`` (each)   ``felis_rtr``
   ==================================  ====================  ====================
   Clock network                       2.962 mW (297)        3.308 mW (206)
   Registers, clock pins               6.601 mW (5,373)      7.633 mW (6,305)
   Registers, data internal            0.995 mW              1.138 mW
   Registers, switching and leakage    0.529 mW              0.573 mW
   SRAMs                               8.516 mW (4)          8.516 mW (4)
   Hold buffers on shift paths         0.151 mW (2,483)      0.209 mW (3,498)
   Hold buffers at crossbar inputs     0.024 mW (145)        0 (0)
   Other hold buffers                  0.162 mW (657)        0.394 mW (1,073)
   Delay cells not named ``hold*``     0.010 mW (45)         0.001 mW (1)
   Partitions                          --                    100.757 mW (4)
   Other logic                         5.240 mW (17,850)     6.908 mW (25,158)
   Sign-off figure                     25.189 mW             129.439 mW
   ==================================  ====================  ====================

Cell counts are in parentheses. The sign-off command's own groups are, for
the partition and the top, clock 2.962 and 3.308 mW, sequential 8.125 and
9.345 mW, combinational 5.587 and 7.513 mW, and macro 8.516 and 109.273 mW,
the latter holding the four partitions at the top. The folded top draws
129.44 mW against 129.59 mW for the ECO top of release 1.1.1.

The table gives the hold buffers of run r18 by class, from
``scripts/hold_classes.py``, which traces each buffer's chain to its ends. A
buffer is on a shift path when every end is a scan input, and at a
crossbar input when the partition's chain starts at an ``xb_*`` port. The
delay cells that repair resized rather than inserted are counted with them.

.. table:: Hold buffers and delay cells by class, run r18

   ================  ====================  ==============  ==============
   Class             ``rtr_port`` (each)   ``felis_rtr``   All levels
   ================  ====================  ==============  ==============
   Shift paths       2,486 (147.2 um2)     3,498 (211.7)   13,442
   Crossbar inputs   187 (11.7 um2)        0               748
   Other             657 (51.2 um2)        1,074 (75.9)    3,702
   ================  ====================  ==============  ==============

``make diag-duty`` measures the duty cycle of each wide bank's load enable
in the workload run, over the 2,517 core cycles after the reset that the
power figure also covers. The table gives the banks of 32 bits or more.

.. table:: Load-enable duty of the wide banks in the workload run

   ==========================================  =======  ==========  ===========
   Banks                                       Bits     Level       Duty
   ==========================================  =======  ==========  ===========
   Prefetch flit entry 0, each of 4 VCs        256      partition   32.9-34.3%
   Prefetch flit entry 1, each of 4 VCs        256      partition   24.6-25.9%
   Prefetch flit entry 2, each of 4 VCs        256      partition   0%
   Input, route, traversal, output registers   266-272  partition   85.4%
   Injection prefetch entries 0 and 1          256      top         52.2-54.6%
   Injection prefetch entry 2                  256      top         0%
   Injection input, route, traversal           264-269  top         85.4%
   Ejection entries 0 of both classes          264      top         42.0-43.4%
   Ejection entries 1 and 2                    264      top         0%
   Local output register                       264      top         85.4%
   Counters 0 to 9, counter 10                 32       top         85.4%, 0%
   Counter snapshot                            352      top         0.4%
   Read data register                          32       top         16.6%
   ==========================================  =======  ==========  ===========

Entry 2 of each prefetch and entries 1 and 2 of each ejection class never
load at the workload, since every port moves a flit a cycle and the first
entries drain as fast as they fill. The registers on the flit path load in
every cycle that carries a flit, 85.4% of the run. The route tag store of
each queue (64 words of 14 bits, written one word at a time) has no word of
32 bits and stays ungated.

16.2 Clock gating
-----------------

Every bank of 32 bits or more that loads under an enable is clocked through
``rtr_clock_gate``, the kit's ICG, and its feedback multiplexer is removed.
A bank with a reset value takes its load enable OR its reset as the gate's
enable, so that a reset clears it while nothing loads. The test enable is
``scan_en``, so every flop shifts in ``shift``. One gate clocks at most 64
flops, one leaf group of the tree, and is cloned for the rest of its bank.

A gate's clock pin leads its flops by the gate's delay and the buffers
below it, 40 to 80 ps at SS, and the enable must meet the gate's setup at
that earlier edge. After the clock tree, the clock-gating setup check of
every gate at SS is reported with the gate's lead to its flops. A bank whose
enable slack falls below the lead, the gate's setup and 20 ps keeps its
multiplexer. The gated branches belong to each level's tree, and its
insertion-delay, skew, port-register arrival and published-latency figures
count them.

``make power-estimate`` gives the gain of gating from the split and the
duties. A gated flop no longer draws its clock pin's power in the cycles in
which its bank does not load, and the tree below its gate stops too. Half of
the clock network's power per register is taken to lie below the leaf
drivers, so half of it stops with the gate. Each gate costs about 0.45 uW,
the power of the SRAM clock gates in the same run. The area saved is one
AND-OR leg of 0.087 um2 for each flop, less 0.262 um2 for each gate.

.. table:: Estimated gain of clock gating at the workload

   ================  ======  =====  ===========  ===========  ======  ==========
   Level             Flops   Gates  Clock pins   Network      Gates   Area
   ================  ======  =====  ===========  ===========  ======  ==========
   ``rtr_port``      4,140   68     -3.233 mW    -0.724 mW    +0.031  -344 um2
   ``felis_rtr``     4,917   92     -3.640 mW    -0.776 mW    +0.041  -406 um2
   ================  ======  =====  ===========  ===========  ======  ==========

The gain is 3.93 mW in each partition and 4.38 mW at the top, 20.08 mW for
the router. Most of it comes from the prefetch and ejection entries that
load rarely or never. The flit path's registers load in 85% of the cycles
and save little at the workload, and more at low load.

16.3 Scan order
---------------

After the clock tree is built, each chain is stitched again so that
consecutive flops share a leaf driver (a leaf buffer or a clock gate) and
the leaves are visited in order of location. Where two leaf orders are
about as long, the chain runs from the later-arriving leaf to the earlier
one, so that the capturing flop's clock is not later than the launching
flop's. A hop between leaves that still arrive in the wrong order needs hold
repair and counts against the goal. The 21 chains, their domains, ports and
pins stay as in section 7, and their lengths stay balanced within a level.

Hold repair keeps its 15 ps margin on paths between levels, where flat
analysis and the level's own differ, and repairs shift paths inside one
level to the sign-off's own uncertainty and OCV, since both ends hang on the
same tree. Shift-mode hold at FF on every hop between leaves, the wire
length of each chain and the hold buffers on shift paths are reported.

With consecutive flops on one leaf, a shift path needs no buffer. The
estimate takes 95% of the 13,442 shift-path buffers away, which saves
0.14 mW and 140 um2 in each partition and 0.20 mW and 201 um2 at the top,
0.77 mW for the router.

16.4 Crossbar input hold
------------------------

The partition budgets ``xb_valid``, ``xb_vc``, ``xb_flit`` and ``xb_side``
at 720 ps for setup and 0 ps for hold, so hold repair puts delay cells at
those input pins inside the partition, on the path to the output register
that limits setup. The hold budget becomes the shortest real path into
those pins at FF with the early derate, over every source (the other
partitions' traversal registers and the top's injection and select
registers) in all four placements, less 40 ps for the clock difference
between two port registers (section 8). The top holds its crossbar outputs
to that minimum, with any delay before the crossbar on the short source and
none on the shared crossbar output nets. A flat minimum-delay report to
every ``xb_*`` pin, one path per start point, shows it, and no hold cell
stands at the partition's crossbar inputs or on the top's crossbar outputs.

Removing the 187 cells at the crossbar inputs saves 0.024 mW and 12 um2 in
each partition, and frees the path that sets the partition's setup slack
(+6.6 ps in run r18).

16.5 Estimates
--------------

The table sums the estimates of sections 16.2 to 16.4 for the router,
against run r18. The gain of removing the feedback multiplexers from the
other logic's power is not counted.

.. table:: Estimated release 1.2 against run r18

   ===============================  ==============  ==============  ===============
   Figure                           Run r18         Estimate        Release 1.1.1
   ===============================  ==============  ==============  ===============
   Router power at the workload     129.44 mW       108.49 mW       129.59 mW
   Partition cell area              3,987.0 um2     about 3,491     3,987.0 um2
   Top cell area                    5,096.2 um2     about 4,489     5,144.4 um2
   Hold buffers on shift paths      13,442          about 670       13,867
   Hold cells at crossbar inputs    748             0               748
   Partition setup at SS            +6.6 ps         +20 ps or more  +6.6 ps
   ===============================  ==============  ==============  ===============

The power estimate is 129.44 - 20.08 (gating) - 0.77 (shift-path buffers)
- 0.10 (crossbar-input cells) = 108.49 mW, 83.7% of release 1.1.1's
figure. Placed cells fall with the multiplexers, the buffers and the new
gates, to about 20,200 in each partition and 28,100 at the top, 109,000 over
all levels against 143,641 in run r18 and the specification's estimate of
104,000. At synthesis the levels hold about 84,000 logic cells against
105,120 in run r18. ``PREFETCH_DEPTH`` stays at 3, the depth nearest the
estimate (section 13).

16.6 Goals
----------

The goals were set in commit ``dbc99be``, before the first trial of any
change. The sign-off configurations carry the level goals as ``[[goal]]``
entries and ``make check-goals`` the flat and hold-buffer goals. Each goal
that is not met stands in ``signoff/pending`` with its figure.

.. table:: Goals of release 1.2

   ====================================  =======================  ====================
   Goal                                  Limit                    Where
   ====================================  =======================  ====================
   Router power at the workload          108.5 mW at most         top configuration
   Cell area of the partition            3,867.4 um2 at most      partition
                                                                  configuration
   Cell area of the top                  4,989.0 um2 at most      top configuration
   Setup at SS, each level               +20 ps at least          both configurations
   Setup at SS, flat                     +20 ps at least          ``make check-goals``
   Hold at SS and FF, each level         0 ps at least            sign-off timing
   Hold at SS and FF, flat               0 ps at least            ``make check-goals``
   Hold buffers on shift paths           3,500 at most            ``make check-goals``
   ====================================  =======================  ====================

The power limit is the estimate of section 16.5, rounded up, and lies below
the 5% cut (123.11 mW). The area limits are 97% of release 1.1.1's figures
(3,987.03 and 5,144.36 um2).

16.7 Verification
-----------------

The bench runs unchanged on the new RTL at both levels, and in the seed
regression. The scan shift simulation runs through every stitched chain. A
four-state run starts the design from an unknown state with the gates'
latches unknown, applies each reset alone and both together at their
minimum length, and reads every counter and register with a reset value in
the first access after the reset. Both levels' netlists are proved equal to
the RTL. The review of this section is in the design review, section 4.

16.8 Results
------------

The three changes were each tried alone, on the folded RTL or the gated
one (runs r19 to r21), and then merged in that order into one design (run
r22, commit ``d060db2``). Hold repair follows one scheme at both levels:
functional paths and scan ports keep the margin of 15 ps, 10 ps on
extracted wires, the partition's crossbar inputs are repaired to their
30 ps budget and the shift hops inside a level to 1 ps on extracted wires,
both held out of setup repair and of the repair with a margin, and the
top keeps its crossbar nets and floors its center sources at 70 ps. The
crossbar floor names the injection traversal register by its gated bank,
``u_inject.u_queue.u_st_bank``.

Three changes of the flow decided the result. The router's hold repair
padded ends that met their margin narrowly, which put 39 delay cells behind
the partition's crossbar inputs and one on a top link input whose setup
slack then fell to -0.3 ps, so no repair pads an end that meets its margin.
Setup repair aimed at 10 and 5 ps left the partition at +19.1 ps, so it
aims at 30 ps after the tree and 25 ps at global route. Shift hops repaired
to 0 ps failed hold at sign-off by up to 0.24 ps, so they are repaired to
1 ps. The table gives run r22 against its goals and run r18.

.. table:: Release 1.2 in run r22

   ====================================  ==============  ==============  ==============
   Goal                                  Limit           Run r18         Run r22
   ====================================  ==============  ==============  ==============
   Router power at the workload          108.5 mW        129.44 mW       105.86 mW
   Cell area of the partition            3,867.4 um2     3,987.0 um2     3,519.7 um2
   Cell area of the top                  4,989.0 um2     5,096.2 um2     4,393.5 um2
   Setup at SS, partition and top        +20 ps          +6.6, +42.9 ps  +32.2, +65.4 ps
   Setup at SS, flat                     +20 ps          +29.3 ps        +47.8 ps
   Hold at FF, partition, top and flat   0 ps            +13.9, +13.0,   +0.71, +0.81,
                                                         +13.8 ps        +1.3 ps
   Hold buffers on shift paths           3,500           13,442          68
   ====================================  ==============  ==============  ==============

The power came out 2.6 mW below the estimate of section 16.5. Each
partition draws 20.61 mW against 25.19 mW, of which 3.25 mW at the
registers' clock pins and 0.63 mW in the clock network, against 3.23 and
0.72 mW estimated. The trees hold more buffers than before, 348 against 289
in the partition and 356 against 198 at the top, below gates that leads of
26 to 84 ps put in front of their flops, and every gate meets its enable's
setup with 20 ps to spare (41.6 ps at the partition's output register).
The hold cells fell to 1.72% and 2.01% of each level's cell area. Whole
sign-off runs of both levels then rebuilt this layout byte for byte and
passed with these figures, with ``--record`` (run r23) and with
``--release`` (run r24).

17 Release 1.3
==============

Release 1.3 is the 1.1 GHz grade of the router. Both levels close with
``clk_core`` at 909 ps in ``func``, so that five ports move 5 x 256 bits x
1.1 GHz = 1,408 Gb/s. The function, the cycle behavior at every die port,
the die's pins, the outlines, the 20 SRAMs, ``PREFETCH_DEPTH`` at 3,
``clk_fabric`` at 2.0 ns, shift at 10 ns, the specification's port delays,
uncertainty, derates and every locked limit stay. Hold and the clock
targets do not depend on the period, so a part built from release 1.3 also
runs at 1.0 GHz. Release 1.2 stays buildable from commit ``fc77473``.

17.1 Baseline
-------------

Run r25 measured two things at 909 ps. First, the routed and extracted
layouts of release 1.2 (run r24) were timed and their power measured with
the workload at 0.909 ns, with the release 1.2 port budgets. Second, the
release 1.2 RTL and flow went through the clock tree and global route at
909 ps, once with the release 1.2 budgets and once with the budgets of
section 17.2 (commit ``f50ef25``), and on to routing and the sign-off
command's slack check.

.. table:: Release 1.2 layouts at 909 ps (run r25)

   ===================================  =====================  =====================
   Figure                               ``rtr_port``           ``felis_rtr``
   ===================================  =====================  =====================
   Setup at SS                          -58.8 ps               -25.6 ps
   Setup at TT and FF                   -25.4 and -6.1 ps      +86.8 and +140.1 ps
   Hold at FF                           +0.71 ps               +0.81 ps
   Partition's minimum period           918.1 ps               --
   Flat setup at SS, flat hold at FF    --                     -43.2 ps, +1.3 ps
   Gates below 20 ps, tree and routed   10 and 6               4 and 4
   Power at the workload at 0.909 ns    21.75 mW               111.82 mW (router)
   ===================================  =====================  =====================

The partition misses on its register-driven outputs, which the release
1.2 budgets leave with 909 - 30 - 820 = 59 ps, and on the crossbar inputs.
The top misses on the link inputs into the partition's ``out_up`` pin and
on the partition's own minimum period, both inside the partition. The
top's run counted each partition at zero, since the partition had no whole
run at 909 ps, so the router's figure is the top's 24.82 mW plus four times
21.75 mW. The estimate of the architecture, 112.2 mW, was 0.4 mW high.

17.2 Budgets at 909 ps
----------------------

Every budget that derives from the period moves with it. The table gives
them at both grades. The partition keeps the share of each boundary path
that its own paths took at 1.0 ns, and the top gives up the 91 ps, since
its paths through the partition's pins had 37 ps (requests into the
allocator) to 244 ps (crossbar select into the crossbar inputs) of slack at
909 ps after the tree. The register-driven outputs took 137 ps in the
partition after the tree, within its 150 ps.

.. table:: Budgets of both grades, slow corner

   =========================================  ===========  ===========
   Budget                                     1.0 ns       909 ps
   =========================================  ===========  ===========
   Partition boundary path                    970 ps       879 ps
   Output delay of ``req_*``, ``st_*``,       820 ps       729 ps
   ``cred_count``, ``cnt_*``
   Input delay of ``xb_*``                    720 ps       629 ps
   Input delay of ``gnt_*``, ``core_*``,      250 ps       250 ps
   ``cfg_*``
   Link path inside the die                   620 ps       529 ps
   Local port path inside the die             470 ps       379 ps
   Left for allocation (section 11.3)         735 ps       644 ps
   Crossing bound between the clocks          1,000 ps     909 ps
   Scan and reset ports, 20% of the period    200 ps       181.8 ps
   Clock-gate enable, latest arrival          950 - lead   859 - lead
                                              - setup      - setup
   =========================================  ===========  ===========

The crossbar input hold budget of 30 ps does not depend on the period, but
faster sources shorten the shortest paths, so ``make check-xbar-hold``
measures it again on the new layout.

17.3 Classes of the baseline
----------------------------

``make setup-classes`` sorts the endpoints of each stage into the classes of
the architecture. The table gives each class on the release 1.2 layouts at
909 ps, in the partition's flow with the release 1.2 budgets, and in both
levels' flow with the budgets of section 17.2, after the tree.

.. table:: Setup by class at 909 ps, WNS in ps and failing endpoints (run r25)

   ==========================  =================  =================  =================
   Class                       Release 1.2        Flow, release 1.2  Flow, new budgets
                               layouts            budgets            (failing, WNS)
   ==========================  =================  =================  =================
   Partition: allocation       -69.4, 76          -84.9, 76          0, +6.6
   Partition: traversal        -71.5, 287         -72.4, 288         0, +14.3
   Partition: grant fan-out    -27.0, 33          0                  0, +28.5
   Partition: link             -27.9, 15          -9.2, 11           0, over +30
   Partition: clock gates      -49.4, 5           -62.2, 5           0, over +30
   Partition: other            -72.8, 7           -84.2, 8           0, +5.4
   Top: local port             -33.5, 251         --                 0, over +30
   Top: link                   -31.1, 4           --                 0, over +30
   Top: clock gates            -8.4, 4            --                 0, over +30
   Top: allocation, traversal  0                  --                 0, over +30
   ==========================  =================  =================  =================

The worst path of each failing class, read by its parts:

* Partition outputs (allocation, traversal, counters): launch 76 to 86 ps,
  two cells of 48 to 53 ps (the output inverter of the QN-only scan flop and
  the port buffer), 2 ps of wire. Only the budget fails them.
* Grant fan-out: ``gnt_vc[0]`` to the credit counter ``u_input.g_vc[0].owed``,
  588 ps of logic in 14 cells and 10 ps of wire.
* Link: ``out_up`` to the same counters, 450 ps in 15 cells.
* Partition gates: ``xb_valid`` to the output register's gates, 57 ps in two
  cells, late only because the crossbar input arrives at 720 ps.
* Top local port: the injection register to the route computation bank,
  ``u_inject.u_ir_bank`` to ``u_inject.u_rc_bank``, 798 ps in 26 cells.
* Top gates: ``loc_out_ready[1]`` to ``u_eject.u_out_bank``, 208 ps in 8 cells.

With the new budgets the flow's repair closes every class after the tree.
On the routed baseline the sign-off command's slack check read setup of
+26.0 ps in the partition and +40.9 ps at the top, and +36.3 ps flat, but
the partition failed hold at FF by 0.24 ps on one shift hop, which the flow
had repaired to 1 ps on its own extraction. The classes are fixed as
follows.

.. table:: Planned fix of each class

   ==========================  ============================================  ==========================================
   Class                       Fix                                           Reason
   ==========================  ============================================  ==========================================
   Partition outputs           Budgets of section 17.2                       Only the 59 ps share failed them
   Crossbar inputs and the     Budgets of section 17.2                       The enable is the crossbar valid itself,
   output register's gates                                                   with no gate before the ICG
   Grant fan-out, link inputs  Repair after the tree, SLVT within 32%        Closed by repair after the tree; a miss
   (credit counters)                                                         would take credit availability from
                                                                             registered state
   Top local port              Repair after the tree                         Closed by repair with 30 ps or more
   Link outputs                Repair at global route                        The output register at the inner edge
                                                                             drives ``out_flit`` 163 um over the SRAM
                                                                             column; a fresh global route can detour
   Clock-gate enables          Section 17.4                                  Two banks had less than 111 ps in 1.2
   Shift-hop hold              Repair on extracted wires to 3 ps             Sign-off read 1.24 ps below the flow
   ==========================  ============================================  ==========================================

17.4 Clock gates
----------------

A gate that had less than 20 + 91 = 111 ps of enable slack at 1.0 GHz fails
the rule of section 16.2 at 909 ps on the same layout. The table lists
every such gate of run r24, with its slack at 909 ps on that layout and its
cure. The rule stays: a bank whose gates fall below 20 ps after the tree
keeps its multiplexer.

.. table:: Gates under 111 ps in release 1.2 (run r24)

   =================================================  =====  ==============  ==============  ==============================================
   Bank                                               Gates  1.0 ns, tree    909 ps, tree    Cure
                                                             and routed      and routed
   =================================================  =====  ==============  ==============  ==============================================
   ``u_output.u_out_bank`` (partition)                5      +30.8, +41.6    -60.2, -49.4    None needed: the enable is ``xb_valid`` itself,
                                                                                             and the crossbar budget keeps its 250 ps
   ``u_queue.g_prefetch[2].u_prefetch.g_entry[0]``    4      +81.9, over     -9.1, over      Enable built for both cases of the pop, the
   ``.u_flit_bank`` (partition)                              111             20              pop selecting last
   ``u_queue.g_prefetch[3].u_prefetch.g_entry[0]``    1      +110.3, over    +19.3, over     As above
   ``.u_flit_bank`` (partition)                              111             20
   ``u_queue.g_prefetch[3].u_prefetch.g_entry[2]``    1      over 111,       over 20,        As above
   ``.u_flit_bank`` (partition)                              +110.4          +19.4
   ``u_eject.u_out_bank`` (top)                       4      +83.9, +82.6    -7.1, -8.4      Enable as the OR of the two classes'
                                                                                             candidates, ``loc_out_ready`` passing one
                                                                                             gate
   =================================================  =====  ==============  ==============  ==============================================

The prefetch entries' enable followed the pop, which decodes the grant from
the top, through the insert and landing multiplexers. Each entry's enable
is now the pop ORed with the load that the entry takes without a pop (the
last entry: a multiplexer that the pop selects), both from registered state
and the bypass request before its room check. The grant still passes its
decode and that one gate. ``u_eject.u_out_bank`` opened on ``|send``, which
takes ``loc_out_ready`` through the candidate and alternation logic. One
class sends whenever either can, so ``|send`` equals the OR of the
candidates, in which ``loc_out_ready``, a die input at 500 ps, passes one
AND-OR gate. It cannot come from a register without a cycle more at the
local port. No bank is planned to keep its multiplexer, so the power
estimate counts none.

17.5 Estimates
--------------

The release 1.2 logic drew 69.22 mW at 909 ps in run r25 (111.82 mW less
five SRAMs at 8.52 mW) over 18,472 um2 of cell area (4 x 3,519.7 + 4,393.5),
3.75 uW per um2. The power goal is run r25's figure plus an allowance for
what the fixes may add. ``scripts/leakage_estimate.py`` gives the SLVT
leakage from the typical Liberty files, 0.0146 uW more for each cell moved
from LVT to SLVT.

.. table:: Power allowance at the workload, 909 ps

   =====================================================  ===========
   Item                                                   Power
   =====================================================  ===========
   Run r25, release 1.2 layouts at 909 ps                 111.82 mW
   Cell area up to the goal, 5% over release 1.2 at each  +3.46 mW
   level (923.6 um2 at 3.75 uW per um2)
   SLVT up to 20% of cells at each level (12,440 cells    +0.18 mW
   more than in run r24, at 0.0146 uW each)
   Banks that keep their multiplexer                      0
   Goal                                                   115.5 mW
   =====================================================  ===========

The goal lies below 116.4 mW, release 1.2's energy per cycle at 1.1 GHz.
The routed baseline at 909 ps came out at 3,564.1 um2 (+1.3%) in the
partition and 4,458.7 um2 (+1.5%) at the top, with 13.3% and 9.0% of its
cells in SLVT and 22,052 and 27,140 placed cells. From its area and SLVT,
release 1.3 is estimated at about 112.8 mW, 3,560 um2 and 4,480 um2, 14%
and 9% SLVT, and about 115,000 placed cells over all levels.

17.6 Goals
----------

The goals were set in the commit that added this section, before the first
trial. The sign-off configurations carry the level goals as ``[[goal]]``
entries, and ``make check-goals`` the flat goals. A goal that is missed
after three different, well-founded attempts stands in ``signoff/pending``
with its best figure and cause.

.. table:: Goals of release 1.3

   ====================================  =======================  ====================
   Goal                                  Limit                    Where
   ====================================  =======================  ====================
   Period of ``clk_core`` in ``func``    0.909 ns at most         both configurations
   Setup at SS, each level               +10 ps at least          both configurations
   Setup at SS, flat                     +10 ps at least          ``make check-goals``
   Hold at SS and FF, each level         0 ps at least            sign-off timing
   Hold at SS and FF, flat               0 ps at least            ``make check-goals``
   Cell area of the partition            3,695.7 um2 at most      partition
                                                                  configuration
   Cell area of the top                  4,613.2 um2 at most      top configuration
   Router power at the workload          115.5 mW at most         top configuration
   Throughput at the workload            1,401 Gb/s at least      top configuration
   Hold buffers on shift paths           3,500 at most            ``make check-goals``
   ====================================  =======================  ====================

17.7 Verification
-----------------

The locked testbench runs unchanged at both core periods, 0.909 and 1.0 ns
with ``clk_fabric`` at 2.0 ns, in the seed regression (``make regress``) and
on the routed netlists. The sign-off command runs it at the period of the
design file, 0.909 ns. Its period-dependent bounds follow its own periods,
and the interface datasheet states them for both grades. Both levels'
netlists are proved equal to the RTL, and the scan shift, four-state and
first-read checks of release 1.2 run on the new layout. The review of this
section is in the design review, section 5.

17.8 Results
------------

Three trials took the baseline to release 1.3 (record r26). The clock-gate
enables took their late terms last, the route stage of the partition
repairs at global route before it judges, the link input computes its
credit count for both values of ``out_up`` and lets the pin select, hold
on extracted wires is repaired to 3 ps, and the partition's outputs toward
the top have 170 ps. Each change of the RTL is proved equal to release 1.2
(``make equiv-release``). Run r27 recorded the figures with whole sign-off
runs on commit ``0aebe37``, and run r28 signed off with ``--release``. The
table gives run r27 against the goals and the baseline.

.. table:: Release 1.3 in run r27

   ====================================  ==============  ==============  ==============
   Goal                                  Limit           Run r25         Run r27
   ====================================  ==============  ==============  ==============
   Period of ``clk_core``, each level    0.909 ns        0.909 ns        0.909 ns
   Setup at SS, partition and top        +10 ps          +26.0, +40.9    +46.5, +28.7
                                                         ps              ps
   Setup at SS, flat                     +10 ps          +36.3 ps        +24.0 ps
   Hold at FF, partition, top and flat   0 ps            -0.24, +0.63,   +2.23, +2.64,
                                                         +1.1 ps         +3.1 ps
   Cell area of the partition            3,695.7 um2     3,564.1 um2     3,553.8 um2
   Cell area of the top                  4,613.2 um2     4,458.7 um2     4,470.2 um2
   Router power at the workload          115.5 mW        111.82 mW (1)   112.60 mW
   Throughput at the workload            1,401 Gb/s      1,408.1 Gb/s    1,408.1 Gb/s
   Hold buffers on shift paths           3,500           --              143
   ====================================  ==============  ==============  ==============

(1) Release 1.2's layouts at 909 ps, the baseline of the power goal.

The router draws 112.60 mW, 0.78 mW over the baseline, against the
allowance of 3.64 mW. The area grew by 34.1 um2 in each partition and 76.7
um2 at the top, 213 um2 in all, about 0.8 mW at the measured density, and
SLVT rose to 13.3% and 10.3% of the cells. No bank kept its multiplexer.

18 Release 1.4
==============

Release 1.4 freezes the pins of both levels and adds spare cells, so that it
can serve as the base of later metal-only changes. Every signal pin of the
partition and of the die stands where a stated rule puts it, from a pin
table that is committed with the rule's script, and from this release on a
pin moves only with a change of this section that gives its reason. Spare
cell groups stand on a regular grid in both levels. The function, the cycle
behavior at every die port, the RTL of release 1.3, ``clk_core`` at 909 ps,
the outlines, the partition's four placements, the 20 SRAMs and their
places, ``PREFETCH_DEPTH`` at 3, the interface regions of each edge, the
budgets of section 17.2 and every target, locked limit and goal of release
1.3 stay. Release 1.3 stays buildable from commit ``1112887``.

18.1 Baseline
-------------

The baseline is run r27 (commit ``0aebe37``). Its pins were chosen inside
their regions by the pin placer from the netlist and the placement, so that
2,814 of the 2,853 die pins and 1,196 of the 1,203 partition pins stand
elsewhere than in release 1.2. The table gives the setup classes of run
r27 at global route and after routing, from the endpoint tables that
``make setup-classes`` reads. A class with no endpoint within 30 ps of the
goal is left blank.

.. table:: Setup classes of run r27 (worst slack at SS, ps)

   =========================  ===============  ===============  ===============  ===============
   Class                      Partition,       Partition,       Top, global      Top, routed
                              global route     routed           route
   =========================  ===============  ===============  ===============  ===============
   Grant fan-out              +24.1            --               --               --
   Allocation                 +26.0            +27.2            --               --
   Link inputs and outputs    +1.5             --               --               --
   Local port                 --               --               +11.2            +28.4
   Other partition paths      +26.6            --               --               --
   =========================  ===============  ===============  ===============  ===============

The partition's worst path at global route runs from the output register
at the inner edge to ``out_flit[122]`` at the outer edge, with 96.8 ps of
wire. The top's worst runs from ``loc_out_ready`` into the ejection
register. The pin order can lengthen both, and the crossbar and allocation
wires at the top, which the pin placer kept short.

18.2 Pin rule
-------------

A pin's place follows from its name, never from the netlist or the
placement.

1. Slots. Each edge offers slots on every second track of its two pin
   layers, counted from the first track: M4 at 0.012 + 0.096 j um and M6 at
   0.016 + 0.128 j um on the west and east edges and on the partition's two
   pin edges, M5 at 0.012 + 0.096 j um and M7 at 0.016 + 0.128 j um on the
   north and south edges. The slots of both layers are merged in the order
   of their coordinate along the edge. On the die's north and south edges a
   track under one of the top's M5 or M7 straps, or within 96 nm of one, is
   no slot, since the straps run to those edges. The strap pairs stand every
   5.4 um, the M7 pair centered at 180.280 and 180.920 um and the M5 pair at
   184.980 and 185.172 um, as the top's power grid builds them.
2. Order. Each region lists its interfaces in a fixed order, each interface
   its signals in a fixed order and each bus its bits in index order. A
   region's pins take consecutive slots from its first slot, so that the
   two layers alternate along the edge, and its other slots stay free in
   reserve. Section 18.3 gives the lists.
3. Die links. A die link pin stands in front of the partition pin that it
   serves, on the same layer and at exactly the same coordinate along the
   edge, so that the port buffer in the gap has two straight stubs. On the
   link halves of the west and east edges the die's slots are the
   partition's slots moved by the placement's origin (R0 in the west, MY in
   the east, which keeps y). The north partitions stand at y = 52.032 um,
   1,084 M4 pitches and 813 M6 pitches, so each M6 link pin of the north
   half lies on an odd die track, and the die's own every-second-track grid
   is not used there. Every other die pin on those edges keeps at least one
   free slot from any link pin.
4. Scan, reset and clock. These pins keep the regions of sections 7, 8 and
   9, as slots of their own regions: the partition's chains and
   ``scan_en`` near the south end of its outer edge, its ``clk_core`` in the
   middle of its inner edge, the die's chains beside each partition's scan
   pins, ``rst_core_n``, ``scan_en`` and the top's chains in the mouth of
   the west channel, and both die clocks together at the clock entry in the
   south center.

``scripts/pin_table.py`` reads each level's port list and writes its pin
table (port, edge, layer, position and shape). The tables
``flow/rtr_port/pins.csv`` and ``flow/felis_rtr/pins.csv`` are committed
with the script, and the committed tables are the frozen reference. Each
pin keeps its slot. A port added later takes a free slot of its region by a
change of this section, and the script stops rather than renumber a region
whose table exists. The floorplan scripts place every pin from its table
with ``place_pin`` and do not call the pin placer.

18.3 Order of each region
-------------------------

The table gives each region in the order of its coordinate along the edge,
with the interfaces and signals in the order of their slots. The
partition's coordinates are in its R0 frame, y from its south edge.

.. table:: Regions and their order

   =================  =====  ================  =================================================
   Region             Pins   Along the edge    Order
                             (um)
   =================  =====  ================  =================================================
   Partition outer    9      1.040 to 1.452    ``scan_en``, then ``scan_in[k]``, ``scan_out[k]``
   edge, scan                                  for chains 0 to 3
   Partition outer    544    10.284 to 40.080  link input (``in_valid``, ``in_vc``, ``in_flit``,
   edge, link                                  ``in_side``, ``in_credit``, ``in_up``), then link
                                               output (``out_valid``, ``out_vc``, ``out_flit``,
                                               ``out_side``, ``out_credit``, ``out_up``)
   Partition inner    326    6.060 to 23.916   traversal (``st_valid``, ``st_vc``, ``st_flit``,
   edge, traversal                             ``st_side``), grant (``gnt_valid``, ``gnt_vc``),
                                               request (``req_valid``, ``req_port``,
                                               ``req_level``)
   Partition inner    1      24.012            ``clk_core``, the slot nearest the middle
   edge, clock
   Partition inner    287    24.108 to 39.824  ``cred_count``, then crossbar output
   edge, crossbar                              (``xb_valid``, ``xb_vc``, ``xb_flit``,
                                               ``xb_side``)
   Partition inner    36     44.048 to 45.968  ``cnt_in``, ``cnt_out``, ``cnt_drop``,
   edge, control                               ``core_reset``, ``core_open``, ``port_index``,
                                               ``cfg_x`` to ``cfg_dly``
   Die west and east  8      partition's       ``scan_in[k]``, ``scan_out[k]`` of the
   edges, chains of          scan slots        partition's chains, in front of its scan pins
   each partition
   Die west and east  544    partition's       each link port in front of its partition pin
   edges, links              link slots
   Die west channel   12     49.740 to 50.320  ``rst_core_n``, ``scan_en``, then ``scan_in[k]``,
   mouth                                       ``scan_out[k]`` for chains 16 to 20
   Die north center,  268    198.156 to        ``loc_in_valid``, ``loc_in_class``,
   local input               215.440           ``loc_in_flit``, ``loc_in_side``,
                                               ``loc_in_ready``, ending at 215.5 um
   Die north center,  268    216.588 to        ``loc_out_ready``, ``loc_out_valid``,
   local output              234.252           ``loc_out_class``, ``loc_out_flit``,
                                               ``loc_out_side``, from 216.5 um
   Die south center,  95     199.788 to        ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``,
   AHB-Lite                  205.840           ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
                                               ``ahb_hburst``, ``ahb_hprot``,
                                               ``ahb_hmastlock``, ``ahb_hready``,
                                               ``ahb_hwdata``, ``ahb_hrdata``,
                                               ``ahb_hreadyout``, ``ahb_hresp``
   Die south center,  2      215.952 and       ``clk_fabric``, ``clk_core``
   clocks                    216.012
   =================  =====  ================  =================================================

The reasons come from the data flow and from run r27's placement.

* Partition outer edge. The worst partition class at global route in run
  r27 was the output register's path to ``out_flit`` (+1.5 ps, 96.8 ps of
  wire), from ``u_output.u_out_bank`` at x = 164 um beside the inner pins
  across the partition. The link output is placed level with the crossbar
  output on the inner edge, bit for bit, so that each bit runs straight
  across the partition, and over the north half, where the rows above the
  SRAMs are free. The link input lies below it, beside the input register
  at the outer edge (x = 2.2 um in run r27). About 159 free slots lie
  below the link block and 143 above it.
* Partition inner edge. In run r27 the crossbar loads of ``st_flit`` stood
  at die y = 44.5 um (30 to 81 um), the ``xb_flit`` drivers at 41.7 um for
  the south pair and 54.2 um for the north pair, and the allocator at y =
  36 um, all by the channel. One table serves both pairs, whose channel
  lies at opposite ends of the partition's edge, so the crossbar and
  allocation interfaces take the middle of the edge, around the clock. The
  grant (+24.1 ps in run r27) stands beside the traversal bits that it
  selects, and ``cred_count`` (+26.0 ps) beside the clock and the output
  register. Configuration and counters, whose logic stood at y = 16 to 28
  um near the register block, take the north end.
* Die links and chains stand in front of their partition pins (rule 3).
* North center. Run r27's worst top path was ``loc_out_ready`` into the
  ejection register (+11.2 ps at global route), whose bank stood at x =
  216 um, as did the injection queue's input bank (213.5 um) and the gap
  between the SRAM pairs (216.0 um). The local input ends and the local
  output starts at that gap, each with its ready signal nearest to it. The
  middle 1 um of the gap stays free, because the power grid mends the
  rails of that gap's top rows with an M5 strap there.
* South center. The bus is centered on the register block (x = 202.5 um in
  run r27), and both clocks stand together in the middle of the die, so
  that the trunk to the west and east pairs is symmetric.

18.4 Slots against pins
-----------------------

The table gives each edge's slots against its pins, from
``scripts/pin_table.py``. A partition edge of 48 um holds 500 M4 and 375 M6
slots, 875 in all. On the die's link halves the slots are the partition's.
At the die's north and south centers the straps take about a fifth of the
slots.

.. table:: Slots and pins of each edge

   =========================================  ======  =====  =========
   Edge or region                             Slots   Pins   Reserve
   =========================================  ======  =====  =========
   Partition outer edge (M4 and M6)           875     553    322
   Partition inner edge (M4 and M6)           875     650    225
   Die north center, local input region       540     268    272
   Die north center, local output region      534     268    266
   Die south center, AHB-Lite region          547     95     452
   Die south center, clock region             546     2      544
   Die west channel mouth (47.0 to 53.032)    110     12     98
   =========================================  ======  =====  =========

18.5 Spare cells
----------------

A metal-only change keeps the base layers, the same cells in the same
places and the fill, so it can use only cells that already stand in the
layout. Each level holds spare groups on a regular grid over its rows,
fixed, so that every standard-cell site has a group within about 18 um of
Manhattan distance. A group is one row of the cells below.

.. table:: Spare group

   =========================================  ==========================================
   Cells                                      Use
   =========================================  ==========================================
   TIELOx1, TIEHIx1                           Tie the group's inputs, and a constant
   2 x INVx2, 2 x NAND2xp5, 2 x NOR2xp33      Any small function
   AOI22xp5, OAI22xp5, XOR2xp5                A multiplexer, a compare or a parity bit
   BUFx4f                                     A repeater on a moved net
   DFFHQNx1 (not in the edge gaps)            One register bit
   =========================================  ==========================================

Each instance is named ``spare_g`` with its two-digit group number and its
cell (``spare_g07_nand1``), so that sign-off's listed exceptions and a
later change can name them as ``spare*``. Every input is tied to the
group's own tie cell, and every output is left open. The spare flop's clock
pin is on the level's core tree, on the nearest leaf net (the fabric tree
inside the register block's region), so that a change that takes it needs
no new clock branch. It is in no scan chain. The register block's region is
the box of ``clk_fabric``'s registers after global placement. A spare flop
inside it is moved to ``clk_fabric`` before the tree.

The spare flops are sinks of the tree builder, which balances them with the
other registers. In trial 1 it gave them 15 leaves in the partition and 17
at the top, of which one and two clock only spare flops (4 and 3 of them
at most). Two other ways were tried in trial 1 and dropped. Hung after the
tree on the nearest leaf buffer, 17 spare clock pins broke the 60 ps clock
slew limit (74.8 ps at TT), since a leaf buffer could stand 64 um away. Hung
on the ungated leaf of the nearest register or clock gate, at most 21.2 um
away, the spare flops on a clock gate's leaf arrived with the gate's lead,
and the partition's clock skew in flat timing rose to 89.0 ps against the
80 ps limit.

The partition holds 9 x 3 groups, about 19 um apart along the strip and 16
um across it. The top holds 4 x 6 groups in the center and two in each of
the four edge gaps, 12 and 36 um from the gap's end, 32 groups. The gap
groups hold no flop. The gaps carry only port buffers, and a clock branch
into a gap would run 171 um through the channel, which has no rows, and
break the clock slew limit and the skew. A group that falls on an SRAM,
its keep-out or a fixed cell moves to the nearest free stretch of a row.

A group is 4.27 um of one row (1.15 um2), or 3.19 um (0.86 um2) without
its flop. The spares take 27 x 1.15 = 31.1 um2 in each partition (0.9% of
its cell area in run r27) and 24 x 1.15 + 8 x 0.86 = 34.5 um2 at the top
(0.8%), 159 um2 for the router. They draw leakage and the clock of 132
flops. At 0.49 fF a clock pin and as much again of wire, the clock costs
132 x 1 fF x (0.63 V)^2 x 1.1 GHz = 0.06 mW at SS, and the leakage of 159
um2 of LVT cells is far less, so the spares cost about 0.1 mW.

The flow and the checks treat spares as follows.

.. table:: Spares in each step

   ================================  ===============================================
   Step or check                     Treatment
   ================================  ===============================================
   Scan swap                         ``spare_*`` in the exclusion list of both
                                     levels, and the groups are placed after it
   Placement                         Inserted after the power grid and before
                                     global placement, fixed
   Clock tree                        The spare flop is a sink of the tree builder,
                                     on the root net of its clock
   Scan chains                       No spare in a chain, chain lengths as in
                                     release 1.3
   Cell growth, hold classes         Spares counted on a line of their own
   Unconstrained endpoints           A spare flop's tied input is counted apart
   Floorplan check                   Every group complete, at its place, fixed and
                                     tied, against the committed spare table
   Sign-off                          A listed exception would name ``spare*`` with
                                     the reason and nothing else; no check
                                     objected to the spares in run r30, so none
                                     is listed
   ================================  ===============================================

18.6 Goals
----------

The goals were set in the commit that added this section, before the first
trial. The sign-off configurations carry the level goals as ``[[goal]]``
entries, ``make check-goals`` the flat goals and ``make check-floorplan``
the pin and spare goals. A goal that is missed after three different,
well-founded attempts stands in ``signoff/pending`` with its best figure and
cause.

.. table:: Goals of release 1.4

   ====================================  =======================  ======================
   Goal                                  Limit                    Release 1.3 (run r27)
   ====================================  =======================  ======================
   Period of ``clk_core`` in ``func``    0.909 ns at most         0.909 ns
   Setup at SS, each level and flat      +10 ps at least          +46.5, +28.7, +24.0 ps
   Hold at SS and FF, each level and     0 ps at least            +2.23, +2.64, +3.1 ps
   flat
   Cell area, spares included            3,695.7 and 4,613.2 um2  3,553.8 and 4,470.2 um2
                                         at most
   Router power at the workload          115.5 mW at most         112.60 mW
   Throughput at the workload            1,401 Gb/s at least      1,408.1 Gb/s
   Pins of both levels against their     every pin, exactly       not held
   tables
   Spare groups, complete and fixed      27 in the partition, 32  none
                                         at the top (8 without a
                                         flop)
   Specification targets, locked         met, CI within 20        met, 14 min 28 s
   limits and CI                         minutes
   ====================================  =======================  ======================

18.7 Verification
-----------------

The locked testbench runs unchanged in the seed regression at both core
periods and on the routed netlists. Sign-off runs at both levels with
``--release``, and the flat timing, clock and hold checks, the scan shift
through every chain, the four-state run, the first-read check and both
levels' equivalence proofs run as in release 1.3. The first trial is
judged at the top's global route against the classes of section 18.1. The
review of this section is in the design review, section 6.

18.8 Port budgets
-----------------

The pin order moved the paths through the partition's pins, so their
shares were measured again on the routed layout of the trial (run r29,
``make setup-classes-routed``). The table gives the worst slack of each
class at SS on either side of the pins against run r27. Every share keeps
a margin on both sides, so the budgets of section 17.2 stay and are
published again unchanged in the integration notes.

.. table:: Paths through the partition's pins, worst slack at SS (ps)

   ===========================================  =========  =========
   Class and side                               Run r27    Run r29
   ===========================================  =========  =========
   Partition, traversal outputs (``st_*``)      +38.3      +34.6
   Partition, credit count (``cred_count``)     +27.2      +23.8
   Partition, counters and other outputs        +31.7      +14.4
   Partition, link inputs and outputs           +67.0      +52.4
   Partition, grant fan-out (``gnt_*``)         +118.8     +86.8
   Top, crossbar select into ``xb_*``           +192.3     +170.5
   Top, credit count into the allocator         +86.0      +83.7
   Top, grant into the partitions               +150.7     +126.9
   Top, links into the partitions               +37.5      +37.7
   ===========================================  =========  =========

18.9 Results
------------

One trial took release 1.3 to release 1.4 (record r29). The pins of both
levels are placed from their tables, the spare groups from
``flow/spares.tcl``, and the spare flops stay sinks of the tree builder.
No order was changed after the trial, and the tables committed with it are
the frozen reference. Run r30 recorded the figures with whole sign-off runs
on commit ``1e082f8``, and run r31 signed off with ``--release``. The table
gives run r30 against the goals and run r27.

.. table:: Release 1.4 in run r30

   ====================================  ==============  ==============  ==============
   Goal                                  Limit           Run r27         Run r30
   ====================================  ==============  ==============  ==============
   Period of ``clk_core``, each level    0.909 ns        0.909 ns        0.909 ns
   Setup at SS, partition and top        +10 ps          +46.5, +28.7    +38.3, +18.7
                                                         ps              ps
   Setup at SS, flat                     +10 ps          +24.0 ps        +13.6 ps
   Hold at FF, partition, top and flat   0 ps            +2.23, +2.64,   +2.71, +2.81,
                                                         +3.1 ps         +3.1 ps
   Cell area with spares, partition      3,695.7 um2     3,553.8 um2     3,570.7 um2
   Cell area with spares, top            4,613.2 um2     4,470.2 um2     4,515.0 um2
   Router power at the workload          115.5 mW        112.60 mW       113.90 mW
   Throughput at the workload            1,401 Gb/s      1,408.1 Gb/s    1,408.1 Gb/s
   Pins against their tables             every pin       not held        1,203 and
                                                                         2,853 exact
   Spare groups                          27 and 32       none            27 and 32
   ====================================  ==============  ==============  ==============

The router draws 1.29 mW more than in run r27. The partition draws 0.21
mW more (22.02 against 21.81 mW), which with four copies gives 0.85 mW, and
the top's own logic 0.44 mW more. Of that, the spare cells take 0.036 mW in
each partition and 0.032 mW at the top (``make power-split-port
power-split-top``), 0.18 mW for the router against the estimate of about
0.1 mW; the rest follows the changed placement and repair. The spares take
159 um2 of the router's cell area, as estimated. Both levels' setup margin fell, most at the top and in flat
timing on ``loc_out_ready`` into the ejection register, whose pins now
stand on both sides of the gap between the injection queue's SRAM pairs.

19 ECO 2 and release 1.5
========================

ECO 2 makes an aligned word write to ID, STATUS or a counter end with OKAY
and no effect, records it in the sticky STATUS bit WRITE_IGNORED and moves
ID to ``0x46455203``. It is a metal-only change of release 1.4's routed top
(commit ``958e909``, run r31): spare cells of the register block's region
take the new logic, existing pins move to new nets, and only M1 to M4 and
V1 to V4 change. No cell is added, removed, resized or moved, and the fill
cells, the clock tree, the pins and the outline stay. The partition and its
views, and release 1.4's RTL, scripts and sign-off configurations, do not
change. Release 1.5 is the ECO top with release 1.4's partition.

19.1 Function
-------------

The RTL change is a patch of ``rtr_regs`` that make applies to a copy of
the sources, with the bench and reference model. The address phase that
release 1.4 called a transfer is now called an access. An access that is an
aligned word write to a read-only address is ignored, and the transfer that
every existing term of the register block sees is the access without it.

.. code-block:: systemverilog

   assign read_only = is_id | is_status | is_counter;
   assign ignored   = access & ahb_hwrite & (ahb_hsize == SIZE_WORD)
                    & (ahb_haddr[1:0] == 2'b00) & read_only;
   assign transfer  = access & !ignored;

For each existing register an ignored write is thus exactly a cycle
without a transfer: the data state stays idle, ``ahb_hreadyout`` stays high
and ``ahb_hresp`` low, and no snapshot, copy or read word starts. The new
flop WRITE_IGNORED is cleared by the fabric reset, set by ``ignored`` and
cleared by a STATUS read that loads the read word (``read_taken &
is_status``). STATUS returns it in bit 6, and bit 0 of ID reads 1.

19.2 Hazards of the 1.4 netlist
-------------------------------

Release 1.4 refuses every write that is not to CONFIG, so its netlist may
leave ``ahb_hwrite`` out of any term behind the refusal. The fan-outs of the
refusal (net ``_10935_``) and of the counter decode (``_10928_``, inverted
``_10930_``) were traced in run r31's routed netlist with the function of
each net checked by simulation of 4,096 biased random patterns of the
address-phase inputs and register states.

.. table:: Terms behind the refusal and the counter decode in release 1.4

   ==============================  ==========================  ===================  ==============================
   Fan-out                         Term                        Holds a read term    Hazard without ECO 2's mask
   ==============================  ==========================  ===================  ==============================
   ``_25068_``, ``_25071_``        read word load              yes (not hwrite)     none
   ``_25068_``, ``_33156_``        data state stays idle       yes                  none
   ``_33157_``                     counter wait, snapshot      yes (hwrite at C)    none
                                   request, counter index
   ``_35465_``, ``_35467_``        write state entry           no (hwrite or        a write to ID would write
                                                               refused)             CONFIG
   ``_35939_``                     ERROR response              no                   ERROR on an ignored write
   ``_25062_``, ``_25066_``        core-reset refusal          yes (counter, not    none
                                                               hwrite, core reset)
   ==============================  ==========================  ===================  ==============================

The transfer reaches the register block through exactly two gates:
``_25070_`` (idle state and transfer, net ``_10938_``), which feeds the read
word load and, inverted, the stay-idle term, and ``_35939_`` (transfer and
refusal, net ``_21873_``), which feeds the ERROR response. ECO 2 masks the
ignored write at the stay-idle term and at the ERROR response, which is the
transfer removed for every term behind them. The write state entry, the
counter wait and the core-reset refusal, each of which an unqualified
change of the refusal would have reached, then see no transfer, so no term
needs a qualifier of its own. The read word load needs none since an
ignored write is not a read.

19.3 Spare flop
---------------

Release 1.4's placement puts one spare flop on ``clk_fabric``:
``spare_g00_dff`` at (188.568, 8.100) um, whose clock net
``clknet_leaf_4_clk_fabric`` is driven by ``clkbuf_leaf_4_clk_fabric``,
then ``clkbuf_2_4__f_clk_fabric`` and ``clkbuf_0_clk_fabric`` from the
``clk_fabric`` port, tree buffers alone and no clock gate. It stands 18.5 um
(Manhattan) from the read word's bit 6 flop and 12.9 um from the STATUS
read select ``_32575_``. The fallback of the architecture is not needed.

19.4 Connection changes
-----------------------

The change uses 15 spare gates and the spare flop of groups g00 and g01,
which stand in the register block's region 19 um apart, and moves five
pins of existing cells. The table gives each spare cell used with its
inputs and output net. ``eco/mapping.csv`` holds the same change pin by
pin, and the ECO stage applies it from there.

.. table:: Spare cells taken by ECO 2

   =================  ==================================================  ===========================
   Cell               Inputs                                              Output net
   =================  ==================================================  ===========================
   spare_g01_nor0     ``_18482_`` (ID), ``_10923_`` (STATUS)              eco2_not_id_status
   spare_g01_nand0    eco2_not_id_status, ``_10928_`` (not a counter)     eco2_read_only
   spare_g01_nor1     ``_10931_`` (read), ``_10933_`` (not an aligned     eco2_word_write
                      word)
   spare_g01_nand1    eco2_word_write, eco2_read_only                     eco2_not_ignored
   spare_g01_inv0     eco2_not_ignored                                    eco2_ignored
   spare_g00_nand0    ``_10938_`` (idle and transfer), eco2_not_ignored   eco2_no_transfer
   spare_g00_nand1    ``_21873_`` (transfer and refusal), eco2_ignored    eco2_ignored_set_n
   spare_g01_inv1     eco2_ignored_set_n                                  eco2_ignored_set
   spare_g01_xor2     ``_21873_``, eco2_ignored_set                       eco2_refused_transfer
   spare_g00_inv0     ``_18476_`` (STATUS read select, low)               eco2_status_read
   spare_g00_aoi22    ``_10939_`` (read word load), eco2_status_read,     eco2_write_ignored_kept
                      eco2_write_ignored_n (twice)
   spare_g00_nor0     eco2_ignored_set, eco2_write_ignored_kept           eco2_write_ignored_hold_n
   spare_g00_nor1     ``_10911_`` (fabric reset),                         eco2_write_ignored_next
                      eco2_write_ignored_hold_n
   spare_g00_dff      eco2_write_ignored_next, clock                      eco2_write_ignored_n (QN)
                      ``clknet_leaf_4_clk_fabric``
   spare_g01_oai22    ``_18526_`` (twice), eco2_write_ignored_n,          eco2_read_bit6
                      ``_18476_``
   spare_g01_aoi22    ``_18454_`` (twice), ``_18483_`` (twice)            eco2_read_bit0_n
   =================  ==================================================  ===========================

.. table:: Existing pins moved by ECO 2

   =====================================  ====  ======================  ======================
   Cell                                   Pin   Release 1.4 net         ECO 2 net
   =====================================  ====  ======================  ======================
   ``_33156_`` (stay-idle term)           B1    ``_19056_``             eco2_no_transfer
   ``_33156_``                            B2    ``_19056_``             eco2_no_transfer
   ``_35940_`` (ERROR response)           B3    ``_21873_``             eco2_refused_transfer
   read word bit 6 flop                   D     ``_18527_``             eco2_read_bit6
   ``_32555_`` (read word bit 0)          C1    ``_18455_``             eco2_read_bit0_n
   =====================================  ====  ======================  ======================

The ignored write is ``ahb_hwrite`` and an aligned word (``_10933_``
inverted) and ID, STATUS or a counter. ``eco2_refused_transfer`` is the
transfer and refusal without the ignored write, since the set term is its
subset. The AOI22 and OAI22 cells take each input on both pins of a pair,
so that no pin stays on its tie net and the tie wire above the group can be
cut back. The three inverters ``_33155_``, ``_32626_`` and ``_32554_`` are
left driving nothing, as a metal-only change must leave them. The
estimate is 16 new nets, 13 existing nets that gain a branch and 7 more
that only lose a pin (three of them the nets above, four the tie nets of
g00 and g01): 36 nets rerouted.

19.5 Layout
-----------

The ECO stage reads release 1.4's routed top, which make rebuilds from the
frozen RTL and scripts, and first compares it with the digests of run r31's
top committed in ``eco/release_1_4_digests.txt`` (the DEF's components and
nets, the GDS layer by layer). It stops on any difference, and on a pin of
the mapping that does not stand on its release net. The stage then moves
the pins and cuts each moved pin out of its old net: the V1 via on the pin
and the wiring from it back to the last junction, on M1 to M4 only. A net
left with its driver alone loses its wiring on M1 to M4 and its V4 vias.
In a scratch session every other net's wiring becomes special wiring of
its own net, which the router holds, and the router joins each new net and
each existing net's new pins to its driver on M2 to M4 only. Each branch
thus starts at the driver's pin, never at a held layer, so that no branch
is joined to its driver through M5 alone. The stage splices the branches
into the cut DEF, in which every existing net keeps its release 1.4 wiring
on every layer, and writes the DEF, netlist, GDS, SPEF and views of the
ECO top. The router's violations in the scratch session are listed by the
stage, and every one must be a held via of a branch net over a pin that
the scratch session disconnects, which the splice joins again.

No diode is inserted. A branch is at most about 25 um of M2 to M4 from a
driver, well under the antenna ratio of the gate it drives, and sign-off's
antenna check judges the ECO top.

Hold. The new flop paths are WRITE_IGNORED into its own next state (three
gates), WRITE_IGNORED into read word bit 6 (one gate and about 20 um, into a
flop behind the read word's clock gate), and the existing paths into bits 0
and 6 and the data state, each of which gains a gate. The shortest is
WRITE_IGNORED into bit 6, expected at about +30 ps at FF. A miss is fixed
with a spare BUFx4f of g00 or g01 on that branch, never with a new cell.

Scan and test. The spare flop is a plain flop, joins no chain and is not
observable by scan. The chains, their lengths and the shift paths stay
those of release 1.4. The fabric reset clears the flop through its D input,
so the four-state run must show it known after a fabric reset of the
minimum length.

19.6 Goals
----------

The goals were set in the commit that added this section, before the first
trial on the layout. ``signoff/felis_rtr_eco2.toml`` carries them as
``[[goal]]`` entries on the frozen check's figures and the top's figures,
and ``make eco2-check-goals`` the flat ones.

.. table:: Goals of ECO 2

   ====================================  =======================  ======================
   Goal                                  Limit                    Release 1.4 (run r30)
   ====================================  =======================  ======================
   Cells added, removed, resized,        0                        --
   moved
   Nets rerouted                         72 at most (twice 36)    --
   Setup at SS, top and flat, ``func``   +10 ps at least          +18.7 and +13.6 ps
   Hold at SS and FF, top and flat,      0 ps at least            +2.81 and +3.1 ps
   both modes
   Router power at the workload          115.5 mW at most         113.90 mW
   Throughput at the workload            1,401 Gb/s at least      1,408.1 Gb/s
   Specification targets, locked         met                      met
   limits, partition goals of 1.4
   ====================================  =======================  ======================

19.7 Verification
-----------------

The bench patch tests every row of the function and every rule of the
interface specification's section on ignored writes at both core periods,
on the patched RTL and on the ECO's routed netlist, and in the seed
regression. Mutants of the changed RTL run in the ECO's sign-off, the
four-state run checks WRITE_IGNORED after a fabric reset of the minimum
length, the scan shift runs through every chain of the ECO top, and
equivalence proves the ECO netlist equal to the patched RTL. The locked
bench still runs on release 1.4. ``make signoff`` signs off the partition,
the release 1.4 top and the ECO top with ``--release`` and measures flat
timing on the ECO top with release 1.4's partition.

19.8 Results
------------

Run r34 (``make signoff --record`` on ``75be50d``) signed off the partition,
release 1.4's top and the ECO top, and run r35 repeated it with
``--release`` on ``8e67388``. Every goal of section 19.6 is met: no cell
added, removed, resized or moved, 36 nets rerouted as estimated, setup at
SS of +18.0 ps at the top and +14.9 ps flat, hold at FF of +2.81 ps at the
top and +3.1 ps flat, 113.90 mW and 1,408.1 Gb/s at the workload. The
change took 15 gates and the flop of groups g00 and g01 as section 19.4
gives them, in its third layout of the mapping (record r33). The masks of
M1 to M4 and V1 to V3 changed; V4 did not, since no cut reached a V4 via.
The shortest new path holds by +35.9 ps at FF, so no spare buffer was
needed. The router's power at low load on the ECO top is in the
integration notes (section 9.4).
