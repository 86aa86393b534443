============================
Loddon-TBB integration notes
============================

Loddon-TBB is delivered as one flat hard block, ``loddon_tbb``, with its
seven SRAMs inside, in one of two designs: ``loddon_tbb`` with one
butterfly, or the derivative ``loddon_tbb_dual`` with two (section Derivative
loddon_tbb_dual). The chip provides six clocks, four resets, the
supply grid and the neighbours at its pins: the ADC on the west edge,
the modulator's downlink input on the east edge and the register ring
on the south edge. The clock pins sit at the southwest corner, beside
the chip synthesizer. The port list, the register map and the
behaviour at the pins are in the interface specification. These notes
give what the chip must provide and what it can rely on. Figures marked
"closure run" come from the signed-off run of release 1.1 at commit
845c8cf (runs/release_1.1_eco.rst), and each is the same as in release
1.0's closure run at a36ba54 (runs/signoff_closure.rst).

Outline and pins
================

The core is planned at 2,644 x 1,763 um (specification, section
Floorplan), which the routed design fills to 45.1% (closure run).
The outline is fixed at RTL freeze from the measured cell area, and the
LEF of the hand-off is the reference for size and pin positions.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Edge
     - Ports
     - Pins
   * - west
     - ``adc_i``, ``adc_q``, ``adc_valid``
     - 25
   * - east
     - ``dl_cos``, ``dl_sin``, ``dl_valid``
     - 25
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 20
   * - south, west end
     - ``rst_*_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 22
   * - southwest corner
     - ``clk_hi``, ``clk_lo``, ``clk_adc``, ``clk_dac``, ``clk_ring``,
       ``test_clk``, ``clk_core_mon``
     - 7

Signals inside the block use met1 to met4, and the power grid uses met4
and met5 over the whole area, so no chip signal may be routed across the
block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Frequency
     - Relation and needs
   * - ``clk_hi``
     - 78 MHz
     - From the chip synthesizer. Duty cycle 50%, slew 0.08 to
       0.12 ns at the pin.
   * - ``clk_lo``
     - 39 MHz
     - The synthesizer's divide-by-two of ``clk_hi``, rising edges
       aligned with those of ``clk_hi``. Duty cycle 50%, slew 0.08 to
       0.12 ns at the pin.
   * - ``clk_adc``
     - 19.5 MHz
     - Asynchronous to the other clocks.
   * - ``clk_dac``
     - 52 MHz
     - From the downlink synthesizer, asynchronous.
   * - ``clk_ring``
     - 10 MHz
     - Asynchronous.
   * - ``test_clk``
     - 20 MHz
     - Used only while ``test_mode`` is high.

The block needs ``clk_hi`` at a 50% duty cycle. Each half period in wide
is 6.41 ns, the specification's minimum pulse is 6.4 ns, and the
block's mux uses the 10 ps between them. Any duty-cycle error that
``clk_hi`` brings to the pin therefore shows up, undiminished, as a
shorter pulse on ``clk_core``. The same holds for ``clk_lo`` in cruise,
with far more margin. The mux is balanced for a pin slew of 0.08 to
0.12 ns, and the annotated checks drive 0.1 ns. At the ff corner its
10 ps budget is used up at about 0.13 ns, and a slower edge gives a
pulse shorter than 6.4 ns at the mux output, so the chip must keep the
slew of both clocks in that range. Slews below 0.08 ns were not
simulated.

The routed layout, annotated with extracted parasitics, gives a
shortest ``clk_core`` pulse of 6.406 ns at ss and tt and 6.410 ns at ff
(``make check-switch-sdf`` in the closure run, runs/signoff_closure.rst).

``clk_lo`` is the synthesizer's divide-by-two of ``clk_hi``, and the
top-level testbench drives its rising edges together with every other
rising edge of ``clk_hi``. The block itself needs no phase relation
between the two. ``make check-mux`` sweeps the rising edge of
``clk_lo`` over a whole ``clk_hi`` period (489 offsets, 10 ps apart
where the enable flops sample the other leg) with a switch to cruise
and back at each, and ``make check-switch`` runs with ``clk_lo`` 9.615
ns behind ``clk_hi``. No timed path runs from one to the other except the mux
enables, which cross through two-flop synchronizers on falling edges
and are bounded by ``set_max_delay`` (specification, section Timing
exceptions). A phase offset between the pins therefore only moves the
moment of a switch by up to one cycle of the slower clock.

