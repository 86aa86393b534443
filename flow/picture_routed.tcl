# Picture of the routed block

source [file dirname [file normalize [info script]]]/settings.tcl
set flow_dir $::env(FLOW_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $flow_dir/final.def

# Signal wiring over the cells, with the supply grid and fill hidden
save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    [file dirname $flow_dir]/layout_routed.png
