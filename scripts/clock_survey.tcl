# ==============================================================================
# clock_survey.tcl    Clock distribution figures for each tree suspect
# ==============================================================================
# Usage: WETHERBY_ODB=... [WETHERBY_SPEF=...] [WETHERBY_CORNER=slow|typical|fast]
#        WETHERBY_ROOT=... FLOW_HOME=... openroad -exit -threads 1 scripts/clock_survey.tcl
# Reads the database and writes nothing. Times are the late rising arrival of
# core_clk in functional mode at one corner, with placement parasitics unless
# a SPEF is given. Distances are Manhattan, between cell centres, in um.

set root   $::env(WETHERBY_ROOT)
set corner [expr {[info exists ::env(WETHERBY_CORNER)] ? $::env(WETHERBY_CORNER) : "slow"}]
set spef   [expr {[info exists ::env(WETHERBY_SPEF)] ? $::env(WETHERBY_SPEF) : ""}]
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set setrc  $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set tag    [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source $root/scripts/clock_trees.tcl
read_corner_liberty $nldm $tag
read_db $::env(WETHERBY_ODB)
source $setrc
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $root/constraints/wetherby_func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_width  [expr {([$core xMax] - [$core xMin]) / $units}]
set core_height [expr {([$core yMax] - [$core yMin]) / $units}]
set parasitics [expr {$spef ne "" ? "SPEF" : "placement estimate"}]

puts "survey: [file tail $::env(WETHERBY_ODB)], $corner corner, $parasitics, core $core_width x $core_height um"

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

proc spread {values {format %.1f}} {
    return [format "min $format median $format p90 $format max $format" [tcl::mathfunc::min {*}$values] \
        [quantile $values 0.5] [quantile $values 0.9] [tcl::mathfunc::max {*}$values]]
}

proc histogram {values} {
    set counts [dict create]
    foreach value $values {
        dict incr counts $value
    }
    set words {}
    foreach {value count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        lappend words "$value $count"
    }
    return [join $words ", "]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late core_clk latency at a pin in ps, cached
proc latency {iterm} {
    set name [pin_name $iterm]
    if {![info exists ::latency_cache($name)]} {
        set arrival [clock_arrival $iterm core_clk]
        if {$arrival eq ""} {
            error "survey: core_clk does not reach $name"
        }
        set ::latency_cache($name) [lindex $arrival 3]
    }
    return $::latency_cache($name)
}

proc slew {iterm} {
    set value [get_property [sta::find_pin [pin_name $iterm]] slew_max]
    if {![string is double -strict $value]} {
        error "survey: no slew at [pin_name $iterm]"
    }
    return $value
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_register {cell} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]
}

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------
# Every net from the core_clk port to the root muxes is a root net. Below a
# mux, a net that clocks a register or macro is a leaf, and any other is a
# trunk net. Level counts the cells between the mux and the net's driver.
set muxes {}
foreach group {0 1 2 3} {
    lappend muxes [find_instance $block "u_test.g_group\[$group\].u_core_mux.u_cell"]
}

set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
    error "survey: no core_clk port"
}
set root_nets [list [$port getNet]]
set pending   [list [$port getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [lsearch -exact $muxes $inst] >= 0} {
            continue
        }
        if {[[$inst getMaster] isBlock] || [is_register $cell] || [string match ICG* $cell]} {
            error "survey: core_clk reaches [$inst getName] ($cell) ahead of the root muxes"
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend root_nets [$out getNet]
                lappend pending [$out getNet]
            }
        }
    }
}
foreach net $root_nets {
    set class([$net getName]) root
}

