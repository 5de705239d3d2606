# ==============================================================================
# route_repair.tcl    Hook before global route: layers and setup-only repair
# ==============================================================================
# Sourced by ORFS's global route step (PRE_GLOBAL_ROUTE_TCL) inside its
# helper procedure, ahead of the route and of the repair after global route.

source $::env(WETHERBY_ROOT)/flow/route_layers.tcl

# The repair after global route mends slew, capacitance and setup; hold is
# left to the ECO stage (flow/eco.tcl), where the clock leaves are final.
# On route-21 this step's one setup and hold repair call took 8,003 s of
# the stage's 2 h 29 min, about 7,100 s of it on hold (setup alone took
# 912 s in route-22), and left 10,586 hold buffers; the ECO's clock step
# then retimed every leaf, which left 950 hold failures that the ECO's
# repair mended on extracted parasitics with 3,665 more buffers in 8.4
# minutes (eco-4's repair step).
if {[info commands ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -setup {*}$args
}