``clk_hi`` and ``clk_lo`` must keep running while ``rst_core_n`` is
low, because a core reset moves the core clock back to ``clk_hi``
through the mux's normal sequence and the core's reset synchronizer
needs that clock to release. The other domains likewise need their
clocks running to leave reset.

Port budgets
============

Budgets hold in wide and in cruise. The ADC budget counts from
``clk_adc`` at the pin, and the others from the mean arrival of their
clock at the port registers. Each data port has a register beside its
pin.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Interface
     - Clock
     - Budget
   * - ADC inputs
     - ``clk_adc``
     - Valid 23 ns after the rising edge at the pin and held 2 ns after
       the next one.
   * - downlink outputs
     - ``clk_dac``
     - 9.6 ns output delay, since the modulator sits across the die.
   * - ring inputs and outputs
     - ``clk_ring``
     - 40 ns input delay and 40 ns output delay.
   * - reset inputs
     -
     - Asynchronous.
   * - test ports
     - ``test_clk``
     - Shift at 20 MHz only, 10 ns input and output delay. In wide and
       cruise the chip holds ``scan_en`` at 0, and the block's
       constraints bound ``scan_in`` and the scan data inputs by one
       core period with no hold check. ``scan_out`` has no constraint
       there, since the gate at each chain's end holds it at 0.

The chip must drive each input with a sky130_fd_sc_hd__buf_2 or
stronger and load each output with at most 10 fF. The budgets assume
that driver and load, so a longer route at the chip level needs a
buffer near the pin.

Power
=====

The block has one supply pair, VPWR and VGND, at 1.80 V (1.60 V at the
ss corner and 1.95 V at ff). The SRAMs' vccd1 and vssd1 are tied to
them inside. The block's met5 straps run east to west across its whole
width. The chip grid must join both ends of every met5 strap, on the
west and on the east edge, because those points are the sources for
which the block's IR drop is signed off.

Within the block the static drop is at most 2.5% on each rail, with
8 mW taken for each SRAM. In release 2.4 sign-off measures at most 0.26%
on each rail (0.27% on the derivative) with ideal supplies at the strap
ends, in acquisition, the activity that draws the most; release 2.0
measured 0.37%, when the views' clock energy of the ungated SRAMs counted
in every activity. The chip grid's drop up to those points adds to the
block's own. The chip's share stays at the remaining 2.1% (about 38 mV
at 1.80 V) on each rail from its supply to the ends of the block's straps,
as in 2.0, so that a later release may take back the difference.

Sign-off's power analysis at tt_025C_1v80 gives these figures by
activity for release 2.4 (``make check-power`` in the clean sign-off run,
runs/release_2.4.rst; the method is in runs/power_2.1.rst). Acquisition is the workload run in wide,
and tracking the mode-switch run's windows with the loop locked and
acquisition idle. The SRAM part holds the fixed 8 mW per SRAM that the
IR budget assumes and the views' clock-pin energy, which they charge on
every edge whatever the chip select, so it is an estimate. The cells'
power is the rest.

.. list-table::
   :header-rows: 1

   * - Activity
     - Total (mW)
     - Cells (mW)
     - SRAM part, estimate (mW)
     - Current at 1.80 V (mA)
     - IR drop, VPWR / VGND
   * - acquisition, wide
     - 77.6
     - 19.1
     - 58.5
     - 43
     - 0.26% / 0.26%
   * - tracking, wide
     - 68.6
     - 12.6
     - 56.1
     - 38
     - 0.24% / 0.25%
   * - tracking, cruise
     - 65.4
     - 9.3
     - 56.1
     - 36
     - 0.24% / 0.24%

