# First global placement, which the scan chains are stitched from

set from_db 3_swap.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(SDC_DIR)/$::env(PLACE_MODE).sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

write_db $flow_dir/4_global.odb
