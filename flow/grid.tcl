# Taps and power grid

set from_db 1_floorplan.odb
source [file dirname [info script]]/open.tcl

# Taps, with the rows cut back from every macro by its halo
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid, fed at both ends of every met5 strap
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: met5 straps cross each macro and drop onto the met4 ring
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Feed points at both ends of the met5 straps, for the IR-drop analysis
set die [$block getDieArea]
set sources [open $flow_dir/reports/power_sources.txt w]
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            foreach x [list [$wire xMin] [$wire xMax]] {
                puts $sources [format "%s met5 %.3f %.3f" $net_name [expr {$x / double($dbu)}] $y]
            }
        }
    }
}
close $sources

write_db $flow_dir/2_grid.odb
