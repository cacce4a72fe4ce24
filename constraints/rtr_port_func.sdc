# ============================================================================
# rtr_port_func.sdc
# Network port partition, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] rtr_port.sdc]
