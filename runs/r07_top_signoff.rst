.. ============================================================================
.. r07_top_signoff.rst
.. First whole sign-off run of the top level
.. ============================================================================

==========================================
r07: first sign-off run of the top level
==========================================

The routed top of r06 was judged by a whole run of the sign-off command,
``signoff run signoff/felis_rtr.toml``, at commit 7516f35. Its partitions
are timed by their routed Liberty views. Each failure below is listed in
``signoff/pending`` with its figure.

1 Failures
==========

The structure check found nine unread inputs::

    fail unread_input: 9 unread inputs not listed under [[allow]] what =
    "unread_input": ahb_hburst[0], ahb_hburst[1], ahb_hburst[2],
    ahb_hmastlock, ahb_hprot[0] and 4 more

These are AHB-Lite inputs that the register block ignores by its
specification (section 9.1 of the interface specification). They need an
``[[allow]]`` entry with that reason.

The electrical check failed on slew and port buffers::

    fail slew/func/SS: 12 pins over; worst u_port_xm/in_credit[0] 0.4201 ns
    (at most 0.32), u_port_xp/in_credit[0] 0.4197 ns (at most 0.32)

The partition's link outputs cross about 165 um of its own wire from their
registers at the inner side, and the partition's own run set no output
slew limit. The 2,208 link and partition scan ports also reach partition
pins over 1.92 um stubs with no buffer, because the die-edge gap holds no
rows.

LVS found the two mirrored partition copies out of place::

    fail gds/cells: 4 cells differ between the GDS and the database:
    u_port_xp (rtr_port) is not at its place in the GDS, u_port_yp ...

The merge had kept the placeholder's origin at the DEF location, so the MY
copies spanned 87.9 to 259.0 um. The merge now shifts each copy so that its
box starts at the DEF location, and the rebuilt GDS has the copies at 259.0
to 430.1 um. It has not been judged again.

2 Passed
========

Placement, grid, size, design, equivalence, parasitics, slack (36 of 36),
corners, crossings, macros, power, RTL match, routing, static IR drop, the
bench, gate-level simulation from random starts (22 of 22), coverage,
exceptions, clocks, constraints and the constraint figures passed. The IR
drop was judged with the grid fed over all its straps, not at the bump
positions of the plan, so it shows little.

3 Judged again
==============

With the nine inputs listed under ``[[allow]]`` and their reason, ``--only
structure`` passes (9 listed unread inputs). On the GDS merged with the
mended placement, ``--only lvs`` passes: the metal and vias were traced to
the cells' pins, and the partitions to their pins, since the kit has no LVS
deck. Both rows were removed from ``signoff/pending``.

4 Also failed
=============

The run went on to fail three more checks, each now in ``signoff/pending``.
DRC judged the same misplaced GDS, and its markers lie where the mirrored
copies overlapped the center logic::

    fail rule/ACTIVE.AUX.3: 41608 of 'notch in ACTIVE along vertical axis is
    not allowed' at (181.44, 82.22) in felis_rtr ...

DRC has not been run again on the mended GDS. The levels check found no run
of the partition that judged the partition GDS the top reads, because a later
make call had rewritten that file after r05. The record check found no row
for the top in ``runs/signoff.csv``.
