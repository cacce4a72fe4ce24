.. ============================================================================
.. r21_scan_order.rst
.. Run r21: scan chains along the clock tree
.. ============================================================================

====================================================================
Run r21: scan chains along the clock tree, hold margins by class
====================================================================

Run r21 is the scan-order change of release 1.2 alone, on the folded RTL.
Run r18 (release 1.1.1 flow on the folded RTL) stitched the chains by
location after global placement, before the clock tree existed. Of the
partition's 5,369 shift hops between two of its own flops, 2,179 ran between
two leaf drivers, and hold repair added its 15 ps margin to every path. The
routed partition carried 2,483 hold cells on shift paths (1,844 on hops
between leaves, 630 on hops inside one leaf, which only the margin asked
for, and 9 behind the scan inputs), and the top 3,498. This run stitches the chains again after the
tree and repairs the shift hops inside a level without a margin. The flow
of both levels was run from placement (``make route-port THREADS=4``, then
``make route-top``) on the files of commit 0b6738b, which placed the
partition exactly as r18 (same DEF hash after placement and stitching).

1 Change
========

After the tree is built, ``flow/scan_restitch.tcl`` takes the flops of each
clock's chains, groups them by leaf driver and cuts the leaves into one
horizontal band a chain, each band as long as the chain was. Within a band
the leaves follow location. A hop between leaves is priced by how much later
the capturing leaf's late clock can arrive than the launching leaf's early
one at the fast corner, after the common tree's pessimism is taken back, at
0.2 um of wire a picosecond. Each chain keeps its ports, port buffers,
clock and length.

``flow/hold.tcl`` holds the shift hops inside a level out of every repair
on estimated wires (after the tree and at global route, setup repair
included) and of the 10 ps pass on extracted wires. A last pass on
extracted wires then gives a cell only to the hops that miss hold, with no
margin and no padding. The scan ports and functional paths keep 15 and
10 ps.

2 Trials
========

The table gives the hold cells on shift paths of the routed levels, as
``make scan-hops-port`` and ``scan-hops-top`` count them, for each way of
repairing the hops.

.. table:: Hold cells on shift paths by trial

   =====  ===================================================  =========  =====
   Trial  Hop repair                                           Partition  Top
   =====  ===================================================  =========  =====
   1      0 ps at every stage, repair's default padding        91         103
   2      0 ps on extracted wires only, default padding        32         152
   3      held out on estimated wires and from setup repair,   9          9
          misses only on extracted wires (kept)
   =====  ===================================================  =========  =====

In trial 1 the estimates of the tree stage priced the tree's branches above
extraction, and 66 padded partition hops would have met hold by about 3 to 20 ps
without their cell once extracted. In trial 2 setup repair at global route still
padded the hold of 87 of the top's endpoints (``RSZ-0046``), and the last
pass inserted 33 cells for one missing endpoint, so that 98 cells sat on
hops inside one leaf, which then met hold by about 26 ps. A fourth trial at
1.0 um/ps stopped at global route with setup at -67.4 ps, on a crossbar
input behind a delay cell that the tree stage's repair had put there, so
the price stays at 0.2.

3 Results
=========

The table compares r18 with trial 3. Stage figures are the router's own, at SS
for setup and FF for hold. After the tree and at global route the hops are
not yet repaired, so hold there is the hops' and may be negative. Sign-off
figures come from ``signoff run ... --only slack,electrical -j 4`` into
``build/signoff/rtr_port.slack`` and ``felis_rtr.slack``, and the flat
figures from ``make flat-timing``.

.. table:: Before and after (ps, um, um2)

   ====================================  ==============  ==============  ==============  ==============
   Figure                                r18 port        trial port      r18 top         trial top
   ====================================  ==============  ==============  ==============  ==============
   Setup / hold, after the tree          +5.9 / +15.0    +15.3 / -0.1    +40.5 / +14.9   +39.2 / -6.6
   Setup / hold, global route            -10.9 / +8.0    -4.5 / -0.3     +35.3 / +12.8   +34.6 / -10.7
   Setup / hold, routed                  +10.2 / +14.3   +21.3 / +0.5    +38.7 / +13.8   +40.6 / +0.7
   Sign-off setup SS / hold FF           +6.6 / +13.9    +17.8 / +0.27   not run         +44.1 / +0.88
   Flat setup SS / hold FF (both)        not run         +26.8 / +0.5    not run         +26.8 / +0.5
   Hold cells on shift paths             2,486           9               3,498           10
   All hold cells (hold*)                3,285           1,111           4,571           1,214
   Cell area                             3,987.0         3,841.0         5,096.2         4,890.9
   Hops between leaves                   2,179           248             3,023           208
   Chain wire, scan pin to scan pin      12,165          6,812           26,516          9,466
   Worst shift hop hold, FF              +14.3           +0.46           +13.8           +0.72
   ====================================  ==============  ==============  ==============  ==============

Hold cells on shift paths and cell area are counted by
``scripts/hold_classes.py`` on the routed netlists (hold* cells and delay
cells not named hold*). Over all levels the shift paths hold 4 x 9 + 10 =
46 cells against 13,442 in r18 and the goal of 3,500; ``make check-goals``
passes. The cell-area goals (3,867.4 and 4,989.0 um2) are met by the
sign-off figure of ``--only placement,goals`` (3,841 and 4,890.9 um2), so
their rows and that of the shift hold cells left ``signoff/pending``. The
top's wire includes the 170 um from its west-edge scan pins to the center
and back for each chain.

Sign-off's worst hold of the partition is a hop between leaves whose
common tree ends three levels up::

    Startpoint: u_queue.st_flit[57]$_DFF_P_
    Endpoint: u_queue.g_prefetch[2].u_prefetch.port[0][0]$_SDFFE_PP0P_
    -0.0088    0.1145   clock reconvergence pessimism
                                        0.0003   slack (MET)

``make check-restitch``, ``scan-sim-port`` and ``scan-sim-top`` (14 and 63
runs, every chain and SRAM clock), ``flat-clock`` and
``check-cell-shares-port``/``-top`` passed on these builds.

4 Open
======

- The partition's setup at sign-off is +17.8 ps against the goal of +20.
  Its worst path is the crossbar input ``xb_flit[84]`` behind a hold delay
  cell (``rebuffer515``), the case of the crossbar input hold budget, which
  this change does not touch. The row stays in ``signoff/pending``.
- Hold at FF now ends near 0 ps on the shift hops of both levels (+0.27 ps
  partition, +0.88 ps top, +0.5 ps flat), since they take no margin by
  design. An extraction that differs from sign-off's by more than that
  would fail them.
- The top's sign-off slack and flat timing were not run on r18, whose build
  holds the partition's sign-off only, so the top's before column is
  the router's own.
- Not run: whole sign-off runs, equivalence of the routed netlists (the
  proof reads ``5_stitch.v``, before the second stitch, which changes only
  SI pins and the drivers of ``scan_out``), the seed regression, power, DRC
  and CI.
