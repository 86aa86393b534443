../../../rtl/sync_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/ring_node.sv
../../../rtl/config_regs.sv
tb_ring.sv
