# ==============================================================================
# pdn.tcl    Supply grid from M1 rails to M9 straps
# ==============================================================================
# M6 is the only horizontal signal layer over the macro columns, so it gets
# straps only over the west, middle and east regions; across the columns and
# channels M5 reaches M8 through via stacks. M7 straps sit between M5 pairs
# and M8 straps between M6 pairs, so that no stack lands on the other net.

source $::env(WETHERBY_ROOT)/flow/setup.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}

# global_connect, also the one inside pdngen, skips do-not-touch cells such
# as the shift clock buffers, so the mark is lifted here and set again in
# flow/pdn_finish.tcl
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.96  -spacing 3.44  -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.700

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks' M6 pads must stay under 0.64 um tall and their V6 cuts 45 nm
# apart, hence the row limit and the cut pitch
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram7_256x256 fakeram_256x64} -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}

# ------------------------------------------------------------------------------
# M6 kept out of the macro band
# ------------------------------------------------------------------------------
# Routing obstructions over the columns and channels, one per M6 strap pair,
# stop the M6 straps there while ORFS builds the grid. They leave the M8
# rows free, so that the M5-to-M8 via stacks still pass. flow/pdn_finish.tcl
# removes them, and signals can then use M6 across the columns. The middle
# region between columns B and C keeps its straps.
set m6       [[ord::get_db_tech] findLayer M6]
set m6_pitch 5.4
set m6_pair  {0.413 1.285}
set m6_spans [list \
    [list $band_x0 [expr {[lindex $region(B) 1] + $halo}]] \
    [list [expr {[lindex $region(C) 0] - $halo}] $band_x1]]
foreach span $m6_spans {
    lassign $span x0 x1
    for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + $m6_pitch}]} {
        lassign $m6_pair low high
        odb::dbObstruction_create $block $m6 \
            [expr {round($x0 * $dbu)}] [expr {round(($y + $low) * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {min(round(($y + $high) * $dbu), [$core yMax])}]
    }
}
