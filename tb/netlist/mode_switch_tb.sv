`timescale 1ps / 1ps

// Customer results on RTL or a netlist: in-lock start from a ring-loaded loop state, wide to
// cruise and back, every pulse at the glitch-free mux output and the worst loop phase error
module tb;

  import pulse_meter_pkg::*;

  localparam realtime HI_HALF = 6410.0;
  localparam realtime ADC_HALF = 25640.0;
  localparam realtime DAC_HALF = 9615.0;
  localparam realtime RING_HALF = 50000.0;
  localparam realtime TEST_HALF = 25000.0;
  localparam realtime MIN_PULSE = 6400.0;
  localparam real     ADC_RATE = 19.5e6;
  localparam real     MAX_PHASE_ERROR_DEG = 5.0;
  localparam real     MODEL_MARGIN_DEG = 1.0;
  localparam longint  MAX_CYCLES = 40000;
  localparam realtime WATCHDOG = 3.0e9;

  // Registers
  localparam logic [6:0] R_ID = 7'h00;
  localparam logic [6:0] R_APPLY = 7'h02;
  localparam logic [6:0] R_SNAPSHOT = 7'h03;
  localparam logic [6:0] R_MODE = 7'h04;
  localparam logic [6:0] R_GAINS_WIDE = 7'h05;
  localparam logic [6:0] R_GAINS_CRUISE = 7'h06;
  localparam logic [6:0] R_LOAD_FREQ_LO = 7'h14;
  localparam logic [6:0] R_LOAD_RATE_LO = 7'h16;
  localparam logic [6:0] R_LOAD_PHASE_LO = 7'h18;
  localparam logic [6:0] R_STATUS = 7'h20;
  localparam logic [6:0] R_FREQ_LO = 7'h21;
  localparam logic [6:0] R_PHASE_ERROR = 7'h27;
  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;

  // Case words
  localparam int C_AMPLITUDE = 0;
  localparam int C_OFFSET = 1;
  localparam int C_RATE = 2;
  localparam int C_PHASE = 3;
  localparam int C_LOAD_FREQ = 4;
  localparam int C_LOAD_RATE = 5;
  localparam int C_LOAD_PHASE = 6;
  localparam int C_GAINS_WIDE = 7;
  localparam int C_GAINS_CRUISE = 8;
  localparam int C_WIDE_CYCLES = 9;
  localparam int C_CRUISE_CYCLES = 10;
  localparam int C_BACK_CYCLES = 11;
  localparam int C_MODEL_WORST = 12;
  localparam int C_FREQ_TOLERANCE = 13;

  logic [63:0] case_data [0:13];

  logic        clk_hi = 1'b0;
  logic        clk_lo = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_dac = 1'b0;
  logic        clk_ring = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] adc_i = 12'd0;
  logic [11:0] adc_q = 12'd0;
  logic        adc_valid = 1'b0;
  wire  [11:0] dl_cos;
  wire  [11:0] dl_sin;
  wire         dl_valid;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire         ring_out_sof;
  wire  [7:0]  scan_out;
  wire         clk_core_mon;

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
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .dl_cos         (dl_cos),
    .dl_sin         (dl_sin),
    .dl_valid       (dl_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .clk_core_mon   (clk_core_mon)
  );

  // Measuring point, the NAND3 output of the glitch-free mux
  wire clk_core;

`ifdef NETLIST
  assign clk_core = dut.\u_clock_gen.u_nand_mux.u_nand_out .Y;
