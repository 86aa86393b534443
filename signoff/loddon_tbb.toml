include = ["signoff/loddon_tbb.limits.toml", "signoff/common.toml", "signoff/loddon_tbb.power_sources.toml"]
design = "design.json"

# A second build folder is judged with -D build=FOLDER, and the power check's activity with
# -D power_run=RUN -D power_mode=MODE. A window of a run takes a file of its own in
# signoff/power/, since a window is a number of ns and a variable gives only text.
[vars]
build = "build"
power_run = "test=workload"
power_mode = "wide"

# Power activity: the whole workload run in wide by default
[power]
workload = "$power_run"
mode = "$power_mode"

# Release 1.2 recovers power by clock gating. The cells' power is the total less the SRAM
# part, which is a fixed allowance plus view energy and only an estimate. In acquisition it
# must come below release 1.1's 42.03 mW (runs/power_1.1.rst). The tracking windows have
# goals of their own in signoff/power/.
[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"
max = 42.0

[files]
synth = "$build/synth/loddon_tbb.v"
def = "$build/loddon_tbb/final.def"
gds = "$build/handoff/loddon_tbb.gds"

# Planted faults, one for each of the project's own checks
# A copy of a project this large holds only the big files that needs lists, so each entry
# names the databases that make expects before it will leave the flow's stages alone.
[[fault]]
name = "macro_in_keepout"
build = "make BUILD=$build $build/loddon_tbb/6_place.odb && python3 tests/faults/macro_into_keepout.py $build"
command = "make BUILD=$build floorplan-check"
says = "FAIL  no cell in the 10 um keep-out of a macro"
needs = ["$build/loddon_tbb/1_floorplan.odb", "$build/loddon_tbb/2_grid.odb", "$build/loddon_tbb/2_spares.odb",
    "$build/loddon_tbb/3_swap.odb",
    "$build/loddon_tbb/4_global.odb", "$build/loddon_tbb/5_stitch.odb", "$build/loddon_tbb/6_place.odb",
    "$build/loddon_tbb/placed.def"]

[[fault]]
name = "scan_plan_reordered"
build = "make BUILD=$build $build/loddon_tbb/6_place.odb && python3 tests/faults/swap_scan_plan.py $build"
command = "make BUILD=$build check-scan"
says = "scan: chain 3 differs from the plan from flop 400 on"
needs = ["$build/loddon_tbb/*.odb", "$build/synth/*", "$build/checks/scan/scan.v"]

[[fault]]
patch = "tests/faults/dac_reset_unconnected.patch"
command = "make BUILD=$build check-reset"
says = "unknown control output samples after reset"

[[fault]]
patch = "tests/faults/mux_enable_on_rising_edge.patch"
command = "make BUILD=$build check-mux"
says = "pulses below 6.400 ns"

[[fault]]
patch = "tests/faults/switch_enable_on_rising_edge.patch"
command = "make BUILD=$build check-switch"
says = "mux output: 1 pulses below 6.400 ns"

# check-gating reads sign-off's own timing results, which no copy of the project holds,
# so its faults run on an excerpt of them, with the gate list from the hand-off netlist.
[[fault]]
patch = "tests/faults/gating_enable_late.patch"
command = "make BUILD=$build check-gating GATING_TIMING=tests/faults/gating_timing"
says = "gating: wide ss_100C_1v60: setup gating check on u_clock_gen.u_nand_mux.u_nand_hi/B fails by 2.562 ns"
needs = ["$build/handoff/loddon_tbb.v"]

[[fault]]
patch = "tests/faults/gate_enable_late.patch"
command = "make BUILD=$build check-gating GATING_TIMING=tests/faults/gating_timing"
says = "setup gating check on u_dechirp.u_dechirp_gate.u_gate/GATE fails by 0.412 ns"
needs = ["$build/handoff/loddon_tbb.v"]

[[fault]]
patch = "tests/faults/hi_leg_no_wait.patch"
command = "make BUILD=$build check-mux"
says = "clk_core: 249 pulses below 6.400 ns"

[[fault]]
patch = "tests/faults/switch_no_rate_doubling.patch"
command = "make BUILD=$build check-switch"
says = "rate integrator off the model at 41 of 47 readings"

[[fault]]
patch = "tests/faults/cruise_cic_shift.patch"
command = "make BUILD=$build check-switch"
says = "phase error off the model at 2 of 47 readings"

[[fault]]
patch = "tests/faults/cruise_cic_shift_14.patch"
command = "make BUILD=$build unit"
says = "unit: loop/files.f fails"

[[fault]]
patch = "tests/faults/cruise_cic_shift_16.patch"
command = "make BUILD=$build unit"
says = "unit: loop/files.f fails"

[[fault]]
patch = "tests/faults/transform_gate_follows_sequencer.patch"
command = "make BUILD=$build check-abort"
says = "the transform gate was shut in"

[[fault]]
patch = "tests/faults/settings_apply_ignored.patch"
command = "make BUILD=$build check-abort"
says = "settings in a capture: the capture did not begin again"

[[fault]]
patch = "tests/faults/start_ignores_dechirp_pass.patch"
command = "make BUILD=$build check-abort"
says = "before the dechirp pass ended"

[[fault]]
patch = "tests/faults/physical_without_taps.patch"
command = "make BUILD=$build $build/handoff/loddon_tbb_physical.v"
says = "(sky130_fd_sc_hd__tapvpwrvgnd_1) is missing"
needs = ["$build/loddon_tbb/*.odb", "$build/synth/*"]

[[fault]]
patch = "tests/faults/ramp_count_cleared_at_switch.patch"
command = "make BUILD=$build check-ramp-switch"
says = "a step lost, gained or moved"

[[fault]]
patch = "tests/faults/acquire_gate_always_open.patch"
command = "make BUILD=$build check-gate-edges"
says = "tracking in wide: the acquire gate passes 64.00 edges per 64 core cycles"

[[fault]]
patch = "tests/faults/capture_read_gate_shut.patch"
command = "make BUILD=$build unit"
says = "a port 1 access with its clock gate shut"

[[fault]]
patch = "tests/faults/capture_write_gate_open.patch"
command = "make BUILD=$build check-gate-edges"
says = "tracking in wide: the capture0_port0 gate passes 64.00 edges per 64 core cycles"

[[fault]]
name = "slow_leaf"
build = "make BUILD=$build $build/handoff/loddon_tbb_ss.spef $build/handoff/loddon_tbb_ff.spef && python3 tests/faults/slow_leaf.py $build"
command = "make BUILD=$build check-tree"
says = "check-tree: clk_core misses its limits"
release = true
needs = ["$build/loddon_tbb/*.odb", "$build/synth/*", "$build/handoff/loddon_tbb_*.spef"]

# The tt corner of check-switch-sdf reads sign-off's own parasitics, which no copy of the
# project holds, so this fault runs the ss and ff corners.
[[fault]]
name = "loaded_clk_core"
build = "make BUILD=$build $build/handoff/loddon_tbb_ss.spef && python3 tests/faults/load_clk_core.py $build"
command = 'make BUILD=$build check-switch-sdf SDF_CORNERS="ss ff"'
says = "pulses below 6.400 ns"
release = true
needs = ["$build/loddon_tbb/*.odb", "$build/synth/*", "$build/handoff/loddon_tbb_*.spef"]

[[fault]]
name = "model_without_parasitics"
patch = "tests/faults/model_no_parasitics.patch"
command = "make BUILD=$build check-model"
says = "the timing model and the block differ at these ports"
release = true
needs = ["$build/loddon_tbb/*.odb", "$build/synth/*"]

[[fault]]
name = "feed_point_moved"
build = "python3 tests/faults/move_feed_point.py signoff/loddon_tbb.power_sources.toml"
command = "make BUILD=$build check-power-sources"
says = "signoff/loddon_tbb.power_sources.toml differs from the feed points"
needs = ["$build/loddon_tbb/1_floorplan.odb", "$build/loddon_tbb/2_grid.odb", "$build/synth/*"]

# Released views, committed by make views
[[rebuilt]]
committed = "views/loddon_tbb.lef"
built = "$build/handoff/loddon_tbb.lef"

[[rebuilt]]
committed = "views/loddon_tbb_*_*.lib"
built = "$build/handoff/loddon_tbb_*_*.lib"

[[rebuilt]]
committed = "views/loddon_tbb_*.sdc"
built = "$build/handoff/loddon_tbb_*.sdc"
