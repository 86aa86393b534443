# SDF of the clock generator netlist at one corner, without placement

read_liberty $::env(CORNER_LIB)
read_verilog $::env(CLOCK_GEN_NETLIST)
link_design clock_gen

# The pins see a clean clock with a 50% duty cycle, so the inputs get a slew and no
# driving cell. A buf_2 driver would add its own rise and fall difference at the pin.
set_input_transition 0.100 [all_inputs]

# The measuring point drives the first trunk buffer (a clkbuf_16) and about 100 um of
# wire besides the monitor buffer. The monitor port drives the usual 10 fF.
set_load 0.020 [get_ports clk_core]
set_load 0.010 [get_ports {clk_core_mon clk_adc_int clk_dac_int clk_ring_int on_lo}]

write_sdf -digits 4 $::env(SDF_FILE)
