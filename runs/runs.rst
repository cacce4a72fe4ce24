.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

==============
Felis-RTR runs
==============

Each run below is recorded in its own file of this folder. Timing is at the
slow corner with 5% derates. Before the clock tree, clocks are ideal and hold
comes before any repair. Overflow and DRC counts are blank until a level is
routed.

.. table:: Runs

   ====  ========  ==========  ============  =========  ========  =========  ========  =====  ===========
   Run   Commit    Level       Stage         WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
   ====  ========  ==========  ============  =========  ========  =========  ========  =====  ===========
   r01   71067ff   rtr_port    placement     +54.7      0         -6.9       --        --     3,568
   r01   71067ff   felis_rtr   placement     +34.1      0         -10.3      --        --     36,696
   r02   d383de0   rtr_port    placement     +46.3      0         -9.1       --        --     4,319
   r02   d383de0   felis_rtr   placement     +25.6      0         -10.3      --        --     43,273
   r03   852371d   both        CI function   --         --        --         --        --     --
   r04   606fd90   rtr_port    route, GDS    +27.5      0         +9.0       0 (1)     0      8,212
   r05   b82a1e6   rtr_port    sign-off      +27.5      0         +9.0       0 (1)     0      8,212
   r06   7516f35   felis_rtr   route, GDS    +44.5      0         +6.7       0 (2)     0      43,273
   r07   7516f35   felis_rtr   sign-off      +44.5      0         +6.7       0 (2)     0      43,273
   r08   428004a   rtr_port    sign-off      +15.4      0         +13.4      0 (3)     0      8,211
   r09   f43939e   felis_rtr   sign-off      +14.9      0         +8.6       0 (3)     0      43,273
   r10   0242123   both        flat timing   -2.6       -4.9      +13.8      --        --     --
   r10   0242123   both        flat timing   +11.0      0         +14.1      --        --     --
   r11   18e8ee9   rtr_port    sign-off      +9.7       0         +13.4      0 (3)     0      8,211
   r11   18e8ee9   felis_rtr   sign-off      +61.7      0         +13.8      0 (3)     0      43,273
   r12   0867841   rtr_port    sign-off      +6.6       0         +13.9      0 (3)     0      8,211
   r12   0867841   felis_rtr   sign-off      +40.4      0         +13.8      0 (3)     0      43,273
   r12   0867841   both        flat timing   +31.7      0         +14.1      --        --     --
   r13   dd1473c   rtr_port    sign-off      +6.6       0         +13.9      0 (3)     0      8,211
   r13   dd1473c   felis_rtr   sign-off      +40.4      0         +13.8      0 (3)     0      43,273
   r13   dd1473c   both        flat timing   +31.7      0         +14.1      --        --     --
   r14   e6999b8   ECO top     sign-off      +40.3      0         +7.2       -- (4)    0      43,273
   r14   e6999b8   both, ECO   flat timing   +31.7      0         +8.6       --        --     --
   r15   b66127f   rtr_port    sign-off      +6.6       0         +13.9      0 (3)     0      8,211
   r15   b66127f   felis_rtr   sign-off      +40.4      0         +13.8      0 (3)     0      43,273
   r15   b66127f   ECO top     sign-off      +40.3      0         +7.2       -- (4)    0      43,273
   r15   b66127f   both, ECO   flat timing   +31.7      0         +8.6       --        --     --
   r16   660f838   rtr_port    sign-off      +6.6       0         +13.9      0 (3)     0      8,211
   r16   660f838   felis_rtr   sign-off      +40.4      0         +13.8      0 (3)     0      43,273
   r16   660f838   ECO top     sign-off      +40.3      0         +7.2       -- (4)    0      43,273
   r16   660f838   both, ECO   flat timing   +31.7      0         +8.6       --        --     --
   r17   d8a2e95   rtr_port    sign-off      +6.6       0         +13.9      0 (3)     0      8,211
   r17   d8a2e95   felis_rtr   sign-off      +40.4      0         +13.8      0 (3)     0      43,273
   r17   d8a2e95   ECO top     sign-off      +40.3      0         +7.2       -- (4)    0      43,273
   r17   d8a2e95   both, ECO   flat timing   +31.7      0         +8.6       --        --     --
   r18   9121158   rtr_port    sign-off      +6.6       0         +13.9      0 (3)     0      8,211
   r18   9121158   felis_rtr   sign-off      +42.9      0         +13.0      0 (3)     0      43,273
   r18   9121158   both        flat timing   +29.3      0         +13.8      --        --     --
   r19   be27609   rtr_port    route, GDS    +15.7      0         +13.4      0 (5)     0      8,211
   r19   be27609   felis_rtr   route         +29.6      0         +13.8      0 (5)     0      43,273
   r20   f7f0004   rtr_port    route, GDS    +21.5      0         +14.0      0 (5)     0      8,211
   r20   f7f0004   felis_rtr   route, GDS    +32.4      0         +13.5      0 (5)     0      43,273
   r20   f7f0004   both        flat timing   +15.9      0         +14.1      --        --     --
   r21   0b6738b   rtr_port    route         +17.8      0         +0.3       0 (5)     0      8,211
   r21   0b6738b   felis_rtr   route         +44.1      0         +0.9       0 (5)     0      43,273
   r21   0b6738b   both        flat timing   +26.8      0         +0.5       --        --     --
   r22   d060db2   rtr_port    route, GDS    +32.2      0         +0.7       0 (5)     0      8,211
   r22   d060db2   felis_rtr   route, GDS    +65.4      0         +0.8       0 (5)     0      43,273
   r22   d060db2   both        flat timing   +47.8      0         +1.3       --        --     --
   r23   b8203dd   rtr_port    sign-off      +32.2      0         +0.7       0 (3)     0      8,211
   r23   b8203dd   felis_rtr   sign-off      +65.4      0         +0.8       0 (3)     0      43,273
   r23   b8203dd   both        flat timing   +47.8      0         +1.3       --        --     --
   r24   fc77473   rtr_port    sign-off      +32.2      0         +0.7       0 (3)     0      8,211
   r24   fc77473   felis_rtr   sign-off      +65.4      0         +0.8       0 (3)     0      43,273
   r24   fc77473   both        flat timing   +47.8      0         +1.3       --        --     --
   r25   fc77473   rtr_port    909 ps (6)    -58.8      --        +0.7       --        --     8,211
   r25   fc77473   felis_rtr   909 ps (6)    -25.6      --        +0.8       --        --     43,273
   r25   fc77473   both        flat 909 ps   -43.2      -5,902    +1.3       --        --     --
   r25   f50ef25   rtr_port    route (7)     +26.0      0         -0.24      --        --     8,211
   r25   f50ef25   felis_rtr   route (7)     +40.9      0         +0.6       --        --     43,273
   r25   f50ef25   both        flat timing   +36.3      0         +1.1       --        --     --
   r26   9f01e6f   rtr_port    route (7)     +46.5      0         +2.2       --        --     8,211
   r26   9f01e6f   felis_rtr   route (7)     +28.7      0         +2.6       --        --     43,273
   r26   9f01e6f   both        flat timing   +24.0      0         +3.1       --        --     --
   r27   0aebe37   rtr_port    sign-off      +46.5      0         +2.2       0 (5)     0      8,211
   r27   0aebe37   felis_rtr   sign-off      +28.7      0         +2.6       0 (5)     0      43,273
   r27   0aebe37   both        flat timing   +24.0      0         +3.1       --        --     --
   r28   1112887   rtr_port    sign-off      +46.5      0         +2.2       0 (5)     0      8,211
   r28   1112887   felis_rtr   sign-off      +28.7      0         +2.6       0 (5)     0      43,273
   r28   1112887   both        flat timing   +24.0      0         +3.1       --        --     --
   r29   0d33523   rtr_port    route (7)     +38.3      0         +2.7       --        --     8,211
   r29   ff51836   felis_rtr   route (7)     +43.7      0         +2.5       --        --     43,273
   r29   0d33523   both        flat timing   +13.6      0         +3.1       --        --     --
   r30   1e082f8   rtr_port    sign-off      +38.3      0         +2.7       0 (5)     0      8,211
   r30   1e082f8   felis_rtr   sign-off      +18.7      0         +2.8       0 (5)     0      43,273
   r30   1e082f8   both        flat timing   +13.6      0         +3.1       --        --     --
   r31   958e909   rtr_port    sign-off      +38.3      0         +2.7       0 (5)     0      8,211
   r31   958e909   felis_rtr   sign-off      +18.7      0         +2.8       0 (5)     0      43,273
   r31   958e909   both        flat timing   +13.6      0         +3.1       --        --     --
   r32   5d78ee4   felis_rtr   trace (8)     --         --        --         --        --     --
   r33   e04985e   eco2 top    ECO (9)       +18.0      0         +2.8       --        0      43,273
   r34   75be50d   rtr_port    sign-off      +38.3      0         +2.7       0 (5)     0      8,211
   r34   75be50d   felis_rtr   sign-off      +18.7      0         +2.8       0 (5)     0      43,273
   r34   75be50d   eco2 top    sign-off      +18.0      0         +2.8       --        0      43,273
   r34   75be50d   both        flat timing   +14.9      0         +3.1       --        --     --
   r35   8e67388   rtr_port    sign-off      +38.3      0         +2.7       0 (5)     0      8,211
   r35   8e67388   felis_rtr   sign-off      +18.7      0         +2.8       0 (5)     0      43,273
   r35   8e67388   eco2 top    sign-off      +18.0      0         +2.8       --        0      43,273
   r35   8e67388   both        flat timing   +14.9      0         +3.1       --        --     --
   r36   ff9d5b5   rtr_port    slack (10)    +6.0       0         +2.6       0 (5)     0      8,211
   r36   03f8329   rtr_port    slack (10)    +35.1      0         +2.5       0 (5)     0      8,211
   r36   03f8329   felis_rtr   slack (10)    +34.9      0         +3.1       0 (5)     0      43,273
   r36   03f8329   both        flat timing   +31.3      0         +3.2       --        --     --
   r37   ff1f228   rtr_port    sign-off      +35.1      0         +2.5       0 (5)     0      8,211
   r37   ff1f228   felis_rtr   sign-off      +34.9      0         +3.1       0 (5)     0      43,273
   r37   2a20875   both        flat timing   +31.3      0         +3.2       --        --     --
   r38   0c69b8b   rtr_port    sign-off      +35.1      0         +2.5       0 (5)     0      8,211
   r38   0c69b8b   felis_rtr   sign-off      +34.9      0         +3.1       0 (5)     0      43,273
   r38   0c69b8b   both        flat timing   +31.3      0         +3.2       --        --     --
   ====  ========  ==========  ============  =========  ========  =========  ========  =====  ===========

