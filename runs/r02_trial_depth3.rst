.. ============================================================================
.. r02_trial_depth3.rst
.. Synthesis and placement of both levels at PREFETCH_DEPTH 3
.. ============================================================================

====================================================
r02: synthesis and placement, PREFETCH_DEPTH 3
====================================================

The sizing rule sets ``PREFETCH_DEPTH`` within 1 to 3 so that the placed
cells come nearest the estimates of 22,000 per partition and 16,000 at the
top. r01 placed 16,436 partition cells at depth 2. This run repeats it at
depth 3 with nothing else changed, using ``make place-port check-port
place-top check-top check-floorplan``.

.. table:: Placed cells against the estimates

   ==============  ========  ========  ==========
   Level           Depth 2   Depth 3   Estimate
   ==============  ========  ========  ==========
   ``rtr_port``    16,436    21,549    22,000
   ``felis_rtr``   26,371    29,658    16,000
   Placed in all   92,115    115,854   104,000
   ==============  ========  ========  ==========

The total misses the 104,000 estimate by 11.4% at either depth, 11,885 cells
under at depth 2 and 11,854 over at depth 3. The partition, which is placed
four times, comes within 2% of its estimate at depth 3 and is 25% under at
depth 2, so the summed miss over the five placements is 15,300 cells at
depth 3 against 32,627 at depth 2. Depth 3 was therefore chosen. The top is
over its estimate at every depth because the crossbar, the ejection buffers,
the counters with their snapshot and the injection path do not depend on the
depth. A depth of 1 was not run. It would halve a lone VC's rate and take the
partition further from its estimate.

.. table:: Results of r02 (commit d383de0)

   ===========================  ===============  ===============
   Figure                       ``rtr_port``     ``felis_rtr``
   ===========================  ===============  ===============
   Synthesized cells            19,707           26,514
   Placed cells                 21,549           29,658
   Outline (um)                 171.072 x 48.0   432.0 x 100.17
   Utilization (floorplan       57.3%            53.1%
   check)
   SLVT share of cells          6.7%             3.5%
   Setup WNS, SS (ps)           +46.3            +25.6
   Setup TNS (ps)               0                0
   Hold WNS, ideal clock (ps)   -9.1             -10.3
   Scan chains (flops)          1,343 to 1,344   1,544 to 1,545,
                                                 and 101 fabric
   ===========================  ===============  ===============

Timing kept its margin at depth 3. The bench's eleven runs pass at depth 3 in
Verilator, with the workload at 1280 Gb/s.
