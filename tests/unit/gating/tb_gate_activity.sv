// Clock gates of the whole block: open for the twiddle fill, closed while idle, open in shift
`timescale 1ps / 1ps

module tb;

  localparam time HI_HALF = 6410;
  localparam int GATES = 12;
  localparam int FILL_CYCLES = 400;
  localparam int IDLE_CYCLES = 4096;
  localparam int SHIFT_CYCLES = 100;

  // A substitute boundary every 128 cycles opens the turnaround gate for its multiply and launch
  localparam int PRODUCT_PER_BOUNDARY = 10;

  logic        clk_hi = 1'b0;
  logic        clk_lo = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_dac = 1'b0;
  logic        clk_ring = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] dl_cos;
  logic [11:0] dl_sin;
  logic        dl_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [7:0]  scan_out;
  logic        clk_core_mon;

  string       names [GATES] = '{"acquire", "capture", "dechirp", "transform", "peak", "comb", "nco",
                                 "cordic", "filter", "product", "settings", "telemetry"};
  logic [GATES-1:0] gated;
  int          edges [GATES];
  int          core_edges = 0;
  int          errors = 0;
  int          checks = 0;

  always #(HI_HALF) clk_hi = !clk_hi;
  always @(posedge clk_hi) clk_lo <= !clk_lo;
  always #(25640) clk_adc = !clk_adc;
  always #(9615) clk_dac = !clk_dac;
  always #(50000) clk_ring = !clk_ring;

  loddon_tbb dut (
    .clk_hi         (clk_hi),
    .clk_lo         (clk_lo),
    .clk_adc        (clk_adc),
    .clk_dac        (clk_dac),
    .clk_ring       (clk_ring),
    .test_clk       (test_clk),
    .rst_core_n     (rst_n),
    .rst_adc_n      (rst_n),
    .rst_dac_n      (rst_n),
    .rst_ring_n     (rst_n),
    .adc_i          (12'd0),
    .adc_q          (12'd0),
    .adc_valid      (1'b0),
    .dl_cos         (dl_cos),
    .dl_sin         (dl_sin),
    .dl_valid       (dl_valid),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .clk_core_mon   (clk_core_mon)
  );

  defparam dut.u_capture0.u_macro.VERBOSE = 0;
  defparam dut.u_capture1.u_macro.VERBOSE = 0;
  defparam dut.u_bank0.u_macro.VERBOSE = 0;
  defparam dut.u_bank1.u_macro.VERBOSE = 0;
  defparam dut.u_bank2.u_macro.VERBOSE = 0;
  defparam dut.u_bank3.u_macro.VERBOSE = 0;
  defparam dut.u_twiddle.u_macro.VERBOSE = 0;

  assign gated = {dut.u_config_regs.clk_telemetry, dut.u_config_regs.clk_settings, dut.u_turnaround.clk_product,
                  dut.u_loop_filter.clk_filter, dut.u_phase_detector.clk_cordic, dut.u_carrier_nco.clk_nco,
                  dut.u_front_end.clk_comb, dut.u_peak_search.clk_peak, dut.u_fft_engine.clk_transform,
                  dut.u_dechirp.clk_dechirp, dut.u_acq_capture.clk_capture, dut.u_acq_sequencer.clk_acquire};

  // Edge counts
  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gated[gate]) begin
      edges[gate]++;
    end
  end

  always @(posedge dut.clk_core) begin
    core_edges++;
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic clear_counts();
    core_edges = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      edges[gate] = 0;
    end
  endtask

  task automatic report(input string phase);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s: %-9s %0d of %0d edges", phase, names[gate], edges[gate], core_edges);
    end
  endtask

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      edges[gate] = 0;
    end

    // Twiddle fill after reset
    repeat (20) @(posedge clk_hi);
    @(negedge clk_hi);
    clear_counts();
    rst_n = 1'b1;
    wait (core_edges == FILL_CYCLES);
    report("fill");
    for (int gate = 0; gate < GATES; gate++) begin
      case (names[gate])
        "dechirp": check(edges[gate] == 259, "dechirp gate not open for the whole fill");
        "transform": check(edges[gate] == 256, "FFT gate not open for every twiddle write");
        "product": check(edges[gate] <= (FILL_CYCLES / 128 + 1) * PRODUCT_PER_BOUNDARY, "turnaround gate open too often");
        default: check(edges[gate] == 0, $sformatf("%s gate opens after reset", names[gate]));
      endcase
    end

    // Idle without samples or ring traffic
    clear_counts();
    wait (core_edges == IDLE_CYCLES);
    report("idle");
    for (int gate = 0; gate < GATES; gate++) begin
      if (names[gate] == "product") begin
        check(edges[gate] > 0, "no substitute boundary reached the turnaround");
        check(edges[gate] <= (IDLE_CYCLES / 128 + 1) * PRODUCT_PER_BOUNDARY, "turnaround gate open too often");
      end else begin
        check(edges[gate] == 0, $sformatf("%s gate opens while idle", names[gate]));
      end
    end

    // Shift opens every gate
    @(negedge dut.clk_core);
    scan_en = 1'b1;
    @(negedge dut.clk_core);
    clear_counts();
    wait (core_edges == SHIFT_CYCLES);
    @(negedge dut.clk_core);
    report("shift");
    for (int gate = 0; gate < GATES; gate++) begin
      check(edges[gate] == SHIFT_CYCLES, $sformatf("%s gate closed in shift", names[gate]));
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_gate_activity");
    end
    $finish;
  end

endmodule