`else
  assign clk_core = dut.u_clock_gen.u_nand_mux.u_nand_out.Y;
`endif

  // Delays, when a run names an SDF file
  string sdf_file;
  string sdf_corner;
  string label;
  string case_file;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "mode switch";
    end
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      if (!$value$plusargs("mtm=%s", sdf_corner)) begin
        sdf_corner = "MAXIMUM";
      end
      $sdf_annotate(sdf_file, dut, , , sdf_corner);
    end
  end

  // Clocks, clk_lo rising with clk_hi and the others free
  always #(HI_HALF) clk_hi = !clk_hi;

  always @(posedge clk_hi) begin
    clk_lo <= !clk_lo;
  end

  initial begin
    #(3700.0);
    forever #(ADC_HALF) clk_adc = !clk_adc;
  end

  initial begin
    #(1300.0);
    forever #(DAC_HALF) clk_dac = !clk_dac;
  end

  initial begin
    #(11900.0);
    forever #(RING_HALF) clk_ring = !clk_ring;
  end

  always #(TEST_HALF) test_clk = !test_clk;

  // Uplink tone, as the loop model computes it, one sample per ADC cycle once started
  bit     streaming = 1'b0;
  longint sample_index = 0;
  real    amplitude;
  real    offset_hz;
  real    rate_hz_s;
  real    phase_turns;

  function automatic int clamp12(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 2047) begin
      return 2047;
    end
    if (rounded < -2048) begin
      return -2048;
    end
    return rounded;
  endfunction

  always @(negedge clk_adc) begin
    real seconds;
    real angle;
    if (streaming) begin
      seconds = sample_index / ADC_RATE;
      angle = 2.0 * 3.14159265358979323846 * (phase_turns + offset_hz * seconds + 0.5 * rate_hz_s * seconds * seconds);
      adc_i <= 12'(clamp12(amplitude * $cos(angle)));
      adc_q <= 12'(clamp12(amplitude * $sin(angle)));
      adc_valid <= 1'b1;
      sample_index++;
    end else begin
      adc_valid <= 1'b0;
    end
  end

  // Mux output and monitor
  pulse_meter core_meter = new("mux output", MIN_PULSE, 2.0 * HI_HALF);
  pulse_meter monitor_meter = new("clk_core_mon", MIN_PULSE, 2.0 * HI_HALF);
  bit     measuring = 1'b0;
  longint core_cycles = 0;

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

  always @(posedge clk_core) begin
    core_cycles++;
  end

  // Ring
  logic [7:0] answer [0:6];
  int         answer_count;
  int         failures = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1) begin
        answer_count = 0;
      end
      if (answer_count < 7) begin
        answer[answer_count] = ring_out_data;
        answer_count++;
      end
    end
  end

  task automatic ring_frame(input bit write, input logic [6:0] address, input logic [31:0] value,
                            output logic [7:0] status, output logic [31:0] data);
    logic [7:0] frame [0:6];
    frame = '{8'h00, {write, address}, 8'h00, value[31:24], value[23:16], value[15:8], value[7:0]};
    answer_count = 0;
    for (int index = 0; index < 7; index++) begin
      @(negedge clk_ring);
      ring_in_data = frame[index];
      ring_in_sof = index == 0;
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'h00;
    repeat (4) @(negedge clk_ring);
    status = answer_count == 7 ? answer[2] : 8'hXX;
    data = {answer[3], answer[4], answer[5], answer[6]};
  endtask

  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] value,
                        output logic [31:0] data);
    logic [7:0] status;
    int tries;
    tries = 0;
    do begin
      ring_frame(write, address, value, status, data);
      tries++;
    end while (status === NOT_READY && tries < 100);
    if (status !== ACK) begin
      failures++;
      $error("%s of register %h answered %h", write ? "write" : "read", address, status);
    end
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, address, value, unused);
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  task automatic write_wide(input logic [6:0] address, input logic [47:0] value);
    write_reg(address, value[31:0]);
    write_reg(address + 7'd1, {16'd0, value[47:32]});
  endtask

  // Telemetry since the previous snapshot
  logic [31:0] status_word;
  real         worst_deg = 0.0;
  int          readings = 0;

  task automatic snapshot();
    logic [31:0] error_word;
    real window_deg;
    write_reg(R_SNAPSHOT, 32'd1);
    read_reg(R_STATUS, status_word);
    read_reg(R_PHASE_ERROR, error_word);
    window_deg = error_word[31:16] * 360.0 / 65536.0;
    readings++;
    if (window_deg > worst_deg) begin
      worst_deg = window_deg;
    end
  endtask

  task automatic run_cycles(input longint cycles);
    longint target;
    target = core_cycles + cycles;
    while (core_cycles < target) begin
      snapshot();
    end
  endtask

  task automatic switch_mode(input bit cruise);
    int polls;
    write_reg(R_MODE, {31'd0, cruise});
    write_reg(R_APPLY, 32'd1);
    polls = 0;
    do begin
      snapshot();
      polls++;
    end while (status_word[3:2] !== {cruise, cruise} && polls < 50);
    if (status_word[3:2] !== {cruise, cruise}) begin
      failures++;
      $error("no switch to %s, STATUS %h", cruise ? "cruise" : "wide", status_word);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [47:0] freq;
    logic [47:0] truth;
    logic [47:0] difference;
    longint start_cycles;
    real model_deg;
    real min_pulse;

    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no case file given (+case=FILE)");
    end
    $readmemh(case_file, case_data);
    if ($isunknown(case_data[C_FREQ_TOLERANCE])) begin
      $fatal(1, "case file %s is short", case_file);
    end
    amplitude = real'(case_data[C_AMPLITUDE]);
    offset_hz = real'(case_data[C_OFFSET]) / 1000.0;
    rate_hz_s = real'(case_data[C_RATE]) / 1000.0;
    phase_turns = real'(case_data[C_PHASE]) / 4294967296.0;
    model_deg = real'(case_data[C_MODEL_WORST]) / 1000.0;

    // Reset, then the twiddle fill
    #(1000000.0);
    rst_n = 1'b1;
    #(10000000.0);
    read_reg(R_ID, value);
    $display("%0t ID %h", $realtime, value);

    // Loop state through the ring, loaded before the first uplink sample
    write_reg(R_GAINS_WIDE, case_data[C_GAINS_WIDE][31:0]);
    write_reg(R_GAINS_CRUISE, case_data[C_GAINS_CRUISE][31:0]);
    write_reg(R_MODE, 32'd0);
    write_reg(R_APPLY, 32'd1);
    write_wide(R_LOAD_FREQ_LO, case_data[C_LOAD_FREQ][47:0]);
    write_wide(R_LOAD_RATE_LO, case_data[C_LOAD_RATE][47:0]);
    write_wide(R_LOAD_PHASE_LO, case_data[C_LOAD_PHASE][47:0]);
    write_reg(R_APPLY, 32'd2);
    snapshot();
    while (status_word[1:0] !== 2'd3 && readings < 20) begin
      snapshot();
    end
    if (status_word[1:0] !== 2'd3) begin
      $fatal(1, "the loop-state load did not start tracking, STATUS %h", status_word);
    end

    // In-lock start
    worst_deg = 0.0;
    readings = 0;
    start_cycles = core_cycles;
    measuring = 1'b1;
    streaming = 1'b1;
    run_cycles(case_data[C_WIDE_CYCLES]);
    switch_mode(1'b1);
    run_cycles(case_data[C_CRUISE_CYCLES]);
    switch_mode(1'b0);
    run_cycles(case_data[C_BACK_CYCLES]);
    measuring = 1'b0;

    // Frequency integrator against the tone
    read_reg(R_FREQ_LO, value);
    freq[31:0] = value;
    read_reg(R_FREQ_LO + 7'd1, value);
    freq[47:32] = value[15:0];
    truth = 48'(longint'($floor((offset_hz + rate_hz_s * sample_index / ADC_RATE) / ADC_RATE * 281474976710656.0 + 0.5)));
    difference = freq - truth;
    if (difference[47]) begin
      difference = -difference;
    end

    min_pulse = core_meter.shortest();
    $display("%s %s", label, core_meter.summary());
    $display("%s %s", label, monitor_meter.summary());
    $display("%s: %0d core cycles from the in-lock start, worst phase error %0.3f deg in %0d readings (model %0.3f deg), frequency %0d from the tone",
             label, core_cycles - start_cycles, worst_deg, readings, model_deg, difference);
    $display("FIGURE min_core_pulse_ns %0.3f", min_pulse / 1000.0);
    $display("FIGURE max_phase_error_deg %0.3f", worst_deg);

    failures += core_meter.faults(1000, 500);
    failures += monitor_meter.faults(1000, 500);
    if (core_cycles - start_cycles > MAX_CYCLES) begin
      failures++;
      $error("the run took %0d core cycles, over %0d", core_cycles - start_cycles, MAX_CYCLES);
    end
    if (worst_deg > MAX_PHASE_ERROR_DEG) begin
      failures++;
      $error("phase error %0.3f deg, over %0.1f deg", worst_deg, MAX_PHASE_ERROR_DEG);
    end
    if (worst_deg > model_deg + MODEL_MARGIN_DEG) begin
      failures++;
      $error("phase error %0.3f deg, more than %0.1f deg over the model", worst_deg, MODEL_MARGIN_DEG);
    end
    if (difference > case_data[C_FREQ_TOLERANCE][47:0]) begin
      failures++;
      $error("frequency integrator %h, tone %h", freq, truth);
    end
    if (failures == 0) begin
      $display("PASS %s", label);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
