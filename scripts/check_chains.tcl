# ==============================================================================
# check_chains.tcl    Scan chains traced through the layout database
# ==============================================================================
# Usage: WETHERBY_ODB=6_final.odb openroad -exit scripts/check_chains.tcl
# Prints one line 'check scan-chains PASS|FAIL ...' and exits 0 once it has
# judged; an error while tracing ends the run without a verdict line.

read_db $::env(WETHERBY_ODB)
set block [ord::get_db_block]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "scan-chains: $text"
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Shift group of a flop
# ------------------------------------------------------------------------------
# Back from the clock pin through clock gates, buffers and inverters to a
# group root mux. The fabric-domain root mux belongs to group 1.
proc clock_group {net} {
    if {$net eq "NULL"} {
        return "none, clock pin open"
    }
    set key [$net getId]
    if {[info exists ::group_of($key)]} {
        return $::group_of($key)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" && [llength [$net getBTerms]]} {
        set group "port [[lindex [$net getBTerms] 0] getName]"
    } elseif {$driver eq ""} {
        set group "none, [$net getName] undriven"
    } else {
        set name [$driver getName]
        if {[regexp {^u_test\.g_group\\?\[(\d)\\?\]\.u_core_mux\.u_cell$} $name -> index]} {
            set group $index
        } elseif {$name eq "u_test.u_fabric_mux.u_cell"} {
            set group 1
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set group [clock_group [[$driver findITerm CLK] getNet]]
        } elseif {[is_repeater $driver]} {
            set group [clock_group [[$driver findITerm A] getNet]]
        } else {
            set group "cell $name"
        }
    }
    set ::group_of($key) $group
    return $group
}

# ------------------------------------------------------------------------------
# Next stage of a chain
# ------------------------------------------------------------------------------
# The scan inputs and scan output ports that a net reaches through buffers
# and inverters. Functional loads and ports are passed over.
proc chain_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    set depth 0
    while {[llength $nets] && $depth < 32} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                    lappend ports [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend flops $inst
                } elseif {[is_repeater $inst]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set nets $next
        incr depth
    }
    return [list $flops $ports]
}

# ------------------------------------------------------------------------------
# Flops of the design
# ------------------------------------------------------------------------------
set scan_flops {}
set plain_flops {}
set first_stages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
        if {[regexp {\.u_\w*sync\.stage1_q} [$inst getName]]} {
            lappend first_stages [$inst getName]
        }
    } else {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $scan_flops] == 0} {
    error "scan-chains: no SDFH scan flop in the database"
}
if {[llength $first_stages] == 0} {
    fault "no synchronizer first stage found by name (u_*sync.stage1_q)"
}

# Only the shift clock divider and the four scan-enable registers stay plain
set allowed {}
set unexpected {}
foreach name $plain_flops {
    if {[regexp {^u_test\.divider_j(0|1|0n|1n)\$} $name]
            || [regexp {^u_test\.g_group\\?\[\d\\?\]\.scan_enable_q\$} $name]} {
        lappend allowed $name
    } else {
        lappend unexpected $name
    }
}
puts "scan-chains: unscanned flops: [lsort $plain_flops]"
if {[llength $unexpected] || [llength $allowed] != 8} {
    fault "[llength $plain_flops] unscanned flops, expected the 4 divider and 4 scan-enable registers;\
        others [lrange $unexpected 0 5]"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set lengths {}
array set chain_of {}
for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "chain $chain: scan_in\[$chain\] drives nothing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set crossings 0
    while 1 {
        lassign [chain_loads $net] flops ports
        set here [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
        if {[llength $flops] == 0 && [llength $ports] == 1} {
            if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
                fault "chain $chain: ends at [lindex $ports 0]"
            }
            break
        }
        if {[llength $flops] != 1 || [llength $ports] != 0} {
            fault "chain $chain: after $here reaches [llength $flops] scan inputs and ports {$ports}"
            break
        }
        set flop [lindex $flops 0]
        set name [$flop getName]
        if {[info exists chain_of($name)]} {
            fault "chain $chain: meets $name, already in chain $chain_of($name)"
            break
        }
        set chain_of($name) $chain
        incr length
        set flop_group [clock_group [[$flop findITerm CLK] getNet]]
        if {$flop_group ne $group} {
            incr crossings
            if {$crossings <= 3} {
                fault "chain $chain: $name is clocked from group $flop_group, not group $group"
            }
        }
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain: $name drives nothing"
            break
        }
    }
    if {$crossings > 3} {
        fault "chain $chain: [expr {$crossings - 3}] more flops of another group"
    }
    if {$last ne "" && [$last getName] in $first_stages} {
        fault "chain $chain: ends on synchronizer first stage [$last getName]"
    }
    lappend lengths $length
}

set unchained {}
foreach inst $scan_flops {
    if {![info exists chain_of([$inst getName])]} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained]} {
    fault "[llength $unchained] SDFH flops in no chain [lrange $unchained 0 4]"
}

# ------------------------------------------------------------------------------
# Balance and verdict
# ------------------------------------------------------------------------------
# Spread is (longest - shortest) / longest, which is stricter than any
# chain's distance from the mean.
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {$spread > 2.0} {
    fault [format "chain lengths spread %.2f%%, limit 2%%" $spread]
}
puts "scan-chains: lengths $lengths"

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "check scan-chains %s 16 chains of %d to %d flops, spread %.2f%% (max-min)/max, limit 2%%;\
    %d of %d SDFH flops chained; unscanned %d test-clock registers and %d others; %d faults" \
    $verdict $shortest $longest $spread [array size chain_of] [llength $scan_flops] \
    [llength $allowed] [llength $unexpected] [llength $faults]]
