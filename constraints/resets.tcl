# Reset pins, all modes

# The reset pins are asynchronous. In wide and cruise they reach only the reset synchronizers, and one clk_hi period bounds them. In shift they bypass the synchronizers and clear every register directly, and one test_clk period bounds them.
set reset_inputs [get_ports {rst_core_n rst_adc_n rst_dac_n rst_ring_n}]

set_false_path -hold -from $reset_inputs ;# asynchronous pins, no hold check
# Reset release from the pins, latency ignored
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
