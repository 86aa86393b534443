# Electrical repair and detailed placement

set from_db 5_stitch.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(SDC_DIR)/$::env(PLACE_MODE).sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Port buffers
# Every data port that switches gets a buffer of its own. Clock pins are left out, because a
# buffer ahead of a mux leg would shift the duty-cycle balance, and so is clk_core_mon, whose
# inverter pair in the mux wrapper already drives the pin.
set_dont_touch [get_nets -of_objects [get_ports clk_core_mon]]
buffer_ports

# Slew, load and fanout, including the new scan enable and chain nets
estimate_parasitics -placement
repair_design

# Legal sites, with room beside tie cells for the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
    } elseif {[$master getName] eq $tap_master} {
        dict set area taps [expr {[dict get $area taps] + $cell_area}]
    } else {
        dict set area cells [expr {[dict get $area cells] + $cell_area}]
    }
}
set report [open $flow_dir/reports/utilization.txt w]
foreach kind {cells taps macros} {
    puts $report [format "%-8s %12.0f um2" $kind [dict get $area $kind]]
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
puts $report [format "%-8s %12.0f um2" core $core_area]
puts $report [format "utilization %.1f%% (target %.1f%%)" [expr {100.0 * $used / $core_area}] $utilization_target]
close $report

write_db $flow_dir/6_place.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