set registers {}
set gates {}
set leaves {}
set tree_nets {}
foreach group {0 1 2 3} mux $muxes {
    set pending [list [list [[$mux findITerm Y] getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net level
        set pending [lrange $pending 0 end-1]
        set name [$net getName]
        if {[info exists class($name)]} {
            continue
        }
        set class($name) trunk
        set net_level($name) $level
        set sinks($name) {}
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set cell   [$master getName]
            if {[$master isBlock] || ([is_register $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
                set class($name) leaf
                lappend sinks($name) $iterm
                if {![$master isBlock]} {
                    lappend registers [list $group $iterm]
                }
            } elseif {[string match ICG* $cell]} {
                lappend gates [list $group $inst $level]
                lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
            } elseif {![is_register $cell]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$level + 1}]]
                    }
                }
            }
        }
        if {$class($name) eq "leaf"} {
            lappend leaves $net
        }
    }
}
if {[llength $registers] == 0} {
    error "survey: the root muxes reach no register"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
            [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
}

# Distance from a point to the nearest macro outline, 0 on a macro
proc macro_distance {point} {
    lassign $point x y
    set best Inf
    foreach macro $::macros {
        lassign $macro name x0 y0 x1 y1
        set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
        set best [expr {min($best, $dx + $dy)}]
    }
    return $best
}

# ------------------------------------------------------------------------------
# Delay along the tree
# ------------------------------------------------------------------------------
# Each register's latency is split into wire and cell delay by the class of
# the net that the wire belongs to or the cell drives; clock gates are kept
# apart. The split is cached per net at the driver's output.
set parts {root_cell root_wire trunk_cell trunk_wire gate_cell leaf_cell leaf_wire}

proc tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [info exists ::class([[$iterm getNet] getName])]
                && (![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] eq "CLK")} {
            return $iterm
        }
    }
    error "survey: [$inst getName] has no input on the tree"
}

proc add {value part amount} {
    if {[dict exists $value $part]} {
        set amount [expr {[dict get $value $part] + $amount}]
    }
    dict set value $part $amount
    return $value
}

proc split_at {net} {
    set name [$net getName]
    if {[info exists ::split_cache($name)]} {
        return $::split_cache($name)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        # The port's own arrival counts as root cell delay
        set value [dict create root_cell [port_arrival]]
    } else {
        set inst  [$driver getInst]
        set input [tree_input $inst]
        set value [split_at [$input getNet]]
        set upstream [$input getNet]
        set wire [expr {[latency $input] - [split_total_at $upstream]}]
        set cell [expr {[latency $driver] - [latency $input]}]
        set value [add $value "$::class([$upstream getName])_wire" $wire]
        if {[lsearch -exact $::muxes $inst] >= 0} {
            set part root_cell
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set part gate_cell
        } else {
            set part "$::class($name)_cell"
        }
        set value [add $value $part $cell]
    }
    set ::split_cache($name) $value
    return $value
}

# Latency at the driver's output of a net
proc split_total_at {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return [port_arrival]
    }
    return [latency $driver]
}

proc port_arrival {} {
    set value [get_property [sta::find_pin core_clk] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "survey: no arrival at the core_clk port"
    }
    return $value
}

set latencies {}
set register_split {}
foreach entry $registers {
    lassign $entry group iterm
    set net   [$iterm getNet]
    set value [split_at $net]
    set wire  [expr {[latency $iterm] - [split_total_at $net]}]
    set value [add $value leaf_wire $wire]
    lappend latencies [latency $iterm]
    lappend register_split [list [latency $iterm] $value [pin_name $iterm] $net_level([$net getName])]
}

# ------------------------------------------------------------------------------
# Suspect 1: flip-flop and buffer Vt
# ------------------------------------------------------------------------------
set flop_vt  [histogram [lmap entry $registers {regsub {^.*_ASAP7_75t_} [[[[lindex $entry 1] getInst] getMaster] getName] ""}]]
set low      [tcl::mathfunc::min {*}$latencies]
set high     [tcl::mathfunc::max {*}$latencies]
set sorted   [lsort -real -index 0 $register_split]
set count    [llength $sorted]
set percent  [expr {max(1, $count / 100)}]
proc mean_split {entries} {
    set sums [dict create]
    foreach entry $entries {
        dict for {part value} [lindex $entry 1] {
            set sums [add $sums $part $value]
        }
    }
    set words {}
    foreach part $::parts {
        set value [expr {[dict exists $sums $part] ? [dict get $sums $part] / [llength $entries] : 0.0}]
        lappend words [format "%s %.1f" $part $value]
    }
    return $words
}
set stages {}
foreach net [concat $root_nets $tree_nets] {
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch -exact $muxes [$driver getInst]] >= 0
            || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lappend stages [expr {[latency $driver] - [latency [tree_input [$driver getInst]]]}]
}
puts [format "suspect 1 vt: %d core_clk registers (%s), insertion %.1f to %.1f ps, mean %.1f, spread %.1f ps at %s; tree buffer stage %s ps" \
    $count $flop_vt $low $high [mean $latencies] [expr {$high - $low}] $tag [spread $stages]]
