# Spare-cell groups for metal-only ECOs, fixed before global placement

set from_db 2_grid.odb
source [file dirname [info script]]/open.tcl

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Keep-outs: macros with their clearance, soft blockages over the channels, clock generator
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] / double($dbu) - $spare_macro_clearance}] \
            [expr {[$box yMin] / double($dbu) - $spare_macro_clearance}] \
            [expr {[$box xMax] / double($dbu) + $spare_macro_clearance}] \
            [expr {[$box yMax] / double($dbu) + $spare_macro_clearance}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The clock generator cells are only locked in place at the tree trial, so their spots are
# still empty here. A spare on one of them would stop that stage.
set clock_xs {}
set clock_ys {}
foreach {pattern place} [concat $clock_gen_places $clock_leg_load_places \
        [list root $core_clock_root_place test $test_clock_buffer_place]] {
    lappend clock_xs [lindex $place 0]
    lappend clock_ys [lindex $place 1]
}
lappend keepouts [list \
    [expr {[tcl::mathfunc::min {*}$clock_xs] - $spare_clock_clearance}] \
    [expr {[tcl::mathfunc::min {*}$clock_ys] - $spare_clock_clearance}] \
    [expr {[tcl::mathfunc::max {*}$clock_xs] + $spare_clock_clearance}] \
    [expr {[tcl::mathfunc::max {*}$clock_ys] + $spare_clock_clearance}]]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Grid point moved to the nearest free edge of a keep-out, or dropped when that is more
# than half a pitch away. The edge groups below cover what a dropped point leaves.
proc free_point {x y} {
    for {set tries 0} {$tries < 4} {incr tries} {
        set hit ""
        foreach keepout $::keepouts {
            if {[inside $x $y $keepout]} {
                set hit $keepout
                break
            }
        }
        if {$hit eq ""} {
            return [list $x $y]
        }
        lassign $hit x0 y0 x1 y1
        set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
            [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
        set moves [lsort -real -stride 2 -index 0 $moves]
        if {[lindex $moves 0] > $::spare_pitch / 2} {
            return {}
        }
        lassign [lindex $moves 1] x y
    }
    return {}
}

# Row extents, and what the taps already take in each row
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($row_height * $dbu)}]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

# Place of each cell of a row of a group, from x0 (dbu) east, stepping over taps and
# earlier spares. A tie cell keeps one free site on each side for the npc.2 rule.
proc fit_row {y x0 cells} {
    if {![dict exists $::row_spans $y]} {
        return {}
    }
    set site [expr {round($::site_width * $::dbu)}]
    set taken {}
    if {[dict exists $::occupied $y]} {
        set taken [dict get $::occupied $y]
    }
    set places {}
    set x $x0
    foreach {role master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set pad [expr {$master_name eq $::spare_tie_master ? $site : 0}]
        set width [$master getWidth]
        set placed 0
        for {set tries 0} {$tries < 20 && !$placed} {incr tries} {
            set left [expr {$x - $pad}]
            set right [expr {$x + $width + $pad}]
            set orient ""
            foreach span [dict get $::row_spans $y] {
                lassign $span span_left span_right span_orient
                if {$left >= $span_left && $right <= $span_right} {
                    set orient $span_orient
                }
            }
            if {$orient eq ""} {
                return {}
            }
            set blocker ""
            foreach interval $taken {
                if {[lindex $interval 0] < $right && [lindex $interval 1] > $left} {
                    set blocker $interval
                }
            }
            if {$blocker eq ""} {
                lappend places [list $role $master $x $orient]
                lappend taken [list $left $right]
                set x $right
                set placed 1
            } else {
                set x [expr {[lindex $blocker 1] + $pad}]
            }
        }
        if {!$placed} {
            return {}
        }
    }
    return $places
}

# Whether a group's box, from the lower row up two rows, touches a keep-out
proc overlaps_keepout {places lower_y} {
    set x0 1e12
    set x1 -1e12
    foreach place $places {
        lassign $place role master x
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x + [$master getWidth])}]
    }
    set box [list [expr {$x0 / double($::dbu)}] [expr {$lower_y / double($::dbu)}] \
        [expr {$x1 / double($::dbu)}] [expr {$lower_y / double($::dbu) + 2 * $::row_height}]]
    foreach keepout $::keepouts {
        if {[lindex $box 0] < [lindex $keepout 2] && [lindex $box 2] > [lindex $keepout 0]
                && [lindex $box 1] < [lindex $keepout 3] && [lindex $box 3] > [lindex $keepout 1]} {
            return 1
        }
    }
    return 0
}

