# Sign-off modes in one session, each at the corners of the session

# In the functional modes the lockup latches feed only scan-data pins, which scan_en = 0
# deselects, yet the timer still checks them against flops of unrelated clocks. The flow
# cuts the paths that start at the latches there, and the shift mode times them.
proc lockup_paths_off {} {
    set latches [get_cells -quiet $::lockup_cells]
    if {[llength $latches]} {
        set_false_path -from $latches
    }
}

# The first mode takes the session's corners as its scenes, and the others get scenes
# named mode_corner, made before their SDC is read so that at_mean_arrival finds the
# tree's latencies. Parasitics, where given, are SPEF names by corner.
proc read_modes {modes {parasitics {}}} {
    set ::clock_tree_built 1
    foreach mode $modes {
        set_mode $mode
        if {$mode ne [lindex $modes 0]} {
            dict for {corner libs} $::corners {
                set spef {}
                if {[dict exists $parasitics $corner]} {
                    set spef [list -spef [dict get $parasitics $corner]]
                }
                define_scene ${mode}_$corner -mode $mode -liberty $libs {*}$spef
            }
        }
        read_sdc $::env(SDC_DIR)/$mode.sdc
        set_propagated_clock [all_clocks]
        if {$mode in $::functional_modes} {
            lockup_paths_off
        }
    }
    set_mode [lindex $modes 0]
}

proc scene_name {mode corner} {
    if {$mode eq [lindex $::timing_modes 0]} {
        return $corner
    }
    return ${mode}_$corner
}
