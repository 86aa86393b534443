Second full sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean build at commit
3edcd44: the flow from synthesis to the hand-off views, then the sign-off
command, then the project's own checks. 27 checks passed and two failed.

.. code-block:: text

   PASS  lock design size structure bench antenna equiv grid crossings
         coverage macros parasitics electrical slack corners placement
         constrained clocks sdc exceptions gatesim power routing ir
         mutants lvs goals
   FAIL  rtl     registers: 54 of 7168 registers' next states differ from the
                 RTL: u_phase_detector.out_valid, u_phase_detector.stage_valid[0], ...
   FAIL  drc     rule/npc.2: 21 of 'npc.2 : min. npc spacing ... 0.27um' at
                 (490.44, 833.92) in loddon_tbb, (2467.52, 306.26), ...
   N/A   frozen, rebuilt, levels, faults; record wrote 22 figures
   SIGNOFF FAIL loddon_tbb (not signed off): 27 passed; failed: rtl, drc

.. list-table:: Main figures of this run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, wide / cruise / shift at ss (ns)
     - +1.353 / +2.100 / +11.099
   * - hold slack, worst of every mode at ss / tt / ff (ns)
     - +0.262 / +0.119 / +0.086
   * - clk_core latency, wide ss (sign-off's mean arrival, ns)
     - 3.02
   * - clock-pin slew at tt (ps)
     - 138
   * - static IR drop (VPWR and VGND)
     - 0.39% (7.0 mV)
   * - power on the workload run (mW)
     - 121.4, of which 79.7 in the SRAMs
   * - utilization, placed cells
     - 44.9%, 46,787
   * - router markers, DRC deck markers
     - 0, 21
   * - coverage, lines / branches
     - 99.8% / 98.8%
   * - mutants caught, all / control
     - 86.7% / 85.0%

Every timing and power figure that passes through an SRAM is an estimate,
because the SRAM views are typical only and their power is what the
specification assumes (8 mW each).

DRC
---

All 21 markers lie on the left edge of an and2_0 where it abuts another cell.
The kit's and2_0 carries an npc shape close enough to its edge that some
neighbours' shapes break the 0.27 um spacing. Commits f2e4a98 and 2be0b1b keep
and2_0 out of synthesis and of the flow's repair; the next run measures the
effect.

Register comparison
-------------------

The rtl check pairs the final netlist's registers with the RTL's one by one.
It could not pair the output, comb and idle-count registers of the front end
(``u_front_end.loop_i``, ``loop_q``, ``loop_valid``, ``boundary``, ``idle``,
``withhold``), and the phase detector's valid pipeline, which those
registers feed, then reads as different. The equivalence proofs of the
synthesized and the placed netlists against the RTL pass (make equiv, make
equiv-placed), and sign-off's own equiv check passes. Listing the two units
under ``[[retimed]]`` was tried and made the check stop: the random cycles
moved nothing behind them. The cause of the unpaired names is not found yet,
so the item stays open.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make check-mux (clock generator alone, SDF at ss, tt, ff)
     - pass, shortest pulse 6.403 ns (monitor, ss minimum delays), 6.408 ns
       at the mux output
   * - make check-switch and check-switch-netlist (zero delay)
     - pass, 21,520 core cycles from the in-lock start, worst phase error
       0.181 degrees, every pulse 6.410 ns
   * - make check-switch-sdf (routed netlist, extracted parasitics)
     - mux output passes at every corner (shortest 6.408, 6.405 and 6.409 ns
       at ss, tt and ff); the monitor port fails at ss and tt (6.398 and
       6.396 ns), 8,972 pulses below 6.4 ns
   * - make check-reset, check-reset-stitched
     - pass, no control output unknown after reset
   * - make check-scan
     - pass, all eight chains (933 and 934 flops, 3 lockup latches)
   * - make check-gating
     - pass, worst gating setup +3.867 ns, hold +0.407 ns
   * - make check-tree
     - pass on the tree database before repair and routing (7_trial, wires
       estimated), clk_core insertion 3.306 ns at ss and 1.229 at ff, skew
       0.383 ns; the check now reads the routed database with its extracted
       parasitics by default
