# ============================================================================
# pdn.tcl
# Network port partition taps and power grid
# ============================================================================

set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/2_scan.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# 25 um between taps keeps every cell inside the kit's 30 um. The halo is
# the floorplan's, so no row is cut again.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   2.16 \
  -halo_width_y   1.08

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, vertical M5 straps close enough to cross every SRAM's
# M4 supply pins twice, and horizontal M6 straps that are the block's
# supply pins for the top level. The M6 straps end at the core, so that
# they never touch the signal pins on the die's edges.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.50
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 pins join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build/3_pdn.odb
write_def $build/3_pdn.def
