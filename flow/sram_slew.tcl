# Worst slew at the SRAM inputs by pin group, on the routed and extracted layout at one corner

set from_db 9_finish.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/modes.tcl
set corner $::env(CORNER)
set spef $::env(SPEF)
set bound $::env(SRAM_INPUT_MAX_TRANSITION)

# Extracted parasitics in every mode
read_spef -corner $corner $spef
read_spef -name spef_$corner $spef
read_modes $timing_modes [dict create $corner spef_$corner]

# SRAM inputs
set macros {}
foreach master $sram_masters {
    lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
}
set sram_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
if {[llength $sram_inputs] == 0} {
    error "sram_slew: no SRAM input pins in $flow_dir/$from_db"
}

# Every net into an SRAM carries extracted wire capacitance. Each net is asked
# directly, because the timer's annotation report leaves out some bare drivers
# (flop outputs among them).
set corner_object [sta::cmd_corner]
set bare {}
foreach pin $sram_inputs {
    set net [get_nets -of_objects $pin]
    set wire [expr {[$net capacitance $corner_object max] - [$net pin_capacitance $corner_object max]}]
    if {$wire <= 0.0} {
        lappend bare [get_full_name $pin]
    }
}
if {[llength $bare] > 0} {
    error "sram_slew: [llength $bare] SRAM inputs sit on nets without parasitics from $spef, first [lindex $bare 0]"
}

# Pin groups, by port
proc pin_group {pin} {
    regexp {^([a-z]+)([01])} [get_property [get_property $pin liberty_port] name] -> kind port
    set group [dict get {clk clock csb csb/web web csb/web addr addr din din wmask wmask} $kind]
    return [list $group $port]
}

# Slew of one pin in one scene, the greater of rise and fall
proc scene_slew {pin scene} {
    with_output_to_variable text {report_slews -scenes $scene -digits 4 $pin}
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "sram_slew: no slew at [get_full_name $pin] in $scene"
    }
    return [expr {max($rise, $fall)}]
}

# Worst slew of each group over the modes
set worst [dict create]
set counts [dict create]
set over {}
foreach pin $sram_inputs {
    dict incr counts [pin_group $pin]
}
foreach mode $timing_modes {
    set scene [scene_name $mode $corner]
    foreach pin $sram_inputs {
        set slew [scene_slew $pin $scene]
        set key [pin_group $pin]
        if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slew $mode [get_full_name $pin]]
        }
        if {$slew > $bound} {
            dict set over [get_full_name $pin] 1
        }
    }
}
set report [open $::env(REPORT) w]
puts $report "SRAM input slew at $corner, routed, with [file tail $spef]; worst over [join $timing_modes {, }]"
puts $report [format "%-8s %-4s %5s %9s  %-7s %s" group port pins worst_ns mode pin]
foreach group {clock csb/web addr din wmask} {
    foreach port {0 1} {
        set key [list $group $port]
        if {[dict exists $worst $key]} {
            lassign [dict get $worst $key] slew mode name
            puts $report [format "%-8s %-4s %5d %9.3f  %-7s %s" $group $port [dict get $counts $key] $slew $mode $name]
        }
    }
}
puts $report [format "%d of %d pins over %.3f ns" [dict size $over] [llength $sram_inputs] $bound]
close $report

if {[dict size $over] > 0} {
    error "sram_slew: [dict size $over] SRAM inputs over $bound ns, see $::env(REPORT)"
}
