# ==============================================================================
# macros.tcl    Bank macros in four columns by instance name
# ==============================================================================
# Columns A and C face channels L and H with their pins east (MY); B and D
# face them with their pins west (R0). Each column stacks its two data macros
# from the south core edge, lower bank first, with the check macro on top
# against the channel. The upper macro's lowest read_data pin lies 0.02 um
# above its bottom edge, so abutted macros break M4 spacing at that pin, hence
# the gap of flow/setup.tcl between them.

source $::env(WETHERBY_ROOT)/flow/setup.tcl

# column {bank half}: the column that holds each macro
array set column {
    {0 low}  A   {1 low}  A   {0 check} A
    {2 low}  B   {3 low}  B   {2 check} B
    {0 high} C   {1 high} C   {1 check} C
    {2 high} D   {3 high} D   {3 check} D
}
array set orientation {A MY B R0 C MY D R0}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^u_buffer\.g_bank\\?\[(\d)\\?\]\.u_(low|high|check)\.u_macro$} $name -> bank half]} {
        error "macros: $name is not a bank macro"
    }
    set key [list $bank $half]
    if {![info exists column($key)]} {
        error "macros: no column for bank $bank $half"
    }
    set col $column($key)
    lassign $region($col) x0 x1
    set width  [expr {[[$inst getMaster] getWidth]  / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

    if {$half eq "check"} {
        set y [expr {$core_y0 + 2 * ([$data_master getHeight] / double($dbu) + $stack_gap)}]
        set x [expr {$orientation($col) eq "MY" ? $x1 - $width : $x0}]
    } else {
        set y [expr {$core_y0 + ($bank % 2) * ($height + $stack_gap)}]
        set x $x0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation($col)
    incr placed

    # Halo as a placement blockage, which the global placer honours; the
    # cut rows keep the legalized cells out as well
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

if {$placed != 12} {
    error "macros: placed $placed macros, expected 12"
}