puts "survey:   mean split ps: [join [mean_split $sorted] {, }]"
puts "survey:   earliest 1% split ps: [join [mean_split [lrange $sorted 0 [expr {$percent - 1}]]] {, }]"
puts "survey:   latest 1% split ps: [join [mean_split [lrange $sorted end-[expr {$percent - 1}] end]] {, }]"
set by_level [dict create]
foreach entry $sorted {
    dict lappend by_level [lindex $entry 3] [lindex $entry 0]
}
puts "survey:   mean insertion by cells below the mux: [join [lmap level [lsort -integer [dict keys $by_level]] {
    format "%d cells %.1f ps (%d)" $level [mean [dict get $by_level $level]] [llength [dict get $by_level $level]]}] {, }]"

# Cells from the port to a pin
proc tree_path {iterm} {
    set steps {}
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        lassign [center $inst] x y
        set steps [linsert $steps 0 [format "%s %s (%.0f, %.0f) %.0f" [$inst getName] \
            [regsub {_ASAP7_75t_} [[$inst getMaster] getName] _] $x $y [latency $driver]]]
        set net [[tree_input $inst] getNet]
    }
    return $steps
}
set ranked [lsort -real -index 0 [lmap entry $registers {list [latency [lindex $entry 1]] [lindex $entry 1]}]]
foreach {label rank} {earliest 0 latest end} {
    set iterm [lindex $ranked $rank 1]
    puts [format "survey:   path to the %s register %s (%.1f ps), cell, centre and output latency in ps:" \
        $label [pin_name $iterm] [latency $iterm]]
    foreach step [tree_path $iterm] {
        puts "survey:     $step"
    }
}

# Registers named in WETHERBY_SURVEY_REGISTERS, by the start of their
# names as the netlist writes them (u_buffer.high_enable_q[0])
if {[info exists ::env(WETHERBY_SURVEY_REGISTERS)]} {
    foreach prefix $::env(WETHERBY_SURVEY_REGISTERS) {
        set found 0
        foreach entry $registers {
            set iterm [lindex $entry 1]
            if {[string first $prefix [string map {\\ {}} [[$iterm getInst] getName]]] != 0} {
                continue
            }
            incr found
            puts [format "survey:   register %s: %.1f ps, clock pin slew %.1f ps, cell, centre and output latency in ps:" \
                [pin_name $iterm] [latency $iterm] [slew $iterm]]
            foreach step [tree_path $iterm] {
                puts "survey:     $step"
            }
        }
        if {$found == 0} {
            error "survey: no core_clk register name starts with $prefix"
        }
    }
}

foreach mux $muxes {
    set input [tree_input $mux]
    puts [format "survey:   %s: %d cells from the port, core_clk at %.1f ps at its input and %.1f ps at its output" \
        [$mux getName] [llength [tree_path $input]] [latency $input] [latency [$mux findITerm Y]]]
}

# ------------------------------------------------------------------------------
# Suspect 2: buffer sizes and leaf geometry
# ------------------------------------------------------------------------------
set buffer_masters {}
set root_masters {}
set level_masters [dict create]
foreach net $tree_nets {
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch -exact $muxes [$driver getInst]] >= 0} {
        continue
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
        continue
    }
    lappend buffer_masters $cell
    dict lappend level_masters $net_level([$net getName]) $cell
}
foreach net $root_nets {
    set driver [net_driver $net]
    if {$driver ne "" && [lsearch -exact $muxes [$driver getInst]] < 0} {
        lappend root_masters [[[$driver getInst] getMaster] getName]
    }
}

