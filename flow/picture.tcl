# Picture of the placed layout

source [file dirname [file normalize [info script]]]/settings.tcl
set flow_dir $::env(FLOW_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $flow_dir/placed.def

# Cells and pins over the met5 straps, without the rails and met4 straps
save_image -width 1600 \
    -display_option {Layers/met1 false} -display_option {Layers/met4 false} \
    -display_option {Layers/li1 false} -display_option {Layers/met2 false} \
    -display_option {Layers/met3 false} \
    $flow_dir/layout.png
