../../../rtl/sync_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/adc_port.sv
../../../rtl/async_fifo.sv
tb_adc_fifo.sv
