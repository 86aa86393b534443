# Clock tree from the trial, then setup and hold repair in every mode

set from_db 7_trial.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/modes.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Port budgets follow the built tree
estimate_parasitics -placement
read_modes $timing_modes
estimate_parasitics -placement

# Slew and load first, then setup at ss and hold at ff over all modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $flow_dir/7_cts.odb
