# Loddon-TBB dual-butterfly derivative (BUTTERFLIES = 2) sign-off limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["wide"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_core"
modes = ["cruise"]
period_ns = 25.64
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_hi"
modes = ["wide", "cruise"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_lo"
modes = ["wide", "cruise"]
period_ns = 25.64
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_adc"
modes = ["wide", "cruise"]
period_ns = 51.28
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_dac"
modes = ["wide", "cruise"]
period_ns = 19.23
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_ring"
modes = ["wide", "cruise"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Port budgets by interface
[[timing.port]]
name = "adc_*"
modes = ["wide", "cruise"]
input_ns = [2.0, 23.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "dl_*"
modes = ["wide", "cruise"]
output_ns = [0.0, 9.6]
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["wide", "cruise"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput and loop figures printed by the testbench
[[goal]]
figure = "bench_butterflies"
min = 2

[[goal]]
figure = "fft_cycles_per_butterfly_pair"
value = "bench_fft_cycles * bench_butterflies / 2"
max = 2800

[[goal]]
figure = "bench_sweep_cycles"
max = 64000

[[goal]]
figure = "hypotheses_per_butterfly"
value = "bench_hypotheses / bench_butterflies"
min = 8

[[goal]]
figure = "bench_transport_cycles"
max = 24

[[goal]]
figure = "bench_min_core_pulse_ns"
min = 6.4

[[goal]]
figure = "bench_max_phase_error_deg"
max = 5.0

# Outline at 45% utilization, for the derivative's own size: the frozen
# one-butterfly design occupies 2.08 mm2 at placement (cells, taps and
# SRAMs), and the second butterfly adds 0.05 to 0.09 mm2 of cells by the
# sizing counts (49,019 against 45,743 placed cells before the clock tree).
# Over 0.45 that gives a core of 4.73 to 4.83 mm2 at 3:2, and the die adds
# the core margin (2% at this size), 4.83 to 4.93 mm2.
[[goal]]
figure = "die_area_um2"
max = 5000000
