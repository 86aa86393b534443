# Netlist and SDF of a layout database with a built clock tree, at one corner

read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Wires from the placement, on the layers that the flow routes them on
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
estimate_parasitics -placement

# Clean clocks with a 50% duty cycle at the pins, as for the clock generator alone
set_input_transition 0.100 [all_inputs]
set_load 0.010 [all_outputs]

write_verilog $::env(SDF_NETLIST)
write_sdf -digits 4 $::env(SDF_FILE)
