# Incremental global route of the touched nets, then timing in every mode

set from_db eco_place.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/modes.tcl
source $flow_dir/patch/edits.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflowing gcell edges in a congestion report
proc overflow {path} {
    if {![file exists $path]} {
        error "global: the router wrote no congestion report $path"
    }
    set count 0
    set in [open $path]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $in]] {
        if {$usage > $capacity} {
            incr count
        }
    }
    close $in
    return $count
}

# Global route
# Every touched net loses its wires inside the incremental session, so that the router
# routes it again, and so that detailed routing later starts from its new guides.
set nets {}
foreach name $patch_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
global_route -start_incremental
set destroyed 0
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set congestion $flow_dir/reports/eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow_edges [overflow $congestion]
puts "global: [llength $nets] touched nets, $destroyed of them with wires destroyed, $overflow_edges overflowing edges"

# The start's extraction, with estimates on the touched nets
proc patched_parasitics {net_names removed_names} {
    set dir $::flow_dir/patch
    set out [open $dir/touched_nets.txt w]
    puts $out [join $net_names \n]
    close $out
    set out [open $dir/removed_nets.txt w]
    puts $out [join $removed_names \n]
    close $out
    estimate_parasitics -global_routing -spef_file $dir/estimate.spef
    set parasitics {}
    dict for {corner libs} $::corners {
        set estimate $dir/estimate_$corner.spef
        if {![file exists $estimate]} {
            set estimate $dir/estimate.spef
        }
        exec $::env(PYTHON) $::flow_scripts/eco_spef.py --start $::env(START_SPEF_DIR)/$::env(TOP)_$corner.spef \
            --estimate $estimate --touched $dir/touched_nets.txt --removed $dir/removed_nets.txt \
            --out $dir/patched_$corner.spef >@ stdout
        read_spef -corner $corner $dir/patched_$corner.spef
        read_spef -name spef_$corner $dir/patched_$corner.spef
        dict set parasitics $corner spef_$corner
    }
    return $parasitics
}
set parasitics [patched_parasitics $patch_touched_nets $patch_removed_nets]
read_modes $timing_modes $parasitics

proc worst_slack {scene delay} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end -digits 3}
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc timing_table {path title} {
    set out [open $path w]
    puts $out $title
    puts $out [format "%-8s %-6s %10s %10s" mode corner setup_ns hold_ns]
    set worst {}
    foreach mode $::timing_modes {
        set_mode $mode
        dict for {corner libs} $::corners {
            set scene [scene_name $mode $corner]
            set setup [worst_slack $scene max]
            set hold [worst_slack $scene min]
            puts $out [format "%-8s %-6s %10s %10s" $mode $corner $setup $hold]
            lappend worst $setup $hold
        }
    }
    set_mode [lindex $::timing_modes 0]
    close $out
    return [tcl::mathfunc::min {*}$worst]
}

# Paths through the patch
proc patch_paths {path} {
    set pins {}
    foreach cell $::patch_cells {
        set inst [$::block findInst [lindex $cell 0]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                break
            }
        }
    }
    set out [open $path w]
    close $out
    if {$pins eq ""} {
        return
    }
    foreach mode $::timing_modes {
        set_mode $mode
        dict for {corner libs} $::corners {
            set scene [scene_name $mode $corner]
            report_checks -scenes $scene -through [concat {*}$pins] -path_delay min_max -digits 3 >> $path
        }
    }
    set_mode [lindex $::timing_modes 0]
}

set worst [timing_table $flow_dir/reports/eco_global_timing.txt \
    "timing at global route: the start's extraction, estimates on [llength $patch_touched_nets] touched nets"]
patch_paths $flow_dir/reports/eco_global_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_global_drv.txt
puts "global: worst slack $worst ns"

# Repair on the patch alone
# Every cell and net of the start that the patch left alone is held by dont_touch, so
# that sizing and buffering can only reach the new cells and the touched nets.
set repaired 0
if {$worst < 0} {
    set free_nets {}
    foreach net $nets {
        dict set free_nets [$net getName] 1
    }
    set free_cells {}
    foreach cell $patch_cells {
        dict set free_cells [lindex $cell 0] 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $free_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free_nets [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set before [llength [$block getInsts]]
    global_route -start_incremental
    repair_design -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $congestion
    set overflow_edges [overflow $congestion]
    set repaired [expr {[llength [$block getInsts]] - $before}]

    # The nets of every cell that repair could reach are touched now
    set names $patch_touched_nets
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend names [$net getName]
                }
            }
        }
    }
    set patch_touched_nets [lsort -unique $names]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    set parasitics [patched_parasitics $patch_touched_nets $patch_removed_nets]
    set worst [timing_table $flow_dir/reports/eco_global_timing_repaired.txt \
        "timing at global route after repair on the patch"]
    patch_paths $flow_dir/reports/eco_global_paths_repaired.txt
    puts "global: $repaired cells added by repair, worst slack $worst ns"
}
check_placement -verbose

# Touched nets for the detailed route and the record
set out [open $flow_dir/patch/routed_nets.txt w]
puts $out [join $patch_touched_nets \n]
close $out

set summary [open $flow_dir/reports/eco_global.txt w]
puts $summary "overflowing gcell edges  $overflow_edges"
puts $summary "touched nets             [llength $patch_touched_nets]"
puts $summary "cells added by repair    $repaired"
puts $summary "worst slack              $worst"
close $summary
if {$overflow_edges > 0} {
    error "global: the incremental route overflows on $overflow_edges gcell edges"
}
if {$worst < 0} {
    error "global: the patch misses timing by $worst ns, see $flow_dir/reports/eco_global_paths.txt"
}

write_db $flow_dir/eco_global.odb