From release 2.1 each SRAM port's clock is gated, so in tracking the views
charge no clock energy and the SRAM part is the fixed 56 mW and the views'
leakage. The fixed 8 mW per SRAM is the IR budget's assumption, not a
figure of the macros; the transistor-level estimate of what an idle clock
edge costs a macro is in runs/sram_energy_2.1.rst.

Resets
======

The four resets are asynchronous, active low, and are released inside
the block through synchronizers. They may be asserted and released in
any order, alone or together, and at any time. Each must stay low for
at least two cycles of the slowest clock it reaches.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Reset
     - Reaches
     - Shortest low time
   * - ``rst_core_n``
     - core, and one side of every crossing
     - 200 ns
   * - ``rst_adc_n``
     - ADC domain, FIFO read side
     - 103 ns
   * - ``rst_dac_n``
     - downlink domain, core side of its crossing
     - 52 ns
   * - ``rst_ring_n``
     - ring domain and the ring side of its crossing
     - 200 ns

At power-up the chip holds all four low until all clocks are running and
stable, with ``test_mode`` low, and then releases them. After release
the core runs in wide with the register defaults. The ring node answers
frames with not-ready until the core is out of reset, and the downlink
outputs zero with ``dl_valid`` low until the first downlink word
arrives. The modulator must ignore ``dl_cos`` and ``dl_sin`` while
``dl_valid`` is low. What a reset of one domain alone does is in the
interface specification.

Clock monitor
=============

``clk_core_mon`` is a copy of the core clock, taken after the
glitch-free mux through two inverters (a sky130_fd_sc_hd__bufinv_8 and
a sky130_fd_sc_hd__inv_12). It exists so that the core clock's pulse
widths can be measured in simulation and on a tester. It carries no
timing budget and must never clock chip logic. It is taken to a test
point with 5 to 10 fF. It may also be left unconnected, but its pulse
widths were not measured at that load. The two inverters' own
distortions cancel at that load. On the routed netlist with extracted
parasitics the monitor's pulses differ from the mux output's by at most
2 ps, and its shortest pulse is 6.405 ns at ss and tt and 6.408 ns at
ff, with 5 fF and with 10 fF on the port (``make check-switch-sdf``,
closure run).

Shift mode
==========

With ``test_mode`` high all domains run on ``test_clk``, and each
reset pin acts directly on its domain. ``scan_en`` high shifts the
eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain 0 holds
939 flops (933 in release 1.0), chains 1 to 3 hold 933 and chains 4 to
7 hold 934. Chain 6 has one lockup
latch and chain 7 two, where a chain changes clock tree, and these
latches are not counted in the length. Shift runs at 20 MHz with
10 ns input and output delay on the scan ports. ``test_mode``
is static and must be low in functional operation, and ``scan_en`` must
be held low there too. Each chain ends in an AND with ``scan_en``, so
``scan_out`` is low in wide and cruise.

While the tester shifts, the SRAMs are read and written at random, so
their contents are unknown after test. The twiddle table is rewritten
only after a core reset, so the chip must hold ``rst_core_n`` low with
``test_mode`` low, as at power-up, before it uses the block again
(specification, section Scan).

Hand-off views
==============

``make handoff`` builds the views from the routed database into
build/handoff/, and ``make views`` copies the LEF, the Liberty models
and the SDCs into the repository's views/ folder, where the released
copies are kept. Sign-off checks that the committed copies equal the
views built from the same database.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File
     - Content
   * - GDS
     - ``loddon_tbb.gds``
     - The full layout, standard cells and SRAMs merged in.
   * - LEF
     - ``loddon_tbb.lef`` (views/)
     - Abstract with outline, pins, obstructions on met1 to met5 and
       the supply pins.
   * - Liberty
     - ``loddon_tbb_MODE_CORNER.lib`` (views/)
     - Timing model of the block in ``wide``, ``cruise`` or ``shift``
       at ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95, nine files.
   * - netlist
     - ``loddon_tbb.v``
     - Verilog netlist after routing, with scan chains and the clock
       tree. Tap, filler and decap cells, which have no logic, are left
       out. This is the netlist for simulation, timing and equivalence.
   * - physical netlist
     - ``loddon_tbb_physical.v``
     - The same netlist with every tap, decap, filler and diode cell and
       with the supply pins of every cell and SRAM on VPWR and VGND,
       which are inout ports. This is the netlist for the chip's LVS.
       ``make handoff`` checks it against the routed DEF.
   * - SPEF
     - ``loddon_tbb_CORNER.spef``
     - Extracted parasitics at ss (max rules), tt (nominal) and ff (min).
   * - SDC
     - ``loddon_tbb_MODE.sdc`` (views/)
     - The block's constraints in each mode. Each file stands alone and
       is read at every corner on the hand-off netlist with nothing
       else loaded. They have no multicycle paths and no blanket false
       paths. Their exceptions are listed in the specification
       (section Timing exceptions).

