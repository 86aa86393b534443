Third full sign-off run: SIGNOFF PASS
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit acdf7c3. Its layout is
the one built for commit 2be0b1b, with and2_0 kept out: the front-end change
of 9f75abb renamed RTL arrays only, synthesis gave the same netlist, and the
flow's content keys left every stage as it was. The sign-off command passed
every check; the project's own checks then ran, and one of them failed on the
monitor port.

.. code-block:: text

   PASS  lock design size structure bench equiv antenna grid parasitics
         electrical coverage slack crossings corners macros placement
         constrained clocks sdc exceptions gatesim power ir mutants routing
         lvs rtl drc goals
   N/A   frozen, rebuilt, levels, faults; record wrote 22 figures to runs/signoff.csv
   SIGNOFF PASS loddon_tbb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What changed since the second run: the deck's 21 npc.2 markers are gone with
and2_0 (drc 3 of 3), and the register comparison pairs every register once
the front end's arrays are split and the phase detector's valid pipeline is
listed under ``[[retimed]]`` (rtl 7 of 7; 567 of 22,996 compare points rest
on 20,000 random cycles).

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack at ss, wide / cruise / shift (ns)
     - +1.281 / +2.200 / +11.543
   * - hold slack, worst mode, ss / ff (ns)
     - +0.334 / +0.047 (shift)
   * - clk_core mean arrival at ss, wide (ns)
     - 3.00
   * - clock-pin slew at tt (ps)
     - 142
   * - static IR drop
     - 0.39% (7.0 mV)
   * - power on the workload run (mW)
     - 121.6, of which 79.7 in the SRAMs
   * - utilization, placed cells, synthesized cells
     - 45.1%, 47,369, 42,606
   * - router markers, deck markers
     - 0, 0
   * - coverage lines / branches; mutants all / control
     - 99.8% / 98.8%; 90% / 90%

Timing and power through the SRAMs are estimates, because their views are
typical only and their power is the specification's 8 mW each.

.. list-table:: The project's own checks on this layout
   :header-rows: 1

   * - check
     - result
   * - make check-tree (routed, extracted)
     - pass: clk_core insertion 3.367 / 3.328 / 3.270 ns at ss (wide, cruise,
       shift), 1.242 / 1.226 / 1.200 at ff, skew 0.427 at ss and 0.148 at ff
   * - make check-gating
     - pass: mux leg gating setup at least +3.848 ns, hold at least
       +0.491 ns, in wide and cruise at ss and ff
   * - make check-mux
     - pass: shortest pulse 6.403 ns (monitor, ss minimum delays)
   * - make check-switch, check-switch-netlist
     - pass: 21,520 core cycles from the in-lock start, 0.181 degrees worst
       phase error, every pulse 6.410 ns
   * - make check-switch-sdf
     - fail: the mux output passes (6.408, 6.405, 6.409 ns at ss, tt, ff)
       and the phase error is 0.181 degrees at every corner, but the monitor
       port reads 6.398 ns at ss and 6.396 ns at tt
   * - make check-reset, check-reset-stitched, check-scan
     - pass: no control output unknown after reset; all eight chains shift
       (933 and 934 flops, 3 lockup latches)

The block is not signed off while check-switch-sdf fails; the item is in
signoff/pending.
