--timescale 1ns/1ps
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
../../../rtl/sine_table_pkg.sv
../../../rtl/sincos.sv
../../../rtl/sram_512x32.sv
../../../rtl/acq_capture.sv
../../../rtl/dechirp.sv
../../../rtl/clock_gate.sv
../common/clock_gate_cell.sv
tb_dechirp.sv
