# ==============================================================================
# clock_trees.tcl    Tree sinks and clock arrivals at pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------------------
# The kit's file dates, as the platform lists them. tag is SS or FF.
proc read_corner_liberty {nldm tag} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        foreach vt {RVT LVT SLVT} {
            set files [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
            if {[llength $files] != 1} {
                error "clock: [llength $files] Liberty files for $family $vt $tag"
            }
            read_liberty [lindex $files 0]
        }
    }
    read_liberty $nldm/fakeram7_256x256.lib
    read_liberty $nldm/fakeram_256x64.lib
}

# Names in the database keep the netlist's escaped brackets
proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "clock: instance $name not found"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Tree sinks
# ------------------------------------------------------------------------------
# Walks forward from a root pin's net through buffers, inverters and clock
# gates, and returns the clock pins of the registers and macros that it
# reaches.
proc tree_sinks {root_pin} {
    set sinks {}
    set visited [dict create]
    set nets [list [$root_pin getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst   [$pin getInst]
            set master [$inst getMaster]
            set cell   [$master getName]
            set port   [[$pin getMTerm] getName]
            if {[$master isBlock]} {
                lappend sinks [list macro $pin]
            } elseif {[string match ICG* $cell]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
                if {$port eq "CLK"} {
                    lappend sinks [list register $pin]
                }
            } else {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# ------------------------------------------------------------------------------
# Arrival from one clock
# ------------------------------------------------------------------------------
# {early late early_latency late_latency} in ps for the rising edge at a pin,
# from the named clock's propagated paths only, or {} where that clock does
# not arrive. Early and late are absolute times in the clock's cycle; a
# latency is the arrival less the time of the source edge that launched it.
proc clock_arrival {pin clock} {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> from mark]
                    || $from ne $clock} {
                continue
            }
            set time [expr {[$path arrival] * 1e12}]
            set edge [expr {[[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]] * 1e12}]
            if {![dict exists $found $side]
                    || ($side eq "min") == ($time < [lindex [dict get $found $side] 0])} {
                dict set found $side [list $time [expr {$time - $edge}]]
            }
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        return {}
    }
    lassign [dict get $found min] early early_latency
    lassign [dict get $found max] late late_latency
    return [list $early $late $early_latency $late_latency]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
