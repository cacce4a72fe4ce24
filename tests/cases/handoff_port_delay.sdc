# ============================================================================
# handoff_port_delay.sdc
# Partition output hold budget changed after the hand-off SDC
# ============================================================================

# Read on top of the delivered functional SDC of the slow corner, this
# sets cnt_out's output delay again against the ideal clock edge, with a
# hold budget of -300 ps in place of 0, so the worst hold slack must fall
# away from the project's.
set_output_delay -clock clk_core -min -300 [get_ports cnt_out]
