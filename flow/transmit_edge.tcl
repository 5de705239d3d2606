# ==============================================================================
# transmit_edge.tcl    Transmit output registers pulled to the east edge
# ==============================================================================
# Each transmit output leaves from a register, or from a two-input select of
# two registers that present the port in turn. Global placement leaves some of
# them deep in the east region, where the output budget of route-11 missed by
# up to 124 ps, so the cells that drive a tx port are moved within reach of
# the east core edge before legalization.

source $::env(WETHERBY_ROOT)/flow/setup.tcl

set edge_reach 20.0
set edge_x     [expr {round(($core_x1 - $edge_reach) * $dbu)}]

proc net_driver_inst {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set moved   0
set ports   0
set visited [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^tx[01]_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    incr ports
    set driver [net_driver_inst [$bterm getNet]]
    if {$driver eq ""} {
        continue
    }
    set cells [list $driver]
    if {![is_register $driver]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set source [net_driver_inst [$iterm getNet]]
                if {$source ne "" && [is_register $source]} {
                    lappend cells $source
                }
            }
        }
    }
    foreach inst $cells {
        if {[dict exists $visited [$inst getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        dict set visited [$inst getName] 1
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        if {$x < $edge_x} {
            $inst setLocation $edge_x $y
            incr moved
        } elseif {$x + $width > round($core_x1 * $dbu)} {
            $inst setLocation [expr {round($core_x1 * $dbu) - $width}] $y
        }
    }
}
if {$ports == 0} {
    error "transmit_edge: no transmit output ports"
}
puts "transmit_edge: $moved of [dict size $visited] cells driving $ports transmit outputs moved within $edge_reach um of the east edge"
