# Legal places for the patch's new cells, with every other cell held

set from_db eco_patch.odb
source [file dirname [info script]]/open.tcl
source $flow_dir/patch/edits.tcl

set new_cells {}
set new_area 0
foreach cell $patch_cells {
    set inst [$block findInst [lindex $cell 0]]
    lappend new_cells $inst
    set master [$inst getMaster]
    set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight]}]
}

# Room beside each new cell
# Fillers and decaps go only where a window around a new cell's seed touches them. The
# windows grow until they free three times the new cells' area, and the rest of the fill
# stays as it was routed.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        set box [$inst getBBox]
        dict lappend fillers [expr {[$box yMin] / $row_height}] [list $inst [$box xMin] [$box xMax]]
    }
}
set half_width [expr {15 * $dbu}]
set half_rows 2
set freed 0
set removed_fill 0
while {$freed < 3 * $new_area} {
    set windows {}
    foreach inst $new_cells {
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        for {set r [expr {$row - $half_rows}]} {$r <= $row + $half_rows} {incr r} {
            dict lappend windows $r [list [expr {$x - $half_width}] [expr {$x + $half_width}]]
        }
    }
    dict for {row spans} $windows {
        if {![dict exists $fillers $row]} {
            continue
        }
        set kept {}
        foreach filler [dict get $fillers $row] {
            lassign $filler inst left right
            set hit 0
            foreach span $spans {
                if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                set box [$inst getBBox]
                set freed [expr {$freed + double([$box dx]) * [$box dy]}]
                odb::dbInst_destroy $inst
                incr removed_fill
            } else {
                lappend kept $filler
            }
        }
        dict set fillers $row $kept
    }
    set half_width [expr {$half_width * 3 / 2}]
    incr half_rows
}
puts "place: $removed_fill fill cells removed, [format %.1f [expr {$freed / $dbu / $dbu}]] um2 freed for\
    [format %.1f [expr {$new_area / $dbu / $dbu}]] um2 of new cells"

# Hold every other cell
set new_names [lmap inst $new_cells {$inst getName}]
set held {}
set places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getName] in $new_names} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells moved
set report [open $flow_dir/reports/eco_moved.txt w]
set moved 0
set moved_old 0
dict for {name location} $places {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} {
        incr moved
        set kind new
        if {$name ni $new_names} {
            set kind start
            incr moved_old
        }
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        puts $report [format "%-6s %-44s %10.3f %10.3f -> %10.3f %10.3f" $kind $name \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
}
close $report
puts "place: $moved cells moved, $moved_old of them from the start"
if {$moved_old > 0} {
    error "place: cells of the start moved, see $flow_dir/reports/eco_moved.txt"
}

write_db $flow_dir/eco_place.odb
