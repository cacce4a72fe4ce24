# ============================================================================
# rtr_port_shift.sdc
# Network port partition, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] rtr_port.sdc]
