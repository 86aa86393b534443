// Glitch-free clock mux gating stage, kit NAND cells with matched drive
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

  // Legs
  sky130_fd_sc_hd__nand2_4 u_nand_hi (
    .A (clk_hi),
    .B (enable_hi),
    .Y (gated_hi_n)
  );

  sky130_fd_sc_hd__nand2_4 u_nand_lo (
    .A (clk_lo),
    .B (enable_lo),
    .Y (gated_lo_n)
  );

  sky130_fd_sc_hd__nand2_4 u_nand_test (
    .A (test_clk),
    .B (enable_test),
    .Y (gated_test_n)
  );

  // Combine, the measuring point
  sky130_fd_sc_hd__nand3_4 u_nand_out (
    .A (gated_hi_n),
    .B (gated_lo_n),
    .C (gated_test_n),
    .Y (clk_core)
  );

  // Monitor tap after the measuring point
  sky130_fd_sc_hd__clkbuf_4 u_monitor (
    .A (clk_core),
    .X (clk_core_mon)
  );

endmodule
