# ==============================================================================
# scan_description.tcl    Scan chain description traced from the final database
# ==============================================================================
# Usage: WETHERBY_ODB=6_final.odb WETHERBY_OUT=wetherby_scan_chains.txt
#        WETHERBY_ROOT=. openroad -exit scripts/scan_description.tcl
# Any chain that cannot be traced from scan_in to scan_out, or that mixes
# shift groups, stops the script without writing the file.

source $::env(WETHERBY_ROOT)/flow/scan.tcl

read_db $::env(WETHERBY_ODB)
set block [ord::get_db_block]

proc flat_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Next stage of a chain
# ------------------------------------------------------------------------------
# The scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inverters passed. Functional loads are
# passed over.
proc chain_loads {net} {
    set flops {}
    set ports {}
    set frontier [list [list $net 0]]
    for {set depth 0} {[llength $frontier] && $depth < 32} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                    lappend ports [list [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend flops [list $inst $inversions]
                } elseif {[is_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next [list $out [expr {$inversions + [is_inverter $inst]}]]
                    }
                }
            }
        }
        set frontier $next
    }
    return [list $flops $ports]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# cells($chain) lists {name parity_from_scan_in}. The parity counts the
# inverted outputs and inverters between scan_in and the cell's SI. The
# cell's stored value is the value at SI when it was clocked.
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_description: scan_in\[$chain\] drives nothing"
    }
    set net [$port getNet]
    set parity 0
    set cells($chain) {}
    set groups($chain) {}
    while 1 {
        lassign [chain_loads $net] flops ports
        if {[llength $flops] == 0 && [llength $ports] == 1} {
            lassign [lindex $ports 0] port_name inversions
            if {$port_name ne "scan_out\[$chain\]"} {
                error "scan_description: chain $chain ends at $port_name"
            }
            set out_parity($chain) [expr {($parity + $inversions) % 2}]
            break
        }
        if {[llength $flops] != 1 || [llength $ports] != 0} {
            error "scan_description: chain $chain forks after [llength $cells($chain)] cells"
        }
        lassign [lindex $flops 0] flop inversions
        set name [flat_name $flop]
        if {[info exists seen($name)]} {
            error "scan_description: chain $chain meets $name a second time"
        }
        set seen($name) $chain
        set parity [expr {($parity + $inversions) % 2}]
        lappend cells($chain) [list $name $parity]
        set group [lindex [scan_group $flop] 0]
        if {$group ni $groups($chain)} {
            lappend groups($chain) $group
        }

        # SDFH has only QN, so the next stage sees the stored value inverted
        set parity [expr {($parity + 1) % 2}]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_description: chain $chain stops at $name"
        }
    }
    if {$groups($chain) ne [expr {$chain / 4}]} {
        error "scan_description: chain $chain holds cells of shift groups $groups($chain)"
    }
    incr total [llength $cells($chain)]
}

# ------------------------------------------------------------------------------
# Cells not on a chain
# ------------------------------------------------------------------------------
set unscanned {}
set unchained {}
set macros {}
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [flat_name $inst]
        continue
    }
    if {[string match ICG* [$master getName]]} {
        incr gates
        continue
    }
    if {![$master isSequential]} {
        continue
    }
    set name [flat_name $inst]
    if {![string match SDFH* [$master getName]]} {
        lappend unscanned $name
    } elseif {![info exists seen($name)]} {
        lappend unchained $name
    }
}
if {[llength $unchained]} {
    error "scan_description: [llength $unchained] scan cells on no chain, [lrange $unchained 0 4]"
}
foreach name $unscanned {
    if {[regexp {^u_test\.divider_j} $name]} {
        set reason($name) "shift clock divider on test_clk, makes the shift clocks"
    } elseif {[regexp {^u_test\.g_group\[0\]\.scan_enable_q} $name]} {
        set reason($name) "scan enable of group 0, samples scan_en on the group clock (shift_clk0 in test mode)"
    } elseif {[regexp {^u_test\.g_group\[(\d)\]\.scan_enable_q} $name -> group]} {
        set reason($name) "scan enable of group $group, takes group [expr {$group - 1}]'s enable on the group clock (shift_clk$group in test mode)"
    } else {
        error "scan_description: $name is neither scanned nor a test clock or enable register"
    }
}

# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------
set longest 0
for {set chain 0} {$chain < 16} {incr chain} {
    set longest [expr {max($longest, [llength $cells($chain)])}]
}

