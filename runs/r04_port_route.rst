.. ============================================================================
.. r04_port_route.rst
.. Partition clock tree, routing and GDS
.. ============================================================================

=============================================
r04: partition clock tree, routing and GDS
=============================================

The partition placed in r02 was taken through the clock tree, global and
detailed routing, the GDS merge and its routed views with ``make final-port``
at commit 606fd90. The sign-off command then judged the routed layout with
``--only slack,electrical,clocks,placement,routing``.

1 Failures on the way
=====================

The first global route put setup at -108.6 ps. The worst paths ran from the
grant input ``gnt_vc[1]`` to the switch traversal register ``st_flit``. The
select logic had been placed near x = 22 um, at the outer end, while the
grant pin and the traversal registers stand at x = 168 um, so the return
wires crossed both SRAM pairs, where only M5 and M6 are free. Global routing
gave those nets about twice the capacitance that placement had estimated
(23 fF against 10.8 fF). The clock-tree stage now repairs timing from a
global route instead of placement estimates, which took the global-route
WNS to -1.0 ps. The cause itself, prefetch and traversal logic placed away
from the inner edge, is left to the placement stage and stays open.

The electrical check failed twice because 27 inputs drove logic straight
from the pin and the scan outputs ended on flops. The clock-tree stage now
buffers every such port (361 buffers). Extracted wiring then moved the
crossbar input paths by about 12 ps and left fast-corner hold at +0.5 ps;
the routing stage repairs hold once more on extracted wires, which gave
+9.0 ps.

2 Results
=========

The table gives slack at each stage; the stage reports load both corners in
one session.

.. table:: Slack by stage (ps)

   ============================  =========  ========  =========  =========
   Stage                         Setup SS   TNS SS    Hold SS    Hold FF
   ============================  =========  ========  =========  =========
   Placement (ideal clock)       +46.3      0         --         --
   Clock tree                    +22.9      0         +16.3      +12.3
   Global route, before repair   -1.0       -1.0      +4.3       +0.4
   Route, hold repaired          +21.7      0         +18.7      +5.9
   Sign-off command              +27.5      0         +21.7      +9.0
   ============================  =========  ========  =========  =========

The sign-off command's lines::

    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: die_area_um2=8211.5 cell_area_um2=4056.7 setup_slack_ns=0.02746
             hold_slack_ns=0.009023

.. table:: Clock and area figures

   ====================================  =====================================
   Figure                                Value
   ====================================  =====================================
   Tree                                  one from ``clk_core``, 5 levels, 303
                                         buffers
   Register arrival, SS / FF             134.2 to 146.8 ps / 79.7 to 92.6 ps
   SRAM clock pins, SS                   132.7 to 138.6 ps
   Published latency, SS / FF (clock     167.5 / 97.9 ps
   pin driven by a BUFx4)
   Sign-off clock latency / skew         170.7 ps / 8.8 ps
   Port registers about the mean         -7.9 to +4.7 ps (SS)
   Router violations                     0
   Hold buffers                          4,636 cells, 370 um2, 9.1% of cell
                                         area
   Cells / utilization / SLVT            27,141 / 63.7% / 4.1%
   ====================================  =====================================

3 Open
======

The hold buffers stand at 9.1% of cell area against the limit of 10%. About
2,400 of them sat on the scan shift paths in an earlier run; delay cells on
the scan inputs would be cheaper. The global router counted 1,189 gcell
edges above their derated capacity, with no edge short of real tracks,
tightest at the pin edge of the east SRAM of the west pair; detailed routing
was clean. DRC, LVS, grid, IR drop, power and the function checks on the
netlist were not part of this run.
