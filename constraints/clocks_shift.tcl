# Clock pins in shift

create_clock -name test_clk -period 50.000 [get_ports test_clk]

# Clock generator legs
# clk_hi and clk_lo keep running during test. They reach only the enable flops and the NAND legs of the glitch-free mux, because the core clock below starts at the mux output.
create_clock -name clk_hi -period 12.820 [get_ports clk_hi]
create_clock -name clk_lo -period 25.640 [get_ports clk_lo]
