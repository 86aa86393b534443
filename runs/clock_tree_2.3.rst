Derivative clock tree on release 2.3's RTL
==========================================

The mended RTL of release 2.3 changes the placement of both designs a little,
and the derivative's first new layout, with release 2.2's tree settings, missed
the insertion limit. The clean sign-off run at a8b678c passed the sign-off
command on both designs, but ``make check-tree`` failed on the derivative:

.. code-block:: text

   wide   ss   6668 sinks  insertion 3.592 ns  skew 0.448 ns  misses 3.5 and 0.6 ns
   cruise ss   6668 sinks  insertion 3.550 ns  skew 0.448 ns  misses 3.5 and 0.6 ns
   shift  ss   6668 sinks  insertion 3.505 ns  skew 0.448 ns  misses 3.5 and 0.6 ns

``loddon_tbb`` passed (3.378 ns, skew 0.369 ns at ss in wide).

Cause
-----

The latest sink was ``u_fft_engine.twiddle_data[9]``, on a leaf of the
transform gate, which hangs at a trunk place. From the tree breakdown of the
routed layout at ss (``routed_ss_stages.tsv``):

.. code-block:: text

   gate    u_fft_engine.u_transform_gate.u_gate  out 2.120 ns  fanout 8
   branch  clk_core_branch_g8_3   load 277 fF  wire 1,583 um (HPWL 815)  out 2.769 ns
   pad     clk_core_pad_361       in slew 0.445 ns  cell 0.423 ns  out 3.255 ns
   leaf    clk_core_leaf_g8_3_1   out 3.583 ns
   sink    u_fft_engine.twiddle_data[9]/CLK  3.592 ns

The branch net runs from the drivers beside the gate out to the leaves, about
0.7 mm away, and the router took almost twice its half-perimeter. The trial
times the tree with wires estimated from the placement, so it saw this leaf
more than 0.30 ns ahead of the tree's latest (3.399 ns in the trial) and put a
pad in front of it. With the routed branch's slow slew the pad alone took
0.42 ns, and the leaf became the latest. The second butterfly's transform gate
had the same pattern at 3.549 ns. The trial padded 547 leaves in four rounds.

Trials
------

Each trial changed one setting of ``designs/loddon_tbb_dual.tcl`` and ran the
derivative's flow from scratch, then ``make check-tree`` on the routed and
extracted layout, and, for the two that met the limit, the flow's final timing
(``timing_final.txt``, the router's estimate, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Setting
     - Pads
     - Insertion at ss, wide / cruise / shift (ns)
     - Skew at ss (ns)
     - Setup wide ss, hold shift ff (flow, ns)
   * - ``tree_pad_skew`` 0.30 (release 2.2)
     - 547
     - 3.592 / 3.550 / 3.505
     - 0.448
     - +0.996, +0.087
   * - ``tree_pad_skew`` 0.35
     - 434
     - 3.453 / 3.411 / 3.367
     - 0.376
     - +1.265, +0.087
   * - ``tree_pad_skew`` 0.40
     - 297
     - 3.433 / 3.393 / 3.346
     - 0.412
     - +1.091, +0.026
   * - ``tree_beside_max`` 12
     - 739
     - misses 3.5 (trial latest 3.563)
     - not read
     - not read

A pad threshold of 0.35 ns was taken. It meets the insertion limit with 47 ps
to spare and the skew goal of 0.45 ns. At 0.40 ns the insertion is 20 ps
lower, but the flow's estimate of hold in shift at ff fell to +0.026 ns, and
that estimate read about 0.09 ns high against sign-off in release 2.1. Neither
meets the insertion goal of 3.407 ns. More branch drivers at a place (12 in
place of 8) made the trial's own latest sink later, so that trial was not
routed further than the check.

The run of record with this setting is in runs/release_2.3.rst.
