# ==============================================================================
# report_stage.tcl    Size, hold buffers and slack at one corner
# ==============================================================================
# Reads a database after the tree with one corner's Liberty only, so that no
# clock latency mixes the corners, and times it in the mode that WETHERBY_MODE
# names with that mode's own constraints and placement parasitics, or the
# SPEF that WETHERBY_SPEF names.

set root    $::env(WETHERBY_ROOT)
set reports $::env(WETHERBY_REPORTS)
set corner  $::env(WETHERBY_CORNER)
set mode    $::env(WETHERBY_MODE)
set stage   $::env(WETHERBY_STAGE)
set nldm    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     [dict get {slow SS fast FF} $corner]
file mkdir $reports

source $root/scripts/clock_trees.tcl
read_corner_liberty $nldm $tag
read_db $::env(WETHERBY_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Size and hold buffers
# ------------------------------------------------------------------------------
# Hold buffers are the ones repair_timing names hold*; clock buffers are the
# tree builder's clkbuf* and clkload*.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {$mode eq "func" && $corner eq "slow"} {
    set cells 0
    set cell_area 0.0
    set hold_cells 0
    set hold_area 0.0
    set clock_cells 0
    set clock_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        } elseif {[regexp {^clk(buf|load)} [$inst getName]]} {
            incr clock_cells
            set clock_area [expr {$clock_area + $area}]
        }
    }
    puts [format "report: %s: %d cells, %.1f um2 (taps and macros apart)" $stage $cells $cell_area]
    puts [format "report: %s: %d clock tree cells, %.1f um2" $stage $clock_cells $clock_area]
    puts [format "report: %s: %d hold buffers, %.1f um2, %.2f%% of cell area (limit 8%%)" \
        $stage $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $root/constraints/wetherby_$mode.sdc
if {[info exists ::env(WETHERBY_SPEF)] && $::env(WETHERBY_SPEF) ne ""} {
    read_spef $::env(WETHERBY_SPEF)
} else {
    estimate_parasitics -placement
}

puts "report: ---- $stage, $mode mode, $corner corner, times in ps ----"
foreach side {max min} name {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    puts [format "report: %s: %-5s worst %8.1f  total %10.1f  failing endpoints %d" \
        $stage $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        > $reports/${stage}_${mode}_${corner}_${name}.rpt
}
