# ==============================================================================
# eco_hold_procs.tcl    Hold cell share and endpoint hold fixes
# ==============================================================================
# Sourced by flow/eco_trim.tcl. flow/eco.tcl holds the same procedures in
# its own text, as its stage last ran.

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

# Each endpoint still under the hold margin gets delay cells on its own pin,
# one at a time, up to the margin, while its setup slack stays 80 ps (one
# HB4xp67 at SS and its wire) over the setup margin; up to 50 endpoints and
# 4 cells each, so that a broken constraint cannot fill the design. Cells
# are named hold$first, hold$first+1 and so on.
proc hold_fix_endpoints {margin setup_margin first} {
    set ends [find_timing_paths -path_delay min -sort_by_slack -slack_max [expr {$margin - 1e-3}] \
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
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin [lrange $pins 0 49] {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            puts "$::eco_label: hold fix $name: not a cell pin, left"
            lappend unmended $name
            continue
        }
        for {set cell 0} {$cell < 4} {incr cell} {
            set hold  [pin_slack $pin min]
            set setup [pin_slack $pin max]
            if {$hold >= $margin || $setup < $setup_margin + 80.0} {
                break
            }
            # HB1xp67 gives about 11 ps at FF, HB4xp67 about 35 ps
            set master [expr {$margin - $hold > 12.0 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
            set box [$iterm getBBox]
            set index [expr {$first + $count}]
            insert_buffer -buffer_cell $master -load_pins [list $pin] \
                -buffer_name hold$index -net_name hold_net$index \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            incr count
        }
        set hold [pin_slack $pin min]
        puts [format "%s: hold fix %s: %d cells, hold %.1f ps, setup %.1f ps" $::eco_label $name $cell \
            $hold [pin_slack $pin max]]
        if {$hold < 0} {
            lappend unmended $name
        }
    }
    return [list [llength $pins] $count $unmended]
}
