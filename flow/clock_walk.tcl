# Clock network below a net, through buffers, inverters and clock gates

proc clock_walk {root} {
    set nets [list $root]
    set sinks {}
    set gates {}
    set parity [dict create [$root getId] 0]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set inverted [dict get $parity [$net getId]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set output ""
            if {[regexp {__(clk)?buf_} $cell]} {
                set output [$inst findITerm X]
                set next $inverted
            } elseif {[regexp {__(clk)?inv_} $cell]} {
                set output [$inst findITerm Y]
                set next [expr {1 - $inverted}]
            } elseif {[regexp {__s?dlclkp_} $cell] && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
                set next $inverted
                lappend gates $inst
            } elseif {$pin in {CLK CLK_N GATE GATE_N clk0 clk1}} {
                lappend sinks [list $iterm $inverted]
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set out_net [$output getNet]
                if {![dict exists $parity [$out_net getId]]} {
                    dict set parity [$out_net getId] $next
                    lappend nets $out_net
                }
            }
        }
    }
    return [dict create nets $nets sinks $sinks gates $gates]
}

proc clock_root_net {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain_name [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match the clock driver $pattern"
    }
    foreach iterm [[lindex $found 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "$pattern drives no net"
}
