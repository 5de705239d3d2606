# ==============================================================================
# scan.tcl    Shift groups and scan enables found by tracing
# ==============================================================================
# A flip-flop belongs to the shift group whose root mux drives its clock,
# through clock gates, buffers and inverters. The fabric-domain registers hang
# on u_fabric_mux and belong to group 1. Registers clocked straight from
# test_clk (the divider) make the test clocks, and the scan-enable registers
# launch their group's enable; neither takes part in scan.

# Instance that a clock net comes from: a root mux, a shift buffer or a port
proc clock_root {net} {
    set key [$net getId]
    if {[info exists ::scan_clock_root($key)]} {
        return $::scan_clock_root($key)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "scan: clock net [$net getName] has no driver"
        }
        set root "port:[[lindex $bterms 0] getName]"
    } else {
        set inst   [$driver getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_test\.(.*\.)?(u_core_mux|u_fabric_mux|u_shift_buffer)\.u_cell$} $name]} {
            set root $name
        } elseif {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            error "scan: clock net [$net getName] is driven by $name ($master)"
        }
    }
    set ::scan_clock_root($key) $root
    return $root
}

# {group domain} of a flip-flop, or {} for the test clock registers
proc scan_group {inst} {
    if {[regexp {^u_test\.g_group\\?\[\d\\?\]\.scan_enable_q} [$inst getName]]} {
        return {}
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[regexp {^u_test\.g_group\\?\[(\d)\\?\]\.u_core_mux\.u_cell$} $root -> group]} {
        return [list $group core]
    }
    if {[regexp {^u_test\.u_fabric_mux\.u_cell$} $root]} {
        return [list 1 fabric]
    }
    if {[regexp {u_shift_buffer\.u_cell$} $root] || $root eq "port:test_clk"} {
        return {}
    }
    error "scan: [$inst getName] is clocked from $root"
}

# True if the net comes from the port through at most seven buffers or
# inverters, or ::from_port_depth less one where that is set. Synthesis may
# gate group 3's enable with a NOR on test_mode inverted behind three
# buffers, since that register's true output feeds no other group.
proc from_port {net port} {
    set depth [expr {[info exists ::from_port_depth] ? $::from_port_depth : 8}]
    for {set level 0} {$level < $depth} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} $master]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return 0
        }
        set net $next
    }
    return 0
}

# Group enable net: the AND of the group's scan-enable register and
# test_mode, found forward from that register
proc group_enable_net {group} {
    set block [ord::get_db_block]
    set pattern [format {^u_test\.g_group\\?\[%d\\?\]\.scan_enable_q} $group]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 1} {
        error "scan: found [llength $flops] scan-enable registers for group $group"
    }
    set frontier {}
    foreach iterm [[lindex $flops 0] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
                    continue
                }
                set output ""
                set gated 0
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} {
                        set output [$pin getNet]
                    } elseif {[$pin isInputSignal] && [$pin getNet] ne "NULL"
                              && [from_port [$pin getNet] test_mode]} {
                        set gated 1
                    }
                }
                if {$output eq "" || $output eq "NULL"} {
                    continue
                }
                if {$gated} {
                    return $output
                }
                lappend next $output
            }
        }
        set frontier $next
    }
    error "scan: no test_mode gate after the scan-enable register of group $group"
}
