.. ============================================================================
.. r35_release_1_5.rst
.. Release 1.5 signed off, make signoff --release
.. ============================================================================

=====================================================
r35: release 1.5, make signoff with --release
=====================================================

Run r35 is ``make signoff`` (``--release``) on a clean clone of commit
``8e67388``, the release commit, into an empty ``build/``, at eight
threads. It started at 01:02 and ended at 03:00 with exit status 0, in
1 h 58 min, beside the low-load power runs of run r34 for most of its time.

The partition's and both tops' routed DEFs are byte for byte those of run
r34, and release 1.4's two levels those of run r31 (top ``8e728910``,
partition ``e387e1b6``, ECO top ``e98364b9``). The rebuilt top matched the
committed digests of run r31's top before the ECO stage ran. The sign-off
command passed every check on the three configurations, the record check
included against run r34's ``runs/signoff.csv``::

    SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS felis_rtr_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks, ``make eco2-checks`` (flat setup +14.9 ps and hold
+3.1 ps on the ECO top), the seed regression at both core periods, the
patched bench's regression, its runs on the ECO netlist, the first reads,
``make test-eco2-bench`` and the hand-off set of release 1.5 (33 files,
listed at layout commit ``1264631``, its SDC check within 0.1 ps in 12
sessions) passed after them, with the figures of run r34.

Not run: as in run r34.
