.. ============================================================================
.. r26_trials_1_3.rst
.. Three trials of release 1.3 at 909 ps
.. ============================================================================

=============================================
r26: three trials of release 1.3 at 909 ps
=============================================

Run r26 holds the three trials that took release 1.3 from the baseline of
run r25 (commit ``f50ef25``) to the layout that was then signed off. Each
went through the flow of both levels to routing, was judged after the
tree and at global route against run r25, and then ran the sign-off
command's slack and power checks and flat timing. The changes are the
commits from ``2ced875`` to ``9f01e6f``; the third trial's tree is that of
commit ``9f01e6f``.

1 Trials
========

Trial 1 moved the late term of the clock-gate enables to the last gate
(``2ced875``): each prefetch entry opens on the pop ORed with the load that
it takes without a pop, and the ejection output register on the OR of the
two classes' candidates. Its partition stopped at global route at -118.1
ps, on ``out_flit[22]``::

    rebuffer439/Y (INVx1_ASAP7_75t_SL)       86.4  437.8 v
    _16595_/Y (INVx1_ASAP7_75t_SL)          171.4  609.2 ^
    rebuffer1227/Y (INVx2_ASAP7_75t_L)      143.8  753.1 v
    port_buffer3175/Y (BUFx4_ASAP7_75t_L)    77.8  830.9 v

The output register sits at the inner edge, beside the crossbar pins that
open its gates, and drives the link pin 163 um away across the SRAM column,
where only M5 and M6 are free. The repair after the tree priced another
route and left INVx1 drivers. Repair at global route took the path to -2.7
ps, so the route stage now repairs before it judges (``3d08f7e``). The
trial then routed. Its top met setup by only +9.97 ps and flat timing by
+0.7 ps, both on the link input ``out_up``::

    setup/func/SS: 0.009969 ns (at least 0), xp_out_up to u_port_xp/out_up
    flat slow  func  setup wns     0.7 tns       0.0  hold wns    13.1 tns       0.0

Flat, the path ran from the die pin through the top's port buffer (31.9
ps), a hold cell that the top's repair had put on the net (28.5 ps), and 15
cells in the partition (about 350 ps) to ``u_input.g_vc[1].owed[1]``.

Trial 2 (``cabe4a7`` and ``ae9e7d9``) computes the owed count for both
outcomes of a credit and lets ``out_up`` select, and repairs the classes
without a hold margin to 3 ps on extracted wires, since sign-off's
extraction had read a shift hop of run r25 1.24 ps below the flow's 1 ps.
Its partition then missed after the tree on its register-driven outputs
(``cnt_in`` at -6.5 ps, traversal at +0.2 ps), whose paths took 144 to
157 ps against a share of 150 ps.

Trial 3 (``9f01e6f``) gives those outputs 170 ps, an output delay of 709
ps. The top's paths through them, timed with the partition's views, had
37 ps to spare, so the top keeps room.

.. table:: Setup at SS by stage in the flow, each trial against run r25

   ==============  ==========  =========  =========  =========  =========
   Level           Stage       r25        Trial 1    Trial 2    Trial 3
   ==============  ==========  =========  =========  =========  =========
   ``rtr_port``    tree        +5.4 ps    -1.7 ps    -6.5 ps    +17.3 ps
   ``rtr_port``    global      -25.5 ps   -118.1 ps  -7.3 ps    +1.5 ps
   ``rtr_port``    repaired    +6.7 ps    -2.7 ps    -7.5 ps    +25.9 ps
   ``rtr_port``    routed      +9.9 ps    +1.0 ps    -3.3 ps    +27.2 ps
   ``felis_rtr``   tree        +37.4 ps   +19.0 ps   +34.5 ps   +14.4 ps
   ``felis_rtr``   routed      +40.1 ps   +27.6 ps   +47.3 ps   +28.4 ps
   ==============  ==========  =========  =========  =========  =========

The flow's figures use its own extraction and the constraints' uncertainty.
By class after the tree (``make setup-classes``, the worst slack of each
class, or "over 30" where no endpoint of the class was within 30 ps), the
trials moved the partition's register-driven outputs and left the other
classes with room:

