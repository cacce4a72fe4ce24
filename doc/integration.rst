.. ============================================================================
.. integration.rst
.. Felis-RTR integration notes and hand-off views
.. ============================================================================

==============================
Felis-RTR integration notes
==============================

1 Hand-off
==========

Felis-RTR is delivered as the routed top level ``felis_rtr``, which holds
four placements of the hardened partition ``rtr_port``. Every view is built
by make from the repository, and none is committed. The table lists the
views and the targets that build them.

.. table:: Hand-off views

   ==============================  ========================================  ======================
   View                            File under ``build/``                     Target
   ==============================  ========================================  ======================
   Top GDS, partitions merged      ``felis_rtr/final.gds``                   ``make final-top``
   Top netlist                     ``felis_rtr/final.v``                     ``make final-top``
   Top DEF and database            ``felis_rtr/final.def``, ``final.odb``    ``make final-top``
   Top abstract                    ``felis_rtr/views/felis_rtr.lef``         ``make views-top``
   Top timing, per corner          ``felis_rtr/views/felis_rtr_CORNER.lib``  ``make views-top``
   Top parasitics                  ``felis_rtr/final.spef``                  ``make spef-top``
   Partition GDS                   ``rtr_port/final.gds``                    ``make final-port``
   Partition netlist               ``rtr_port/final.v``                      ``make final-port``
   Partition abstract              ``rtr_port/final/rtr_port.lef``           ``make final-port``
   Partition timing, per corner    ``rtr_port/final/rtr_port_CORNER.lib``    ``make final-port``
   Partition parasitics            ``rtr_port/final.spef``                   ``make spef-port``
   Partition clock latency         ``rtr_port/reports/clock_latency.txt``    ``make final-port``
   Constraints                     ``constraints/felis_rtr_func.sdc``,       committed
                                   ``felis_rtr_shift.sdc``
   ==============================  ========================================  ======================

CORNER is ``slow`` (SS, 0.63 V, 100 C), ``typical`` or ``fast``. Each timing
view is written in a session that holds only its own corner, and from the
level's constraints without their driving cells, so that a view carries
neither another corner's delays nor the driver of the clock port. The top's
view of a corner is written with the partition's view of the same corner.
ASAP7 has one set of extraction rules, so one SPEF serves every corner. The SRAM
``fakeregfile_64x64`` has a typical timing view only, so every figure on a
path through it is an estimate.

2 Partition
===========

2.1 Outline and pins
--------------------

The partition is 171.072 x 48.0 um and routes on M1 to M6. Its supplies
``VDD`` and ``VSS`` are pins on its M6 straps, which run east to west over
the whole partition. The top joins them from M7. The table gives the pins by
edge, with the partition placed R0.

.. table:: Partition pins

   ============  =====  ==========================================================
   Edge          Pins   Signals
   ============  =====  ==========================================================
   West (outer)  552    the link in both directions (544) and the four scan chains
   East (inner)  649    requests, grants, traversal, crossbar input, counters,
                        configuration, reset, ``scan_en`` and ``clk_core``
   ============  =====  ==========================================================

Every switching pin has its own buffer (BUFx4) placed at the pin, so the pin
capacitance of each output is that of the buffer's wire stub alone (0.28 fF
on ``in_credit[0]`` in the slow view), and each input sees one buffer input.

2.2 Clock latency
-----------------

The partition's tree is built once from ``clk_core`` in the middle of its
inner edge. The SRAM clock pins hang on the register tree. The published
latency is the mean arrival at the partition's registers from its clock pin,
with an ideal edge at the pin. With a BUFx4 driving the pin, as the top
drives it, the arrival counted from the buffer's input is given beside it.
The table gives the figures of the routed partition of run r11.

.. table:: Published clock-pin latency (run r11)

   ======  ==========  ===========  ===========================  ======================
   Corner  Published   With BUFx4   Port registers               SRAM clock pins
   ======  ==========  ===========  ===========================  ======================
   SS      178.1 ps    189.9 ps     169.0 to 185.0 ps (5,104)    179.7 to 184.8 ps
   FF      108.9 ps    114.3 ps     103.3 to 113.9 ps (5,104)    108.0 to 109.5 ps
   ======  ==========  ===========  ===========================  ======================

The port registers lie within -9.1 and +6.9 ps of the published figure at
SS and within -5.6 and +5.0 ps at FF, inside the 10 ps share of the 40 ps
arrival budget (plan, section 9). Flat timing of the top found each copy's
mean register arrival 4.6 to 4.8 ps above the published figure at SS and
2.3 to 2.5 ps above it at FF, because the top's buffer gives the pin a real
edge. The top balances its own registers against the published figure of
each corner.

2.3 Port budgets
----------------

The partition's port budgets are input and output delays counted from the
mean clock arrival at its registers. They follow from the top's floorplan
and are given in the table.

.. table:: Partition port budgets in the functional mode

   ======================================  =========  =========
   Ports                                   Direction  Budget
   ======================================  =========  =========
   Link (``in_*``, ``out_credit``,         in         385 ps
   ``out_up``)
   Link (``out_*``, ``in_credit``,         out        385 ps
   ``in_up``)
   Top inputs (reset, open, index,         in         250 ps
   configuration, grant)
   Crossbar input (``xb_*``)               in         720 ps
   Top outputs (request, traversal,        out        820 ps
   credit counts, counters)
   Scan                                    both       200 ps
   ======================================  =========  =========

In the shift mode every port takes 20% of the 10 ns period. The link
budget holds the top's 350 ps outside the die and the top's port buffer at
the die edge (27 ps at SS) with its two stubs.

3 Top level
===========

The top is 432.0 x 100.17 um and routes signals on M1 to M7, with M8 and M9
for power. Its pins are described in the interface specification. The links
leave beside the outer edge of their partition, the local port at the north
center, and the AHB-Lite port with both clocks at the south center. Each
link and partition scan port has a BUFx4 in the rows between the die edge and
its partition.

The grid is fed at the 40 bumps of the plan (section 10), 16 um pads on the
M9 straps at 43.2 um along each row and in two rows 50 um apart. The chip's
bump map must place a bump of the right rail over each of those positions.

``clk_core`` enters at the south center and ``clk_fabric`` beside it. Both
are asynchronous to each other. The constraints of each mode are those of
``constraints/``, with port delays counted from the mean clock arrival at
the top's registers.
