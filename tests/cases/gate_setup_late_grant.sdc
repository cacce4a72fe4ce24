# ============================================================================
# gate_setup_late_grant.sdc
# Bad input for the gate setup check: a late grant
# ============================================================================

# Read after the partition's constraints: the grant then arrives 900 ps
# after the mean clock arrival, too late for the gates of the prefetch
# entries that its pop opens, which the check must name.
set_input_delay -add_delay -max 900 -clock clk_core [get_ports gnt_valid]
