# SDF of the clock generator netlist at one corner, without placement

read_liberty $::env(CORNER_LIB)
read_verilog $::env(CLOCK_GEN_NETLIST)
link_design clock_gen

# The pins see a clean clock with a 50% duty cycle, so the inputs get a slew and no
# driving cell. A buf_2 driver would add its own rise and fall difference at the pin.
set_input_transition 0.100 [all_inputs]

# The measuring point drives the monitor and one clkbuf_16 at the root of the tree, about
# 30 um away, which is the middle of the 11 to 15 fF that the mux is balanced for. The
# monitor port takes the run's load, and the other outputs the usual 10 fF.
set_load 0.013 [get_ports clk_core]
set_load 0.010 [get_ports {clk_adc_int clk_dac_int clk_ring_int on_lo}]
set_load $::env(MONITOR_LOAD) [get_ports clk_core_mon]

# An enable changes only while its leg's clock is low, so its arcs never shape a clock edge.
# They are left out of the SDF because the timer would otherwise give the clock arcs of the
# next stage the slow slew of the enable driver, which moves the duty cycle by 20 ps at ss.
set mux_legs [get_cells {u_nand_mux.u_nand_hi u_nand_mux.u_nand_lo u_nand_mux.u_nand_test}]
set_disable_timing -from B -to Y $mux_legs
set_disable_timing -from C -to Y $mux_legs

# test_mode stays low in this check, so the test leg is left out at the NAND3 for the same
# reason. Its fast slew would otherwise set the minimum delays of the monitor.
set_disable_timing -from A -to Y [get_cells u_nand_mux.u_nand_out]

write_sdf -digits 4 $::env(SDF_FILE)
