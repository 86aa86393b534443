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

**Release 1.2 is signed off at commit 280a9ce.** It is a new base layout
of the same block, a drop-in replacement for release 1.1 at its ports, pins
and outline, that recovers power by clock gating. Twelve clock gates hold
5,034 of the 5,931 core flops, so that in tracking the acquisition engine
and the configuration registers stop, and the front end and loop clock only
as often as they load. The cells' power in tracking falls from 38.3 to 14.1
mW in wide and from 22.1 to 10.1 mW in cruise (runs/power_1.2.rst). One
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout, with an empty
build folder, gave SIGNOFF PASS with the outline goal and the locked
testbench, and every one of the project's own checks passed.
`signoff/pending` is empty. The RTL of record is `rtl/`.

## Targets and results

Figures are from that run at commit 280a9ce (runs/release_1.2.rst), unless
a row names another run. Timing and power through the SRAMs are estimates,
because the SRAM views are typical only. The last column gives release
1.1's figure where it differs.

| target | specification | measured | 1.1 |
|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | met in every mode | +0.721 ns wide (78 MHz), +2.564 cruise (39 MHz), +11.099 shift (20 MHz) | +1.042, +2.531, +11.165 |
| hold at ss and ff, 0.05 ns uncertainty | met in every mode | +0.226 ns at ss, +0.020 at ff (worst mode, shift, a ring input) | +0.262, +0.052 |
| clk_core skew over every sink, gated or not, every mode, ss and ff | at most 0.6 ns | 0.380 ns at ss, 0.151 at ff (make check-tree, routed and extracted) | 0.451, 0.156 |
| clk_core insertion from the clock pin | at most 3.5 ns | 3.411 ns wide, 3.384 cruise, 3.329 shift at ss; 1.238 at ff | 3.313 wide |
| ADC port | valid 23 ns after clk_adc, held 2 ns | met (sign-off slack and sdc checks) | |
| downlink port | 9.6 ns output delay to clk_dac | met | |
| ring ports | 40 ns input and output delay | met | |
| clock-pin slew at tt | at most 150 ps | 113 ps (clk_core 85 ps) | 143 |
| SRAM input slew | at most 0.5 ns (the SRAM views' default) | 0.382 ns at ss (make sram-slew, routed and extracted) | 0.342 |
| utilization, outline | 45%, 3:2, die at most 4,770,000 um2 | 44.7%; core 2,644.08 x 1,762.56 um (1.500); die 4,753,999 um2; LEF pins and outline as in 1.1 | 45.1% |
| pin sides | ADC west, downlink east, ring south | met (floorplan check) | |
| layers | signals met1 to met4, grid met4 and met5 | met (routing check) | |
| static IR drop, 8 mW per SRAM | at most 2.5% per rail in every activity | 0.37% in acquisition, 0.36% tracking in wide, 0.30% in cruise (make check-power) | 0.39% |
| cells' power in tracking, tt (SRAM part apart, an estimate) | at most half of 1.1's | 14.05 mW wide (1.1: 38.31), 10.07 mW cruise (1.1: 22.09) (make check-power) | |
| cells' power in acquisition, wide, tt | below 1.1's | 21.10 mW (1.1: 42.03); total with the SRAM part 100.8 mW | 121.7 total |
| clock gates | setup and hold of every gate at ss and ff in every mode | 12 gates, setup at least +4.466 ns, hold at least +0.846 ns (make check-gating) | none |
| scan | eight chains | eight chains of 934 (three) and 935 (five) flops, 3 lockup latches, each gate's flops together; the shift simulation passes | 939, 933, 934 |
| DRC, LVS | clean | clean (0 deck markers, LVS 11 of 11) | |
| all modes on one routed database, gating checks of the mux at ss and ff | met | slack 81 of 81 items; mux gating setup at least +4.091 ns, hold at least +0.403 ns (make check-gating) | +4.175, +0.367 |
| netlist simulation: in-lock start from ring-loaded state, wide to cruise and back within 40,000 core cycles | pulses at the mux output at least 6.4 ns, phase error at most 5 degrees | 20,648 cycles; worst phase error 0.181 degrees zero-delay and annotated, within 1 LSB of the model; mux output 6.410 ns zero-delay on the routed netlist, 6.406 / 6.406 / 6.410 ns at ss / tt / ff annotated (make check-switch-sdf) | |
| glitch-free mux alone, clk_lo offset over a whole clk_hi period | pulses at least 6.4 ns | 6.410 / 6.408 / 6.407 ns at the NAND3 output at ss / tt / ff (make check-mux) | |
| clock monitor port clk_core_mon, 5 to 10 fF | pulses at least 6.4 ns | 6.404 / 6.404 / 6.409 ns routed at ss / tt / ff (make check-switch-sdf) | 6.405 / 6.405 / 6.408 |
| downlink ramp | one RAMP_RATE step per 64 core cycles, with and without uplink, and across a mode switch with RAMP_RATE staged | bench run ramp passes; on the annotated routed netlist it passes (make check-ramp-switch, check-ramp-sdf) | |
| timing model against the block | within 10 ps at every data port | 280 of 280 port timings in wide and cruise at ss and ff (make check-model) | |
| transform cycles | at most 5,600 / BUTTERFLIES | 5,190 with one butterfly | |
| sweep cycles with the decision | at most 64,000 | 45,713 | |
| rate hypotheses per sweep | at least 8 x BUTTERFLIES | 8 | |
| loop transport delay | at most 24 core cycles | 13 | |
| size | planned about 48,000 placed cells with one butterfly (the original estimate was 38,000 with two) | 50,570 placed cells with one butterfly, 1,521 of them spare cells | 48,380 |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.8% and 98.6%; 96.7% and 95% | 96.7%, 90% |

Setup in wide is 0.32 ns below 1.1's, on the sequencer's handover load
(`mode_capture` to `loop_load_freq[47]`). The load register is behind the
sequencer's gate, which hangs on the root net, so its clock arrives 0.39 ns
before that of the ungated flop that launches the path. Shift hold at ff is
0.03 ns below 1.1's, on a ring input port in the new placement. Both are
met. The change note in the integration notes (section
Release 1.2) says what moved and why.

## Release 1.2

Release 1.2 is the commit that adds the release record, tagged `v1.2`. At
9e51512, which differs from 280a9ce only in a fault's script and documents,
`make handoff` and `signoff run signoff/loddon_tbb.toml --release` gave
SIGNOFF PASS, with all 16 planted faults caught and the released views equal
to the ones just built (runs/release_1.2.rst). The target table above holds
the figures of both runs, which are the same. `make start` rebuilds the
release from its commit with the same DEF checksum and figures.

Release 1.2 is built from `rtl/` by the flow alone: synthesis, floorplan,
spare cells, placement, clock tree, routing and finishing. Its changes are:

* Clock gating in the RTL (specification, section Clock gating): twelve
  gates behind the `clock_gate` wrapper, with enables from ungated
  registers and `scan_en` on every test pin. The locked testbench passes
  unchanged on the RTL and on both netlists, with every cycle count of 1.1.
* The gates are nodes of the `clk_core` tree, each in place of a tree
  buffer, so that no gated path gains a stage (specification, section
  Clock-tree insertion, and runs/clock_gating_budget.rst).
* 169 spare-cell groups for metal-only ECOs, without flip-flops (integration
  notes, section Spare cells).
* The ramp change of 1.1 is part of `rtl/turnaround.sv`, and the ECO flow
  is a build variant started from a named release commit (eco/README.rst).

Power by activity, cells' power at tt, from sign-off's power check (the
SRAM part, an estimate, is the same in both releases):

| activity | 1.1 | 1.2 | SRAM part |
|---|---|---|---|
| acquisition, wide | 42.03 mW | 21.10 mW | 79.7 mW |
| tracking, wide | 38.31 mW | 14.05 mW | 79.7 mW |
| tracking, cruise | 22.09 mW | 10.07 mW | 67.9 mW |

## Earlier releases

Each release is rebuilt from its own commit with its own Makefile:

    git worktree add ../loddon_tbb-1.1 4b1332c
    cd ../loddon_tbb-1.1 && ln -s /var/cache/SOMEWHERE build && make signoff

Release 1.1 is commit 4b1332c (tag `v1.1`): release 1.0's layout with the
ramp ECO, signed off at 845c8cf (runs/release_1.1.rst). Its `make signoff`
rebuilds 1.0 from that commit's history first, so it needs a full clone.
Release 1.0 is commit dd98091 (tag `v1.0`), signed off at a36ba54
(runs/release_1.0.rst). In this tree `make start` rebuilds release 1.2
from its commit and compares its DEF with the checksum in
`runs/release_1.2.def.sha256`; `ECO_START=COMMIT ECO_START_NAME=NAME`
names another release.

## Known limitations

They are listed in the specification (section Known limitations). The main
ones are that SRAM timing and power rest on typical-only views and are
estimates, that the twelve testbench runs take about 56 s against
sign-off's aim of 40 s, that the clock tree keeps only 0.09 ns of insertion
margin at ss, and that the spare groups have no flip-flop. Metal fill and
the layout deck's density checks were not run and are left to the chip, and
the SRAMs are black boxes in DRC and LVS.

## Using the repository

The test command:

    make ci

CI runs it through `.ci/run`, which takes the seven steps of `make ci` one
at a time and closes with a count of passed and failed steps. The last step
runs the ECO flow's worked example, release 1.1's ramp change on release
1.0 rebuilt from the history, through global route, so the checkout needs
the full history (not a shallow clone).

It needs the installed sign-off command `signoff`, OpenROAD, Verilator, KLayout
and the four tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. `build/` must be a link to a scratch folder
(`ln -s /var/cache/SOMEWHERE build`) before the first `make`.

| target | what it makes |
|---|---|
| `make synth` | the netlist of `rtl/` at ss_100C_1v60 |
| `make place` | floorplan, power grid, scan, placement and placed timing per mode of that netlist from scratch (the flow's own stages, which CI runs) |
| `make finish` | the routed, filled layout (`build/loddon_tbb/9_finish.odb` and `final.def`) |
| `make handoff` | the hand-off views of the routed layout in `build/handoff/` (GDS, LEF, Liberty per mode and corner, netlist, physical netlist, SPEF per corner, one SDC per mode) |
| `make start`, `make eco` | a release rebuilt from its commit, and a functional ECO on it (see [eco/README.rst](eco/README.rst)) |
| `make views` | the released copies of the LEF, Liberty and SDCs in `views/` |
| `make equiv equiv-placed` | proofs of the synthesized and the placed, scan-stitched netlists against the RTL |
| `make unit` | the unit testbenches against the reference model |
| `make bench` | the top-level testbench through sign-off |
| `make checks` | the project's own checks, power by activity among them (see [checks/README.rst](checks/README.rst)) |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the own checks |

The documents are in `doc/`: the specification, the interface specification
(ports, ring frames, registers and the outcome of every conflict), the
integration notes and the design review. Run records are in `runs/`.
