# ==============================================================================
# wetherby_func.toml    Peak functional workload for power and IR drop
# ==============================================================================

# Full-rate receive of random payload at fanout two, both transmit ports busy,
# over the workload run's 4,200-cycle measured window alone
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
