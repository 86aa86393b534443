# Loddon-TBB

Loddon-TBB is the carrier acquisition, tracking and coherent turnaround
baseband of a deep-space transponder, built as one flat sky130hd block,
`loddon_tbb`, with seven SRAM macros. Uplink samples from the ADC are mixed
with a 48-bit carrier NCO and decimated to one loop sample every 64 core
cycles. Acquisition captures 1,024 samples, dechirps them for each Doppler-rate
hypothesis and runs a 1,024-point FFT over four SRAM banks. A third-order loop
then tracks the carrier, and the turnaround synthesizer drives a downlink NCO
whose 12-bit cosine and sine go to the modulator. Settings and telemetry ride a
daisy-chained register ring. The core clock comes from a glitch-free mux, on
78 MHz in wide mode and 39 MHz in cruise, and scan shift runs every domain on
the test clock.

![Routed layout](runs/pictures/routed.png)

**Release 1.1 is signed off at commit 845c8cf.** It is release 1.0's routed
layout with one functional ECO, which makes the downlink ramp keep its slope
without uplink samples (runs/release_1.1_eco.rst). One `make signoff` from a
clean checkout, with an empty build folder, rebuilt release 1.0 from its
commit, showed it equal to 1.0, applied the ECO and gave SIGNOFF PASS with
the outline goal and the frozen check, and every one of the project's own
checks passed. `signoff/pending` is empty. The RTL of release 1.0 stays
frozen in `rtl/`, and the change of 1.1 is the patch in `eco/`.

## Targets and results

Figures are from that run at commit 845c8cf (runs/release_1.1_eco.rst),
unless a row names another run. Timing and power through the SRAMs are
estimates, because the SRAM views are typical only.

