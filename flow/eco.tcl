# ==============================================================================
# eco.tcl    Hold and setup repair on the routed design
# ==============================================================================
# Run by mk/eco.mk through the ORFS 'run' target of the -eco variant, so
# RESULTS_DIR, REPORTS_DIR and the library lists are that variant's.

source $::env(SCRIPTS_DIR)/util.tcl

set root    $::env(WETHERBY_ROOT)
set source  $::env(WETHERBY_ECO_SOURCE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
file mkdir $reports

proc summary {step text} {
    puts [format "eco: %-10s %5.1f min  %s" $step [expr {([clock seconds] - $::started) / 60.0}] $text]
}

proc slack_summary {} {
    set words {}
    foreach corner $::env(CORNERS) {
        foreach side {max min} name {setup hold} {
            lappend words [format "%s %s %.1f/%.0f" $corner $name \
                [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    return "worst/total ps: [join $words {, }]"
}

# Cell area apart from macros, taps and fill, and the part of it in hold
# buffers, as scripts/check_area.tcl counts them
proc hold_share {block} {
    set dbu [$block getDbUnitsPerMicron]
    set logic_area 0.0
    set hold_area 0.0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set logic_area [expr {$logic_area + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_cells
        }
    }
    return [list $hold_cells $hold_area $logic_area]
}

# Master, place and nets of every instance, to find what repair changed
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# ------------------------------------------------------------------------------
# Libraries, parasitics and constraints
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
set block [ord::get_db_block]

# The wire values serve the nets that repair changes, which the SPEF lacks
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
}

# The flow constraints time every mode in one session but leave out the
# test modes' port budgets, which count from the shift clocks. Those are
# read from the capture constraints and added to the flow's: while that file
# is read, its clocks, mode and electrical settings are passed over and each
# port delay is added with -add_delay. A session mode for each sign-off mode
# would be exact, but OpenSTA stopped with ORD-2018 once two modes held
# input delays with reference pins.
set ::clock_tree_built 1
read_sdc $root/constraints/wetherby_flow.sdc
set passed_over {create_clock create_generated_clock set_case_analysis set_clock_uncertainty \
    set_timing_derate set_driving_cell set_load}
foreach command $passed_over {
    rename $command ::eco_$command
    proc ::$command {args} {}
}
foreach command {set_input_delay set_output_delay} {
    rename $command ::eco_$command
    proc ::$command {args} "::eco_$command -add_delay {*}\$args"
}
source $root/constraints/wetherby_capture.sdc
foreach command [concat $passed_over set_input_delay set_output_delay] {
    rename ::$command {}
    rename ::eco_$command ::$command
}
set_dont_use $::env(DONT_USE_CELLS)
set setup_failures [sta::endpoint_violation_count max]
set hold_failures  [sta::endpoint_violation_count min]
summary loaded "[llength [$block getInsts]] instances, $setup_failures setup and $hold_failures hold\
 failures; [slack_summary]"

# An ECO mends a few hundred endpoints. On the database of run cts-9 this
# view had 28 setup and under 470 hold failures. With thousands, the design
# needs the flow's repair after global route: on grtonly, with over 5,000,
# setup sizing alone ran for 30 minutes without ending.
set failure_limit 2000
if {$setup_failures > $failure_limit || $hold_failures > $failure_limit} {
    utl::error FLW 912 "$setup_failures setup and $hold_failures hold failures, over the ECO's\
 $failure_limit: repair the design in the flow"
}

# ------------------------------------------------------------------------------
# Fill out, incremental global route in
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set before [cell_states $block]
summary unfilled "[llength [$block getInsts]] instances without fill"

# ------------------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------------------
# Setup is mended by sizing, threshold swaps and pin swaps alone. The moves
# that add or remove buffers or clone gates build their trees from the
# global routes, which the incremental router holds only as the old guides,
# and they stopped with RSZ-0074 on grtonly.
repair_timing -setup -setup_margin 0 -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
summary setup [slack_summary]

# ------------------------------------------------------------------------------
# Hold at both corners
# ------------------------------------------------------------------------------
# New buffers are capped by the count that keeps the hold buffers under 7.5%
# of the cell area, with BUFx2 as the hold buffer.
#
# The hold margin covers the estimated wires of the changed nets and an
# error of this two-corner session: at the fast corner the shift clocks take
# the slow corner's latency up to their divider, which put the test-mode
# port checks up to 9 ps on the optimistic side of a fast-corner session
# (run cts-9). A margin of 15 ps stalled on the AHB outputs and spent
# buffers without gain until the cap.
set hold_share_limit 7.5
set hold_margin      10
lassign [hold_share $block] hold_cells hold_area logic_area
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area   [expr {[$buffer_master getWidth] * [$buffer_master getHeight] \
    / double([$block getDbUnitsPerMicron]) / [$block getDbUnitsPerMicron]}]
set room [expr {int(($hold_share_limit / 100.0 * $logic_area - $hold_area) \
    / ((1.0 - $hold_share_limit / 100.0) * $buffer_area))}]
if {$room < 1} {
    utl::error FLW 910 [format "no room for hold buffers: %d buffers are %.2f%% of cell area" \
        $hold_cells [expr {100.0 * $hold_area / $logic_area}]]
}
set buffer_percent [expr {100.0 * $room / [llength [$block getInsts]]}]
summary cap [format "%d hold buffers, %.2f%% of cell area; room for %d more (%.3f%% of instances)" \
    $hold_cells [expr {100.0 * $hold_area / $logic_area}] $room $buffer_percent]

# No hold buffer may take a setup slack below zero.
if {[catch {repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
        -max_buffer_percent $buffer_percent -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}
lassign [hold_share $block] hold_cells hold_area logic_area
set hold_percent [expr {100.0 * $hold_area / $logic_area}]
if {$hold_percent >= 8.0} {
    utl::error FLW 911 [format "hold buffers take %.2f%% of cell area, over the 8%% bar" $hold_percent]
}
summary hold [format "%d hold buffers, %.2f%% of cell area; %s" $hold_cells $hold_percent [slack_summary]]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Cells that repair left in place and at their size are locked, so that only
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master location
    if {[$inst getLocation] eq $location \
            && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
summary placed "[llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free"

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
# A net is changed where one of its cells is new, removed, resized, moved or
# reconnected. Its wire is destroyed so that detailed routing routes it
# afresh from the new guides.
set after [cell_states $block]
set changed [dict create]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach net [lindex $state 3] {
        dict set changed $net 1
    }
    if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] {
            dict set changed $net 1
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $state 3] {
            dict set changed $net 1
        }
    }
}

proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set destroyed [destroy_wires $block [dict keys $changed]]
summary unwired "[dict size $changed] nets changed, $destroyed wires destroyed"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $reports/6_0_eco_congestion.rpt
summary guides "global route of the changed nets done"

# The flow's own route of grtonly was left with 8 violations from its 6th
# pass to its last, the 60th, so the ECO's passes stop at 20.
set route_args [list -output_drc $reports/6_0_eco_drc.rpt -verbose 1 -droute_end_iter 20]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# The router can stop with DRT-1231, a pin without access, on nets that
# repair did not touch. Their wires are destroyed too and the route is run
# again, up to three times.
set route_log $reports/6_0_eco_route.log
for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
        [exec cat $route_log]]
    if {[string first DRT-1231 $message] < 0 || [llength $pins] == 0 || $attempt == 3} {
        error "eco: detailed route stopped: $message"
    }
    set nets {}
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    summary retry "DRT-1231 at [expr {[llength $pins] / 2}] pins, [destroy_wires $block $nets] more wires destroyed"
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports/6_0_eco_antennas.log]
summary routed "$violations routing violations, $antenna_nets antenna nets, [expr {$attempt - 1}] retries"

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb

# The constraints do not change, so the source's are passed on
file copy -force $source/6_1_fill.sdc $results/6_1_fill.sdc
summary written "$results/6_1_fill.odb"
