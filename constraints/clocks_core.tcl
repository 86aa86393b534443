# Core clock, all modes

# Glitch-free mux output
# clk_core starts at the NAND3 output of the mux, so that one tree behind it serves every mode and the legs that are not selected stop at the mux. In wide and cruise the enables are not held, so the gating checks of both NAND3 legs stay timed. The clock is combinational so that its latency is traced through the selected leg and never through an enable flop.
set core_mux_output [get_pins u_clock_gen.u_nand_mux.u_nand_out/Y]
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source -divide_by 1 -combinational $core_mux_output

# Monitor output
# clk_core_mon is a copy of the mux output through two inverters for pulse-width measurement, a forwarded clock with no data. The zero delay on clk_core only keeps the port constrained.
create_generated_clock -name clk_core_mon -source $core_mux_output -master_clock clk_core -divide_by 1 [get_ports clk_core_mon]
set_output_delay -clock clk_core 0.000 [get_ports clk_core_mon]
