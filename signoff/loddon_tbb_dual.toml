include = ["signoff/loddon_tbb_dual.limits.toml", "signoff/common.toml", "signoff/loddon_tbb_dual.power_sources.toml"]
design = "designs/loddon_tbb_dual.json"

# loddon_tbb_dual: the same RTL at two butterflies (rtl/config/loddon_tbb_dual_pkg.sv), on an
# outline of its own. Its build folder is build/dual (make DESIGN=loddon_tbb_dual).
[vars]
build = "build/dual"
power_run = "test=workload"
power_mode = "wide"

# Power activity: the whole workload run in wide by default
[power]
workload = "$power_run"
mode = "$power_mode"

# The cells' power, the total less the SRAM part (a fixed allowance plus view energy, only an
# estimate), recorded in acquisition. The tracking windows have goals in signoff/power/.
[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"

[files]
synth = "$build/synth/loddon_tbb.v"
def = "$build/loddon_tbb/final.def"
gds = "$build/handoff/loddon_tbb.gds"
