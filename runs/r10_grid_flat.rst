.. ============================================================================
.. r10_grid_flat.rst
.. Top-level grid for the bumps and the first flat timing
.. ============================================================================

==================================================
r10: top grid for the bumps and first flat timing
==================================================

1 Grid
======

After run r09 the top's M8 and M9 straps were widened to 2.0 um, the
layers' widest, at a pitch of 6.0 um for each rail, and the M7 pitch was
halved to 5.4 um (commit 59d834e). Each bump now feeds every strap of its
rail under its pad. ``signoff run signoff/felis_rtr.toml --only grid,ir``
gave::

    pass drop/VDD: 1.8214 % (at most 2.5), 12.7 mV at u_port_xp (339.552, 76.056)
    pass drop/VSS: 1.5241 % (at most 2.5), 10.7 mV at u_port_ym (92.448, 23.64)

The top's own cells dropped 1.09% (VDD) and 1.13% (VSS), against 2.55% and
2.59% before.

2 Flat timing
=============

The first flat run (both netlists, the top's SPEF and the partition's for
each placement with ``read_spef -path``) missed setup at SS::

    flat slow  func  setup wns    -2.6 tns      -4.9  hold wns    32.5
    Startpoint: yp_out_up (input port clocked by clk_core)
    Endpoint: u_port_yp/u_input.g_vc[2].owed[2]$_SDFF_PP0_
      350.0  626.7 ^ input external delay
       27.0  655.0 ^ port_buffer4814/Y (BUFx4_ASAP7_75t_L)
       35.3  690.3 ^ u_port_yp/port_buffer3046/Y (BUFx4_ASAP7_75t_L)
       ...
       -2.0   slack (VIOLATED)

The partition's link budget of 360 ps had been set for a bare stub from
the die pin. The top's port buffer of r09 adds 27 ps at SS, which the
budget did not hold, and the partition's view hid the miss at the top
(+14.9 ps there). The link budget is now 350 + 30 + 5 = 385 ps each way
(commit 0242123), and the partition was rebuilt from synthesis.

.. table:: Flat timing before and after the budget

   ==========================  ============  ============
   Figure                      360 ps        385 ps
   ==========================  ============  ============
   Setup at SS, func           -2.6 ps       +11.0 ps
   Setup TNS at SS             -4.9 ps       0
   Hold at FF, func            +13.8 ps      +14.1 ps
   Setup at SS, shift          +7,347 ps     +7,367 ps
   Top, own setup at SS        +18.5 ps      +48.2 ps
   ==========================  ============  ============

The rebuilt partition's tree came out longer, with a mean register arrival
of 178.1 ps at SS against 144.3 ps, and its port registers spread from -9.1
to +6.9 ps about that mean, inside the 10 ps share of the plan. Every flat
clock figure met its target on the rebuilt levels (record r11). No RTL
change was needed.
