# Global route, antenna repair, repair on routed estimates and detailed route

set from_db 7_cts.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/modes.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Layer adjustments
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_modes $timing_modes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas
# The SRAM input pins carry a gate area from the run-time LEF copy, so nets into
# the macros are repaired too.
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement

# Slew, load and timing on routed estimates
# Load gets a margin because the SRAM read outputs allow only 0.03 pF and extraction
# reads a few percent over the routed estimate.
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Port buffers again
# Repair may rebuild a port's cone and hang logic straight on the pin, which sign-off's
# port-buffer rule fails: rst_dac_n of the derivative at a setup margin of 0.30. Such loads
# get a buffer of their own; clock pins and kept nets are left alone, as at placement.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] in $clock_sources
            || [[$block findNet [get_full_name $net]] isDoNotTouch]} {
        continue
    }
    set loads {}
    set kept 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            set kept 1
        } elseif {![regexp {__((clk)?buf_\d+|dlygate\w+|clkdlybuf\w+|dlymetal\w+)$} [get_property $cell ref_name]]} {
            lappend loads $pin
        }
    }
    if {!$kept && [llength $loads] > 0} {
        set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $port] _]
        insert_buffer -buffer_cell $port_repair_buffer -load_pins $loads \
            -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
        puts "route: [get_full_name $port] met [llength $loads] logic inputs, now behind a buffer"
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_placement -verbose

# Detailed route on met1 to met4
set_thread_count $route_threads
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $flow_dir/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas on the detailed routes
# Detailed routing moves wires off their global routes, so the check runs again, and each
# round of repair is routed once more.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    check_placement
    detailed_route {*}$route_args
}
check_antennas -report_file $flow_dir/reports/antennas.rpt

write_db $flow_dir/8_route.odb
