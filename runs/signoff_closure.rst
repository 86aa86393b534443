Closure run: SIGNOFF PASS from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 413b8a1 in a fresh
clone, with ``build/`` a new link to an empty folder under /var/cache. The
run built everything from the committed files (synthesis, the flow to GDS and
the hand-off views), ran the sign-off command and then every own check, in
36 minutes on this machine. The sign-off command passed every check,
including the outline goal, and every own check passed.

The mutant draw of that run left the clock monitor's inverted input alive,
so the testbench gained a check of the monitor's phase (commit 79b512a), and
the same command ran again at a36ba54 in another fresh clone and build
folder. It passed in the same way, on the same layout, with the same figures
but for the mutants (90% over all modules and 90% in control logic, against
86.7% and 95% at 413b8a1, where the draw differed as well). The block is
signed off at a36ba54. The lines and figures below are from that run, and
runs/signoff.csv holds its figures.

.. code-block:: text

   PASS  lock rebuilt design size structure bench coverage antenna crossings
         equiv grid macros parasitics electrical slack corners placement
         gatesim clocks constrained exceptions sdc power ir mutants routing
         lvs rtl drc goals faults
   PASS  goals        7 of 7 items passed
         die_area_um2: 4.754e+06 (at most 4.77e+06)
   PASS  faults       6 of 6 items passed
         note: 3 faults are planted only at a release
   PASS  rtl          7 of 7 items passed
         registers: 6745 of 7519 registers' next states proved equal to the RTL
         note: not a full proof: 774 of 22996 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
         survivors: 6, 10, 32 (all), 94, 107 (control)
   N/A   frozen, levels; record wrote 22 figures to runs/signoff.csv
   SIGNOFF PASS loddon_tbb: 31 passed; not applicable: frozen, levels, record

What changed
------------

Three items were closed at their cause before this run.

The monitor port ``clk_core_mon`` lost 9 to 12 ps of high pulse after the
measuring point. The clkinv_2 of the old pair drives about 30 um of wire to
the second stage, which slows its rising output more than its falling one. A
bufinv_8 and an inv_12 now cancel within 2 ps on the routed layout, and the
annotated checks run every corner at 5 fF and at 10 fF on the port.

The SRAM address and mask pins were held only to the design's 1.5 ns
transition, and 190 of the 403 SRAM inputs were above 0.5 ns on the routed
layout, while the SRAM tables end at 0.04 ns. ``set_max_transition`` takes no
pins, so the copies of the SRAM views that synthesis, the flow and sign-off
read now hold every SRAM input to 0.5 ns, the view's own default, and
sign-off checks the bound in its electrical check. The macro-pin waiver is
gone. The placed count rose from 47,369 to 48,367 in this round, which we
take to be mostly repair buffers on the SRAM input nets. The split was not
counted.

The phase detector's valid pipeline was listed under ``[[retimed]]``.
Synthesis kept all ten registers by name. Sign-off's RTL reader stores an
unpacked array with a reset as one vector with element 0 at the top bit, so
the comparison paired the stages in reverse. As a packed vector the stages
pair one to one, and the entry is gone.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - before
     - after (this run)
   * - shortest ``clk_core_mon`` pulse, routed and extracted (ns)
     - 6.398 ss, 6.396 tt, at 10 fF (third full run, acdf7c3)
     - 6.405 ss, 6.405 tt, 6.408 ff, worst of 5 and 10 fF
   * - shortest mux-output pulse, routed and extracted (ns)
     - 6.408 ss, 6.405 tt, 6.409 ff
     - 6.406 ss, 6.406 tt, 6.410 ff
   * - worst SRAM input slew at ss, extracted (ns)
     - 0.932 (``u_twiddle`` addr1), 190 of 403 pins above 0.5 ns, on the
       third run's design rebuilt at the start of this round
     - 0.342 (``u_twiddle`` addr1[6]), 0 of 403 above 0.5 ns
   * - rtl check
     - passes only with ``[[retimed]]``, and fails on the 10 valid
       registers without it
     - passes with nothing listed; 774 of 22,996 compare points on random
       cycles (782 before), all undecided arithmetic proofs

.. list-table:: Worst SRAM input slew at ss by pin group (make sram-slew)
   :header-rows: 1

   * - group
     - pins
     - worst (ns)
     - pin
   * - clock, port 0 / 1
     - 7 / 7
     - 0.076 / 0.075
     - ``u_bank0`` clk0 / ``u_capture1`` clk1
   * - csb and web, port 0 / 1
     - 14 / 7
     - 0.263 / 0.294
     - ``u_bank1`` csb0 / ``u_capture0`` csb1
   * - addr, port 0 / 1
     - 58 / 58
     - 0.320 / 0.342
     - ``u_bank1`` addr0[7] / ``u_twiddle`` addr1[6]
   * - din, port 0
     - 224
     - 0.314
     - ``u_bank0`` din0[21]
   * - wmask, port 0
     - 28
     - 0.001
     - tied

Margins
-------

