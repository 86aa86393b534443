============================
Loddon-TBB integration notes
============================

Loddon-TBB is delivered as one flat hard block, ``loddon_tbb``, with its
seven SRAMs inside. The chip provides six clocks, four resets, the
supply grid and the neighbours at its pins: the ADC on the west edge,
the modulator's downlink input on the east edge and the register ring
on the south edge. The clock pins sit at the southwest corner, beside
the chip synthesizer. The port list, the register map and the
behaviour at the pins are in the interface specification. These notes
give what the chip must provide and what it can rely on.

Outline and pins
================

The core is planned at 2,644 x 1,763 um (specification, section
Floorplan), which the placed design at one butterfly fills to 44.4%.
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
0.12 ns. At the ff corner its 10 ps budget is used up at about 0.13 ns,
so the chip must keep the slew of both clocks in that range.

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
       constraints bound ``scan_in`` and ``scan_out`` by one core
       period with no hold check.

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
8 mW taken for each SRAM. The chip grid's drop up to those points
adds to it, so the chip's IR budget must leave the block its 2.5%. The
block draws about 48 mA in wide (an estimate from the specification,
section Power grid and IR budget), and about half of the logic's share
in cruise.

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
     - ring domain, core side of its crossing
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
glitch-free mux through two inverters (a sky130_fd_sc_hd__clkinv_2 and
a sky130_fd_sc_hd__clkinv_4). It exists so that the core clock's pulse
widths can be measured in simulation and on a tester. It carries no
timing budget, may be left unconnected or taken to a test point with
at most 10 fF, and must never clock chip logic. Its pulses differ from
those inside the block by up to about 12 ps: on the routed netlist with
extracted parasitics the shortest is 6.398 ns at ss and 6.396 ns at tt,
against 6.408 and 6.405 ns on the mux output (runs/signoff_second.rst).
Measure the core clock's duty cycle on the monitor with that in mind.

Shift mode
==========

With ``test_mode`` high all domains run on ``test_clk``, and each
reset pin acts directly on its domain. ``scan_en`` high shifts the
eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. ``test_mode``
is static and must be low in functional operation, and ``scan_en`` must
be held low there too. Each chain ends in an AND with ``scan_en``, so
``scan_out`` is low in wide and cruise.

Hand-off views
==============

The Makefile builds the views from the routed database with
``make handoff``, into build/handoff/. Until the README states that the
design is signed off, the views come from the best routed database and
carry that status.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The full layout, standard cells and SRAMs merged in.
   * - LEF
     - Abstract with outline, pins, obstructions on met1 to met5 and
       the supply pins.
   * - Liberty
     - Timing model of the block at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, one file per corner and functional mode.
   * - netlist
     - Verilog netlist after routing, with scan chains and the clock
       tree.
   * - SPEF
     - Extracted parasitics, one file per corner.
   * - SDC
     - The block's constraints in each mode: ``wide``, ``cruise`` and
       ``shift``. They have no multicycle paths and no blanket false
       paths. Their exceptions are listed in the specification
       (section Timing exceptions).

The Liberty views are written with one corner loaded at a time, and
from constraints without a driving cell on the clock ports, so that the
chip's drivers are not counted twice.
