# ============================================================================
# rtr_port.toml
# Sign-off of the network port partition
# ============================================================================

include = ["signoff/rtr_port.limits.toml", "$power"]
design  = "$design_file"

# The run and window that give the power activity, and the design file
# whose bench instance is the copy that counts (u_port_xm)
[vars]
power       = "signoff/power_workload.toml"
design_file = "designs/rtr_port.json"

[files]
synth = "build/rtr_port/synth/synth.v"
def   = "build/rtr_port/final.def"
gds   = "build/rtr_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rtr_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtr_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after placement and again after the clock tree; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The team's budgets, from the top floorplan; constraints/rtr_port.sdc
# derives each figure, as the plan's section on partition port budgets
# does.

[[timing.port]]
name      = ["in_*", "out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["core_*", "port_index*", "cfg_*", "gnt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# The crossbar inputs' hold budget is the shortest flat path into them
# less the clock difference between two partitions, as
# constraints/rtr_port.sdc derives it, in both modes.
[[timing.port]]
name      = ["xb_*"]
modes     = ["func"]
input_ns  = [0.03, 0.629]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["xb_*"]
modes     = ["shift"]
input_pct = [0.3, 20]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["req_*", "st_*", "cred_count*", "cnt_*"]
modes     = ["func"]
output_ns = [0.0, 0.709]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name       = ["scan_*", "clk_*"]
modes      = ["func"]
input_pct  = [0, 20]
output_pct = [0, 20]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------

# The 1.1 GHz grade, with 10 ps to spare at SS, and cell area with the
# spare groups at most 5% over release 1.2's 3,519.7 um2, as in release 1.3
# (Felis-RTR plan, section 18.6)

[[goal]]
figure = "period_ns"
max    = 0.909

[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "cell_area_um2"
max    = 3695.7
