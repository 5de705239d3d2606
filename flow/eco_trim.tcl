# ==============================================================================
# eco_trim.tcl    Last clock, slew and timing fixes on the routed design
# ==============================================================================
# Run by mk/eco.mk through the ORFS 'run' target of the -trim variant. Its
# source is the -eco variant, the design after the ECO's repair step, routed
# and extracted. Unlike the two steps before it, this one routes only the
# nets that it changes, so that the clock tree's other wires, and with them
# the arrivals measured here, stay as they are.

source $::env(SCRIPTS_DIR)/util.tcl

set root    $::env(WETHERBY_ROOT)
set source  $::env(WETHERBY_ECO_SOURCE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
set eco_label trim
file mkdir $reports
source $root/flow/eco_procs.tcl
source $root/flow/eco_hold_procs.tcl
source $root/scripts/clock_trees.tcl
source $root/flow/clock_leaf_procs.tcl

# ------------------------------------------------------------------------------
# Libraries, parasitics and constraints
# ------------------------------------------------------------------------------
set block [eco_load $source]

eco_constraints $root
sta::worst_slack_cmd max
sta::worst_slack_cmd min
summary loaded "[llength [$block getInsts]] instances, [sta::endpoint_violation_count max] setup and\
 [sta::endpoint_violation_count min] hold failures; [slack_summary]"

remove_fillers
global_route -start_incremental
set before [cell_states $block]

# ------------------------------------------------------------------------------
# Early clock leaves
# ------------------------------------------------------------------------------
# The registers must lie within 50 ps of the mean clock arrival at every
# corner (Wetherby-RFE Specification, section 8.2). After the ECO's clock
# step and its whole route, rc-3 still had whole leaves up to 64 ps early at
# SS and 47 ps at FF, and none later than 31 ps. A leaf whose registers
# lie more than 40 ps from the mean at SS or FF gets a copy of its leaf
# buffer on its load side, each copy about 25 ps at SS and 13 ps at FF, the
# fewest that bring it within 38 ps. The buffer's input net, a tree net
# with other leaves on it, keeps its wire.
set trim_bound  40.0
set trim_goal   38.0
set step_slow   25.2
set step_fast   13.2
set most_copies 3

proc leaf_range {sinks} {
    set slow {}
    set fast {}
    foreach iterm $sinks {
        set arrival [clock_arrival $iterm core_clk]
        lappend fast [lindex $arrival 2]
        lappend slow [lindex $arrival 3]
    }
    return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
        [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

set leaves [dict create]
set leaf_means [dict create]
set weight 0
set sum_slow 0.0
set sum_fast 0.0
dict for {name leaf} [balance_leaves $block] {
    lassign $leaf kind sinks
    if {$kind ne "register"} {
        continue
    }
    set count [llength $sinks]
    dict set leaves $name [leaf_range $sinks]
    set leaf_slow [balance_arrival $sinks late]
    set leaf_fast [balance_arrival $sinks early]
    dict set leaf_means $name [list $leaf_slow $leaf_fast]
    incr weight $count
    set sum_slow [expr {$sum_slow + $count * $leaf_slow}]
    set sum_fast [expr {$sum_fast + $count * $leaf_fast}]
}
if {$weight == 0} {
    utl::error FLW 920 "eco_trim: no register leaf found"
}
set mean_slow [expr {$sum_slow / $weight}]
set mean_fast [expr {$sum_fast / $weight}]

proc leaf_error {range copies} {
    lassign $range slow_low slow_high fast_low fast_high
    set slow [expr {$copies * $::step_slow - $::mean_slow}]
    set fast [expr {$copies * $::step_fast - $::mean_fast}]
    return [tcl::mathfunc::max [expr {abs($slow_low + $slow)}] [expr {abs($slow_high + $slow)}] \
        [expr {abs($fast_low + $fast)}] [expr {abs($fast_high + $fast)}]]
}

set plan [dict create]
dict for {name range} $leaves {
    if {[leaf_error $range 0] <= $trim_bound} {
        continue
    }
    set best 0
    for {set copies 1} {$copies <= $most_copies} {incr copies} {
        if {[leaf_error $range $copies] < [leaf_error $range $best]} {
            set best $copies
        }
        if {[leaf_error $range $copies] <= $trim_goal} {
            set best $copies
            break
        }
    }
    if {$best > 0} {
        dict set plan $name $best
    }
}

# The leaf net's loads move to a new net behind each copy
proc leaf_copy {block name index} {
    set leaf   [$block findInst $name]
    set output [[$leaf findITerm Y] getNet]
    set loads  {}
    while {1} {
        set loads {}
        set next ""
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[string match clktrim_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set output [[$next findITerm Y] getNet]
    }
    lassign [$leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    # insert_buffer appends a number to both names
    set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clktrim_$index -net_name clktrim_net_$index]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
}

set copies 0
dict for {name count} $plan {
    for {set i 0} {$i < $count} {incr i} {
        leaf_copy $block $name [incr copies]
    }
}
summary leaves [format "%d register leaves, mean %.1f ps at SS and %.1f at FF; %d leaves over %.0f ps,\
 %d copies" [dict size $leaves] $mean_slow $mean_fast [dict size $plan] $trim_bound $copies]

# ------------------------------------------------------------------------------
# Clock pins on long tree nets
# ------------------------------------------------------------------------------
# Clock pins must see at most 60 ps of slew at TT. On rc-3 eleven did not,
# all on nets of the upper tree that drive a few registers far from the
# rest (up to 115 ps at TT, 121 ps at SS; the two corners lie within 10%
# on such wires). Registers over 52 ps at SS on a net where one is over
# 62 ps move to the nearest leaf of the same tree within 30 um whose
# arrival lies near the mean. The rest get a buffer at the middle of each
# cluster of them, clusters being registers within 25 um of their first.
# A buffer there made such registers 25 to 40 ps later at SS in a first
# run of this step, since its input sees the long wire, so moving them is
# tried first. A register that stands alone is moved, cell and clock, next
# to the nearest such leaf wherever it lies: in trim-3 a buffer made
# u_test.g_group[0].scan_enable_q, 80 um from its tree, 63 ps late at SS.
set split_slew  62.0
set far_slew    52.0
set cluster_um  25.0
set reparent_um 30.0
set split_cell  BUFx4_ASAP7_75t_L

# The first cell above a buffer that is not a buffer: a clock gate, a root
# mux or, as a name, the net of a port
proc tree_root {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [balance_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set inst $driver
    }
}

# Leaves left as they were, by tree
set candidates [dict create]
dict for {name means} $leaf_means {
    if {[dict exists $plan $name]} {
        continue
    }
    lassign $means leaf_slow leaf_fast
    if {abs($leaf_slow - $mean_slow) > 25.0 || abs($leaf_fast - $mean_fast) > 20.0} {
        continue
    }
    set inst [$block findInst $name]
    dict lappend candidates [tree_root $inst] [list $inst [$inst getLocation]]
}

proc nearest_leaf {candidates root iterm limit} {
    if {![dict exists $candidates $root]} {
        return ""
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance $limit
    foreach candidate [dict get $candidates $root] {
        lassign $candidate inst location
        set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) \
            / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Registers with no other far register within reach
proc lone_registers {iterms reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set alone {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set near 0
        foreach other $iterms {
            lassign [[$other getInst] getLocation] x1 y1
            if {$other ne $iterm && (abs($x - $x1) + abs($y - $y1)) / double($dbu) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend alone $iterm
        }
    }
    return $alone
}

set reparented 0
set relocated 0
set split_nets 0
set split_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set far {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
                || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set slew [pin_slew $iterm]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $far_slew} {
            lappend far $iterm
        }
    }
    if {$worst <= $split_slew} {
        continue
    }
    set root [tree_root [balance_driver $net]]
    set left {}
    foreach iterm $far {
        set leaf [nearest_leaf $candidates $root $iterm $reparent_um]
        if {$leaf eq ""} {
            lappend left $iterm
            continue
        }
        $iterm disconnect
        $iterm connect [[$leaf findITerm Y] getNet]
        incr reparented
    }
    set clusters {}
    set alone [lone_registers $left $cluster_um]
    foreach iterm $left {
        if {[lsearch -exact $alone $iterm] >= 0} {
            set leaf [nearest_leaf $candidates $root $iterm 1e9]
            if {$leaf ne ""} {
                set inst [$iterm getInst]
                lassign [$leaf getLocation] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                $iterm disconnect
                $iterm connect [[$leaf findITerm Y] getNet]
                incr relocated
                continue
            }
        }
        lassign [[$iterm getInst] getLocation] x y
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [lindex $clusters $i] x0 y0 members
            if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) <= $cluster_um} {
                lset clusters $i [list $x0 $y0 [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $x $y [list $iterm]]
        }
    }
    foreach cluster $clusters {
        set members [lindex $cluster 2]
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set index [incr split_buffers]
        set buffer [insert_buffer -buffer_cell $split_cell -load_pins $pins \
            -location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]] \
            -buffer_name clksplit_$index -net_name clksplit_net_$index]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    }
    incr split_nets
}
summary split "$split_nets clock nets over [format %.0f $split_slew] ps at SS: $reparented registers moved to\
 a leaf, $relocated placed beside one, $split_buffers buffers"

# ------------------------------------------------------------------------------
# Launch clocks of failing outputs
# ------------------------------------------------------------------------------
# On rc-3, output setup missed by 21.7 ps at SS on 30 transmit outputs, all
# launched by u_transmit.g_port[1].read_pointer_q through its buffer tree
# into the 576-bit stage multiplexer, and sizing in the ECO's repair step
# had not closed them. A register that launches a failing output path
# takes its clock from the input of its clock buffer, about 30 ps earlier
# at SS, where it then stays within 38 ps of the mean arrival.
set launch_moved {}
foreach end [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 \
        -group_path_count 500 -endpoint_path_count 1] {
    if {![[get_property $end endpoint] is_top_level_port]} {
        continue
    }
    set output [sta::sta_to_db_pin [get_property $end startpoint]]
    if {$output eq "NULL" || $output eq ""} {
        continue
    }
    set start [[$output getInst] findITerm CLK]
    if {$start eq "NULL" || [lsearch -exact $launch_moved [[$start getInst] getName]] >= 0} {
        continue
    }
    set driver [balance_driver [$start getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set arrival [clock_arrival $start core_clk]
    set above   [[$driver findITerm A] getNet]
    set gain_slow [expr {[lindex $arrival 3] - [lindex [clock_arrival [$driver findITerm A] core_clk] 3]}]
    set gain_fast [expr {[lindex $arrival 2] - [lindex [clock_arrival [$driver findITerm A] core_clk] 2]}]
    if {[lindex $arrival 3] - $gain_slow - $mean_slow < -$trim_goal
            || [lindex $arrival 2] - $gain_fast - $mean_fast < -$trim_goal} {
        puts "trim: launch [[$start getInst] getName]: [format %.1f $gain_slow] ps earlier would leave the skew bound"
        continue
    }
    $start disconnect
    $start connect $above
    lappend launch_moved [[$start getInst] getName]
    puts [format "trim: launch %s: clock from %s, %.1f ps earlier at SS, %.1f at FF" \
        [[$start getInst] getName] [$above getName] $gain_slow $gain_fast]
}
summary launch "[llength $launch_moved] registers of failing outputs clocked earlier; [slack_summary]"

# ------------------------------------------------------------------------------
# Slew on signal nets
# ------------------------------------------------------------------------------
# Every pin must see at most 320 ps at every corner. On rc-3 eight pins at SS
# did not (up to 349 ps), the worst at a delay cell of the hold repair that
# drives 15 fF. The driver of each net with a pin over 300 ps at SS is
# swapped for the next stronger cell of its family and threshold, a delay
# cell for BUFx2 of its threshold; hold repair below restores what the
# swap takes from hold. A register, which has no stronger cell, gets a
# buffer beside it.
set slew_limit  300.0
set slew_buffer BUFx4_ASAP7_75t_R

set drivers [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
        set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    if {$driver ne "" && $worst > $slew_limit} {
        dict set drivers [$driver getName] $worst
    }
}
set swapped {}
dict for {name worst} $drivers {
    set inst [$block findInst $name]
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
        # a register's output: a buffer beside it takes the net
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell $slew_buffer -net [get_nets [$output getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name slew_buffer -net_name slew_net]
        puts "trim: slew [format %.1f $worst] ps on the net of $name ([[$inst getMaster] getName]):\
 [[sta::sta_to_db_inst $buffer] getName] added"
        lappend swapped $name
        continue
    }
    puts "trim: slew [format %.1f $worst] ps on the net of $name: [[$inst getMaster] getName] to $master"
    replace_cell $name $master
    lappend swapped $name
}
summary slew "[dict size $drivers] nets over [format %.0f $slew_limit] ps at SS, [llength $swapped] drivers swapped;\
 [slack_summary]"

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
# The changed nets are estimated from their placement, the rest read from
# the SPEF. In a first run of this step the extracted result read setup 20 ps
# and hold 11 ps worse than this session's estimates, on outputs whose port
# budget counts from a register near the mean clock arrival (which the
# leaf changes move) and on registers behind the new clock buffers.
set setup_margin 10
set hold_margin  10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
summary setup [slack_summary]

foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L SL} {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$vt]
    }
}
if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_buffer_percent 0.5 -verbose} message]} {
    puts "trim: hold repair stopped: $message"
}
summary repaired [slack_summary]

