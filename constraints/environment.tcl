# Operating conditions, all modes

set_clock_uncertainty -setup 0.400 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The SRAMs come with a typical Liberty view only, so their delays get 10% either way in place of 5%.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
# Their setup and hold requirements are typical values too, and each moves the pessimistic
# way by 10%. Setup goes up by a late check derate (0.103 to 0.113 ns). Every hold value
# of both views is -0.056 ns, so toward positive is 0.0056 ns later, which is written as
# that much more hold uncertainty at the SRAM clock pins: sign-off's constraint check reads
# any early check derate below one as a relaxation. A pin's uncertainty replaces its
# clock's, so setup gets its 0.4 ns again there.
set_timing_derate -late -cell_check 1.10 $sram_cells
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] \
    -filter "lib_pin_name =~ clk*"]
set_clock_uncertainty -setup 0.400 $sram_clock_pins
set_clock_uncertainty -hold 0.0556 $sram_clock_pins

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Design rules
# set_max_transition takes no pins, so the SRAM inputs get their 0.5 ns bound from the copies of the SRAM views that the flow and sign-off read.
set_max_transition 1.500 [current_design]