set fanouts {}
set spans {}
set sink_spans {}
set span_rows {}
set leaf_offset {}
set far {}
foreach net $leaves {
    set name   [$net getName]
    set driver [net_driver $net]
    set source [center [$driver getInst]]
    set points [lmap iterm $sinks($name) {center [$iterm getInst]}]
    set middle [centroid $points]
    set xs [lmap point [concat $points [list $source]] {lindex $point 0}]
    set ys [lmap point [concat $points [list $source]] {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sink_xs [lrange $xs 0 end-1]
    set sink_ys [lrange $ys 0 end-1]
    lappend sink_spans [expr {[tcl::mathfunc::max {*}$sink_xs] - [tcl::mathfunc::min {*}$sink_xs]
                              + [tcl::mathfunc::max {*}$sink_ys] - [tcl::mathfunc::min {*}$sink_ys]}]
    set offset [distance $source $middle]
    lappend fanouts [llength $sinks($name)]
    lappend spans $span
    lappend span_rows [list $span $name [llength $sinks($name)]]
    lappend leaf_offset $offset
    if {$offset > 40.0} {
        set worst_slew [tcl::mathfunc::max {*}[lmap iterm $sinks($name) {slew $iterm}]]
        lappend far [list $offset $name $source $middle [llength $sinks($name)] [macro_distance $source] $worst_slew \
            [[[$driver getInst] getMaster] getName]]
    }
}
set beside [llength [lmap entry $far {if {[lindex $entry 5] <= 5.0} {set entry} else continue}]]
puts [format "suspect 2 buffers: tree buffers %s; %d leaves, fanout %s; span %s um; %d leaves with the driver over 40 um from its sinks' centroid, %d of them within 5 um of a macro" \
    [histogram $buffer_masters] [llength $leaves] [spread $fanouts %.0f] [spread $spans] [llength $far] $beside]
puts "survey:   root buffers (port to muxes): [histogram $root_masters]"
foreach level [lsort -integer [dict keys $level_masters]] {
    puts "survey:   level $level drivers: [histogram [dict get $level_masters $level]]"
}
puts "survey:   driver to sinks' centroid: [spread $leaf_offset] um; sinks alone span [spread $sink_spans] um"
set wide [lmap row $span_rows {if {[lindex $row 0] > 50.0} {set row} else continue}]
puts "survey:   [llength $wide] leaves span over 50 um, widest [join [lmap row [lrange [lsort -real -decreasing -index 0 $wide] 0 2] {
    format "%s %.0f um with %d sinks" [lindex $row 1] [lindex $row 0] [lindex $row 2]}] {, }]"
foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 5] {
    lassign $entry offset name source middle fanout gap worst_slew cell
    puts [format "survey:   far leaf %s: %s at (%.1f, %.1f), sinks' centroid (%.1f, %.1f), %.1f um, %d sinks, %.1f um from a macro, worst clock pin slew %.1f ps" \
        $name $cell {*}$source {*}$middle $offset $fanout $gap $worst_slew]
}
set pin_slews {}
foreach net $leaves {
    foreach iterm $sinks([$net getName]) {
        lappend pin_slews [list [slew $iterm] [pin_name $iterm] [$net getName]]
    }
}
set far_nets  [lmap entry $far {lindex $entry 1}]
set wide_nets [lmap row $wide {lindex $row 1}]
set over      0
set over_far  0
set over_wide 0
foreach entry $pin_slews {
    if {[lindex $entry 0] > 60.0} {
        incr over
        if {[lindex $entry 2] in $far_nets} {
            incr over_far
        }
        if {[lindex $entry 2] in $wide_nets} {
            incr over_wide
        }
    }
}
puts [format "survey:   clock pin slew at %s: %s ps, %d pins over 60 ps, %d of them on leaves with a far driver and %d on leaves over 50 um" \
    $tag [spread [lmap entry $pin_slews {lindex $entry 0}]] $over $over_far $over_wide]
foreach entry [lrange [lsort -real -decreasing -index 0 $pin_slews] 0 2] {
    lassign $entry value pin net
    puts [format "survey:   slew %.1f ps at %s on %s" $value $pin $net]
}

# ------------------------------------------------------------------------------
# Suspect 3: trunk wires, layers and resistance
# ------------------------------------------------------------------------------
# Layer resistance from the platform's set_layer_rc, in kohm/um
set resistance [dict create]
set file [open $setrc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer value]} {
        dict set resistance $layer $value
    }
}
close $file

# Half-perimeter of a net's pins, and the latest sink less the driver
proc net_span {net} {
    set points [lmap iterm [$net getITerms] {center [$iterm getInst]}]
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_wire_delay {net} {
    set start [split_total_at $net]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [info exists ::class([$net getName])]} {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            if {[lsearch -exact $::muxes $inst] >= 0 && [[$iterm getMTerm] getName] ne "A1"} {
                continue
            }
            set worst [expr {max($worst, [latency $iterm] - $start)}]
        }
    }
    return $worst
}

