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
