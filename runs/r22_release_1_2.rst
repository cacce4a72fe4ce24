.. ============================================================================
.. r22_release_1_2.rst
.. Run r22: the three changes of release 1.2 together
.. ============================================================================

==========================================================
Run r22: clock gating, crossbar budget and scan order
==========================================================

Run r22 is release 1.2 as one design: the clock-gated RTL of run r19, the
crossbar input hold budget of run r20 and the scan chains along the clock
tree of run r21, merged in that order, with one hold repair scheme for both
levels. Both levels were built with ``make final-port final-top`` at the
default 8 threads. The figures below are those of commit ``d060db2``. Its
layout is that of commit ``c8fead8``, whose DEFs it rebuilt byte for byte.
Run r18 is the baseline.

1 Integration
=============

Hold repair now works by path class at both levels (``flow/hold.tcl``), as
the table gives. The shift hops and the partition's crossbar inputs take no
margin: they are held out of setup repair and of the repair with a margin,
and mended afterwards.

.. table:: Hold repair by path class

   ================================  ==========================================
   Class                             Repair
   ================================  ==========================================
   Functional paths and scan ports   15 ps after the tree and at global route,
                                     10 ps on extracted wires
   Partition crossbar inputs         to their 30 ps budget, no margin
   Top crossbar nets                 kept; the injection and select registers
                                     floored at 70 ps before the crossbar
   Shift hops inside a level         on extracted wires only, no margin
   ================================  ==========================================

The crossbar floor of run r20 named its center sources
``u_inject.u_queue.st_*``. In the gated RTL the injection traversal register
is the bank ``u_inject.u_queue.u_st_bank``, and only ``st_valid`` kept that
name, so the floor would have held one register of 266. The sources now
include the bank's flops, 288 registers in all, and a pattern that matches
no register stops the stage::

    Crossbar hold: 2356 nets and 2356 cells kept, 288 sources in the center
    Crossbar floor: 34 exceptions, 5 inputs short of 70 ps

2 Trials
========

Each trial below rebuilt both levels from the tree on. The figures of the
route stages are the router's own; the sign-off figures come from ``signoff
run ... --only slack`` or the trial set of section 3.

.. table:: Trials of the integrated design (setup at SS / hold at FF, ps)

   =====  ===============================  ==============  ==============  ===============
   Trial  Change                           Partition       Top             Decided by
   =====  ===============================  ==============  ==============  ===============
   1      branches merged as they were     +14.7 / +0.5    +41.1 / +0.2    39 delay cells
                                           route           route           behind the
                                                                           crossbar inputs
   2      crossbar inputs held out of      +15.4 / +0.6    -0.3 / +0.1     a delay cell
          setup and margin repair          route           route           on ``ym_out_up``
   3      no padding of ends that meet     +19.1 / -0.18   +30.4 / -0.24   hops fail hold
          their margin (``4357593``)       sign-off        sign-off        at sign-off
   4      setup repaired to 30 and 25 ps   +32.2 / +0.24   +45.9 / +0.22   kept
          (``eccefb1``)                    sign-off        sign-off
   5      classes without margin mended    +32.2 / +0.71   +65.4 / +0.81   kept
          to 1 ps (``c8fead8``)            sign-off        sign-off
   =====  ===============================  ==============  ==============  ===============

Trial 1 failed ``make check-xbar-hold`` with 39 delay cells behind the
partition's crossbar inputs. 38 of them came from the last pass on
extracted wires, which found no end under its margin and padded 292 ends
that met it narrowly, as the router's hold repair does by default. The
output register of run r19 stands beside the crossbar pins, so its inputs
met the raised budget by little::

    xbar hold: FAIL 39 hold cells behind the partition's crossbar inputs

Trial 2 held the crossbar inputs out of setup repair and of the repair with
a margin. The top then padded its link inputs. On ``ym_out_up`` hold repair
turned a buffer into a delay cell and added another, so the link input to
the partition's ``out_up``, whose timing view asks 328 ps of setup, ended
at -0.3 ps with +34.9 ps of hold to spare at FF::

    13.3  182.1 v rebuffer143/Y (HB1xp67_ASAP7_75t_L)
    12.0  203.2 v hold8463/Y (HB1xp67_ASAP7_75t_L)
          34.9   slack (MET)            (hold, FF)
          -0.3   slack (VIOLATED)       (setup, SS)

Trial 3 pads no end that meets its margin at either level. Setup at the
partition then ended at +19.1 ps at sign-off, on output paths of three
cells (``u_input.ir_valid`` to ``cnt_in``, the prefetch port fields to
``req_port``) that met the repair's margin of 5 ps and were left alone.
Trial 4 repairs setup to 30 ps after the tree and 25 ps at global route,
and the partition signed off at +32.2 ps.

