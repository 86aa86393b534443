Release 2.3
===========

Release 2.3 mends four faults of the 2.2 RTL at the pins and registers and
lays out both designs again from ``rtl/``. Outlines, pins, bands and feed
points are release 2.2's.

* An APPLY with bits 1 and 3 set (load and abort) loaded the loop state,
  because the register block pulsed the load for bit 1 whatever bit 3 said.
  Bit 1 is now masked by bit 3.
* TRANSPORT read 255 after a mode switch while tracking. A switch squashes
  the phase detector without a load, and the loop filter's transport count
  never ended. A squash now ends it.
* A start or a restart by settings during a dechirp pass loaded CENTER_FREQ
  and rate 0 only with the capture, up to 400 cycles later, and an abort in
  that time kept the old state. START now loads in its first cycle.
* A reset that is not a domain's own was cleared into the other side's
  reset synchronizer at once, so its assertion reached that side's
  registers at any point of their clock cycle: the ADC drop count (core
  reset), the front end's gap count and the carrier NCO (ADC reset), the
  ring node's frame state (core reset) and the turnaround's pending word
  (downlink reset). That reset now enters the synchronizer as data. The
  FIFO's read side takes the ADC reset on a falling first stage, so that
  it is in reset by the edge at which the write pointer's synchronizer can
  show the jump to zero, and the ADC port counts the samples stored while
  a core reset passes its synchronizer as drops.

Each fault has a case in ``make check-abort`` or a check of its own, seen to
fail on the 2.2 RTL (design review, rows 91 to 95, and checks/README.rst).

The narrowed crossing waiver
----------------------------

The crossing waiver's reset entry took every reset crossing of the four pins.
It is now one entry per pin, naming only the synchronizers whose logic that
pin clears entirely, with synchroniser entries for the resets that enter as
data. ``signoff run signoff/loddon_tbb.toml --only crossings`` with the
narrowed reset entries, on release 2.2's layout rebuilt by ``make start``
(``-D build=build/release_2.2/build``):

.. code-block:: text

   FAIL  crossings    16 of 18 items passed, 41 s
     fail unlisted/wide: 6 crossings with no [[crossing]] entry: rst_core_n
     (asynchronous) to u_rst_fifo_wr.stage2 (clk_adc), rst_core_n (asynchronous)
     to u_rst_ring_crossing.stage2 (clk_ring), rst_dac_n (asynchronous) to
     u_rst_dac_crossing.stage2 (clk_core).

That run still had an entry for ``rst_adc_n`` into ``u_rst_fifo_rd``, since
removed. On the mended RTL the check passes with 20 of 20 items on both
designs. The locked testbench counts the drops across a core reset
mid-traffic: with the synchronous assertion alone it read 79 against 81, and
the late drops mend that. A synchronous read side with a rising first stage
passed the locked testbench too, but its synchronizer could lose the race
against the write pointer's, which no zero-delay simulation shows, so the
falling first stage rests on reasoning, not on a run.

Sign-off from a clean checkout
------------------------------

The first clean run, at a8b678c, gave SIGNOFF PASS for both designs, but
``make check-tree`` failed on the derivative at 3.592 ns of insertion at ss
against 3.5 ns. runs/clock_tree_2.3.rst has the cause and the trials; the
derivative now pads leaves more than 0.35 ns ahead, in place of 0.30 ns.

