# Clock trees: clk_core by planned buffer levels, the other clocks by the tree builder

set from_db 6_place.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/clock_walk.tcl
read_sdc $::env(SDC_DIR)/$::env(PLACE_MODE).sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Cell at a point in um, snapped to the site grid, in its row's orientation
set core_box [$block getCoreArea]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc place_cell {inst x y status} {
    global block dbu core_box site_width row_height
    set x0 [expr {[$core_box xMin] / double($dbu)}]
    set y0 [expr {[$core_box yMin] / double($dbu)}]
    set column [expr {round(($x - $x0) / $site_width)}]
    set row [expr {max(0, int(floor(($y - $y0) / $row_height + 0.01)))}]
    set orient [[lindex [$block getRows] $row] getOrient]
    $inst setOrient $orient
    $inst setLocation [expr {round(($x0 + $column * $site_width) * $dbu)}] \
        [expr {round(($y0 + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus $status
}

proc find_cell {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain_name [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# Clock generator beside the clock pins
# The global placer left the mux about 160 um east of the pins, so clk_hi and clk_core
# carried 60 and 160 fF. Locked cells make detailed placement move the others away.
foreach {pattern place} $clock_gen_places {
    place_cell [find_cell $pattern] {*}$place LOCKED
}

# The other loads of the clk_hi and clk_lo pins (the enable flops' clock inverters) go
# beside the legs, because 160 um away they doubled the load on the input port.
foreach {pattern place} $clock_leg_load_places {
    set leg [find_cell $pattern]
    lassign $place x y
    foreach iterm [[[$leg findITerm A] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $leg || [$iterm isOutputSignal]} {
            continue
        }
        place_cell $inst $x $y LOCKED
        set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    }
}

# Test clock into the test muxes
# test_clk feeds the test leg of the mux and the three test muxes. The test muxes get a
# buffer of their own, so that the pin meets a buffer, while the leg keeps the bare pin
# net whose slew sets its duty-cycle balance. The muxes' dont_touch also refuses a new
# driver on their inputs, so it is lifted around the insertion.
set test_mux_pins {}
foreach pattern $test_muxes {
    set mux [find_cell $pattern]
    $mux setDoNotTouch 0
    lappend test_mux_pins "[$mux getName]/A1"
}
set test_buffer [insert_buffer -buffer_cell $test_clock_buffer -load_pins [get_pins $test_mux_pins] \
    -buffer_name test_clk_mux_buffer -net_name test_clk_muxes]
place_cell [$block findInst [get_full_name $test_buffer]] {*}$test_clock_buffer_place PLACED
foreach pattern $test_muxes {
    [find_cell $pattern] setDoNotTouch 1
}

# Root buffer, the only load on clk_core besides the monitor
set core_net [clock_root_net $core_clock_driver]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set root [odb::dbInst_create $block $buffer_master clk_core_root]
place_cell $root {*}$core_clock_root_place LOCKED
set root_net [odb::dbNet_create $block clk_core_root_out]
$root_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set keep 0
    foreach pattern $core_clock_keep {
        if {[string match $pattern [plain_name [[$iterm getInst] getName]]]} {
            set keep 1
        }
    }
    if {!$keep} {
        $iterm disconnect
        $iterm connect $root_net
    }
}
[$root findITerm A] connect $core_net
[$root findITerm X] connect $root_net

# Macro keep-outs, so that no clock buffer lands on an SRAM
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] / double($dbu) - $macro_halo - 5}] [expr {[$box yMin] / double($dbu) - $macro_halo - 5}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo + 5}] [expr {[$box yMax] / double($dbu) + $macro_halo + 5}]]
    }
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach point $points {
        set weight [expr {[llength $point] > 3 ? [lindex $point 3] : 1.0}]
        set sum_x [expr {$sum_x + $weight * [lindex $point 0]}]
        set sum_y [expr {$sum_y + $weight * [lindex $point 1]}]
        set sum_weight [expr {$sum_weight + $weight}]
    }
    set x [expr {$sum_x / $sum_weight}]
    set y [expr {$sum_y / $sum_weight}]
    foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
            lassign [lindex [lsort -real -stride 2 -index 0 $moves] 1] x y
        }
    }
    return [list $x $y]
}

