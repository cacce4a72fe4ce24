# ============================================================================
# felis_rtr_func.sdc
# Felis-RTR top level, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] felis_rtr.sdc]
