# Scan chains stitched by location after the first global placement

set from_db 4_global.odb
source [file dirname [info script]]/open.tcl

# Root of a register's clock, through buffers, inverters and clock gates, with the first
# clock gate on the way
proc clock_root {iterm} {
    set inversions 0
    set gate -
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inversions $gate]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv_} $cell]} {
            incr inversions
            set input A
        } elseif {[regexp {__(clk)?buf_} $cell]} {
            set input A
        } elseif {[regexp {__s?dlclkp_} $cell]} {
            set input CLK
            if {$gate eq "-"} {
                set gate [$inst getName]
            }
        } else {
            return [list [$inst getName] $inversions $gate]
        }
        set net [[$inst findITerm $input] getNet]
    }
    return [list none $inversions $gate]
}

proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return $pin
}

# Scan flops with their places and clock roots
set table [open $flow_dir/scan_flops.tsv w]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }

    # Spare flops stay off the chains even where a scan flop serves as one
    set off_chain 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [plain_name [$inst getName]]]} {
            set off_chain 1
        }
    }
    if {$off_chain} {
        continue
    }
    set box [$inst getBBox]
    lassign [clock_root [clock_pin $inst]] root inversions gate
    if {[$inst findITerm CLK] eq "NULL"} {
        incr inversions
    }
    set cleared 0
    foreach pin_name {RESET_B SET_B} {
        set pin [$inst findITerm $pin_name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set cleared 1
        }
    }
    puts $table [join [list [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        $root [expr {$inversions % 2}] $cleared $gate] \t]
}
close $table

# Chain order
exec $::env(PYTHON) $flow_scripts/scan.py $flow_scripts/settings.tcl \
    $flow_dir/scan_flops.tsv $flow_dir/scan_plan.tcl $flow_dir/reports/scan_chains.txt
source $flow_dir/scan_plan.tcl

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set latch_low [[ord::get_db] findMaster $lockup_master]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set latch_high [[ord::get_db] findMaster $lockup_master_high]
set delay_master [[ord::get_db] findMaster $scan_in_delay]
set lockups 0
set chain_index 0
foreach chain $chains {
    set in_port [$block findBTerm "$scan_in_port\[$chain_index\]"]
    set data [$in_port getNet]
    if {$data eq "NULL"} {
        set data [odb::dbNet_create $block "$scan_in_port\[$chain_index\]"]
        $in_port connect $data
    }
    # Hold delay at the chain's head
    # The scan_in ports are timed from the mean clock arrival of all port registers, which
    # the other clocks' short trees pull 0.3 ns ahead of clk_core at ff, so the first flop of
    # a clk_core chain missed shift hold at ff by 0.10 ns in sign-off while the flow's
    # estimate passed it. Shift setup has over 10 ns to spare. Plain buffers keep the chain
    # traceable by the checks, which pass buffers only.
    set head [$block findInst [lindex $chain 0 1]]
    for {set stage 1} {$stage <= $scan_in_delay_stages} {incr stage} {
        set delay [odb::dbInst_create $block $delay_master "scan_in_delay_${chain_index}_$stage"]
        [$delay findITerm A] connect $data
        set data [odb::dbNet_create $block "scan_in_delay_${chain_index}_${stage}_x"]
        [$delay findITerm X] connect $data
        $delay setLocation {*}[$head getLocation]
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
    }

    set clock ""
    foreach element $chain {
        lassign $element kind name x y
        if {$kind eq "flop"} {
            set flop [$block findInst $name]
            [$flop findITerm SCD] connect $data
            set clock [[clock_pin $flop] getNet]
            set falling [expr {[$flop findITerm CLK] eq "NULL"}]
            set data [net_of [$flop findITerm Q] "scan_${chain_index}_$lockups"]
        } else {
            # Lockup latch, open while the launching flop's clock pin is idle
            if {$falling} {
                set latch [odb::dbInst_create $block $latch_high "scan_lockup_$lockups"]
                [$latch findITerm GATE] connect $clock
            } else {
                set latch [odb::dbInst_create $block $latch_low "scan_lockup_$lockups"]
                [$latch findITerm GATE_N] connect $clock
            }
            [$latch findITerm D] connect $data
            set data [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm Q] connect $data
            $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $latch setPlacementStatus PLACED
            incr lockups
        }
    }

    # Chain end gated by scan_en, so that scan_out stays low in functional mode
    # instead of showing a datapath flop, which can be unknown after reset while
    # SRAM data that nobody has written pass through the pipeline
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $scan_enable
    set data [odb::dbNet_create $block "scan_out_gate_${chain_index}_x"]
    [$gate findITerm X] connect $data
    lassign [$flop getLocation] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED

    # Chain end: the port's buffer, or the port itself, takes the last output
    set out_port [$block findBTerm "$scan_out_port\[$chain_index\]"]
    set out_net [$out_port getNet]
    set driver "NULL"
    if {$out_net ne "NULL"} {
        foreach candidate [$out_net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
    }
    if {$driver ne "NULL" && [regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $data
    } else {
        $out_port disconnect
        $out_port connect $data
    }
    incr chain_index
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} {
        continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set loaded 1
        }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
global_connect
puts "scan: [llength $chains] chains, $lockups lockup latches"

write_db $flow_dir/5_stitch.odb
