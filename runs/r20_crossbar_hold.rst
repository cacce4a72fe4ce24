.. ============================================================================
.. r20_crossbar_hold.rst
.. Run r20: crossbar input hold budget on the folded RTL
.. ============================================================================

===========================================================
Run r20: crossbar input hold budget, measurement and trial
===========================================================

Run r20 is the crossbar change of release 1.2 alone, on the folded RTL. In
run r18 (the release 1.1.1 flow on the folded RTL) the partition budgets
its crossbar inputs at 0 ps of hold, so its hold repair puts delay cells at
those pins, on the path to the output register that sets its setup slack.
This record gives the flat measurement that the new budget rests on, the
changes of commits ``da12fe4`` to ``f7f0004``, and one layout trial of both
levels on ``f7f0004``. The RTL is that of run r18.

1 Measurement on run r18
========================

``flow/xbar_hold.tcl`` read the routed databases of run r18 with SPEF
extracted by ``flow/flat_spef.tcl`` into this clone's build folder, and
enumerated every path into the 4 x 267 crossbar inputs at the early derate,
one per start point (8,544 pin and source pairs). Each pin's shortest path
equalled the timer's earliest arrival. The shortest paths by kind of
source, counted from the launching register's clock pin:

.. table:: Shortest flat paths into the crossbar inputs, run r18

   =======================  ========  ========  ===============================
   Source                   FF (ps)   SS (ps)   Pin at FF
   =======================  ========  ========  ===============================
   Another partition's ST   73.5      135.2     ``u_port_ym/xb_flit[18]`` from
                                                ``u_port_xm``
   Injection ST register    75.0      142.4     ``u_port_yp/xb_flit[225]``
   Crossbar select          97.0      185.5     ``u_port_ym/xb_flit[27]``
   =======================  ========  ========  ===============================

The injection register is not the only near source: the crossbar gates of the
west partitions' outputs stand near the west pair, so ``u_port_xm``
reaches ``u_port_ym`` 1.5 ps sooner.

With its delay cells taken out and wires estimated from placement, the r18
partition needed 13.7 ps of budget on its worst input (``xb_vc[0]``, whose
pin buffer drives ``u_output.out_vc[0]`` directly), and 28.7 ps with the
15 ps repair margin. Its own analysis read 8.9 to 26.6 ps (median 16.3 ps)
more pessimistic than the flat one on every input at FF.

2 Changes
=========

The budget is 70 - 40 = 30 ps in both modes (*Felis-RTR plan*, section
11.4). The partition repairs its crossbar inputs to that budget without the
15 ps margin. The top keeps its crossbar nets and cells untouched during
hold repair and holds its injection and select registers at 70 ps at FF.
``make check-xbar-hold`` counts hold cells behind the crossbar inputs and
on the crossbar nets and holds the flat shortest paths to 70 ps.

3 Trial
=======

``make route-port THREADS=4``, ``final-port``, ``final-top``,
``flat-timing`` and ``check-xbar-hold`` ran on ``f7f0004``, then
``signoff run --only slack,electrical -j 4`` on each level, one at a time
(``build/signoff/rtr_port.trial1``, ``build/signoff/felis_rtr.trial1``).
Both passed. Lines from the reports::

    figures: period_ns=1 setup_slack_ns=0.021521 hold_slack_ns=0.013978        (rtr_port)
    slack  min  hold  0  0.018247  u_output.out_vc[0]$_DFF_P_/D  xb_vc[0]       (rtr_port, func FF)
    figures: period_ns=1 setup_slack_ns=0.032371 hold_slack_ns=0.013503        (felis_rtr)
    Crossbar floor: 61 exceptions, 0 inputs short of 70 ps                     (felis_rtr, 7_route)
    xbar hold: partition 267 crossbar inputs, 0 hold cells in their input chains at 0 pins, 0 further on before the registers
    xbar hold: top 1068 crossbar input pins, 0 hold cells on crossbar nets, 0 on the sources' own nets before the crossbar
    xbar hold: fast shortest path 73.3 ps to u_port_ym/xb_flit[18] from u_port_xm/u_queue.st_flit[18]$_DFF_P_
    flat slow  func  setup wns    15.9 tns       0.0  hold wns    38.3 tns       0.0
    flat fast  func  setup wns   213.4 tns       0.0  hold wns    14.1 tns       0.0

The table compares the trial with run r18. The r18 sign-off setup figure is
the one that ``signoff/pending`` lists, and its flat figures come from
``flow/flat_timing.tcl`` run on its databases in this clone.

.. table:: Run r18 against the trial

   ===========================================  ============  ============
   Figure                                       r18           Trial
   ===========================================  ============  ============
   Partition setup at SS, sign-off              +6.6 ps       +21.5 ps
   Partition setup at SS, route stage           +10.2 ps      +19.2 ps
   Partition hold at FF, sign-off               --            +14.0 ps
   Partition hold at FF, crossbar inputs        --            +18.2 ps
   Hold cells behind the crossbar inputs        194           0
   Partition hold cells, all                    3,285         3,344
   Partition cell area                          3,987.0 um2   3,969.6 um2
   Top setup at SS / hold at FF, sign-off       --            +32.4 / +13.5 ps
   Top hold at FF at the crossbar inputs        --            +59.1 ps
   Hold cells on the top's crossbar nets        0             0
   Top hold cells, all                          4,571         4,897
   Top cell area                                5,096.2 um2   5,107.1 um2
   Flat setup at SS                             +29.3 ps      +15.9 ps
   Flat hold at FF                              +13.8 ps      +14.1 ps
   Shortest crossbar path at FF                 73.5 ps       73.3 ps
   ===========================================  ============  ============

4 Open
======

- Flat setup at SS is +15.9 ps against the goal of +20 ps. The path runs
  from the link input ``xp_out_up`` to ``u_port_xp/u_input.g_vc[3].owed[2]``,
  the same path as in r18 (+29.3 ps). The partition's own slack on it fell
  from 47.3 to 35.2 ps, and the flat run counts the link's 350 ps from the
  top's later mean arrival. The crossbar change does not touch that path.
- The partition has 208 more hold cells on its link inputs (518 to 726) and
  the top 334 more on its shift paths. Both follow from the new placement
  and tree, not from a crossbar rule, and were not studied further.
- The sign-off command's ``sdc`` check, which holds the published budgets of
  ``signoff/rtr_port.toml`` to the SDC, was not run; only ``slack`` and
  ``electrical`` were. No whole sign-off, no CI run and no flat run of the
  typical corner were made.
- The floor repair on the top's own sources did not act in this trial (no
  input under 70 ps), so its insertion was seen only on the r18 top in an
  unsaved session, with the floor raised to 80 ps.
- The partition sources are held by measurement alone: the top's constraints
  cannot hold a path that starts inside a partition view.
