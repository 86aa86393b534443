../../../rtl/sine_table_pkg.sv
../../../rtl/sincos.sv
../../../rtl/carrier_nco.sv
../../../rtl/front_end.sv
../../../rtl/phase_detector.sv
../../../rtl/loop_filter.sv
../../../rtl/clock_gate.sv
../common/clock_gate_cell.sv
tb.sv
