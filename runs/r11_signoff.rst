.. ============================================================================
.. r11_signoff.rst
.. Sign-off of both levels and the project's own checks
.. ============================================================================

===============================================
r11: sign-off of both levels
===============================================

Both levels were rebuilt from synthesis with the link budget of record r10
and judged by whole runs of the sign-off command, the partition first:
``signoff run signoff/rtr_port.toml --record`` and then
``signoff run signoff/felis_rtr.toml --record``, which reads the
partition's report. The project's own scripts ran on the same builds
(``make project-checks``). The layout inputs are those of commit 18e8ee9;
the later commits change documents and checks only.

1 Sign-off command
==================

The runs ended::

    SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS felis_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Sign-off figures

   ===========================  ===============  ===============
   Figure                       ``rtr_port``     ``felis_rtr``
   ===========================  ===============  ===============
   Setup at SS, func            +9.7 ps          +61.7 ps
   Hold at FF                   +13.4 ps         +13.8 ps
   Setup at SS, shift           +7,307 ps        +7,370 ps
   Clock skew (own registers)   14.3 ps          10.9 ps
   Port-register skew           8.3 ps           5.9 ps
   Clock-pin slew at TT         30.7 ps          32.6 ps
   Static IR drop               0.22%            1.82% (VDD)
   DRC and router violations    0 and 0          0 and 0
   Placed cells                 27,532           38,179
   All levels' cells            --               105,329
   Lines and branches covered   100% and 100%    100% and 99.5%
   Mutants caught               28 of 30         27 of 30 (3
                                                 equivalent)
   ===========================  ===============  ===============

The top's worst setup path runs from ``loc_out_ready[1]`` into the ejection
buffer. The partition's runs from ``xb_vc[0]`` to the output credit count.
The top's drop is worst at the partitions' centers, where the check draws
each partition's 25.7 mW. Its own cells drop 1.1%.

2 Project checks
================

Flat timing read both netlists, the top's SPEF and the partition's SPEF for
each of the four placements.

.. table:: Flat timing

   ==========  ============  ============  ============  ============
   Mode        Setup at SS   Hold at SS    Setup at FF   Hold at FF
   ==========  ============  ============  ============  ============
   func        +11.0 ps      +26.7 ps      +220.9 ps     +14.1 ps
   shift       +7,367 ps     +26.7 ps      +7,629 ps     +14.1 ps
   ==========  ============  ============  ============  ============

No endpoint is unconstrained flat. The worst flat setup path is a link input
of a south partition, against +61.7 ps at the top on the partition's views.

.. table:: Flat clock figures (worst copy)

   ==================================  ===========  ===========  =========
   Figure                              SS           FF           Limit
   ==================================  ===========  ===========  =========
   Insertion delay, ``clk_core``       308.9 ps     185.2 ps     600 ps
   Insertion delay, ``clk_fabric``     63.6 ps      36.7 ps      600 ps
   Skew flat, ``clk_core``             21.0 ps      22.4 ps      100 ps
   Skew inside a partition             16.0 ps      10.6 ps      80 ps
   Port-register arrival difference    20.3 ps      22.4 ps      40 ps
   Published latency error             +4.8 ps      +2.5 ps      20 ps
   ==================================  ===========  ===========  =========

The scan shift simulation passed through all 4 chains of the partition and
all 21 of the top (27,771 scan flops), with the resets inactive and
asserted. The four-state run found no control output unknown after reset at
either level. Hold buffers are 7.7% of the partition's cell area and 8.6%
of the top's, and SLVT cells 7.7% and 6.9%. The bump feed file matches the
routed top. Every bad input of these scripts failed as it must.

3 Not checked
=============

The netlist simulations run without delays, and the capture cycle of scan
is not simulated. The SRAM has a typical timing view only, so every path
through it is an estimate. The sign-off command draws each partition's
power at one point, its center, so the top's figure there is pessimistic
against the partition's own distributed drop (0.22%). The flat sum of the two
drops, 1.82 + 0.22 = 2.04%, is under the 3% of the specification. No RTL
change was made after freeze.