.. table:: Worst setup slack by class after the tree, ps

   ===============================  =========  =========  =========  =========
   Class                            r25        Trial 1    Trial 2    Trial 3
   ===============================  =========  =========  =========  =========
   Partition: allocation            +6.6       +2.1       +4.7       +24.9
   Partition: traversal             +14.3      +11.7      +0.2       over 30
   Partition: other (counters)      +5.4       -1.7       -6.5       +17.3
   Partition: grant fan-out         +28.5      over 30    over 30    over 30
   Partition: link                  over 30    +29.0      over 30    over 30
   Partition: clock gates           over 30    over 30    +20.1      over 30
   Top: link                        over 30    +19.0      over 30    over 30
   Top: local port                  over 30    +21.2      over 30    +14.4
   Other classes, both levels       over 30    over 30    over 30    over 30
   ===============================  =========  =========  =========  =========

Trial 1 signed off at 3,534.8 and 4,517.9 um2 of cells with 12.5% and 9.5%
SLVT, and its partition drew 21.86 mW; trial 2 was judged in the flow
alone. The layout picture of trial 3 is the README's
(``runs/felis_rtr_cells.png``), since runs r27 and r28 rebuilt that layout
byte for byte.

2 Trial 3 at sign-off
=====================

.. table:: Trial 3 against run r25 and release 1.2 (run r24)

   ================================  ==============  ==============  ==============
   Figure                            Run r24 (1.0)   Run r25         Trial 3
   ================================  ==============  ==============  ==============
   Partition setup at SS             +32.2 ps        +26.0 ps        +46.5 ps
   Partition hold at FF              +0.71 ps        -0.24 ps        +2.23 ps
   Top setup at SS                   +65.4 ps        +40.9 ps        +28.7 ps
   Top hold at FF                    +0.81 ps        +0.63 ps        +2.64 ps
   Flat setup at SS                  +47.8 ps        +36.3 ps        +24.0 ps
   Flat hold at FF                   +1.3 ps         +1.1 ps         +3.1 ps
   Partition power at the workload   20.61 mW        21.98 mW        21.81 mW
   Router power at the workload      105.86 mW       --              112.60 mW
   Partition cell area               3,519.7 um2     3,564.1 um2     3,553.8 um2
   Top cell area                     4,393.5 um2     4,458.7 um2     4,470.2 um2
   SLVT share, partition and top     9.63%, 8.17%    13.3%, 9.0%     13.3%, 10.3%
   Hold buffers, partition and top   1.72%, 2.01%    --              1.48%, 2.39%
   ================================  ==============  ==============  ==============

The router's power is the top's own 25.38 mW, its SRAM included, and four
partitions at 21.81 mW, since the top's run counts a partition only from a
whole run of its own. Every clock gate passed its setup check after the
tree and routed, with 20 ps to spare or more.

3 Function
==========

The sign-off command's design, bench, coverage and mutants checks passed
on the RTL of trial 3 at both levels, with the bench at 0.909 ns and a
throughput of 1,408.1 Gb/s. ``make equiv-release`` proves the link input,
the ejection stage and the prefetch equal to release 1.2. The queue's only
change, the bypass split into its request and its room check, is not in
that proof and was read against release 1.2.

The mutants check drew new mutants from the changed RTL. It caught 29 of
30 and 18 of 20 in the partition, and 28 of 30 (two more proved
equivalent) and 20 of 20 at the top. Each survivor now has a check of the
project's own, which must fail on it:

.. table:: Survivors of trial 3 and their checks

   ==============  ==============================================  ==============================
   Mutant          Change                                          Check
   ==============  ==============================================  ==============================
   rtr_port 11     The last prefetch entry of VC 1 loads on a      ``a_last_load_held`` fires in
                   pop with a bypass while it is empty (changed    ``make assertion-mutants``
                   logic); the flit is never read
   rtr_port 94,    ``in_up`` and its delay load without the core   ``make proofs`` (release 1.2's
   97              reset, which ``core_open`` covers               93 and 96)
   felis_rtr 7     Bit 3 of the torus height stuck at 1; the       ``make route-config`` over
                   bench's configurations never show it            19,992 configurations
   felis_rtr 11    The local output register loads in every        ``a_out_held`` fires in
                   cycle (changed logic); valid stays low          ``make assertion-mutants``
   ==============  ==============================================  ==============================

Release 1.2's survivor 19 of the partition (the owed cap) is gone with the
owed logic it mutated, so its proof is dropped and the two kept bad inputs
of the owed miter are ported to the new link input.

4 Not run
=========

The trials ran no whole sign-off run, DRC, LVS, IR drop, gate-level
simulation or equivalence of the netlists; the release runs do.
