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

# Scan ports and scan data inputs
# scan_en is held low here, so every scan data input (SCD) is deselected and
# scan_out is held low by the gate at each chain's end. We bound scan_in and
# the scan data inputs like asynchronous inputs, one core period with no hold
# check, instead of timing a shift that never happens.
# This also covers the chain links through lockup latches, which join flops of
# unrelated clocks. Scan flops exist from the swap after the floorplan on.
set scan_inputs [get_ports {scan_in[*]}]
set scan_data_pins [get_pins -quiet */SCD]

# scan_in and the SCD pins, one core period
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs ;# deselected by scan_en, no hold check
if {[llength $scan_data_pins] > 0} {
    # scan data inputs, one core period
    set_max_delay $core_period -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins ;# deselected by scan_en, no hold check
}
