# Shift mode: every domain runs on test_clk at 20 MHz

set core_source test_clk
set core_period 50.000
set reset_bound 50.000
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_shift.tcl
source $constraints_dir/clocks_core.tcl
source $constraints_dir/environment.tcl
source $constraints_dir/test_shift.tcl
source $constraints_dir/ports_shift.tcl
source $constraints_dir/crossings_clock_gen.tcl
source $constraints_dir/resets.tcl
