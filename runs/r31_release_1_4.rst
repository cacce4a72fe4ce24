.. ============================================================================
.. r31_release_1_4.rst
.. Release 1.4: sign-off with --release
.. ============================================================================

=========================================
r31: release 1.4, sign-off with --release
=========================================

Run r31 signed off release 1.4. It ran::

    make signoff

on a clean clone of commit ``958e909`` into an empty ``build/``, with the
locked limits beside the clone. That commit adds run r30's record, the
records of runs r29 and r30, the plan's results and the integration notes'
pin tables and spare cells to the sources of run r30. The run took 57
minutes and exited 0.

::

    SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS felis_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both routed DEFs have run r30's sha256 (``e387e1b6...`` and
``8e728910...``), every figure of both reports equals run r30's but the
RTL simulation's run time (``rtl_simulation_s``), and the
record, lock and goals checks passed. The project's checks, the seed
regression at 0.909 and 1.0 ns and the hand-off set passed with the lines
of record r30::

    floorplan rtr_port: pins against table: 1203 of 1203 exact, 0 not in the table
    floorplan felis_rtr: pins against table: 2853 of 2853 exact, 0 not in the table
    floorplan felis_rtr: spare groups: 32 of 32 complete, fixed, tied and open, 8 without a flop (goal 32, 8 without a flop)
    flat slow  func  setup wns    13.6 tns       0.0  hold wns    11.9 tns       0.0
    flat fast  func  setup wns   168.2 tns       0.0  hold wns     3.1 tns       0.0
    flat clock: PASS, 32 figures within their targets
    xbar hold: PASS
    goals: PASS, open items as listed
    regress release-0.909 verilator: 480 of 480 runs passed at 0.909 ns in 111 s
    regress release-0.909 verilator-random: 480 of 480 runs passed at 0.909 ns in 117 s
    regress release-0.909 four-state: 480 of 480 runs passed at 0.909 ns in 53 s
    regress release-1.0 verilator: 480 of 480 runs passed at 1.0 ns in 96 s
    regress release-1.0 verilator-random: 480 of 480 runs passed at 1.0 ns in 113 s
    regress release-1.0 four-state: 480 of 480 runs passed at 1.0 ns in 57 s
    regress netlist-0.909 four-state-netlist: 36 of 36 runs passed at 0.909 ns in 182 s
    regress netlist-1.0 four-state-netlist: 36 of 36 runs passed at 1.0 ns in 169 s
    handoff_list: 33 files listed in build/handoff/MANIFEST.tsv at layout commit 0d33523
    HANDOFF PASS: setup and hold of 12 sessions within 0.1 ps of the project's SDC

The layout picture of the README (``runs/felis_rtr_cells.png``) is this
run's ``make picture-top``, the first drawn with the spare cells as a class
of their own.

Not run: as in record r30.
