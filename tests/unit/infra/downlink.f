../../../rtl/sine_table_pkg.sv
../../../rtl/sincos.sv
../../../rtl/sync_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/turnaround.sv
../../../rtl/downlink_nco.sv
../../../rtl/clock_gate.sv
../common/clock_gate_cell.sv
tb_downlink.sv
