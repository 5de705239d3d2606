# ==============================================================================
# wetherby_func.toml    Peak functional workload for power and IR drop
# ==============================================================================

[power]
mode     = "func"
workload = "test=workload"
