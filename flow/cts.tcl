# Clock tree from the trial, then setup and hold repair in every mode

set from_db 7_trial.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/modes.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Port budgets follow the built tree
estimate_parasitics -placement
read_modes $timing_modes
estimate_parasitics -placement

# The scan_en port gets one buffer of its own again, and its net is kept as built.
# Placement repair had hung a scan flop and the scan_out gates straight on the port net,
# which sign-off's port-buffer rule fails.
set scan_enable_net [get_nets -of_objects [get_ports $scan_enable_port]]
set port_buffer [insert_buffer -buffer_cell $scan_enable_buffer \
    -load_pins [get_pins -of_objects $scan_enable_net -filter "direction == input"] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered]
set pin_x [[[$block findBTerm $scan_enable_port] getBBox] xMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
[$block findInst [get_full_name $port_buffer]] setLocation $pin_x [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]

# Slew and load first, then setup at ss and hold at ff over all modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $flow_dir/7_cts.odb
