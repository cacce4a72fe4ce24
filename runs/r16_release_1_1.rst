.. ============================================================================
.. r16_release_1_1.rst
.. Release 1.1: sign-off again after the reset runs' random start
.. ============================================================================

==========================================================
r16: release 1.1, sign-off from a clean clone, final
==========================================================

Run r15 signed off release 1.1 on commit b66127f. The ECO's bench then gave
``reset_core`` and ``reset_fabric`` a random start state, as ``reset_both``
had (commit 02982e2), and release 1.1 was built and judged again, from a
clean clone of commit 660f838 into an empty ``build/``, with the locked
limits beside the clone, by::

    make signoff

It ran from 19:14 to 20:03 (49.2 minutes) and exited 0, with the same
steps as r15: both released levels and the ECO top to GDS, the sign-off
command with ``--release`` on ``rtr_port``, ``felis_rtr`` and
``felis_rtr_eco1``, ``make project-checks``, ``make eco1-checks`` and
``make -j 4 handoff test-handoff-check``. The working tree of the clone had
no change after the run.

1 Verdicts
==========

::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS felis_rtr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The figures lines of all three runs are identical to r15's, so the table of
``runs/r15_release_1_1.rst`` holds for this run. The lock and record checks
passed in each. The mutation check caught 28 of 30 and 18 of 20 of the
partition, 29 of 30 (three more equivalent) and 19 of 20 of the released
top, and 29 of 30 (two more equivalent) and 19 of 20 of the ECO top, with the
survivors of r15. The ECO top's bench runs, now three of them from a random
start state, took 40 s in all.

2 Project checks and hand-off
=============================

Every project check of the released levels and every check of the ECO top
passed, and every bad input failed as it should, with the results of r15:
flat timing of the ECO top at SS setup +31.7 ps and FF hold +8.6 ps in both
modes, the 32 flat clock figures within target (insertion 311.2 ps,
``clk_fabric`` skew 19.6 ps), scan shift of 63 of 63 at the top, no X after
reset, cell shares 6.13% and 5.39%, bump feed points unchanged, and the ECO
top's equivalence proof EQUIVALENT.

``make handoff`` listed the release 1.1 set (``# Felis-RTR release 1.1
hand-off set, listed at 660f838``), and its 12 SDC sessions agreed within
0.1 ps. The hand-off ``felis_rtr.gds`` and ``rtr_port.gds`` have the sha256
of the ECO top's and the partition's ``final.gds`` (``91542c6c4424...`` and
``e0977a8763c3...``).

3 Not run
=========

Flat timing at the typical corner, netlist simulations with delays, and the
scan capture cycle were not run. The ECO's layout, mutants and own checks
run in ``make signoff`` only, not in CI; CI runs the ECO configuration's
lock, design and bench checks on the patched copy.

``.ci/run`` on a clean clone of commit 894212b, which adds documents and
records to 660f838, with an empty HOME, exited 0 in 23 minutes 16 seconds.
