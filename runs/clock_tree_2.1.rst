Clock tree and repair margins of release 2.1
============================================

Release 2.1 gives each of the 14 SRAM clock pins its own clock gate (one
per port, in the SRAM wrappers). This record gives how the gates join the
``clk_core`` tree in both designs and the runs that set the repair
margins. Figures are ``clk_core`` in wide mode at ss unless a row says
otherwise. Trial figures come from ``make cts-trial`` (wires estimated
from the placement), routed ones from ``make check-tree`` on the extracted
layout, timing from the flow's final report on the same parasitics
(``timing_final.txt``). SRAM pin arrivals are estimates, since the SRAM
views are typical only. Goals: insertion at ss no later than 3.407 ns,
skew at most 0.45 ns, setup in wide at ss at least +1.0 ns.

SRAM gates in the tree
----------------------

Each gate matching ``tree_leaf_gate_cells`` (``u_*/u_port?_gate/u_gate``)
joins the tree as its one macro pin, with the pin's place and load, so
the splits above see the same sinks as in 2.0. At the leaf level it is
placed where that pin's leaf would go (beside the pin, moved out of the
macro's keep-out into the band the pin faces, 15 to 22 um of wire) and
takes the branch net that fed the leaf. The balancing step counts it as a
leaf: a pad goes in front of its clock pin when it is early, and its pin
counts toward the tree's latest sink, also for the spare flip-flops.

At the trial, ``loddon_tbb``'s latest sink was an SRAM pin, bank 3's clk0
at 3.274 ns, 11 ps after the latest register group (settings); the gate
takes 0.33 to 0.52 ns from its clock pin to the macro pin, about 0.25 ns
more than a leaf. Routed, neither design has an SRAM pin as its latest
sink:

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - ``loddon_tbb``
     - ``loddon_tbb_dual``
   * - SRAM clock pins at ss (ns)
     - 3.012 to 3.319
     - 3.139 to 3.387
   * - latest sink
     - a settings register, 3.337 ns
     - a transform leaf (``u_butterfly0``), 3.467 ns

Repair margins
--------------

The first routed layouts of the 2.1 RTL (repair margins of 0.05 ns setup
and 0.10 ns hold, as in 2.0) met the tree's bars but not the timing goals:
the new RTL synthesizes to a different netlist (42,945 cells against
42,480), and the loop filter's rate accumulator became the worst path. The
flow's own extracted timing against the routed estimate of the same
layout showed why repair stopped short: the estimate read setup about
0.45 ns lower than extraction (+0.279 against +0.730 ns) and hold about
0.09 ns higher (+0.079 against -0.014 ns, a ring input in shift at ff).
Sign-off's slack check failed that hold path by 0.018 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion / skew at ss (ns)
     - Setup wide ss / worst hold ff (ns)
     - Result
   * - ``loddon_tbb``, margins 0.05 / 0.10
     - 3.323 / 0.378
     - +0.730 / -0.014 (shift)
     - hold missed, setup goal missed
   * - ``loddon_tbb``, margins 0.60 / 0.15
     - 3.407 / 0.459
     - +1.417 / +0.077
     - dropped: the repair's buffers took skew over its goal
   * - ``loddon_tbb``, margins 0.30 / 0.15
     - 3.337 / 0.375
     - +1.340 / +0.076
     - kept
   * - derivative, margins 0.05 / 0.10
     - 3.483 / 0.443
     - +0.885 / +0.029 (shift)
     - setup goal missed
   * - derivative, 16 branch drivers beside each gate in place of 8
     - 3.557 at the trial, before pads
     - not routed
     - dropped: each gate drives twice the load, and the root-net gates
       were slower than their branches gained
   * - derivative, margins 0.60 / 0.10
     - 3.494 / 0.478
     - +1.772 / +0.032
     - dropped: 6 ps inside the insertion limit
   * - derivative, margins 0.30 / 0.10
     - 3.485 / 0.470
     - +1.059 / +0.029
     - sign-off's port-buffer rule failed: repair had rebuilt the cone
       of ``rst_dac_n`` and hung an AND gate on the pin
   * - derivative, margins 0.30 / 0.10, ports buffered again after repair
     - 3.467 / 0.451
     - +1.062 / +0.032
     - kept