Shift hops repaired to 0 ps missed hold at sign-off by up to 0.24 ps in
trial 3, five in the partition and two at the top, because sign-off's own
extraction reads them 0.4 to 0.5 ps below the flow's. The same hop read::

    +0.2115 ps  the flow, route stage, extracted
    -0.0002 ns  sign-off, func FF
                u_queue.g_prefetch[2].u_prefetch.g_entry[2] ... bits[11]/QN
                to u_queue.g_prefetch[1].u_prefetch.g_entry[1] ... bits[63]/SI

Trial 5 repairs the shift hops and the crossbar inputs to 1 ps on extracted
wires, which leaves +0.71 ps and +0.81 ps at sign-off.

3 Checks run
============

On the layouts of trial 5 these ran and passed:

- ``make project-checks`` (7 min 32 s): flat timing, flat clock figures,
  ``check-xbar-hold`` and its bad inputs, the scan shift and four-state
  netlist simulations, ``check-restitch``, the shift hop reports, cell
  shares, bump feed, floorplan, the top's views, cell growth, pin map,
  picture, proofs, assertion mutants, the top's equivalence and its fault
  copies, ``check-goals`` and every test of bad inputs;
- ``make gate-setup-port gate-setup-top`` and the routed variant, and
  ``test-gate-setup``;
- ``signoff run ... --only slack,electrical,placement,goals,clocks -j 4``
  on each level (``build/signoff/port.trial``, ``top.trial``);
- ``signoff run signoff/rtr_port.toml --only power,lvs`` and then
  ``signoff run signoff/felis_rtr.toml --only power``, and ``make
  power-split-port power-split-top`` on those runs.

The partition's power run includes ``lvs`` because the top takes a
partition's power only from a report that read the partition's GDS; a run
of ``power`` alone left the partitions out of the top's figure (23.36 mW).
The top's report then says::

    note: each rtr_port counts with the 20.61 mW of its own run
    figures: power_mw=105.86

Lines from the other reports::

    rtr_port  output_setup/func/SS 0.032202 ns, u_input.ir_valid/QN to cnt_in
    rtr_port  hold/func/FF 0.00071 ns, shift hop into u_queue.g_prefetch[2] ... bits[39]/SI
    felis_rtr setup/func/SS 0.06536 ns, xm_out_up to u_port_xm/out_up
    felis_rtr hold/func/FF 0.000814 ns, shift hop into u_inject.u_ir_bank ... bits[62]/SI
    PASS  flat_setup: flat setup +47.8 ps (slow func), goal at least +20.0 ps
    PASS  flat_hold: flat hold +1.3 ps (fast func), goal at least +0.0 ps
    PASS  hold_buffers_shift: hold buffers on shift paths 68 (4 x 15 + 1 x 8), goal at most 3500
    gate setup rtr_port 7_route: 76 gates, 0 below 20 ps, 0 not timed; lead 26.8 to 83.5 ps, mean 65.6
    gate setup felis_rtr 7_route: 100 gates, 0 below 20 ps, 0 not timed; lead 26.3 to 73.2 ps, mean 59.2
    xbar hold: partition 267 crossbar inputs, 0 hold cells in their input chains at 0 pins
    xbar hold: top 1068 crossbar input pins, 0 hold cells on crossbar nets, 5 on the sources' own nets
    xbar hold: fast shortest path 74.4 ps to u_port_yp/xb_flit[202] from u_inject.u_queue.u_st_bank ...

The top's goals check in its trial set stops on the bench and power
figures, which only the bench and power checks give; its area and setup
goals pass there, and the power goal is judged on the power run above.

4 Results
=========

The table compares run r22 with run r18. Slack is sign-off's, flat figures
come from ``make flat-timing`` and ``make flat-clock``.

.. table:: Run r18 against run r22

   ===================================  =============  =============  =============  =============
   Figure                               port r18       port r22       top r18        top r22
   ===================================  =============  =============  =============  =============
   Setup at SS                          +6.6 ps        +32.2 ps       +42.9 ps       +65.4 ps
   Hold at FF                           +13.9 ps       +0.71 ps       +13.0 ps       +0.81 ps
   Routed cells                         26,850         21,819         36,241         26,969
   Cell area                            3,987.0 um2    3,519.7 um2    5,096.2 um2    4,393.5 um2
   Clock gates                          8              76             8              100
   Clock tree buffers                   289            348            198            356
   Hold cells, shift paths              2,486          15             3,498          8
   Hold cells, crossbar inputs          187            0              0              0
   Hold cells, other                    657            836            1,074          1,178
   Hold cells, share of cell area       5.20%          1.72%          5.64%          2.01%
   SLVT share of cells                  8.26%          9.63%          6.00%          8.17%
   Power at the workload                25.19 mW       20.61 mW       129.44 mW      105.86 mW
   Published latency, SS and FF         166.5, 102.1   187.1, 115.2   --             --
   ===================================  =============  =============  =============  =============

