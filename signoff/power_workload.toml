# ============================================================================
# power_workload.toml
# Power activity of the workload run
# ============================================================================

# Every port busy at one flit a cycle, counted over the whole run. This is
# the sign-off figure of both levels.

[power]
workload = "test=workload"
