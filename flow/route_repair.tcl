# ==============================================================================
# route_repair.tcl    Hook before global route: layers and setup-only repair
# ==============================================================================
# Sourced by ORFS's global route step (PRE_GLOBAL_ROUTE_TCL) inside its
# helper procedure, ahead of the route and of the repair after global route.

source $::env(WETHERBY_ROOT)/flow/route_layers.tcl

# The repair after global route mends slew, capacitance and setup; hold is
# left to the ECO stage (flow/eco.tcl), where the clock leaves are final.
# The setup repair is bounded at 60 passes without the last-gasp sizing:
# past that it runs for hours on the tx1 outputs, whose launch clock only
# the ECO's trim step moves, while the ECO's repair step sizes every path
# again on extracted parasitics.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -setup -max_iterations 60 -skip_last_gasp {*}$args
}
