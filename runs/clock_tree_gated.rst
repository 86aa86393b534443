Clock tree with clock gates
===========================

Release 1.2 has twelve sky130_fd_sc_hd__sdlclkp_4 gates on ``clk_core``.
The tree script finds them by the instance pattern ``u_*/u_*_gate/u_gate``
and stops if a gate on the tree misses the pattern or a match hangs
elsewhere. Each gate is one node of the tree. It is placed among its own
sinks and drives clkbuf_16 beside it (one for about five leaves, at most
eight), and those drive its leaves. Seven gates sit at the centroid of
their sinks in place of a tap, on a trunk net. The other five (acquisition
sequencer, dechirp, FFT, peak search, phase detector) have sinks all
around a trunk place, so they sit at that place in place of a trunk buffer
and hang on the root net, which passes there anyway. Ungated sinks keep a
tap, the same side-by-side drivers and leaves. Leaves are halved while
they hold over 30 sinks or an estimated 60 fF. Last, the tree is timed at
ss and every leaf more than 0.30 ns ahead of the latest sink gets a
clkbuf_4 in front, in up to three rounds.

The figures below are from build ``h_tree`` with the gated RTL.
Placement figures use the flow's wire estimate and routed ones the
extracted SPEF, in wide mode at ss unless a row says otherwise.

Trials at placement
-------------------

We judged each structure at placement with ``make cts-trial``, which
gives insertion and skew per gate, and with path reports of the latest
sink. The 1.1 tree on the 1.1 RTL reads 3.195 / 0.281 ns there against
3.313 / 0.451 ns routed, so the routed tree comes out about 0.12 ns later
and 0.17 ns wider.

.. list-table:: clk_core insertion / skew at placement, wide, ss (ns)
   :header-rows: 1

   * - tree
     - insertion / skew
     - latest sinks
   * - gates in place of taps, eight drivers beside a large gate
     - 3.737 / 1.091
     - FFT
   * - each gate drives one clkbuf_16, then the ungated levels below it
     - 4.141 / 1.074
     - FFT and dechirp
   * - first row with one tap and two trunk drivers a side, early leaves delayed
     - 3.626 / 0.350
     - FFT
   * - and gates that surround a trunk place hung there (built)
     - 3.290 / 0.299
     - SRAM clock pins

The gate itself is the cost. On the trunk nets its clock pin saw a slow
edge, and with eight drivers beside it the FFT gate took 0.63 ns. The FFT
unit has 852 gated flops spread over 1,400 by 800 um, so its drivers
carried up to 300 fF and its sparse leaves 170 fF. A gate driving one
buffer beside it adds a whole stage, which cost more than the heavier
gate did. Hanging the large gates on the root net at the trunk place gave
their clock pin 1.20 ns in place of 1.87 ns, which pays for the gate, and
the delayed leaves then bring the rest of the tree into 0.30 ns.

Routed results
--------------

.. list-table:: clk_core, routed and extracted (make check-tree)
   :header-rows: 1

   * - figure
     - first routed build
     - final build
     - limit
   * - insertion / skew at ss, wide
     - 3.830 / 0.574 ns
     - 3.432 / 0.452 ns
     - 3.5 / 0.6 ns
   * - insertion / skew at ss, cruise and shift
     - 3.801, 3.755 / 0.574 ns
     - 3.404, 3.356 / 0.452 ns
     - 3.5 / 0.6 ns
   * - insertion / skew at ff, wide, cruise and shift
     - 1.376, 1.363, 1.341 / 0.200 ns
     - 1.225, 1.213, 1.191 / 0.144 ns
     - 3.5 / 0.6 ns
   * - clock-pin slew at tt
     - 190.5 ps (sign-off)
     - 84 ps (111.1 ps in sign-off)
     - 150 ps
   * - clock buffers (root aside)
     - 4 trunk, 4 tap, 107 branch, 485 leaf, 459 delay
     - 4 trunk, 4 tap, 118 branch, 660 leaf, 366 delay
     -
   * - gates in place of a trunk / tap
     - 0 / 12
     - 5 / 7
     -

The first routed build had every gate in place of a tap, 80 fF leaves and
clkbuf_16 delays 0.35 ns behind.
In the final build the latest sink is an FFT butterfly flop at 3.432 ns
and the earliest a front-end flop at 2.979 ns. Every gate's sinks lie
between 3.007 and 3.432 ns and the ungated ones between 2.979 and
3.346 ns.

Insertion keeps 0.07 ns to the limit at ss, less than the 0.19 ns of 1.1.
The clock generator's ``hi_enable`` flop now sits 0.92 um further west,
because placement repair made it a dfxtp_2, which overlapped a tap.

Scan
----

The chains are cut from one sequence in which the flops behind each gate
follow one another, so a chain passes between gated and ungated flops at
20 links in all. The eight chains hold 934 or 935 flops with 3 lockup
latches. Shift hold failed in sign-off on the first routed build on one
path only, from ``scan_in[2]`` into the first flop of chain 2, a dechirp
flop behind its gate.

.. code-block:: text

    fail hold/shift/ss_100C_1v60: -0.13524 ns (at least 0), scan_in[2] to u_dechirp.phase_b[46]$_DFFE_PP_/SCD
    fail hold/shift/ff_n40C_1v95: -0.10057 ns (at least 0), scan_in[2] to u_dechirp.phase_b[46]$_DFFE_PP_/SCD

The scan ports are timed from the mean clock arrival of all port
registers, which the short trees of the other clocks pull about 0.3 ns
ahead of ``clk_core`` at ff. The stitch now puts four clkbuf_1 in series
at the head of every chain, about 0.27 ns at ff, and shift setup has over
11 ns to spare. A delay cell would do with one, but the chain checks
follow plain buffers only.

