# Domain crossings in wide and cruise

# Each crossing has a set_max_delay with clock latency ignored, and no hold check. Synchronized bits (Gray pointers, requests, acknowledges) are bounded by the shorter period of their two clocks, so that at most one Gray bit is in flight. Data held stable by a handshake are bounded by the destination period.
set dac_period 19.230
set ring_period 100.000

# ADC FIFO
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core] ;# no hold check across the crossing
# Gray write pointer and the FIFO words it guards, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]

set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc] ;# no hold check across the crossing
# Gray read pointer back to the write side, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]

# Register ring
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core] ;# no hold check across the crossing
# Apply and snapshot requests with the staged settings, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# no hold check across the crossing
# Held telemetry, one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Acknowledges into the ring node's synchronizer, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_ring_node.u_sync_acknowledge.stage1*/D]

# Downlink word
set dac_bound [expr {min($core_period, $dac_period)}]

set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dac] ;# no hold check across the crossing
# Held frequency word, one DAC period
set_max_delay $dac_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
# Word request into the downlink NCO's synchronizer, the shorter period
set_max_delay $dac_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_downlink_nco.u_sync_request.stage1*/D]

set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_core] ;# no hold check across the crossing
# Word acknowledge, the shorter period
set_max_delay $dac_bound -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