# Group on the row pair nearest the point, or on a pair up to three rows either side
proc fit_group {x y} {
    set row_dbu [expr {round($::row_height * $::dbu)}]
    set site [expr {round($::site_width * $::dbu)}]
    set core_y [$::core yMin]
    set core_x [$::core xMin]
    set row [expr {round(($y * $::dbu - $core_y) / $row_dbu)}]
    foreach shift {0 1 -1 2 -2 3 -3} {
        set lower_y [expr {$core_y + ($row + $shift) * $row_dbu}]
        set upper_y [expr {$lower_y + $row_dbu}]
        set lower_start [expr {$core_x + round(($x * $::dbu - $core_x - $::lower_width / 2) / $site) * $site}]
        set upper_start [expr {$core_x + round(($x * $::dbu - $core_x - $::upper_width / 2) / $site) * $site}]
        set lower [fit_row $lower_y $lower_start $::spare_lower_row]
        set upper [fit_row $upper_y $upper_start $::spare_upper_row]
        if {$lower ne "" && $upper ne "" && ![overlaps_keepout [concat $lower $upper] $lower_y]} {
            set places {}
            foreach place $lower {
                lappend places [linsert $place 3 $lower_y]
            }
            foreach place $upper {
                lappend places [linsert $place 3 $upper_y]
            }
            return $places
        }
    }
    return {}
}

proc row_width {cells} {
    set width 0
    foreach {role master_name} $cells {
        incr width [[[ord::get_db] findMaster $master_name] getWidth]
    }
    return $width
}
set lower_width [row_width $spare_lower_row]
set upper_width [row_width $spare_upper_row]

# Group of cells with every input on its tie cell's low output. Returns the group's centre
# in um.
proc make_group {prefix places} {
    global block dbu occupied spare_area spare_tie_master
    set low [odb::dbNet_create $block ${prefix}_low]
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    foreach place $places {
        lassign $place role master x y orient
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x + [$master getWidth])}]
        set y_min [expr {min($y_min, $y)}]
        dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$master getName] eq $spare_tie_master} {
                if {$pin eq "LO"} {
                    $iterm connect $low
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    return [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {$y_min / double($dbu) + $::row_height}]]
}

set report [open $flow_dir/reports/spare_cells.txt w]
set centres {}
set spare_area 0.0

# Groups at the grid points, named by column and row
lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set margin_x [expr {($core_x1 - $core_x0 - ($columns - 1) * $spare_pitch) / 2}]
set margin_y [expr {($core_y1 - $core_y0 - ($rows - 1) * $spare_pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$core_x0 + $margin_x + $column * $spare_pitch}]
        set y [expr {$core_y0 + $margin_y + $row * $spare_pitch}]
        set point [free_point $x $y]
        set places {}
        if {$point ne ""} {
            set places [fit_group {*}$point]
        }
        if {$places eq ""} {
            continue
        }
        set prefix [format "spare_%d_%d" $column $row]
        set centre [make_group $prefix $places]
        lappend centres $centre
        puts $report [format "%-14s grid    (%7.1f, %7.1f)" $prefix {*}$centre]
    }
}

# Extra groups where the grid leaves row area out of reach: the strips along the core edge
# and between macros. The rows are sampled every sample step, west to east and south to north.
proc reached {x y} {
    foreach centre $::centres {
        if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $::spare_reach} {
            return 1
        }
    }
    return 0
}
set row_step [expr {max(1, int($spare_sample_step / $row_height))}]
set extra 0
set unreached 0
set row_ys [lsort -integer [dict keys $row_spans]]
for {set index 0} {$index < [llength $row_ys]} {incr index $row_step} {
    set row_y [lindex $row_ys $index]
    set y [expr {$row_y / double($dbu) + $row_height / 2}]
    foreach span [lsort -integer -index 0 [dict get $row_spans $row_y]] {
        set x_end [expr {[lindex $span 1] / double($dbu)}]
        for {set x [expr {[lindex $span 0] / double($dbu)}]} {$x <= $x_end} {set x [expr {$x + $spare_sample_step}]} {
            set free 1
            foreach keepout $keepouts {
                if {[inside $x $y $keepout]} {
                    set free 0
                    break
                }
            }
            if {!$free || [reached $x $y]} {
                continue
            }
            set places {}
            foreach candidate [list [expr {$x + $spare_reach / 2}] $x [expr {$x - $spare_reach / 2}] \
                    [expr {$x_end - 12}] [expr {$x_end - 16}] [expr {$x_end - 20}]] {
                set places [fit_group [expr {min($candidate, $x_end - 12)}] $y]
                if {$places ne ""} {
                    break
                }
            }
            if {$places eq ""} {
                puts $report [format "unreached      point   (%7.1f, %7.1f)" $x $y]
                incr unreached
                continue
            }
            set prefix [format "spare_edge_%d" $extra]
            set centre [make_group $prefix $places]
            lappend centres $centre
            puts $report [format "%-14s edge    (%7.1f, %7.1f)" $prefix {*}$centre]
            incr extra
        }
    }
}
set groups [llength $centres]
global_connect
if {$groups == 0} {
    error "spares: no group fits the core"
}

# Share of the logic's cell area, taps left out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master getName] eq $tap_master || [string match spare_* [$inst getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set summary [format "spares: %d groups (%d on the %.0f um grid, %d at edges) of %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $groups [expr {$groups - $extra}] $spare_pitch $extra \
    [expr {([llength $spare_lower_row] + [llength $spare_upper_row]) / 2}] \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$unreached > 0} {
    puts $report "spares: $unreached sampled points out of reach have no room for a group"
}
puts $report $summary
close $report
puts $summary

write_db $flow_dir/2_spares.odb
