# ============================================================================
# power_low_load.toml
# Power activity at low load
# ============================================================================

# One port streaming: long_count sends one flit a cycle from -Y to +Y and
# leaves the other ports idle. The run prints no time that could bound its
# streaming, so the window is given in ns. It starts well after the bring-up
# and ends well before the counter read near 1,050 us.

[power]
workload = "test=long_count"
from_ns  = 20000
to_ns    = 120000
