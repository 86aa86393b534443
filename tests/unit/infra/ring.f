../../../rtl/sync_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/ring_node.sv
../../../rtl/config_regs.sv
../../../rtl/clock_gate.sv
../common/clock_gate_cell.sv
tb_ring.sv