Each Liberty model is written with one corner loaded at a time, and
from constraints without a driving cell on any input, so that the
chip's drivers are not counted twice. The models' setup and hold checks
contain the block's on-chip variation, but their delay arcs carry none,
so the chip must time the block instance with 5% early and late
derates on cell delays. The models leave out the exceptions that end
inside the block, which affects only the ``scan_in`` arcs, and these
mean nothing while ``scan_en`` is low. ``make check-model`` times the
wide and cruise models at ss and ff in a wrapper with a register on
every data port and compares the slack at each port with the routed
block's own timing. In the closure run all 280 port timings agree
within 10 ps.

Derivative loddon_tbb_dual
==========================

``loddon_tbb_dual`` is the same block with two butterflies, delivered as
its own hard block for a chip that needs faster acquisition: a transform
takes 2,630 core cycles against 5,190, and a sweep holds 16 rate
hypotheses per capture block against 8. A chip holds one of the two, so the
derivative's cell is also called ``loddon_tbb``, and its views are in
``views/loddon_tbb_dual/`` under the block's file names. Everything in the
sections above holds for it, except what this section gives.

* The die is 2,690.08 x 1,800.64 um (4.844 mm2) against 2,664.32 x
  1,784.32 um. The 74 pins on the west and south edges sit where they sit
  on ``loddon_tbb``, and the 25 east-edge pins (``dl_*``) at the same
  heights on the new east edge, 25.76 um further out. Layers, pin shapes
  and pin order are the same.
* The ID register reads 0x4C54_4202, and HYPOTHESES takes 1 to 16
  (interface specification, section Registers).
* The met5 straps run across the new width, and the chip grid must feed both
  ends of every one, at the points in
  ``signoff/loddon_tbb_dual.power_sources.toml``.
* The block has 28 clock gates on ``clk_core``: 14 on register groups, two
  of them for the second butterfly on the same enables as the first unit's,
  and 14 on the SRAM ports as in ``loddon_tbb``. Scan has eight
  chains as in ``loddon_tbb``, with more flops each.
* Port timing meets the budgets of section Port budgets, which sign-off's
  port checks and ``make check-model`` on the derivative's views (280 of 280
  port timings) confirm.
* Power by activity at tt, from ``make DESIGN=loddon_tbb_dual check-power``:

  .. list-table::
     :header-rows: 1

     * - Activity
       - Total (mW)
       - Cells (mW)
       - SRAM part, estimate (mW)
       - Current at 1.80 V (mA)
       - IR drop, VPWR / VGND
     * - acquisition, wide
       - 82.4
       - 22.0
       - 60.4
       - 46
       - 0.27% / 0.27%
     * - tracking, wide
       - 68.6
       - 12.5
       - 56.1
       - 38
       - 0.24% / 0.24%
     * - tracking, cruise
       - 65.3
       - 9.3
       - 56.1
       - 36
       - 0.24% / 0.24%

  These are release 2.4's figures (runs/release_2.4.rst). In tracking the
  second butterfly's gates are shut with the rest of the acquisition
  engine, so the cells' power equals ``loddon_tbb``'s to within 0.06 mW
  (12.5 and 9.3 mW). In acquisition it is 22.0 mW against
  ``loddon_tbb``'s 19.1 mW, and the SRAM part by the views is larger (4.4
  against 2.5 mW above the fixed part); the same
  accesses fall in fewer cycles with two butterflies, which is the likely
  cause, not checked against the power check's window.

