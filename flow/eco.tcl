# ==============================================================================
# eco.tcl    Hold and setup repair on the routed design
# ==============================================================================
# Run by mk/eco.mk through the ORFS 'run' target of the -eco variant, so
# RESULTS_DIR, REPORTS_DIR and the library lists are that variant's. Its
# source is the -clock variant: the routed design after flow/eco_clock.tcl
# tuned its clock leaves, extracted again by the ORFS finish step.

source $::env(SCRIPTS_DIR)/util.tcl

set root    $::env(WETHERBY_ROOT)
set source  $::env(WETHERBY_ECO_SOURCE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
set eco_label eco
file mkdir $reports
source $root/flow/eco_procs.tcl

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

# ------------------------------------------------------------------------------
# Libraries, parasitics and constraints
# ------------------------------------------------------------------------------
set block [eco_load $source]

eco_constraints $root
set setup_failures [sta::endpoint_violation_count max]
set hold_failures  [sta::endpoint_violation_count min]
summary loaded "[llength [$block getInsts]] instances, $setup_failures setup and $hold_failures hold\
 failures; [slack_summary]"

# Setup is mended here by sizing alone, for a few hundred endpoints. On the
# database of run cts-9 this view had 28 setup failures; with thousands the
# design needs the flow's repair after global route: on grtonly, with over
# 5,000, setup sizing alone ran for 30 minutes without ending.
# Hold is repaired here and nowhere before (flow/route_repair.tcl), so every
# hold failure of the design comes to this step: 5,539 endpoints failed hold
# by the 10 ps margin at route-21's global route. A count near twice that
# points at a broken clock or constraint rather than at the tree's skew.
set setup_limit 2000
set hold_limit  10000
if {$setup_failures > $setup_limit || $hold_failures > $hold_limit} {
    utl::error FLW 912 "$setup_failures setup and $hold_failures hold failures, over the ECO's\
 $setup_limit and $hold_limit: repair the design in the flow"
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

# A second, bounded round gives the paths a margin for the step from this
# session's estimates to the extracted whole route that ends the step: on
# eco-5, repaired with no margin, setup at SS read -0.2 ps here and +0.6 ps
# after hold repair, and -24.4 ps at sign-off (157 endpoints, on paths
# without hold buffers). One round at a margin of 25 ps, on the same
# database, found 1,270 endpoints, took 20 minutes for its first 660
# iterations and then about a minute an iteration, and was stopped; at a
# margin of 15 ps it made about nine iterations a minute.
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 150 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
summary margin [slack_summary]

# ------------------------------------------------------------------------------
# Hold at both corners
# ------------------------------------------------------------------------------
# This is the design's only hold repair: the tree stage repairs nothing and
# the repair after global route mends setup alone (flow/route_repair.tcl).
# New buffers are capped by the count that keeps the hold buffers under 7.5%
# of the cell area, counted at the size of the largest delay cell.
#
# The kit's delay cells HB1xp67 to HB4xp67 are freed for this repair alone
# (the flow's DONT_USE_CELLS bars every *xp* cell). On eco-5, with BUFx2 as
# the only hold buffer, the receive inputs' 100 ps of hold at SS took about
# four buffers an input, and 10,446 buffers in all; 322 of them crowded an
# 11 by 10 um window at the west edge, where the whole route ended with 54
# violations. HB4xp67 gives about 70 ps at SS on 7 sites, BUFx2 about 25 ps
# on 5.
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
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
foreach cell $delay_cells {
    unset_dont_use [get_lib_cells */$cell]
}
set buffer_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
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

# No hold buffer may take a setup slack below the setup repair's margin.
if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_buffer_percent $buffer_percent -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}
summary repaired [slack_summary]

# repair_timing can leave a few endpoints short (RSZ-0064): on eco-5 it
# stopped at -15.9 ps at FF on one scan input, and kept inserting buffers
# elsewhere for 2,000 iterations without moving it. Each endpoint still
# failing hold at either corner gets delay cells on its own pin, one at a
# time, up to the hold margin, while its setup slack stays 80 ps (one
# HB4xp67 at SS and its wire) over the setup margin; up to 50 endpoints
# and 4 cells each, so that a broken constraint cannot fill the design.
proc hold_fix_endpoints {margin setup_margin} {
    set ends [find_timing_paths -path_delay min -sort_by_slack -slack_max -1e-3 \
        -group_path_count 50 -endpoint_path_count 1]
    set pins {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    set count 0
    set unmended {}
    foreach pin [lrange $pins 0 49] {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            puts "eco: hold fix $name: not a cell pin, left"
            lappend unmended $name
            continue
        }
        for {set cell 0} {$cell < 4} {incr cell} {
            set hold  [pin_slack $pin min]
            set setup [pin_slack $pin max]
            if {$hold >= $margin} {
                break
            }
            if {$setup < $setup_margin + 80.0} {
                break
            }
            # HB1xp67 gives about 11 ps at FF, HB4xp67 about 35 ps
            set master [expr {$margin - $hold > 12.0 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
            set box [$iterm getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set index [expr {900000 + [incr ::hold_fix_index]}]
            insert_buffer -buffer_cell $master -load_pins [list $pin] \
                -buffer_name hold$index -net_name hold_net$index \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            incr count
        }
        set hold [pin_slack $pin min]
        puts [format "eco: hold fix %s: %d cells, hold %.1f ps, setup %.1f ps" $name $cell $hold [pin_slack $pin max]]
        if {$hold < 0} {
            lappend unmended $name
        }
    }
    return [list [llength $pins] $count $unmended]
}

# Worst slack through a pin over both corners, in ps
proc pin_slack {pin side} {
    set worst 1e6
    foreach end [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set ::hold_fix_index 0
lassign [hold_fix_endpoints $hold_margin $setup_margin] fixed_pins fixed_cells unmended
summary holdfix "$fixed_pins endpoints short of hold, $fixed_cells delay cells on their pins; [llength $unmended] still failing"
lassign [hold_share $block] hold_cells hold_area logic_area
set hold_percent [expr {100.0 * $hold_area / $logic_area}]
if {$hold_percent >= 8.0} {
    utl::error FLW 911 [format "hold buffers take %.2f%% of cell area, over the 8%% bar" $hold_percent]
}
summary hold [format "%d hold buffers, %.2f%% of cell area; %s" $hold_cells $hold_percent [slack_summary]]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# The new hold cells are legalized with a site free on either side, so that
# they spread from the crowded edges and leave their pins reachable; the
# padding is taken off again once they are placed.
set new_hold {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $before [$inst getName]]} {
        lappend new_hold [$inst getName]
    }
}
if {[llength $new_hold] > 0} {
    set_placement_padding -instances [get_cells $new_hold] -left 1 -right 1
}
set locked [eco_legalize $block $before]
if {[llength $new_hold] > 0} {
    set_placement_padding -instances [get_cells $new_hold] -left 0 -right 0
}
summary placed "$locked cells locked, [expr {[llength [$block getInsts]] - $locked}] free,\
 [llength $new_hold] new hold cells padded"

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
# Their wires are destroyed so that detailed routing routes them afresh from
# the new guides.
set changed [eco_changed_nets $before [cell_states $block]]
set destroyed [destroy_wires $block $changed]
summary unwired "[llength $changed] nets changed, $destroyed wires destroyed"

# ------------------------------------------------------------------------------
# Routing and results
# ------------------------------------------------------------------------------
# The whole design is routed again from its guides, as in the clock step:
# routing only the changed nets stopped with DRT-1231 in every run that got
# that far (route-11's ECO, eco-1, eco-2, eco-3 and eco-4's repair step) and
# twice ended with violations that no pass mended, while the whole route of
# eco-4's clock step ended clean without a stop (runs/eco-clock.rst).
eco_route $block $reports 6_0_eco 1
eco_write $results $source
