`verilator_config

// The kit's SRAM models are read for their ports only
lint_off -file "*/sky130_sram_macros/verilog/*"
