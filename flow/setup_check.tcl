# Constraints, macros and supplies of the placed design in one mode

set from_db $::env(STAGE).odb
source [file dirname [info script]]/open.tcl
set mode $::env(MODE)
set report $flow_dir/reports/setup_check_$::env(STAGE)_$mode.txt

# Constraints: every name matches and every endpoint is timed. The caller reads
# the log for names that matched nothing. Port delays are not asked for, since
# the reset pins and, in wide and cruise, the scan ports are bounded by
# set_max_delay instead; a port left without either shows as an unconstrained
# endpoint.
# check_setup also lists an endpoint whose only paths have their hold check cut
# (a scan data input fed by scan_in, for example); such an endpoint counts as
# constrained when a setup or max-delay path reaches it.
read_sdc $::env(SDC_DIR)/$mode.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks
set found [sta::redirect_string_end]

# The spare flops' clock pins stay on their groups' tie nets until the tree trial gives each
# a gated leaf or removes the flop, so before the trial they are left out of the unclocked
# pins. The hand-off's constraint check and sign-off see them after it.
set listing ""
set endpoints 0
set unclocked ""
set unclocked_pins {}
foreach line [split $found \n] {
    if {[regexp {unclocked register/latch pins} $line]} {
        set unclocked $line
        continue
    }
    if {$unclocked ne "" && [regexp {^  (\S+)$} $line -> name]} {
        if {![string match spare_*_flop/CLK [plain_name $name]]} {
            lappend unclocked_pins $name
        }
        continue
    }
    if {$unclocked ne ""} {
        if {[llength $unclocked_pins] > 0} {
            append listing "$unclocked\n"
            foreach name $unclocked_pins {
                append listing "  $name\n"
            }
        }
        set unclocked ""
        set unclocked_pins {}
    }
    if {[regexp {unconstrained endpoints} $line]} {
        set endpoints 1
        continue
    }
    if {$endpoints && [regexp {^  (\S+)$} $line -> name]} {
        sta::redirect_string_begin
        report_checks -to [get_pins -quiet [string map {[ \\[ ] \\]} $name]] -path_delay max -format end
        set path [sta::redirect_string_end]
        if {[regexp {No paths found} $path] || $path eq ""} {
            append listing "unconstrained endpoint: $name\n"
        }
        continue
    }
    set endpoints 0
    if {[string trim $line] ne ""} {
        append listing "$line\n"
    }
}
if {$unclocked ne "" && [llength $unclocked_pins] > 0} {
    append listing "$unclocked\n"
    foreach name $unclocked_pins {
        append listing "  $name\n"
    }
}
set out [open $report w]
puts -nonewline $out $listing
close $out

# Macros inside the core, on the manufacturing grid and clear of each other
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        puts "illegal macro: $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "illegal macro: $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        puts "illegal macro: $name is off the manufacturing grid"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "illegal macro: $name overlaps $other"
        }
    }
    lappend macros $name $box
}

# Supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check_power_grid -net $power_net
check_power_grid -net $ground_net
