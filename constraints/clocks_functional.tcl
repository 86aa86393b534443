# Clock pins in wide and cruise

create_clock -name clk_hi -period 12.820 [get_ports clk_hi]
create_clock -name clk_lo -period 25.640 [get_ports clk_lo]
create_clock -name clk_adc -period 51.280 [get_ports clk_adc]
create_clock -name clk_dac -period 19.230 [get_ports clk_dac]
create_clock -name clk_ring -period 100.000 [get_ports clk_ring]