# Endpoint cells are numbered after every hold cell already in the design
set first 950000
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName]  -> number] && $number >= $first} {
        set first [expr {$number + 1}]
    }
}
lassign [hold_fix_endpoints $hold_margin $setup_margin $first] fixed_pins fixed_cells unmended
summary holdfix "$fixed_pins endpoints short of hold, $fixed_cells delay cells on their pins;\
 [llength $unmended] still failing"
lassign [hold_share $block] hold_cells hold_area logic_area
set hold_percent [expr {100.0 * $hold_area / $logic_area}]
if {$hold_percent >= 8.0} {
    utl::error FLW 921 [format "hold buffers take %.2f%% of cell area, over the 8%% bar" $hold_percent]
}
summary hold [format "%d hold buffers, %.2f%% of cell area; %s" $hold_cells $hold_percent [slack_summary]]

# ------------------------------------------------------------------------------
# Legalization, routing of the changed nets and results
# ------------------------------------------------------------------------------
set locked [eco_legalize $block $before]
summary placed "$locked cells locked, [expr {[llength [$block getInsts]] - $locked}] free"
set changed [eco_changed_nets $before [cell_states $block]]
set destroyed [destroy_wires $block $changed]
summary unwired "[llength $changed] nets changed, $destroyed wires destroyed"

# Routing only the changed nets stopped at 339 violations in a first run of
# this step (trim-1), from its 3rd pass to its 20th, mostly shorts of
# untouched wires with the pins and wires of the new cells, and routing the
# nets named in them again in the same session ended at the same violations
# (trim-2). In a session of its own, which builds the router's pin access
# afresh, the same reroute ended at 0 in four passes. So the design is
# written as routed, violations and all, and flow/eco_trim_route.tcl routes
# those nets again.
eco_route $block $reports 6_0_trim 0
eco_write $results $source
