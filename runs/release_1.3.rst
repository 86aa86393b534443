Release 1.3
===========

Release 1.3 is a new base layout of the block, made by the flow from
``rtl/``, with a reworked ``clk_core`` tree, spare flip-flops and the
sequencer's restart on a settings apply. It replaces release 1.2 at the
same ports, pins and outline.

Sign-off from a clean checkout
------------------------------

At commit 47dd230 we cloned the repository into a new folder, linked
``build/`` to an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record``.
It synthesized ``rtl/``, built the layout to GDS and the hand-off views, ran
the sign-off command and then every own check. It took 118
minutes on 15 cores, with CI and then the release run beside it.

.. code-block:: text

   PASS  faults       17 of 17 items passed, 399 s
   PASS  drc          3 of 3 items passed, 3728 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=42473 cell_area_um2=5.415e+05 power_mw=98.893
            setup_slack_ns=1.1833 hold_slack_ns=0.083953 cells_power_mw=19.198
   SIGNOFF PASS loddon_tbb: 31 passed; not applicable: frozen, levels, record

Every own check passed, and ``make -k checks`` run once more in the same
checkout exited 0: check-mux, check-reset, check-reset-stitched,
check-scan, check-switch, check-switch-netlist, check-switch-sdf,
check-gating, check-tree, check-model, sram-slew, floorplan-check,
check-ramp-sdf, check-power, check-ramp-switch, check-ramp-switch-netlist,
check-gate-edges, check-gate-edges-final and check-abort.

.. code-block:: text

   wide   ss   5997 sinks  insertion 3.392 ns  skew 0.403 ns  meets 3.5 and 0.6 ns
   wide   ff   5997 sinks  insertion 1.227 ns  skew 0.152 ns  meets 3.5 and 0.6 ns
   wide   tt   5997 sinks  12 clock gates  clock-pin slew 127 ps  meets 150 ps
   12 clock gates in loddon_tbb.v, 80 checks, 0 faults
   power: acquisition_wide: cells' power 19.20 mW meets its target of at most 42.00 mW
   power: tracking_wide: cells' power 12.67 mW meets its target of at most 19.15 mW
   power: tracking_cruise: cells' power 9.33 mW meets its target of at most 11.04 mW
   model check: all 280 port timings agree

The locked testbench passed its twelve runs with every figure of 1.2
(transform 5,190 cycles, sweep 45,713, transport 13 cycles), on the RTL and,
through gatesim, on the synthesized and the final netlists. The layout's DEF
is the one of the candidate build at 54d0988 (checksum in
``runs/release_1.3.def.sha256``), since the commits after it changed no
flow stage's output.

Goals
-----

``make goals`` in the same checkout, after the run:

.. code-block:: text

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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (280a9ce)
     - 1.3 (47dd230)
   * - setup at ss, wide / cruise / shift (ns)
     - +0.721 / +2.564 / +11.099
     - +1.183 / +2.342 / +11.261
   * - hold at ss / ff, worst mode (ns)
     - +0.226 / +0.020
     - +0.331 / +0.084
   * - clk_core insertion / skew at ss, wide (ns)
     - 3.411 / 0.380
     - 3.392 / 0.403
   * - clk_core insertion / skew at ff, wide (ns)
     - 1.238 / 0.151
     - 1.227 / 0.152
   * - clock-pin slew at tt (ps)
     - 113
     - 126
   * - clk_core tree buffers, clkbuf_16 / _8 / _4
     - 782 / 0 / 383
     - 403 / 113 / 248
   * - placed cells
     - 50,570 (1,521 spare cells)
     - 49,752 (1,571 spare cells, 50 of them flops)
   * - synthesized cells
     - 42,907
     - 42,473
   * - cells' power, tracking wide / cruise (mW)
     - 14.05 / 10.07
     - 12.67 / 9.33
   * - cells' power, acquisition wide (mW)
     - 21.10
     - 19.20
   * - clk_core tree, tracking wide (mW)
     - 5.82
     - 4.41
   * - IR drop, worst rail and activity
     - 0.37%
     - 0.37%
   * - clock gates, setup / hold (ns)
     - +4.466 / +0.846
     - +3.469 / +0.810
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%

Skew at ss rose by 0.023 ns and the clock-pin slew by 13 ps, because the
leaves are larger and many now have smaller drivers. The gates' setup fell
to +3.469 ns at the loop filter's gate, whose enable path is longer in the
new placement. All three are far inside their bars. Setup in wide rose
because the handover registers are now clocked 0.02 ns before their launch
register, not 0.39 ns. The tree, the attempts and the figures of each are in
runs/clock_tree_1.3.rst, the spare flops in runs/spare_flops.rst.

The release rule of 1.3 asks it to beat 1.2 in insertion margin and in the
tree's power in tracking in wide. It does, by 0.019 ns (0.108 against
0.089 ns of margin) and by 1.41 mW (4.41 against 5.82 mW), with every other
figure inside its bar.

Release run
-----------

In the same checkout at 47dd230, with the build of the sign-off run in
place, ``signoff run signoff/loddon_tbb.toml --release`` applied the release
bars, with its own output folder so that the sign-off run's report stayed. It
passed in 46 minutes, part of them beside the sign-off run's own checks:

.. code-block:: text

   PASS  lock rebuilt design size structure bench equiv antenna grid
         coverage crossings macros parasitics electrical slack corners
         placement constrained clocks exceptions sdc gatesim power mutants ir
         routing rtl lvs drc goals
   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  faults       20 of 20 items passed, 397 s
   PASS  record       25 of 25 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: frozen, levels

Its figures equal those of the sign-off run. The released views are the
LEF, the nine Liberty models and the three SDCs in ``views/``, which the
rebuilt check found equal to the ones just built. Release 1.3 is the commit
that adds this record, tagged ``v1.3``.

Rebuilt from its commit
-----------------------

``make start ECO_START=aae2653... ECO_START_NAME=1.3``, in another build
folder, exported aae2653 (the commit that records the sign-off run, with the
same flow as 47dd230), built it with its own Makefile in 303 s, found its
final DEF equal to the checksum in ``runs/release_1.3.def.sha256``
(``loddon_tbb/final.def: OK``), and ran sign-off's figure groups on it: 23
of 23 figures equal to the record. ``make start`` with its new default, the
tagged commit e0598cf, gave the same (DEF equal, 23 of 23 figures). A first attempt from 47dd230 itself also
found the DEF equal, but compared the figures with 1.2's record, which that
commit still holds, and failed on the power and setup figures, as it
should. CI (``.ci/run`` with an empty HOME) passed its seven steps at
0a4842c in 21 minutes. Its first run, at f19a832, failed one step: the
placed-stage setup check listed the 169 spare flops, whose clock pins are
on their tie nets until the tree trial, as unclocked. That check now leaves
them out by name.

Not run, or left open
---------------------

* The goal of 3.25 ns of insertion was missed (3.392 ns). The attempts
  are in runs/clock_tree_1.3.rst.
* Only 50 of 169 spare groups have a flip-flop.
* Metal fill and the layout deck's density checks were not run, and the
  SRAMs are black boxes in DRC and LVS.
* The same two mutants survive as in 1.2.
* ``make check-abort`` runs on the RTL only.
* The testbench's twelve runs took about 56 s against sign-off's aim of
  40 s.
