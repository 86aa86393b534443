# Sign-off modes in one session, each at the corners of the session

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
    }
    set_mode [lindex $modes 0]
}

proc scene_name {mode corner} {
    if {$mode eq [lindex $::timing_modes 0]} {
        return $corner
    }
    return ${mode}_$corner
}
