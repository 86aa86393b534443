# Fill, final checks and the layout views

set from_db 8_route.odb
source [file dirname [info script]]/open.tcl

# Filler and decap cells
filler_placement $filler_masters
global_connect
check_placement -verbose

# Checks that stop the flow
set antenna_nets [check_antennas -report_file $flow_dir/reports/final_antennas.rpt]
drt::check_drc -output_file $flow_dir/reports/final_drc.rpt
set markers [llength [regexp -all -inline -line {^\s*violation type} [read [open $flow_dir/reports/final_drc.rpt]]]]
check_power_grid -net $power_net
check_power_grid -net $ground_net
puts "finish: $antenna_nets antenna nets, $markers router markers"
if {$antenna_nets > 0 || $markers > 0} {
    error "finish: the routed layout breaks antenna or routing rules"
}

# Views
write_db $flow_dir/9_finish.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/abstract.lef
