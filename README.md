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

![Routed layout](runs/pictures/routed_first.png)

**The block is not signed off.** The open items are listed in
`signoff/pending` and in the table below. The RTL is frozen at commit f7b52e1,
with line and branch coverage above 90%.

## Targets and results

FIGURES

## Using the repository

The test command, as CI runs it:

    make ci

It needs the installed sign-off command `signoff`, OpenROAD, Verilator, KLayout
and the four tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. `build/` must be a link to a scratch folder
(`ln -s /var/cache/SOMEWHERE build`) before the first `make`.

| target | what it makes |
|---|---|
| `make synth` | the netlist at ss_100C_1v60 |
| `make place` | floorplan, power grid, scan, placement, placed timing per mode |
| `make cts route finish handoff` | clock trees, routing, fill, GDS and the hand-off views in `build/handoff/` (GDS, LEF, Liberty per corner, netlist, SPEF, one SDC per mode) |
| `make equiv equiv-placed` | proofs of the synthesized and the placed, scan-stitched netlists against the RTL |
| `make unit` | the unit testbenches against the reference model |
| `make bench` | the top-level testbench through sign-off |
| `make checks` | the project's own checks (see [checks/README.rst](checks/README.rst)) |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the own checks |

The documents are in `doc/`: the specification, the interface specification
(ports, ring frames, registers and the outcome of every conflict), the
integration notes and the design review. Run records are in `runs/`.
