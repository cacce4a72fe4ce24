.. ============================================================================
.. r12_dataflow_placement.rst
.. Partition placement by data flow, hold repair with delay cells
.. ============================================================================

==============================================================
r12: partition placement by data flow, hold with delay cells
==============================================================

Record r04 left one cause open: the placer spread the partition's prefetch
heads along the whole strip, so the grant select ran out toward the link end
and back to the traversal registers at the inner edge. This run guides the
partition's global placement by the data flow, and lets hold repair use the
platform's delay cells, which r04 proposed for the hold buffers of the scan
shift paths. Each variant started from r11's power-grid stage, whose inputs are unchanged,
through the clock tree, global and detailed routing, at 8 threads, and
judged against r11 at global route. The variant kept was then signed off at
both levels with ``make signoff SIGNOFF_FLAGS=--record`` at commit 0867841
(layout inputs; the bench files of that working copy were being extended
for the mutants of the next records).

1 Variants
==========

Fences (``odb::dbRegion`` of type EXCLUSIVE with their groups) are the
placer's only region type here, and it closes every region to all other
cells. Each fence is therefore sized to its cells at 60% density, holds for
global placement and legalization only, and is removed before repair. The
cells are found by register name and by the fan-in of the request and
traversal pins.

.. table:: Variants of the partition placement

   =======  ========================================================  ==========================================
   Variant  Held at the link edge / inner edge                        Outcome
   =======  ========================================================  ==========================================
   A        input register, route unit and credit return / prefetch   placed setup -36.5 ps: the route unit was
            heads, their select, traversal and request logic          pulled from its configuration registers,
                                                                      which the inner edge feeds
   B        input register / as A                                     global route failed: 1,463 nets had to
                                                                      cross the SRAM column against 902 tracks,
                                                                      since all four heads cross it ahead of
                                                                      the 4-to-1 select
   C        input register / traversal registers, prefetch state      routed, see the table below
            and request logic, heads free
   C+HB     as C, hold repair with the HB delay cells                 routed, kept
   D        no fences, hold repair with the HB delay cells            routed, for comparison
   =======  ========================================================  ==========================================

The table gives the routing stage's figures of each routed variant. Setup
is at SS from the stage's own report, before and after the repair on the
global route; overflow counts the gcell edges above their derated capacity
at the end of global routing (no edge was short of real tracks in any run).

.. table:: Partition at global route and after routing (ps, um)

   =======  =============  ============  ===========  ===========  =========  ==============
   Variant  Setup, global  Setup, after  Setup,       Wire length  Overflow   Hold buffers
            route          repair        routed                    (edges)
   =======  =============  ============  ===========  ===========  =========  ==============
   r11      +4.4           +4.4          +8.5         313,808      1,456      3,999
   C        -25.9          not kept      +16.8        302,625      605        4,176
   C+HB     -10.9          -2.9          +10.2        300,495      385        3,285
   D        +4.8           +4.8          +6.1         312,385      1,333      3,511
   =======  =============  ============  ===========  ===========  =========  ==============

The guides shorten the wire by 4% and cut the overflow by three quarters.
The worst path at global route of C and C+HB runs from the crossbar input
``xb_flit`` to the output register, whose pins share the inner edge with
the fence; the routing stage's repair mends it. The delay cells cut the
hold buffers by 12% in count (D against r11) and more in area, since an
HB1xp67 takes 0.058 um2 against 0.073 um2 for a BUFx2, but they cost setup
where hold repair puts one on a long wire (see section 2). C+HB was kept
for its wire length, overflow and hold area, with positive setup at every
stage after repair.

2 Sign-off
==========

Both levels were rebuilt from synthesis and signed off by whole runs::

    SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS felis_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table compares the sign-off command's figures and the project's flat
checks with r11.

.. table:: Sign-off and flat figures, r11 and r12

   ====================================  ================  ================
   Figure                                r11               r12
   ====================================  ================  ================
   Partition setup at SS / hold at FF    +9.7 / +13.4 ps   +6.6 / +13.9 ps
   Top setup at SS / hold at FF          +61.7 / +13.8 ps  +40.4 / +13.8 ps
   Flat setup at SS / hold at FF         +11.0 / +14.1 ps  +31.7 / +14.1 ps
   Partition clock skew                  14.3 ps           7.5 ps
   Flat skew / in a partition            22.4 / 16.0 ps    19.0 / 8.0 ps
   Port-register arrival difference      22.4 ps           11.5 ps
   Published latency error               4.8 ps            4.9 ps
   Partition wire length                 252,300 um        241,622 um
   Top wire length                       383,710 um        362,227 um
   Placed cells, partition / top         27,532 / 38,179   26,850 / 36,864
   Hold buffers, share of cell area      7.7% / 8.6%       5.2% / 6.1%
   Hold buffers on scan shift paths      2,445 / 3,851     2,483 / 3,935
   Partition IR drop                     0.22%             0.17%
   Top power, workload                   132.6 mW          129.6 mW
   ====================================  ================  ================

The partition's worst setup path is now ``xb_flit[141]`` to
``u_output.out_flit[141]``, at +6.6 ps: hold repair put an HB1xp67 on that
crossbar input to meet the fast corner's hold, and it drives 11.5 fF of
wire with a 216 ps slew (120 ps of delay). The top's setup margin fell with
the partition's new timing views and stays above 40 ps.

The hold buffers on the scan shift paths (a hold buffer whose chain ends
on an SI pin) did not fall in number: their paths are short, and the 15 ps
hold margin of repair catches them whatever the cell. They now take the
smaller delay cells, and the hold share fell from 7.7% to 5.2% in the
partition and from 8.6% to 6.1% at the top. Ordering the chains along the
clock tree was not tried.

3 Restarts by content
=====================

The stage rules now depend on a content stamp of each source
(``build/stamps``, a sha256 rewritten only when the content changes). After
this run every RTL file, constraint and flow script was touched without a
change, and ``make final-port final-top`` ran no stage: the GDS files kept
their times (05:56:06 and 05:58:26) while the sources read 06:33:06.
``make -n`` still lists the stages, because it does not run the stamp rule.

That stamp rule had a forced prerequisite, and a later whole ``make signoff``
(the first attempt at r13) showed its fault: the recursive make of the
project checks remade the partition from its floorplan after sign-off. The
stamps are now refreshed once as the Makefile is read; the release record
r13 repeats the touch test on that mechanism.

4 Not checked
=============

The variants were compared on the routing stage's own reports, not by the
sign-off command. Variant C was not taken to sign-off, so its better routed
setup (+16.8 ps) is not confirmed there.