* The spare groups are those of section Spare cells, 170 of them on the
  derivative's grid, and 76 hold a spare flip-flop on a gated leaf by the
  same rules in release 2.4 (69 in 2.3, 62 in 2.1 and 2.2, 61 in 2.0).

Release 2.4
===========

Release 2.4 mends one fault of the 2.3 RTL at the register ring, in both
designs, and lays each design out again from ``rtl/``. Ports, pin shapes,
pin order, the outlines and the power feed points are unchanged, so each
design is a drop-in replacement for its release 2.3.

* A core reset clears the telemetry only once the core has seen the ring
  side of the crossing in reset. A frame decided in the two or three
  ``clk_ring`` cycles after ``rst_core_n`` falls is served as before the
  reset, and a telemetry read in it returns the last snapshot taken before
  the reset; in 2.3 it was acknowledged with the words that the reset was
  clearing. Frames decided once the ring side is in reset are answered
  not-ready, and telemetry reads 0 after the reset until the first
  snapshot, as before. No reset asserts into registers that it does not
  clear, and none clears data that another domain can still read.
* The GDS, netlists, SPEF files, LEF abstracts (antenna figures only),
  Liberty models and the hand-off SDCs' reference pins are new, and
  ``make check-model`` gives 280 of 280 port timings on each design.
* Setup in wide at ss is +1.422 ns on ``loddon_tbb`` (2.3: +1.197 ns) and
  +1.460 ns on the derivative (+1.386 ns), and hold at ff +0.123 and
  +0.128 ns (+0.114 and +0.107 ns). ``clk_core`` insertion at ss is 3.425
  and 3.412 ns (3.378 and 3.453 ns) with 0.385 and 0.423 ns of skew.
  Power by activity differs from 2.3's by at most 0.08 mW
  (runs/release_2.4.rst).

Release 2.3
===========

Release 2.3 mends four faults of the 2.2 RTL at the pins and registers, in
both designs, and lays each design out again from ``rtl/``. Ports, pin
shapes, pin order, the outlines and the power feed points are unchanged,
so each design is a drop-in replacement for its release 2.2.

* An APPLY with bits 1 and 3 no longer loads the loop state: the sequencer
  goes to idle with FREQ and RATE as they were.
* TRANSPORT stays at 13 core cycles across a mode switch while tracking.
* An acquisition start, or a restart by settings in a capture or sweep,
  sets FREQ to CENTER_FREQ and RATE to 0 at its boundary wherever the
  sequencer is. The capture still waits for a dechirp pass in progress.
* The reset of one side reaches the other side of a crossing through that
  side's synchronizer. A core reset reaches the FIFO's write side and the
  ring side of the ring crossing at the second or third edge of
  ``clk_adc`` and ``clk_ring``, an ADC reset the FIFO's read side within
  two core cycles, and a downlink reset the core side of the downlink
  crossing at the second or third core edge. Frames whose status is
  decided in the first two or three ``clk_ring`` cycles after
  ``rst_core_n`` falls are acknowledged, and in release 2.3 a telemetry
  read in them returns words that the reset is clearing (mended in 2.4),
  and the samples
  stored in the two ``clk_adc`` cycles after a core reset falls are
  counted as drops. The shortest low times of the reset table are
  unchanged.
* The GDS, netlists, SPEF files, LEF abstracts (antenna figures only),
  Liberty models and the hand-off SDCs' reference pins are new, and
  ``make check-model`` gives 280 of 280 port timings on each design.
* Setup in wide at ss is +1.197 ns on ``loddon_tbb`` (2.2: +1.451 ns) and
  +1.386 ns on the derivative (+1.357 ns), and hold at ff +0.114 and
  +0.107 ns (+0.131 and +0.139 ns). ``clk_core`` insertion at ss is 3.378
  and 3.453 ns (3.337 and 3.462 ns) with 0.369 and 0.376 ns of skew.
  Power by activity differs from 2.2's by at most 0.26 mW
  (runs/release_2.3.rst).

