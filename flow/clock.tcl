# ==============================================================================
# clock.tcl    SRAM clocks on the tree, constraints again, repair
# ==============================================================================

source $::env(WETHERBY_ROOT)/flow/shift_buffer_clones.tcl
source $::env(WETHERBY_ROOT)/flow/clock_leaves.tcl
source $::env(WETHERBY_ROOT)/flow/clock_leaf_procs.tcl

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pin, driven from the
# tree net whose arrival, plus the buffer, comes closest to a target: the mean
# arrival at the registers that drive the macro's inputs, less a lead. The
# lead keeps the 50 ps hold of the macro's inputs from calling for buffers
# and gives the read path the same time. The candidate nets are those above
# the registers that shared the macro's clock before the tree was built
# (flow/clock_detach.tcl), up to the group's root mux and never past a gate.
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set sram_lead  $::clock_sram_lead
set sram_reach 200.0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# The constraints are read again at the end of this stage, once the tree is
# balanced (below); until then the clocks are propagated as they stand.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals are read in functional mode only, since the shift clocks reach
# the same pins.
set_case_analysis 0 [get_ports test_mode]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
    set value [get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
    if {![string is double -strict $value]} {
        utl::error FLW 903 "no arrival at [pin_name $iterm]"
    }
    return $value
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set sram_targets    [dict create]
set sram_candidates [dict create]
dict for {name peers} $::sram_clock_peers {
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [iterm_center $pin] pin_x pin_y

    # Target from the registers that launch the macro's inputs
    set launch {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $pin} {
            lappend inputs [sta::find_pin [pin_name $iterm]]
        }
    }
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        set clock_pin [[sta::sta_to_db_inst $start] findITerm CLK]
        if {$clock_pin ne "NULL"} {
            lappend launch [late_arrival $clock_pin]
        }
    }
    if {[llength $launch] == 0} {
        utl::error FLW 904 "$name: no register drives its inputs"
    }
    dict set sram_targets $name [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $sram_lead}]

    # Candidate tree nets above the peer registers
    set nets [dict create]
    foreach peer $peers {
        set net [[[$block findInst $peer] findITerm CLK] getNet]
        while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            set driver [net_driver $net]
            if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            # A net inside a latency-balancing string (delaybuf_*) runs the
            # string's length, and a tap on it hangs a long branch there
            # (route-11: one such tap gave 264 ps of clock slew at FF), so the
            # walk passes over such nets without taking them.
            if {![string match delaybuf_* [[$driver getInst] getName]]} {
                lassign [iterm_center $driver] x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
                dict set nets [$net getName] [list [late_arrival $driver] $distance]
            }
            if {[string match *u_core_mux* [[$driver getInst] getName]]} {
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    if {[dict size $nets] == 0} {
        utl::error FLW 906 "$name: no tree net above its registers to tap"
    }
    dict set sram_candidates $name $nets

    # Buffer beside the clock pin, on the macro's pin side
    set box    [$inst getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_[string map {. _ [ _ ] _ \\ {}} $name]"]
    set clock_net [odb::dbNet_create $block "[$buffer getName]_clock"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        $buffer setLocation [expr {[$box xMin] - 6 * $units}] $pin_y
    } else {
        $buffer setLocation [expr {[$box xMax] + 4 * $units}] $pin_y
    }
    $buffer setPlacementStatus PLACED
}

# Source net for each buffer
# The buffer's delay and the wire to it are first taken as 30 ps and
# 0.1 ps/um at the slow corner. After each round the measured error of each
# macro corrects its estimate, a measured net counts at its measured arrival,
# and a macro more than 20 ps off its target moves to another net. After
# five rounds each macro takes the best net measured.
set sram_bias     [dict create]
set sram_measured [dict create]
dict for {name peers} $::sram_clock_peers {
    dict set sram_bias $name 0.0
}

proc sram_buffer {block name} {
    return [$block findInst "clkbuf_sram_[string map {. _ [ _ ] _ \\ {}} $name]"]
}

proc sram_source {block name net_name} {
    set input [[sram_buffer $block $name] findITerm A]
    if {[$input getNet] ne "NULL" && [[$input getNet] getName] eq $net_name} {
        return 0
    }
    $input disconnect
    $input connect [$block findNet $net_name]
    return 1
}

for {set round 1} {$round <= 5} {incr round} {
    set moved 0
    dict for {name peers} $::sram_clock_peers {
        set target [dict get $sram_targets $name]
        set bias   [dict get $sram_bias $name]
        set best   ""
        dict for {net_name figures} [dict get $sram_candidates $name] {
            lassign $figures arrival distance
            if {[dict exists $sram_measured $name $net_name]} {
                set predicted [dict get $sram_measured $name $net_name]
            } else {
                set predicted [expr {$arrival + 30.0 + 0.1 * $distance + $bias}]
            }
            set cost [expr {abs($predicted - $target) + ($distance > $sram_reach ? 1000.0 : 0.0)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net_name
                set best_cost $cost
                set best_estimate [expr {$arrival + 30.0 + 0.1 * $distance}]
            }
        }
        if {[sram_source $block $name $best]} {
            dict set sram_source $name $best
            dict set sram_estimate $name $best_estimate
            incr moved
        }
    }
    if {$moved == 0} {
        break
    }
    estimate_parasitics -placement
    dict for {name peers} $::sram_clock_peers {
        set arrival [late_arrival [[$block findInst $name] findITerm clk]]
        set source  [dict get $sram_source $name]
        dict set sram_measured $name $source $arrival
        dict set sram_bias $name [expr {$arrival - [dict get $sram_estimate $name]}]
        puts [format "clock: round %d %-36s from %-40s target %6.1f ps, arrival %6.1f ps" \
            $round $name $source [dict get $sram_targets $name] $arrival]
    }
}

set moved 0
dict for {name peers} $::sram_clock_peers {
    set target [dict get $sram_targets $name]
    set best   ""
    dict for {net_name arrival} [dict get $sram_measured $name] {
        if {$best eq "" || abs($arrival - $target) < $best_error} {
            set best $net_name
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    incr moved [sram_source $block $name $best]
}
estimate_parasitics -placement
dict for {name peers} $::sram_clock_peers {
    set arrival [late_arrival [[$block findInst $name] findITerm clk]]
    puts [format "clock: %-36s from %-40s target %6.1f ps, arrival %6.1f ps" $name \
        [[[[sram_buffer $block $name] findITerm A] getNet] getName] [dict get $sram_targets $name] $arrival]
}

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------
source $::env(WETHERBY_ROOT)/flow/scan_reorder.tcl
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------------------------
# Slew repair
# ------------------------------------------------------------------------------
# The chains were stitched again above, and their new long nets would
# otherwise reach global route with slew misses, where each repair reroutes
# a net and took an hour without ending (variant base). The chains were
# rewired in the database, which leaves the estimated parasitics stale.
estimate_parasitics -placement
repair_design_helper
detailed_placement

# ------------------------------------------------------------------------------
# Leaf arrivals at global-route parasitics
# ------------------------------------------------------------------------------
# The tree's leaves are balanced in functional mode with the routed detours
# in view (flow/clock_balance.tcl); leaves later than the 90th percentile
# keep their arrival.
source $::env(WETHERBY_ROOT)/scripts/clock_trees.tcl
set ::clock_balance_quantile  0.90
set ::clock_balance_sram_lead $sram_lead
set_case_analysis 0 [get_ports test_mode]
source $::env(WETHERBY_ROOT)/flow/clock_balance.tcl
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------------------------
# Shift clocks into the root muxes
# ------------------------------------------------------------------------------
# Measured at the same global-route parasitics, each batch of buffers
# routed before the next reading (::shift_global_route).
set ::shift_global_route 1
global_route -start_incremental
source $::env(WETHERBY_ROOT)/flow/shift_balance.tcl
global_route -end_incremental
detailed_placement

# ------------------------------------------------------------------------------
# Constraints against the balanced tree
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which exists only after the tree is built, so the constraints are read
# again (ORFS has dropped SDC_FILE by this step), and only here: read before
# the balance, as up to cts-18, they referred the ports to a register that
# the balance then left 73 ps ahead of the receive unit's input registers at
# FF, and the repair after global route took 5,365 hold endpoints, the worst
# of them those inputs (route-20). The stage's SDC, which the later stages
# read, carries this reference.
set ::clock_tree_built 1
read_sdc $::env(WETHERBY_SDC)

# The database before repair is kept, so that repair can be studied and
# run again without the tree.
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The tree is balanced for global-route parasitics, against which the
# placement estimate reads up to 140 ps of false skew, so nothing is
# repaired here: setup is repaired after global route by the flow's own step
# with the same parasitics, and hold in the ECO stage on the extracted
# design once its clock leaves are tuned (flow/route_repair.tcl,
# flow/eco.tcl). The stage's reports read the tree with placement
# parasitics.
