# Clock generator crossings, all modes

# Two-flop synchronizers carry the mode request from clk_core into each leg, each leg's enable into the other leg on falling edges, and the clk_lo enable back to the core. Each crossing is bounded by the shorter period of its two clocks with latency ignored, and has no hold check.
set hi_period 12.820
set lo_period 25.640

set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hi] ;# no hold check across the crossing
# Mode request into the clk_hi leg
set_max_delay [expr {min($core_period, $hi_period)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hi]

set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lo] ;# no hold check across the crossing
# Mode request into the clk_lo leg
set_max_delay [expr {min($core_period, $lo_period)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lo]

set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo] ;# no hold check across the crossing
# clk_hi enable seen by the clk_lo leg
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]

set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi] ;# no hold check across the crossing
# clk_lo enable seen by the clk_hi leg
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]

set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_core] ;# no hold check across the crossing
# clk_lo enable read back by the core for its status, the shorter period
set_max_delay [expr {min($core_period, $lo_period)}] -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_core]
