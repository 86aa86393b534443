# Test pins in shift

# In shift the tester holds test_mode high, which puts every domain on test_clk and bypasses the reset synchronizers. scan_en is left free, so both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# The functional clocks of the other domains are cut off by their test muxes and idle during test.
set_case_analysis 0 [get_ports {clk_adc clk_dac clk_ring}]
