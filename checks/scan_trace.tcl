# Scan chains as connected in a layout database, and its netlist for simulation

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

write_verilog $::env(SCAN_NETLIST)

# Chain loads of a net: scan flop SCD pins, lockup latch D pins and the scan_out port, found
# through the scan_en gate at the chain's end and any buffers and inverters that repair put
# on the net
proc chain_loads {net out_port} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        if {[lsearch -exact [$net getBTerms] $out_port] >= 0} {
            lappend found [list end $out_port $parity]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {__dlx[tb][np]_} $cell] && $pin eq "D"} {
                lappend found [list lockup $inst $parity]
            } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                # The scan_en gate at a chain's end passes the chain while shifting
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next $parity]
                }
            } elseif {[regexp {__((clk)?buf|bufbuf|dlygate[0-9a-z]+)_} $cell]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next $parity]
                }
            } elseif {[regexp {__((clk)?inv|bufinv)_} $cell]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {1 - $parity}]]
                }
            }
        }
    }
    return $found
}

set table [open $::env(SCAN_TRACE) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$in_port getNet]
    set inverted 0
    set steps 0
    while 1 {
        if {$net eq "NULL"} {
            error "chain $chain ends on an unconnected pin after $steps elements"
        }
        set loads [chain_loads $net $out_port]
        if {[llength $loads] != 1} {
            error "chain $chain: net [$net getName] has [llength $loads] chain loads after $steps elements"
        }
        lassign [lindex $loads 0] kind inst parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "end"} {
            puts $table [join [list $chain end "scan_out\[$chain\]" $inverted] \t]
            break
        }
        puts $table [join [list $chain $kind [$inst getName] $inverted] \t]
        set net [[$inst findITerm Q] getNet]
        incr steps
        if {$steps > 100000} {
            error "chain $chain loops"
        }
    }
}
close $table
