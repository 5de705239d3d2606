# ==============================================================================
# setup.tcl    Floorplan regions derived from the core outline
# ==============================================================================
# Regions run west to east:  west | A | L | B | middle | C | H | D | east
# A column is one 256x256 macro wide with a halo on both sides, and the
# channels have a fixed width. West, middle and east share the rest of the
# width in the ratio 16 : 38 : 32 of the first floorplan.

# Outside ORFS (reports and checks) the settings come from flow/config.mk
if {![info exists ::env(WETHERBY_MACRO_HALO)]} {
    set config [open $::env(WETHERBY_ROOT)/flow/config.mk]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^export\s+(WETHERBY_\w+)\s*\??=\s*(\S*)} $line -> name value]} {
            set ::env($name) $value
        }
    }
    close $config
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set data_master  [[ord::get_db] findMaster fakeram7_256x256]
set check_master [[ord::get_db] findMaster fakeram_256x64]
set column_width [expr {[$data_master getWidth] / double($dbu)}]
set halo         $::env(WETHERBY_MACRO_HALO)
set channel      $::env(WETHERBY_CHANNEL_WIDTH)

# ------------------------------------------------------------------------------
# Region widths
# ------------------------------------------------------------------------------
set fixed_width [expr {4 * $column_width + 8 * $halo + 2 * $channel}]
set free_width  [expr {$core_x1 - $core_x0 - $fixed_width}]
if {$free_width < 40.0} {
    error "setup: core is [expr {$core_x1 - $core_x0}] um wide, too narrow for four macro columns"
}
set west_width   [expr {$free_width * 16.0 / 86.0}]
set middle_width [expr {$free_width * 38.0 / 86.0}]
set east_width   [expr {$free_width * 32.0 / 86.0}]

# ------------------------------------------------------------------------------
# Region bounds
# ------------------------------------------------------------------------------
# region(NAME) is {x0 x1}; a column's bounds are the macro's, without halo.
set x $core_x0
foreach {name width gap} [list \
        west    $west_width    $halo \
        A       $column_width  $halo \
        L       $channel       $halo \
        B       $column_width  $halo \
        middle  $middle_width  $halo \
        C       $column_width  $halo \
        H       $channel       $halo \
        D       $column_width  $halo \
        east    $east_width    0] {
    set region($name) [list $x [expr {$x + $width}]]
    set x [expr {$x + $width + $gap}]
}

# Columns hold two data macros and one check macro each, from the south core
# edge up, two rows apart. The check macro sits on top, against the channel
# side.
set stack_gap     0.54
set column_height [expr {(2 * [$data_master getHeight] + [$check_master getHeight]) / double($dbu) + 2 * $stack_gap}]
set band_x0 [expr {[lindex $region(A) 0] - $halo}]
set band_x1 [expr {[lindex $region(D) 1] + $halo}]