| target | specification | measured |
|---|---|---|
| setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | met in every mode | +1.042 ns wide (78 MHz), +2.531 cruise (39 MHz), +11.165 shift (20 MHz) |
| hold at ss and ff, 0.05 ns uncertainty | met in every mode | +0.262 ns at ss, +0.052 at ff (worst mode, shift) |
| clk_core skew over every sink, every mode, ss and ff | at most 0.6 ns | 0.451 ns at ss, 0.156 at ff (make check-tree, routed and extracted) |
| clk_core insertion from the clock pin | at most 3.5 ns | 3.313 ns wide, 3.269 cruise, 3.218 shift at ss; 1.217 at ff |
| ADC port | valid 23 ns after clk_adc, held 2 ns | met (sign-off slack and sdc checks) |
| downlink port | 9.6 ns output delay to clk_dac | met |
| ring ports | 40 ns input and output delay | met |
| clock-pin slew at tt | at most 150 ps | 143 ps |
| SRAM input slew | at most 0.5 ns (the SRAM views' default) | 0.342 ns at ss (make sram-slew, routed and extracted) |
| utilization, outline | 45%, 3:2, die at most 4,770,000 um2 | 45.1%; core 2,644.08 x 1,762.56 um (1.500); die 4,753,999 um2 |
| pin sides | ADC west, downlink east, ring south | met (floorplan check) |
| layers | signals met1 to met4, grid met4 and met5 | met (routing check) |
| static IR drop, 8 mW per SRAM | at most 2.5% per rail | 0.39% (7.0 mV) |
| scan | eight chains | eight chains of 939, 933 (three) and 934 (four) flops, 3 lockup latches; the shift simulation passes |
| DRC, LVS | clean | clean (0 deck markers, LVS 11 of 11) |
| all modes on one routed database, gating checks of the mux at ss and ff | met | slack 81 of 81 items; mux gating setup at least +4.175 ns, hold at least +0.367 ns (make check-gating) |
| netlist simulation: in-lock start from ring-loaded state, wide to cruise and back within 40,000 core cycles | pulses at the mux output at least 6.4 ns, phase error at most 5 degrees | 20,648 cycles; worst phase error 0.181 degrees zero-delay and annotated, within 1 LSB of the model; mux output 6.410 ns zero-delay on the routed netlist, 6.406 / 6.406 / 6.410 ns at ss / tt / ff annotated (make check-switch-sdf) |
| glitch-free mux alone, clk_lo offset over a whole clk_hi period | pulses at least 6.4 ns | 6.410 / 6.408 / 6.407 ns at the NAND3 output at ss / tt / ff (make check-mux, 489 offsets) |
| clock monitor port clk_core_mon, 5 to 10 fF | pulses at least 6.4 ns | 6.405 / 6.405 / 6.408 ns routed at ss / tt / ff, at 5 and at 10 fF |
| downlink ramp | one RAMP_RATE step per 64 core cycles, with and without uplink | bench run ramp passes; on the annotated routed netlist it passes on 1.1 and fails on 1.0 (make check-ramp-sdf) |
| timing model against the block | within 10 ps at every data port | 280 of 280 port timings in wide and cruise at ss and ff (make check-model) |
| ECO against release 1.0 | ports, pins, pin order, outline, placement and clock tree kept | frozen 7 of 7: 350 cells added, 337 removed, 0 resized, 0 moved, 837 nets rerouted |
| transform cycles | at most 5,600 / BUTTERFLIES | 5,190 with one butterfly |
| sweep cycles with the decision | at most 64,000 | 45,713 |
| rate hypotheses per sweep | at least 8 x BUTTERFLIES | 8 |
| loop transport delay | at most 24 core cycles | 13 |
| size | planned about 48,000 placed cells with one butterfly (the original estimate was 38,000 with two) | 48,380 placed cells with one butterfly |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.8% and 98.8%; 96.7% and 90% |

## Release 1.1

Release 1.1 is commit 4b1332c, tagged `v1.1`: release 1.0's layout with
the ramp ECO. From a clean checkout, `make signoff` at 845c8cf gave SIGNOFF
PASS with every own check passing. At 4b1332c, which adds only documents
and the run record, `make handoff` and `signoff run signoff/loddon_tbb.toml
--release` then gave SIGNOFF PASS, with all 13 planted faults caught, the
frozen check passing, and the released views and frozen table equal to the
ones just built (runs/release_1.1.rst). The target table above holds the
figures of both runs, which are the same.

Ports, pins, the outline, the placement of every 1.0 cell and the clock
tree are unchanged, and six counter flops join scan chain 0 and the
`clk_core` tree. What changed at the ports and registers and which views
are new is in the integration notes (section Release 1.1).

The ECO runs under make as stages on the rebuilt 1.0 database:

| target | what it does |
|---|---|
| `make start` | exports release 1.0 (dd98091) from the history, builds it with its own Makefile into `build/release_1.0/`, and checks it against 1.0's DEF checksum and record (`make start-check`) |
| `make eco` | applies `eco/turnaround_ramp.patch` to a copy of `rtl/`, synthesizes it with the 1.0 settings, compares the netlist with 1.0's register by register, copies the changed cones into the routed 1.0 database, places and routes them with every 1.0 cell locked, and writes the patch record and sign-off's frozen table |

Release 1.0 can still be rebuilt on its own from its tag:

    git worktree add ../loddon_tbb-1.0 v1.0
    cd ../loddon_tbb-1.0 && ln -s /var/cache/SOMEWHERE build && make signoff

`make start` in this tree builds the same 1.0 layout (its DEF has the
checksum in `runs/release_1.0.def.sha256`). Where the tag is missing, the
commit dd98091 serves the same.

## Release 1.0

Release 1.0 is commit dd98091, tagged `v1.0`. From a clean checkout,
`make signoff` at a36ba54 gave SIGNOFF PASS with every own check passing.
At dd98091, which adds only the run record and documents, `make handoff` and
`signoff run signoff/loddon_tbb.toml --release` then gave SIGNOFF PASS, with
all nine planted faults caught and the released views equal to the ones just
built (runs/release_1.0.rst). Its downlink ramp ran at half its slope
without uplink samples, which release 1.1 corrects.

## Known limitations

They are listed in the specification (section Known limitations). The main
ones are that SRAM timing and power rest on typical-only views and are
estimates, that the twelve testbench runs take 40 to 57 s against
sign-off's aim of 40 s, and that the ramp run does not join the two modes
across the switch to cruise. Metal fill and the layout deck's density checks
were not run and are left to the chip, the SRAMs are black boxes in DRC and
LVS, and power and IR drop were not analysed in cruise.

## Using the repository

The test command:

    make ci

CI runs it through `.ci/run`, which takes the seven steps of `make ci` one
at a time and closes with a count of passed and failed steps. The last step
rebuilds release 1.0 from the history and runs the ECO through global
route, so the checkout needs the full history (not a shallow clone).

It needs the installed sign-off command `signoff`, OpenROAD, Verilator, KLayout
and the four tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. `build/` must be a link to a scratch folder
(`ln -s /var/cache/SOMEWHERE build`) before the first `make`.

| target | what it makes |
|---|---|
| `make synth` | the netlist of the patched RTL at ss_100C_1v60 |
| `make place` | floorplan, power grid, scan, placement and placed timing per mode of that netlist from scratch (the flow's own stages, which CI runs) |
| `make start eco` | release 1.0's routed layout, rebuilt from its commit, with the ECO (see Release 1.1) |
| `make handoff` | the hand-off views of the patched layout in `build/handoff/` (GDS, LEF, Liberty per mode and corner, netlist, physical netlist, SPEF per corner, one SDC per mode) |
| `make views` | the released copies of the LEF, Liberty and SDCs in `views/` |
| `make equiv equiv-placed` | proofs of the synthesized and the placed, scan-stitched netlists against the RTL |
| `make unit` | the unit testbenches against the reference model |
| `make bench` | the top-level testbench through sign-off |
| `make checks` | the project's own checks (see [checks/README.rst](checks/README.rst)) |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the own checks |

The documents are in `doc/`: the specification, the interface specification
(ports, ring frames, registers and the outcome of every conflict), the
integration notes and the design review. Run records are in `runs/`.
