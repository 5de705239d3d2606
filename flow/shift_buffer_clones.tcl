# ==============================================================================
# shift_buffer_clones.tcl    Shift clock buffers made whole again
# ==============================================================================
# The tree builder cloned group 3's shift buffer, do-not-touch though it is,
# and the group's root mux then hung on the clone, outside the shift clock
# that the constraints define on the buffer's output. Each clone's loads go
# back to the buffer it was copied from, and the clone is removed.

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(u_test\..*\.u_shift_buffer\.u_cell)$} [$inst getName] -> name]} {
        continue
    }
    set original [$block findInst $name]
    if {$original eq "NULL"} {
        set original [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$original eq "NULL"} {
        error "shift_buffer_clones: no original for [$inst getName]"
    }
    set target [[$original findITerm Y] getNet]
    set source [[$inst findITerm Y] getNet]
    foreach iterm [$source getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    odb::dbInst_destroy $inst
    if {[llength [$source getITerms]] == 0 && [llength [$source getBTerms]] == 0} {
        odb::dbNet_destroy $source
    }
    puts "shift_buffer_clones: [$original getName] takes the loads of its clone back"
    incr removed
}
puts "shift_buffer_clones: $removed clones removed"
