`timescale 1ps / 1ps

// Clock generator netlist with SDF: every clk_core pulse through switches and core resets at swept clk_lo offsets
module tb;

  import pulse_meter_pkg::*;

  localparam realtime HI_HALF = 6410.0;
  localparam realtime HI_PERIOD = 2.0 * HI_HALF;
  localparam realtime MIN_PULSE = 6400.0;
  localparam realtime SETTLE = 2000000.0;
  localparam realtime WATCHDOG = 2000000000.0;

  // Offset sweep
  // A leg's first enable flop samples the other leg's enables, which change about 0.4 (ff)
  // to 1.3 ns (ss) after that leg's falling edge, so the sampling edge meets them only while
  // the falling edges of the two clocks are within 2 ns of each other, at offsets from 4.4 to
  // 8.4 ns. There the offset steps by 10 ps, which puts the sampling edge on both sides of
  // every enable change at every corner, and elsewhere by 100 ps.
  localparam realtime COARSE_STEP = 100.0;
  localparam realtime FINE_STEP = 10.0;
  localparam realtime FINE_FROM = 4400.0;
  localparam realtime FINE_TO = 8400.0;
  localparam int      DWELL = 40;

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

  // Clocks at the pins
  // clk_lo rises lo_offset after a rising edge of clk_hi. A new offset only ever lengthens
  // one low phase of clk_lo, and it is set while the lo leg is off.
  realtime lo_offset = 0.0;
  realtime lo_stretch = 0.0;

  always #(HI_HALF) clk_hi = !clk_hi;

  initial begin
    realtime rise_at;
    rise_at = HI_HALF;
    forever begin
      #(rise_at - $realtime);
      clk_lo = 1'b1;
      #(HI_PERIOD);
      clk_lo = 1'b0;
      rise_at += 2.0 * HI_PERIOD + lo_stretch;
      lo_stretch = 0.0;
    end
  end

  task automatic set_offset(input realtime offset);
    realtime shift;
    shift = offset - lo_offset;
    if (shift < 0.0) begin
      shift += 2.0 * HI_PERIOD;
    end
    lo_stretch = shift;
    lo_offset = offset;
    wait (lo_stretch == 0.0);
    @(posedge clk_lo);
  endtask

  // Core select register, cleared to wide by the core reset as in the top
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      select_cruise <= 1'b0;
    end else begin
      select_cruise <= request_cruise;
    end
  end

  pulse_meter core_meter = new("clk_core", MIN_PULSE, HI_PERIOD);
  pulse_meter monitor_meter = new("clk_core_mon", MIN_PULSE, HI_PERIOD);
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

  task automatic switch_at(input realtime offset);
    set_offset(offset);
    core_meter.offset = offset;
    monitor_meter.offset = offset;
    request(1'b1, DWELL);
    request(1'b0, DWELL);
  endtask

  // Core reset at a given time after a rising clk_core edge in cruise
  task automatic reset_in_cruise(input realtime delay);
    request(1'b1, 200);
    @(posedge clk_core);
    #(delay);
    rst_core_n = 1'b0;
    request_cruise = 1'b0;
    #(3.0 * HI_HALF);
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_hi);
  endtask

  task automatic resets_at(input realtime offset);
    set_offset(offset);
    core_meter.offset = offset;
    monitor_meter.offset = offset;
    reset_in_cruise(1000.0);
    reset_in_cruise(6000.0);
    reset_in_cruise(8000.0);
    reset_in_cruise(13000.0);
    reset_in_cruise(20000.0);
    reset_in_cruise(25000.0);
  endtask

  initial begin
    int count;
    int offsets;
    realtime offset;
    realtime last_offset;
    #(5.0 * HI_HALF);
    rst_core_n = 1'b1;

    // Enable flops start unknown and settle within a few falling edges
    #(SETTLE);
    measuring = 1'b1;

    // Switches on request with aligned edges
    repeat (3) begin
      request(1'b1, 300);
      request(1'b0, 300);
    end

    // One switch each way at every offset
    offsets = 0;
    offset = 0.0;
    while (offset < HI_PERIOD) begin
      switch_at(offset);
      offsets++;
      last_offset = offset;
      offset += (offset >= FINE_FROM && offset < FINE_TO) ? FINE_STEP : COARSE_STEP;
    end

    // Core resets at several phases of a cruise cycle, at four offsets
    resets_at(0.0);
    resets_at(0.25 * HI_PERIOD);
    resets_at(0.5 * HI_PERIOD);
    resets_at(0.75 * HI_PERIOD);
    set_offset(0.0);
    request(1'b0, 200);
    measuring = 1'b0;

    $display("%s: %0d offsets of clk_lo from 0 to %0.2f ns", label, offsets, last_offset / 1000.0);
    $display("%s %s", label, core_meter.summary());
    $display("%s %s", label, monitor_meter.summary());
    $display("%s %s", label, core_meter.gap_summary());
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
