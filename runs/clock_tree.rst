Clock-tree trials
=================

The plan estimated 3.3 ns of clk_core insertion at ss against the 3.5 ns
limit. The first trial, a two-buffer trunk from the mux toward the sink
centroid with the tree builder for the leaves, read 3.26 ns with the wire
values of the technology LEF. Extraction of the first routed run showed
wire capacitance two to three times the flow's estimate (net ``_19371_``:
18.6 fF at placement, 58.1 fF extracted), so the per-layer values were fitted
to extraction (flow/fit_wire_rc.py). With them the same trial read 4.41 ns.

Path reports put the time in buffers driving capacitance, not in wire
resistance (about 13 ps/mm on met4): 0.35 ns on the clk_hi pin net, whose
59 fF reached a mux placed 160 um from the pins, 0.69 ns in the combine NAND
driving 162 fF (the first trunk buffer hung on the mux output 1 mm away,
which also broke the duty-cycle rule of the mux), 1.07 ns in two trunk
stages, and about 2 ns in five tree-builder levels that ran from the
centroid back southwest.

The tree is now built by script (commit c3eb051): the mux group is locked
beside the pins, one clkbuf_16 root 5 um from the combine NAND is the only
load on clk_core besides the monitor, and below it two trunk, eight tap and
32 branch buffers and 308 leaves, each at the centroid of its sinks, split by
estimated load, with every SRAM clock pin on a leaf of its own.

.. list-table:: clk_core insertion / skew (ns)
   :header-rows: 1

   * - mode
     - first trial, fitted wires, ss
     - scripted tree, placement, ss
     - scripted tree, routed and extracted, ss
     - scripted tree, routed and extracted, ff
   * - wide
     - 4.483 / 0.225
     - 3.559 / 0.362
     - 3.676 / 0.505
     - 1.349 / 0.173
   * - cruise
     - 4.491 / 0.225
     - 3.559 / 0.362
     - 3.635 / 0.505
     - 1.329 / 0.173
   * - shift
     - 4.258 / 0.225
     - 3.505 / 0.362
     - 3.640 / 0.505
     - 1.326 / 0.173

Clock-pin slew at tt fell from 178.6 ps (sign-off, first trial) to 145.3 ps
(routed, nominal extraction, our own measurement; limit 150). The mux output
net carries 12.2 fF besides the monitor input (rule 11 to 15 fF).

Insertion at ss still misses by 0.14 to 0.18 ns after routing. The first
split is west and east, so the east trunk's taps in the middle band route
around the lower SRAM row; that trunk's load grew from 300 fF estimated to
360 fF extracted and its stage alone takes 0.93 ns.
