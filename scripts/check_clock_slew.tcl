# ==============================================================================
# check_clock_slew.tcl    Slew at every clock-tree pin against the SDC
# ==============================================================================
# Usage: WETHERBY_ODB=... WETHERBY_CORNER=slow|fast WETHERBY_SDC=mode.sdc
#        FLOW_HOME=... openroad -exit scripts/check_clock_slew.tcl
# The limit is the mode's own set_max_transition -clock_path. Every cell pin
# of the tree is read: buffers, inverters, clock gates and muxes, and the
# clock pins of registers and macros. One corner's Liberty per session, and
# SPEF when WETHERBY_SPEF names one. Prints 'check clock-slew/...'.

set corner $::env(WETHERBY_CORNER)
set sdc    $::env(WETHERBY_SDC)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag    [dict get {slow SS fast FF} $corner]
set name   "clock-slew/$corner/[file rootname [file tail $sdc]]"

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {RVT LVT SLVT} {
        set files [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
        if {[llength $files] != 1} {
            error "clock-slew: [llength $files] Liberty files for $family $vt $tag"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeram_256x64.lib
read_db $::env(WETHERBY_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Clock-path limits are recorded as the SDC sets them, since OpenSTA keeps
# them per clock with no command to read them back.
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set flags {}
        set values {}
        foreach arg $args {
            if {[string match -* $arg]} {
                lappend flags $arg
            } else {
                lappend values $arg
            }
        }
        lassign $values value clocks
        foreach clock $clocks {
            lappend ::limits [sta::get_name $clock] $value $flags
        }
    }
    sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(WETHERBY_SPEF)] && $::env(WETHERBY_SPEF) ne ""} {
    read_spef $::env(WETHERBY_SPEF)
} else {
    estimate_parasitics -placement
}

if {[llength $limits] == 0} {
    puts "check $name PASS no set_max_transition -clock_path in $sdc"
    exit 0
}

# ------------------------------------------------------------------------------
# Tree pins
# ------------------------------------------------------------------------------
# Forward from each clock's source through every combinational cell and
# clock gate, up to the clock pins of registers and macros.
set block [ord::get_db_block]
proc tree_pins {source_net} {
    set pins {}
    set nets [list $source_net]
    set visited [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend pins "[$inst getName]/[[$out getMTerm] getName]"
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return [lsort -unique $pins]
}

set limit_of [dict create]
foreach {clock value flags} $limits {
    set edges [expr {"-rise" in $flags && "-fall" ni $flags ? "rise" :
                     "-fall" in $flags && "-rise" ni $flags ? "fall" : "both"}]
    set object [sta::find_clock $clock]
    foreach source [$object sources] {
        set source_name [sta::get_full_name $source]
        set net ""
        if {[set bterm [$block findBTerm $source_name]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            # Instance names in the database keep the netlist's escaped brackets
            set slash [string last / $source_name]
            set inst_name [string range $source_name 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst ne "NULL"} {
                set net [[$inst findITerm [string range $source_name [expr {$slash + 1}] end]] getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            error "clock-slew: no net at the source $source_name of $clock"
        }
        foreach pin [tree_pins $net] {
            if {![dict exists $limit_of $pin] || $value < [lindex [dict get $limit_of $pin] 0]} {
                dict set limit_of $pin [list $value $edges $clock]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------------------
set over 0
set worst_margin Inf
set worst ""
dict for {pin entry} $limit_of {
    lassign $entry value edges clock
    set object [get_pins $pin]
    set slew [get_property $object [dict get {rise slew_max_rise fall slew_max_fall both slew_max} $edges]]
    if {![string is double -strict $slew]} {
        error "clock-slew: no slew at $pin ($slew)"
    }
    set margin [expr {$value - $slew}]
    if {$margin < 0} {
        incr over
        if {$over <= 5} {
            puts [format "clock-slew: %s %.1f ps, limit %.1f ps (%s)" $pin $slew $value $clock]
        }
    }
    if {$margin < $worst_margin} {
        set worst_margin $margin
        set worst [format "%.1f ps at %s, limit %.1f ps" $slew $pin $value]
    }
}
set verdict [expr {$over ? "FAIL" : "PASS"}]
puts "check $name $verdict worst $worst; $over of [dict size $limit_of] tree pins over the limit"