set routed 0
set trunk_rows {}
set lengths [dict create]
set net_resistance [dict create]
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [concat $root_nets $tree_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set kind $class([$net getName])
    set total 0.0
    set routed_length 0.0
    set layer_lengths [dict create]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                continue
            }
            set layer  [[$box getTechLayer] getName]
            set length [expr {[$box getLength] / $units}]
            set lengths [add $lengths "$kind $layer" $length]
            set layer_lengths [add $layer_lengths $layer $length]
            set routed_length [expr {$routed_length + $length}]
            if {![dict exists $resistance $layer]} {
                error "survey: no resistance for layer $layer in $setrc"
            }
            set total [expr {$total + 1000.0 * $length * [dict get $resistance $layer]}]
        }
    }
    set layer_words [join [lmap {layer length} $layer_lengths {format "%s %.0f" $layer $length}]]
    dict lappend net_resistance $kind $total
    if {$kind ne "leaf"} {
        lappend trunk_rows [list [net_wire_delay $net] [$net getName] $routed_length [net_span $net] $total $layer_words]
    }
}
set ndr 0
foreach net [concat $root_nets $tree_nets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ndr
    }
}
set total_nets [expr {[llength $root_nets] + [llength $tree_nets]}]
set split [mean_split $sorted]
set trunk_share [expr {([dict get [join $split] root_wire] + [dict get [join $split] trunk_wire]) / [mean $latencies]}]
if {$routed == 0} {
    puts [format "suspect 3 trunk wires: not measured on wires, the database has no routed clock nets; trunk and root wire delay %.1f%% of mean insertion (%s); %d of %d clock nets carry a non-default rule" \
        [expr {100.0 * $trunk_share}] $parasitics $ndr $total_nets]
} else {
    set words {}
    foreach kind {root trunk leaf} {
        set layers {}
        set sum 0.0
        set ohms 0.0
        foreach key [lsort [dict keys $lengths "$kind *"]] {
            set layer  [lindex $key 1]
            set length [dict get $lengths $key]
            lappend layers [format "%s %.0f" $layer $length]
            set sum  [expr {$sum + $length}]
            set ohms [expr {$ohms + 1000.0 * $length * [dict get $resistance $layer]}]
        }
        lappend words [format "%s %.0f um (%s), %.1f ohm/um" $kind $sum [join $layers " "] [expr {$sum > 0 ? $ohms / $sum : 0.0}]]
    }
    puts [format "suspect 3 trunk wires: %d of %d clock nets routed; %s; trunk and root wire delay %.1f%% of mean insertion (%s); %d clock nets carry a non-default rule" \
        $routed $total_nets [join $words "; "] [expr {100.0 * $trunk_share}] $parasitics $ndr]
    foreach kind {root trunk leaf} {
        if {[dict exists $net_resistance $kind]} {
            puts [format "survey:   %s net wire resistance: %s ohm" $kind [spread [dict get $net_resistance $kind]]]
        }
    }
    set detours [llength [lmap row $trunk_rows {if {[lindex $row 2] > 2.0 * [lindex $row 3] + 10.0} {set row} else continue}]]
    puts "survey:   $detours of [llength $trunk_rows] root and trunk nets routed over twice their pins' half-perimeter plus 10 um"
    foreach row [lrange [lsort -real -decreasing -index 0 $trunk_rows] 0 5] {
        lassign $row delay name length span ohms layers
        puts [format "survey:   trunk net %s: wire delay %.1f ps, routed %.0f um (%s) over a half-perimeter of %.0f um, %.0f ohm" \
            $name $delay $length $layers $span $ohms]
    }
    puts "survey:   layer resistance (platform set_layer_rc): [join [lmap {layer value} $resistance {format "%s %.1f ohm/um" $layer [expr {1000.0 * $value}]}] {, }]"
}

# ------------------------------------------------------------------------------
# Delay strings and SRAM clock taps
# ------------------------------------------------------------------------------
# The tree builder balances branches with strings of delaybuf_* cells, and
# flow/clock.tcl hangs each SRAM's own buffer on a tree net above its
# registers, which can be a net inside such a string.
set string_latency [dict create]
foreach entry $registers {
    set iterm [lindex $entry 1]
    set count [llength [lsearch -all -glob [tree_path $iterm] {delaybuf_*}]]
    dict lappend string_latency $count [latency $iterm]
}
puts "extra strings: registers by delay buffers on their path: [join [lmap count [lsort -integer [dict keys $string_latency]] {
    format "%d cells %d registers at %.1f ps" $count [llength [dict get $string_latency $count]] [mean [dict get $string_latency $count]]}] {, }]"

set tap_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match clkbuf_sram_* [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        dict lappend tap_nets [$net getName] [$inst getName]
    }
}
set tap_words {}
foreach {name taps} $tap_nets {
    set net  [$block findNet $name]
    set kind [expr {[info exists class($name)] ? $class($name) : "off the tree"}]
    set worst_slew [tcl::mathfunc::max {*}[lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {slew $iterm} else continue}]]
    lappend tap_words [format "%s (%s) %d of %d loads SRAM buffers, span %.0f um, wire delay %.1f ps, worst input slew %.1f ps" \
        $name $kind [llength $taps] [expr {[llength [$net getITerms]] - 1}] [net_span $net] [net_wire_delay $net] $worst_slew]
}
puts "extra taps: [dict size $tap_nets] nets feed [llength [join [dict values $tap_nets]]] SRAM clock buffers: [join $tap_words {; }]"

