# clk_core tree stage by stage, for one database and one corner

proc need_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

# Libraries of the corner, then the layout
set tree_corner $::env(CORNER)
define_corners $tree_corner
read_liberty -corner $tree_corner [need_file $::env(CORNER_LIB)]
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $tree_corner [need_file $lib]
}
set layout [need_file $::env(TREE_LAYOUT)]
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints, with the tree's own delays
# The mode's SDC names the port behind the mux (core_source), which the script needs
# because the generated clock does not say which leg it is traced through.
read_sdc [need_file $::env(TREE_SDC)]
set_propagated_clock [all_clocks]
if {![info exists ::core_source]} {
    error "$::env(TREE_SDC) sets no core_source"
}

# Extracted parasitics of a routed layout, else the flow's estimate from the placement
set spef ""
if {[info exists ::env(TREE_SPEF)]} {
    set spef $::env(TREE_SPEF)
}
if {$spef ne ""} {
    read_spef [need_file $spef]
    set parasitics extracted
    set lengths "routed wires"
} else {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    set corners [dict create $tree_corner {}]
    source [need_file [file join [file dirname [info script]] .. flow wire_rc.tcl]]
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
    set lengths "rectilinear spanning tree over pin centres"
}
set corner_object [sta::cmd_corner]

# Arrivals
# Pins of the tree carry only clk_core, so the pin's own arrival serves. The mux legs
# also carry their enables, so there the arrival of one clock is read off report_arrival.
proc arrival {pin edge} {
    set value [get_property [get_pins $pin] arrival_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no arrival at $pin"
    }
    return $value
}

proc slew {pin edge} {
    set value [get_property [get_pins $pin] slew_max_$edge]
    if {![string is double -strict $value]} {
        error "no slew at $pin"
    }
    return $value
}

proc clock_arrival {pin clock clock_edge edge} {
    sta::redirect_string_begin
    report_arrival -digits 5 $pin
    set text [sta::redirect_string_end]
    set mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
    set letter [expr {$edge eq "rise" ? "r" : "f"}]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\$mark\\) r (\\S+) f (\\S+)" $line - rise fall]} {
            set value [expr {$letter eq "r" ? $rise : $fall}]
            if {![regexp {:([-0-9.]+)$} $value - latest]} {
                error "no $edge arrival of $clock at $pin: $line"
            }
            return $latest
        }
    }
    error "no arrival of $clock at $pin"
}

# Places in um, at the middle of a cell or pin
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Net loads in fF and wire length in um, by layer where routed
proc net_load {net} {
    set sta_net [get_nets [$net getName]]
    return [list [expr {[$sta_net capacitance $::corner_object max] * 1e15}] \
        [expr {[$sta_net pin_capacitance $::corner_object max] * 1e15}]]
}

proc net_fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc net_points {net} {
    set points [lmap iterm [$net getITerms] {centre [$iterm getBBox]}]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend points [centre [$bpin getBBox]]
        }
    }
    return $points
}

proc hpwl {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Prim's tree on Manhattan distance
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set inside [lrepeat $count 0]
    set reach [lrepeat $count 1e18]
    lset reach 0 0.0
    set total 0.0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set index 0} {$index < $count} {incr index} {
            if {![lindex $inside $index] && ($best < 0 || [lindex $reach $index] < [lindex $reach $best])} {
                set best $index
            }
        }
        lset inside $best 1
        set total [expr {$total + [lindex $reach $best]}]
        lassign [lindex $points $best] x0 y0
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $inside $index]} {
                continue
            }
            lassign [lindex $points $index] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance < [lindex $reach $index]} {
                lset reach $index $distance
            }
        }
    }
    return $total
}

# Routed length by layer, from the path points of the net's wire
proc routed_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) \
                    + abs([lindex $point 1] - [lindex $last 1])) / double($::dbu)}]
                set layer [[$decoder getLayer] getName]
                if {[dict exists $layers $layer]} {
                    set length [expr {[dict get $layers $layer] + $length}]
                }
                dict set layers $layer $length
            }
            set last $point
        }
    }
    return $layers
}

# Wire of a net: length, its source, the layers used and the half perimeter
proc net_wire {net} {
    set points [net_points $net]
    set half [hpwl $points]
    if {$::spef ne ""} {
        set layers [routed_layers $net]
        set length 0.0
        set used {}
        foreach layer [lsort [dict keys $layers]] {
            set length [expr {$length + [dict get $layers $layer]}]
            lappend used [format "%s:%.1f" $layer [dict get $layers $layer]]
        }
        if {[llength $used] == 0} {
            set used none
        }
        return [list $length [join $used ,] $half]
    }
    return [list [spanning_length $points] - $half]
}

