Spare flip-flops for release 1.3
================================

Release 1.2's spare groups had no flip-flop, because 169 flops hung on the
gated tree took its insertion past the limit or a clock pin past the slew
limit (``runs/spare_cells.rst``). In 1.3 each group is built with a
dfxtp_1 in its upper row (flow/spares.tcl, stage ``2_spares``), so the
flops are in the placement from the first trial, and the tree trial gives
each one a clock or removes it (flow/trial.tcl, after the balance).

Rule
----

A spare flop's clock pin joins the nearest leaf that meets all of these:

* the leaf is below one of the gates that are shut in tracking (the
  sequencer, capture, dechirp, FFT engine, peak search, settings and
  telemetry gates), or, when none is in reach, below one of the loop's
  gates (front end, carrier NCO, phase detector, loop filter,
  turnaround),
* it is not an SRAM leaf, and its latest sink leads the tree's latest
  by 0.2 ns or more at the trial,
* one of its sinks is within 120 um of the flop, and the added wire and
  pin (0.17 fF/um and 1.7 fF) keep the leaf within the load that its
  driver size allows (100, 60 and 30 fF for clkbuf_16, _8 and _4),
* it holds fewer than two spare flops.

The flop's D stays on the group's tie net and its Q is open. A flop that
finds no such leaf is removed, because with its clock tied low it would be
an unclocked endpoint in every mode, and the flow's constraint check stops
on it. The spare flops are named ``spare_C_R_flop``, are dont_touch, and
are off the scan chains (``scan_exclude``).

Checks
------

On the candidate build at 54d0988, whose DEF is the release's, sign-off's
equiv, rtl, gatesim, structure and constrained checks ran one at a time
(``--only``, each with its own ``--out``) and passed with 6, 7, 24, 7 and
26 items. No ``[[allow]]`` entry was needed for the spare flops. A first
build that kept every flop, with the clock pins of the unreachable ones on
their tie nets, failed the hand-off's constraint check on those pins
(``sdc alone: wide_ss fails check_setup``), which is why such flops are
removed.

Density
-------

In the release build 50 of the 169 groups keep their flop: 33 under gates
shut in tracking (16 dechirp, 10 FFT engine, 3 sequencer, 2 peak search,
2 capture) and 17 under the loop's gates (9 turnaround, 8 phase
detector). The trial's report (``reports/clock_trunk.txt``) lists each
flop with its leaf, its gate, its distance and its lead on the latest
sink:

.. code-block:: text

   spare flops: 50 of 169 clocked (33 shut in tracking, 17 on other gates) from 121 usable leaves, 119 removed, tree latest 3.284 ns before and 3.284 ns after

The map below has one character per grid group, north up (S under a gate
shut in tracking, L under a loop gate, a dot for a removed flop, blank for
no group, where the SRAMs are). Of the 17 edge groups one keeps its flop.

.. code-block:: text

   11  ..... ............
   10
    9
    8  ....LSSSSSSSSSS...
    7  ....LSSSSSSSSSSS..
    6  ...LL.
    5  ..LLL.
    4  ...L..SSS  SS....
    3  ......S.SSSS......
    2  ........S.LL......
    1  .........LLLL.....
    0  ..........LLL.....
       012345678901234567

The flops are where the acquisition datapath and the turnaround and phase
detector are, which is most of the logic. The west and east columns, the
southern corners and the row above the SRAMs have none, because no gated
leaf there leads the latest sink by 0.2 ns. An ECO that needs a register
there takes the nearest flop, up to about 300 um away, or places a new
cell.

Cost
----

The tree's latest sink at the trial is 3.284 ns before and after the spare
flops are attached. Their own power comes from the power runs of the release build
(``make check-power``). Their clock wire is charged by the leaf above, so
its power is estimated from the wire that the trial added (0.17 fF/um and
1.7 fF of pin, 1.8 V, 78 MHz, each gate's share of edges from the
specification's table).

.. list-table:: Spare flops' power (uW)
   :header-rows: 1

   * - activity
     - flops, from the run
     - leaf wire and pins, estimate
   * - acquisition in wide
     - 23.1
     - 17.8
   * - tracking in wide
     - 6.1
     - 7.1
   * - tracking in cruise
     - 4.1
     - under 7.1