# Clock gates on clk_core, by instance pattern
# Every gate on the tree must match tree_gate_cells and every match must hang on clk_core, so
# that a gate which synthesis renamed or moved to another clock stops the build here.
# Gates of tree_leaf_gate_cells drive one SRAM clock pin each and take the place of that
# pin's leaf; the others head a group of registers.
set walk [clock_walk $root_net]
set gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    set leaf_gate 0
    foreach pattern $tree_leaf_gate_cells {
        if {[string match $pattern $name]} {
            set leaf_gate 1
        }
    }
    if {$leaf_gate} {
        lappend leaf_gates $inst
    } elseif {[string match $tree_gate_cells $name]} {
        lappend gates $inst
    }
}
foreach gate [dict get $walk gates] {
    if {$gate ni $gates && $gate ni $leaf_gates} {
        error "clock gate [$gate getName] on clk_core does not match $tree_gate_cells"
    }
}
foreach gate [concat $gates $leaf_gates] {
    if {[[$gate findITerm CLK] getNet] ne $root_net} {
        error "clock gate [$gate getName] is not on the bare clock net"
    }
}

# Sinks with their places and pin loads in fF
proc sink_item {iterm} {
    set box [$iterm getBBox]
    set port [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] liberty_port]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $iterm [expr {[get_property $port capacitance] * 1000.0}]]
}

proc bare_sinks {net} {
    set items {}
    foreach sink [dict get [clock_walk $net] sinks] {
        set iterm [lindex $sink 0]
        if {[$iterm getNet] ne $net} {
            continue
        }
        lappend items [sink_item $iterm]
    }
    return $items
}

set sinks [bare_sinks $root_net]
set gate_nets [lmap gate [concat $gates $leaf_gates] {[$gate findITerm GCLK] getNet}]
foreach sink [dict get $walk sinks] {
    set net [[lindex $sink 0] getNet]
    if {$net ne $root_net && $net ni $gate_nets} {
        error "sink [[[lindex $sink 0] getInst] getName] is neither on the bare clock net nor on a gate output"
    }
}

# Each gate joins the tree as one item at the centroid of its own sinks, weighted by their
# pin load so that the upper splits see the work below it, with the box around its sinks.
set gate_trees {}
foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    set gate_sinks [bare_sinks $gate_net]
    if {[llength $gate_sinks] == 0} {
        error "clock gate [$gate getName] drives no sinks"
    }
    set load 0.0
    foreach sink $gate_sinks {
        set load [expr {$load + [lindex $sink 3]}]
    }
    lassign [centroid $gate_sinks] x y
    set xs [lmap sink $gate_sinks {lindex $sink 0}]
    set ys [lmap sink $gate_sinks {lindex $sink 1}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lappend sinks [list $x $y [$gate findITerm CLK] $load $tree_gate_level $gate $box]
    lappend gate_trees [list $gate $gate_net $gate_sinks $box]
}

# A leaf gate joins the tree as its SRAM pin, with the pin's place and load, and is placed
# where that pin's leaf would go, beside the pin in the band that it faces.
foreach gate $leaf_gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    set gate_sinks [bare_sinks $gate_net]
    if {[llength $gate_sinks] != 1
            || [[[[lindex $gate_sinks 0 2] getInst] getMaster] getType] ne "BLOCK"} {
        error "leaf gate [$gate getName] must drive one macro clock pin"
    }
    lassign [lindex $gate_sinks 0] x y - load
    lappend sinks [list $x $y [$gate findITerm CLK] $load leaf_gate $gate]
}

# Load of a group in fF: its clock pins and a Steiner estimate of the wire between them
proc group_load {count pins width height} {
    set wire [expr {0.7 * sqrt($count * $width * $height) + 0.5 * ($width + $height)}]
    return [expr {$pins + $wire * $::tree_wire_cap}]
}

