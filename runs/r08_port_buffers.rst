.. ============================================================================
.. r08_port_buffers.rst
.. Partition port buffers at the pins and sign-off
.. ============================================================================

==============================================
r08: partition port buffers at the pins
==============================================

The top's run r07 failed its slew limit at the partition's link outputs::

    fail slew/func/SS: 12 pins over; worst u_port_xm/in_credit[0] 0.4201 ns
    (at most 0.32), u_port_xp/in_credit[0] 0.4197 ns (at most 0.32)

The slow view gave ``in_credit[0]`` an output pin capacitance of 32.0 fF.
The port's driver was a repair buffer deep in the partition, which the
port-buffer step skipped because it was already a buffer, so the view
carried the whole wire to the edge. The partition's own run passed, since
its 4 fF load hid the wire.

1 Fix
=====

The clock tree stage of the partition now inserts a kept BUFx4 at every
switching port, input or output, and places it at its pin before
legalization (commit 428004a, 1,202 buffers). The routed partition was
judged by a whole run of the sign-off command.

.. table:: Partition before and after

   ================================  ============  ============
   Figure                            r05           r08
   ================================  ============  ============
   ``in_credit[0]`` pin capacitance  32.0 fF       0.28 fF
   Worst slew at the top             0.420 ns      0.196 ns
   Setup at SS                       +27.5 ps      +15.4 ps
   Hold at FF                        +9.0 ps       +13.4 ps
   Skew                              8.8 ps        11.8 ps
   Static IR drop                    0.18%         0.16%
   Placed cells                      27,141        27,250
   Verdict                           PASS          PASS
   ================================  ============  ============

The top's electrical check passed on the new views (run r09). Setup at SS
fell by 12 ps, because the port buffers add a stage to every link path.
