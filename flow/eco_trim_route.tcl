# ==============================================================================
# eco_trim_route.tcl    Reroute of the nets that the trim step left in violation
# ==============================================================================
# Run by mk/eco.mk on the result of flow/eco_trim.tcl in the -trim variant,
# and on that of flow/eco_close.tcl in the -close variant
# (WETHERBY_ROUTE_STEM=6_0_close). Every net named in the detailed router's
# violations loses its wire and is routed again from its guides.

source $::env(SCRIPTS_DIR)/util.tcl

set root    $::env(WETHERBY_ROOT)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
set eco_label trim-route
source $root/flow/eco_procs.tcl

read_db $results/6_1_fill.odb
source $root/flow/route_layers.tcl
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

set stem 6_0_trim
if {[info exists ::env(WETHERBY_ROUTE_STEM)]} {
    set stem $::env(WETHERBY_ROUTE_STEM)
}
set report $reports/${stem}_drc.rpt
if {![file exists $report]} {
    utl::error FLW 923 "eco_trim_route: no violation report $report"
}
set nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [exec cat $report]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 924 "eco_trim_route: net $name of the violation report is not in the design"
    }
    if {![$net isSpecial]} {
        dict set nets [$net getName] 1
    }
}
summary unwired "[dict size $nets] nets in violations, [destroy_wires $block [dict keys $nets]] wires destroyed"

if {[dict size $nets] > 0} {
    eco_route $block $reports ${stem}_route 0
} else {
    global_route -end_incremental
}
if {[dict size $nets] > 0 && [drt::detailed_route_num_drvs] > 0} {
    utl::error FLW 922 "eco_trim_route: [drt::detailed_route_num_drvs] routing violations are left"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
summary written "$results/6_1_fill.odb"
