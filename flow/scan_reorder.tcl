# ==============================================================================
# scan_reorder.tcl    Scan chains reordered by clock leaf after the tree
# ==============================================================================
# Chains stitched by location pass between leaves of the tree whose arrivals
# differ by up to 200 ps, and at the fast corner about 4,800 scan inputs
# then missed hold. Each chain keeps its flops and its ends at the ports, but
# its flops are taken leaf by leaf, latest leaf first, so that every hop
# between leaves runs from a later clock to an earlier one. Synchronizer
# pairs stay together, and the fabric-domain flops keep their place at the
# head of group 1's chains.

source $::env(WETHERBY_ROOT)/flow/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_arrival {inst} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "scan_reorder: no clock arrival at [$inst getName]"
    }
    return $value
}

# The load that leads from a chain's last flop to its scan_out port: the
# port itself or the input of the buffer chain in front of it
proc scan_out_sink {block index last} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net  [$port getNet]
    set sink $port
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan_reorder: scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {$inst eq $last} {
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

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
set chains [dict create]
set description [open $::env(RESULTS_DIR)/scan_chains.txt r]
while {[gets $description line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    # Names keep the netlist's escaped brackets, so the line is not a list
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> index position name]} {
        error "scan_reorder: unparsed line '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan_reorder: no instance $name"
    }
    dict lappend chains $index $inst
}
close $description
if {[dict size $chains] != 16} {
    error "scan_reorder: [dict size $chains] chains in scan_chains.txt, 16 expected"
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
        dict lappend leaves $leaf [list $x $y [clock_arrival $inst] $unit]
    }

    # Leaves by mean arrival, latest first, and units by location in each
    set keyed {}
    dict for {leaf units} $leaves {
        set sum 0.0
        foreach unit $units {
            set sum [expr {$sum + [lindex $unit 2]}]
        }
        lappend keyed [list [expr {$sum / [llength $units]}] $units]
    }
    set order $head
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
        foreach unit [lsort -integer -index 1 [lsort -integer -index 0 [lindex $entry 1]]] {
            lappend order [lindex $unit 3]
        }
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
