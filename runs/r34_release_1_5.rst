.. ============================================================================
.. r34_release_1_5.rst
.. Release 1.5 figures, make signoff --record
.. ============================================================================

=====================================================
r34: release 1.5, make signoff with --record
=====================================================

Run r34 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``75be50d`` into an empty ``build/``, at eight threads. It rebuilt
both levels of release 1.4, found the top equal to the committed digests
of run r31's top, ran the ECO 2 stage on it, synthesized the patched RTL,
and ran the sign-off command on the partition, release 1.4's top and the
ECO top, then the project's checks, the ECO top's checks, the seed
regression, the patched bench's regression, netlist runs, first reads and
faults, and the hand-off set. Its ``runs/signoff.csv`` is committed in
``8e67388``, the release commit. The goals were set in commit ``7027a37``.

1 Sign-off
==========

The three configurations passed::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS felis_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS felis_rtr_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO top's frozen check read 0 cells added, removed, resized or moved
and 36 nets rerouted, and its goals check passed 14 of 14 items. Its
equivalence and RTL checks proved 6,314 registers' next states equal to
the patched RTL's synthesis and to the patched RTL, and its bench, gate
simulation (24 of 24), coverage (100% of lines and branches) and mutants
(28 of 30 and 20 of 20, the two survivors of release 1.4 outside the
register block) passed on the patched design.

.. table:: Sign-off figures of the two tops (run r34)

   ======================  ================  ================
   Figure                  Release 1.4 top   Release 1.5 top
   ======================  ================  ================
   Setup at SS             +18.747 ps        +18.023 ps
   Hold at FF              +2.811 ps         +2.811 ps
   Power at the workload   113.897 mW        113.899 mW
   Wire length             343,810.8 um      344,176.7 um
   Vias                    375,203           375,490
   Logic cells at          20,469            20,472
   synthesis
   Static IR drop          1.56%             1.56%
   Throughput              1,408.1 Gb/s      1,408.1 Gb/s
   ======================  ================  ================

The wire on M5, M6 and M7 is 60,654.4, 65,563.2 and 34,877.5 um in both.
The ECO adds 115.5 um on M3 and 252.4 um on M4 and takes 2.0 um from M2.

2 Project checks of the ECO top
===============================

``make eco2-checks`` passed. Flat timing of the ECO top with release 1.4's
partition::

    flat slow  func  setup wns    14.9 tns       0.0  hold wns    13.1 tns       0.0
    flat fast  func  setup wns   168.1 tns       0.0  hold wns     3.1 tns       0.0
    PASS  flat_setup: flat setup +14.9 ps (slow func), goal at least +10.0 ps
    PASS  flat_hold: flat hold +3.1 ps (fast func), goal at least +0.0 ps

The worst flat path is release 1.4's, ``loc_out_ready[1]`` into bit 31 of
the ejection register, with the same data delay. Its input budget is
referenced to a register clock pin near the mean arrival of
``clk_core``, which stands at 318.8 ps on the ECO top against 320.1 ps on
release 1.4's, so the slack reads 1.3 ps more. The flat clock figures are
those of release 1.4, with ``clk_fabric``'s skew 4.5 ps (4.4 ps in run
r30). The scan shift ran through all 21 chains of the ECO top (63 passed),
the four-state run found no control output unknown after reset, the
floorplan check found 2,853 pins exact and the spare groups as the ECO's
table marks them, with the taken flop on ``clknet_leaf_4_clk_fabric``
through three tree buffers to ``clk_fabric``::

    floorplan felis_rtr: spare groups: 32 of 32 complete and fixed, 30 of them untouched (tied and open), 2 with cells taken by ECO 2 (15 gates, 1 flop), 8 without a flop (goal 32 complete and fixed, 8 without a flop)
    layout_digest: 7 of 48 layers differ: M1.drawing, M2.drawing, V1.drawing, V2.drawing, M3.drawing, V3.drawing, M4.drawing
    eco drc delta: 6 tiles of 10 um over (184, 0) - (209, 20) um, markers 6372 before and 6382 after, 0 rules with more, 2 more in rules that sign-off passed with markers

The new paths hold by +35.9 ps at FF at the least, into read word bit 6
from WRITE_IGNORED (``build/felis_rtr_eco2/reports/eco_paths.txt``).
``make test-eco2-stage`` rejected its five bad inputs.

3 Function
==========

The patched bench passed on the patched RTL at both core periods, 480 of
480 runs in each of Verilator from its own start state, Verilator from a
random state and the four-state simulator (``make eco2-bench``, 40 seeds
of the twelve runs), and on the ECO top's routed netlist from X, 36 of 36
runs at 0.909 and at 1.0 ns (``make eco2-netlist``). The first reads after
each kind of reset passed on the patched RTL and on the ECO netlist (12 of
12 each), with STATUS known and WRITE_IGNORED 0 after a fabric reset of
the minimum length. ``make test-eco2-bench`` failed release 1.4's
register block in the ten parts whose rules ECO 2 changes and each of the
14 faults of the changed block in its own parts. The locked bench passed
on release 1.4 in the seed regression (480 of 480 runs in each mode and
period, 36 of 36 on the netlists) and in sign-off's bench check.

4 Not run
=========

Flat timing at the typical corner, the netlist runs with delays, and
the sign-off command's DRC deck on the whole die (it samples 97 of 484
windows; the changed region was compared on its own). The router's power
at low load ran after the run on its build (``make eco2-power-low-load``,
section 5).
