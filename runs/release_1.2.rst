Release 1.2
===========

Release 1.2 is a new base layout of the block, made by the flow from
``rtl/``, with twelve clock gates on ``clk_core`` and 169 spare-cell groups.
It replaces release 1.1 at the same ports, pins and outline.

Sign-off from a clean checkout
------------------------------

At commit 280a9ce we cloned the repository into a new folder, linked
``build/`` to an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record``.
It synthesized ``rtl/``, built the layout to GDS and the hand-off views, ran
the sign-off command and then every own check. It took 66 minutes on 15
cores.

.. code-block:: text

   PASS  lock rebuilt design size structure bench equiv parasitics grid
         electrical coverage slack crossings corners antenna macros clocks
         constrained exceptions sdc placement gatesim power mutants ir
         routing lvs rtl drc goals faults
   PASS  faults       13 of 13 items passed, 218 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=42907 cell_area_um2=5.4922e+05 power_mw=100.79
            setup_slack_ns=0.72114 hold_slack_ns=0.019724 cells_power_mw=21.097
   SIGNOFF PASS loddon_tbb: 31 passed; not applicable: frozen, levels, record

Every own check passed: check-mux, check-reset, check-reset-stitched,
check-scan, check-switch, check-switch-netlist, check-switch-sdf,
check-gating, check-tree, check-model, sram-slew, floorplan-check,
check-ramp-sdf, check-power, check-ramp-switch, check-ramp-switch-netlist,
check-gate-edges and check-gate-edges-final.

.. code-block:: text

   wide   ss   5946 sinks  insertion 3.411 ns  skew 0.380 ns  meets 3.5 and 0.6 ns
   wide   ff   5946 sinks  insertion 1.238 ns  skew 0.151 ns  meets 3.5 and 0.6 ns
   wide   tt   5946 sinks  12 clock gates  clock-pin slew 85 ps  meets 150 ps
   12 clock gates in loddon_tbb.v, 80 checks, 0 faults
   power: acquisition_wide: cells' power 21.10 mW meets its target of at most 42.00 mW
   power: tracking_wide: cells' power 14.05 mW meets its target of at most 19.15 mW
   power: tracking_cruise: cells' power 10.07 mW meets its target of at most 11.04 mW
   final: tracking in wide, 4096 core cycles: capture 0 acquire 0 nco 1024 settings 0
       telemetry 64 dechirp 0 transform 0 comb 320 filter 832 peak 0 cordic 640 product 640
   final: core reset 1: 256 transform edges in the fill, the last 262 cycles after release,
       START 13 cycles after it
   model check: all 280 port timings agree

The locked testbench passed its twelve runs with every figure of 1.1
(transform 5,190 cycles, sweep 45,713, transport 13 cycles), on the RTL and,
through gatesim, on the synthesized and the final netlists.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (845c8cf)
     - 1.2 (280a9ce)
   * - setup at ss, wide / cruise / shift (ns)
     - +1.042 / +2.531 / +11.165
     - +0.721 / +2.564 / +11.099
   * - hold at ss / ff, worst mode (ns)
     - +0.262 / +0.052
     - +0.226 / +0.020
   * - clk_core insertion / skew at ss, wide (ns)
     - 3.313 / 0.451
     - 3.411 / 0.380
   * - clock-pin slew at tt (ps)
     - 143
     - 113
   * - placed cells
     - 48,380
     - 50,570 (1,521 spare cells)
   * - synthesized cells, registers
     - 42,333
     - 42,907, 7,530
   * - wire length (m)
     - 2.58
     - 2.69
   * - cells' power, tracking wide / cruise (mW)
     - 38.31 / 22.09
     - 14.05 / 10.07
   * - cells' power, acquisition wide (mW)
     - 42.03
     - 21.10
   * - IR drop, worst rail and activity
     - 0.39%
     - 0.37%
   * - mutants, all / control
     - 96.7% / 90%
     - 96.7% / 95%

