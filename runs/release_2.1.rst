Release 2.1
===========

Release 2.1 puts a clock gate on each of the 14 SRAM clock pins of both
designs (26 gates in ``loddon_tbb``, 28 in ``loddon_tbb_dual``), after the
transistor-level estimate of the macros' idle clock energy
(runs/sram_energy_2.1.rst) put the saving in tracking in wide at 3.91 mW.
``loddon_tbb`` gets a new base layout on release 1.3's outline, pins and
bands; the derivative keeps release 2.0's.

First clean run
---------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` at b0bf549 gave SIGNOFF
PASS for the derivative (31 passed, faults 8 of 8) and SIGNOFF FAIL for
``loddon_tbb`` on one check only: faults. The planted faults
``gating_enable_late`` and ``gate_enable_late`` need their clean command to
pass first, and it failed because the gating excerpt in tests/faults/ held
no SRAM port gates. b0d9f2f adds them to the excerpt; the layouts and
every other figure were unchanged.

Sign-off from a clean checkout
------------------------------

At commit 35019dd the repository was cloned into a new folder, ``build/``
linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` run.
It built both designs side by side from synthesis to GDS and the hand-off
views, ran the sign-off command on each and then every own check on each,
and exited 0 after 115 minutes on 15 cores. The renewed
``runs/signoff.csv`` equals the committed one.

.. code-block:: text

   loddon_tbb
   PASS  drc          3 of 3 items passed, 3573 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       21 of 21 items passed, 464 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=42938 die_area_um2=4.754e+06 cell_area_um2=5.4884e+05
            power_mw=77.532 setup_slack_ns=1.4507 hold_slack_ns=0.13093
            cells_power_mw=19.004
   SIGNOFF PASS loddon_tbb: 31 passed; not applicable: frozen, levels, record

   loddon_tbb_dual
   PASS  drc          3 of 3 items passed, 3827 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       8 of 8 items passed, 184 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: bench_fft_cycles=2630 bench_hypotheses=16 synth_cells=48607
            die_area_um2=4.8439e+06 cell_area_um2=6.0251e+05 power_mw=82.686
            setup_slack_ns=1.1838 hold_slack_ns=0.010705 cells_power_mw=22.296
   SIGNOFF PASS loddon_tbb_dual: 31 passed; not applicable: frozen, levels, record

Every own check passed on both designs. From their output:

.. code-block:: text

   loddon_tbb
   26 clock gates in the design, 26 in loddon_tbb.v, 164 checks, 0 faults
   wide   ss   6000 sinks  insertion 3.337 ns  skew 0.375 ns  meets 3.5 and 0.6 ns
   wide   ff   6000 sinks  insertion 1.210 ns  skew 0.142 ns  meets 3.5 and 0.6 ns
   wide   tt   6000 sinks  26 clock gates  clock-pin slew 134 ps  meets 150 ps
   model check: all 280 port timings agree
   0 of 403 pins over 0.500 ns
   PASS  chains balanced within 2%: 934 to 935 flops
   final: tracking in wide, 4096 core cycles: ... bank0_port0 0 ... capture1_port1 0 ... twiddle_port1 0
   power: tracking_wide: cells' power 12.54 mW meets its target of at most 19.15 mW
   model: 9 applies, 98 transforms and 9 handovers agree with the reference model with BUTTERFLIES 1

   loddon_tbb_dual
   28 clock gates in the design, 28 in loddon_tbb.v, 176 checks, 0 faults
   wide   ss   6670 sinks  insertion 3.467 ns  skew 0.451 ns  meets 3.5 and 0.6 ns
   wide   ff   6670 sinks  insertion 1.244 ns  skew 0.159 ns  meets 3.5 and 0.6 ns
   wide   tt   6670 sinks  28 clock gates  clock-pin slew 130 ps  meets 150 ps
   model check: all 280 port timings agree
   0 of 403 pins over 0.500 ns
   PASS  chains balanced within 2%: 1017 to 1018 flops
   power: tracking_wide: cells' power 12.77 mW meets its target of at most 19.15 mW
   model: 9 applies, 98 transforms and 9 handovers agree with the reference model with BUTTERFLIES 2

