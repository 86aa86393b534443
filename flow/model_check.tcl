# Timing model against the routed block at its data ports, in one mode at one corner

set top $::env(TOP)
set handoff $::env(HANDOFF_DIR)/$top
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(MODEL_DIR)
set_thread_count $::env(THREADS)

# Model and block may differ by 10 ps at a port. Table lookup in the model and the
# wrapper's real drivers make a few ps. A driver counted twice (a buf_2 is about
# 0.2 ns at ss) or a clock-to-output from the wrong corner lies well above that.
set tolerance 0.010

set launch_cell sky130_fd_sc_hd__dfxtp_1
set drive_cell sky130_fd_sc_hd__buf_2
set capture_cell sky130_fd_sc_hd__dfxtp_1

proc need {path} {
    if {![file exists $path]} {
        error "model check: $path is missing"
    }
}

foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty $lib
}

# Worst path end of a search, or "" when there is none
proc worst_end {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc arrival_at {end pin_name} {
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    error "model check: the path of $pin_name does not pass it"
}

# SIDE=block times the hand-off netlist with its SPEF and SDC, records the slack at
# every data port with the arrival (inputs) or required time (outputs) that the port
# budget gives there, and writes the wrapper for SIDE=model.
if {$::env(SIDE) eq "block"} {
    foreach path [list $handoff.v ${handoff}_$corner.spef ${handoff}_$mode.sdc] {
        need $path
    }
    read_verilog $handoff.v
    if {![link_design -no_black_boxes $top]} {
        error "model check: the hand-off netlist has cells that no library holds"
    }
    read_spef ${handoff}_$corner.spef
    read_sdc ${handoff}_$mode.sdc

    # Data ports are those with a port delay that are no clock of their own
    set in [open ${handoff}_$mode.sdc r]
    set constraints [read $in]
    close $in
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set data {}
    foreach {match direction clock port} [regexp -all -inline -line \
            {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $constraints] {
        if {$port ni $clock_ports} {
            dict set data $port [list $direction $clock]
        }
    }
    set loads {}
    foreach {match load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $constraints] {
        dict set loads $port $load
    }
    if {![dict size $data]} {
        error "model check: ${top}_$mode.sdc gives no port a delay"
    }

    # Slack at each port, and the arrival or required time that the budget sets there,
    # worst of both edges and then for a rising and a falling port
    set records {}
    dict for {port info} $data {
        lassign $info direction clock
        set object [get_ports $port]
        set side [expr {$direction eq "input" ? "from" : "to"}]
        set setup [worst_end -$side $object -path_delay max]
        set hold [worst_end -$side $object -path_delay min]
        set edges {}
        foreach edge {rise fall} {
            set edge_setup [worst_end -${edge}_$side $object -path_delay max]
            set edge_hold [worst_end -${edge}_$side $object -path_delay min]
            if {$edge_setup eq "" || $edge_hold eq ""} {
                continue
            }
            if {$direction eq "input"} {
                dict set edges $edge [list [arrival_at $edge_setup $port] [arrival_at $edge_hold $port]]
            } else {
                dict set edges $edge [list [get_property $edge_setup required] [get_property $edge_hold required]]
            }
        }
        if {$setup eq "" || $hold eq "" || [dict size $edges] < 2} {
            dict set records $port [list $direction $clock {} {} {} {} 0 {}]
            continue
        }
        if {$direction eq "input"} {
            set late [arrival_at $setup $port]
            set early [arrival_at $hold $port]
        } else {
            set late [get_property $setup required]
            set early [get_property $hold required]
        }
        set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
        dict set records $port [list $direction $clock \
            [get_property $setup slack] [get_property $hold slack] $late $early $load $edges]
    }

    # Wrapper
    # The block's Liberty cell, with a register on each data port clocked by that port's
    # clock, a buf_2 from each launch register into its input and the SDC's load on each
    # output. The registers take their clock from a port of their own, so that they load
    # neither the cell's clock pins nor the driving cells there.
    set ports {}
    set wires {}
    set body {}
    set buses {}
    set registers {}
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {![regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
            set bus $name
            set bit ""
        }
        if {[dict exists $records $name]} {
            dict set registers $name $count
            set wire pin_$count
            set clock [lindex [dict get $records $name] 1]
            lappend wires $wire
            if {"input ${clock}_registers" ni $ports} {
                lappend ports "input ${clock}_registers"
            }
            if {$direction eq "input"} {
                lappend wires launched_$count
                lappend ports "input in_$count"
                lappend body "  $::launch_cell launch_$count (.CLK(${clock}_registers), .D(in_$count), .Q(launched_$count));"
                lappend body "  $::drive_cell drive_$count (.A(launched_$count), .X($wire));"
            } else {
                lappend ports "output out_$count"
                lappend body "  $::capture_cell capture_$count (.CLK(${clock}_registers), .D($wire), .Q(out_$count));"
            }
            incr count
        } elseif {$direction eq "input"} {
            set wire [expr {$bit eq "" ? $name : "${bus}_$bit"}]
            lappend ports "input $wire"
        } else {
            set wire ""
        }
        dict set buses $bus $bit $wire
    }
    set connections {}
    dict for {bus bits} $buses {
        if {[dict exists $bits ""]} {
            lappend connections "    .$bus\([dict get $bits ""]\)"
            continue
        }
        set bus_wires {}
        foreach bit [lsort -integer -decreasing [dict keys $bits]] {
            set wire [dict get $bits $bit]
            if {$wire eq ""} {
                set wire unused_${bus}_$bit
                lappend wires $wire
            }
            lappend bus_wires $wire
        }
        lappend connections "    .$bus\(\{[join $bus_wires {, }]\}\)"
    }
    set out [open $out_dir/wrapper_${mode}_$corner.v w]
    puts $out "module ${top}_wrapper ("
    puts $out "  [join $ports ",\n  "]"
    puts $out ");"
    foreach wire $wires {
        puts $out "  wire $wire;"
    }
    puts $out [join $body \n]
    puts $out "  $top u_block ("
    puts $out [join $connections ",\n"]
    puts $out "  );"
    puts $out "endmodule"
    close $out

    set out [open $out_dir/block_${mode}_$corner.tcl w]
    puts $out [list set records $records]
    puts $out [list set registers $registers]
    close $out
} else {
    # SIDE=model times the wrapper with the model of the mode and corner
    set model $::env(HANDOFF_DIR)/${top}_${mode}_$corner.lib
    foreach path [list $model $out_dir/block_${mode}_$corner.tcl $out_dir/wrapper_${mode}_$corner.v] {
        need $path
    }
    source $out_dir/block_${mode}_$corner.tcl
    read_liberty $model
    read_verilog $out_dir/wrapper_${mode}_$corner.v
    if {![link_design -no_black_boxes ${top}_wrapper]} {
        error "model check: the wrapper has cells that no library holds"
    }

    # Clocks, static pins and derates as in the mode's SDC
    # The clock pins keep the SDC's driving cell, which adds only what the pin's load
    # costs the cell, as at the block's own clock ports. The derates reach the model's
    # delay arcs, which the model leaves plain, and not its checks, which have them.
    set in [open ${handoff}_$mode.sdc r]
    set lines [split [read $in] \n]
    close $in
    foreach line $lines {
        if {[regexp {^create_clock .* \[get_ports \{(\S+)\}\]$} $line -> port]} {
            if {[llength [get_ports -quiet ${port}_registers]]} {
                set line [string map [list "\{$port\}" "\{$port ${port}_registers\}"] $line]
            }
            eval $line
        } elseif {[regexp {^(set_clock_uncertainty|set_case_analysis) } $line]
            || [regexp {^set_timing_derate -(early|late) \S+$} $line]} {
            eval $line
        }
    }
    set_propagated_clock [all_clocks]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach line $lines {
        if {[regexp {^set_driving_cell .* \[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
            eval $line
        }
    }

    # Budgets at the block's pins
    # The port budgets move to the wrapper registers as ideal clock latencies. Each starts
    # at 0, and then an input's launch latency moves by what the arrival at the cell's
    # pin misses (late for setup, early for hold), and an output's capture latency by
    # what the required time misses (early for setup, late for hold).
    set launch_pins {}
    set capture_pins {}
    dict for {port count} $registers {
        if {[lindex [dict get $records $port] 0] eq "input"} {
            lappend launch_pins launch_$count/CLK
        } else {
            lappend capture_pins capture_$count/CLK
        }
    }
    set_clock_latency 0 [get_pins [concat $launch_pins $capture_pins]]
    dict for {port count} $registers {
        lassign [dict get $records $port] direction clock setup hold late early load edges
        if {$direction eq "output" && $load > 0} {
            set pin_load [get_property [lindex [get_lib_pins */$capture_cell/D] 0] capacitance]
            set_load [expr {$load - $pin_load}] [get_nets pin_$count]
        }
    }

    proc budget_miss {port direction count late early} {
        if {$direction eq "input"} {
            set setup [worst_end -from [get_pins launch_$count/CLK] -path_delay max]
            set hold [worst_end -from [get_pins launch_$count/CLK] -path_delay min]
            if {$setup eq "" || $hold eq ""} {
                return {}
            }
            return [list [expr {$late - [arrival_at $setup u_block/$port]}] [expr {$early - [arrival_at $hold u_block/$port]}]]
        }
        set setup [worst_end -to [get_pins capture_$count/D] -path_delay max]
        set hold [worst_end -to [get_pins capture_$count/D] -path_delay min]
        if {$setup eq "" || $hold eq ""} {
            return {}
        }
        return [list [expr {$late - [get_property $setup required]}] [expr {$early - [get_property $hold required]}]]
    }

    dict for {port count} $registers {
        lassign [dict get $records $port] direction clock setup hold late early load edges
        if {$setup eq ""} {
            continue
        }
        set miss [budget_miss $port $direction $count $late $early]
        if {![llength $miss]} {
            continue
        }
        lassign $miss late_miss early_miss
        if {$direction eq "input"} {
            set_clock_latency -max $late_miss [get_pins launch_$count/CLK]
            set_clock_latency -min $early_miss [get_pins launch_$count/CLK]
        } else {
            set_clock_latency -min $late_miss [get_pins capture_$count/CLK]
            set_clock_latency -max $early_miss [get_pins capture_$count/CLK]
        }
    }

    # Slack of the model at each port, once the budgets hold at the pins to 1 ps
    # The wrapper registers set up and hold differently for a rising and a falling
    # bit, which the block's port delays do not. Each edge is therefore set against
    # the block's own arrival (inputs) or required time (outputs) for that edge, and
    # the worse edge counts.
    proc model_slacks {port direction count edges} {
        set setup ""
        set hold ""
        dict for {edge times} $edges {
            lassign $times late early
            if {$direction eq "input"} {
                set max_end [worst_end -${edge}_to [get_pins u_block/$port] -path_delay max]
                set min_end [worst_end -${edge}_to [get_pins u_block/$port] -path_delay min]
                if {$max_end eq "" || $min_end eq ""} {
                    return {}
                }
                set edge_setup [expr {[get_property $max_end required] - $late}]
                set edge_hold [expr {$early - [get_property $min_end required]}]
            } else {
                set max_end [worst_end -${edge}_to [get_pins capture_$count/D] -path_delay max]
                set min_end [worst_end -${edge}_to [get_pins capture_$count/D] -path_delay min]
                if {$max_end eq "" || $min_end eq ""} {
                    return {}
                }
                set edge_setup [expr {$late - [get_property $max_end arrival]}]
                set edge_hold [expr {[get_property $min_end arrival] - $early}]
            }
            if {$setup eq "" || $edge_setup < $setup} {
                set setup $edge_setup
            }
            if {$hold eq "" || $edge_hold < $hold} {
                set hold $edge_hold
            }
        }
        return [list $setup $hold]
    }

    set out [open $out_dir/model_${mode}_$corner.txt w]
    dict for {port count} $registers {
        lassign [dict get $records $port] direction clock setup hold late early load edges
        set status ok
        if {$setup eq ""} {
            set status "no path in the block"
        } else {
            set miss [budget_miss $port $direction $count $late $early]
            set slacks [model_slacks $port $direction $count $edges]
            if {![llength $miss] || ![llength $slacks]} {
                set status "no path in the model"
            }
        }
        if {$status ne "ok"} {
            puts $out [format "%-16s %-6s %-6s %s FAIL" $port $mode $corner $status]
            continue
        }
        foreach value $miss {
            if {abs($value) > 0.001} {
                error "model check: the budget at $port is off by $value ns after the latencies were set"
            }
        }
        lassign $slacks model_setup model_hold
        set setup_diff [expr {$model_setup - $setup}]
        set hold_diff [expr {$model_hold - $hold}]
        if {abs($setup_diff) > $tolerance || abs($hold_diff) > $tolerance} {
            set status FAIL
        }
        puts $out [format "%-16s %-6s %-6s %8.3f %8.3f %7.3f %8.3f %8.3f %7.3f %s" $port $mode $corner \
            $setup $model_setup $setup_diff $hold $model_hold $hold_diff $status]
    }
    close $out
}
