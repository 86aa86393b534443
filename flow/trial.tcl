# Clock-tree trial on the placed design: a planned trunk for clk_core, then the trees

set from_db 6_place.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/clock_walk.tcl
read_sdc $::env(SDC_DIR)/$::env(PLACE_MODE).sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Loads that leave the measuring point for the trunk
set root [clock_root_net $core_clock_driver]
set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set keep 0
    foreach pattern $core_clock_keep {
        if {[string match $pattern [plain_name [[$iterm getInst] getName]]]} {
            set keep 1
        }
    }
    if {!$keep} {
        lappend loads $iterm
    }
}

# Sink centroid
set sum_x 0.0
set sum_y 0.0
set sinks [dict get [clock_walk $root] sinks]
foreach sink $sinks {
    set box [[lindex $sink 0] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set centroid_x [expr {$sum_x / [llength $sinks]}]
set centroid_y [expr {$sum_y / [llength $sinks]}]

# Mux location
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
    }
}
set source_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set source_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

# Macro keep-outs that trunk buffers must stay out of
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] / double($dbu) - $macro_halo - 5}] [expr {[$box yMin] / double($dbu) - $macro_halo - 5}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo + 5}] [expr {[$box yMax] / double($dbu) + $macro_halo + 5}]]
    }
}

# Trunk buffers, north from the mux and then east, evenly spread up to the centroid
set rise [expr {abs($centroid_y - $source_y)}]
set length [expr {$rise + abs($centroid_x - $source_x)}]
set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set net $root
for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $rise} {
        set x $source_x
        set y [expr {$source_y + ($centroid_y > $source_y ? 1 : -1) * $distance}]
    } else {
        set x [expr {$source_x + ($centroid_x > $source_x ? 1 : -1) * ($distance - $rise)}]
        set y $centroid_y
    }
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
            set best [lindex [lsort -real -stride 2 -index 0 $moves] 1]
            lassign $best x y
        }
    }
    set buffer [odb::dbInst_create $block $trunk_master "clk_core_trunk_$index"]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clk_core_trunk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    puts [format "trunk: clk_core_trunk_%d at (%.0f, %.0f)" $index $x $y]
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
global_connect
puts [format "trunk: %.0f um from (%.0f, %.0f) to the centroid of %d sinks at (%.0f, %.0f)" \
    $length $source_x $source_y [llength $sinks] $centroid_x $centroid_y]

# Leaf trees from the trunk's end, and trees for the other clocks. The trunk and
# the measuring point stay as planned, and gated branches are balanced with the rest.
for {set index 1} {$index <= $count} {incr index} {
    [$block findInst "clk_core_trunk_$index"] setDoNotTouch 1
}
$root setDoNotTouch 1

# The enable flops of the mux stay on the bare clock legs, since a tree that
# balanced them against clk_core would move their edges by the whole insertion.
# The nets into the clock generator are left alone, and the test mux outputs get trees.
foreach inst [$block getInsts] {
    if {![string match u_clock_gen/* [plain_name [$inst getName]]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $trunk_buffer \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter
detailed_placement
check_placement

write_db $flow_dir/7_trial.odb
