# ==============================================================================
# check_area.tcl    Utilization, SLVT share and hold-buffer share
# ==============================================================================
# Usage: WETHERBY_ODB=6_final.odb openroad -exit scripts/check_area.tcl
# Prints the lines 'check utilization', 'check slvt-share' and
# 'check hold-buffer-share', each PASS or FAIL with its figure.

read_db $::env(WETHERBY_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# ------------------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------------------
# Fill and decap cells are left out everywhere. Taps count towards the
# utilization but not towards the logic cells that the SLVT and hold-buffer
# shares are taken over, which makes both shares stricter.
set macro_area 0.0
set tap_area   0.0
set logic_area 0.0
set logic_cells 0
set slvt_cells  0
set hold_area  0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    } elseif {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + [area $master]}]
    } else {
        set logic_area [expr {$logic_area + [area $master]}]
        incr logic_cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt_cells
        }
        # Hold repair names each buffer it inserts holdN
        if {[regexp {^hold\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + [area $master]}]
            incr hold_cells
        }
    }
}
if {$logic_cells == 0} {
    error "area: no standard cells in $::env(WETHERBY_ODB)"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# The outline is fixed from the synthesized cells and the macros at 56%. Taps,
# port buffers, the clock tree and repair come on top of that, so the final
# figure may lie up to 6 points above the target, as at placement, and no
# more than 1 below it.
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set used      [expr {$logic_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
set target 56.0
set verdict [expr {$utilization >= $target - 1.0 && $utilization <= $target + 6.0 ? "PASS" : "FAIL"}]
puts [format "check utilization %s %.2f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2 core), target 56%% -1/+6" \
    $verdict $utilization $logic_area $tap_area $macro_area $core_area]

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
set share [expr {100.0 * $slvt_cells / $logic_cells}]
set verdict [expr {$share <= 28.0 ? "PASS" : "FAIL"}]
puts [format "check slvt-share %s %.2f%% (%d of %d cells), limit 28%%" $verdict $share $slvt_cells $logic_cells]

# ------------------------------------------------------------------------------
# Hold-buffer share
# ------------------------------------------------------------------------------
set share [expr {100.0 * $hold_area / $logic_area}]
set verdict [expr {$share < 8.0 ? "PASS" : "FAIL"}]
puts [format "check hold-buffer-share %s %.2f%% (%d buffers, %.1f of %.1f um2), limit 8%%" \
    $verdict $share $hold_cells $hold_area $logic_area]