Release 2.2
===========

Release 2.2 is a new layout of the derivative only. ``loddon_tbb`` is
release 2.1's layout, and its files are unchanged. The derivative is a
drop-in replacement for its release 2.1: ports, pin shapes, pin order, the
outline and the power feed points are unchanged, and so are the RTL and the
synthesized netlist.

* The derivative's flow repairs hold with a 0.15 ns margin in place of
  0.10 ns. Its worst hold at ff is +0.139 ns (2.1: +0.011 ns, at a ring
  input in shift) and setup in wide at ss +1.357 ns (2.1: +1.184 ns).
* Its GDS, netlist, SPEF files, LEF abstract (antenna figures only) and
  Liberty models are new, and its hand-off SDCs name other registers as
  reference pins for the ring and downlink port budgets, since those are
  chosen from the routed layout. The budgets themselves are unchanged, and
  ``make check-model`` gives 280 of 280 port timings.
* ``clk_core`` insertion at ss is 3.462 ns (2.1: 3.467 ns) with 0.461 ns
  of skew (0.451 ns), within the 3.5 and 0.6 ns bars.
* Power by activity differs from 2.1's by at most 0.04 mW.

Release 2.1
===========

Release 2.1 gates the clock of each SRAM port in both designs. It is a
drop-in replacement for release 2.0: ports, pin shapes, pin order, the
outlines and the power feed points are unchanged.

* Each SRAM wrapper holds a clock gate per port (``u_port0_gate``,
  ``u_port1_gate``), opened by that port's enable, so an SRAM takes a
  clock edge only at a cycle with an access. ``loddon_tbb`` has 26 clock
  gates and the derivative 28. The SRAM gates open while ``scan_en`` is
  high, as every other gate does, and the SRAMs' contents are unknown
  after test (specification, section Scan).
* ``loddon_tbb`` is a new layout on release 1.3's outline, pins and bands;
  the derivative keeps release 2.0's. Both GDS files, netlists, SPEF files,
  LEF abstracts (obstructions and antenna figures) and Liberty models are
  new.
* The Liberty models carry timing only, no power, as before. The block's
  power by activity is in section Power and falls in every activity: in
  tracking in wide from 92.3 to 68.6 mW (``loddon_tbb``) by sign-off's
  power check, most of it the views' clock energy of the SRAMs, which the
  transistor-level estimate puts at 3.8 mW. The chip's power budget
  should take the estimate, not the views' figure.
* The SDCs hold no list of clock gates. They add a 10% late cell-check derate on the SRAM macros (setup
  requirements up) and a hold uncertainty of 0.0556 ns with a setup
  uncertainty of 0.400 ns at the 14 SRAM clock pins (specification, section
  Clocks). These lines affect only paths inside the block, and the chip
  sees no change at the ports.
* ``clk_core`` insertion at ss is 3.337 ns in ``loddon_tbb`` (release 2.0:
  3.392) and 3.467 ns in the derivative (3.407), within the 3.5 ns bar.
  Port timing meets the budgets of section Port budgets (``make
  check-model``, 280 of 280 port timings on each design).

Release 1.3
===========

Release 1.3 is a new base layout, made by the flow from ``rtl/``, and a
drop-in replacement for release 1.2. Its clock tree is reworked for power
and margin, its spare groups hold flip-flops, and the sequencer now
restarts acquisition on a settings apply as the interface specification
always said.

* Ports, pin shapes, pin order and the outline are those of 1.2. The LEF
  is unchanged apart from the antenna figures of the ports.
* The RTL has one functional change. An APPLY with settings (bit 0) that
  reaches the core during a capture or a sweep now restarts acquisition
  with a new capture, as in the interface specification, section When
  requests meet. In 1.2 the register block's ``settings_applied`` pulse
  was left open, so the settings took effect in the middle of the sweep,
  or the handover added a peak taken around the old CENTER_FREQ to the new
  one. A host that stages acquisition settings only while acquisition is
  idle or tracking sees no difference. ``make check-abort`` shows the old
  behaviour failing and the new one passing.
