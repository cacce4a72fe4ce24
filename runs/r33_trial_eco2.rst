.. ============================================================================
.. r33_trial_eco2.rst
.. Trial of ECO 2 on release 1.4's routed top
.. ============================================================================

=========================================================
r33: trial of ECO 2 on release 1.4's routed top
=========================================================

Run r33 is the trial of ECO 2 (*Felis-RTR plan*, section 19). The goals
were set in commit ``7027a37`` before it, after record r32 had settled the
top's setup figure of release 1.4 at +18.7 ps. The trial ran the ECO stage
on a clean rebuild of commit ``958e909`` (``make final-port final-top`` in a
new clone, eight threads), whose routed DEFs are byte for byte those of run
r31 and whose top compares equal to run r31's in every GDS layer. That
rebuild gave the committed digests ``eco/release_1_4_digests.txt``.

1 Change
========

The change was first checked in the netlist of run r31 by simulation of
4,096 biased random patterns: with the mapping applied, the next state of
every register and clock gate enable of the top equals release 1.4's with
the ignored write removed from the transfer, read word bits 0 and 6 take
the new ID bit and WRITE_IGNORED, and the spare flop's next state is the
patched RTL's. Three layouts of the mapping were routed. In the first,
the AOI22 and OAI22 kept one input of each pair on their tie net, and the
tie wire that still ran over the group left end-of-line spacing faults at
``spare_g01_aoi22`` and ``spare_g01_oai22`` that the router could not
mend. Giving each pair's second input the same net freed the AOI22. The
OAI22's two faults (``_18476_`` against ``eco2_write_ignored_n``) went
once those two nets moved from its A pins to its B pins. A net left with
its driver alone first kept that driver's via, under M2's minimum area,
and ``_18455_``, whose wiring runs on M5, lost its M4 landings and then
its connection, which extraction refused (RCX-0571). The cut now keeps
the last piece below a held via and empties only nets without held
wiring.

The stage of commit ``e04985e`` and later gave::

    layout_digest: PASS, 48 layers, 13 DEF items equal to eco/release_1_4_digests.txt
    eco cut: 55 pins stand on their release nets
    eco cut: 16 new nets, 13 existing nets gain a branch, 8 nets lose a pin, 89 wiring statements cut, 5 nets left with their driver alone
    eco drc: 70 violations, 70 at held vias of branch nets, 0 others
    eco splice: 29 nets, 679 wiring statements added
    eco splice: changes within (184, 0) - (209, 20) um
    eco branches: 29 nets, 68 pins, 0 failures

The router took about 12 s for the 29 nets on M2 to M4, with 779,720
shapes of 31,960 nets held. The whole stage, GDS and extraction included,
takes under two minutes.

2 Sign-off checks
=================

The sign-off command ran on the ECO top with ``--only``, in two runs. The
first, with the frozen table's exception for the taken spare cells, failed
the frozen check only because the exception matched nothing, so the
exception was removed (commit ``1c3e80e``). The second passed placement,
crossings, frozen, parasitics, electrical, slack, corners, routing, LVS and
DRC; the first passed structure, equivalence and the RTL check::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=36
    pass registers: 6314 of 6314 registers' next states proved equal to the synthesised netlist
    pass setup/func/SS: 0.018023 ns (at least 0), loc_out_ready[1] to u_eject.u_out_bank.g_slice[0].bits[31]$_DFF_P_/D
    pass hold/func/FF: 0.002811 ns (at least 0), u_inject.u_queue.g_prefetch[0].u_prefetch.side[1][2]$_DFFE_PP_/QN to ...
    note: the deck ran on 97 of the die's 484 windows; --seed draws others

The rerouted nets are the plan's estimate of 36. Setup at SS fell by 0.7 ps
on release 1.4's worst path, which does not pass the changed region. The
DRC check runs on a sample of windows, so the changed region was compared
on its own (``make build/felis_rtr_eco2/reports/drc_delta.txt``)::

    eco drc delta: 6 tiles of 10 um over (184, 0) - (209, 20) um, markers 6372 before and 6382 after, 0 rules with more, 2 more in rules that sign-off passed with markers

The ten new markers are M4.S.5, a rule that release 1.4's sign-off run
passed with 5,844 markers.

3 New paths and masks
=====================

The table gives the slack of every endpoint that the taken spare cells
feed, on paths through them, from ``flow/felis_rtr_eco2/paths.tcl`` on the
extracted ECO top.

.. table:: New paths of the trial (ps)

   ===================================  ==========  =========  =========
   Endpoint                             Setup, SS   Hold, SS   Hold, FF
   ===================================  ==========  =========  =========
   ``spare_g00_dff`` (WRITE_IGNORED)    +352.7      +94.0      +43.1
   Read word bit 6                      +665.5      +82.5      +35.9
   Read word bit 0                      +421.7      +173.2     +83.2
   Data state bit 0                     +306.2      +203.1     +102.2
   Data state bit 1                     +312.8      +172.0     +81.8
   ``ahb_hresp``                        +287.0      +124.1     +58.1
   ``ahb_hreadyout``                    +394.4      +133.2     +61.9
   ===================================  ==========  =========  =========

The plan expected about +30 ps at FF on WRITE_IGNORED into bit 6, so no
spare buffer was needed. The GDS comparison with release 1.4 found M1,
M2, M3, M4, V1, V2 and V3 changed and every other layer, V4 included,
equal in shapes.

4 Function on the netlist
=========================

The patched bench ran on the ECO top's routed netlist at 0.909 ns from X
(36 of 36 runs of three seeds passed, ``regs`` with its ignored-write parts
included), and the first reads after each reset (12 of 12 cases and seeds,
STATUS known and WRITE_IGNORED 0 after a fabric reset of the minimum
length).

Not run in the trial: the whole sign-off with ``--release``, flat timing
and power on the ECO top, and the netlist runs at 1.0 ns. Runs r34 and r35
ran them.