SRAM timing from the same run (``make sram-timing``; the setup and hold
requirements derated 10% in their pessimistic direction, estimates since
the views are typical only), worst over the seven macros, in ns:

.. code-block:: text

   design           mode  corner  input setup  input hold  bank read
   loddon_tbb       wide  ss            8.910       0.571      4.114
   loddon_tbb       wide  ff           11.196       0.182      5.110
   loddon_tbb_dual  wide  ss            8.908       0.564      4.497
   loddon_tbb_dual  wide  ff           11.199       0.167      5.192

Cruise and shift have the same input hold and more setup and read margin.

Goals
-----

``make goals`` in the same checkout: ``loddon_tbb`` 16 of 16 met;
``loddon_tbb_dual`` 10 of 16. The derivative misses insertion at ss in wide
(3.467 ns) and cruise (3.426 ns) against 3.407 ns, skew at ss in every mode
(0.451 ns against 0.45 ns) and hold at ff in shift (+0.011 ns against
+0.05 ns, at a ring input); runs/clock_tree_2.1.rst has the tree attempts.
Power is in runs/power_2.1.rst.

Layouts
-------

The final DEFs of that run have the checksums in
``runs/release_2.1.def.sha256`` and
``runs/release_2.1_loddon_tbb_dual.def.sha256``, the same as those of the
run at b0bf549. The routed pictures are runs/pictures/routed.png and
runs/pictures/routed_dual.png, from that run's ``layout_routed.png``.

Release runs
------------

In the same checkout, after the sign-off runs, ``signoff run
signoff/NAME.toml --release -j 4`` with its own ``--out`` for each, the two
side by side:

.. code-block:: text

   loddon_tbb
   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  coverage     3 of 3 items passed, 737 s
   PASS  faults       24 of 24 items passed, 358 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: frozen, levels

   loddon_tbb_dual
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 1057 s
   PASS  faults       9 of 9 items passed, 226 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb_dual: 32 passed; not applicable: frozen, levels

Earlier releases rebuilt
------------------------

In the working checkout at 35019dd, one after another beside the release
runs: ``make start`` (release 1.3), ``make ECO_START=a9ce76d
ECO_START_NAME=2.0 start`` and the same with ``DESIGN=loddon_tbb_dual``.
Each gave ``loddon_tbb/final.def: OK`` against its committed checksum and
``compare: 23 of 23 figures within tolerance``; each build took about six
minutes and its sign-off figures about 14.

Release 2.1 as the ECO start
----------------------------

At c8e2ad2, where the ECO flow's default start became release 2.1, in a
checkout with an empty build folder, ``make start`` and ``make
DESIGN=loddon_tbb_dual start`` side by side. Each rebuilt commit 8c309d9
(tag ``v2.1``) and gave ``loddon_tbb/final.def: OK`` against
``runs/release_2.1.def.sha256`` and
``runs/release_2.1_loddon_tbb_dual.def.sha256``, and ``compare: 23 of 23
figures within tolerance, 23 equal at the record's precision``. The builds
took 155 and 172 s, the sign-off figures 296 and 311 s.

CI
--

``.ci/run`` in a fresh clone at 4c76b6d, started by ``env -i`` with only
``PATH`` and an empty ``HOME``, passed every step (``loddon_tbb: 7 passed,
0 failed``, ``loddon_tbb_dual: 3 passed, 0 failed``) in 699 s on 15 cores
with nothing else heavy running. The same run at c8e2ad2 had failed
``ci-unit``: without ``PDK_ROOT`` in the environment, the unit benches'
file lists named the SRAM models under ``/sky130A``. 4c76b6d exports the
Makefile's ``PDK_ROOT``.
