# Netlist and SDF of a layout database with a built clock tree, at one corner

read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Extracted parasitics of the routed layout, or wires estimated from the
# placement where no extraction is given
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    if {![file exists $::env(SPEF_FILE)]} {
        error "no parasitics at $::env(SPEF_FILE)"
    }
    read_spef $::env(SPEF_FILE)
} else {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
}

# Clean clocks with a 50% duty cycle at the pins, as for the clock generator alone.
# The monitor port takes the run's load, and the other outputs 10 fF.
set_input_transition 0.100 [all_inputs]
set_load 0.010 [all_outputs]
set_load $::env(MONITOR_LOAD) [get_ports clk_core_mon]

# An enable of the mux changes only while its leg's clock is low, so its arcs
# never shape a clock edge. They are left out of the SDF, because the timer would
# otherwise give the next stage's clock arcs the enable driver's slow slew. The
# test leg is left out at the combine NAND too, since test_mode stays low here.
set mux_legs [get_cells {u_clock_gen.u_nand_mux.u_nand_hi u_clock_gen.u_nand_mux.u_nand_lo u_clock_gen.u_nand_mux.u_nand_test}]
if {[llength $mux_legs] != 3} {
    error "the three mux legs are not in the layout"
}
set_disable_timing -from B -to Y $mux_legs
set_disable_timing -from C -to Y $mux_legs
set_disable_timing -from A -to Y [get_cells u_clock_gen.u_nand_mux.u_nand_out]

write_verilog $::env(SDF_NETLIST)
write_sdf -digits 4 $::env(SDF_FILE)
