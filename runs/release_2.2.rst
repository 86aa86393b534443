Release 2.2
===========

Release 2.2 re-lays out the derivative, ``loddon_tbb_dual``, with the hold
repair margin of 0.15 ns that ``loddon_tbb`` uses, in place of 0.10 ns.
Release 2.1's derivative held only +0.011 ns at ff in shift, at a ring
input, under the +0.05 ns goal. The RTL, the netlists, the outline, pins,
bands and feed points are release 2.1's. ``loddon_tbb`` is release 2.1's
layout unchanged: its DEF has release 2.1's checksum
(``runs/release_2.2.def.sha256`` equals ``runs/release_2.1.def.sha256``).
The trials that chose the change are in runs/clock_tree_2.1.rst, section
Derivative trials after release 2.1.

Sign-off from a clean checkout
------------------------------

At commit 35c5be0 the repository was cloned into a new folder, ``build/``
linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` run.
It built both designs side by side from synthesis to GDS and the hand-off
views, ran the sign-off command on each and then every own check on each,
and exited 0 after 3,582 s on 15 cores. From its logs:

.. code-block:: text

   loddon_tbb
   PASS  faults       21 of 21 items passed, 161 s
   figures: synth_cells=42938 die_area_um2=4.754e+06 cell_area_um2=5.4884e+05
            power_mw=77.532 setup_slack_ns=1.4507 hold_slack_ns=0.13093
            cells_power_mw=19.004
   SIGNOFF PASS loddon_tbb: 31 passed; not applicable: frozen, levels, record

   loddon_tbb_dual
   PASS  drc          3 of 3 items passed, 1975 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       8 of 8 items passed, 77 s
   figures: bench_fft_cycles=2630 bench_hypotheses=16 synth_cells=48607
            die_area_um2=4.8439e+06 cell_area_um2=6.0078e+05 power_mw=82.645
            setup_slack_ns=1.3567 hold_slack_ns=0.13939 cells_power_mw=22.256
   SIGNOFF PASS loddon_tbb_dual: 31 passed; not applicable: frozen, levels, record

Every own check passed on both designs (``make -k checks`` exited 0 in each
design's run). The renewed ``runs/signoff.csv`` changes only the
derivative's rows: cell area 602,509 to 600,780 um2, cells' power 22.296
to 22.256 mW, hold slack +0.0107 to +0.1394 ns, total power 82.686 to
82.645 mW, setup slack +1.184 to +1.357 ns and wire length 3.010 to
3.017 m. Those of ``loddon_tbb`` are unchanged. The derivative's hand-off
views were committed at 35c5be0 from a build of the same settings, and
sign-off's ``rebuilt`` check found them equal to the ones this run built.

The commits after 35c5be0 change no input of the layouts: the tree
breakdown script and the names of its records, run rows, this record and
the documents.

Release runs
------------

In the same checkout, after the sign-off runs, ``signoff run
signoff/NAME.toml --release -j 4`` with its own ``--out`` for each, the two
side by side (2,005 and 2,129 s):

.. code-block:: text

   loddon_tbb
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  faults       24 of 24 items passed, 152 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: frozen, levels

   loddon_tbb_dual
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 1122 s
   PASS  faults       9 of 9 items passed, 65 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb_dual: 32 passed; not applicable: frozen, levels

Figures of the derivative
-------------------------

From the same run (``make check-tree``, ``make check-gating``, ``make
sram-timing``, ``make check-power``, ``make goals``). SRAM figures are
estimates (typical-only views, with the 10% derate on their checks).

.. code-block:: text

   wide   ss   6670 sinks  insertion 3.462 ns  skew 0.461 ns  meets 3.5 and 0.6 ns
   wide   ff   6670 sinks  insertion 1.240 ns  skew 0.160 ns  meets 3.5 and 0.6 ns
   cruise ss   6670 sinks  insertion 3.422 ns  skew 0.461 ns  meets 3.5 and 0.6 ns
   shift  ss   6670 sinks  insertion 3.372 ns  skew 0.461 ns  meets 3.5 and 0.6 ns
   wide   tt   6670 sinks  28 clock gates  clock-pin slew 127 ps  meets 150 ps
   28 clock gates in the design, 28 in loddon_tbb.v, 176 checks, 0 faults
   model check: all 280 port timings agree

   mode    corner   input setup  input hold   bank read
   wide    ss             8.856       0.647       4.428
   wide    ff            11.185       0.196       5.174

   activity          total  cells  clock  SRAM (estimate)  VPWR drop  VGND drop
   acquisition_wide  82.65  22.26  7.56   60.39            0.27       0.27
   tracking_wide     68.86  12.77  5.52   56.08            0.24       0.24
   tracking_cruise   65.50  9.42   3.41   56.08            0.24       0.24

Setup at ss is +1.357 / +3.182 / +11.350 ns in wide, cruise and shift (2.1:
+1.184 / +2.968 / +11.343); hold is +0.458 ns at ss and +0.139 ns at ff
in every mode (2.1: +0.252 and +0.011). The clock gates keep at least
+4.273 ns of setup and +0.348 ns of hold at ss and ff in every mode. SRAM
input slew at ss is 0.362 ns at most (bar 0.5 ns). The scan chains hold
1,017 and 1,018 flops, and 62 spare flip-flops are clocked, as in 2.1. The
tree's check counts five loads on it besides sinks and tree cells: the
clock monitor and four antenna diodes that the router's repair put on two
branch and two leaf nets (release 2.1: the monitor and one diode).

Goals
-----

``make goals`` in the same checkout: ``loddon_tbb`` 16 of 16 met;
``loddon_tbb_dual`` 11 of 16 (2.1: 10). The hold goal at ff is now met in
every mode (+0.139 ns). The derivative still misses insertion at ss in wide
(3.462 ns) and cruise (3.422 ns) against 3.407 ns, and skew at ss in every
mode (0.461 ns against 0.45 ns, 10 ps more than 2.1's 0.451). The latest
sink is a transform leaf at the end of a 1.7 mm branch net, as in 2.1;
runs/clock_tree_2.1.rst has the trials against it. The cells' power in
tracking, 12.77 and 9.42 mW, is within its goals of 12.79 and 9.47 mW.

The derivative's cells' power in tracking in wide is 0.23 mW above release
2.0's (12.54 mW), a weakness listed since 2.1. The tree breakdown of both
releases (runs/tree_2.0_dual.rst, runs/tree_2.2_dual.rst, each from its
own tracking-in-wide power run) puts it in the clock part, which rose from
5.25 to 5.52 mW while the rest fell by 0.04 mW. The ``clk_core`` tree
takes 0.15 mW of the rise (4.31 to 4.46 mW: 28 gates in place of 14,
+0.030; 293 pads in place of 265, +0.026; leaves +0.047, branches +0.037,
trunk +0.012); the other 0.12 mW is in the clock part outside the tree
cells, which the power run does not split by pin. The tree breakdown of
``loddon_tbb``'s 2.1 layout is runs/tree_2.1.rst.

Layouts
-------

The final DEFs of that run have the checksums in
``runs/release_2.2.def.sha256`` and
``runs/release_2.2_loddon_tbb_dual.def.sha256``. The routed picture of the
derivative is runs/pictures/routed_dual.png, from that run's
``layout_routed.png``; ``loddon_tbb``'s picture is byte for byte 2.1's.

Release 2.2 as the ECO start
----------------------------

With the ECO flow's default start set to release 2.2 (commit f0b3cc5, tag
``v2.2``), ``make start`` and ``make DESIGN=loddon_tbb_dual start`` side by
side in the working checkout each rebuilt that commit and gave
``loddon_tbb/final.def: OK`` against ``runs/release_2.2.def.sha256`` and
``runs/release_2.2_loddon_tbb_dual.def.sha256``, and ``compare: 23 of 23
figures within tolerance, 23 equal at the record's precision``. The builds
took 158 and 174 s, the sign-off figures 263 and 282 s.

CI
--

``.ci/run`` in a fresh clone at e100824, started by ``env -i`` with only
``PATH`` and an empty ``HOME``, passed every step (``loddon_tbb: 7 passed,
0 failed``, ``loddon_tbb_dual: 3 passed, 0 failed``) in 611 s on 15 cores.
