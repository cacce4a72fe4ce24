.. ============================================================================
.. r09_top_edge_rows.rst
.. Top-level port buffers at the die edge and sign-off
.. ============================================================================

==============================================
r09: top-level port buffers at the die edge
==============================================

Run r07 found 2,208 top ports that meet a partition pin with no buffer::

    fail port_buffers: 2208 ports meet logic with no buffer or pad between:
    scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 2203
    more

The partitions stood 1.92 um from the die edge, and that gap had no rows.

1 Fix
=====

The gap at the die edge is now 6.912 um and keeps its rows, 3.7 um long
after the partition halo (commit ab3ef81). Soft blockages keep the global
placer out of them, and the clock tree stage places a kept BUFx4 at each
link and partition scan pin there. The die stays at 432.0 x 100.17 um from
52% utilization, so the center narrows from 86.0 to 76.0 um. The grid was
fed at the 40 bumps of the plan for the first time (commit f43939e).

2 Sign-off
==========

The whole run ``signoff run signoff/felis_rtr.toml --record`` passed 28
checks, with DRC (0 violations against the deck), LVS, levels and
electrical among them, and failed the static IR drop::

    fail drop/VDD: 4.6591 % (at most 2.5), 32.6 mV at u_port_yp (339.552, 24.024)
    fail drop/VSS: 5.1167 % (at most 2.5), 35.8 mV at u_port_xm (92.448, 75.672)

The worst points are the partitions, whose 25.7 mW each the check draws at
the partition's center from its M6 strap pins. The top's own cells dropped
up to 2.55% (VDD) and 2.59% (VSS) at the north edge of the center, 20 um
from the nearest bump row. M9 straps of 1.6 um at 21.6 um spread a bump's
current poorly. The fix is in run r10.

.. table:: Top level before and after

   ================================  ============  ============
   Figure                            r07           r09
   ================================  ============  ============
   Unbuffered ports                  2,208         0
   Slew over the limit               12 pins       0
   Setup at SS                       +44.5 ps      +14.9 ps
   Hold at FF                        +6.7 ps       +8.6 ps
   Center width                      86.0 um       76.0 um
   Static IR drop (bumps)            not judged    5.12%
   Cells, all levels                 --            105,287
   ================================  ============  ============

Setup at SS is held by the link input ``yp_out_up`` into the partition,
timed by the partition's view.
