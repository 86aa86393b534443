# Data ports in wide and cruise

source /opt/signoff/sdc.tcl

# ADC
# ADC data are valid from 2 ns to 23 ns after the rising edge of clk_adc at its pin, so this budget counts from the pin, not from the registers.
set adc_inputs [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay -clock clk_adc -max 23.000 $adc_inputs
set_input_delay -clock clk_adc -min 2.000 $adc_inputs

# Downlink
set downlink_clock [at_mean_arrival clk_dac]
set downlink_outputs [get_ports {dl_cos[*] dl_sin[*] dl_valid}]
set_output_delay {*}$downlink_clock -max 9.600 $downlink_outputs
set_output_delay {*}$downlink_clock -min 0.000 $downlink_outputs

# Register ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set_input_delay {*}$ring_clock -max 40.000 $ring_inputs
set_input_delay {*}$ring_clock -min 0.000 $ring_inputs
set_output_delay {*}$ring_clock -max 40.000 $ring_outputs
set_output_delay {*}$ring_clock -min 0.000 $ring_outputs

# Scan ports
# The chains do not shift here, but their ends stay constrained. They get the tester's shift budget against the core clock, and a chain end in another domain falls under that domain's crossing bound.
set scan_clock [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_clock -max 10.000 $scan_inputs
set_input_delay {*}$scan_clock -min 0.000 $scan_inputs
set_output_delay {*}$scan_clock -max 10.000 $scan_outputs
set_output_delay {*}$scan_clock -min 0.000 $scan_outputs