In the second build sign-off's port-buffer rule failed on ``scan_en``,
because placement repair had left a scan flop and the scan_out gates on
the port net. The clock-tree step now gives the port one buffer of its
own again and keeps that net as built.

Gating checks and sign-off timing
---------------------------------

Sign-off's timing group passes on the final build (slack 81 of 81, clocks
30 of 30, electrical 28 of 28). Worst setup is +0.839 ns in wide at ss and
worst hold +0.034 ns in shift at ff, on a ring input port as in 1.1
(+0.052 ns there). ``make check-gating`` reads every gate of
the hand-off netlist and finds setup and hold on each gate's enable in all
three modes at ss and ff, 80 checks with no fault.

.. list-table:: Worst gating slack over the twelve gates, and the mux legs (ns)
   :header-rows: 1

   * - mode
     - gates, setup / hold at ss
     - gates, setup / hold at ff
     - mux legs, setup / hold at ss and ff
   * - wide
     - 4.684 / 2.600
     - 9.914 / 0.831
     - 4.380 / 0.385
   * - cruise
     - 17.504 / 2.600
     - 22.734 / 0.831
     - 4.380 / 0.385
   * - shift
     - 41.864 / 2.600
     - 47.094 / 0.831
     - not timed (legs held)

At the 20 links between gated and ungated flops, shift hold at ff is at
least +0.387 ns, and from the scan ports at least +0.246 ns.

Both checks fail on bad input. ``make check-gating`` on the committed
excerpt with the planted fault for a gate reports "setup gating check on
u_dechirp.u_dechirp_gate.u_gate/GATE fails by 0.412 ns", and on a copy
without the FFT gate's rows in shift at ff it reports the setup and hold
checks missing. ``make check-tree`` with a limit of 3.4 ns at ss and
80 ps at tt reports wide and cruise at ss and the slew as missing.

SRAM paths
----------

The half-period reads from port 1 close with at least 3.518 ns at ss in
wide (twiddle ``dout1[3]`` into ``twiddle_data[3]``), against 4.358 ns in
1.1, and 9.929 ns in cruise. SRAM input hold at ff is at least +0.148 ns
(bank 0 ``addr0[5]``), against +0.121 ns in 1.1. These rest on the
typical-only SRAM views.

What failed or was not checked
------------------------------

``make check-scan`` fails in its chain trace, which passes only cells
named buf, clkbuf and inv. Repair after the tree puts bufbuf_8 and
bufbuf_16 cells (slew) and dlygate4sd3_1 cells (hold, 24 in the final
build) on chain nets. With
the trace passing bufbuf and dlygate cells too, the check passes: eight
chains of 934 or 935 flops, 3 lockups, and every chain shifts its marker
with no wrong or unknown bit.

Only sign-off's timing group was run. Power and IR were not, and the tree
is much larger than in 1.1. It has 787 clkbuf_16 and 366 clkbuf_4 against
385 clkbuf_16, because the gated units need their own leaves and the
delays fill the early ones.

The placement estimate undercounts sparse nets. In the first routed build
a leaf estimated at 80 fF gave 190.5 ps of clock slew at tt, so leaves are
now cut at 60 fF.

Commands
--------

.. code-block:: text

    make BUILD=build/h_tree THREADS=4 SYNTH_THREADS=4 cts-trial
    make BUILD=build/h_tree THREADS=4 SYNTH_THREADS=4 finish handoff
    make BUILD=build/h_tree THREADS=4 SYNTH_THREADS=4 check-tree
    make BUILD=build/h_tree THREADS=4 SYNTH_THREADS=4 check-scan
    make BUILD=build/h_tree check-gating GATING_TIMING=build/h_tree/signoff_5/timing
    signoff run signoff/loddon_tbb.toml --only timing -D build=build/h_tree \
        --out build/h_tree/signoff_5 -j 4

With the spare cells
--------------------

The tree above was built without the spare cells. Merged with them, on the
main build at the RTL of 7d5f889, each step below was routed, extracted and
read with ``make check-tree`` (wide, ss, and clock-pin slew at tt).

.. list-table:: clk_core with the spare groups (ns, ps)
   :header-rows: 1

   * - spare flops
     - insertion / skew at ss
     - clock-pin slew at tt
     - latest sinks
   * - 169 flops as sinks of the planned levels
     - 3.655 / 0.464
     - 83
     - dechirp, FFT
   * - on their nearest leaf after the tree is built
     - 3.438 / 0.345
     - 275 (``u_bank1`` clk0)
     - FFT
   * - on their nearest leaf, never an SRAM's own leaf
     - 3.626 / 0.411
     - 262 (``spare_edge_1_flop``)
     - FFT butterfly
   * - as above, with one root driver for each trunk place
     - 3.660 / 0.647
     - 262
     - FFT butterfly
   * - left out of the groups
     - 3.411 / 0.380
     - 85
     - FFT

As sinks of their own, the flops in empty core pulled the upper levels
apart, and every sink came about 0.2 ns later. Hung on the nearest leaf,
they put a long wire on leaves that were already the latest (the FFT
engine's leaves beside the banks) or on an SRAM's private leaf, and the
spares at the core edge took a 260 ps slew. A second root driver, so that
each trunk place had its own, left the gates' clock pins no earlier,
because the long wire to each place stayed. The spare groups therefore go
without a flip-flop, which keeps 0.089 ns of insertion margin at ss. The
scan chains and the tree are then as they were without spares.
