# Ports in shift

source /opt/signoff/sdc.tcl

# Tester timing
# Every data port, scan ports included, is driven or sampled by the tester against test_clk. We give the tester a fifth of the 50 ns period on each side.
set tester_clock [at_mean_arrival test_clk]
set tester_inputs [get_ports {adc_i[*] adc_q[*] adc_valid ring_in_data[*] ring_in_valid ring_in_sof scan_en scan_in[*]}]
set tester_outputs [get_ports {dl_cos[*] dl_sin[*] dl_valid ring_out_data[*] ring_out_valid ring_out_sof scan_out[*]}]
set_input_delay {*}$tester_clock -max 10.000 $tester_inputs
set_input_delay {*}$tester_clock -min 0.000 $tester_inputs
set_output_delay {*}$tester_clock -max 10.000 $tester_outputs
set_output_delay {*}$tester_clock -min 0.000 $tester_outputs
