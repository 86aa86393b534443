Release 2.0
===========

Release 2.0 holds two designs of the same RTL: ``loddon_tbb``, release
1.3's layout unchanged, and the derivative ``loddon_tbb_dual`` with two
butterflies on an outline of its own. Each is signed off against its own
limits, and every own check runs on both.

Sign-off from a clean checkout
------------------------------

At commit a82d28e we cloned the repository into a new folder, linked
``build/`` to an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record``.
It built both designs side by side, each from synthesis to GDS and the
hand-off views, ran the sign-off command on each and then every own check on
each. The sign-off runs ended 94 minutes after the start and the own checks
145 minutes after it, on 15 cores, with CI and then the release
runs beside them.

.. code-block:: text

   loddon_tbb
   PASS  drc          3 of 3 items passed, 4158 s
   PASS  faults       18 of 18 items passed, 585 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=42473 die_area_um2=4.754e+06 power_mw=98.893
            setup_slack_ns=1.1833 hold_slack_ns=0.083953 cells_power_mw=19.198
   SIGNOFF PASS loddon_tbb: 31 passed; not applicable: frozen, levels, record

   loddon_tbb_dual
   PASS  drc          3 of 3 items passed, 4380 s
   PASS  faults       3 of 3 items passed, 83 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: bench_fft_cycles=2630 bench_sweep_cycles=50465 bench_hypotheses=16
            bench_butterflies=2 synth_cells=47832 die_area_um2=4.8439e+06
            power_mw=101.77 setup_slack_ns=1.1885 hold_slack_ns=0.093891
            cells_power_mw=22.057
   SIGNOFF PASS loddon_tbb_dual: 31 passed; not applicable: frozen, levels, record

The renewed ``runs/signoff.csv`` equals the committed one for both designs.

Every own check passed on both designs, and ``make signoff`` exited 0:
check-mux, check-reset, check-reset-stitched, check-scan, check-switch,
check-switch-netlist, check-switch-sdf, check-gating, check-tree,
check-model, sram-slew, floorplan-check, check-ramp-sdf, check-power,
check-power-sources, check-ramp-switch, check-ramp-switch-netlist,
check-gate-edges, check-gate-edges-final and check-abort. From the
derivative's:

.. code-block:: text

   scan chain 0: length 1017 expected, marker after 1017 shifts, 0 wrong and 0 unknown bits
   scan chain 7: length 1018 expected, marker after 1018 shifts, 0 wrong and 0 unknown bits
   14 clock gates in the design, 14 in loddon_tbb.v, 92 checks, 0 faults
   wide   ss   6676 sinks  insertion 3.407 ns  skew 0.426 ns  meets 3.5 and 0.6 ns
   wide   ff   6676 sinks  insertion 1.234 ns  skew 0.172 ns  meets 3.5 and 0.6 ns
   wide   tt   6676 sinks  14 clock gates  clock-pin slew 138 ps  meets 150 ps
   model check: all 280 port timings agree
   0 of 403 pins over 0.500 ns
   power: tracking_wide: cells' power 12.54 mW meets its target of at most 19.15 mW
   power: tracking_cruise: cells' power 9.28 mW meets its target of at most 11.04 mW
   power sources: signoff/loddon_tbb_dual.power_sources.toml holds the feed points of this design's grid
   model: 9 applies, 98 transforms and 9 handovers agree with the reference model with BUTTERFLIES 2

``loddon_tbb``'s own checks gave release 1.3's figures (insertion 3.392 ns,
skew 0.403 ns, cells' power 19.20, 12.67 and 9.33 mW, 280 of 280 port
timings).

Regression check and layouts
----------------------------

``loddon_tbb``'s final DEF in that run has release 1.3's checksum
(``runs/release_1.3.def.sha256``, copied as ``runs/release_2.0.def.sha256``),
as it had after every change of this release, and its figures equal release
1.3's record. The derivative's DEF is the one of its first full sign-off at
d1f53c1, since no later commit changed a flow stage's output; its checksum is
in ``runs/release_2.0_loddon_tbb_dual.def.sha256``.

Release commit and rebuild
--------------------------

Release 2.0 is commit a9ce76d (tag ``v2.0``), which holds this record. It
adds one fix after the sign-off commit: the Makefile's guard on the build
folder, which stopped ``make start`` on an exported release and changes no
build output. ``make ECO_START=a9ce76d ECO_START_NAME=2.0 start``, with and
without ``DESIGN=loddon_tbb_dual``, rebuilt each design from that commit in
about 4.5 minutes, with the DEF checksums of ``runs/release_2.0.def.sha256``
and ``runs/release_2.0_loddon_tbb_dual.def.sha256`` and 23 of 23 sign-off
figures equal to the record. The ECO flow's default start stays release 1.3
for ``loddon_tbb``.

Release runs
------------

In the same checkout, after each design's sign-off run, ``signoff run
signoff/NAME.toml --release`` with its own ``--out``:

Both were started as each sign-off run ended and took about an hour each,
beside the own checks:

.. code-block:: text

   loddon_tbb
   PASS  rebuilt      13 of 13 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  faults       21 of 21 items passed, 315 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: frozen, levels

   loddon_tbb_dual
   PASS  rebuilt      13 of 13 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  faults       3 of 3 items passed, 22 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb_dual: 32 passed; not applicable: frozen, levels

``loddon_tbb``'s faults include the three planted only at a release. A
release run leaves out the derivative's extra bench, so its coverage there is
99.7% of lines and 98.4% of branches (99.8% and 98.6% with the bench), and
``loddon_tbb``'s is 99.8% and 98.6%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``loddon_tbb`` 1.3 and 2.0
     - ``loddon_tbb_dual`` 2.0
   * - transform cycles, hypotheses per sweep
     - 5,190, 8
     - 2,630, 16
   * - sweep cycles
     - 45,713
     - 50,465
   * - synthesized cells, placed cells
     - 42,473, 49,752
     - 47,832, 55,085
   * - die (mm2)
     - 4.754
     - 4.844
   * - setup at ss, wide / cruise / shift (ns)
     - +1.183 / +2.342 / +11.261
     - +1.189 / +3.134 / +11.537
   * - hold at ff (ns)
     - +0.084
     - +0.094
   * - insertion at ss, wide (ns); skew at ss (ns)
     - 3.392; 0.403
     - 3.407; 0.426
   * - cells' power in tracking, wide / cruise (mW)
     - 12.67 / 9.33
     - 12.54 / 9.28
   * - cells' power in acquisition, wide (mW)
     - 19.20
     - 22.06
   * - IR drop, worst rail
     - 0.37%
     - 0.37%
   * - clock gates, scan chains
     - 12; 8 of 934 to 935
     - 14; 8 of 1,017 to 1,018
   * - spare groups with a flip-flop
     - 50 of 169
     - 61 of 170

Not run
-------

Metal fill and the deck's
density checks were not run, and the SRAMs stay black boxes in DRC and LVS.
CI passed at a82d28e (7 of 7 steps for ``loddon_tbb``, 3 of 3 for the
derivative) in 41 minutes, with both clean sign-off runs beside it, and
again at 51bd843 in 19 minutes with nothing else running.
