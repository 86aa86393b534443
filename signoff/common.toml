# Sign-off settings common to loddon_tbb and loddon_tbb_dual, the same RTL at one and at two
# butterflies: modes, SRAM views, inserted scan, port budgets the specification leaves open, and
# crossings. Each design's configuration includes this file beside its own limits; $build is
# that configuration's build folder.

# The DRC deck runs flat on one core and takes most of an hour on these dies.
patience = 3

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
reason = "telemetry held stable by the core until the ring node has seen the acknowledge through its synchronizer; a core reset clears it only once the core has seen the ring side of the crossing in reset through u_config_regs.u_sync_ring_side, so never while the ring node can serve it"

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

# Reset assertion
# A pin may clear a reset synchronizer at once only where every register that the
# synchronizer's output reaches is cleared by that pin too. Elsewhere the pin enters the
# synchronizer's first stage as data, so that its assertion is synchronous to that side.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage*", "u_rst_fifo_rd.stage*", "u_rst_dac_crossing.stage*", "u_rst_dac.stage*"]
reason = "the core reset clears at once the core, the FIFO's read side and the core side of the downlink crossing, all on clk_core, and the whole downlink domain; each synchronizer releases on the clock of the logic it resets"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_rst_adc.stage*", "u_rst_fifo_wr.stage*"]
reason = "the ADC reset clears at once the ADC port, its drop count and the FIFO's write side, the whole clk_adc domain; each synchronizer releases on clk_adc"

[[crossing]]
scheme = "reset"
from = ["rst_dac_n"]
to = ["u_rst_dac.stage*"]
reason = "the downlink reset clears at once the whole clk_dac domain and releases on clk_dac"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.stage*", "u_rst_ring_crossing.stage*"]
reason = "the ring reset clears at once the whole clk_ring domain, the ring side of the core crossing included; each synchronizer releases on clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_rst_fifo_wr.stage1", "u_rst_ring_crossing.stage1"]
reason = "a core reset enters the reset synchronizers of the FIFO's write side and of the ring crossing's ring side as data, so it asserts there on clk_adc and clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ring_crossing.stage2"]
to = ["u_config_regs.u_sync_ring_side.stage1"]
reason = "the reset of the ring crossing's ring side enters a two-flop synchronizer on clk_core, which times the clearing of the telemetry after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_adc_n"]
to = ["u_rst_fifo_rd.stage1"]
reason = "an ADC reset enters the reset synchronizer of the FIFO's read side as data, so it asserts there on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["rst_dac_n"]
to = ["u_rst_dac_crossing.stage1"]
reason = "a downlink reset enters the reset synchronizer of the downlink crossing's core side as data, so it asserts there on clk_core"
