# Floorplan: outline, tracks, SRAM rows and pins

set from_netlist 1
source [file dirname [info script]]/open.tcl

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_tracks

# Clock cells kept as built
foreach inst [$block getInsts] {
    foreach pattern $fixed_cells {
        if {[string match $pattern [plain_name [$inst getName]]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Macros and ports for the placement script
set inventory [open $flow_dir/inventory.tcl w]
puts $inventory [format "set die {0 0 %.3f %.3f}" $die_width $die_height]
puts $inventory "set core {$core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]}"
puts $inventory "set macros {}"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        foreach pattern $port1_pins {
            if {[string match $pattern [$mterm getName]]} {
                set box [$mterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "macro [$inst getName] ([$master getName]) has no pin matching $port1_pins"
    }
    set port1 [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts $inventory [list dict set macros [$inst getName] [dict create \
        master [$master getName] \
        width [expr {[$master getWidth] / double($dbu)}] \
        height [expr {[$master getHeight] / double($dbu)}] \
        port1 $port1]]
}
puts $inventory "set ports {}"
foreach bterm [$block getBTerms] {
    puts $inventory [list dict set ports [$bterm getName] [$bterm getIoType]]
}
close $inventory

# Macro and pin positions
exec $::env(PYTHON) $flow_scripts/floorplan.py $flow_scripts/settings.tcl \
    $flow_dir/inventory.tcl $flow_dir
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

write_db $flow_dir/1_floorplan.odb