Area is the cell and SRAM area of the partition, and the die area of the top;
from r04 on it is the die area. Slack of r04 is the sign-off command's, hold
at the fast corner. (1) No gcell edge short of real tracks; 1,189 edges
above their derated capacity. (2) No real overflow; 443 gcell edges above
their adjusted capacity, along the north edge. The first r10 row is the first
flat run with the 360 ps link budget, the second the flat run after the
budget of 385 ps, on the layouts that r11 signs off. (3) No gcell edge short
of real tracks at the end of global routing, and no violation after detailed
routing. (4) Only the ECO's new and opened nets were routed globally, by an
incremental route that reports no overflow figure, and detailed routing
ended with no violation. The ECO top is
``felis_rtr`` after ECO 1, and its flat rows time it with the released
partition. From r18 on, ``felis_rtr`` is built from the RTL with the link
state, and no ECO top remains. (5) No gcell edge short of real tracks at the end
of global routing and no violation after detailed routing. The slack is the
sign-off command's slack check alone, not a whole sign-off run. Runs r19 to
r21 each took one change of release 1.2 alone (records r19 to r21), and r22
takes all three together on the clock-gated RTL (record r22). Run r23
records the figures of release 1.2 with whole sign-off runs, and run r24
signs it off with ``--release`` from a clean clone; both rebuilt run r22's
layout byte for byte. (6) Run r24's layouts timed with ``clk_core`` at 909 ps and the
release 1.2 port budgets. (7) The release 1.2 RTL and flow at 909 ps with
the budgets of the plan's section 17.2; the sign-off command's slack check
alone, and no DRC. Run r26 holds three trials of release 1.3 (record r26);
its rows are the third, whose layout runs r27 and r28 rebuilt byte for
byte. Run r27 records the figures of release 1.3 with whole sign-off runs,
and run r28 signs it off with ``--release`` from a clean clone. Run r29 is
the trial of release 1.4 with frozen pins and spare cells (record r29);
its top row is the sign-off command's slack check on the top alone, which
ran on the layout of the third way of clocking the spare flops, built with
the spare clock script of commit ``ff51836``, and not on the kept layout of
``0d33523``. That layout is run r30's, on which the top reads +18.7 ps.
Run r30 records the figures of release 1.4 with whole sign-off runs, and
run r31 signs it off with ``--release`` from a clean clone. (8) Run r32
ran no tool. It traces from their reports why the top read +43.7 ps in run
r29 and +18.7 ps in run r30. (9) Run r33
is the trial of ECO 2 on a clean rebuild of release 1.4's top (record r33);
its row is the sign-off command's slack check on the ECO top, which
repeats release 1.4's top in every cell and place, so the overflow column
does not apply. The ECO top's rows give the top of release 1.5, its flat
rows time it with release 1.4's partition. Run r34 records the figures of
release 1.5 with whole sign-off runs of the partition, release 1.4's top
and the ECO top, and run r35 signs them off with ``--release`` from a
clean clone. (10) Run r36 holds
the first layouts of release 1.6, a new layout of both levels from the RTL
with release 1.5's function and the two mends (record r36). Its rows are
the sign-off command's slack check alone and the project's flat timing:
the first layout, whose partition missed its goal of +10 ps, and the
second, on the RTL of commit ``03f8329``. Run r37 records the figures of
release 1.6 with whole sign-off runs, and its project checks ran on
commit ``2a20875`` in the same build (record r37). Run r38 signs release
1.6 off with ``--release`` from a clean clone of the release commit.
