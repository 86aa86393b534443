# clk_core insertion from the clock pin and skew over every sink, one mode and one corner

# Libraries of the corner, then the layout
set tree_corner $::env(CORNER)
define_corners $tree_corner
read_liberty -corner $tree_corner $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $tree_corner $lib
}
set layout $::env(TREE_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# Constraints of the mode, with the tree's own delays
set mode $::env(MODE)
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics where the layout is routed, else an estimate from the placement
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
    set wires "extracted"
} else {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}

    # The flow's wire values fitted to the last extraction, which the LEF's defaults
    # undercount on the clock trunks
    set corners [dict create $tree_corner {}]
    source [file join [file dirname [info script]] .. flow wire_rc.tcl]
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# Sinks below the mux output, through buffers, inverters and clock gates, with the parity of
# the path so that each sink is timed at the edge that the clock's rising edge becomes
set mux [$block findInst $::env(CORE_CLOCK_DRIVER)]
if {$mux eq "NULL"} {
    error "no instance $::env(CORE_CLOCK_DRIVER) in $layout"
}
set root [[$mux findITerm Y] getNet]
set queue [list [list $root 0]]
set visited [dict create]
set sinks {}
set others {}
set gates {}
set gate_of [dict create [$root getId] ungated]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set next ""
        set group [dict get $gate_of [$net getId]]
        if {[regexp {__(clk)?buf_} $cell]} {
            set next [list [[$inst findITerm X] getNet] $parity]
        } elseif {[regexp {__(clk)?inv_} $cell]} {
            set next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        } elseif {[regexp {__s?dlclkp_} $cell] && $pin eq "CLK"} {
            set next [list [[$inst findITerm GCLK] getNet] $parity]
            set group [$inst getName]
            lappend gates [list $iterm $parity]
        } elseif {$pin in {CLK CLK_N GATE GATE_N clk0 clk1}} {
            lappend sinks [list $iterm $parity [expr {[[$inst getMaster] getType] eq "BLOCK"}] $group]
        } else {
            lappend others "[$inst getName]/$pin"
        }
        if {$next ne "" && [lindex $next 0] ne "NULL"} {
            if {![dict exists $gate_of [[lindex $next 0] getId]]} {
                dict set gate_of [[lindex $next 0] getId] $group
            }
            lappend queue $next
        }
    }
}
if {[llength $sinks] == 0} {
    error "no sinks below [$root getName]"
}

# Latest rising-edge arrival and the slew at every sink, which count from the clock pin
# because the generated clock at the mux output carries the latency of its source. Each
# sink keeps the gate above it, or ungated.
set latest -1.0e9
set earliest 1.0e9
set unclocked {}
set macro_lines {}
set groups [dict create]
set slew_worst 0.0
set slew_pin none
proc pin_slew {name} {
    set pin [get_pins $name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "no slew at $name"
    }
    return [expr {max($rise, $fall)}]
}
foreach sink $sinks {
    lassign $sink iterm parity on_macro group
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] [expr {$parity ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
        lappend unclocked $name
        continue
    }
    dict lappend groups $group $arrival
    set slew [pin_slew $name]
    if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin $name
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
    }
    if {$on_macro} {
        lappend macro_lines [format "    %-32s %.3f ns" $name $arrival]
    }
}
if {[llength $unclocked] > 0} {
    error "[llength $unclocked] sinks without a clk_core arrival, first [lindex $unclocked 0]"
}

# Insertion and skew at ss and ff, clock-pin slew at tt
set report [open $::env(TREE_REPORT) w]
if {[info exists ::env(MAX_SLEW)]} {
    set limit_slew $::env(MAX_SLEW)
    set verdict [expr {$slew_worst <= $limit_slew ? "meets" : "misses"}]
    puts $report [format "%-6s %-2s  %5d sinks  %d clock gates  clock-pin slew %.0f ps  %s %.0f ps" \
        $mode $tree_corner [llength $sinks] [llength $gates] [expr {$slew_worst * 1000}] $verdict [expr {$limit_slew * 1000}]]
    puts $report "  worst at $slew_pin, wires $wires"
} else {
    set limit_insertion $::env(MAX_INSERTION)
    set limit_skew $::env(MAX_SKEW)
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= $limit_insertion && $skew <= $limit_skew ? "meets" : "misses"}]
    puts $report [format "%-6s %-2s  %5d sinks  insertion %.3f ns  skew %.3f ns  %s %.1f and %.1f ns" \
        $mode $tree_corner [llength $sinks] $latest $skew $verdict $limit_insertion $limit_skew]
    puts $report "  latest $latest_pin, earliest $earliest_pin at $earliest ns"
    puts $report "  [llength $macro_lines] SRAM clock pins, [llength $gates] clock gates, wires $wires"
    foreach line [lsort $macro_lines] {
        puts $report $line
    }

    # Sinks below each gate, and the gate's own delay
    foreach group [lsort [dict keys $groups]] {
        set arrivals [lsort -real [dict get $groups $group]]
        set line [format "    %-36s %5d sinks  %.3f to %.3f ns" $group [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
        if {$group ne "ungated"} {
            append line [format "  gate %.3f to %.3f ns" [get_property [get_pins $group/CLK] arrival_max_rise] \
                [get_property [get_pins $group/GCLK] arrival_max_rise]]
        }
        puts $report $line
    }
}
if {[llength $others] > 0} {
    puts $report "  [llength $others] other loads on the tree, first [lindex $others 0]"
}
close $report
