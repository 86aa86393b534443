# Functional patch of the routed start: the changed registers' cones from the new netlist

set from_db start.odb
source [file dirname [info script]]/open.tcl
set patch_dir $flow_dir/patch
file mkdir $patch_dir

# Routed netlist with places, for the planner
set table [open $patch_dir/routed.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    puts $table [join [list inst [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$inst getPlacementStatus]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $table [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
            [[$iterm getMTerm] getIoType]] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $table [join [list port [$bterm getName] [$net getName] [$bterm getIoType]] \t]
    }
}
close $table

# Plan
exec $::env(PYTHON) $flow_scripts/eco_patch.py \
    --start $::env(START_NETLIST) --new $::env(ECO_NETLIST) --compare $flow_dir/compare.json \
    {*}[concat {*}[lmap lib $::env(ECO_LIBS) {list --liberty $lib}]] \
    --settings $flow_scripts/settings.tcl --routed $patch_dir/routed.tsv --dbu $dbu \
    --edits $patch_dir/edits.tcl --plan $flow_dir/patch_plan.json >@ stdout
source $patch_dir/edits.tcl

proc must_find {kind name} {
    if {$kind eq "inst"} {
        set found [$::block findInst $name]
    } else {
        set found [$::block findNet $name]
    }
    if {$found eq "NULL"} {
        error "patch: no $kind $name in the database"
    }
    return $found
}

# New nets and cells, placed at their seeds until legalization
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    odb::dbNet_create $block $name
}
set db [ord::get_db]
foreach cell $patch_cells {
    lassign $cell name master_name x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "patch: cell $name was not created"
    }
    set left [expr {round($x - [$master getWidth] / 2.0)}]
    set bottom [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# Connections
foreach connection $patch_connections {
    lassign $connection inst_name pin net_name
    set iterm [[must_find inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [must_find net $net_name]
}

# Dead cells and their nets
foreach name $patch_removed_cells {
    odb::dbInst_destroy [must_find inst $name]
}
foreach name $patch_removed_nets {
    set net [must_find net $name]
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "patch: net $name still has pins"
    }
    odb::dbNet_destroy $net
}
global_connect

# Nothing left without a load among the touched nets
set dead 0
foreach name $patch_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr loads
        }
    }
    if {$drivers != 1 || ($loads == 0 && [llength [$net getBTerms]] == 0)} {
        puts "patch: net $name has $drivers drivers and $loads loads"
        incr dead
    }
}
if {$dead > 0} {
    error "patch: $dead touched nets are open or dead"
}
puts "patch: [llength $patch_cells] cells added, [llength $patch_removed_cells] removed,\
    [llength $patch_connections] pins connected"

write_db $flow_dir/eco_patch.odb
