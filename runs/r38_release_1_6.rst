.. ============================================================================
.. r38_release_1_6.rst
.. Release 1.6 signed off, make signoff --release
.. ============================================================================

=====================================================
r38: release 1.6, make signoff with --release
=====================================================

Run r38 is ``make signoff`` (``--release``) on a clean clone of commit
``0c69b8b``, the release commit, into an empty ``build/``, at eight
threads. It started at 14:00 and ended at 15:20 with exit status 0, in
1 h 20 min.

Both routed DEFs are byte for byte those of run r37 (partition
``fd4ff837``, top ``dba93c52``). The sign-off command passed every check on both configurations, the
record check included against run r37's ``runs/signoff.csv``::

    SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks, the seed regression at both core periods and its
netlist runs, ``make test-ignored-writes``, ``make test-link-down``,
``make test-bus-reset`` and the hand-off set of release 1.6 passed after
them, with the figures of run r37::

    goals: PASS, open items as listed
    regress release-0.909: three modes passed in 365 s
    regress release-1.0: three modes passed in 336 s
    regress netlist-0.909 four-state-netlist: 36 of 36 runs passed at 0.909 ns in 204 s
    regress netlist-1.0 four-state-netlist: 36 of 36 runs passed at 1.0 ns in 216 s
    test-ignored-writes: every bad register block failed its parts, and reset_kept failed the first reads
    test-link-down: rtl/ passed and release 1.5 failed at every seed
    test-bus-reset: rtl/ passed the split and the cone check, and release 1.5 failed both
    handoff_list: 33 files listed in build/handoff/MANIFEST.tsv at layout commit ffb3b15
    HANDOFF PASS: setup and hold of 12 sessions within 0.1 ps of the project's SDC

Not run: as in run r37.