The clk_core insertion at ss is 3.313 ns in wide against the 3.5 ns limit
(3.367 ns in the third run), so the margin grew. The shortest mux-output
pulse is 6.406 ns against 6.4 ns. At tt it grew from 6.405 ns, and at ss it
fell from 6.408 ns, because the bufinv_8 puts 2.3 fF on ``clk_core`` where
the clkinv_2 put 5.2 fF, and the mux's balance moves with that load.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack at ss, wide / cruise / shift (ns)
     - +1.905 / +2.532 / +11.165
   * - hold slack, worst mode, ss / ff (ns)
     - +0.262 / +0.052 (shift)
   * - clk_core insertion at ss, wide / cruise / shift; at ff (ns)
     - 3.313 / 3.268 / 3.218; 1.217 / 1.196 / 1.174
   * - clk_core skew at ss / ff (ns)
     - 0.451 / 0.156
   * - clock-pin slew at tt (ps)
     - 143
   * - static IR drop
     - 0.39% (7.0 mV)
   * - power on the workload run (mW)
     - 121.7, of which 79.7 in the SRAMs (an estimate)
   * - utilization, placed cells, synthesized cells
     - 45.1%, 48,367, 42,263
   * - router markers, deck markers
     - 0, 0
   * - coverage lines / branches; mutants all / control
     - 99.8% / 98.8%; 90% / 90%

.. list-table:: Own checks in this run
   :header-rows: 1

   * - check
     - result
   * - make check-mux (clock generator alone, SDF at ss, tt, ff, 5 and 10 fF)
     - pass: mux output at least 6.408 ns, monitor at least 6.401 ns (ss,
       minimum delays, 5 fF)
   * - make check-switch, check-switch-netlist (zero delay)
     - pass: 21,520 core cycles from the in-lock start, 0.181 degrees worst
       phase error (model 0.182), every pulse 6.410 ns
   * - make check-switch-sdf (routed netlist, zero delay and annotated at ss,
       tt, ff with 5 and 10 fF)
     - pass: 0.181 degrees in every run; mux output 6.410 ns zero-delay and
       6.406 / 6.406 / 6.410 ns annotated; monitor 6.405 / 6.405 / 6.408 ns
   * - make check-gating
     - pass: mux leg gating setup at least +4.175 ns, hold at least
       +0.367 ns, in wide and cruise at ss and ff
   * - make check-tree
     - pass: the figures above, every mode within 3.5 and 0.6 ns
   * - make check-reset, check-reset-stitched
     - pass: 18,461 samples of the control outputs, none unknown
   * - make check-scan
     - pass: the eight chains traced, matched to the plan, and shifted (933
       and 934 flops, 3 lockup latches)
   * - make check-model
     - pass: 280 of 280 port timings within 10 ps; worst -7 ps (setup,
       ``dl_cos[5]``, wide, ss)
   * - make sram-slew
     - pass: the table above
   * - make floorplan-check
     - pass: 30 items, utilization 44.4% at placement

Timing model against the block
------------------------------

``make check-model`` timed the released Liberty models of wide and cruise at
ss and ff in a wrapper with a register on each of the 70 data ports, with the
port budgets moved to the wrapper's boundary, and compared each port's setup
and hold slack with the routed block's own timing (netlist, SPEF and SDC of
the hand-off). The tolerance is 10 ps. Wide and cruise give the same slacks
at these ports, because every data port is on clk_adc, clk_dac or clk_ring.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ports
     - worst setup difference (ns, port, block / model)
     - worst hold difference (ns, port, block / model)
     - smallest setup / hold slack in the block (ns)
   * - wide, ss
     - 70
     - -0.007 ``dl_cos[5]`` 7.993 / 7.987
     - -0.002 ``dl_cos[7]`` 0.791 / 0.790
     - 7.789 ``dl_sin[10]`` / 0.564 ``ring_in_valid``
   * - wide, ff
     - 70
     - -0.001 ``dl_valid`` 8.796 / 8.795
     - -0.001 ``dl_sin[11]`` 0.276 / 0.275
     - 8.756 ``dl_sin[10]`` / 0.138 ``ring_in_valid``
   * - cruise, ss
     - 70
     - -0.007 ``dl_cos[5]`` 7.993 / 7.987
     - -0.002 ``dl_cos[7]`` 0.791 / 0.790
     - 7.789 ``dl_sin[10]`` / 0.564 ``ring_in_valid``
   * - cruise, ff
     - 70
     - -0.001 ``dl_valid`` 8.796 / 8.795
     - -0.001 ``dl_sin[11]`` 0.276 / 0.275
     - 8.756 ``dl_sin[10]`` / 0.138 ``ring_in_valid``

Not run, or not judged here
---------------------------

The three faults that need the routed database (a slow clk_core leaf for
check-tree, extra load on clk_core for check-switch-sdf, and views written
without parasitics for check-model) are planted only by the release run.
They failed their checks when planted by hand. The layout deck's density
checks and metal fill were not run, and the SRAMs are black boxes in DRC and
LVS. Timing and power through the SRAMs are estimates, because their views
are typical only. No violation was left after routing, so no ECO ran.
