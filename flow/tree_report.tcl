# clk_core insertion from the clock pin and skew over every sink, in one mode and corner

set from_db 7_trial.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/clock_walk.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sinks grouped by the gate above them, ungated ones under the mux
set walk [clock_walk [clock_root_net $core_clock_driver]]
set group_of [dict create]
foreach gate [dict get $walk gates] {
    dict set group_of [[[$gate findITerm GCLK] getNet] getId] [$gate getName]
}
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[dict exists $::group_of [$net getId]]} {
            return [dict get $::group_of [$net getId]]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL" || ![regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
            return ungated
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ungated
}

set latest -1e9
set earliest 1e9
set counted 0
set unclocked 0
set groups [dict create]
foreach sink [dict get $walk sinks] {
    lassign $sink iterm inverted
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    dict lappend groups [gate_above $iterm] $arrival
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    incr counted
}

set skew [expr {$latest - $earliest}]
set verdict [expr {$latest <= $tree_max_insertion && $skew <= $tree_max_skew ? "meets" : "misses"}]
set report [open $flow_dir/reports/tree_${mode}_$corner.txt w]
puts $report [format "%-6s %-2s  sinks %5d  insertion %.3f ns  earliest %.3f ns  skew %.3f ns  %s the limits (%.1f, %.1f)" \
    $mode $corner $counted $latest $earliest $skew $verdict $tree_max_insertion $tree_max_skew]
puts $report "  latest $latest_pin, earliest $earliest_pin, $unclocked sinks without a clock"

# Arrival range under each gate, and the gate's own delay
foreach group [lsort [dict keys $groups]] {
    set arrivals [lsort -real [dict get $groups $group]]
    set line [format "  %-40s %5d sinks  %.3f to %.3f ns" $group [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    if {$group ne "ungated"} {
        set clock_in [get_property [get_pins $group/CLK] arrival_max_rise]
        set clock_out [get_property [get_pins $group/GCLK] arrival_max_rise]
        append line [format "  gate %.3f to %.3f ns" $clock_in $clock_out]
    }
    puts $report $line
}

# Loads at the measuring point: clk_core, the leg outputs into it and the monitor port
set mux [get_cells -of_objects [get_pins -of_objects [get_nets [[clock_root_net $core_clock_driver] getName]] -filter "direction == output"]]
foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
    lappend mux_nets [get_nets -of_objects $pin]
}
lappend mux_nets [get_nets [[clock_root_net $core_clock_driver] getName]] [get_nets clk_core_mon]
set corner_object [sta::cmd_corner]
foreach net $mux_nets {
    set total [expr {[$net capacitance $corner_object max] * 1e15}]
    set pins [expr {[$net pin_capacitance $corner_object max] * 1e15}]
    puts $report [format "  net %-14s wire %5.2f fF  pins %5.2f fF" [get_full_name $net] [expr {$total - $pins}] $pins]
}
close $report
report_clock_skew > $flow_dir/reports/skew_${mode}_$corner.txt
