// Glitch-free clock mux gating stage, kit NAND3 cells with matched stacks
module clock_nand_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic test_clk,
  input  logic enable_hi,
  input  logic enable_lo,
  input  logic enable_test,
  output logic clk_core,
  output logic clk_core_mon
);

  logic gated_hi_n;
  logic gated_lo_n;
  logic gated_test_n;
  logic monitor_n;

  // Legs
  // Each leg is a NAND3 with its enable on both B and C, so that it pulls down through the
  // same three-transistor stack as u_nand_out. Every clock edge then passes one rise and one
  // fall of the same cell, and the slow fall of the stack cancels at every corner. The clock
  // stays on A, next to the output.
  sky130_fd_sc_hd__nand3_4 u_nand_hi (
    .A (clk_hi),
    .B (enable_hi),
    .C (enable_hi),
    .Y (gated_hi_n)
  );

  sky130_fd_sc_hd__nand3_4 u_nand_lo (
    .A (clk_lo),
    .B (enable_lo),
    .C (enable_lo),
    .Y (gated_lo_n)
  );

  sky130_fd_sc_hd__nand3_4 u_nand_test (
    .A (test_clk),
    .B (enable_test),
    .C (enable_test),
    .Y (gated_test_n)
  );

  // Combine, the measuring point
  // clk_hi takes C, whose rise and fall cancel those of the leg's A input when clk_core
  // carries 11 to 15 fF besides the monitor. The net must drive nothing but the monitor and
  // the clkbuf_16 at the root of the tree.
  sky130_fd_sc_hd__nand3_4 u_nand_out (
    .A (gated_test_n),
    .B (gated_lo_n),
    .C (gated_hi_n),
    .Y (clk_core)
  );

  // Monitor tap after the measuring point
  // Monitor duty-cycle item of the closure work. On the routed layout the clkinv_2 and
  // clkinv_4 pair cut the high pulse by 5 to 12 ps, because the clkinv_2 had to drive about
  // 30 um of wire to the second stage. Timed with extracted parasitics, the bufinv_8
  // lengthens a high pulse by 15 to 17 ps and the inv_12 shortens it by 13 to 16 ps at ss,
  // tt and ff, since both have the plain inverter's weak pull-up, so the pair stays within
  // -1 and +2.3 ps with 5 to 10 fF on the port. The bufinv_8 takes 2.3 fF from clk_core
  // instead of 5.2, which costs the mux output about 2 ps at ss. The inv_12 is 13 sites
  // wide, so its locked place must clear the tap to its east.
  sky130_fd_sc_hd__bufinv_8 u_monitor (
    .A (clk_core),
    .Y (monitor_n)
  );

  sky130_fd_sc_hd__inv_12 u_monitor_out (
    .A (monitor_n),
    .Y (clk_core_mon)
  );

endmodule
