# ==============================================================================
# delay_clock.tcl    Database copy with two damaged group clock roots
# ==============================================================================
# Group 2's root mux drives its tree through twelve added buffers, which
# moves its shift edge about 300 ps late against groups 1 and 3. Group 0's
# root mux loses its core_clk input, so its tree has no functional clock.

read_db $::env(WETHERBY_ODB)
set block [ord::get_db_block]

proc root_mux {group} {
    set inst [[ord::get_db_block] findInst "u_test.g_group\\\[$group\\\].u_core_mux.u_cell"]
    if {$inst eq "NULL"} {
        error "delay_clock: no root mux for group $group"
    }
    return $inst
}

# Buffer chain after group 2's root
set mux    [root_mux 2]
set output [$mux findITerm Y]
set tree   [$output getNet]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
lassign [$mux getLocation] x y
$output disconnect
set net [odb::dbNet_create $block delay_clock_net0]
$output connect $net
for {set stage 1} {$stage <= 12} {incr stage} {
    set buffer [odb::dbInst_create $block $master delay_clock_buffer$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$stage < 12} {
        set net [odb::dbNet_create $block delay_clock_net$stage]
    } else {
        set net $tree
    }
    [$buffer findITerm Y] connect $net
}
puts "delay_clock: twelve buffers after [$mux getName]"

# core_clk input of group 0's root left open
set mux [root_mux 0]
[$mux findITerm A1] disconnect
puts "delay_clock: A1 of [$mux getName] left open"

write_db $::env(WETHERBY_BAD_ODB)
