# Stage arrivals of the clk_core tree on a routed layout, one mode and corner
set corner $::env(CORNER)
define_corners $corner
read_liberty -corner $corner $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty -corner $corner $lib }
read_db $::env(LAYOUT)
set block [ord::get_db_block]
read_sdc $::env(SDC_DIR)/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set corner_object [sta::cmd_corner]

proc arrival {name edge} {
    set value [get_property [get_pins $name] arrival_${edge}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { return nan }
    return $value
}
set out [open $::env(OUT) w]
set mux [$block findInst u_clock_gen.u_nand_mux.u_nand_out]
set root_net [[$mux findITerm Y] getNet]
puts $out "mux\tu_clock_gen.u_nand_mux.u_nand_out\t-\t[arrival u_clock_gen.u_nand_mux.u_nand_out/Y max]\t[arrival u_clock_gen.u_nand_mux.u_nand_out/Y min]"
set queue [list [list $root_net u_clock_gen.u_nand_mux.u_nand_out]]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net driver
    set sta_net [get_nets [$net getName]]
    set cap [expr {[$sta_net capacitance $corner_object max] * 1e15}]
    set pins [expr {[$sta_net pin_capacitance $corner_object max] * 1e15}]
    puts $out "net\t[$net getName]\t$driver\t$cap\t$pins\t[llength [$net getITerms]]"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__(clk)?buf_} $cell]} {
            set xnet [[$inst findITerm X] getNet]
            puts $out "buf\t$name\t$driver\t[arrival $name/A max]\t[arrival $name/X max]\t[arrival $name/X min]\t$cell\t[$inst getLocation]"
            lappend queue [list $xnet $name]
        } elseif {[regexp {__s?dlclkp_} $cell] && $pin eq "CLK"} {
            puts $out "gate\t$name\t$driver\t[arrival $name/CLK max]\t[arrival $name/GCLK max]\t[arrival $name/GCLK min]\t$cell\t[$inst getLocation]"
            lappend queue [list [[$inst findITerm GCLK] getNet] $name]
        } elseif {$pin in {CLK CLK_N GATE GATE_N clk0 clk1}} {
            puts $out "sink\t$name/$pin\t$driver\t[arrival $name/$pin max]\t[arrival $name/$pin min]\t$cell\t[$inst getLocation]"
        } else {
            puts $out "other\t$name/$pin\t$driver"
        }
    }
}
close $out