# Halve a group across its longer side until there are count groups. The cut sits where
# the two halves' loads come closest, within the middle half of the sinks, so that sparse
# regions get fewer sinks per buffer than dense ones.
proc split_sinks {group count} {
    if {$count <= 1 || [llength $group] < 2} {
        return [list $group]
    }
    set xs [lsort -real [lmap sink $group {lindex $sink 0}]]
    set ys [lsort -real [lmap sink $group {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set other [expr {1 - $axis}]
    set sorted [lsort -real -index $axis $group]
    set size [llength $sorted]

    # Pin load and extent across the cut on each side of every position
    set low {}
    set high {}
    set pins {}
    set sum 0.0
    set minimum 1e9
    set maximum -1e9
    foreach sink $sorted {
        set sum [expr {$sum + [lindex $sink 3]}]
        lappend pins $sum
        set value [lindex $sink $other]
        set minimum [expr {min($minimum, $value)}]
        set maximum [expr {max($maximum, $value)}]
        lappend low [expr {$maximum - $minimum}]
    }
    set minimum 1e9
    set maximum -1e9
    foreach sink [lreverse $sorted] {
        set value [lindex $sink $other]
        set minimum [expr {min($minimum, $value)}]
        set maximum [expr {max($maximum, $value)}]
        lappend high [expr {$maximum - $minimum}]
    }
    set high [lreverse $high]

    set best_cut [expr {$size / 2}]
    set best_gap 1e9
    set first [lindex $sorted 0 $axis]
    set last [lindex $sorted end $axis]
    for {set cut [expr {max(1, $size / 4)}]} {$cut <= min($size - 1, 3 * $size / 4)} {incr cut} {
        set left_pins [lindex $pins [expr {$cut - 1}]]
        set left [group_load $cut $left_pins \
            [expr {[lindex $sorted [expr {$cut - 1}] $axis] - $first}] [lindex $low [expr {$cut - 1}]]]
        set right [group_load [expr {$size - $cut}] [expr {$sum - $left_pins}] \
            [expr {$last - [lindex $sorted $cut $axis]}] [lindex $high $cut]]
        if {abs($left - $right) < $best_gap} {
            set best_gap [expr {abs($left - $right)}]
            set best_cut $cut
        }
    }
    return [concat [split_sinks [lrange $sorted 0 [expr {$best_cut - 1}]] [expr {$count / 2}]] \
        [split_sinks [lrange $sorted $best_cut end] [expr {$count / 2}]]]
}

# Leaves of a group
# Each SRAM clock pin gets a leaf of its own beside it, since clk0 and clk1 sit on opposite
# edges of the macro and a shared leaf wire reached 200 ps there. Leaves are halved again
# while they hold over tree_leaf_sinks sinks, where the clock-pin slew at the typical corner
# passes 150 ps, or an estimated tree_leaf_load fF, which sparse flops reach first.
proc leaf_parts {group count} {
    set cells {}
    set parts {}
    foreach sink $group {
        if {[[[[lindex $sink 2] getInst] getMaster] getType] eq "BLOCK" || [lindex $sink 4] eq "leaf_gate"} {
            lappend parts [list $sink]
        } else {
            lappend cells $sink
        }
    }
    set pending [lsearch -all -inline -not -exact [split_sinks $cells $count] {}]
    while {[llength $pending] > 0} {
        set pending [lassign $pending part]
        if {[llength $part] > 1 && ([llength $part] > $::tree_leaf_sinks || [part_load $part] > $::tree_leaf_load
                || ($::tree_leaf_split_at_macros && [part_across_macro $part]))} {
            lappend pending {*}[split_sinks $part 2]
        } else {
            lappend parts $part
        }
    }
    return $parts
}

# A part whose sinks centre on a macro lies on both sides of it, and its leaf wire goes round
# the macro: two sinks 480 um apart took 921 um of wire and 189 ps of slew at tt.
proc part_across_macro {part} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc part_load {part} {
    set xs [lmap sink $part {lindex $sink 0}]
    set ys [lmap sink $part {lindex $sink 1}]
    set pins 0.0
    foreach sink $part {
        set pins [expr {$pins + [lindex $sink 3]}]
    }
    return [group_load [llength $part] $pins [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# clkbuf_16 side by side at a place, one for about tree_beside_fanout of its leaves
proc beside_drivers {part} {
    set leaves [llength [leaf_parts $part 1]]
    set drivers 1
    while {$drivers * $::tree_beside_fanout < $leaves && $drivers < $::tree_beside_max} {
        set drivers [expr {$drivers * 2}]
    }
    return $drivers
}

# Buffer levels, each at the centroid of the sinks that it serves
# A level's buffers split their parent's sinks in as many parts, so every buffer of a
# level drives about the same load. The last level drives the sinks.
proc build_level {net group levels name report {at {}}} {
    set levels [lassign $levels level count]

    # Gates that take this level's place hang on the parent net, each among its own sinks
    set rest {}
    foreach sink $group {
        if {[lindex $sink 4] eq $level} {
            lassign $sink x y iterm load hook gate
            place_cell $gate $x $y PLACED
            $iterm disconnect
            $iterm connect $net
            dict incr ::gate_counts $level
            puts $report [format "%-28s (%6.0f, %6.0f)  gate in place of a %s" [$gate getName] $x $y $level]
        } else {
            lappend rest $sink
        }
    }
    set group $rest
    if {[llength $group] == 0} {
        return
    }

    if {[llength $levels] == 0} {
        foreach sink $group {
            if {[llength $sink] > 4 && [lindex $sink 4] ne "leaf_gate"} {
                error "gate [[lindex $sink 5] getName] reached the leaves: tree_gate_level names no level of the tree"
            }
        }
        set parts [leaf_parts $group $count]
    } else {
        set parts [split_sinks $group $count]
    }

    # Buffers side by side at each place, each driving its own share of the place's sinks.
    # Where gates took most of a part, a split can come back empty.
    set places {}
    foreach part [lsearch -all -inline -not -exact $parts {}] {
        set drivers 1
        if {[dict exists $::tree_drivers $level]} {
            set drivers [dict get $::tree_drivers $level]
        }
        if {$drivers eq "auto"} {
            set drivers [beside_drivers $part]
        }
        set place [expr {$at ne "" ? $at : [centroid $part]}]

        # A gate whose sinks lie around this place hangs on the parent net right here, a
        # level early, and its own buffers sit beside it. The parent net passes this place
        # anyway, so the gate costs it only a pin, and the gate's branch skips a stage. A gate
        # of tree_gate_early_cells hangs here wherever its sinks lie.
        if {$level eq $::tree_gate_early_level} {
            set rest {}
            foreach sink $part {
                lassign $sink - - iterm - hook gate box
                lassign $place x y
                set early 0
                if {$hook ne "" && $hook ne "leaf_gate"} {
                    set early [expr {$x >= [lindex $box 0] && $y >= [lindex $box 1] \
                        && $x <= [lindex $box 2] && $y <= [lindex $box 3]}]
                    foreach pattern $::tree_gate_early_cells {
                        if {[string match $pattern [plain_name [$gate getName]]]} {
                            set early 1
                        }
                    }
                }
                if {$early} {
                    place_cell $gate $x $y PLACED
                    $iterm disconnect
                    $iterm connect $net
                    dict set ::gate_places [$gate getName] $place
                    dict incr ::gate_counts $level
                    puts $report [format "%-28s (%6.0f, %6.0f)  gate in place of a %s" [$gate getName] $x $y $level]
                } else {
                    lappend rest $sink
                }
            }
            set part $rest
            if {[llength $part] == 0} {
                continue
            }
        }

        foreach share [split_sinks $part $drivers] {
            lappend places $share $place
        }
    }

    set index 0
    foreach {part place} $places {
        incr index
        set child ${name}_$index
        if {[llength $levels] == 0 && [llength $part] == 1 && [lindex $part 0 4] eq "leaf_gate"} {
            lassign [lindex $part 0] - - iterm - - gate
            lassign $place x y
            place_cell $gate $x $y PLACED
            $iterm disconnect
            $iterm connect $net
            dict incr ::gate_counts leaf
            puts $report [format "%-28s (%6.0f, %6.0f)  gate in place of a leaf" [$gate getName] $x $y]
            continue
        }
        set master $::buffer_master
        if {[llength $levels] == 0 && [part_load $part] <= $::tree_leaf_small_load} {
            set master [[ord::get_db] findMaster [lindex $::tree_leaf_sizes 1]]
        }
        set buffer [odb::dbInst_create $::block $master clk_core_${level}$child]
        lassign $place x y
        place_cell $buffer $x $y PLACED
        set child_net [odb::dbNet_create $::block clk_core_${level}${child}_out]
        $child_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $child_net
        dict incr ::level_counts $level
        if {[llength $levels] > 0} {
            puts $report [format "%-28s (%6.0f, %6.0f)  %5d sinks" clk_core_${level}$child $x $y [llength $part]]
            build_level $child_net $part $levels $child $report
        } else {
            foreach sink $part {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $child_net
            }
        }
    }
}

set level_counts [dict create]
set gate_counts [dict create]
set gate_places [dict create]
set report [open $flow_dir/reports/clock_trunk.txt w]
build_level $root_net $sinks $tree_levels "" $report

# Trees below the gates, from the gate's place
set index 0
foreach tree $gate_trees {
    lassign $tree gate gate_net gate_sinks box
    incr index
    puts $report [format "%-28s %5d sinks, box (%.0f, %.0f) to (%.0f, %.0f)" [$gate getName] [llength $gate_sinks] {*}$box]
    set at {}
    if {[dict exists $gate_places [$gate getName]]} {
        set at [dict get $gate_places [$gate getName]]
    }
    build_level $gate_net $gate_sinks $tree_gate_levels _g$index $report $at
}
global_connect
detailed_placement

# Early leaves get a smaller driver, then a buffer in front
# A gate is slower than the tap it replaces and the sparse units reach their flops late, so
# the tree is timed at ss with wires estimated from the placement, and every leaf whose
# latest sink leads the tree's latest by more than tree_pad_skew steps down one size of
# tree_leaf_sizes, or once at the smallest gets one tree_pad_buffer beside it, up to
# tree_pad_rounds times. A smaller leaf driver also takes less clock power and puts less
# load on the branch above it.
set_propagated_clock [all_clocks]
proc leaf_pins {leaf} {
    if {[regexp {__s?dlclkp_} [[$leaf getMaster] getName]]} {
        return {CLK GCLK}
    }
    return {A X}
}

proc leaf_load {leaf} {
    set net [get_nets [[[$leaf findITerm [lindex [leaf_pins $leaf] 1]] getNet] getName]]
    return [expr {[$net capacitance [sta::cmd_corner] max] * 1e15}]
}

proc leaf_latest {leaf} {
    set latest -1e9
    foreach iterm [[[$leaf findITerm [lindex [leaf_pins $leaf] 1]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}
set pad_master [[ord::get_db] findMaster $tree_pad_buffer]
set pads 0
for {set round 1} {$round <= $tree_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [concat [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_core_leaf*] \
        [lmap gate $leaf_gates {$gate getName}]]
    set latest [dict create]
    foreach name $leaves {
        dict set latest $name [leaf_latest [$block findInst $name]]
    }
    set tree_latest [tcl::mathfunc::max {*}[dict values $latest]]
    set padded 0
    set resized 0
    dict for {name arrival} $latest {
        if {$arrival >= $tree_latest - $tree_pad_skew} {
            continue
        }
        set leaf [$block findInst $name]
        set size [lsearch -exact $tree_leaf_sizes [[$leaf getMaster] getName]]
        if {$size >= 0 && $size < [llength $tree_leaf_sizes] - 1
                && [leaf_load $leaf] <= [lindex $tree_leaf_size_loads [expr {$size + 1}]]} {
            $leaf swapMaster [[ord::get_db] findMaster [lindex $tree_leaf_sizes [expr {$size + 1}]]]
            incr resized
            continue
        }
        set input [$leaf findITerm [lindex [leaf_pins $leaf] 0]]
        set upper [$input getNet]
        set pad [odb::dbInst_create $block $pad_master clk_core_pad_[incr pads]]
        lassign [$leaf getLocation] x y
        place_cell $pad [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] PLACED
        set pad_net [odb::dbNet_create $block clk_core_pad_${pads}_out]
        $pad_net setSigType CLOCK
        [$pad findITerm A] connect $upper
        $input disconnect
        $input connect $pad_net
        [$pad findITerm X] connect $pad_net
        incr padded
    }
    puts $report [format "pad round %d: tree latest %.3f ns, %d leaves smaller, %d delayed" \
        $round $tree_latest $resized $padded]
    if {$padded + $resized == 0} {
        break
    }
    global_connect
    detailed_placement
}
dict set level_counts pad $pads

# Spare flip-flops on early leaves of gated groups
# Each spare flop's clock pin joins the nearest leaf below one of spare_flop_gates, which are
# shut in tracking, or else below one of spare_flop_fallback_gates, whose latest sink leads the
# tree's latest by spare_flop_margin or more, within spare_flop_reach of one of its sinks, at
# most spare_flop_per_leaf to a leaf. The flop's load then cannot move the latest sink. A flop
# that finds no leaf is removed, because a flop without a clock would be an unclocked endpoint
# in every mode.
proc gate_of_leaf {leaf} {
    set net [[$leaf findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[regexp {__s?dlclkp_} $cell]} {
            return $driver
        }
        if {![regexp {__(clk)?buf_} $cell]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

estimate_parasitics -placement
set leaves [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_core_leaf*]
set tree_latest -1e9
foreach gate $leaf_gates {
    set tree_latest [expr {max($tree_latest, [leaf_latest $gate])}]
}
set candidates {}
foreach name $leaves {
    set leaf [$block findInst $name]
    set latest [leaf_latest $leaf]
    set tree_latest [expr {max($tree_latest, $latest)}]
    set gate [gate_of_leaf $leaf]
    if {$gate eq ""} {
        continue
    }
    set tier ""
    foreach {rank patterns} [list 0 $spare_flop_gates 1 $spare_flop_fallback_gates] {
        foreach pattern $patterns {
            if {$tier eq "" && [string match $pattern [plain_name [$gate getName]]]} {
                set tier $rank
            }
        }
    }
    if {$tier ne ""} {
        lappend candidates [list $leaf $latest $gate $tier]
    }
}
set leaf_sinks [dict create]
set leaf_room [dict create]
set usable {}
foreach candidate $candidates {
    lassign $candidate leaf latest gate tier
    if {$latest > $tree_latest - $spare_flop_margin} {
        continue
    }
    set points {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        }
    }
    dict set leaf_sinks [$leaf getName] $points
    set size [lsearch -exact $tree_leaf_sizes [[$leaf getMaster] getName]]
    dict set leaf_room [$leaf getName] [expr {[lindex $tree_leaf_size_loads $size] - [leaf_load $leaf]}]
    lappend usable $candidate
}
set spare_flops [lsort [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $spare_flop_master ? [$inst getName] : ""}}] spare_*]]
set taken [dict create]
set attached 0
set removed 0
array set tier_counts {0 0 1 0}
foreach name $spare_flops {
    set flop [$block findInst $name]
    set clock [$flop findITerm CLK]
    lassign [$clock getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set best ""
    foreach tier {0 1} {
        set best_distance $spare_flop_reach
        foreach candidate $usable {
            set leaf [lindex $candidate 0]
            if {[lindex $candidate 3] != $tier || ([dict exists $taken [$leaf getName]]
                    && [llength [dict get $taken [$leaf getName]]] >= $spare_flop_per_leaf)} {
                continue
            }
            foreach {sink_x sink_y} [dict get $leaf_sinks [$leaf getName]] {
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                set added [expr {$distance * $tree_wire_cap + $spare_flop_pin_load}]
                if {$distance < $best_distance && $added <= [dict get $leaf_room [$leaf getName]]} {
                    set best_distance $distance
                    set best $candidate
                }
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        puts $report [format "%-28s removed, no leaf within %.0f um" $name $spare_flop_reach]
        set low [$clock getNet]
        $low setDoNotTouch 0
        $flop setDoNotTouch 0
        odb::dbInst_destroy $flop
        $low setDoNotTouch 1
        incr removed
        continue
    }
    lassign $best leaf latest gate tier
    incr tier_counts($tier)
    dict set leaf_room [$leaf getName] [expr {[dict get $leaf_room [$leaf getName]] - $best_distance * $tree_wire_cap - $spare_flop_pin_load}]
    dict lappend taken [$leaf getName] $name
    set low [$clock getNet]
    $flop setDoNotTouch 0
    $low setDoNotTouch 0
    $clock disconnect
    $clock connect [[$leaf findITerm X] getNet]
    $low setDoNotTouch 1
    $flop setDoNotTouch 1
    incr attached
    puts $report [format "%-28s on %s below %s, %.0f um, %.3f ns ahead of the latest" \
        $name [$leaf getName] [$gate getName] $best_distance [expr {$tree_latest - $latest}]]
}
estimate_parasitics -placement
set after -1e9
foreach leaf [concat [lmap name $leaves {$block findInst $name}] $leaf_gates] {
    set after [expr {max($after, [leaf_latest $leaf])}]
}
puts $report [format "spare flops: %d of %d clocked (%d shut in tracking, %d on other gates) from %d usable leaves, %d removed, tree latest %.3f ns before and %.3f ns after" \
    $attached [llength $spare_flops] $tier_counts(0) $tier_counts(1) [llength $usable] $removed $tree_latest $after]

dict for {level count} $level_counts {
    puts $report [format "%-8s %4d buffers" $level $count]
}
dict for {level count} $gate_counts {
    puts $report [format "%-8s %4d gates" $level $count]
}
close $report

# Planned cells, the gates and the measuring point stay as built
foreach inst [$block getInsts] {
    if {[string match clk_core_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach gate [concat $gates $leaf_gates] {
    $gate setDoNotTouch 1
}
$core_net setDoNotTouch 1

# Trees of the test-muxed clocks. The nets into the clock generator get none, because a
# tree on a leg would move the enable flops' edges by the whole insertion.
set tree_nets {}
foreach pattern $test_muxes {
    lappend tree_nets [[[[find_cell $pattern] findITerm X] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf $clock_buffer \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter
detailed_placement
check_placement

write_db $flow_dir/7_trial.odb
