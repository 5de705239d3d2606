# ==============================================================================
# shift_balance.tcl    Shift clock delay ahead of the root muxes
# ==============================================================================
# The tree builder balances the group trees for core_clk alone, so the shift
# clocks reach the four groups and the fabric registers up to 370 ps apart at
# the slow corner (run cts-9). A string of buffers on each shift clock's way
# into its root mux brings the middle of every tree's late arrivals to the
# latest tree's, so that successive groups clock 2.5 ns apart at the flops.
# Late arrivals are taken from the slow corner, which sets them when both
# corners are loaded. The design must be loaded with the shift clocks
# defined and propagated and with parasitics, and scripts/clock_trees.tcl
# sourced. The new buffers are placed at the mux and left for the caller to
# legalize and route.

set ::shift_buffer_cell BUFx2_ASAP7_75t_R
# The muxes are AO22 cells with the shift clock on B1.
set shift_trees {
    group0 u_test.g_group[0].u_core_mux.u_cell shift_clk0
    group1 u_test.g_group[1].u_core_mux.u_cell shift_clk1
    group2 u_test.g_group[2].u_core_mux.u_cell shift_clk2
    group3 u_test.g_group[3].u_core_mux.u_cell shift_clk3
    fabric u_test.u_fabric_mux.u_cell          shift_clk1
}

# The path iterator sees only arrivals already searched, so each reading
# first brings the search up to date after the last edit.
proc late_latency {pin clock} {
    sta::worst_slack_cmd max
    set arrival [clock_arrival $pin $clock]
    if {$arrival eq ""} {
        error "shift: $clock does not reach [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    return [lindex $arrival 3]
}

# Each timing update after an edit of the clock network takes up to a minute
# in the flow, so the buffers are inserted in batches: one to measure the
# step, then the estimated number, then one at a time while short.
proc insert_shift_buffers {tree pin pin_name location count} {
    for {set i 0} {$i < $count} {incr i} {
        set name shift_delay_${tree}_[incr ::shift_buffer_count($tree)]
        insert_buffer -buffer_cell $::shift_buffer_cell -load_pins [sta::find_pin $pin_name] \
            -location $location -buffer_name $name -net_name $name
        lappend ::shift_changed_nets $name
    }
}

# ------------------------------------------------------------------------------
# Middle of each tree's late arrivals
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set shift_middle [dict create]
foreach {tree mux_name clock} $shift_trees {
    set mux [find_instance $block $mux_name]
    set latencies {}
    foreach sink [tree_sinks [$mux findITerm Y]] {
        lassign $sink kind pin
        if {$kind eq "register"} {
            lappend latencies [late_latency $pin $clock]
        }
    }
    if {[llength $latencies] == 0} {
        error "shift: $tree reaches no register"
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    dict set shift_middle $tree [expr {($low + $high) / 2.0}]
    puts [format "shift: %-7s %5d registers, late latency %7.1f to %7.1f ps" $tree [llength $latencies] $low $high]
}
set shift_target [tcl::mathfunc::max {*}[dict values $shift_middle]]

# ------------------------------------------------------------------------------
# Buffers at each mux's shift clock input
# ------------------------------------------------------------------------------
# Buffers are added until the next would overshoot by more than it falls
# short. The first step is a guess.
set ::shift_changed_nets {}
foreach {tree mux_name clock} $shift_trees {
    set mux     [find_instance $block $mux_name]
    set pin     [$mux findITerm B1]
    set pin_name "[$mux getName]/[[$pin getMTerm] getName]"
    set needed   [expr {$shift_target - [dict get $shift_middle $tree]}]
    # Fails where B1 does not carry the shift clock
    set start    [late_latency $pin $clock]
    set added    0.0
    set step     20.0
    set count    0
    set ::shift_buffer_count($tree) 0
    lassign [$mux getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
                       [expr {$y / double([$block getDbUnitsPerMicron])}]]
    lappend ::shift_changed_nets [[$pin getNet] getName]
    if {$needed > $step / 2.0} {
        insert_shift_buffers $tree $pin $pin_name $location 1
        set step [expr {[late_latency $pin $clock] - $start}]
        set count [expr {max(1, round($needed / $step))}]
        insert_shift_buffers $tree $pin $pin_name $location [expr {$count - 1}]
        set added [expr {[late_latency $pin $clock] - $start}]
        set step  [expr {$added / $count}]
        while {$needed - $added > $step / 2.0} {
            insert_shift_buffers $tree $pin $pin_name $location 1
            incr count
            set added [expr {[late_latency $pin $clock] - $start}]
            if {$count >= 40} {
                error "shift: $tree still $needed ps short after $count buffers"
            }
        }
    }
    puts [format "shift: %-7s middle %7.1f ps, target %7.1f ps, %2d buffers, %+6.1f ps at %s" \
        $tree [dict get $shift_middle $tree] $shift_target $count $added $pin_name]
}

# ------------------------------------------------------------------------------
# Scan-enable registers on their group's tree
# ------------------------------------------------------------------------------
# Each group's scan-enable register launches the enable into the group's own
# flip-flops on the same shift edge. On the shift clock ahead of the root mux
# it led the flops by the tree's whole latency (747 ps in route-11), which
# is a hold race at every SE pin, so it moves onto the leaf of its group's
# tree nearest to it, past no clock gate, and is placed at the leaf's
# buffer for the caller to legalize. In functional mode that leaf carries
# core_clk, where the register's output is masked by test_mode.
# The edit is made once every string is in, and the parasitics are
# estimated again before the next timing query.
proc nearest_leaf {root_pin location} {
    lassign $location x y
    set best ""
    set best_distance 0
    set nets [list [$root_pin getNet]]
    set visited [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        set driver ""
        set registers 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                continue
            }
            set cell [[[$pin getInst] getMaster] getName]
            if {[regexp {^(DFF|SDF)} $cell] && [[$pin getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[regexp {^BUF} $cell]} {
                foreach out [[$pin getInst] getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        if {$registers == 0 || $driver eq ""} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

foreach group {0 1 2 3} {
    set enable [find_instance $block "u_test.g_group\[$group\].scan_enable_q\$_DFF_P_"]
    set mux    [find_instance $block "u_test.g_group\[$group\].u_core_mux.u_cell"]
    set leaf   [nearest_leaf [$mux findITerm Y] [$enable getLocation]]
    if {$leaf eq ""} {
        error "shift: no ungated leaf in group $group's tree"
    }
    set enable_clock [$enable findITerm CLK]
    $enable_clock disconnect
    $enable_clock connect $leaf
    foreach pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} {
            $enable setLocation {*}[[$pin getInst] getLocation]
        }
    }
    lappend ::shift_changed_nets [$leaf getName]
    puts "shift: [$enable getName] clocked from [$leaf getName]"
}
estimate_parasitics -placement
