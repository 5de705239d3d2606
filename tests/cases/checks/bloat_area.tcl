# ==============================================================================
# bloat_area.tcl    Database copy over the area, Vt and hold limits
# ==============================================================================
# The core outline loses its top quarter, as if the floorplan had been sized
# for about 75% utilization. Every cell that has an SLVT twin is swapped to
# it. Buffers named as hold repair names them are put before flop data pins
# until they make up 10% of the cell area.

read_db $::env(WETHERBY_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Core outline cut to its lower three quarters
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 3 / 4}]
$block setCoreArea $smaller
puts "bloat_area: core cut to [expr {[$smaller dy] / double($dbu)}] um high"

# SLVT twins
set swapped 0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    set logic_area [expr {$logic_area + [area $master]}]
    if {[regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin]} {
        set slvt [$db findMaster $twin]
        if {$slvt ne "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $slvt]} {
            incr swapped
        }
    }
}
puts "bloat_area: $swapped cells swapped to SLVT"

# Hold buffers before flop data pins
set buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set count [expr {int(ceil(0.10 * $logic_area / [area $buffer]))}]
set added 0
foreach inst [$block getInsts] {
    if {$added >= $count} {
        break
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    if {$net eq "NULL"} {
        continue
    }
    incr added
    set hold [odb::dbInst_create $block $buffer hold$added]
    lassign [$inst getLocation] x y
    $hold setLocation $x $y
    $hold setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block hold_net$added]
    $data disconnect
    [$hold findITerm A] connect $net
    [$hold findITerm Y] connect $delayed
    $data connect $delayed
}
puts "bloat_area: $added hold buffers added"

write_db $::env(WETHERBY_BAD_ODB)
