# ============================================================================
# pdn.tcl
# Felis-RTR top level taps and power grid
# ============================================================================

set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/2_scan.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   2.16 \
  -halo_width_y   2.16 \
  -row_min_width  10.0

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

# Rails on M1 and M2 with M5 and M6 straps feed the center's cells; the
# partitions' obstructions keep those two layers off them. M7 runs over the
# whole strip, partitions included, and takes their M6 supply pins. M8 and
# M9 carry only power, from the bumps, at the layers' widest width and close
# pitch, because the M9 sheet resistance spreads a bump's current poorly
# (2.6% of drop at the center's north edge with 1.6 um straps at 21.6 um).
# The via pitches keep the V6 and V8 cut spacing of the kit's deck.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.0
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 1.0 -extend_to_boundary
add_pdn_stripe  -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0 -extend_to_boundary
add_pdn_stripe  -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 strap pins join the M7 straps that cross them. The
# halo keeps the center's M5 and M6 straps clear of their edge pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rtr_port \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 pins join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build/3_pdn.odb
write_def $build/3_pdn.def
