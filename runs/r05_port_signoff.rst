.. ============================================================================
.. r05_port_signoff.rst
.. Whole sign-off runs of the routed partition
.. ============================================================================

========================================
r05: sign-off of the routed partition
========================================

The routed partition of r04 was judged by whole runs of the sign-off
command, ``signoff run signoff/rtr_port.toml``. The first run, on the RTL of
commit 606fd90, failed two checks. The second, on commit b82a1e6 with the
same layout, gave ``SIGNOFF PASS rtr_port`` and wrote ``runs/signoff.csv``.

1 First run
===========

Every gate-level run of the bench failed at once, on the synthesized and the
final netlist alike::

    fail synth/test=workload: fails from seed1, seed3: %Error:
    rtr_prefetch.sv:147: Assertion failed in
    felis_rtr_tb.dut.u_inject.u_queue.g_prefetch[1].u_prefetch.a_pop_landed

At the partition level the rest of the design runs as RTL, from random start
states and from all ones. The injection path's assertions were disabled only
while ``core_reset`` was unknown, so a start with ``core_reset`` at 0 judged
the state before the first reset. Each module with assertions now holds a
flop with an initial value of 0, set by ``core_reset`` and read only by the
assertions (commit b82a1e6); synthesis removes it, so the layout stands. The
``record`` check failed because ``runs/signoff.csv`` had no row yet.

2 Second run
============

All 27 checks that apply passed. The table gives the main figures.

.. table:: Sign-off figures of the partition

   ============================  ===============  ==================
   Figure                        Value            Limit
   ============================  ===============  ==================
   Setup slack, SS               +27.5 ps         0
   Hold slack, FF / SS           +9.0 / +21.7 ps  0
   Clock latency / skew          170.7 / 8.8 ps   (see plan)
   Port-register skew            4.9 ps           30 ps
   Static IR drop                0.18% (1.25 mV)  0.5%
   Power, workload               25.3 mW          --
   Lines / branches covered      100% / 100%      90%
   Mutants caught, all /         93.3% / 90%      85% / 70%
   control
   DRC / LVS                     pass / pass      no new class
   Placed cells / utilization    27,141 / 63.7%   --
   ============================  ===============  ==================

Power and IR drop rest on the SRAM's typical-only view and the stated 2 mW
for each SRAM, so they are estimates. LVS traced metal and vias to the
cells' pins, since the kit has no LVS deck, and the SRAM has no layout. DRC
ran on 36 of the die's 90 windows and left out 31,793 markers in 11 rules
that stock blocks break too.

3 Third run
===========

The partition's layout was then rebuilt by make from the RTL of b82a1e6, as
its sources had changed. The rebuilt layout has the same cell count, slack
and clock figures, and a third whole run at commit 5f067df gave
``SIGNOFF PASS rtr_port`` with 28 checks passed, ``record`` among them.
