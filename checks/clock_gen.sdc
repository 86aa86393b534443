# Clock generator on its own, for the annotated pulse-width check

create_clock -name clk_hi -period 12.820 [get_ports clk_hi]
create_clock -name clk_lo -period 25.640 [get_ports clk_lo]
