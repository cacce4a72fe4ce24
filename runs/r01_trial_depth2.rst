.. ============================================================================
.. r01_trial_depth2.rst
.. First synthesis and placement of both levels, PREFETCH_DEPTH 2
.. ============================================================================

=====================================================
r01: first synthesis and placement, PREFETCH_DEPTH 2
=====================================================

Both levels were synthesized at the slow corner and placed on their
floorplans from commit 71067ff, with ``PREFETCH_DEPTH`` at the planned value
of 2. The run was made with ``make place-port check-port place-top
check-top``. Clocks are ideal at this stage, so hold figures come before any
repair.

Cell counts are the sizing rule's figures: placed standard cells with taps,
fill and decap aside, counted in the placed DEF.

.. table:: Results of r01

   ===========================  ===============  ===============
   Figure                       ``rtr_port``     ``felis_rtr``
   ===========================  ===============  ===============
   Synthesized cells            15,115           23,534
   Placed cells                 16,436           26,371
   Planned cells                22,000           16,000
   Outline (um)                 141.696 x 48.0   366.336 x 100.17
   Utilization                  56.9%            54.2% (outside
                                                 the partitions)
   Setup WNS, SS (ps)           +54.7            +34.1
   Setup TNS (ps)               0                0
   Hold WNS, ideal clock (ps)   -6.9             -10.3
   ===========================  ===============  ===============

The worst partition paths run from the input register's side field through
the route unit's distance and cost arithmetic into the route register
(+54.7 ps at 882.7 ps of arrival). At the top the worst path is
``loc_out_ready`` into the ejection output register (+34.1 ps), followed by
the allocator's pending-grant registers into its round-robin pointers
(+62.3 ps). The request, credit-count, grant and traversal paths across the
partitions met with 118 to 435 ps to spare.

The partitions placed at 16,436 cells are 25% under their estimate, which
decided the next run (r02).
