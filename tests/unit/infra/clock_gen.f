-DFUNCTIONAL
-DUNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
../../../rtl/clock_nand_mux.sv
../../../rtl/clock_mux.sv
../../../rtl/clock_gen.sv
tb_clock_gen.sv