set file [open $::env(WETHERBY_OUT) w]
puts $file "Scan chains of wetherby"
puts $file ""
puts $file "Traced by scripts/scan_description.tcl from $::env(WETHERBY_ODB)"
puts $file "on [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]."
puts $file ""
puts $file "Every scan cell is an SDFH flip-flop with an inverted output only. SI is"
puts $file "stored at the rising edge of the cell's shift clock while its SE is 1, and"
puts $file "QN drives the next cell's SI, so the stored value inverts at every stage."
puts $file "Column 'load' gives the inversion between the bit applied at scan_in and"
puts $file "the value the cell stores, and 'unload' the inversion between the stored"
puts $file "value and scan_out. Names are the flat instance names of the netlist"
puts $file "(wetherby.v), where each is one escaped identifier."
puts $file ""
puts $file "Chain summary"
puts $file "============="
puts $file ""
puts $file [format "%-5s  %-13s  %-14s  %-5s  %-10s  %6s  %-s" \
    Chain scan_in scan_out Group Clock Cells "scan_in to scan_out"]
for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    set inversion [expr {$out_parity($chain) ? "inverted" : "not inverted"}]
    puts $file [format "%-5d  %-13s  %-14s  %-5d  %-10s  %6d  %-s" \
        $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $group shift_clk$group \
        [llength $cells($chain)] $inversion]
}
puts $file ""
puts $file "Scan cells on chains: $total. Longest chain: $longest cells, so a load or"
puts $file [format "unload takes %d shift cycles, %.2f us at 100 MHz." $longest [expr {$longest * 0.01}]]
puts $file ""
puts $file "Cells not on a chain"
puts $file "===================="
puts $file ""
foreach name [lsort $unscanned] {
    puts $file [format "%-40s  %s" $name $reason($name)]
}
puts $file ""
puts $file "The [llength $macros] SRAM macros are not scanned. Their wrappers present zero"
puts $file "read data while test_mode is 1, so the registers that take read data"
puts $file "capture zeros, and patterns need neither write the banks nor mask those"
puts $file "cells. The $gates clock gates (ICG) hold no state that scan must load. Their"
puts $file "test enable is the scan enable of the group whose clock they gate, so every"
puts $file "gated register shifts."
puts $file ""
puts $file "Test procedure"
puts $file "=============="
puts $file ""
puts $file {1. With test_mode at 0, give test_clk at least one rising edge. The shift
   clock divider is held clear by a synchronous hold, so it needs that edge.
2. Stop test_clk and raise test_mode while core_clk is low. The shift clocks
   of groups 2 and 3 rest high, so those groups see one rising edge here,
   which shifts nothing of value.
3. Restart test_clk at 400 MHz (2.5 ns). Its rising edges 1, 2, 3 and 4
   raise shift_clk0, shift_clk1, shift_clk2 and shift_clk3, which then repeat
   every 10 ns (100 MHz), each 2.5 ns after the one before.
4. Change scan_en within 2.0 ns after a rising edge of shift_clk0. Group 0's
   scan-enable register takes it at the next edge of shift_clk0, and groups
   1, 2 and 3 take it from the group before at their own edges in the same
   shift cycle. Every group shifts or captures with the new value from the
   shift cycle after that. The first edge of each shift clock after test_clk
   restarts only loads these registers.
5. Apply scan_in of a group's chains no earlier than the rising edge of the
   group's shift clock and settled within 2.0 ns of it. scan_out of a group
   changes only after the group's rising edge and is valid from 8.0 ns after
   it until the next rising edge, where it is strobed.
6. Shift for as many shift cycles as the longest chain holds.
7. For capture, set scan_en low as in step 4. The groups capture on their
   own edges, 2.5 ns apart. A path from one group to the next (0 to 1, 1 to
   2, 2 to 3, 3 to 0) has 2.5 ns, and a path the other way has 7.5 ns. Set
   scan_en high again as in step 4 for the unload, in the next shift cycle
   for a single capture.
8. To leave test mode, assert core_rst_n and ahb_hresetn, stop test_clk and
   lower test_mode while core_clk is low, then restart test_clk and hold the
   resets for at least 32 core_clk and 8 fabric_clk cycles. Register contents
   are not defined across a change of test_mode.}
puts $file ""

for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    set length [llength $cells($chain)]
    set title "Chain $chain: scan_in\[$chain\] to scan_out\[$chain\], group $group, shift_clk$group, $length cells"
    puts $file $title
    puts $file [string repeat = [string length $title]]
    puts $file ""
    puts $file [format "%8s  %4s  %6s  %s" Position Load Unload Instance]
    set position 0
    foreach cell $cells($chain) {
        lassign $cell name parity
        set unload [expr {($out_parity($chain) + $parity) % 2}]
        puts $file [format "%8d  %4d  %6d  %s" $position $parity $unload $name]
        incr position
    }
    puts $file ""
}
close $file
puts "scan_description: 16 chains, $total cells, longest $longest, written to $::env(WETHERBY_OUT)"
