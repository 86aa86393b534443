Clock tree of release 1.3
=========================

Release 1.3 keeps the structure of the 1.2 tree (root, two trunk places,
gates on the root net or in place of a tap, clkbuf_16 beside each gate or
tap, leaves) and changes its leaves, its balance and its spare loads. This
record gives the plan that came from the stage table of 1.2
(``runs/tree_1.2.rst``), what each change did, and the changes that were
tried and dropped.

Every figure is clk_core in wide mode at ss unless a row says otherwise.
Trial figures come from ``make cts-trial`` with wires estimated from the
placement, routed ones from ``make check-tree`` on the extracted layout.
The flow reaches the routed layout in about four minutes on this machine,
so each change that passed its trial was judged routed as well. None was
judged at global route on its own. Builds with the 1.2 RTL are marked as
such, and the release build has the 1.3 RTL (row 54 of the design review),
whose small change moved the placement.

Where 1.2 lost its time
-----------------------

Routed, 1.2's latest sink (a dechirp flop at 3.411 ns) was reached through
the root (0.73 ns, 387 fF over 2.3 mm), the dechirp gate on the root net
(0.82 ns with a 0.64 ns input slew), a branch buffer beside the gate that
drove 14 leaves over 1.5 mm (0.85 ns, 394 fF) and a leaf that got a 0.62 ns
slew (0.53 ns). The ungated SRAM clock pins at the east edge were as late,
behind a branch net of 2.6 mm. Wires themselves took 0.12 to 0.31 ns of
each path; the rest was cells driving capacitance, and the 659 leaves'
clkbuf_16 inputs were 110 fF of each large branch net.

In tracking in wide the tree took 5.82 mW: leaves 3.22 mW, branches 1.44,
pads 0.70 and the rest 0.46. The ungated part was 5.19 mW of it, 131
clkbuf_16 leaves with a median of 7 sinks and 122 pads among them.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Change
     - Figure it should move
     - Result
   * - A wide-wire rule (double width and spacing) on the root, trunk, tap
       and gate nets, then on the branch nets too
     - root and branch stage delay and their output slew
     - dropped: 3.881 and 4.129 ns routed. The root net rose from 387 to
       451 fF.
   * - The same nets with double spacing only
     - the same, through less coupling
     - dropped: 3.411 and 3.429 ns routed, no gain
   * - Branch drivers at the centroid of their share, one clkbuf_16 beside
       each gate to drive them
     - branch net length and the leaves' input slew
     - dropped: 3.775 ns at the trial. The beside buffer drove 494 fF
       over 2.3 mm, and the branch nets were still 886 um.
   * - Up to 16 drivers beside a gate, one for three leaves
     - branch load
     - dropped: 3.597 ns at the trial. The gates' own load grew.
   * - Four trunk places, one or two drivers each
     - the distance from a trunk place to its gates
     - dropped: 3.522 and 3.578 ns at the trial
   * - Leaves of at most 40 fF on clkbuf_8, and early leaves stepped down
       to clkbuf_8 and clkbuf_4 before any pad
     - branch load, pad count and the leaves' internal power
     - kept, with a load limit for each size after a build with a
       spare flop far from a clkbuf_4 leaf gave 208 ps of clock-pin slew
       at tt: 3.393 ns / 0.387 ns routed (1.2 RTL)
   * - Leaves of up to 40 sinks or 100 fF instead of 30 and 60
     - leaf count, so branch load and power
     - kept: 3.320 ns / 0.318 ns routed (1.2 RTL), 4.40 mW in tracking
       in wide. 50 sinks and 140 fF gave 166 ps of slew at tt.
   * - Leaves of at most 60 fF on clkbuf_8
     - branch load
     - dropped: 3.336 ns / 0.348 ns routed (1.2 RTL)
   * - The sequencer's gate in place of a tap, for setup at the handover
     - setup in wide
     - dropped: 3.587 ns routed, the sequencer's group became the latest
   * - The handover registers' leaves within 0.08 ns of the latest sink
     - setup in wide
     - dropped: no leaf changed, the same layout with and without it
   * - Four trunk drivers at each place
     - trunk load under the gates in place of a tap
     - dropped: 3.406 ns / 0.466 ns routed
   * - Gates in place of a tap driving their leaves directly
     - one stage less for the small groups
     - dropped: 3.802 ns at the trial, the gates took 1.25 ns
   * - Pad threshold at the skew goal less the widening
     - skew routed
     - kept at 0.30 ns: the trial's skew is 0.30 ns and the routed 0.40,
       which keeps 0.05 ns to the goal of 0.45 ns

The gate is the limit. An sdlclkp_4 is the strongest clock gate in the
library, and every plan that gave it more load, or took the stage below it
away, made it slower by more than it saved. The root, a fixed clkbuf_16,
drives 2.3 mm to the trunk places and leaves every load there a slew of
about 0.63 ns.

Release build
-------------

The release build has the kept changes and the 1.3 RTL.

.. list-table:: Routed, wide, ``make check-tree`` and ``make tree-breakdown``
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - insertion / skew at ss (ns)
     - 3.411 / 0.380
     - 3.392 / 0.403
   * - insertion / skew at ff (ns)
     - 1.238 / 0.151
     - 1.227 / 0.152
   * - clock-pin slew at tt, clk_core (ps)
     - 85
     - 127
   * - trial insertion / skew at ss (ns)
     - 3.299 / 0.299
     - 3.284 / 0.300
   * - latest group
     - dechirp
     - configuration settings
   * - clkbuf_16 / clkbuf_8 / clkbuf_4 in the tree
     - 782 / 0 / 383
     - 403 / 113 / 248
   * - clk_core tree in tracking in wide (mW)
     - 5.82
     - 4.41
   * - setup in wide at ss (ns)
     - +0.721
     - +1.183
   * - hold at ff, worst mode (ns)
     - +0.020
     - +0.084

Insertion gains only 0.019 ns. The latest sink is now a settings flop,
reached through the root, a trunk buffer that drives 156 fF over 835 um
to the settings gate, the gate (0.63 ns), a branch and a leaf. The same
tree on the 1.2 RTL reached 3.320 ns, with the settings path at 3.314 ns,
so about 0.07 ns of the figure moves with the placement. The goal of
3.25 ns is missed after the attempts above.

Setup in wide rose to +1.183 ns because the handover registers are now
clocked 0.02 ns before their launch register ``mode_capture``, against
0.39 ns in 1.2. No rule of the flow holds that, and the same tree on the
1.2 RTL gave +0.796 ns.

Not run: a trial of placement fences that keep each gate group's sinks
together, which the stage table points to (the dechirp and FFT groups
span 1.0 by 0.9 and 1.4 by 0.7 mm from a gate up to 690 um from their
centroid). It would move the SRAM data paths as well.
