# Synthesis script for gatesyn, run by tools.mk from the project root

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Libraries
# The slow standard-cell view comes first because it sets the units. The SRAM views come last, as run-time copies with a 0.5 ns limit on every input pin in place of 0.04 ns.
read_liberty $::env(SLOW_LIB)
foreach sram_lib $::env(SRAM_LIBS) {
    read_liberty $sram_lib
}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS)

# Cells kept out
# Clock buffers, delay cells and scan flops are left to the layout flow. Latches, tri-state drivers, isolation and probe cells have no place in this design. and2_0 abutting some neighbours breaks the kit's npc.2 spacing rule (21 markers in the first DRC run), so it is not used.
set_dont_use {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
}

# Registers
# Every register of the RTL keeps its name and polarity, so that sign-off's register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(RESET_INPUTS) ne ""} {
    set_reset_inputs $::env(RESET_INPUTS)
}

# Design
read_rtl -top $top {*}$::env(RTL_FILES)

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build
set_thread_count $::env(THREADS)
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt

# Results
write_netlist $out_dir/$top.v
file delete -force $out_dir/constraints
file copy [file dirname $::env(SYNTH_SDC)] $out_dir/constraints
