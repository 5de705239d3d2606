# ==============================================================================
# route_repair.tcl    Hook before global route: layers and setup-only repair
# ==============================================================================
# Sourced by ORFS's global route step (PRE_GLOBAL_ROUTE_TCL) inside its
# helper procedure, ahead of the route and of the repair after global route.

source $::env(WETHERBY_ROOT)/flow/route_layers.tcl

# The repair after global route mends slew, capacitance and setup; hold is
# left to the ECO stage (flow/eco.tcl), where the clock leaves are final.
# On route-21 this step's hold repair took 2 h 13 min of the stage's 2 h 29
# min and left 10,586 hold buffers, each rerouted globally as it went in;
# the ECO's clock step then retimed the leaves, which left 950 hold
# failures that the ECO's repair mended on extracted parasitics with 3,665
# more buffers in 8.4 minutes (eco-4's repair step).
if {[info commands ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -setup {*}$args
}