# The mux, its clock leg and the port behind it
set mux [$block findInst $::env(CORE_CLOCK_DRIVER)]
if {$mux eq "NULL"} {
    error "no instance $::env(CORE_CLOCK_DRIVER) in $layout"
}
set mux_output [$mux findITerm Y]
set root_net [$mux_output getNet]
set port [$block findBTerm $::core_source]
if {$port eq "NULL"} {
    error "no port $::core_source"
}
set leg_input ""
foreach iterm [[$port getNet] getITerms] {
    set leg [$iterm getInst]
    foreach output [$leg getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach mux_input [[$output getNet] getITerms] {
                if {[$mux_input getInst] eq $mux} {
                    set leg_input $iterm
                    set leg_output $output
                    set mux_leg_input $mux_input
                }
            }
        }
    }
}
if {$leg_input eq ""} {
    error "no leg of [$mux getName] on port $::core_source"
}

# The tree below the mux through buffers, inverters and clock gates, as in the tree
# check. Each net keeps its driver, the parity of its path and the gate above it.
set queue [list $root_net]
set driver_of [dict create [$root_net getId] $mux_output]
set parity_of [dict create [$root_net getId] 0]
set group_of [dict create [$root_net getId] ungated]
set tree_cells {}
set sinks {}
set others {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set parity [dict get $parity_of [$net getId]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set group [dict get $group_of [$net getId]]
        set output ""
        if {[regexp {__(clk)?buf_} $cell]} {
            set output [$inst findITerm X]
            set next $parity
        } elseif {[regexp {__(clk)?inv_} $cell]} {
            set output [$inst findITerm Y]
            set next [expr {1 - $parity}]
        } elseif {[regexp {__s?dlclkp_} $cell] && $pin eq "CLK"} {
            set output [$inst findITerm GCLK]
            set next $parity
            set group [$inst getName]
        } elseif {$pin in {CLK CLK_N GATE GATE_N clk0 clk1}} {
            lappend sinks [list $iterm $parity $group]
        } else {
            lappend others "[$inst getName]/$pin"
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set out_net [$output getNet]
            if {![dict exists $driver_of [$out_net getId]]} {
                dict set driver_of [$out_net getId] $output
                dict set parity_of [$out_net getId] $next
                dict set group_of [$out_net getId] $group
                lappend tree_cells [list $inst $iterm $output $group]
                lappend queue $out_net
            }
        }
    }
}
if {[llength $sinks] == 0} {
    error "no sinks below [$root_net getName]"
}

# Stage kind from the planned names
proc stage_kind {inst} {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $cell]} {
        return gate
    }
    foreach kind {root trunk tap branch leaf pad} {
        if {[string match clk_core_${kind}* $name]} {
            return $kind
        }
    }
    return other
}

# Sink arrivals, the edge that the clock's rising edge becomes
set group_sinks [dict create]
foreach sink $sinks {
    lassign $sink iterm parity group
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set edge [expr {$parity ? "fall" : "rise"}]
    dict lappend group_sinks $group [list $iterm [arrival $name $edge] $edge]
}

# One row per stage on the path to a sink: the port and the mux legs, then each tree cell
proc path_to {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne $::root_net} {
        set output [dict get $::driver_of [$net getId]]
        set inst [$output getInst]
        set input [expr {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set cells [linsert $cells 0 [list $inst [$inst findITerm $input] $output]]
        set net [[$inst findITerm $input] getNet]
    }
    return $cells
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set stage_file [open $::env(TREE_OUT)_stages.tsv w]
set group_file [open $::env(TREE_OUT)_groups.tsv w]
set cell_file [open $::env(TREE_OUT)_cells.tsv w]
set view_line "# layout [file tail $layout] corner $tree_corner parasitics $parasitics lengths $lengths"
foreach file [list $stage_file $group_file $cell_file] {
    puts $file $view_line
}
puts $stage_file [join {group step kind instance cell x y edge slew_ns in_ns out_ns cell_ns wire_ns load_ff pin_ff fanout wire_um hpwl_um layers} \t]
puts $group_file [join {group gate sinks earliest_ns latest_ns latest_sink sink_x0 sink_y0 sink_x1 sink_y1 centroid_x centroid_y gate_x gate_y gate_to_centroid_um above} \t]
puts $cell_file [join {instance cell kind group x y fanout load_ff pin_ff wire_um hpwl_um layers} \t]

proc format_row {values} {
    return [join [lmap value $values {
        expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.6f $value] : $value}
    }] \t]
}

# Port and mux legs, the same for every group
# A NAND leg turns the pin's rising edge into a falling one, which the NAND3 turns back.
set leg [$leg_input getInst]
set leg_edge [expr {[regexp {__nand|__nor|__inv} [[$leg getMaster] getName]] ? "fall" : "rise"}]
set port_arrival [get_property [get_ports $::core_source] arrival_max_rise]
set head_rows {}
lappend head_rows [list pin $::core_source port {*}[lindex [net_points [$port getNet]] end] rise $port_arrival \
    $port_arrival [$port getNet] -]
