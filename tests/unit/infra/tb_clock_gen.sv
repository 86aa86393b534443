// Clock generator testbench: mode switches at random phases, core reset in cruise, test mode
`timescale 1ps / 1ps

module tb;

  localparam time HI_HALF = 6410;
  localparam time LO_HALF = 12820;
  localparam time TEST_HALF = 25000;
  localparam time MIN_PULSE = HI_HALF - 10;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_ring = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_core_n = 1'b0;
  logic request_cruise = 1'b0;
  logic select_cruise;
  logic clk_core;
  logic clk_core_mon;
  logic clk_adc_int;
  logic clk_dac_int;
  logic clk_ring_int;
  logic on_lo;

  int   errors = 0;
  int   pulses = 0;
  bit   check_pulses = 1'b0;
  bit   armed = 1'b0;
  time  last_edge = 0;
  time  shortest = 0;

  // clk_lo is clk_hi divided by two, rising edges aligned
  always #(HI_HALF) clk_hi = !clk_hi;
  always @(posedge clk_hi) clk_lo <= !clk_lo;
  always #(25640) clk_adc = !clk_adc;
  always #(9615) clk_dac = !clk_dac;
  always #(50000) clk_ring = !clk_ring;
  always #(TEST_HALF) test_clk = !test_clk;

  // Core select register, cleared to wide by the core reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      select_cruise <= 1'b0;
    end else begin
      select_cruise <= request_cruise;
    end
  end

  clock_gen dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_adc       (clk_adc),
    .clk_dac       (clk_dac),
    .clk_ring      (clk_ring),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .select_cruise (select_cruise),
    .clk_core      (clk_core),
    .clk_core_mon  (clk_core_mon),
    .clk_adc_int   (clk_adc_int),
    .clk_dac_int   (clk_dac_int),
    .clk_ring_int  (clk_ring_int),
    .on_lo         (on_lo)
  );

  // Pulse-width monitor at the mux output tap
  always @(clk_core_mon) begin
    if (check_pulses && armed) begin
      if (clk_core_mon !== 1'b0 && clk_core_mon !== 1'b1) begin
        $error("clk_core_mon unknown at %0t", $time);
        errors++;
      end else if ($time - last_edge < MIN_PULSE) begin
        $error("pulse of %0d ps at %0t", $time - last_edge, $time);
        errors++;
      end
      if (shortest == 0 || $time - last_edge < shortest) begin
        shortest = $time - last_edge;
      end
      pulses++;
    end
    armed = check_pulses;
    last_edge = $time;
  end

  // Period of clk_core measured over a few rising edges
  task automatic expect_period(input time period, input string what);
    time first;
    @(posedge clk_core_mon);
    first = $time;
    repeat (4) @(posedge clk_core_mon);
    if ($time - first != 4 * period) begin
      $error("%s: clk_core period %0d ps, expected %0d", what, ($time - first) / 4, period);
      errors++;
    end
  endtask

  task automatic settle_and_check(input bit cruise, input string what);
    #(400000);
    if (on_lo !== cruise) begin
      $error("%s: on_lo %b", what, on_lo);
      errors++;
    end
    expect_period(cruise ? 2 * LO_HALF : 2 * HI_HALF, what);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Start from unknown enables with the core in reset
    #(200000);
    check_pulses = 1'b1;
    rst_core_n = 1'b1;
    settle_and_check(1'b0, "after reset");

    // Switches at random phases of both clocks
    for (int switch_index = 0; switch_index < 40; switch_index++) begin
      #($urandom_range(90000, 1));
      request_cruise = !request_cruise;
      if (switch_index % 8 == 7) begin
        // Request taken back before the switch can finish
        #($urandom_range(40000, 1));
        request_cruise = !request_cruise;
      end
      settle_and_check(request_cruise, "switch");
    end

    // Core reset asserted mid-phase in cruise
    for (int reset_index = 0; reset_index < 10; reset_index++) begin
      request_cruise = 1'b1;
      settle_and_check(1'b1, "cruise before reset");
      #($urandom_range(26000, 1));
      rst_core_n = 1'b0;
      #($urandom_range(60000, 1000));
      rst_core_n = 1'b1;
      request_cruise = 1'b0;
      settle_and_check(1'b0, "after core reset");
    end

    // Test mode switches every root to test_clk
    check_pulses = 1'b0;
    @(negedge clk_core_mon);
    test_mode = 1'b1;
    #(200000);
    expect_period(2 * TEST_HALF, "test mode");
    if (clk_adc_int !== test_clk || clk_dac_int !== test_clk || clk_ring_int !== test_clk) begin
      $error("test mux does not select test_clk");
      errors++;
    end
    test_mode = 1'b0;
    #(200000);
    if (clk_adc_int !== clk_adc || clk_dac_int !== clk_dac || clk_ring_int !== clk_ring) begin
      $error("test mux does not return to the functional clocks");
      errors++;
    end

    $display("clock_gen: %0d pulses checked, shortest %0d ps, %0d errors", pulses, shortest, errors);
    if (errors != 0) begin
      $error("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
