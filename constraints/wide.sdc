# Wide mode: clk_core runs on clk_hi at 78 MHz

set core_source clk_hi
set core_period 12.820
set reset_bound 12.820
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_functional.tcl
source $constraints_dir/clocks_core.tcl
source $constraints_dir/environment.tcl
source $constraints_dir/test_functional.tcl
source $constraints_dir/ports_functional.tcl
source $constraints_dir/crossings_clock_gen.tcl
source $constraints_dir/crossings_functional.tcl
source $constraints_dir/resets.tcl