# ------------------------------------------------------------------------------
# Suspect 4: clock gates
# ------------------------------------------------------------------------------
set gate_rows {}
set unclocked {}
foreach entry $gates {
    lassign $entry group inst level
    set output   [$inst findITerm GCLK]
    set net      [$output getNet]
    set behind   [llength [tree_sinks $output]]
    set direct   0
    set buffers  0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_register [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        } else {
            incr buffers
        }
    }
    # A gate held off by case analysis passes no edge and has no slew
    set value [get_property [sta::find_pin [pin_name $output]] slew_max]
    if {![string is double -strict $value]} {
        lappend unclocked [$inst getName]
        set value -1.0
    }
    lappend gate_rows [list $behind [$inst getName] [[$inst getMaster] getName] $group $level $direct $buffers $value \
        [net_span $net]]
}
if {[llength $unclocked]} {
    puts "survey:   [llength $unclocked] clock gates pass no core_clk edge, first [lrange $unclocked 0 2]"
}
if {[llength $gate_rows]} {
    set gate_slews [lmap row $gate_rows {if {[lindex $row 7] >= 0} {lindex $row 7} else continue}]
    if {[llength $gate_slews] == 0} {
        error "survey: no clock gate passes core_clk"
    }
    set worst [lindex [lsort -real -decreasing -index 7 $gate_rows] 0]
    puts [format "suspect 4 gates: %d clock gates (%s), registers behind each %s, %d drive over 32 pins directly, output slew %s ps at %s, worst %s" \
        [llength $gate_rows] [histogram [lmap row $gate_rows {lindex $row 2}]] [spread [lmap row $gate_rows {lindex $row 0}] %.0f] \
        [llength [lmap row $gate_rows {if {[lindex $row 5] + [lindex $row 6] > 32} {set row} else continue}]] \
        [spread $gate_slews] $tag [lindex $worst 1]]
    foreach row [concat [lrange [lsort -integer -decreasing -index 0 $gate_rows] 0 4] [list $worst]] {
        lassign $row behind name cell group level direct buffers value span
        puts [format "survey:   gate %s %s group %d level %d: %d registers behind, output drives %d registers and %d buffers over %.0f um, slew %.1f ps" \
            $name $cell $group $level $behind $direct $buffers $span $value]
    }
} else {
    puts "suspect 4 gates: no clock gate on the core_clk trees"
}

# ------------------------------------------------------------------------------
# Suspects 5 and 6: root positions and group spread
# ------------------------------------------------------------------------------
set port_words {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK"} {
        set box [$bterm getBBox]
        lappend port_words [format "%s (%.1f, %.1f)" [$bterm getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
}
set box [$port getBBox]
set port_point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]

set mux_words {}
set group_words {}
foreach group {0 1 2 3} mux $muxes {
    set points {}
    foreach entry $registers {
        if {[lindex $entry 0] == $group} {
            lappend points [center [[lindex $entry 1] getInst]]
        }
    }
    set middle [centroid $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set place  [center $mux]
    lappend mux_words [format "group %d mux (%.1f, %.1f), %.1f um from the port, %.1f um from its registers' centroid (%.1f, %.1f)" \
        $group {*}$place [distance $place $port_point] [distance $place $middle] {*}$middle]
    lappend group_words [format "group %d %d registers, box %.0f x %.0f um (%.0f%% of the core), mean %.1f um from centroid" \
        $group [llength $points] $width $height [expr {100.0 * $width * $height / ($core_width * $core_height)}] \
        [mean [lmap point $points {distance $point $middle}]]]
}
set first_words {}
foreach iterm [[$port getNet] getITerms] {
    set place [center [$iterm getInst]]
    lappend first_words [format "%s at (%.1f, %.1f), %.1f um from the port, core_clk at %.1f ps at its input" \
        [[$iterm getInst] getName] {*}$place [distance $place $port_point] [latency $iterm]]
}
puts "suspect 5 roots: ports [join $port_words {, }]; [join $first_words {; }]; [join $mux_words {; }]"
puts "suspect 6 groups: [join $group_words {; }]"
foreach macro $macros {
    puts [format "survey:   macro %s (%.1f, %.1f) to (%.1f, %.1f)" {*}$macro]
}
