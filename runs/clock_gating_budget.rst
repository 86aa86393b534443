Clock-gating insertion budget
=============================

Release 1.2 puts one sky130_fd_sc_hd__sdlclkp_4 per unit and group on
``clk_core``. Before building anything we took the stage delays of the 1.1
tree from its routed layout and set out where each gate goes, so that
every sink still meets 3.5 ns of insertion and 0.6 ns of skew in wide,
cruise and shift at ss and ff.

The 1.1 tree
------------

The figures below are from the 1.1 release layout (the ECO build of 845c8cf, called REL11 below, routed
and extracted), timed with OpenSTA in each mode at ss and ff with the
project's SDCs and the handed-off SPEF, in the same way as ``make
check-tree``. Insertion and skew agree with the release check (3.313 / 0.451 ns
in wide at ss, 1.217 / 0.156 ns at ff). Stage delays are taken output to
output, so each includes the wire into the stage.

.. list-table:: Stage delays of the 1.1 tree (ns), all modes
   :header-rows: 1

   * - stage
     - count
     - load (fF, ss)
     - ss
     - ff
   * - mux (pin to ``clk_core``)
     - 1
     - 16
     - 0.491 wide, 0.447 cruise, 0.396 shift
     - 0.181 wide, 0.160 cruise, 0.138 shift
   * - root
     - 1
     - 373
     - 0.595
     - 0.234
   * - trunk
     - 4
     - 118 to 222
     - 0.685 to 0.808
     - 0.231 to 0.278
   * - tap
     - 8
     - 116 to 220
     - 0.441 to 0.580
     - 0.169 to 0.213
   * - branch
     - 64
     - 57 to 197
     - 0.349 to 0.560
     - 0.131 to 0.204
   * - leaf
     - 310
     - 4 to 132
     - 0.263 to 0.421
     - 0.096 to 0.166

The planned groups cover almost every core flop. Their arrival ranges
today, by the units that will carry the gates, are given here. Only part of
``u_acq_sequencer`` and of ``u_config_regs`` will be gated, so their ranges
are those of the whole unit.

.. list-table:: Arrival at the flops of each planned group (ns)
   :header-rows: 1

   * - group (units, flops today)
     - wide ss
     - cruise ss
     - shift ss
     - wide ff
     - cruise ff
     - shift ff
   * - acquisition (``u_fft_engine`` 1,018, ``u_dechirp`` 797,
       ``u_acq_sequencer`` 686, ``u_peak_search`` 338, ``u_acq_capture`` 56)
     - 2.872-3.313
     - 2.827-3.269
     - 2.777-3.218
     - 1.066-1.217
     - 1.045-1.196
     - 1.023-1.174
   * - ADC sample rate (``u_front_end`` 809, ``u_carrier_nco`` 80)
     - 2.863-3.290
     - 2.818-3.245
     - 2.768-3.195
     - 1.061-1.211
     - 1.040-1.190
     - 1.018-1.168
   * - loop-sample rate (``u_phase_detector`` 535, ``u_loop_filter`` 308,
       ``u_turnaround`` 292)
     - 2.956-3.287
     - 2.911-3.243
     - 2.861-3.192
     - 1.096-1.209
     - 1.076-1.189
     - 1.053-1.167
   * - configuration (``u_config_regs`` 983)
     - 2.943-3.272
     - 2.899-3.228
     - 2.848-3.177
     - 1.093-1.205
     - 1.072-1.185
     - 1.050-1.163
   * - SRAM clock pins (14, stay ungated)
     - 2.970-3.284
     - 2.925-3.240
     - 2.875-3.189
     - 1.094-1.207
     - 1.074-1.186
     - 1.052-1.164

Every group reaches the latest sinks of the tree, so a gated branch has
no slack to give away: at ss the tree has 0.187 ns left to the insertion
limit and 0.149 ns to the skew limit. The spread comes mostly from the
upper levels. The two taps under ``clk_core_trunk_4`` (222 fF, the only
trunk over 140 fF) are 0.17 ns later than the other six.

The gate against a clkbuf_16
----------------------------

Liberty delay from CLK to GCLK against A to X, rising, at 0.1 ns input
slew (0.2 ns changes either by under 0.05 ns):

