# ==============================================================================
# handoff_readback.tcl    Abstract and timing models read back and compared
# ==============================================================================
# Usage: WETHERBY_HANDOFF=dir FLOW_HOME=... openroad -exit scripts/handoff_readback.tcl
# The abstract and each model must load with the same pins. write_timing_model
# lists VDD and VSS as plain inputs without arcs, so they are compared too.

set out $::env(WETHERBY_HANDOFF)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $out/wetherby.lef

# ------------------------------------------------------------------------------
# Abstract pins
# ------------------------------------------------------------------------------
set master [[ord::get_db] findMaster wetherby]
if {$master eq "NULL"} {
    error "handoff_readback: wetherby.lef holds no macro wetherby"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]

# ------------------------------------------------------------------------------
# Model pins
# ------------------------------------------------------------------------------
set faults 0
foreach corner {SS FF} {
    read_liberty $out/wetherby_$corner.lib
    set cell [get_lib_cells wetherby_$corner/wetherby]
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                lappend lib_pins [[$bits next] bus_name]
            }
            $bits finish
        } else {
            lappend lib_pins [$port bus_name]
        }
    }
    $ports finish
    set lib_pins [lsort $lib_pins]
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    if {[llength $only_lef] || [llength $only_lib]} {
        puts "handoff_readback: $corner model and abstract differ:\
            [llength $only_lef] pins only in the abstract [lrange $only_lef 0 4],\
            [llength $only_lib] only in the model [lrange $only_lib 0 4]"
        incr faults
    } else {
        puts "handoff_readback: $corner model and abstract have the same [llength $lib_pins] pins"
    }
}
if {$faults} {
    error "handoff_readback: views disagree"
}
