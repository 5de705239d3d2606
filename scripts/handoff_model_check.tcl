# ==============================================================================
# handoff_model_check.tcl    Input constraints of the block timed flat
# ==============================================================================
# Usage: WETHERBY_CORNER=SS|FF WETHERBY_ODB=... WETHERBY_SPEF=... WETHERBY_SDC=...
#        WETHERBY_OUT=flat.txt openroad -exit scripts/handoff_model_check.tcl
# WETHERBY_SDC holds the clocks without port budgets. write_timing_model
# leaves out the derates and the clock uncertainty, so they are removed here
# too, and each input is timed from a zero delay at the pin.

set corner $::env(WETHERBY_CORNER)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
source $::env(WETHERBY_ROOT)/scripts/clock_trees.tcl
read_corner_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $corner
read_db $::env(WETHERBY_ODB)
read_spef $::env(WETHERBY_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc $::env(WETHERBY_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk fabric_clk test_clk test_mode scan_en}} {
        continue
    }
    set clock [expr {[string match ahb_* $name] ? "fabric_clk" : "core_clk"}]
    set_input_delay 0 -clock $clock $port
    lappend inputs [list $name $clock]
}

# ------------------------------------------------------------------------------
# Setup and hold at each pin
# ------------------------------------------------------------------------------
# Setup is the period less the worst slack, and hold the negated worst hold
# slack, both from a zero arrival at the pin.
set file [open $::env(WETHERBY_OUT) w]
foreach entry $inputs {
    lassign $entry name clock
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set values {}
    foreach side {max min} {
        set ends [find_timing_paths -from [get_ports $name] -path_delay $side]
        if {[llength $ends] == 0} {
            lappend values none
            continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        lappend values [format %.3f [expr {$side eq "max" ? $period - $slack : -$slack}]]
    }
    puts $file "$name $clock [join $values { }]"
}
close $file
puts "handoff_model_check: $corner, [llength $inputs] inputs timed flat"
