include = ["signoff/loddon_tbb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The DRC deck runs flat on one core and takes most of an hour on this die.
patience = 3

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

[[mode]]
name = "wide"
sdc = ["constraints/wide.sdc"]

[[mode]]
name = "cruise"
sdc = ["constraints/cruise.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout was made with run-time copies of the SRAM abstracts that carry
# gate area on every input pin, so that antenna repair protects them. The
# Liberty copies hold every SRAM input to 0.5 ns in place of the view's 0.04 ns
# on address and mask pins, which no cell meets (Makefile, SRAM_LIBS).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "$build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "$build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Ports that the specification gives no budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "test_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Crossings
[[crossing]]
scheme = "other"
from = ["u_config_regs.mode_cruise", "u_clock_gen.hi_sync", "u_clock_gen.lo_sync", "u_clock_gen.hi_enable", "u_clock_gen.lo_enable"]
to = ["u_clock_gen.hi_sync", "u_clock_gen.lo_sync", "clk_core_mon"]
reason = "break-before-make enables of the glitch-free mux: each leg's first enable flop samples the select and the other leg's enables on its own falling edge, so a late sample only delays the switch by one cycle of that leg"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.read_gray", "u_adc_fifo.write_gray", "u_adc_port.drops_gray", "u_config_regs.apply_acknowledge", "u_config_regs.snapshot_acknowledge", "u_downlink_nco.word_acknowledge", "u_ring_node.apply_request", "u_ring_node.snapshot_request", "u_turnaround.dl_request", "u_clock_gen.lo_enable"]
reason = "Gray pointers and the drop count, handshake requests and acknowledges, and the clock status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*", "u_ring_node.apply_command"]
reason = "settings held stable by the ring node while its apply request is up, taken by the core only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.snapshot_words"]
reason = "telemetry held stable by the core until the ring node has seen the acknowledge through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.memory"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_turnaround.dl_word"]
reason = "downlink word held stable while its request is up, taken after the request has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_dac_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode every reset synchronizer is bypassed by its pin, which the tester holds inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_dac_n", "rst_ring_n"]
reason = "each reset pin reaches only reset synchronizers, which release on the clock of the domain they reset"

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
