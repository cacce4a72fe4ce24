# ============================================================================
# felis_rtr_eco2.toml
# Sign-off of the top level after ECO 2
# ============================================================================

# Release 1.4's top configuration with the patched design and bench, the
# ECO's layout, the start database frozen and the goals of ECO 2

include = ["signoff/felis_rtr.limits.toml", "signoff/felis_rtr_bumps.toml", "$power"]
design  = "build/eco2/src/design.json"

# The run and window that give the power activity, and the partition's
# report whose power counts for each of its four placements
[vars]
power       = "signoff/power_workload.toml"
port_report = "build/signoff/rtr_port/report.json"

[files]
synth = "build/felis_rtr_eco2/synth/synth.v"
def   = "build/felis_rtr_eco2/final.def"
gds   = "build/felis_rtr_eco2/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/felis_rtr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/felis_rtr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The hardened partition, four placements. Its report is named, since a
# search of build/signoff would take any whole run of the partition, such
# as the workload's, over a low-load run.
[[macro]]
name   = "rtr_port"
lef    = "build/rtr_port/final/rtr_port.lef"
gds    = "build/rtr_port/final.gds"
report = "$port_report"
lib    = { slow = "build/rtr_port/final/rtr_port_slow.lib", typical = "build/rtr_port/final/rtr_port_typical.lib", fast = "build/rtr_port/final/rtr_port_fast.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the register block serves every beat as a single transfer and ignores burst, protection and lock, and bit 0 of htrans only tells SEQ from NONSEQ, which are served alike (interface specification, section 9.1)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after placement and again after the clock tree; the RTL ties the top's scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
reason = "the core reset pin is asynchronous and is synchronized for assertion and release"

# Configuration copy, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_regs.copy_request*"]
reason = "copy request from clk_fabric, synchronized in the core"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_regs.holding*"]
reason = "the holding register is stable from the request's rise until the acknowledge is seen low again, and the core loads it on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_shadow.copy_ack*", "u_ctrl.u_shadow.copy_wanted*"]
reason = "copy acknowledge and the core's copy request after its reset, synchronized in the fabric domain"

# Counter snapshot, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_regs.snapshot_request*"]
reason = "snapshot request from clk_fabric, synchronized in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_counters.snapshot_ack*"]
reason = "snapshot acknowledge, synchronized in the fabric domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_counters.u_snapshot_bank*"]
reason = "the snapshot is loaded before the acknowledge rises and held until the next request, and the fabric reads it on the synchronized acknowledge"

# Core reset as the fabric domain sees it
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_reset.core_reset*"]
reason = "STATUS.CORE_RESET and the ERROR rule read the core reset through a synchronizer"

# Link state for STATUS
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.link_up*"]
reason = "each link's up state, registered in the core, goes to STATUS through a synchronizer with a clear by the bus reset"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# A metal-only change: every cell, fill cell and place, the tree, the pins
# and the outline of release 1.4's routed top stay, and so does every wire,
# via and fill shape from M5 up. No kept item changes on the spare cells
# that the change takes, and the check fails an exception that matches
# nothing, so none is listed.
[frozen]
start  = "build/felis_rtr/final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "ECO 2 changes connections and wires on M1 to M4 alone: spare cells of groups g00 and g01 take the new logic and five pins of existing cells move (Felis-RTR plan, section 19)"

# ----------------------------------------------------------------------------
# Goals of ECO 2
# ----------------------------------------------------------------------------

# No cell added, removed, resized or moved; at most twice the plan's 36
# rerouted nets; release 1.4's setup margin of 10 ps at SS, hold met; the
# router's power and throughput goals of release 1.4 (Felis-RTR plan,
# section 19.6)

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 72

[[goal]]
figure = "period_ns"
max    = 0.909

[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "power_mw"
max    = 115.5

[[goal]]
figure = "bench_throughput_gbps"
min    = 1401
