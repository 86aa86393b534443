# Timing of a saved stage in one mode

set from_db $::env(STAGE).odb
source [file dirname [info script]]/open.tcl
set mode $::env(MODE)
read_sdc $::env(SDC_DIR)/$mode.sdc
estimate_parasitics -placement

set summary $flow_dir/reports/timing_$::env(STAGE)_$mode.txt
set report [open $summary w]
puts $report "$mode at $::env(STAGE), clocks ideal, worst of ss and ff"
close $report
report_worst_slack -max -digits 3 >> $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_checks -path_delay max -corner ss -format end -digits 3 >> $summary

report_checks -path_delay max -corner ss -group_path_count 5 > $flow_dir/reports/paths_$::env(STAGE)_${mode}_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $flow_dir/reports/paths_$::env(STAGE)_${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/drv_$::env(STAGE)_$mode.txt
