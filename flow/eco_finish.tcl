# Detailed route of the touched nets, antennas, fill, final checks and the layout views

set from_db eco_global.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/modes.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -global_routing
read_modes $timing_modes
estimate_parasitics -global_routing

# Fill cells left beside the patch take no part in routing, but a diode from antenna
# repair needs their room, so any fill cell under a new diode goes before the check.
proc clear_fill_under {insts} {
    foreach inst $insts {
        set box [$inst getBBox]
        foreach other [$::block getInsts] {
            if {![[$other getMaster] isFiller]} {
                continue
            }
            set fill [$other getBBox]
            if {[$fill xMax] > [$box xMin] && [$fill xMin] < [$box xMax] \
                    && [$fill yMax] > [$box yMin] && [$fill yMin] < [$box yMax]} {
                odb::dbInst_destroy $other
            }
        }
    }
}

proc diodes {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::diode_master} {
            lappend found $inst
        }
    }
    return $found
}

# Detailed route
set_thread_count $route_threads
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $flow_dir/reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas on the new routes, as in the flow's routing stage
set diodes_before [diodes]
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    set added {}
    foreach inst [diodes] {
        if {$inst ni $diodes_before} {
            lappend added $inst
        }
    }
    clear_fill_under $added
    set diodes_before [diodes]
    check_placement
    detailed_route {*}$route_args
}
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt

# Fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# Checks that stop the flow
set antenna_nets [check_antennas -report_file $flow_dir/reports/eco_final_antennas.rpt]
drt::check_drc -output_file $flow_dir/reports/eco_final_drc.rpt
set drc_report [open $flow_dir/reports/eco_final_drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc_report]]]
close $drc_report
check_power_grid -net $power_net
check_power_grid -net $ground_net
puts "finish: $antenna_nets antenna nets, $markers router markers"
if {$antenna_nets > 0 || $markers > 0} {
    error "finish: the patched layout breaks antenna or routing rules"
}

# Views
write_db $flow_dir/9_finish.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/abstract.lef
