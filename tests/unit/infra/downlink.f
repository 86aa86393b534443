../../../rtl/sine_table_pkg.sv
../../../rtl/sincos.sv
../../../rtl/sync_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/turnaround.sv
../../../rtl/downlink_nco.sv
tb_downlink.sv
