Clock tree of loddon_tbb_dual
=============================

The derivative ``loddon_tbb_dual`` builds its ``clk_core`` tree with the
scripts and structure of release 1.3 (root, two trunk places, gates on the
root net or in place of a tap, clkbuf_16 beside each gate or tap, leaves,
pads and spare flip-flops on gated leaves). Two tree rules were added for
it, and both are off in ``loddon_tbb``'s settings, so that its layout stays
release 1.3's. This record gives what each change did and what was tried
and dropped.

Every figure is ``clk_core`` in wide mode at ss unless a row says
otherwise. Trial figures come from ``make cts-trial`` with wires estimated
from the placement, routed ones from ``make check-tree`` on the extracted
layout. The flow reaches the routed layout in about six minutes on this
machine, so each change that passed its trial was also judged routed. The
bars are 3.5 ns of insertion and 0.6 ns of skew at ss and ff in every mode,
and 150 ps of clock-pin slew at tt. The goals of release 2.0 are at least
0.15 ns of insertion margin (at most 3.35 ns) and at most 0.45 ns of skew,
routed.

Where the derivative lost its time
----------------------------------

Built with 1.3's settings and the second butterfly's flops behind the first
unit's gates, the transform gate drove 1,320 sinks and the peak gate 556.
Routed, insertion was 3.517 ns, over the bar, and skew 0.409 ns. The latest
sink was a flop of the second butterfly.

With the second butterfly's own gates in the RTL (transform 852 + 452
sinks, peak 338 + 214), the new gates' sinks lay in the east of the middle
band, far from the trunk place. Their boxes did not hold it, so they hung on
a trunk net in place of a tap, 700 um east of the trunk buffers. Their input
came 0.76 ns after their twins' on the root net, and the routed tree got
worse: 3.573 ns, 0.499 ns of skew and 170 ps of slew.

The stage table of that build (``make tree-breakdown``) showed the same
root stage as in 1.2 and 1.3: the root clkbuf_16 gives its output at
1.10 ns and the far trunk place sees 1.21 ns with a 0.64 ns slew. The
settings gate, 600 um from its trunk place, was the next latest.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Change
     - Figure it should move
     - Result
   * - Root repeaters: chains of clkbuf_16 on the straight line from the
       root toward each trunk place, at most 600, 1,000 or 2,000 um apart
       (1.3 settings, no gates of the second butterfly's own)
     - root stage delay and the slew at the trunk places
     - dropped: 4.025, 3.812 and 3.674 ns at the trial against 3.388 ns.
       The wire is 0.3 ns of the root stage, and each repeater costs more
       than it saves
   * - The second butterfly's gates hang at a trunk place beside their
       twins, wherever their sinks lie (``tree_gate_early_cells``)
     - the new gates' input, 0.76 ns late on a trunk net
     - kept: 3.436 ns at the trial, the settings group now the latest
   * - The settings gate at a trunk place as well
     - the settings group, 600 um from its trunk buffers
     - kept: 3.331 ns at the trial
   * - The comb gate, then the telemetry gate as well
     - the groups that were then the latest
     - kept: 3.319 and 3.293 ns at the trial. Routed: 3.405 ns, skew
       0.493 ns, clock-pin slew 189 ps at tt, over the bar
   * - Every gate at a trunk place
     - all tap-level gates
     - dropped: 3.346 ns at the trial, since the root net's load grows
   * - A leaf whose sinks centre on a macro is halved
       (``tree_leaf_split_at_macros``)
     - the 189 ps slew, at a leaf of two transform sinks 480 um apart on
       both sides of a bank, with 921 um of wire and 171 fF
     - kept: 3.341 ns at the trial; routed 3.407 ns, skew 0.426 ns, slew
       138 ps

Result
------

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - 1.3 settings, no own gates
     - own gates on trunk nets
     - release build
   * - insertion at ss, wide / cruise / shift (ns)
     - 3.517 / 3.481 / 3.426
     - 3.573 / 3.541 / 3.478
     - 3.407 / 3.393 / 3.329
   * - insertion at ff, wide (ns)
     - 1.261
     - 1.285
     - 1.234
   * - skew at ss / ff (ns)
     - 0.409 / 0.148
     - 0.499 / 0.179
     - 0.426 / 0.172
   * - clock-pin slew at tt (ps)
     - 139
     - 170
     - 138

All bars are met. The skew goal is met, and the insertion goal is missed by
0.057 ns (0.093 ns of margin against 0.15). The latest sinks are the root
groups' (dechirp, transform and the second butterfly's), which all wait for
the root stage. A shorter root stage would need the root buffer or the mux's
load to change, and the pulse margin at the mux (4 to 6 ps) rules that out
for this release.

Spare flip-flops
----------------

The derivative has 170 spare groups, and the trial gives 61 of them a
flip-flop by release 1.3's rules (on a gated leaf shut in tracking, else on
a loop gate, within 120 um and at least 0.2 ns ahead of the latest sink).
The others are removed: most lie along the west and east edges and above
the SRAMs, where no gated leaf comes within reach, as in release 1.3 (50 of
169).

Stage table
-----------

``make DESIGN=loddon_tbb_dual tree-breakdown`` writes the derivative's stage
table to ``runs/tree_2.0_dual.rst``, beside release 1.3's. Its latest groups,
routed at ss, are the three on the root net at the east trunk place:

.. code-block:: text

   group                        sinks  pin+mux  root   gate   branch  leaf   total
   fft_engine/transform         861    0.474    0.799  0.830  0.774   0.528  3.407
   dechirp/dechirp              779    0.474    0.800  0.831  0.775   0.497  3.379
   fft_engine/second_transform  456    0.474    0.801  0.829  0.772   0.495  3.376

The root stage takes 0.80 ns here against 0.73 ns in release 1.3, since the
root net carries ten gates against five and runs 26 um further east.

Not run
-------

Placement fences for the gate groups, and moving the second butterfly's
logic nearer the first, were not tried. Both would change the placement,
which is judged by the outline and the middle band's density here.