* ``clk_core`` insertion at ss is 3.392 ns against 1.2's 3.411 ns, skew
  0.403 ns against 0.380 ns, and 1.227 / 0.152 ns at ff. The tree has
  403 clkbuf_16, 113 clkbuf_8 and 248 clkbuf_4 (1.2: 782 clkbuf_16 and
  383 clkbuf_4).
* Port timing is new in the Liberty models, and every port still meets
  the budgets of section Port budgets, which sign-off's port checks and
  ``make check-model`` (280 of 280 port timings) confirm.
* 50 spare flip-flops, in the spare groups (section Spare cells).
* Power falls in every activity. The cells' power is 12.7 mW in tracking
  in wide against 1.2's 14.1 mW, 9.3 mW in tracking in cruise against
  10.1 mW, and 19.2 mW in acquisition against 21.1 mW. The clk_core tree
  takes 4.4 mW of it in tracking in wide against 5.8 mW. The SRAM part is
  an estimate and unchanged.
* The GDS, both netlists, the SPEF files, the Liberty models and the SDCs
  are new. The SDCs differ from 1.2's only in the flops that they name
  as reference pins.

Release 1.2
===========

Release 1.2 is a new base layout, made by the flow from ``rtl/``, and a
drop-in replacement for release 1.1. It adds clock gating, which is a
power change only: every port, register and cycle count behaves as in 1.1,
and the locked testbench passes unchanged on the RTL and on both netlists.

* Ports, pin shapes, pin order and the outline are those of 1.1. The LEF
  differs only in the antenna figures of the ports (gate area and the
  largest ratios), because other cells now sit on each port's net.
* Port timing is new in the Liberty models, and every port still meets
  the budgets of section Port budgets, which sign-off's port checks and
  ``make check-model`` (280 of 280 port timings) confirm. ``clk_core``
  insertion at ss is 3.411 ns against 1.1's 3.313 ns, and skew 0.380 ns
  against 0.451 ns.
* Twelve clock gates on ``clk_core`` hold 5,034 of the 5,931 core flops
  (specification, section Clock gating). Their test enable is
  ``scan_en``, so every gate is open while the tester shifts, and they work
  as in function in capture. In the functional modes ``scan_en`` must be
  held low, as before. The SRAM clock pins are not gated.
* 169 spare-cell groups without flip-flops are placed for metal-only ECOs
  (section Spare cells).
* Each gate's flops sit together in the scan chains, which are now 934 and
  935 flops long with three lockup latches.
* Power falls in every activity (section Power). The cells' power is
  14.1 mW in tracking in wide against 1.1's 38.3 mW, 10.1 mW in tracking
  in cruise against 22.1 mW, and 21.1 mW in acquisition against 42.0 mW.
  The SRAM part is unchanged at 79.7 mW in wide and 67.9 mW in cruise, and
  is an estimate. The chip therefore saves about 24 mW while tracking in
  wide and 12 mW in cruise.
* The GDS, both netlists, the SPEF files, the Liberty models and the SDCs
  are new. The SDCs differ from 1.1's only in the flops that they name as
  reference pins and in exception lists. The LEF differs as said above.
* The host must stage RAMP_RATE with MODE at each switch (section Ramp
  across a mode switch). This is not new in 1.2, but was not written down
  before.

Release 1.1
===========

Release 1.1 is release 1.0's routed layout with one functional ECO. The
downlink ramp now adds RAMP_RATE every 64 core cycles on its own
counter, so its slope no longer halves when the uplink fades
(interface specification, section Downlink output). Everything else
at the ports is as in 1.0.

* Ports, pin shapes, pin order, the outline, the placement of every 1.0
  cell and the clock tree are unchanged, which sign-off's frozen check
  confirms against the rebuilt 1.0 database.