Flat setup at SS is +47.8 ps (r18 +29.3) and flat hold at FF +1.3 ps
(r18 +13.8). Flat insertion is 362.4 ps at SS (r18 295.7), the flat skew
27.2 ps, a partition's skew 15.4 ps, the largest port-register arrival
difference 21.1 ps and the largest published latency error 12.4 ps, all at
SS. The hold cells on shift paths of all levels are 4 x 15 + 8 = 68.

The power split gives where the 23.58 mW went. The top's power counts each
partition with its own run, so the partitions' line holds 4 x 20.61 mW.

.. table:: Power at the workload by role, run r18 against run r22 (mW)

   ==================================  ========  ========  ========  ========
   Part                                port r18  port r22  top r18   top r22
   ==================================  ========  ========  ========  ========
   Clock network                       2.962     2.331     3.308     2.649
   Registers, clock pins               6.601     3.351     7.633     3.959
   Registers, data internal            0.995     1.226     1.138     1.537
   Registers, switching and leakage    0.529     0.425     0.573     0.491
   SRAMs                               8.516     8.516     8.516     8.516
   Hold cells, shift paths             0.151     0.001     0.209     0.000
   Hold cells, crossbar inputs         0.024     0         0         0
   Hold cells, other                   0.162     0.138     0.394     0.354
   Delay cells not named hold*         0.010     0         0.001     0.001
   Partitions                          --        --        100.757   82.431
   Other logic                         5.240     4.620     6.908     5.918
   Sign-off figure                     25.189    20.608    129.439   105.856
   ==================================  ========  ========  ========  ========

The clock network draws less although the trees hold more buffers, 424
against 297 cells in the partition and 456 against 206 at the top, gates
included, since the buffers below a closed gate stop too. The plan's
estimate was 108.49 mW. Each partition saved 4.58 mW, against the
estimated 3.93 mW for gating and 0.16 mW for hold cells.

The function checks ran on the merged RTL before the layouts, one after the
other on an otherwise idle machine. ``signoff run signoff/rtr_port.toml
--only lock,design,bench,coverage,mutants -j 4`` took 6 min 58 s and the
same for ``felis_rtr`` 8 min 59 s. The partition's bench runs took 65 s in
all, against 39 s before gating. Mutants: 29 of 30 and 18 of 20 in the
partition, 30 of 30 and 19 of 20 at the top (one more of its draw proved
equivalent), with the survivors 19, 93 and 96 of the partition and 96 of
the top. ``make reset-read`` passed its 12 runs, and ``test-reset-read``,
``proofs``, ``test-proofs`` and ``assertion-mutants`` passed.

5 Not run or open
=================

- No whole sign-off run of either level was made on ``d060db2``. One was
  made afterwards on a clean clone of commit ``45c6133``, the three changes
  and the low-load measurement merged, by ``make signoff
  SIGNOFF_FLAGS=--record`` (47 min 10 s, exit 0). Both levels signed off
  with the figures above (``SIGNOFF PASS rtr_port``, 27 passed, and
  ``SIGNOFF PASS felis_rtr``, 28 passed, the lock check not applicable in
  that clone), and the project's checks, the seed regression and the
  hand-off set passed. Runs r23 and r24 repeat it on later commits.
- Hold at FF ends at +0.71 ps and +0.81 ps on shift hops by design, and
  flat hold at +1.3 ps; the 1 ps that repair keeps covers the 0.4 to 0.5 ps
  seen between the flow's extraction and sign-off's.
- CI was not run on ``d060db2``. CI runs both function checks beside the
  layout; their times here add to 15 min 57 s one after the other.
- Power at low load was measured afterwards on this layout (``make
  power-low-load``, ``doc/integration.rst``, section 5.2).
- The top's equivalence proof still reads the placed netlist, before the
  second stitch, which changes only SI pins and the drivers of
  ``scan_out``.
- The four-state runs take an unknown gate enable for a clock edge, so
  ``make reset-read`` finds a read-data bank that misses its reset only in
  the pass after traffic.