Setup in wide fell by 0.32 ns. The worst path is now the sequencer's
handover load, from the ungated ``mode_capture`` to ``loop_load_freq[47]``,
a register behind the sequencer's gate. That gate hangs on the root net, so
the capture clock arrives at 2.78 ns and the launch clock at 3.17 ns, and
the path loses 0.39 ns to skew. Shift hold at ff fell by 0.03 ns, on the
ring input ``ring_in_data[2]``. Both are met. Placed cells grew by 2,190:
1,521 spare cells, and about 380 clkbuf_4 that delay the tree's early
leaves.

How it got there
----------------

The power of 1.1 by activity came first (runs/power_1.1.rst), then the
clock gates' insertion budget from 1.1's stage delays
(runs/clock_gating_budget.rst). The RTL's gates passed the locked testbench
with the same output as 1.1 before any layout. The tree took about a dozen
structures at placement (runs/clock_tree_gated.rst): gates in place of taps
alone left the FFT engine at 3.74 ns, so the five gates whose flops
surround a trunk place hang on the root net there. The spare groups first
held a flip-flop each, which took the tree to 3.655 ns, or to 262 ps of
clock-pin slew when the flops were hung on their nearest leaves, so the
groups lost their flop (runs/spare_cells.rst). The scan tracer of
``make check-scan`` learned to follow the delay cells that hold repair now
puts on chain nets.

Release run
-----------

In the same checkout, updated to the commit of the run record (98c92c7),
``make handoff`` found nothing to rebuild, and ``signoff run
signoff/loddon_tbb.toml --release`` applied the release bars. The first
attempt failed on one planted fault:

.. code-block:: text

   FAIL  faults       15 of 16 items passed, 198 s
           fail slow_leaf: the command exited with 0 and did not print
           'check-tree: clk_core misses its limits'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL loddon_tbb (not signed off): 31 passed; failed: faults

The fault raises the resistance at one leaf buffer's output in the hand-off
parasitics and expects ``make check-tree`` to fail. It took the leaf with
the lowest name, which in the gated tree is an early, lightly loaded leaf:
even at 60 kOhm its sinks came to 3.495 ns, inside the limit. The fault now
takes the most loaded leaf, and at 20 kOhm ``make check-tree`` reads
3.720 ns of insertion and 0.688 ns of skew at ss and fails, as it should.
The design is unchanged.

After that fix, at commit 9e51512, which changes only the fault's script
and the run record, ``make handoff`` again found nothing to rebuild and
the release run passed in 36 minutes:

.. code-block:: text

   PASS  lock rebuilt design size structure bench equiv coverage crossings
         antenna grid macros parasitics electrical slack corners placement
         gatesim exceptions clocks constrained sdc power ir mutants routing
         lvs rtl drc goals
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  faults       16 of 16 items passed, 173 s
   PASS  record       25 of 25 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: frozen, levels

Its figures equal those of the sign-off run at 280a9ce. The released views
are the LEF, the nine Liberty models and the three SDCs in ``views/``, which
the rebuilt check found equal to the ones just built. Release 1.2 is the
commit that adds this record, tagged ``v1.2``.

Rebuilt from its commit
-----------------------

``make start ECO_START=9e51512... ECO_START_NAME=1.2``, in another build
folder, exported 9e51512, built it with its own Makefile in 207 s, found
its final DEF equal to the checksum in ``runs/release_1.2.def.sha256``
(``loddon_tbb/final.def: OK``), and ran sign-off's figure groups on it in
444 s: 23 of 23 figures equal to the record. So an ECO can start from the
release's own commit. CI (``.ci/run`` with an empty HOME) passed its seven
steps at 98c92c7 in 19 minutes, and again at 9e51512.

Not run, or left open
---------------------

* Metal fill and the layout deck's density checks were not run, and the
  SRAMs are black boxes in DRC and LVS.
* Two mutants survive the 1.2 draw, both without effect at the ports: the
  FFT engine gate's test pin stuck at 1, which only keeps that gate open
  (``make check-gate-edges`` shows such a gate, but sign-off's mutant runs
  use the testbench alone), and ``acquisition_abort`` without a reset, as
  in 1.1.
* Acquisition in cruise was not measured for power.
* The testbench's twelve runs took 56 s against sign-off's aim of 40 s.