* The turnaround's ramp registers take new logic (344 cells), 337 cells
  of the old ramp logic are removed, and six registers are new: the
  ramp counter ``u_turnaround.ramp_count[5:0]``. They are scan flops in
  chain 0, between ``u_turnaround.partial[13]`` and
  ``u_turnaround.ramp[28]``, so chain 0 is six flops longer.
* The GDS, both netlists, the SPEF files and the Liberty models are new.
  The SDCs differ only where they list every flop (the new counter flops
  appear among the scan and reset exceptions). The LEF is unchanged.
* The physical netlist is new in this release.

Spare cells
===========

The routed layout carries 169 spare-cell groups for metal-only ECOs,
placed and fixed before global placement. Each group holds two
nand2_2, two nor2_2, two inv_2, a mux2_2, a buf_4 and a conb_1 tie
cell, in two rows, and 65 of them also a dfxtp_1 flip-flop (release 2.4).

Groups on the 150 um grid are named by grid column and row,
``spare_C_R_ROLE`` (for example ``spare_7_3_nand_a``), and the 17 groups
along the core edge and beside the SRAMs ``spare_edge_N_ROLE``. The
roles are nand_a, nand_b, nor_a, nor_b, inv_a, inv_b, mux, buf, flop and
tie. The flow's report ``reports/spare_cells.txt`` gives each group's
centre, and ``reports/clock_trunk.txt`` each flop's clock.

Every input of a group is on its tie cell's low output (net
``spare_C_R_low``), and every output is open. To use a gate, an ECO cuts
its inputs off that net and connects its inputs and output to the new
nets. The gates, flops, tie cells and tie nets are dont_touch, so the ECO
script clears that first.

Spare flip-flops
----------------

A spare flop's D is on the tie net and its Q is open. Its clock pin is on
a ``clk_core`` leaf under a clock gate, chosen by the tree trial: the
nearest leaf within 120 um under a gate that is shut in tracking (44
flops in release 2.4, below the acquisition engine's gates), or else under
a loop gate (21 flops, below the loop's gates). Each such leaf leads the
latest sink by 0.2 ns or more at the trial, so the flop's load moves no
insertion figure. A flop under a shut gate sees no edge in tracking;
release 1.3's 50 flops took about 13 uW together in tracking in wide
(runs/spare_flops.rst). The spare flops are off the scan chains.

The 104 groups where no such leaf was in reach have no flop, which is
most of the west and east edges and the row above the SRAMs. The flow's
``reports/clock_trunk.txt`` gives the map of each layout, and
runs/spare_flops.rst that of release 1.3.

An ECO that uses a spare flop on the clock it has connects D and Q only.
For another clock, or an ungated register, it moves the clock pin to a
leaf of that clock nearby: cut CLK from its leaf net, connect it to the
new leaf's net (``clk_core_leaf*_out`` nets, or a gate's leaf), and reroute
that net. The new leaf gains the flop's pin (1.7 fF) and the wire, so the
ECO reruns ``make check-tree``. A flop whose function needs a reset or an
enable takes its gates from the group.

The 150 um pitch puts 99% of the logic cells within 98 um of a group,
so an ECO wire stays short, and the spares take about 3% of the cell
area.

Ramp across a mode switch
=========================

The downlink ramp adds RAMP_RATE once every 64 core cycles, so its slope
in time halves in cruise and doubles on the return to wide, while the
loop rescales its own rate integrator at the same boundary. The block
leaves RAMP_RATE to the host, since the commanded Doppler rate is the
host's. The host software must therefore stage a doubled RAMP_RATE with
MODE = cruise, and a halved one with MODE = wide, and apply each pair
with a single APPLY, so that both change at the same loop-sample
boundary (interface specification, section Downlink output). Applied
separately, the ramp runs at the wrong slope for the time between the
two applies.

Not provided
============

The block is filled with filler and decap cells only. Metal fill and
the density checks of the layout deck were not run, and are left to
the chip. The SRAMs are black boxes in DRC and LVS, which check only
their abstracts and connections. Every timing and power figure that
involves an SRAM rests on its typical-only view and is an estimate.
Power and IR drop were analysed in acquisition in wide and in tracking
in wide and in cruise, not in a sweep in cruise.
