# A hand-off SDC read on the hand-off netlist at one corner, with nothing else loaded

set top $::env(TOP)
set handoff $::env(HANDOFF_DIR)/$top
set_thread_count $::env(THREADS)

foreach lib $::env(HANDOFF_LIBS_$::env(CORNER)) {
    read_liberty $lib
}
read_verilog $handoff.v
if {![link_design -no_black_boxes $top]} {
    error "sdc alone: the hand-off netlist has cells that no library holds"
}

puts "sdc alone: reading ${top}_$::env(MODE).sdc"
read_sdc ${handoff}_$::env(MODE).sdc

# check_setup as in the flow's setup check. Port delays are not asked for, because reset
# and scan ports are bounded by set_max_delay, and an endpoint whose only paths have no
# hold check counts as constrained when a setup or max-delay path reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set found [sta::redirect_string_end]

set listing ""
set endpoints 0
foreach line [split $found \n] {
    if {[regexp {unconstrained endpoints} $line]} {
        set endpoints 1
        continue
    }
    if {$endpoints && [regexp {^  (\S+)$} $line -> name]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength [find_timing_paths -to $pin -path_delay max]]} {
            append listing "unconstrained endpoint: $name\n"
        }
        continue
    }
    set endpoints 0
    if {[string trim $line] ne ""} {
        append listing "$line\n"
    }
}
set out [open $::env(REPORT) w]
puts -nonewline $out $listing
close $out
puts "sdc alone: done"
