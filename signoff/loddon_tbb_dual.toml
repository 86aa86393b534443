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

# The locked testbench writes HYPOTHESES of at most 16, which leaves the sequencer's limit of
# 8 x BUTTERFLIES untaken at two butterflies. This run writes 31 and finds a tone that only
# hypothesis 12 matches.
[[extra_bench]]
top = "sweep_limit_tb"
files = ["tb/sweep_limit_tb.sv"]
plusargs = ["+test=sweep_limit"]

# Planted faults
# The abort check and its faults run on both designs, since the bench and its model take the
# butterfly count from the ID register.
[[fault]]
patch = "tests/faults/transform_gate_follows_sequencer.patch"
command = "make DESIGN=loddon_tbb_dual BUILD=$build check-abort"
says = "the transform gate was shut in"

[[fault]]
patch = "tests/faults/settings_apply_ignored.patch"
command = "make DESIGN=loddon_tbb_dual BUILD=$build check-abort"
says = "settings in a capture: the capture did not begin again"

[[fault]]
patch = "tests/faults/start_ignores_dechirp_pass.patch"
command = "make DESIGN=loddon_tbb_dual BUILD=$build check-abort"
says = "before the dechirp pass ended"

# Faults in the derivative's own floorplan, chains, clock tree and feed points. Each entry
# names the databases that make expects before it will leave the flow's stages alone.
[[fault]]
name = "macro_in_keepout"
build = "make DESIGN=loddon_tbb_dual BUILD=$build $build/loddon_tbb/6_place.odb && python3 tests/faults/macro_into_keepout.py $build"
command = "make DESIGN=loddon_tbb_dual BUILD=$build floorplan-check"
says = "FAIL  no cell in the 10 um keep-out of a macro"
needs = ["$build/loddon_tbb/1_floorplan.odb", "$build/loddon_tbb/2_grid.odb", "$build/loddon_tbb/2_spares.odb",
    "$build/loddon_tbb/3_swap.odb",
    "$build/loddon_tbb/4_global.odb", "$build/loddon_tbb/5_stitch.odb", "$build/loddon_tbb/6_place.odb",
    "$build/loddon_tbb/placed.def"]

[[fault]]
name = "scan_plan_reordered"
build = "make DESIGN=loddon_tbb_dual BUILD=$build $build/loddon_tbb/6_place.odb && python3 tests/faults/swap_scan_plan.py $build"
command = "make DESIGN=loddon_tbb_dual BUILD=$build check-scan"
says = "scan: chain 3 differs from the plan from flop 400 on"
needs = ["$build/loddon_tbb/*.odb", "$build/synth/*", "$build/checks/scan/scan.v"]

[[fault]]
name = "slow_leaf"
build = "make DESIGN=loddon_tbb_dual BUILD=$build $build/handoff/loddon_tbb_ss.spef $build/handoff/loddon_tbb_ff.spef && python3 tests/faults/slow_leaf.py $build"
command = "make DESIGN=loddon_tbb_dual BUILD=$build check-tree"
says = "check-tree: clk_core misses its limits"
release = true
needs = ["$build/loddon_tbb/*.odb", "$build/synth/*", "$build/handoff/loddon_tbb_*.spef"]

[[fault]]
name = "feed_point_moved"
build = "python3 tests/faults/move_feed_point.py signoff/loddon_tbb_dual.power_sources.toml"
command = "make DESIGN=loddon_tbb_dual BUILD=$build check-power-sources"
says = "signoff/loddon_tbb_dual.power_sources.toml differs from the feed points"
needs = ["$build/loddon_tbb/1_floorplan.odb", "$build/loddon_tbb/2_grid.odb", "$build/synth/*"]

# The SRAM gates are the same in both designs
[[fault]]
patch = "tests/faults/capture_read_gate_shut.patch"
command = "make DESIGN=loddon_tbb_dual BUILD=$build unit"
says = "a port 1 access with its clock gate shut"

[[fault]]
patch = "tests/faults/capture_write_gate_open.patch"
command = "make DESIGN=loddon_tbb_dual BUILD=$build check-gate-edges"
says = "tracking in wide: the capture0_port0 gate passes 64.00 edges per 64 core cycles"

# Released views, committed by make DESIGN=loddon_tbb_dual views
[[rebuilt]]
committed = "views/loddon_tbb_dual/loddon_tbb.lef"
built = "$build/handoff/loddon_tbb.lef"

[[rebuilt]]
committed = "views/loddon_tbb_dual/loddon_tbb_*_*.lib"
built = "$build/handoff/loddon_tbb_*_*.lib"

[[rebuilt]]
committed = "views/loddon_tbb_dual/loddon_tbb_*.sdc"
built = "$build/handoff/loddon_tbb_*.sdc"
