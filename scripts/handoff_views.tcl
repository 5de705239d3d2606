# ==============================================================================
# handoff_views.tcl    Netlists and abstract LEF of the final database
# ==============================================================================
# Usage: WETHERBY_ODB=6_final.odb WETHERBY_HANDOFF=dir openroad -exit scripts/handoff_views.tcl

read_db $::env(WETHERBY_ODB)
set out $::env(WETHERBY_HANDOFF)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Fill, tap and decap cells have no signal pin and stay out of the logical
# netlist. The netlist for LVS keeps every cell and its supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/wetherby.v
write_verilog -include_pwr_gnd $out/wetherby_pg.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/wetherby.lef
puts "handoff: wrote wetherby.v, wetherby_pg.v and wetherby.lef in $out"
