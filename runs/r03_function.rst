.. ============================================================================
.. r03_function.rst
.. Bench, protocol models and mutants at PREFETCH_DEPTH 3
.. ============================================================================

=================================================
r03: bench, protocol models and mutants
=================================================

The function of the RTL at commit d383de0 (``PREFETCH_DEPTH`` 3) was judged
by the sign-off command's design, bench and mutants checks at both levels,
by ``make sim`` in the four-state simulator and by ``make model``.

1 Bench
=======

All eleven runs of the top-level bench pass in Verilator through the sign-off
command at both levels (the partition is tested where it stands, in all four
copies) and in the four-state simulator. The runs take 33 s together.

.. table:: Bench figures

   ===============================  ===========  =============
   Figure                           Result       Limit
   ===============================  ===========  =============
   ``bench_throughput_gbps``        1280         1274 min
   ``bench_max_latency_cycles``     6            7 max
   ===============================  ===========  =============

The first complete runs on the assembled RTL failed ``credit_down`` in
``link_down``, ``reset_core``, ``reset_fabric`` and ``reset_both``. A credit
was driven on ``*_in_credit`` in the cycle after the router's own up bit or
the peer's had fallen::

    ERROR credit_down: t=339.500 ns core edge 340: xm_in_credit 1000 outside
    the up cycles: in_up sampled 1 0 and out_up 1 1 at edges e-1 e, e-2 e-1

The credit register had been enabled by the link state of the cycle in which
it was loaded, not of the cycle in which it is driven. It now also needs
``core_open`` and ``out_up``, the values that the up registers take at the
same edge (commit 2d9f261), and the four runs pass. In the four-state
simulator the RTL assertions fired on unknown state before the first reset;
each is now disabled until ``core_reset`` is a known 0, and later (r05) until
a flop with an initial value of 0 has seen the first reset. From a random
two-state start in the same simulator (``reset_both``, seeds 1 to 3) the
bench still passes, but the assertions fire before the first reset, because
that simulator's fill also sets their enabling flop; this is listed as a
weakness. The sign-off command's gate-level runs from random starts and from
all ones pass (r05).

2 Protocol models
=================

The link model and the pipeline model pass, and the dateline check finds no
dependency cycle in 2,540 placements, in about 2 minutes in all. The link
model's counterexample with an up bit low for one cycle (a sender with three
credits for two slots) made the interface specification hold the up bit low
for at least 2 cycles (section 4.2). ``doc/models.rst`` gives the sizes, state
counts and what each model leaves out.

3 Mutants
=========

At depth 2 the top caught 25 of 30 mutants of the draw over all modules, one
short of the bar. At depth 3 the draw changed and both draws pass at both
levels.

.. table:: Mutation checks at depth 3

   ==============  ======================  ================  =========
   Level           Survivors (all)         Survivors         Verdict
                                           (control)
   ==============  ======================  ================  =========
   ``rtr_port``    2                       2                 pass
   ``felis_rtr``   3                       1                 pass
   ==============  ======================  ================  =========

The survivors and the tests they call for:

- a counter's bit 20 stuck at 0, which no short run reaches;
- an SRAM write enable stuck on while idle, which writes a free slot;
- clock-gate test enables, which act only with ``scan_en`` high;
- the owed-credit cap in the link input, which acts only for a sender that
  breaks the credit rule more than once;
- the reset of ``in_up`` and its first delay register, which follow
  ``core_open`` one edge later in any case;
- at depth 2, two credit-accounting faults of the allocator that need a peer
  returning credits scarcely, and bypass conditions that need an arrival
  while the last SRAM flit of the VC is being read. The bench is being
  extended with that stimulus.

4 CI on a clean clone
=====================

``.ci/run`` on a clean clone of commit 852371d passed in 7 min 51 s: both
function checks, both levels through placement with their gates, the
floorplan check and its bad input, the partition's equivalence proof
(EQUIVALENT) and the early sign-off run of each placed level.

.. table:: Early sign-off runs

   ==============  ===========================================  =========
   Level           Checks passed                                Verdict
   ==============  ===========================================  =========
   ``rtr_port``    lock, placement, exceptions, constrained,    PARTIAL
                   sdc (23,378 endpoints timed)
   ``felis_rtr``   lock, placement, exceptions, constrained,    PARTIAL
                   sdc (33,214 endpoints timed)
   ==============  ===========================================  =========
