.. ============================================================================
.. r37_release_1_6.rst
.. Release 1.6 figures, make signoff --record
.. ============================================================================

=====================================================
r37: release 1.6, make signoff with --record
=====================================================

Run r37 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``ff1f228`` into an empty ``build/``, at eight threads. It built
both levels from synthesis to GDS, ran the sign-off command on the
partition and on the top, and wrote ``runs/signoff.csv``. The project's
checks then stopped twice on references that the new RTL had outgrown.
Each was mended in a commit of its own, the clone was brought forward to
it, and the rest of ``make signoff`` ran in the same build: ``make
project-checks``, ``make regress``, ``make test-ignored-writes
test-link-down test-bus-reset`` and ``make handoff test-handoff-check``,
on commit ``2a20875``. No layout input changed between the commits, so
the layouts are those that the sign-off command judged. The routed DEFs
(partition ``fd4ff837``, top ``dba93c52``) are byte for byte those of the
second layout of run r36.

1 Sign-off
==========

Both configurations passed::

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS felis_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The equivalence and RTL checks proved both levels' netlists equal to the
RTL with ``scan_en`` at 0. The top's crossings check passed 11 of 11
items with the register block's new synchronizer of ``ahb_hresetn``. The
bench passed 15 and 16 runs, gate simulation 24 of 24, and coverage 100%
of lines and branches at both levels. Mutants: 29 of 30 and 17 of 20 of
the partition, 27 of 30 and 20 of 20 of the top. The goals check passed 3
of 3 items of the partition and 9 of 9 of the top.

.. table:: Sign-off figures (run r37)

   ======================  ================  ================
   Figure                  rtr_port          felis_rtr
   ======================  ================  ================
   Setup at SS             +35.131 ps        +34.911 ps
   Hold at FF              +2.512 ps         +3.141 ps
   Power at the workload   21.986 mW         113.582 mW
   Cell area with spares   3,569.1 um2       4,531.4 um2
   Logic cells at          16,994            20,429
   synthesis
   Wire length             232,517.0 um      337,394.6 um
   Vias                    269,229           367,492
   Static IR drop          0.20%             1.56%
   Throughput              1,408.1 Gb/s      1,408.1 Gb/s
   ======================  ================  ================

The partition's worst setup path runs from ``u_input.ir_valid`` to the
output ``cnt_in``, and the top's from the counters' snapshot bank into
the read-data word. The worst hold paths are inside the partition's
switch traversal bank and the top's snapshot bank.

2 Stops of the project checks
=============================

The restitch check compared the top's fabric chain with the reference of
release 1.3::

    restitch 6_cts.def: FAIL release: chain 20 holds 103 flops, the reference stitch 101

The chain holds the register block's flops outside its synchronizers, and
``write_ignored`` and ``copy_loaded`` are two more of them. Commit
``ffb3b15`` makes 103 the reference of release 1.6.

The release equivalence of the link input against release 1.2 stopped on
the port that release 1.6 adds::

    ERROR: Can't match gate port `link_up_next_gate' to a gold port.

Commit ``2a20875`` leaves ``link_up_next`` out of the comparison and
compares every output of release 1.2's module, which passed.

3 Project checks and regression
===============================

Every check of ``make project-checks`` passed on commit ``2a20875``, with
its bad inputs. Flat timing of both levels::

    flat slow  func  setup wns    31.3 tns       0.0  hold wns     7.8 tns       0.0
    flat fast  func  setup wns   167.5 tns       0.0  hold wns     3.2 tns       0.0
    PASS  flat_setup: flat setup +31.3 ps (slow func), goal at least +10.0 ps
    PASS  flat_hold: flat hold +3.2 ps (fast func), goal at least +0.0 ps
    PASS  hold_buffers_shift: hold buffers on shift paths 129 (4 x 25 + 1 x 29), goal at most 3500
    flat clock: PASS, 32 figures within their targets
    xbar hold: fast shortest path 72.5 ps to u_port_ym/xb_side[3] ... budget 30.0 ps needs 70.0 ps

The flat worst setup path runs from ``loc_out_ready[1]`` into the ejection
register. The floorplan check held both routed levels to their pin tables
(1,203 and 2,853 pins exact) and spare tables (27 and 32 groups), the
restitch check held the chains to their lengths, the scan shift
simulation passed all 21 chains, and ``make assertion-mutants`` fired the
check of every survivor, the partition's 94 and the top's 31 among them,
with the RTL passing the same runs.

The seed regression passed at both core periods::

    regress release-0.909: three modes passed in 354 s
    regress release-1.0: three modes passed in 366 s
    regress netlist-0.909 four-state-netlist: 36 of 36 runs passed at 0.909 ns in 206 s
    regress netlist-1.0 four-state-netlist: 36 of 36 runs passed at 1.0 ns in 210 s

The checks of the ignored writes and of the two mends::

    test-ignored-writes: every bad register block failed its parts, and reset_kept failed the first reads
    rtl/ seed 1: summary: 8315 flits taken, 7816 delivered, 499 dropped (39 at a link going down), ...
    release 1.5 seed 1: 55 failed assertions of the link output, the first:
    test-link-down: rtl/ passed and release 1.5 failed at every seed
    rtl/ seed 1: BUS_RESET_SPLIT PASS 94 cases, seed 1
    BUS_RESET_SPLIT FAIL case 1 (bit 0) at E, holding 00000001 copy_request 0 pending 0: shadow 8ff8fffe at 126.351 ns, neither old 8007d000 nor new 8ff8ffff
    BUS_RESET_SPLIT FAIL 30 cases of 94
    GATE_ENABLE_CONE PASS: ahb_hresetn is outside the enable cone of u_hrdata_bank, which stops at registers
    GATE_ENABLE_CONE FAIL: ahb_hresetn reaches the enable of u_hrdata_bank with no register between

The hand-off set of release 1.6 holds 33 files, and its SDC check passed::

    handoff_list: 33 files listed in build/handoff/MANIFEST.tsv at layout commit ffb3b15
    HANDOFF PASS: setup and hold of 12 sessions within 0.1 ps of the project's SDC

The layout picture of the README (``runs/felis_rtr_cells.png``) is this
run's.

4 Not run
=========

Flat timing at the typical corner, netlist simulation with delays and the
router's power at low load.
