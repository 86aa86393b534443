-DFUNCTIONAL
-DUNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
../../../rtl/sine_table_pkg.sv
../../../rtl/clock_nand_mux.sv
../../../rtl/clock_mux.sv
../../../rtl/clock_gate.sv
../../../rtl/sync_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/sram_256x32.sv
../../../rtl/sram_512x32.sv
../../../rtl/sincos.sv
../../../rtl/clock_gen.sv
../../../rtl/adc_port.sv
../../../rtl/async_fifo.sv
../../../rtl/front_end.sv
../../../rtl/carrier_nco.sv
../../../rtl/phase_detector.sv
../../../rtl/loop_filter.sv
../../../rtl/acq_capture.sv
../../../rtl/dechirp.sv
../../../rtl/butterfly.sv
../../../rtl/fft_engine.sv
../../../rtl/peak_search.sv
../../../rtl/acq_sequencer.sv
../../../rtl/turnaround.sv
../../../rtl/downlink_nco.sv
../../../rtl/ring_node.sv
../../../rtl/config_regs.sv
../../../rtl/loddon_tbb.sv
tb_gate_activity.sv