At commit c4f93f8 the repository was cloned into a new folder, ``build/``
linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` run.
It built both designs side by side from synthesis to GDS and the hand-off
views, ran the sign-off command on each and then every own check on each,
and exited 0 after 4,100 s on 15 cores. From its logs:

.. code-block:: text

   loddon_tbb
   PASS  crossings    20 of 20 items passed
   PASS  faults       21 of 21 items passed, 249 s
   figures: synth_cells=42478 die_area_um2=4.754e+06 cell_area_um2=5.4469e+05
            power_mw=77.62 setup_slack_ns=1.1972 hold_slack_ns=0.11446
            cells_power_mw=19.088
   SIGNOFF PASS loddon_tbb: 31 passed; not applicable: frozen, levels, record

   loddon_tbb_dual
   PASS  crossings    20 of 20 items passed
   PASS  drc          3 of 3 items passed, 2212 s
   PASS  faults       8 of 8 items passed, 105 s
   figures: bench_fft_cycles=2630 bench_hypotheses=16 synth_cells=47740
            die_area_um2=4.8439e+06 cell_area_um2=6.0568e+05 power_mw=82.506
            setup_slack_ns=1.3856 hold_slack_ns=0.10748 cells_power_mw=22.12
   SIGNOFF PASS loddon_tbb_dual: 31 passed; not applicable: frozen, levels, record

Every own check passed on both designs. Sign-off's ``rebuilt`` check found
the committed views equal to the ones the run built (13 of 13 each). The
commits after c4f93f8 change no input of the layouts: records, documents and
the ECO start.

Release runs
------------

In the same checkout, after the sign-off runs, ``signoff run
signoff/NAME.toml --release -j 4`` with its own ``--out`` for each, the two
side by side (2,090 and 2,309 s):

.. code-block:: text

   loddon_tbb
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  faults       24 of 24 items passed, 170 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: frozen, levels

   loddon_tbb_dual
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2152 s
   PASS  faults       9 of 9 items passed, 83 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS loddon_tbb_dual: 32 passed; not applicable: frozen, levels

Figures
-------

From the same run (``make check-tree``, ``make check-gating``, ``make
sram-timing``, ``make sram-slew``, ``make check-power``, ``make check-model``,
``make check-scan``, ``make goals``). SRAM figures are estimates
(typical-only views, with the 10% derate on their checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``loddon_tbb`` 2.3 (2.2)
     - ``loddon_tbb_dual`` 2.3 (2.2)
   * - setup at ss, wide / cruise / shift (ns)
     - +1.197 / +2.701 / +11.349 (+1.451 / +2.855 / +11.344)
     - +1.386 / +2.665 / +11.323 (+1.357 / +3.182 / +11.350)
   * - hold, worst at ss / at ff (ns)
     - +0.486 / +0.114 (+0.501 / +0.131)
     - +0.498 / +0.107 (+0.458 / +0.139)
   * - clk_core insertion at ss, wide / cruise / shift; ff (ns)
     - 3.378 / 3.341 / 3.294; 1.222 (3.337 / 3.296 / 3.250; 1.210)
     - 3.453 / 3.411 / 3.367; 1.246 (3.462 / 3.422 / 3.372; 1.240)
   * - clk_core skew at ss / ff (ns)
     - 0.369 / 0.133 (0.375 / 0.142)
     - 0.376 / 0.143 (0.461 / 0.160)
   * - clock-pin slew at tt (ps)
     - 126 (134)
     - 127 (127)
   * - clock gates, worst setup / hold at ss and ff (ns)
     - 26 gates, +4.367 / +0.321 (+4.337 / +0.337)
     - 28 gates, +4.372 / +0.251 (+4.273 / +0.348)
   * - SRAM input setup at ss / hold at ff, bank read at ss, wide (ns)
     - 8.507 / 0.152, 3.898 (8.910 / 0.182, 4.114)
     - 8.724 / 0.191, 4.441 (8.856 / 0.196, 4.428)
   * - SRAM input slew at ss (ns)
     - 0.340 (0.319)
     - 0.326 (0.362)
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
     - 54 of 169 (53)
     - 69 of 170 (62)
   * - goals (``make goals``)
     - 16 of 16 met
     - 14 of 16 met (11)

Power by activity at tt, total / cells (mW):

.. list-table::
   :header-rows: 1

   * - Activity
     - ``loddon_tbb`` 2.3 (2.2)
     - ``loddon_tbb_dual`` 2.3 (2.2)
   * - acquisition, wide
     - 77.62 / 19.09 (77.53 / 19.00)
     - 82.51 / 22.12 (82.65 / 22.26)
   * - tracking, wide
     - 68.59 / 12.51 (68.62 / 12.54)
     - 68.60 / 12.51 (68.86 / 12.77)
   * - tracking, cruise
     - 65.33 / 9.25 (65.37 / 9.29)
     - 65.35 / 9.26 (65.50 / 9.42)

The derivative misses only its insertion goal of 3.407 ns at ss in wide and
cruise (3.453 and 3.411 ns); its skew goal is met in every mode. Its cells'
power in tracking in wide is now 12.51 mW, below release 2.0's 12.54 mW, so
the rise that releases 2.1 and 2.2 had is gone with the smaller pad count.
The saving in tracking in wide by the SRAM energy estimate is 3.95 mW on
``loddon_tbb`` and 3.82 mW on the derivative (goal 3.52 mW). The tree
breakdowns are runs/tree_2.3.rst and runs/tree_2.3_dual.rst, written by
``make tree-breakdown`` in the same checkout.

Layouts
-------

The final DEFs of that run have the checksums in
``runs/release_2.3.def.sha256`` and
``runs/release_2.3_loddon_tbb_dual.def.sha256``. The pictures
runs/pictures/routed.png and runs/pictures/routed_dual.png are that run's
``layout_routed.png``.

The SRAM hold derate, tried again
---------------------------------

With sign-off 1.6d on ``loddon_tbb``'s layout of a8b678c, the SRAM hold
uncertainty was replaced by ``set_timing_derate -early -cell_check 0.90`` on
the SRAM cells and ``signoff run --only sdc`` run. It still fails in every
mode, as in release 2.2, so the uncertainty stays:

.. code-block:: text

   FAIL  sdc          31 of 34 items passed, 257 s
     fail derate/wide: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check,
     sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 10%

Release 2.3 as the ECO start
----------------------------

With the ECO flow's default start set to release 2.3 (commit e4b7b94, tag
``v2.3``), ``make start`` and ``make DESIGN=loddon_tbb_dual start`` side by
side in the working checkout each rebuilt that commit and gave
``loddon_tbb/final.def: OK`` against ``runs/release_2.3.def.sha256`` and
``runs/release_2.3_loddon_tbb_dual.def.sha256``, and ``compare: 23 of 23
figures within tolerance, 23 equal at the record's precision``. The builds
took 163 and 201 s, the sign-off figures 293 and 329 s.

CI
--

``.ci/run`` in a fresh clone at 02f1183, started by ``env -i`` with only
``PATH`` and an empty ``HOME``, passed every step (``loddon_tbb: 6 passed,
0 failed``, ``loddon_tbb_dual: 3 passed, 0 failed``) in 442 s on 15 cores.
The ECO flow's worked example is no longer one of its steps.
``make ci-eco``, now outside CI, ran in the working checkout at 1022d18 and
exited 0 through global route in 246 s.
