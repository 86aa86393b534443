`timescale 1ns/1ps

// loddon_tbb_dual: a sweep with HYPOTHESES above the limit of 16, on a tone whose rate only
// hypothesis 12 matches
module sweep_limit_tb;

  localparam logic [6:0] R_ID = 7'h00;
  localparam logic [6:0] R_APPLY = 7'h02;
  localparam logic [6:0] R_SNAPSHOT = 7'h03;
  localparam logic [6:0] R_MODE = 7'h04;
  localparam logic [6:0] R_CENTER_LO = 7'h08;
  localparam logic [6:0] R_RATE_BASE_LO = 7'h0A;
  localparam logic [6:0] R_RATE_STEP_LO = 7'h0C;
  localparam logic [6:0] R_HYPOTHESES = 7'h0E;
  localparam logic [6:0] R_THRESHOLD = 7'h0F;
  localparam logic [6:0] R_STATUS = 7'h20;
  localparam logic [6:0] R_PEAK = 7'h28;
  localparam logic [6:0] R_PEAK_MAG = 7'h29;
  localparam logic [6:0] R_FFT_CYCLES = 7'h2A;
  localparam logic [6:0] R_SWEEP_CYCLES = 7'h2B;
  localparam logic [31:0] APPLY_SETTINGS = 32'h1;
  localparam logic [31:0] APPLY_START = 32'h4;
  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;
  localparam int TRACK = 3;

  // Settings: hypothesis 12 has rate 0, the others smear the tone over many bins
  localparam int          HYPOTHESES = 31;
  localparam int          BEST_HYPOTHESIS = 12;
  localparam logic [47:0] RATE_STEP = 48'd1 << 30;
  localparam logic [47:0] RATE_BASE = -(48'(BEST_HYPOTHESIS) * RATE_STEP);
  localparam int          THRESHOLD = 1024;
  localparam int          TONE_BIN = 100;
  localparam real         AMPLITUDE = 1000.0;
  localparam int          MAX_SWEEP_CYCLES = 64000;

  // The ADC clock runs at the core's rate, so that the capture takes about 16,000 core cycles
  real period_ns = 12.82;
  real ring_half_ns = 50.0;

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

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk_hi = !clk_hi;
      begin
        #(period_ns * 1.25);
        forever #(period_ns) clk_lo = !clk_lo;
      end
      begin
        #(3.7);
        forever #(period_ns / 2.0) clk_adc = !clk_adc;
      end
      begin
        #(1.3);
        forever #(9.615) clk_dac = !clk_dac;
      end
      begin
        #(11.9);
        forever #(ring_half_ns) clk_ring = !clk_ring;
      end
      forever #(25.0) test_clk = !test_clk;
    join
  end

  // Uplink tone, one sample per ADC cycle once started
  bit     streaming = 1'b0;
  longint sample_index = 0;

  function automatic logic [11:0] clamp12(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return 12'(rounded);
  endfunction

  always @(negedge clk_adc) begin
    real angle;
    if (streaming) begin
      angle = 2.0 * 3.14159265358979323846 * TONE_BIN * real'(sample_index) / (16.0 * 1024.0);
      adc_i <= clamp12(AMPLITUDE * $cos(angle));
      adc_q <= clamp12(AMPLITUDE * $sin(angle));
      adc_valid <= 1'b1;
      sample_index++;
    end else begin
      adc_valid <= 1'b0;
    end
  end

  // Ring
  logic [7:0] answer [0:6];
  int         answer_count = 0;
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
    int tries = 0;
    do begin
      ring_frame(write, address, value, status, data);
      tries++;
    end while (status === NOT_READY && tries < 100);
    if (status !== ACK) begin
      failures++;
      $display("ERROR %s of register %h answered %h", write ? "write" : "read", address, status);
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

  task automatic read_status(output logic [31:0] value);
    write_reg(R_SNAPSHOT, 32'd1);
    read_reg(R_STATUS, value);
  endtask

  task automatic expect_value(input string what, input longint value, input longint expected);
    if (value != expected) begin
      failures++;
      $display("ERROR %s %0d, expected %0d", what, value, expected);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status_word;
    logic [31:0] peak;
    logic [31:0] magnitude;
    logic [31:0] fft_cycles;
    logic [31:0] sweep_cycles;
    int          butterflies;
    int          limit;
    int          polls;

    #(2000.0);
    rst_n = 1'b1;
    #(20000.0);

    // The butterfly count sets the limit and the transform length
    read_reg(R_ID, value);
    butterflies = int'(value[7:0]);
    if (value !== 32'h4C54_4202) begin
      $display("ERROR ID register %h, this bench needs two butterflies", value);
      $display("BENCH FAIL");
      $finish;
    end
    limit = 8 * butterflies;

    write_reg(R_MODE, 32'd0);
    write_reg(R_HYPOTHESES, HYPOTHESES);
    write_reg(R_THRESHOLD, THRESHOLD);
    write_wide(R_CENTER_LO, 48'd0);
    write_wide(R_RATE_BASE_LO, RATE_BASE);
    write_wide(R_RATE_STEP_LO, RATE_STEP);
    write_reg(R_APPLY, APPLY_SETTINGS);
    read_reg(R_HYPOTHESES, value);
    expect_value("HYPOTHESES reads", value, HYPOTHESES);

    streaming = 1'b1;
    write_reg(R_APPLY, APPLY_START);
    polls = 0;
    do begin
      #(50000.0);
      read_status(status_word);
      polls++;
    end while (int'(status_word[1:0]) != TRACK && polls < 40);

    read_reg(R_PEAK, peak);
    read_reg(R_PEAK_MAG, magnitude);
    read_reg(R_FFT_CYCLES, fft_cycles);
    read_reg(R_SWEEP_CYCLES, sweep_cycles);
    $display("sweep limit: %0d butterflies, HYPOTHESES %0d, %0d hypotheses run, best %0d at bin %0d, magnitude %0d, transform %0d cycles, sweep %0d cycles",
             butterflies, HYPOTHESES, status_word[8:4], peak[19:16], peak[9:0], magnitude[16:0], fft_cycles[15:0],
             sweep_cycles[16:0]);

    expect_value("state", status_word[1:0], TRACK);
    expect_value("peak found", status_word[9], 1);
    expect_value("hypotheses run", status_word[8:4], limit);
    expect_value("transform cycles", fft_cycles[15:0], 10 * (512 / butterflies + 7));
    if (sweep_cycles[16:0] == 0 || sweep_cycles[16:0] > MAX_SWEEP_CYCLES) begin
      failures++;
      $display("ERROR sweep %0d cycles, at most %0d", sweep_cycles[16:0], MAX_SWEEP_CYCLES);
    end

    expect_value("peak hypothesis", peak[19:16], BEST_HYPOTHESIS);
    expect_value("peak bin", peak[9:0], TONE_BIN);
    if (magnitude[16:0] < THRESHOLD) begin
      failures++;
      $display("ERROR peak magnitude %0d below %0d", magnitude[16:0], THRESHOLD);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(3.0e6);
    $display("ERROR watchdog: the sweep did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
