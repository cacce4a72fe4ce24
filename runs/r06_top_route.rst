.. ============================================================================
.. r06_top_route.rst
.. Top-level clock tree, routing and GDS on the routed partition
.. ============================================================================

=================================================
r06: top-level clock tree, routing and GDS
=================================================

The top level was placed again on the routed partition's views of r04 and
taken through its clock tree, routing and GDS merge with ``make final-top``
(commit 7516f35). The sign-off command then judged it with ``--only
slack,clocks,electrical,placement,routing``. Paths inside the partitions are
timed by their Liberty views, not flat.

1 Failures on the way
=====================

The first sign-off run read the partition's placed views, whose clock pin
carries the whole untreed clock net (2,505 fF against 13.4 fF routed), and
failed slack and electrical::

    FAIL  slack        20 of 36   setup/func/SS -2.1808 ns
    FAIL  electrical   0 of 13    slew/func/SS: worst u_port_xm/clk_core 5.66 ns

The configuration now names the routed views. On the global route the top's
own registers came out 23.5 ps later than the partition port registers; with
no buffer ahead of the partition clock pins the worst arrival difference was
52.3 ps. A buffer ahead of each pin, resized on extracted wires (BUFx6f to
BUFx12f), brought it to 15.4 ps. The router first found no access to 23 pins
that the floorplan had put under M5 and M7 supply straps; the clock-tree
stage now moves such pins to clear tracks, and the proper fix belongs in the
floorplan.

2 Results
=========

.. table:: Slack by stage (ps)

   ===============================  =========  =========  =========  =========
   Stage                            Setup SS   Hold SS    Setup FF   Hold FF
   ===============================  =========  =========  =========  =========
   Placement (ideal clock)          +47.5      -10.3      --         --
   Clock tree                       +25.7      +14.1      +209.2     +5.6
   Global route, repaired           +29.2      +12.8      +216.8     +4.6
   Route, extracted, hold repaired  +33.3      +21.2      +231.9     +5.9
   Sign-off command                 +44.5      --         --         +6.7
   ===============================  =========  =========  =========  =========

.. table:: Clock and area figures

   ==========================================  ==============  ==============
   Figure                                      SS (or value)   FF (or value)
   ==========================================  ==============  ==============
   Top registers (6,188), arrival              253.6-264.0 ps  146.1-159.1 ps
   Partition clock pins                        113.7-118.2 ps  64.4-72.0 ps
   Flat insertion (pin plus the partition's    265.0 ps        164.6 ps
   latest register), estimate
   Arrival difference, partition port and top  15.4 ps         15.4 ps
   boundary registers, worst
   Hold buffers, area and share of cells       396.9 um2       7.7%
   Cells and cell area                         36,953          5,183.5 um2
   Router violations                           0               --
   ==========================================  ==============  ==============

The sign-off command's lines on the routed views::

    PASS  placement 4/4, slack 36/36, routing 6/6, clocks 16/16
    FAIL  electrical 6 of 13  slew/func/SS: 12 pins over; worst
          u_port_xm/in_credit[0] 0.4201 ns (at most 0.32)
          port_buffers: 2208 ports meet logic with no buffer or pad between

3 Open
======

- The 2,208 link and partition scan ports reach partition pins over 1.92 um
  stubs with no buffer between; the edge gap holds no rows. This needs a
  floorplan change, rows at the die edge or the partition moved in.
- The partition's link outputs reach 0.42 ns of slew at the top over their
  165 um of internal wire; the partition needs an output slew limit in its
  own run.
- Fast-corner hold has 6.7 ps of margin on link inputs into the partitions,
  which cannot be padded at the top.
- DRC, LVS, grid, IR drop, power, the function checks on the top's netlist
  and flat timing across both levels were not run. The flat figures above
  add the partition's measured latency to the top's pin arrival and are
  estimates, not a flat extraction.
