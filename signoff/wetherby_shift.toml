# ==============================================================================
# wetherby_shift.toml    Scan-shift workload for power and IR drop
# ==============================================================================

# Random fill through all 16 chains, with the shift clocks at 100 MHz
[power]
mode     = "shift"
workload = "+test=scan_fill"
from_ns  = "scan_fill_start_ns"
to_ns    = "scan_fill_end_ns"