.. list-table::
   :header-rows: 1

   * - load (fF)
     - ss clkbuf_16 / sdlclkp_4 (ns)
     - ss difference
     - ff difference
     - sdlclkp_4 output slew at ss (ns)
   * - 10
     - 0.221 / 0.322
     - +0.101
     - +0.011
     - 0.094
   * - 25
     - 0.243 / 0.384
     - +0.141
     - +0.025
     - 0.157
   * - 50
     - 0.275 / 0.466
     - +0.191
     - +0.047
     - 0.261
   * - 100
     - 0.330 / 0.628
     - +0.298
     - +0.093
     - 0.472
   * - 150
     - 0.385 / 0.784
     - +0.400
     - +0.139
     - 0.690

The gate's CLK pin is 4.2 fF against 7.9 fF for a clkbuf_16 input, so the
stage that drives a gate sees a little less load than before. A gate must
never drive a tap or branch net itself, because at 150 fF it would be
0.4 ns slower and its 0.69 ns slew would fail the clock-pin slew limit.

Where the gates go
------------------

Each gate takes the place of one buffer of the 1.1 levels, so that no
gated path gains a stage, and it drives only clkbuf_16 inputs or a few
leaves close to it. The gate is placed at the centroid of its own flops.

* A large gate (more than four leaves of flops, so every acquisition,
  front-end, phase-detector, loop-filter, turnaround and configuration
  gate) is driven by a trunk buffer in place of a tap. It drives two or
  four clkbuf_16 side by side (16 to 35 fF with the wire), which take the
  branch level and drive the gate's leaves. At 35 fF the gate takes about
  0.42 ns at ss, against 0.44 to 0.58 ns for the tap stage that it
  replaces, so the gated branch gets the gate's extra delay back from the
  smaller load.
* A small gate (four leaves or fewer, ``u_carrier_nco`` and
  ``u_acq_capture`` at today's counts) is driven by a tap in place of a
  branch buffer and drives its leaves itself, about 40 to 60 fF, which
  takes 0.44 to 0.50 ns at ss against 0.35 to 0.56 ns for a branch.
* Gated leaves keep the 30-sink limit of the other leaves, and SRAM clock
  pins keep a leaf of their own on the ungated tree.

With the same number of stages and each gated stage inside the range of
the stage that it replaces, the estimate for every gated and ungated sink
is the 1.1 figure within about 0.1 ns: 3.2 to 3.4 ns of insertion and
0.45 to 0.55 ns of skew at ss, and about 1.25 ns and 0.17 ns at ff, where
the gate costs only 0.01 to 0.05 ns. The remaining risk is the late trunk:
the upper split must balance trunk loads (now 118 to 222 fF) for the
margin to hold, and that is checked at placement before routing.

The gate's delay also shifts the clock between a gated flop and an
ungated one in the same scan chain. With the gated and ungated branches
balanced, that shift stays inside the tree's skew at ff (0.16 ns in 1.1),
and the flow's hold repair in shift mode covers it. The worst shift hold at
ff in 1.1 was +0.052 ns.

Commands
--------

Stage arrivals of the 1.1 layout, one run for each mode and corner, with
``checks/tree_stages.tcl``, which walks ``clk_core`` from the mux output and
records the arrival at every buffer, gate and sink and the load of every
tree net::

    MODE=wide CORNER=ss CORNER_LIB=.../sky130_fd_sc_hd__ss_100C_1v60.lib \
        SRAM_LIBS="build/lib/*.lib" LAYOUT=REL11/eco/9_finish.odb \
        SDC_DIR=constraints SPEF=REL11/handoff/loddon_tbb_ss.spef \
        OUT=wide_ss.tsv openroad -exit -no_init checks/tree_stages.tcl

The Liberty comparison is a two-cell netlist (one clkbuf_16, one
sdlclkp_4 with GATE held at 1 and SCE at 0), timed with
``set_input_transition`` at 0.1, 0.2 and 0.3 ns and ``set_load`` from 5 to
200 fF at ss, tt and ff.

Outcome
-------

The estimate above held for the compact units and not for the large
ones. At placement, with every gate in place of a tap, the FFT gate took
0.63 ns behind a slow edge from its trunk net and its 852 sparse flops
reached 3.74 ns. The built tree therefore hangs the five gates whose sinks
surround a trunk place on the root net at that place, and delays early
leaves. Routed, it gives 3.432 ns of insertion and 0.452 ns of skew at
ss, with 0.07 ns left to the limit (run record Clock tree with clock
gates).

