Runs
====

One row per run that decided something. Slacks are at ss_100C_1v60 in
wide mode unless the row says otherwise, and every SRAM timing figure is an
estimate (typical-only Liberty with a 10% derate).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2, cells)
     - record
   * - synthesis, BUTTERFLIES 2
     - 2a9555b
     - synthesis
     - n/a (ideal clocks, no wires)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.478
     - sizing.rst
   * - synthesis, BUTTERFLIES 1
     - 2a9555b
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.432
     - sizing.rst
   * - placement, one butterfly
     - c703d5a
     - detailed placement
     - -0.160 (ideal clocks)
     - -0.160
     - -0.050 (monitor output, ideal clocks)
     - n/a
     - n/a
     - 0.496
     - sizing.rst
   * - clock-tree trial, first trunk
     - 6cb89c8
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.496
     - clock_tree.rst
   * - first full pass
     - 3ef8de2 (tree script of c3eb051)
     - routed GDS, sign-off
     - +0.984
     - 0
     - -0.691 (shift, ss)
     - 0
     - 0 router markers
     - 0.496
     - signoff_first.rst
   * - second back-end round
     - 49522a2
     - routed GDS, sign-off subsets
     - +1.624
     - 0
     - +0.057 (shift, ff)
     - 0
     - 0 router markers
     - 0.496
     - backend_second.rst
   * - second full sign-off
     - 3edcd44
     - routed GDS, full sign-off
     - +1.353
     - 0
     - +0.086 (shift, ff)
     - 0
     - 21 (npc.2, deck)
     - 0.521
     - signoff_second.rst
   * - third full sign-off
     - acdf7c3
     - routed GDS, SIGNOFF PASS
     - +1.281
     - 0
     - +0.047 (shift, ff)
     - 0
     - 0
     - 0.529
     - signoff_final.rst
   * - closure run, clean checkout
     - 413b8a1
     - routed GDS, SIGNOFF PASS, own checks pass
     - +1.905
     - 0
     - +0.052 (shift, ff)
     - 0
     - 0
     - 0.528
     - signoff_closure.rst
   * - closure run repeated after the testbench change
     - a36ba54
     - routed GDS, SIGNOFF PASS, own checks pass
     - +1.905
     - 0
     - +0.052 (shift, ff)
     - 0
     - 0
     - 0.528
     - signoff_closure.rst
   * - release 1.1: ramp ECO on the rebuilt 1.0 layout, from a clean checkout
     - 845c8cf
     - routed GDS, SIGNOFF PASS with frozen, own checks pass
     - +1.042
     - 0
     - +0.052 (shift, ff)
     - 0
     - 0
     - 0.529
     - release_1.1_eco.rst
   * - release 1.1, release bars
     - 4b1332c
     - SIGNOFF PASS --release, faults 13 of 13, rebuilt 14 of 14, record 24 of 24
     - +1.042
     - 0
     - +0.052 (shift, ff)
     - 0
     - 0
     - 0.529
     - release_1.1.rst
   * - release 1.2: clock gating on a new base layout, from a clean checkout
     - 280a9ce
     - routed GDS, SIGNOFF PASS, own checks pass
     - +0.721
     - 0
     - +0.020 (shift, ff)
     - 0
     - 0
     - 0.549
     - release_1.2.rst
   * - release 1.2, release bars
     - 9e51512
     - SIGNOFF PASS --release, faults 16 of 16, rebuilt 13 of 13, record 25 of 25
     - +0.721
     - 0
     - +0.020 (shift, ff)
     - 0
     - 0
     - 0.549
     - release_1.2.rst
   * - tree trial, wide-wire rule on the upper clock nets (1.2 RTL)
     - 22f1550 + rule
     - routed, make check-tree
     - not timed
     - not timed
     - not timed
     - 0
     - not read
     - not read
     - clock_tree_1.3.rst (3.881 ns insertion)
   * - tree trial, double spacing on the upper clock nets (1.2 RTL)
     - 22f1550 + rule
     - routed, make check-tree
     - not timed
     - not timed
     - not timed
     - 0
     - not read
     - not read
     - clock_tree_1.3.rst (3.411 ns)
   * - tree, leaves sized to load, balance by smaller drivers (1.2 RTL)
     - 22f1550 + flow
     - routed, sign-off slack
     - +0.873
     - 0
     - +0.059 (shift, ff)
     - 0
     - not read
     - not read
     - clock_tree_1.3.rst (3.403 ns, slew 208 ps at tt)
   * - tree, and leaves of 40 sinks or 100 fF (1.2 RTL)
     - 22f1550 + flow
     - routed, sign-off slack, tracking power
     - +0.796
     - 0
     - +0.048 (shift, ff)
     - 0
     - not read
     - not read
     - clock_tree_1.3.rst (3.320 ns, 4.40 mW)
   * - tree, sequencer's gate in place of a tap (1.2 RTL)
     - 22f1550 + flow
     - routed, make check-tree
     - not timed
     - not timed
     - not timed
     - 0
     - not read
     - not read
     - clock_tree_1.3.rst (3.587 ns)
   * - release 1.3 candidate
     - 54d0988
     - routed, sign-off slack, make check-power
     - +1.183
     - 0
     - +0.084 (shift, ff)
     - 0
     - not read
     - not read
     - clock_tree_1.3.rst, tree_1.3.rst
   * - release 1.3, make signoff from a clean checkout
     - 47dd230
     - SIGNOFF PASS, faults 17 of 17, every own check
     - +1.183
     - 0
     - +0.084 (shift, ff)
     - 0
     - 0
     - 0.541
     - release_1.3.rst

   * - loddon_tbb_dual, first placement (1.3 settings, second butterfly behind the first unit's gates)
     - d2c6407
     - routed, sign-off slack, make check-tree
     - +1.392
     - 0
     - +0.037 (shift, ff)
     - 4 tracks at global route
     - 0 (router)
     - 0.565 at placement
     - placement_2.0_dual.rst; tree 3.517 ns, over the bar
   * - loddon_tbb_dual, own gates on trunk nets
     - f01d0dc
     - routed, make check-tree
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
     - clock_tree_2.0.rst (3.573 ns, 170 ps)
   * - loddon_tbb_dual, gates at trunk places, leaves halved across macros
     - 391c6de
     - routed, sign-off slack, make check-tree
     - +1.189
     - 0
     - +0.094 (wide, ff)
     - 4 tracks at global route
     - 0 (router)
     - not read
     - clock_tree_2.0.rst (3.407 ns, 0.426 ns, 138 ps)
   * - loddon_tbb_dual, full sign-off of the routed layout
     - d1f53c1
     - SIGNOFF PASS, 31 passed, faults 3 of 3
     - +1.189
     - 0
     - +0.094 (wide, ff)
     - 4 tracks at global route
     - 0
     - 0.601
     - release_2.0.rst
   * - loddon_tbb, sign-off after the two-design change (DEF equal to 1.3's)
     - f01d0dc (own checks at 391c6de)
     - SIGNOFF PASS, 32 passed, faults 18 of 18, record 25 of 25, every own check
     - +1.183
     - 0
     - +0.084 (shift, ff)
     - 0
     - 0
     - 0.541
     - release_2.0.rst
   * - SRAM clock energy, kit netlists in ngspice (control logic and input flops)
     - 4a87811
     - transistor-level estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sram_energy_2.1.rst (6.86 and 7.19 pJ a cycle; 3.91 mW saving in tracking in wide)

   * - loddon_tbb, SRAM port gates, repair margins 0.05 / 0.10
     - 7aaf7e9
     - routed, sign-off timing
     - +0.730 (flow, extracted)
     - 0
     - -0.018 (shift, ff, a ring input)
     - not read
     - 0 (router)
     - not read
     - clock_tree_2.1.rst (3.323 ns, 0.378 ns)

   * - loddon_tbb_dual, SRAM port gates, repair margin 0.05
     - 7aaf7e9
     - routed, sign-off timing
     - +0.898
     - 0
     - +0.010 (shift, ff); sdc failed on the early check derate
     - not read
     - 0 (router)
     - not read
     - clock_tree_2.1.rst (3.483 ns, 0.443 ns)

   * - both designs, repair margin 0.60 (0.15 hold on loddon_tbb)
     - a6bfa85 + settings
     - routed, flow timing
     - +1.417 / +1.772
     - 0
     - +0.077 / +0.032 (ff)
     - not read
     - 0 (router)
     - not read
     - clock_tree_2.1.rst (skew 0.459 / 0.478 ns, dropped)

   * - both designs, repair margin 0.30, ports buffered after repair
     - aecc6f2
     - routed, sign-off slack and electrical
     - +1.451 / +1.184
     - 0
     - +0.131 / +0.011 (shift, ff)
     - not read
     - 0 (router)
     - not read
     - clock_tree_2.1.rst (3.337 / 3.467 ns, 0.375 / 0.451 ns)

   * - clean make signoff, both designs
     - b0bf549
     - loddon_tbb SIGNOFF FAIL (faults: stale gating excerpt), derivative SIGNOFF PASS 31, faults 8 of 8
     - +1.451 / +1.184
     - 0
     - +0.131 / +0.011 (shift, ff)
     - see the release record
     - 0
     - 0.549 / 0.603 (cells)
     - release_2.1.rst

   * - clean make signoff from a fresh clone, both designs (release 2.1)
     - 35019dd
     - SIGNOFF PASS, 31 passed each, faults 21 of 21 and 8 of 8; release runs 32 passed
     - +1.451 / +1.184
     - 0
     - +0.131 / +0.011 (shift, ff)
     - see the release record
     - 0
     - 0.549 / 0.603 (cells)
     - release_2.1.rst

   * - derivative trials after 2.1: feeder-weighted branch split (two), hold margin 0.15, hold margin with pad thresholds 0.27 and 0.25
     - c8e2ad2 + settings
     - routed, make check-tree; sign-off slack and check-power on two
     - +1.357 (hold margin 0.15) / +1.864 (with pads at 0.27)
     - 0
     - +0.139 / +0.118 (ff)
     - not read
     - 0 (router)
     - not read
     - clock_tree_2.1.rst (insertion 3.462 to 3.475 ns in every trial)

   * - clean make signoff from a fresh clone, both designs (release 2.2: the derivative with hold margin 0.15)
     - 35c5be0
     - SIGNOFF PASS, 31 passed each, faults 21 of 21 and 8 of 8, every own check
     - +1.451 / +1.357
     - 0
     - +0.131 / +0.139 (ff)
     - see the release record
     - 0
     - 0.549 / 0.601 (cells)
     - release_2.2.rst

   * - crossings with the narrowed reset waiver, release 2.2's layout rebuilt by make start
     - 22c7adf + waiver
     - sign-off crossings check: FAIL, 16 of 18 (core reset into the FIFO write side and the ring crossing, downlink reset into the core side)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2.3.rst

   * - clean make signoff from a fresh clone, both designs, mended RTL
     - a8b678c
     - SIGNOFF PASS, 31 passed each; make check-tree failed on the derivative (insertion 3.592 ns at ss)
     - +1.197 / not read
     - 0
     - +0.114 / not read (ff)
     - not read
     - 0
     - 0.545 / not read (cells)
     - clock_tree_2.3.rst

   * - derivative tree trials: pad threshold 0.35 and 0.40 ns, 12 branch drivers a place
     - a8b678c + settings
     - routed, make check-tree; the flow's final timing on two
     - +1.265 / +1.091 (flow)
     - 0
     - +0.087 / +0.026 (flow, shift ff)
     - not read
     - not read
     - not read
     - clock_tree_2.3.rst (insertion 3.453 and 3.433 ns; the third missed 3.5 ns)

   * - clean make signoff from a fresh clone, both designs (release 2.3)
     - c4f93f8
     - SIGNOFF PASS, 31 passed each, faults 21 of 21 and 8 of 8, every own check
     - +1.197 / +1.386
     - 0
     - +0.114 / +0.107 (ff)
     - see the release record
     - 0
     - 0.545 / 0.606 (cells)
     - release_2.3.rst

   * - release runs, both designs (release 2.3)
     - c4f93f8
     - SIGNOFF PASS with --release, 32 passed each, faults 24 of 24 and 9 of 9, record 25 of 25
     - as above
     - 0
     - as above
     - see the release record
     - 0
     - as above
     - release_2.3.rst
