# ==============================================================================
# break_chain.tcl    Database copy with forty flops cut out of chain 3
# ==============================================================================
# The fifty-first flop of chain 3 takes the scan input of the eleventh, so the
# forty flops between stay scan flops in no chain and chain 3 falls short.

read_db $::env(WETHERBY_ODB)
set block [ord::get_db_block]

# Chain 3 in order, from scan_in[3] through buffers, with the net at each
# flop's SI
proc next_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set buffered ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set buffered [[$inst findITerm Y] getNet]
            }
        }
        if {$buffered eq ""} {
            break
        }
        set net $buffered
    }
    error "break_chain: no scan input after [$net getName]"
}

set members {}
set net [[$block findBTerm "scan_in\[3\]"] getNet]
while {[llength $members] < 60} {
    set flop [next_flop $net]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
}

set first [lindex $members 10]
set after [lindex $members 50]
set input [[$first findITerm SI] getNet]
[$first findITerm SI] disconnect
[$after findITerm SI] disconnect
[$after findITerm SI] connect $input
puts "break_chain: chain 3 runs from [[lindex $members 9] getName] to [$after getName]"

write_db $::env(WETHERBY_BAD_ODB)
