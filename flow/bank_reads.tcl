# Placed timing of the bank reads in wide at ss, clocks ideal
# Port 1 of each bank gives its read data after the falling edge, so the path into the read
# registers has half a period. The read registers then feed each butterfly's operands.

set from_db 6_place.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(SDC_DIR)/wide.sdc
estimate_parasitics -placement

set summary $flow_dir/reports/bank_reads.txt
set report [open $summary w]
puts $report "bank reads at 6_place, wide, ss, clocks ideal"
close $report

# Bank to read register, half a period
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set pins [get_pins -quiet "$bank.u_macro/dout1*"]
    if {[llength $pins] == 0} {
        error "no port-1 read pins on $bank.u_macro"
    }
    set report [open $summary a]
    puts $report "\n$bank port 1 into the read registers"
    close $report
    report_checks -path_delay max -corner ss -from $pins -format end -digits 3 >> $summary
}

# Read register to each butterfly's operands
set units [list first {u_fft_engine.operand_*}]
if {[llength [get_cells -quiet {u_fft_engine.g_second.second_*}]] > 0} {
    lappend units second {u_fft_engine.g_second.second_*}
}
foreach {unit pattern} $units {
    set ends [get_pins -quiet -of_objects [get_cells $pattern] -filter "direction == input"]
    set report [open $summary a]
    puts $report "\nread registers into the $unit butterfly's [llength [get_cells $pattern]] operand registers"
    close $report
    report_checks -path_delay max -corner ss -from [get_pins {u_fft_engine.read_data*/CLK}] -to $ends \
        -format end -digits 3 >> $summary
}
report_checks -path_delay max -corner ss -from [get_pins -quiet {u_bank*.u_macro/dout1*}] -digits 3 \
    > $flow_dir/reports/bank_reads_paths.txt
