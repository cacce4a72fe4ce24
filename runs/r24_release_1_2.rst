.. ============================================================================
.. r24_release_1_2.rst
.. Release 1.2: sign-off from a clean clone
.. ============================================================================

================================================
r24: release 1.2, sign-off from a clean clone
================================================

Release 1.2 was built and judged from a clean clone of commit ``fc77473``
into an empty ``build/``, with the locked limits beside the clone, by::

    make signoff

It ran for 51.8 minutes and exited 0: both levels to GDS, the sign-off
command with ``--release`` on ``rtr_port`` and ``felis_rtr``, ``make
project-checks``, ``make regress`` and ``make -j 4 handoff
test-handoff-check``. The working tree of the clone had no change after
the run. Commit ``fc77473`` adds to the commit of run r23 its record
(``5b5cb5b``), the clock-gating setup check and the first-read check in the
project checks (``f8d56e2``), the published latency in the hand-off set
(``9744380``) and two commit names in the tools README.

1 Verdicts
==========

::

    SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, goals and record checks passed at both levels, the last with
every figure equal to run r23's record. Both routed DEFs have the sha256 of
runs r22 and r23, and every figure of the two reports equals run r23's but
the bench's run time (``rtl_simulation_s``), 68.0 s at the partition and
63.5 s at the top against 63.0 and 62.3 s. The tables of
``runs/r23_release_1_2.rst`` and ``runs/r22_release_1_2.rst`` therefore
hold for release 1.2.

2 Project checks, regression and hand-off
=========================================

Every project check passed with run r23's figures, and every bad input
failed as it should. The checks that commit ``f8d56e2`` added gave::

    gate setup rtr_port 6_cts: 76 gates, 0 below 20 ps, 0 not timed; lead 27.2 to 84.2 ps, mean 64.8
    gate setup felis_rtr 6_cts: 100 gates, 0 below 20 ps, 0 not timed; lead 26.4 to 71.8 ps, mean 58.0
    gate setup rtr_port 7_route: 76 gates, 0 below 20 ps, 0 not timed; lead 26.8 to 83.5 ps, mean 65.6
    gate setup felis_rtr 7_route: 100 gates, 0 below 20 ps, 0 not timed; lead 26.3 to 73.2 ps, mean 59.2
    test-gate-setup: the late grant failed the head prefetch entries' gates
    reset-read: every case passed at every seed
    test-reset-read: both bad inputs failed the check

``make regress`` ran each of the bench's 12 runs at 40 seeds in each of its
three modes and three seeds of each on the routed netlists, with no failing
seed, and its fault and reopen tests failed as they should. The hand-off
listing starts ``# Felis-RTR release 1.2 hand-off set, listed at
fc77473`` and lists 29 files, the three published latency tables among
them, at layout commit ``fc77473``, the last commit of the layout's inputs,
which include ``tools/``. Its 12 SDC sessions agreed with the project's
within 0.1 ps.

3 Not run
=========

- Flat timing at the typical corner, netlist simulations with delays and
  the scan capture cycle.
- The IR drop at low load. The low-load power was taken on run r22's
  layout, which this run rebuilt byte for byte.
