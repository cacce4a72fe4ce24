.. ============================================================================
.. r28_release_1_3.rst
.. Release 1.3: sign-off with --release
.. ============================================================================

=========================================
r28: release 1.3, sign-off with --release
=========================================

Run r28 signed off release 1.3. It ran::

    make signoff

on a clean clone of commit ``1112887`` into an empty ``build/``, with the
locked limits beside the clone. That commit adds run r27's record and the
routed-class report (``a4ed1af``) to the sources of run r27. The run took 75.9
minutes, the first 43 of them beside the end of run r27, and exited
0.

::

    SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both routed DEFs have run r27's sha256 (``8c62a4a6...`` and
``95e1d342...``), every figure of both reports equals run r27's, and the
record, lock and goals checks passed. The project's checks, the seed
regression at 0.909 and 1.0 ns and the hand-off set passed with the lines
of record r27::

    flat slow  func  setup wns    24.0 tns       0.0  hold wns    15.7 tns       0.0
    flat fast  func  setup wns   162.9 tns       0.0  hold wns     3.1 tns       0.0
    flat clock: PASS, 32 figures within their targets
    xbar hold: PASS
    goals: PASS, open items as listed
    regress release-0.909 verilator: 480 of 480 runs passed at 0.909 ns in 123 s
    regress release-0.909 verilator-random: 480 of 480 runs passed at 0.909 ns in 128 s
    regress release-0.909 four-state: 480 of 480 runs passed at 0.909 ns in 78 s
    regress release-1.0 verilator: 480 of 480 runs passed at 1.0 ns in 135 s
    regress release-1.0 verilator-random: 480 of 480 runs passed at 1.0 ns in 140 s
    regress release-1.0 four-state: 480 of 480 runs passed at 1.0 ns in 78 s
    regress netlist-0.909 four-state-netlist: 36 of 36 runs passed at 0.909 ns in 181 s
    regress netlist-1.0 four-state-netlist: 36 of 36 runs passed at 1.0 ns in 220 s
    handoff_list: 29 files listed in build/handoff/MANIFEST.tsv at layout commit a4ed1af
    HANDOFF PASS: setup and hold of 12 sessions within 0.1 ps of the project's SDC

The hand-off set is listed at commit ``1112887`` with no local change, and
its layout commit is ``a4ed1af``, the last commit that touched a layout
input (the Makefile's routed-class report), although the layout is run
r27's.

Not run: as in record r27.
