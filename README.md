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

The repository builds two designs from the same RTL. `loddon_tbb` has one
radix-2 butterfly, on release 1.3's outline. `loddon_tbb_dual` has two,
which halve the transform and double the rate hypotheses per capture block, on
an outline 2% larger. A chip holds one of the two, so both are the block
`loddon_tbb` at their pins; `make DESIGN=loddon_tbb_dual` builds the
derivative in `build/dual`.

![Routed layout of loddon_tbb](runs/pictures/routed.png)

**Release 2.4 mends the register ring's telemetry across a core reset in
both designs** and lays each out again from `rtl/`: a core reset clears the
telemetry only once the core has seen the ring side of the crossing in
reset, so a read acknowledged in the cycles after `rst_core_n` falls carries
the last snapshot, never a value that the reset is clearing. Each side of a
crossing takes the other side's reset through its synchronizer, so that no
reset asserts into registers that it does not clear at an arbitrary point of
their clock cycle, and no reset clears data that another domain can still
read and serve. The register ring's unit bench reads telemetry across a core
reset and fails on release 2.3's RTL. One `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout at a7bdcc3 gave SIGNOFF PASS
for each design (31 checks each), and every own check passed on both; in
the same checkout `signoff run signoff/NAME.toml --release` gave SIGNOFF
PASS for each, with 32 checks (runs/release_2.4.rst). Release 2.4 is tagged
`v2.4`. `signoff/pending` is empty.

Release 2.3 (tag `v2.3`, commit e4b7b94) mended four faults at the pins and
registers, release 2.2 (tag `v2.2`, commit f0b3cc5) re-laid out the
derivative with a 0.15 ns hold margin, and release 2.1 (tag `v2.1`, commit
8c309d9) gated the clock of each SRAM port in both designs
(runs/release_2.3.rst, runs/release_2.2.rst, runs/release_2.1.rst). The RTL
of record is `rtl/`, with `rtl/config/` setting the butterfly count of each
design.

### Release 2.4 figures

