Release 2.4
===========

Release 2.4 mends one fault of the 2.3 RTL at the register ring and lays out
both designs again from ``rtl/``, once each. Outlines, pins, bands and feed
points are release 2.3's.

The fault
---------

Release 2.3 made a core reset reach the ring side of the ring crossing
through that side's synchronizer, two or three ``clk_ring`` edges after
``rst_core_n`` falls, but the register block still cleared the telemetry
snapshot words at once. The ring node takes a read value from those words at
the edge that decides the status, and decides not-ready only once its side is
in reset. A read of FREQ_LO decided in that window was acknowledged with
0x00000000 after a snapshot of 0x672E2ED3. The qualified crossing entry for
``u_config_regs.snapshot_words`` ("held stable by the core until the ring node
has seen the acknowledge") was untrue across a core reset, and that entry is
why sign-off's crossings check did not list the path.

The mend: the snapshot words have no reset. A core reset sets a stale flag in
the register block, and the words are cleared, through the telemetry clock
gate, while the flag is set and the ring side's reset is seen low through a
new two-flop synchronizer on ``clk_core`` (``u_config_regs.u_sync_ring_side``,
without a reset of its own). A ring reset alone leaves the words. The other
data held for another domain under a qualified entry (the ring node's held
settings, the FIFO words, the downlink word) have no reset, so nothing else
had the fault. The ring node and every reset assertion are as in 2.3.

Tests
-----

The register ring unit testbench (``tests/unit/infra/tb_ring.sv``, run by
``make unit``) gained 19 telemetry reads across a core reset: FREQ_LO and
FREQ_HI with ``rst_core_n`` falling 1, 25, 60 and 95 ns after the edge that
samples byte 0 (edge *m* - 1) or byte 1 (edge *m*), held 250 ns; two more
held for the shortest 200 ns; and one falling before edge *m* - 1. Each must
be not-ready with its data bytes passed on, or acknowledged with the last
snapshot; telemetry must read 0 once the ring side is released; a ring reset
alone must keep it. Runs of that bench, by the simulator, in the working
checkout:

.. code-block:: text

   2.3 RTL (the bench without the new port), BUTTERFLIES = 1 and 2:
   ERROR: tb_ring.sv:466: read 0x21, core reset 1000 ps after edge m - 1:
     acknowledged with 00000000, expected 672e2ed3
   ring: 264 frames, 3 applies, 18 errors

   mended RTL, BUTTERFLIES = 1 and 2:
   ring: reads across a core reset, 18 acknowledged, 1 not ready
   ring: 264 frames, 3 applies, 0 errors

Two wrong mends were run against the bench: clearing on any ring-side reset
(no stale flag) fails the read after the ring reset alone, and no clear at all
fails the reads of 0 after release. The gating bench's telemetry gate now
passes three edges in the fill after the reset (the clear: two edges before
the core is released, one after), against 0 before.

``make lint`` failed at the start of this work on both designs, because the
cell models that synthesis writes leave out the integrated clock gates; lint
now takes the unit benches' clock gate model and passes on both.

Sign-off from a clean checkout
------------------------------

At commit a7bdcc3 the repository was cloned into a new folder, ``build/``
linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` run.
It built both designs side by side from synthesis to GDS and the hand-off
views, ran the sign-off command on each and then every own check on each, and
exited 0 after 3,389 s on 15 cores. Each design was laid out once; the views
committed at 6adf49d were built from the same inputs in the working checkout,
and sign-off's ``rebuilt`` check found them equal to the ones this run built
(13 of 13 each). From its logs:

.. code-block:: text

   loddon_tbb
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  crossings    21 of 21 items passed, 145 s
   PASS  drc          3 of 3 items passed, 1590 s
   PASS  faults       21 of 21 items passed, 144 s
   figures: synth_cells=42951 die_area_um2=4.754e+06 cell_area_um2=5.4284e+05
            power_mw=77.627 setup_slack_ns=1.4216 hold_slack_ns=0.12277
            cells_power_mw=19.1
   SIGNOFF PASS loddon_tbb: 31 passed; not applicable: frozen, levels, record

   loddon_tbb_dual
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  crossings    21 of 21 items passed, 203 s
   PASS  drc          3 of 3 items passed, 1679 s
   PASS  faults       8 of 8 items passed, 68 s
   figures: synth_cells=47778 die_area_um2=4.8439e+06 cell_area_um2=6.0047e+05
            power_mw=82.428 setup_slack_ns=1.4603 hold_slack_ns=0.12796
            cells_power_mw=22.045
   SIGNOFF PASS loddon_tbb_dual: 31 passed; not applicable: frozen, levels, record

The crossings check takes the new synchroniser entry (from
``u_rst_ring_crossing.stage2`` to ``u_config_regs.u_sync_ring_side.stage1``)
and the snapshot words' qualified entry with its reason across a core reset;
it has 21 items against 2.3's 20. Every own check passed on both designs.

Release runs
------------

In the same checkout, after the sign-off runs, ``signoff run
signoff/NAME.toml --release -j 4`` with its own ``--out`` for each, the two
side by side (1,926 and 1,995 s):

.. code-block:: text

   loddon_tbb
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1795 s
   PASS  faults       24 of 24 items passed, 130 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: frozen, levels

   loddon_tbb_dual
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1932 s
   PASS  faults       9 of 9 items passed, 62 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb_dual: 32 passed; not applicable: frozen, levels

Figures
-------

From the same run (``make check-tree``, ``make check-gating``, ``make
sram-timing``, ``make sram-slew``, ``make check-power``, ``make check-model``,
``make check-scan``) and ``make goals`` in its checkout afterwards. SRAM
figures are estimates (typical-only views, with the 10% derate on their
checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``loddon_tbb`` 2.4 (2.3)
     - ``loddon_tbb_dual`` 2.4 (2.3)
   * - setup at ss, wide / cruise / shift (ns)
     - +1.422 / +2.336 / +11.537 (+1.197 / +2.701 / +11.349)
     - +1.460 / +2.869 / +11.543 (+1.386 / +2.665 / +11.323)
   * - hold, worst at ss / at ff (ns)
     - +0.514 / +0.123 (+0.486 / +0.114)
     - +0.537 / +0.128 (+0.498 / +0.107)
   * - clk_core insertion at ss, wide / cruise / shift; ff (ns)
     - 3.425 / 3.407 / 3.346; 1.238 (3.378 / 3.341 / 3.294; 1.222)
     - 3.412 / 3.386 / 3.327; 1.217 (3.453 / 3.411 / 3.367; 1.246)
   * - clk_core skew at ss / ff (ns)
     - 0.385 / 0.151 (0.369 / 0.133)
     - 0.423 / 0.149 (0.376 / 0.143)
   * - clock-pin slew at tt (ps)
     - 129 (126)
     - 127 (127)
   * - clock gates, worst setup / hold at ss and ff (ns)
     - 26 gates, +4.889 / +0.335 (+4.367 / +0.321)
     - 28 gates, +5.166 / +0.229 (+4.372 / +0.251)
   * - SRAM input setup at ss / hold at ff, bank read at ss, wide (ns)
     - 8.693 / 0.159, 4.386 (8.507 / 0.152, 3.898)
     - 8.781 / 0.183, 4.004 (8.724 / 0.191, 4.441)
   * - SRAM input slew at ss (ns)
     - 0.331 (0.340)
     - 0.351 (0.326)
   * - static IR drop, worst rail
     - 0.26% (0.26%)
     - 0.27% (0.27%)
   * - timing model
     - 280 of 280 port timings
     - 280 of 280
   * - scan chains
     - 935 and 936 flops
     - 1,018 and 1,019 flops
   * - spare flip-flops clocked
     - 65 of 169 (54)
     - 76 of 170 (69)
   * - goals (``make goals``)
     - 15 of 16 met (16)
     - 15 of 16 met (14)

Power by activity at tt, total / cells (mW):

.. list-table::
   :header-rows: 1

   * - Activity
     - ``loddon_tbb`` 2.4 (2.3)
     - ``loddon_tbb_dual`` 2.4 (2.3)
   * - acquisition, wide
     - 77.63 / 19.10 (77.62 / 19.09)
     - 82.43 / 22.04 (82.51 / 22.12)
   * - tracking, wide
     - 68.65 / 12.57 (68.59 / 12.51)
     - 68.63 / 12.54 (68.60 / 12.51)
   * - tracking, cruise
     - 65.39 / 9.30 (65.33 / 9.25)
     - 65.34 / 9.25 (65.35 / 9.26)

Each design misses one goal: insertion at ss in wide against 3.407 ns.
``loddon_tbb``'s latest sink is now the clock pin of SRAM bank 3's port 0
behind its port gate (3.425 ns; branch stage 0.738 ns), where 2.3's was at the
configuration settings registers (3.378 ns). That path has no register of
the changed block on it, so the move comes with the new placement. The
derivative's latest sink is still a transform leaf (3.412 ns, 41 ps earlier
than 2.3's), so it now meets the goal in cruise. The saving in tracking in
wide by the SRAM energy estimate is 3.89 mW on ``loddon_tbb`` and 3.79 mW on
the derivative (goal 3.52 mW). The tree breakdowns are runs/tree_2.4.rst and
runs/tree_2.4_dual.rst, written by ``make tree-breakdown`` in the same
checkout.

Layouts
-------

The final DEFs of that run have the checksums in
``runs/release_2.4.def.sha256`` and
``runs/release_2.4_loddon_tbb_dual.def.sha256``. The pictures
runs/pictures/routed.png and runs/pictures/routed_dual.png are that run's
``layout_routed.png``.

Release 2.4 as the ECO start
----------------------------

With the ECO flow's default start set to release 2.4 (commit bee35f5, tag
``v2.4``), ``make start`` and ``make DESIGN=loddon_tbb_dual start`` side by
side in the working checkout each rebuilt that commit and gave
``loddon_tbb/final.def: OK`` against ``runs/release_2.4.def.sha256`` and
``runs/release_2.4_loddon_tbb_dual.def.sha256``, and ``compare: 23 of 23
figures within tolerance, 23 equal at the record's precision``. The builds
took 140 and 162 s, the sign-off figures 253 and 271 s. Release 2.3 stays
available as a start with ``ECO_START`` and ``ECO_START_NAME=2.3``, with its
checksums.

CI
--

``.ci/run`` in a fresh clone at 7a15c57, started by ``env -i`` with only
``PATH`` and an empty ``HOME``, passed every step (``loddon_tbb: 6 passed,
0 failed``, ``loddon_tbb_dual: 3 passed, 0 failed``) in 417 s on 15 cores.
