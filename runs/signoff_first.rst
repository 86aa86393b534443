First full sign-off run
=======================

The first complete pass from synthesis to GDS ran at commit 3ef8de2, with
the clock-tree script of the next commit (c3eb051) still in the working tree,
and was followed by ``signoff run signoff/loddon_tbb.toml``. It reached a
routed GDS with no router marker. Setup met in every mode at every corner,
and most checks failed on a handful of faults with clear causes.

.. code-block:: text

   PASS  lock, design, size, grid, macros, corners, placement, constrained,
         routing, exceptions, sdc
   ERROR rtl, structure, crossings, equiv, power, ir
           yosys exited with 1: ERROR: Cannot add cell `\clk_core_branch_1_1_1'
           because a signal with the same name was already created
   FAIL  bench   run/test=workload: ERROR frame: byte 0 out 1 cycles after it
                 was sampled, not 2
   FAIL  antenna 4 nets break an antenna rule: scan_in[5] on met4 at
                 rebuffer4324/A (ratio 3846.04, at most 2773.88), ...
   FAIL  lvs     gds/cells: u_bank2.u_macro is not at (1814.93, 1499.45) in
                 the GDS, ... only the GDS has one at (1814.93, 1101.95)
   FAIL  parasitics  298 of 49954 loaded nets have no or partial parasitics:
                 clk_core_branch_1_1_1, ...
   FAIL  electrical  port_buffers: 38 ports meet logic with no buffer
   FAIL  slack   hold/shift/ss_100C_1v60: -0.69081 ns,
                 u_turnaround.dl_request to u_downlink_nco.u_sync_request.stage1;
                 53 of 24647 endpoints miss
   FAIL  clocks  slew/wide/tt_025C_1v80: 250.57 ps (at most 150),
                 u_clock_gen.lo_sync/CLK; 4 of 7524 pins over

Causes and fixes
----------------

The netlist readers of several checks refused the final netlist because the
clock-tree script gave a buffer and its output net one name. Nets made by the
flow now end in ``_out`` (tree) or ``_q`` (lockup latches). The same fault
left 298 clock nets without parasitics.

The bench failed because this run read an older testbench, in which the ring
forwarded bytes two cycles late by the interface's first wording. The
interface was settled on one cycle (commit a7bbd35), and the bench passes.

The upper SRAM row is flipped (MX), and the GDS merge placed those macros by
their DEF origin without the flip's offset, one macro height too low. The
antenna check of sign-off found four nets over the rule that the router's own
check had passed, the ports had no buffers, hold in shift mode missed where a
crossing becomes a same-clock path on ``test_clk``, and the clock pins of the
mux's enable flops had a slow edge on the long pin net. These go to the next
back-end round.

Not judged in this run: drc (the deck was still running when this record was
written), gatesim on the final netlist, power and IR drop.

.. list-table:: Timing of this run, from the flow's own report with extracted parasitics
   :header-rows: 1

   * - mode
     - setup ss (ns)
     - setup ff (ns)
     - hold ss (ns)
     - hold ff (ns)
   * - wide
     - +0.984
     - +5.135
     - +0.093
     - 0.000
   * - cruise
     - +1.850
     - +5.257
     - +0.104
     - +0.004
   * - shift
     - +11.178
     - +12.046
     - +0.128
     - +0.013

Setup figures that pass through an SRAM are estimates, because the SRAM
views are typical only.
