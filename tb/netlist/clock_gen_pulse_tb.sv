`timescale 1ps / 1ps

// Clock generator netlist with SDF: every clk_core pulse through mode switches and core resets
module tb;

  import pulse_meter_pkg::*;

  localparam realtime HI_HALF = 6410.0;
  localparam realtime MIN_PULSE = 6400.0;
  localparam realtime SETTLE = 2000000.0;
  localparam realtime WATCHDOG = 200000000.0;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic rst_core_n = 1'b0;
  logic request_cruise = 1'b0;
  logic select_cruise;
  wire  clk_core;
  wire  clk_core_mon;
  wire  clk_adc_int;
  wire  clk_dac_int;
  wire  clk_ring_int;
  wire  on_lo;

  clock_gen dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_adc       (1'b0),
    .clk_dac       (1'b0),
    .clk_ring      (1'b0),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .select_cruise (select_cruise),
    .clk_core      (clk_core),
    .clk_core_mon  (clk_core_mon),
    .clk_adc_int   (clk_adc_int),
    .clk_dac_int   (clk_dac_int),
    .clk_ring_int  (clk_ring_int),
    .on_lo         (on_lo)
  );

  // Delays
  string sdf_file;
  string sdf_corner;
  string label;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $fatal(1, "no SDF file given (+sdf=FILE)");
    end
    if (!$value$plusargs("mtm=%s", sdf_corner)) begin
      sdf_corner = "MAXIMUM";
    end
    if (!$value$plusargs("label=%s", label)) begin
      label = sdf_file;
    end
    $sdf_annotate(sdf_file, dut, , , sdf_corner);
  end

  // Clocks at the pins, clk_lo rising with clk_hi
  always #(HI_HALF) clk_hi = !clk_hi;

  always @(posedge clk_hi) begin
    clk_lo <= !clk_lo;
  end

  // Core select register, cleared to wide by the core reset as in the top
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      select_cruise <= 1'b0;
    end else begin
      select_cruise <= request_cruise;
    end
  end

  pulse_meter core_meter = new("clk_core", MIN_PULSE, 2.0 * HI_HALF);
  pulse_meter monitor_meter = new("clk_core_mon", MIN_PULSE, 2.0 * HI_HALF);
  bit measuring = 1'b0;

  always @(clk_core) begin
    if (measuring) begin
      core_meter.edge_seen(clk_core, $realtime);
    end
  end

  always @(clk_core_mon) begin
    if (measuring) begin
      monitor_meter.edge_seen(clk_core_mon, $realtime);
    end
  end

  // Stimulus
  task automatic request(input bit cruise, input int cycles);
    @(negedge clk_core);
    request_cruise = cruise;
    repeat (cycles) @(posedge clk_hi);
  endtask

  // Core reset at a given time after a rising clk_core edge in cruise
  task automatic reset_in_cruise(input realtime offset);
    request(1'b1, 200);
    @(posedge clk_core);
    #(offset);
    rst_core_n = 1'b0;
    request_cruise = 1'b0;
    #(3.0 * HI_HALF);
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_hi);
  endtask

  initial begin
    int count;
    #(5.0 * HI_HALF);
    rst_core_n = 1'b1;

    // Enable flops start unknown and settle within a few falling edges
    #(SETTLE);
    measuring = 1'b1;

    // Switches on request
    repeat (3) begin
      request(1'b1, 300);
      request(1'b0, 300);
    end

    // Core reset at several phases of a cruise cycle
    reset_in_cruise(1000.0);
    reset_in_cruise(6000.0);
    reset_in_cruise(8000.0);
    reset_in_cruise(13000.0);
    reset_in_cruise(20000.0);
    reset_in_cruise(25000.0);
    request(1'b0, 200);
    measuring = 1'b0;

    $display("%s %s", label, core_meter.summary());
    $display("%s %s", label, monitor_meter.summary());
    count = core_meter.faults(1000, 500) + monitor_meter.faults(1000, 500);
    if (count == 0) begin
      $display("PASS %s", label);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
