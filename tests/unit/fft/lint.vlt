`verilator_config

// The kit's SRAM models are read for their ports only
lint_off -file "*/sky130_sram_macros/verilog/*"

// The unit benches' clock gate cell stands in for the kit's, under the kit's name
lint_off -rule DECLFILENAME -file "*/unit/common/clock_gate_cell.sv"
