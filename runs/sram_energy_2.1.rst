SRAM clock energy with the chip select high (release 2.1)
=========================================================

Every figure in this record is an estimate: the kit's transistor netlists
at the typical corner, without parasitics.

Why
---

In tracking no SRAM is accessed, yet all 14 clock pins take every
``clk_core`` edge. The SRAM views charge each clock transition the same
energy in every state of chip select and write enable (9.589 pJ per edge on
the 256x32 macro, 13.808 pJ on the 512x32 macro, 23.58 mW for the 14 pins in
tracking in wide and 11.79 mW in cruise), so any gate that stays shut would
remove all of it. That figure is an upper bound and cannot judge a gate.
Release 2.1 gates the SRAM clocks only if the energy that a macro really
spends on a clock edge with its chip select high, plus the clock cells that
stop with it, comes to at least 1.5 mW in tracking in wide.

Run
---

``make sram-energy`` (``checks/sram_energy.py``), outside CI: ngspice 45,
the kit's macro netlists and device models included by path, tt, 1.8 V,
25 C, 78 MHz, clock slew 0.15 ns, one thread per ngspice process, seven at
a time, 3 min 20 s in all. Each case runs two cycles to settle and averages
the vccd1 energy over the next two. Gear integration with a 20 ps step
bound came within 0.4% of a 5 ps bound on the idle charge. Bit cells start
from a nodeset, since ngspice would otherwise start them at their
metastable point and read 3 uA a cell.

A whole macro did not finish a 3 ns transient in 24 minutes: the 256x32
macro has over 130,000 transistors, and ngspice gives each its own model
card. The run therefore takes the sub-circuits that the clock reaches with
both chip selects high, by name from the kit's netlist: both control-logic
blocks with their clock drivers, and the row-address, column-address,
write-mask and data flops. The bank (arrays, decoders, word-line drivers,
precharge, column mux, sense amplifiers, write drivers) is left out, with
the replica bit lines held at the supply. The script checks every net from
the kept blocks into the bank (59 on the 256x32 macro, 61 on the 512x32) and
fails a case in which any of them swings more than 0.18 V; the largest swing
seen was 36 mV. With both chip selects high the bank therefore takes no
edge, and leaving it out changes no dynamic figure here.

Not run: a read and a write on either port. Both need the bank, and the
whole macro is hours a case in ngspice. The idle figure is the one that
decides the gate, since a gate changes nothing in a cycle with an access.

Energy per cycle
----------------

Dynamic energy is the vccd1 energy less the case without a clock. The
no-clock case holds only the kept blocks' leakage (the array's is not in
it); it does not change with gating.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port
     - State
     - vccd1 (pJ/cycle)
     - Dynamic (pJ/cycle)
   * - 256x32
     - none
     - no clock
     - 0.004
     - 0
   * - 256x32
     - 0 (clk0)
     - chip select high
     - 4.789
     - 4.785
   * - 256x32
     - 1 (clk1)
     - chip select high
     - 2.073
     - 2.069
   * - 256x32
     - both
     - chip select high
     - 6.860
     - 6.856
   * - 512x32
     - none
     - no clock
     - 0.004
     - 0
   * - 512x32
     - 0 (clk0)
     - chip select high
     - 4.971
     - 4.967
   * - 512x32
     - 1 (clk1)
     - chip select high
     - 2.220
     - 2.216
   * - 512x32
     - both
     - chip select high
     - 7.187
     - 7.183
   * - either
     - 0, 1
     - read, write
     - not run
     - not run

The two ports add up: both clocks together equal port 0 plus port 1 within
0.002 pJ. Port 0 carries 46 input flops (address, 32 data bits, mask) and
port 1 nine, which is most of the difference between them. The clock pin
itself takes about 0.006 pJ a rising edge (1.85 fF, where the view gives
6.89 fF). Missing wire and junction capacitance make every figure low
rather than high.

Saving in tracking
------------------

The five 256x32 and two 512x32 macros take 5 x 6.856 + 2 x 7.183 =
48.65 pJ a cycle with their chip selects high. The clock cells that would
stop are each SRAM pin's leaf buffer (14 in each design) and, at most, the
pads in front of a leaf that drive nothing else (six in ``loddon_tbb``, two
in the derivative), read from release 2.0's power runs (instance tables of
``make check-power`` on the routed 2.0 layouts).

.. list-table::
   :header-rows: 1

   * - Tracking
     - SRAM idle clock energy (mW)
     - SRAM leaves, loddon_tbb / dual (mW)
     - Pads on them, loddon_tbb / dual (mW)
     - Saving, loddon_tbb / dual (mW)
     - By the views, for comparison (mW)
   * - wide, 78 MHz
     - 3.79
     - 0.112 / 0.111
     - 0.025 / 0.008
     - 3.91 / 3.91 (3.93 / 3.91 with the pads)
     - 23.58
   * - cruise, 39 MHz
     - 1.90
     - 0.056 / 0.056
     - 0.012 / 0.004
     - 1.95 / 1.95 (1.97 / 1.96 with the pads)
     - 11.79

The saving in tracking in wide, 3.91 mW in either design (leaves only, since
a gate in a leaf's place stops the leaf but the pads above it still switch
unless the tree drops them), is above the 1.5 mW that the plan set, about
10% of the cells' power in tracking. Release 2.1 goes ahead with the gates.
The gate cells themselves still take their clock pin's internal power, which
the release's power runs count. The goal of the release's power record
follows from this figure: at least 3.91 less 10%, 3.52 mW, in tracking in
wide.
