Spare-cell groups for release 1.2
=================================

Release 1.2 is a new base layout, so it gets spare cells for later
metal-only ECOs. This record is of the first trial, with a flip-flop in
each group, on the ungated RTL. Once the clock gates were in, the spare
flops cost the gated tree its insertion margin, and the groups lost their
flop (section Flops left out, at the end). The new stage ``2_spares`` (flow/spares.tcl) runs after
the power grid and before the scan swap. It reads the core, the rows, the
taps, the macros and the soft blockages from the database and places one
group of ten cells at every point of a 150 um grid that is clear of the
keep-outs. It then samples the rows every 20 um and adds a group wherever
a free row site is more than 110 um from every group centre. Every spare
cell is LOCKED (FIXED in the DEF) before global placement. The settings
are the Spare cells block of flow/settings.tcl.

In the trial a group had two rows. The lower one holds two nand2_2, two inv_2, the
conb_1 tie cell and two nor2_2, with a free site on each side of the tie
cell for the npc.2 rule. The upper one holds a dfxtp_2, a mux2_2 and a
buf_4. Every input of the group is on the tie cell's LO output
(``spare_C_R_low``), outputs are left open, and the flop's CLK is on
``clk_core``. The tree trial therefore takes the spare flops as sinks like
any other flop. The gates, the tie cell and the tie net are dont_touch.
The flops are not, because the trial moves their clock pins onto leaves
and dont_touch refuses that (ODB-0370).

Everything below is from the build folder ``build/h_spare`` on the
current RTL. The "before" column is the same build without the spare
stage, run just before it (``make finish handoff cts-trial``).

Results
-------

The stage placed 169 groups (152 on the grid and 17 along the core edges
and beside the macros), which is 1,690 cells and 12,899 um2:

.. code-block:: text

   spares: 169 groups (152 on the 150 um grid, 17 at edges) of 10 cells, 12899 um2, 2.99% of 431010 um2 of cells

The 2.99% is against the synthesized netlist at that stage. Against the
placed cell area, which includes scan, repair and the spares, it is 2.5%.
Of the 42,568 placed logic cells, the median distance to the nearest group
centre is 57 um, the 99th percentile is 98 um and the largest is 230 um.
Only 22 cells are farther than 110 um, and all of them are repair buffers
in the channels between macros.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - with spares
   * - placed cells (no taps, fill or decap)
     - 46,902
     - 48,704
   * - cell area, utilization
     - 496,308 um2, 44.4%
     - 508,453 um2, 44.7%
   * - setup at ss, wide / cruise / shift (ns, routed and extracted)
     - +0.936 / 1.879 / 11.538
     - +1.290 / 2.026 / 11.039
   * - hold at ss / ff, worst mode (ns)
     - +0.314 / +0.075
     - +0.318 / +0.061
   * - clk_core sinks
     - 5,943
     - 6,112
   * - tree trial at ss, wide: insertion / skew (ns)
     - 3.195 / 0.281
     - 3.416 / 0.437
   * - tree trial at ff, wide: insertion / skew (ns)
     - 1.193 / 0.107
     - 1.272 / 0.157
   * - routed tree at ss / ff, wide: insertion / skew (ns, make check-tree)
     - not run
     - 3.323 / 0.385, 1.233 / 0.137

The setup and hold figures are those of ``timing_final.txt`` after
``make handoff``. The slack changes come from a different global
placement, not from paths through the spares, which carry no timing.

The spare flops cost the tree trial 0.22 ns of insertion and 0.16 ns of
skew at ss. The latest sink is ``spare_16_2_flop``. It shares a leaf with
four other spare flops in the southeast corner of the south band, where
there is no other logic, and that leaf spans about 300 um. Routed and
extracted, the tree still meets 3.5 ns and 0.6 ns, with 0.18 ns of
insertion margin at ss.

Checks
------

The flow's own checks passed:

.. code-block:: text

   setup check: wide is clean
   setup check: cruise is clean
   setup check: shift is clean
   floorplan check: 0 failed
   scan chain 0: length 934 expected, marker after 934 shifts, 0 wrong and 0 unknown bits
   physical check: every component and supply pin of loddon_tbb is in the netlist

The scan swap reports 169 ``off chain: spare_*`` lines, and the eight
chains are the same as before (934 to 935 flops, 3 lockup latches). We also
ran the swap without ``spare_*`` in ``scan_exclude``. It stopped at the
first spare flop, because that flop's D pin is on a dont_touch tie net:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm spare_0_0_flop/D of dont_touch net spare_0_0_low

Sign-off's checks on the routed build (``--only
equiv,rtl,gatesim,structure,constrained``) gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  gatesim      24 of 24 items passed, 437 s
   PASS  constrained  26 of 26 items passed, 460 s
   PASS  rtl          7 of 7 items passed, 813 s
   SIGNOFF PARTIAL loddon_tbb (not signed off): 5 passed; not run: lock, design, ...

None of these checks needed an ``[[allow]]`` entry for the spares, and no
spare name appears in their reports. The rtl check rests 570 of 23,014
compare points in ``u_dechirp`` on random cycles, none of them spare.

What failed or was not run
--------------------------

* The full sign-off, including DRC, LVS, power and the planted faults, was
  not run. The power check will count the clock power of the 169 spare
  flops, and that was not measured.
* The routed tree without spares was not measured on this RTL, so the
  routed tree figures have no "before" value.
* The grid is laid before placement, so it cannot follow the logic. 38 of
  the 169 groups have no logic cell within 75 um in x and y, mostly in the
  empty east end of the south band and beside the twiddle SRAM. Their flops
  still pull ``clk_core`` leaves out to them, and the latest sink of the
  trial is one of them.

Flops left out
--------------

On the gated RTL the clk_core tree has 0.07 to 0.09 ns of insertion margin
at ss, at the FFT engine's flops beside the banks. With the 169 spare flops
as sinks, the latest sink came at 3.655 ns against the 3.5 ns limit, and
hung on their nearest leaves instead they either slowed those leaves to
3.626 ns or took a 262 ps clock-pin slew at the core edge (run record
Clock tree with clock gates, section With the spare cells). A spare flop
without a clock would be an unclocked endpoint for the flow's checks and
sign-off's constrained check. The groups of release 1.2 therefore hold
nine cells without the dfxtp_2, 169 groups spread as before (1,521 cells,
9,304 um2, 2.1% of the synthesized cell area), and an ECO that needs a
register has to place a new cell. The flow's ``reports/spare_cells.txt``
lists every group.