From the clean sign-off run at a7bdcc3 and `make goals` in its checkout,
with release 2.3's in runs/release_2.4.rst beside them. Timing and power
through the SRAMs are estimates (typical-only views; the SRAM energy from
the kit's netlists without parasitics).

| target | specification | `loddon_tbb` | `loddon_tbb_dual` |
|---|---|---|---|
| setup at ss, wide / cruise / shift | met | +1.422 / +2.336 / +11.537 ns | +1.460 / +2.869 / +11.543 ns |
| hold, worst at ss / at ff | met | +0.514 / +0.123 ns (shift) | +0.537 / +0.128 ns (shift) |
| clk_core insertion at ss (wide, cruise, shift) and ff | at most 3.5 ns | 3.425, 3.407, 3.346; 1.238 ns | 3.412, 3.386, 3.327; 1.217 ns |
| clk_core skew at ss / ff, every sink and mode | at most 0.6 ns | 0.385 / 0.151 ns | 0.423 / 0.149 ns |
| clock-pin slew at tt | at most 150 ps | 129 ps | 127 ps |
| clock gates, setup / hold at ss and ff (make check-gating) | met | 26 gates, at least +4.889 / +0.335 ns | 28 gates, at least +5.166 / +0.229 ns |
| SRAM input setup / hold (derated 10%), bank reads at ss (make sram-timing) | met | 8.693 / 0.159 ns; 4.386 ns | 8.781 / 0.183 ns; 4.004 ns |
| SRAM input slew at ss | at most 0.5 ns | 0.331 ns | 0.351 ns |
| static IR drop | at most 2.5% per rail | 0.26% at most | 0.27% at most |
| timing model | within 10 ps | 280 of 280 | 280 of 280 |
| scan | balanced within 2% | 935 to 936 flops | 1,018 to 1,019 flops |
| crossings (sign-off's crossings check) | listed and structured | 21 of 21 | 21 of 21 |
| goals (make goals) | reported | 15 of 16 met | 15 of 16 met |

Power by activity at tt (make check-power):

| activity | `loddon_tbb` cells / total | `loddon_tbb_dual` cells / total |
|---|---|---|
| acquisition, wide | 19.10 / 77.63 mW | 22.04 / 82.43 mW |
| tracking, wide | 12.57 / 68.65 mW | 12.54 / 68.63 mW |
| tracking, cruise | 9.30 / 65.39 mW | 9.25 / 65.34 mW |

The totals hold the fixed 8 mW per SRAM of the IR budget and the views'
clock energy, which the views charge on every edge. By the SRAM energy
estimate the saving of the SRAM clock gates in tracking in wide is 3.89 mW
on `loddon_tbb` and 3.79 mW on the derivative (goal 3.52 mW).

Each design misses one of its 16 goals: insertion at ss in wide against
3.407 ns, with 3.425 ns on `loddon_tbb` (latest sink an SRAM bank's clock pin
behind its port gate) and 3.412 ns on the derivative (a transform leaf on a
long branch net below the gate at the trunk place). Release 2.3 met all 16 on
`loddon_tbb` and 14 on the derivative (runs/tree_2.4.rst,
runs/tree_2.4_dual.rst). CI passed at 7a15c57 in 417 s, started with a bare
environment and an empty home folder (runs/release_2.4.rst).

The table below is release 2.0's record, kept for comparison.

**Release 2.0 held both designs.** `loddon_tbb` is release 1.3 as
released: every change of this release leaves its final DEF byte-equal to
1.3's (`runs/release_1.3.def.sha256`). `loddon_tbb_dual` is laid out on its
own outline and signed off against its own limits
(`signoff/loddon_tbb_dual.limits.toml`). One `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout at a82d28e, with an empty build
folder, built both designs and gave SIGNOFF PASS for each, and every one of
the project's own checks passed on both (runs/release_2.0.rst). In the
same checkout `signoff run signoff/NAME.toml --release` gave SIGNOFF PASS
for each, with 32 checks, every planted fault caught and the released views
equal to the ones just built. Release 2.0 is commit a9ce76d (tag `v2.0`),
and `make start` rebuilds either design from it with the same DEF checksum.
`signoff/pending` is empty. The RTL of record is
`rtl/`, with `rtl/config/` setting the butterfly count of each design.

## Targets and results

Each design is signed off against its own limits (`signoff/NAME.limits.toml`)
and the specification. Figures are from that run at a82d28e unless a row
names another run; `loddon_tbb`'s equal release 1.3's record, since its
layout is unchanged. Timing and power through the SRAMs are estimates,
because the SRAM views are typical only.

| target | specification | `loddon_tbb` | `loddon_tbb_dual` |
|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | met in every mode | +1.183 ns wide (78 MHz), +2.342 cruise (39 MHz), +11.261 shift (20 MHz) | +1.189 ns wide, +3.134 cruise, +11.537 shift |
| hold at ss and ff, 0.05 ns uncertainty | met in every mode | +0.331 ns at ss, +0.084 at ff (shift, a ring input) | +0.349 ns at ss, +0.094 at ff (wide and cruise) |
| clk_core skew over every sink, gated, spare or not, every mode, ss and ff | at most 0.6 ns | 0.403 ns at ss, 0.152 at ff (make check-tree, routed and extracted) | 0.426 ns at ss, 0.172 at ff |
| clk_core insertion from the clock pin | at most 3.5 ns | 3.392 ns wide, 3.351 cruise, 3.302 shift at ss; 1.227 at ff | 3.407 ns wide, 3.393 cruise, 3.329 shift at ss; 1.234 at ff |
| ADC, downlink and ring ports | 23 ns valid and 2 ns held after clk_adc; 9.6 ns output delay to clk_dac; 40 ns in and out on the ring | met (sign-off slack and sdc checks) | met |
| clock-pin slew at tt | at most 150 ps | 127 ps on clk_core (make check-tree) | 138 ps |
| SRAM input slew | at most 0.5 ns (the SRAM views' default) | 0.339 ns at ss (make sram-slew, routed and extracted) | 0.337 ns |
| utilization, outline | 45%, 3:2; die at most 4,770,000 um2 (`loddon_tbb`), 5,000,000 um2 (`loddon_tbb_dual`) | 44.7% at placement; core 2,644.08 x 1,762.56 um; die 4,753,999 um2 | 45.0% at placement; core 2,669.84 x 1,778.88 um (1.501); die 4,843,866 um2 |
| pin sides | ADC west, downlink east, ring south | met (floorplan check) | met; west and south pins where `loddon_tbb` has them, east pins at the same heights |
| layers | signals met1 to met4, grid met4 and met5 | met (routing check) | met |
| static IR drop, 8 mW per SRAM | at most 2.5% per rail in every activity | 0.37% in acquisition, 0.36% tracking in wide, 0.30% in cruise (make check-power) | 0.37% in acquisition, 0.36% tracking in wide, 0.30% in cruise |
| cells' power in tracking, tt (SRAM part apart, an estimate) | at most half of 1.1's (19.15 and 11.04 mW) | 12.67 mW wide, 9.33 mW cruise (make check-power) | 12.54 mW wide, 9.28 mW cruise |
| cells' power in acquisition, wide, tt | `loddon_tbb`: below 1.1's 42.03 mW | 19.20 mW; total with the SRAM part 98.9 mW | 22.06 mW; total 101.8 mW (recorded, no bar) |
| clock gates | setup and hold of every gate at ss and ff in every mode | 12 gates, setup at least +3.469 ns, hold at least +0.810 ns (make check-gating) | 14 gates, setup at least +4.129 ns, hold at least +0.836 ns |
| scan | eight chains balanced within 2% | eight chains of 934 and 935 flops, 3 lockup latches, spare flops off; the shift simulation passes | eight chains of 1,017 and 1,018 flops; the shift simulation passes |
| DRC, LVS | clean | clean (0 deck markers, LVS 11 of 11) | clean |
| all modes on one routed database, gating checks of the mux at ss and ff | met | slack 81 of 81 items; mux gating setup at least +4.178 ns, hold at least +0.375 ns | slack 81 of 81 items; mux gating setup at least +4.053 ns, hold at least +0.439 ns |
| netlist simulation: in-lock start from ring-loaded state, wide to cruise and back within 40,000 core cycles | pulses at the mux output at least 6.4 ns, phase error at most 5 degrees | 20,648 cycles; worst phase error 0.181 degrees; mux output 6.406 / 6.406 / 6.410 ns at ss / tt / ff annotated (make check-switch-sdf) | 20,648 cycles; 0.181 degrees; mux output 6.406 / 6.406 / 6.410 ns at ss / tt / ff annotated |
| glitch-free mux alone, clk_lo offset over a whole clk_hi period | pulses at least 6.4 ns | 6.410 / 6.408 / 6.407 ns at ss / tt / ff (make check-mux) | the same cells and runs: 6.410 / 6.408 / 6.407 ns |
| clock monitor port clk_core_mon, 5 to 10 fF | pulses at least 6.4 ns | 6.405 / 6.404 / 6.409 ns routed at ss / tt / ff (make check-switch-sdf) | 6.406 / 6.404 / 6.409 ns |
| timing model against the block | within 10 ps at every data port | 280 of 280 port timings (make check-model) | 280 of 280 |
| transform cycles | at most 5,600 / BUTTERFLIES | 5,190 | 2,630 |
| sweep cycles with the decision | at most 64,000 | 45,713 | 50,465 |
| rate hypotheses per sweep | at least 8 x BUTTERFLIES | 8 | 16 |
| loop transport delay | at most 24 core cycles | 13 | 13 |
| size | planned about 48,000 placed cells with one butterfly, about 53,000 with two | 49,752 placed cells, 1,571 of them spare | 55,085 placed cells |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.8% and 98.6%; 96.7% and 95% | 99.8% and 98.6% (with the sweep-limit bench); 96.7% and 95% |

### Goals

`make goals` prints each goal beside its figure and the report that it came
from; `loddon_tbb` keeps release 1.3's goals and `loddon_tbb_dual` has
release 2.0's. The goals are reported, not bars. For `loddon_tbb`, from
release 1.3's run (the same layout):

```
goals: clk_core insertion, wide, ss        3.392 ns   at most 3.25 ns    missed  build/checks/tree/wide_ss.txt
goals: clk_core skew, wide, ss             0.403 ns   at most 0.45 ns    met     build/checks/tree/wide_ss.txt
goals: clk_core skew, wide, ff             0.152 ns   at most 0.45 ns    met     build/checks/tree/wide_ff.txt
goals: clk_core insertion, cruise, ss      3.351 ns   at most 3.25 ns    missed  build/checks/tree/cruise_ss.txt
goals: clk_core skew, cruise, ss           0.403 ns   at most 0.45 ns    met     build/checks/tree/cruise_ss.txt
goals: clk_core skew, cruise, ff           0.152 ns   at most 0.45 ns    met     build/checks/tree/cruise_ff.txt
goals: clk_core insertion, shift, ss       3.302 ns   at most 3.25 ns    missed  build/checks/tree/shift_ss.txt
goals: clk_core skew, shift, ss            0.403 ns   at most 0.45 ns    met     build/checks/tree/shift_ss.txt
goals: clk_core skew, shift, ff            0.152 ns   at most 0.45 ns    met     build/checks/tree/shift_ff.txt
goals: clock tree power, tracking in wide  5.42 mW    below 6.80 mW      met     build/checks/power/report.txt
goals: cells' power, acquisition in wide   19.20 mW   at most 21.10 mW   met     build/checks/power/report.txt
goals: cells' power, tracking in wide      12.67 mW   at most 14.05 mW   met     build/checks/power/report.txt
goals: cells' power, tracking in cruise    9.33 mW    at most 10.07 mW   met     build/checks/power/report.txt
goals: clk_core tree clkbuf_16             403        1.2 had 782        count   build/handoff/loddon_tbb.v
goals: clk_core tree clkbuf_8              113        1.2 had 0          count   build/handoff/loddon_tbb.v
goals: clk_core tree clkbuf_4              248        1.2 had 383        count   build/handoff/loddon_tbb.v
goals: clk_core tree clkbuf_2              0          1.2 had 0          count   build/handoff/loddon_tbb.v
goals: clk_core tree clkbuf_1              0          1.2 had 0          count   build/handoff/loddon_tbb.v
goals: setup, wide, ss                     +1.183 ns  at least +1.0 ns   met     build/signoff/loddon_tbb/report.json
goals: hold, wide, ff                      +0.100 ns  at least +0.05 ns  met     build/signoff/loddon_tbb/report.json
goals: hold, cruise, ff                    +0.100 ns  at least +0.05 ns  met     build/signoff/loddon_tbb/report.json
goals: hold, shift, ff                     +0.084 ns  at least +0.05 ns  met     build/signoff/loddon_tbb/report.json
goals: 14 of 17 met
```

Insertion misses its goal of 3.25 ns in every mode, after the attempts
recorded in runs/clock_tree_1.3.rst, and its best figure is the one above. The
gate on every gated path (an sdlclkp_4, the largest of its kind in the library) and
the fixed root, which drives 2.3 mm to the trunk places, are what limit it.
The clock tree row is the power check's clock tree part, which holds every
clkbuf cell as release 1.2's 6.80 mW did; the clk_core tree alone is
4.41 mW against 5.82 mW.

For `loddon_tbb_dual`, from the same run's sign-off and own checks:

```
goals: clk_core insertion, wide, ss        3.407 ns   at most 3.35 ns    missed  build/dual/checks/tree/wide_ss.txt
goals: clk_core skew, wide, ss             0.426 ns   at most 0.45 ns    met     build/dual/checks/tree/wide_ss.txt
goals: clk_core skew, wide, ff             0.172 ns   at most 0.45 ns    met     build/dual/checks/tree/wide_ff.txt
goals: clk_core insertion, cruise, ss      3.393 ns   at most 3.35 ns    missed  build/dual/checks/tree/cruise_ss.txt
goals: clk_core insertion, shift, ss       3.329 ns   at most 3.35 ns    met     build/dual/checks/tree/shift_ss.txt
goals: clk_core skew, shift, ss            0.426 ns   at most 0.45 ns    met     build/dual/checks/tree/shift_ss.txt
goals: cells' power, tracking in wide      12.54 mW   at most 13.30 mW   met     build/dual/checks/power/report.txt
goals: cells' power, tracking in cruise    9.28 mW    at most 9.80 mW    met     build/dual/checks/power/report.txt
goals: clk_core tree clkbuf_16             425        1.3 had 403        count   build/dual/handoff/loddon_tbb.v
goals: clk_core tree clkbuf_8              168        1.3 had 113        count   build/dual/handoff/loddon_tbb.v
goals: clk_core tree clkbuf_4              281        1.3 had 248        count   build/dual/handoff/loddon_tbb.v
goals: setup, wide, ss                     +1.189 ns  at least +0.5 ns   met     build/dual/signoff/loddon_tbb_dual/report.json
goals: hold, wide, ff                      +0.094 ns  at least +0.05 ns  met     build/dual/signoff/loddon_tbb_dual/report.json
goals: hold, shift, ff                     +0.109 ns  at least +0.05 ns  met     build/dual/signoff/loddon_tbb_dual/report.json
goals: 13 of 15 met
```

(Lines for the skew in cruise and at ff, and for the hold in cruise, are left
out here; all are met.) The derivative misses its insertion margin of 0.15 ns
in wide and cruise, with 0.093 ns at worst. Its latest sinks are the groups
on the root net, which all wait for the root stage; the attempts are in
runs/clock_tree_2.0.rst.

## Release 2.0

Release 2.0 adds the derivative and keeps `loddon_tbb` exactly as released
in 1.3. Its changes are:

* Two designs from one RTL. A one-line package in each design's file list
  (`rtl/config/`) sets `BUTTERFLIES`, so synthesis, equivalence, coverage and
  the mutant draw elaborate each design as built. `designs/DESIGN.mk` names
  each design's description, sign-off configuration, flow settings and build
  folder, and `designs/DESIGN.tcl` holds its outline, band heights and
  clock-tree settings. `loddon_tbb`'s final DEF was checked against release
  1.3's checksum after every change.
* At two butterflies the second unit's flops have their own transform and
  peak gates on the same enables (runs/second_butterfly_gates.rst). The gate
  checks take their list from the design's elaborated RTL.
* The derivative's outline comes from its first placement at 45% and 3:2
  (runs/placement_2.0_dual.rst). Its tree hangs named gates at the trunk
  places and halves leaves that lie across a macro, two rules that are off
  for `loddon_tbb` (runs/clock_tree_2.0.rst). Root repeaters were tried and
  dropped.
* Each design's power feed points are made by `make power-sources` from its
  own grid and checked by `make check-power-sources`, and each has its own
  tracking windows (`signoff/power/DESIGN/`).
* `make check-abort` runs at either butterfly count and ends acquisition in
  a dechirp pass too. The unit benches take the design's count, and a
  sweep-limit bench (`tb/sweep_limit_tb.sv`) covers the derivative's limit of
  16 hypotheses. `make signoff` signs off both designs side by side, and CI
  runs the derivative's steps beside `loddon_tbb`'s.

The derivative's routed layout is in runs/pictures/routed_dual.png.

## Release 1.3

Release 1.3 is the commit that adds the release record, tagged `v1.3`.
In the checkout of the sign-off run, `signoff run signoff/loddon_tbb.toml
--release` gave SIGNOFF PASS with 32 checks, all 20 planted faults caught
and the released views equal to the ones just built (runs/release_1.3.rst).
`make start` rebuilds the release from its commit with the same DEF
checksum (runs/release_1.3.def.sha256). CI passed its seven steps at 0a4842c
in 21 minutes.

Release 1.3 is built from `rtl/` by the flow alone. Its changes are:

* The `clk_core` tree keeps 1.2's structure with larger leaves sized to
  their load, and early leaves move to smaller drivers before they get a
  delay pad (runs/tree_1.2.rst, runs/clock_tree_1.3.rst, runs/tree_1.3.rst).
  The tree has 403 clkbuf_16, 113 clkbuf_8 and 248 clkbuf_4 against 1.2's
  782 clkbuf_16 and 383 clkbuf_4, and takes 4.41 mW in tracking in wide
  against 5.82 mW.
* Every spare group is built with a flip-flop, and the tree trial clocks
  it from a gated leaf that leads the latest sink by 0.2 ns or more, or
  removes it: 50 of 169 groups keep one (runs/spare_flops.rst, integration
  notes, section Spare cells).
* A settings apply in a capture or a sweep restarts acquisition
  (interface specification, section When requests meet). In 1.2 the
  register block's pulse was left open (design review, row 54).
* New runs: `make check-abort` ends acquisition in the middle of a
  transform with the real FFT engine, by every kind of APPLY, and checks
  the settings restart. The loop unit testbench is shown to catch a CIC
  shift one bit off in cruise. `make tree-breakdown` and `make goals`
  report the tree and the goals.

Power by activity, cells' power at tt, from sign-off's power check (the
SRAM part, an estimate, is the same in every release):

| activity | 1.2 | 1.3 | clk_core tree in 1.3 (1.2) | SRAM part |
|---|---|---|---|---|
| acquisition, wide | 21.10 mW | 19.20 mW | not split | 79.7 mW |
| tracking, wide | 14.05 mW | 12.67 mW | 4.41 mW (5.82) | 79.7 mW |
| tracking, cruise | 10.07 mW | 9.33 mW | not split | 67.9 mW |

The clk_core tree's figure is from `make tree-breakdown`
(runs/tree_1.2.rst, runs/tree_1.3.rst).

## Earlier releases

Each release is rebuilt from its own commit with its own Makefile:

    git worktree add ../loddon_tbb-1.2 0be6630
    cd ../loddon_tbb-1.2 && ln -s /var/cache/SOMEWHERE build && make signoff

Release 1.3 is commit e0598cf (tag `v1.3`), signed off at 47dd230
(runs/release_1.3.rst); `loddon_tbb` of release 2.0 is its layout unchanged.
Release 1.2 is commit 0be6630 (tag `v1.2`), signed off at 280a9ce
(runs/release_1.2.rst): clock gating, twelve gates on `clk_core`, and spare
groups without flip-flops. Release 1.1 is commit 4b1332c (tag `v1.1`):
release 1.0's layout with the ramp ECO, signed off at 845c8cf
(runs/release_1.1.rst). Its `make signoff` rebuilds 1.0 from that commit's
history first, so it needs a full clone. Release 1.0 is commit dd98091 (tag
`v1.0`), signed off at a36ba54 (runs/release_1.0.rst). In this tree
`make start` rebuilds release 2.4 (commit bee35f5, tag `v2.4`) from its
commit and compares its DEF with the checksum in
`runs/release_2.4.def.sha256` (`runs/release_2.4_loddon_tbb_dual.def.sha256`
with `DESIGN=loddon_tbb_dual`); `ECO_START=COMMIT ECO_START_NAME=NAME` names
another release. Release 2.3 (commit e4b7b94, tag `v2.3`) is the start with
`ECO_START=e4b7b9477374c347f3336edffa1af6bf7678b371 ECO_START_NAME=2.3`, and
its checksums are kept. Release 2.2 (commit f0b3cc5, tag `v2.2`) was rebuilt for
both designs with its checksums at e100824 (runs/release_2.2.rst). Release 2.1 (commit 8c309d9, tag `v2.1`) was rebuilt for
both designs with its checksums at c8e2ad2, and releases 1.3 and 2.0 at
35019dd (runs/release_2.1.rst).

## Known limitations

Release 2.4: each design misses its insertion goal in wide (above); an ADC
reset reaches the FIFO's read side on a falling first stage, so its ordering
with the write pointer's synchronizer rests on reasoning, since no zero-delay
simulation can show the race; the telemetry clear after a core reset lands
while the ring side is in reset because of the clock ratios (the ring side
stays in reset for at least one 100 ns ring cycle, the core sees it within
three core cycles once back on `clk_hi`), which the unit bench shows at one
pair of clock periods; SRAM reads and writes were not simulated at transistor level, so
the SRAM part in acquisition rests on the views; the SRAM hold requirement's
10% derate is written as hold uncertainty at the SRAM clock pins, because
sign-off's constraint check reads an early check derate below one as a
relaxation (tried again with sign-off 1.6d, runs/release_2.3.rst).

They are listed in the specification (section Known limitations). The main
ones are that SRAM timing and power rest on typical-only views and are
estimates, and that the twelve testbench runs take 80 to 90 s under load (56 s
on a quiet machine) against sign-off's aim of 40 s, at either butterfly
count. `loddon_tbb` keeps 75 ps of insertion margin at ss (3.425 ns) and
`loddon_tbb_dual` 88 ps (3.412 ns). Only 65 of `loddon_tbb`'s 169 spare
groups and 76 of the derivative's 170 have a clocked flip-flop. Metal fill
and the layout deck's density checks were not run and are left to the chip,
and the SRAMs are black boxes in DRC and LVS.

## Using the repository

The test command:

    make ci
    make DESIGN=loddon_tbb_dual ci

CI runs both through `.ci/run`, which takes each design's steps one at a
time, the two designs side by side, and closes with a count of passed and
failed steps for each. For `loddon_tbb` these are the testbench with
coverage and mutants, the unit benches and the abort run, synthesis and
equivalence, the flow through placement with its checks, equivalence of the
placed netlist and early sign-off. The ECO flow's worked example, release
1.1's ramp change (`eco/turnaround_ramp.patch`) on release 1.0 (commit
dd98091) rebuilt from the history, is outside CI and the build since no
later layout needs it, and `make ci-eco` runs it through global route in a
checkout with the full history. For `loddon_tbb_dual` they
are the testbench with coverage and mutants, synthesis and equivalence, and
the flow through placement with early sign-off. CI leaves to
`make signoff` the clock tree, routing, GDS, extraction, the full sign-off
and every own check on the routed layouts.

It needs the installed sign-off command `signoff`, OpenROAD, Verilator, KLayout
and the four tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. `build/` must be a link to a scratch folder
(`ln -s /var/cache/SOMEWHERE build`) before the first `make`.

| target | what it makes |
|---|---|
| `make synth` | the netlist of `rtl/` at ss_100C_1v60 |
| `make place` | floorplan, power grid, scan, placement and placed timing per mode of that netlist from scratch (the flow's own stages, which CI runs) |
| `make finish` | the routed layout with filler and decap cells in the rows, after the router's DRC and antenna checks (`build/loddon_tbb/9_finish.odb` and `final.def`; `build/dual/loddon_tbb/` for the derivative); it holds no metal fill, which was never run |
| `make handoff` | the hand-off views of the routed layout in `build/handoff/` (GDS, LEF, Liberty per mode and corner, netlist, physical netlist, SPEF per corner, one SDC per mode) |
| `make start`, `make eco` | a release rebuilt from its commit, and a functional ECO on it (see [eco/README.rst](eco/README.rst)) |
| `make views` | the released copies of the LEF, Liberty and SDCs in `views/` |
| `make equiv equiv-placed` | proofs of the synthesized and the placed, scan-stitched netlists against the RTL |
| `make unit` | the unit testbenches against the reference model, at the butterfly count of the design's configuration package |
| `make bench` | the top-level testbench through sign-off |
| `make checks` | the project's own checks, power by activity among them (see [checks/README.rst](checks/README.rst)) |
| `make tree-breakdown`, `make goals` | the clk_core tree stage by stage with its power, and the design's goals beside their figures (records, not pass or fail) |
| `make power-sources` | the design's power feed points for sign-off, from its own grid |
| `make signoff` | both designs from a clean checkout to GDS, the sign-off command and the own checks, side by side (logs in `build/signoff_DESIGN.log`) |

Every target takes `DESIGN=loddon_tbb_dual` for the derivative, which builds
in `build/dual`; without it the target is for `loddon_tbb`.

The documents are in `doc/`: the specification, the interface specification
(ports, ring frames, registers and the outcome of every conflict), the
integration notes and the design review. Run records are in `runs/`.