lappend head_rows [list mux [$leg getName] [[$leg getMaster] getName] {*}[centre [$leg getBBox]] $leg_edge \
    [clock_arrival [pin_name $leg_input] $::core_source rise rise] \
    [clock_arrival [pin_name $leg_output] $::core_source rise $leg_edge] [$leg_output getNet] \
    [slew [pin_name $leg_input] rise]]
lappend head_rows [list mux [$mux getName] [[$mux getMaster] getName] {*}[centre [$mux getBBox]] rise \
    [clock_arrival [pin_name $mux_leg_input] $::core_source rise $leg_edge] \
    [arrival [pin_name $mux_output] rise] $root_net [slew [pin_name $mux_leg_input] $leg_edge]]

foreach group [lsort [dict keys $group_sinks]] {
    set items [lsort -real -index 1 [dict get $group_sinks $group]]
    lassign [lindex $items 0] - earliest
    lassign [lindex $items end] latest_iterm latest latest_edge

    # Sink box and centroid
    set xs {}
    set ys {}
    foreach item $items {
        lassign [centre [[lindex $item 0] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set centroid_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centroid_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set rows $head_rows

    # Tree cells, then the sink
    foreach stage [path_to $latest_iterm] {
        lassign $stage inst input output
        set parity [dict get $parity_of [[$input getNet] getId]]
        set edge [expr {[dict get $parity_of [[$output getNet] getId]] ? "fall" : "rise"}]
        set input_edge [expr {$parity ? "fall" : "rise"}]
        lappend rows [list [stage_kind $inst] [$inst getName] [[$inst getMaster] getName] {*}[centre [$inst getBBox]] $edge \
            [arrival [pin_name $input] $input_edge] [arrival [pin_name $output] $edge] [$output getNet] \
            [slew [pin_name $input] $input_edge]]
    }
    lappend rows [list sink [pin_name $latest_iterm] [[[$latest_iterm getInst] getMaster] getName] \
        {*}[centre [$latest_iterm getBBox]] $latest_edge $latest {} NULL [slew [pin_name $latest_iterm] $latest_edge]]

    set step 0
    set above {}
    foreach row $rows next [lrange $rows 1 end] {
        lassign $row kind name cell x y edge in out net in_slew
        incr step
        if {$kind eq "sink"} {
            puts $stage_file [format_row [list $group $step $kind $name $cell $x $y $edge $in_slew $in - - - - - - - - -]]
            continue
        }
        set next_in [lindex $next 6]
        lassign [net_load $net] load pins
        lassign [net_wire $net] length used half
        puts $stage_file [format_row [list $group $step $kind $name $cell $x $y $edge $in_slew $in $out \
            [expr {$out - $in}] [expr {$next_in - $out}] $load $pins [net_fanout $net] $length $half $used]]
        if {$kind in {root trunk gate tap branch pad leaf}} {
            lappend above [format "%s@%.0f,%.0f" $kind $x $y]
        }
    }

    if {$group eq "ungated"} {
        set gate_fields {- - - -}
    } else {
        lassign [centre [[$block findInst $group] getBBox]] gate_x gate_y
        set gate_fields [list $group $gate_x $gate_y [expr {abs($gate_x - $centroid_x) + abs($gate_y - $centroid_y)}]]
    }
    lassign $gate_fields gate gate_x gate_y distance
    puts $group_file [format_row [list $group $gate [llength $items] $earliest $latest [pin_name $latest_iterm] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
        $centroid_x $centroid_y $gate_x $gate_y $distance [join $above " "]]]
}

# Every cell of the tree with its output net
lassign [net_load $root_net] load pins
lassign [net_wire $root_net] length used half
puts $cell_file [format_row [list [$mux getName] [[$mux getMaster] getName] mux ungated {*}[centre [$mux getBBox]] \
    [net_fanout $root_net] $load $pins $length $half $used]]
foreach item $tree_cells {
    lassign $item inst input output group
    set net [$output getNet]
    lassign [net_load $net] load pins
    lassign [net_wire $net] length used half
    puts $cell_file [format_row [list [$inst getName] [[$inst getMaster] getName] [stage_kind $inst] $group \
        {*}[centre [$inst getBBox]] [net_fanout $net] $load $pins $length $half $used]]
}

foreach file [list $stage_file $group_file $cell_file] {
    close $file
}
puts "tree breakdown: [llength $sinks] sinks in [dict size $group_sinks] groups, [llength $tree_cells] tree cells,\
    [llength $others] other loads, wires $parasitics"
