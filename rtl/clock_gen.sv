// Clock generation: glitch-free core clock mux and the test muxes on the other roots.
// clk_core runs from clk_hi in wide and from clk_lo in cruise. Each leg has two enable flops
// on the falling edge of its own clock, and a leg turns on only after it has seen both of the
// other leg's flops low, so the gated clock never carries a short pulse. The select comes from a
// core register that a core reset clears to wide, which makes a reset an ordinary switch.
module clock_gen (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_adc,
  input  logic clk_dac,
  input  logic clk_ring,
  input  logic test_clk,
  input  logic test_mode,
  input  logic select_cruise,
  output logic clk_core,
  output logic clk_core_mon,
  output logic clk_adc_int,
  output logic clk_dac_int,
  output logic clk_ring_int,
  output logic on_lo
);

  logic hi_sync;
  logic hi_enable;
  logic lo_sync;
  logic lo_enable;
  logic gate_hi;
  logic gate_lo;

  // The enable flops have no reset, because an asynchronous clear could cut a clock phase
  // short. They settle from any start state within a few falling edges since a core reset
  // holds the select at wide. Watching both flops of the other leg keeps the legs exclusive
  // even when the select changes back before a switch has finished.

  // hi leg
  always_ff @(negedge clk_hi) begin
    hi_sync <= !select_cruise & !lo_sync & !lo_enable & !test_mode;
    hi_enable <= hi_sync;
  end

  // lo leg
  always_ff @(negedge clk_lo) begin
    lo_sync <= select_cruise & !hi_sync & !hi_enable & !test_mode;
    lo_enable <= lo_sync;
  end

  // test_mode forces both functional legs off at once and turns the test leg on
  assign gate_hi = hi_enable & !test_mode;
  assign gate_lo = lo_enable & !test_mode;

  clock_nand_mux u_nand_mux (
    .clk_hi       (clk_hi),
    .clk_lo       (clk_lo),
    .test_clk     (test_clk),
    .enable_hi    (gate_hi),
    .enable_lo    (gate_lo),
    .enable_test  (test_mode),
    .clk_core     (clk_core),
    .clk_core_mon (clk_core_mon)
  );

  assign on_lo = lo_enable;

  // Test muxes
  clock_mux u_mux_adc (
    .clk_func  (clk_adc),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_adc_int)
  );

  clock_mux u_mux_dac (
    .clk_func  (clk_dac),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_dac_int)
  );

  clock_mux u_mux_ring (
    .clk_func  (clk_ring),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ring_int)
  );

endmodule
