# ============================================================================
# felis_rtr_shift.sdc
# Felis-RTR top level, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] felis_rtr.sdc]
