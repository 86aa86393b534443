# Timing of the routed block in every mode at both corners

set from_db 9_finish.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/modes.tcl
set handoff $::env(HANDOFF_DIR)/$::env(TOP)

# Extracted parasitics, by corner for the main mode and by name for the others
set parasitics {}
dict for {corner libs} $corners {
    read_spef -corner $corner ${handoff}_$corner.spef
    read_spef -name spef_$corner ${handoff}_$corner.spef
    dict set parasitics $corner spef_$corner
}
read_modes $timing_modes $parasitics

# Worst slack of one scene over its path groups
proc worst_slack {scene delay} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end -digits 3}
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set summary [open $flow_dir/reports/timing_final.txt w]
puts $summary [format "%-8s %-6s %10s %10s" mode corner setup_ns hold_ns]
foreach mode $timing_modes {
    set_mode $mode
    set paths $flow_dir/reports/timing_final_$mode.txt
    close [open $paths w]
    dict for {corner libs} $corners {
        set scene [scene_name $mode $corner]
        set setup [worst_slack $scene max]
        set hold [worst_slack $scene min]
        puts $summary [format "%-8s %-6s %10s %10s" $mode $corner $setup $hold]
        report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 3 >> $paths
        report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 3 >> $paths
        report_checks -scenes $scene -path_delay min_max -group_path_count 3 -digits 3 \
            > $flow_dir/reports/paths_final_${mode}_$corner.txt
    }
    check_setup -verbose > $flow_dir/reports/check_setup_$mode.txt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/drv_final.txt
