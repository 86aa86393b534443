# Test pins in wide and cruise

# test_mode is a static pin and low in functional operation. Holding it selects the functional clock at every test mux and the synchronized reset at every reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

# The scan chains do not shift in functional operation.
set_case_analysis 0 [get_ports scan_en]

# The tester clock is idle in functional operation.
set_case_analysis 0 [get_ports test_clk]
