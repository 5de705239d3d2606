# ==============================================================================
# eco_procs.tcl    Steps shared by the ECO stage's sessions on the routed design
# ==============================================================================
# Sourced by every session of the ECO stage (flow/eco_clock.tcl, eco.tcl,
# eco_trim.tcl, eco_close.tcl and eco_trim_route.tcl). Each loads a routed
# database with its SPEF, changes cells, legalizes what changed, routes the
# changed nets again and writes a filled database that the ORFS finish step
# extracts.
#
# Expects ::started (clock seconds at the session's start) and ::eco_label,
# the word that starts each summary line.

proc summary {step text} {
    puts [format "%s: %-10s %5.1f min  %s" $::eco_label $step \
        [expr {([clock seconds] - $::started) / 60.0}] $text]
}

proc slack_summary {} {
    set words {}
    foreach corner $::env(CORNERS) {
        foreach side {max min} name {setup hold} {
            lappend words [format "%s %s %.1f/%.0f" $corner $name \
                [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    return "worst/total ps: [join $words {, }]"
}

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------
# The routed database and its SPEF at every corner. The wire values serve
# the nets that a session changes, which the SPEF lacks.
proc eco_load {source} {
    uplevel #0 [list source $::env(SCRIPTS_DIR)/read_liberty.tcl]
    read_db $source/6_final.odb
    uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
    set_wire_rc -clock -layer M5
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $source/6_final.spef
    }
    # The changed nets are routed on the layers, and with the capacities,
    # of the flow's global route stage.
    uplevel #0 [list source $::env(WETHERBY_ROOT)/flow/route_layers.tcl]
    return [ord::get_db_block]
}

# The flow constraints time every mode in one session but leave out the
# test modes' port budgets, which count from the shift clocks. Those are
# read from the capture constraints and added to the flow's: while that file
# is read, its clocks, mode and electrical settings are passed over and each
# port delay is added with -add_delay. A session mode for each sign-off mode
# would be exact, but OpenSTA stopped with ORD-2018 once two modes held
# input delays with reference pins.
proc eco_constraints {root} {
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $root/constraints/wetherby_flow.sdc]
    set passed_over {create_clock create_generated_clock set_case_analysis set_clock_uncertainty \
        set_timing_derate set_driving_cell set_load}
    foreach command $passed_over {
        rename ::$command ::eco_$command
        proc ::$command {args} {}
    }
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::eco_$command
        proc ::$command {args} "::eco_$command -add_delay {*}\$args"
    }
    uplevel #0 [list source $root/constraints/wetherby_capture.sdc]
    foreach command [concat $passed_over set_input_delay set_output_delay] {
        rename ::$command {}
        rename ::eco_$command ::$command
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# Master, place and nets of every instance, to find what a session changed
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Cells left in place and at their size since 'before' are locked, so that
# only new and resized cells move. Returns the number locked.
proc eco_legalize {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
            continue
        }
        lassign [dict get $before $name] master location
        if {[$inst getLocation] eq $location \
                && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    return [llength $locked]
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# Every net of a cell that is new, removed, resized or moved has changed. A
# cell that kept its place and size but had a pin reconnected changes only
# the nets it left and joined, so that the nets on its other pins keep their
# routes: in eco-2's first run, which rerouted every net of such a cell, the
# clock step routed 828 leaf nets again for a new input at their leaf
# buffers, and detailed route stayed at 3,854 violations from its 4th pass
# to its 20th (runs/eco-clock.rst).
proc eco_changed_nets {before after} {
    set changed [dict create]
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        if {[dict exists $before $name]
                && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
            set old [lindex [dict get $before $name] 3]
            set new [lindex $state 3]
            foreach net [concat $old $new] {
                if {[lsearch -exact $old $net] < 0 || [lsearch -exact $new $net] < 0} {
                    dict set changed $net 1
                }
            }
            continue
        }
        foreach net [lindex $state 3] {
            dict set changed $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 3] {
                dict set changed $net 1
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $state 3] {
                dict set changed $net 1
            }
        }
    }
    return [dict keys $changed]
}

proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# Ends the incremental global route that the session started before its
# changes, and routes in detail the nets whose wires were destroyed, or
# every net with every_wire set. Report files are named $reports/$stem_*.
proc eco_route {block reports stem {every_wire 0}} {
    global_route -end_incremental -congestion_report_file $reports/${stem}_congestion.rpt
    summary guides "global route of the changed nets done"

    # The flow's own route of grtonly was left with 8 violations from its 6th
    # pass to its last, the 60th, so the ECO's passes stop at 20.
    set route_args [list -output_drc $reports/${stem}_drc.rpt -verbose 1 -droute_end_iter 20]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

    # With every_wire set, every signal net's wire is destroyed and the whole
    # design routed again from its guides (those of the changed nets are new).
    # Routing only the changed nets left violations that no pass mended: on
    # route-21, the clock step's route stayed at 3,854 violations from its 4th
    # pass to its 20th (eco-2) and, with the leaf nets kept, at 2,041 from its
    # first (eco-3), 1,477 of them on the 463 scan-enable nets that eco-3 had
    # also routed again (runs/eco-clock.rst).
    if {$every_wire} {
        set names {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                lappend names [$net getName]
            }
        }
        summary unwired "every wire: [destroy_wires $block $names] destroyed"
    }

    # The router can stop with DRT-1231, a pin without access point, on nets
    # that the session did not touch, each stop costing the pin access again
    # (7 to 10 minutes here): route-11's ECO, eco-1 twice and eco-2 and eco-3
    # once each, at SE pins and once at a D pin. That net's wire is destroyed
    # too and the route run again, up to three times.
    set route_log $reports/${stem}_route.log
    for {set attempt 1} {1} {incr attempt} {
        utl::teeFileBegin $route_log
        set failed [catch {detailed_route {*}$route_args} message]
        utl::teeFileEnd
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
            [exec cat $route_log]]
        if {[string first DRT-1231 $message] < 0 || [llength $pins] == 0 || $attempt == 3} {
            error "$::eco_label: detailed route stopped: $message"
        }
        set nets {}
        foreach {match pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        summary retry "DRT-1231 at [expr {[llength $pins] / 2}] pins, [destroy_wires $block $nets] more wires destroyed"
    }
    if {![design_is_routed]} {
        error "$::eco_label: nets are left unrouted"
    }
    set violations [drt::detailed_route_num_drvs]
    set antenna_nets [check_antennas -report_file $reports/${stem}_antennas.log]
    summary routed "$violations routing violations, $antenna_nets antenna nets, [expr {$attempt - 1}] retries"
}

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
# The constraints do not change, so the source's are passed on.
proc eco_write {results source} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $results/6_1_fill.odb
    file copy -force $source/6_1_fill.sdc $results/6_1_fill.sdc
    summary written "$results/6_1_fill.odb"
}

# ------------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------------
proc pin_slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin slew_max]
}

proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The next stronger cell of the same family and threshold, or ""
proc stronger_master {name} {
    if {![regexp {^(.+?)x(p?\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive fast vt]} {
        return ""
    }
    if {[string match HB* $family]} {
        return BUFx2_ASAP7_75t_$vt
    }
    set strength [expr {[string match p* $drive] ? "0.[string range $drive 1 end]" : $drive}]
    set best ""
    set best_strength 1e9
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set candidate [$master getName]
            if {![regexp {^(.+?)x(p?\d+)(f?)_ASAP7_75t_(R|L|SL)$} $candidate -> other other_drive other_fast other_vt]
                    || $other ne $family || $other_vt ne $vt
                    || [dont_use $candidate]} {
                continue
            }
            set value [expr {[string match p* $other_drive] ? "0.[string range $other_drive 1 end]" : $other_drive}]
            if {$value > $strength && $value < $best_strength} {
                set best $candidate
                set best_strength $value
            }
        }
    }
    return $best
}
