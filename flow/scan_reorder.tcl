# ==============================================================================
# scan_reorder.tcl    Scan chains regrouped by clock leaf after the tree
# ==============================================================================
# Chains stitched by location step between leaves of the tree at almost
# every flop, and leaves differ in arrival by up to 200 ps, so at the fast
# corner about 4,800 scan inputs missed hold. Each chain keeps its flops and
# its ends at the ports, but takes its flops leaf by leaf: the leaves in a
# serpentine over their centres, as the chain was stitched, and the flops of
# a leaf in a serpentine of their own. Only the hops between leaves then see
# skew. Ordering the leaves by arrival instead made every hop hold-safe, but
# sent the chains across the macro columns and overflowed M6 (run cts-8).
# Synchronizer pairs stay together. In group 1's chains the fabric-domain
# flops follow the first core_clk flop, so that both ends of every chain
# stay on core_clk in functional mode: scan_in's budget counts from a
# core_clk leaf, and into a fabric flop it overran the 1 ns crossing bound
# by 299 ps (run cts-9).

source $::env(WETHERBY_ROOT)/flow/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  20.0

proc leaf_arrival {inst} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "scan_reorder: no clock arrival at [$inst getName]"
    }
    return $value
}

# The load that leads from a chain's last flop to its scan_out port: the
# port itself or the input of the buffer chain in front of it. The walk
# stops at a net with other loads: placement repair shares buffers between
# the last flop's functional loads and the port, and moving such a buffer
# to the new last flop took those loads with it (18 registers of run cts-9
# differed from the synthesized netlist). Only the port's own branch moves.
proc scan_out_sink {block index last} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net  [$port getNet]
    set sink $port
    while {1} {
        set driver ""
        set loads  [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$driver eq ""} {
            error "scan_reorder: scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {$inst eq $last || $loads > 1} {
            return [list $sink $net]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "scan_reorder: scan_out\[$index\] is driven by [$inst getName]"
        }
        set sink [$inst findITerm A]
        set net  [$sink getNet]
    }
}

array unset ::scan_clock_root

# Items {x y arrival payload} in rows of the given height, alternately west
# to east and east to west
proc serpentine_order {items band} {
    set keyed {}
    foreach item $items {
        set row [expr {int(floor([lindex $item 1] / $band))}]
        set along [expr {$row % 2 == 0 ? [lindex $item 0] : -[lindex $item 0]}]
        lappend keyed [list $row $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}


# ------------------------------------------------------------------------------
# Chains as they stand
# ------------------------------------------------------------------------------
# Traced from each scan_in port through buffers to the scan inputs, so that
# a rerun of this stage starts from the stitched netlist whatever the
# description file holds.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set chains [dict create]
for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_reorder: no net on scan_in\[$index\]"
    }
    set net [$port getNet]
    set members {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan_reorder: chain $index forks after [llength $members] flops"
        }
        set flop [lindex $next 0]
        lappend members $flop
        if {[llength $members] > 20000} {
            error "scan_reorder: chain $index does not end"
        }
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $members] == 0} {
        error "scan_reorder: chain $index has no flop"
    }
    dict set chains $index $members
}

# ------------------------------------------------------------------------------
# New order and stitching
# ------------------------------------------------------------------------------
set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $description "# chain position instance (SI from the previous QN, so each stage inverts)"
dict for {index members} $chains {
    set first [lindex $members 0]
    set last  [lindex $members end]
    set in_net [[$first findITerm SI] getNet]
    lassign [scan_out_sink $block $index $last] out_sink out_net

    # Units: one flop, or a synchronizer's two stages
    set head {}
    set leaves [dict create]
    for {set i 0} {$i < [llength $members]} {incr i} {
        set inst [lindex $members $i]
        set unit [list $inst]
        if {[regexp {\.stage1_q} [$inst getName]]} {
            incr i
            lappend unit [lindex $members $i]
        }
        if {[lindex [scan_group $inst] 1] eq "fabric"} {
            lappend head $unit
            continue
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend leaves $leaf [list $x $y [leaf_arrival $inst] $unit]
    }

    # Leaves in a serpentine over their centres, and units likewise in each
    set centres {}
    dict for {leaf units} $leaves {
        set x 0.0
        set y 0.0
        foreach unit $units {
            set x [expr {$x + [lindex $unit 0]}]
            set y [expr {$y + [lindex $unit 1]}]
        }
        lappend centres [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}] 0.0 $leaf]
    }
    set order {}
    foreach centre [serpentine_order $centres [expr {$band * $dbu}]] {
        foreach unit [serpentine_order [dict get $leaves [lindex $centre 3]] [expr {$band / 4.0 * $dbu}]] {
            lappend order [lindex $unit 3]
        }
    }
    if {[llength $head] > 0} {
        set order [linsert $order 1 {*}$head]
    }

    # Rewire the scan inputs and the scan_out load
    set net $in_net
    set position 0
    foreach unit $order {
        foreach flop $unit {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$flop findITerm QN] getNet]
            puts $description "$index $position [$flop getName]"
            incr position
        }
    }
    if {$position != [llength $members]} {
        error "scan_reorder: chain $index has $position flops after reordering, [llength $members] before"
    }
    if {$net ne $out_net} {
        $out_sink disconnect
        $out_sink connect $net
    }
    puts [format "scan_reorder: chain %2d  %5d flops over %4d leaves" $index $position [dict size $leaves]]
}
close $description