The route stage now gives a buffer to any input port that repair left
meeting logic directly (``rst_dac_n`` and ``test_mode`` on the derivative,
``test_mode`` on ``loddon_tbb``, whose figures did not move). Clock-pin
slew at tt is 134 ps on ``loddon_tbb`` and 130 ps on the derivative. Both designs meet the bars (3.5 ns, 0.6 ns, 150 ps) in every
mode at ss and ff. ``loddon_tbb`` meets its insertion and skew goals. The
derivative misses both, skew by 1 ps: its latest sink is a transform leaf at (2545,
1263) um, fed by one of the eight clkbuf_16 beside the transform gate at
the trunk place, whose net carries 374 fF over 1.7 mm of wire
(the tree breakdown's tables on the first routed layout). In 2.0 the
transform group was also the latest, at 3.407 ns, through another leaf;
the placement of the new netlist moved it 0.06 ns later. Its margin to the
3.5 ns limit is 33 ps.

Derivative trials after release 2.1
-----------------------------------

Each trial rebuilt the derivative from synthesis at c8e2ad2 with one
change, in a build folder of its own, and was read with ``make check-tree``
on the flow's extracted layout. The rebuilt 2.1 settings gave the released
DEF checksum and the figures above. Slacks are sign-off's slack check run
alone on the trial's layout (``signoff run ... --only slack``); cells'
power is ``make check-power``. The 2.1 layout: 3.467 / 0.451 ns, setup
+1.184, hold +0.011 ns, cells' power in tracking 12.77 / 9.42 mW, 62 spare
flip-flops clocked.

.. list-table::
   :header-rows: 1

   * - Change
     - Insertion / skew at ss, wide (ns)
     - Setup wide ss / hold ff (ns)
     - Cells' power, tracking wide / cruise (mW)
     - Result
   * - the transform gate's branch shares weighed by the wire from the gate
       to each share (feeder-weighted split, cut in the middle half)
     - 3.472 / 0.462
     - not run
     - not run
     - dropped: the branch loads went from 125 to 379 fF to 163 to 373 fF;
       the latest sink stayed on the heaviest branch (1,753 um)
   * - the same, cut anywhere
     - 3.470 / 0.471
     - not run
     - not run
     - dropped: 172 to 382 fF, the far share kept its eight leaves
   * - hold margin 0.15 ns
     - 3.462 / 0.461
     - +1.357 / +0.139
     - 12.77 / 9.42
     - kept for the next derivative layout: hold and setup goals met, power
       unchanged, skew 10 ps worse
   * - hold margin 0.15 ns, pad threshold 0.27 ns
     - 3.475 / 0.431
     - +1.864 / +0.118
     - 12.83 / 9.47
     - dropped: skew goal met, but both tracking power goals missed
       (12.833 and 9.473 mW against 12.79 and 9.466, release 2.0's plus
       2%); 58 spare flip-flops clocked
   * - hold margin 0.15 ns, pad threshold 0.25 ns
     - 3.474 / 0.419
     - flow's estimate +1.948 / +0.076
     - not run
     - dropped: 49 spare flip-flops clocked in place of 62

The latest sink stays a transform leaf in every trial, at the end of a
1.7 mm branch net from the eight drivers beside the transform gate at the
trunk place. The gate takes its clock at 1.28 ns through the root net
(434 fF over 2.4 mm from the clock pins in the south-west corner, 0.72 ns
of slew at the gate), and moving either the gate or its drivers toward its
sinks puts that wire on the gate's own output. None of the trials meets
the insertion goal of 3.407 ns.
