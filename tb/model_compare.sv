`timescale 1ns/1ps

// Exact run of the testbench, acquisition and loop telemetry against the reference model
module model_compare;

  // Words of exact_loop.hex, written by model/gen_exact_cases.py
  localparam logic [63:0] LOOP_MAGIC = 64'h4C4F_4444_4F4E_0E01;
  localparam int L_MAGIC = 0;
  localparam int L_EDGE_PAIR0 = 1;
  localparam int L_EDGE_PAIR1 = 2;
  localparam int L_EDGE_MASK = 3;
  localparam int L_EDGE_SAMPLES = 4;
  localparam int L_EDGE_LOAD = 5;
  localparam int L_EDGE_EXPECTED = 8;
  localparam int L_STREAM_TONE = 16;
  localparam int L_STREAM_SAMPLES = 22;
  localparam int L_STREAM_LOAD = 23;
  localparam int L_STREAM_EXPECTED = 26;
  localparam int L_STREAM_TRANSPORT = 31;
  localparam int LOOP_WORDS = 32;

  // Expected words follow a load in this order
  localparam int E_FREQ = 0;
  localparam int E_RATE = 1;
  localparam int E_PHASE = 2;
  localparam int E_PHASE_ERROR = 3;
  localparam int E_LOOP_SAMPLES = 4;

  // ADC clock half periods, at the core clock for the capture and then nominal
  localparam real ADC_HALF_CAPTURE = 6.41;
  localparam real ADC_HALF_NOMINAL = 25.640;
  localparam real SWEEP_DEADLINE_NS = 200000.0;
  localparam real SETTLE_NS = 3000.0;

  logic [63:0] loop_case [0:LOOP_WORDS-1];

  function automatic void expect_field(input logic [63:0] value, input int field, input int width, input string what);
    logic [63:0] mask;
    mask = (64'd1 << width) - 1;
    loddon_tbb_tb.check((value & mask) == (loop_case[field] & mask),
                        $sformatf("%s %h, model %h", what, value & mask, loop_case[field] & mask));
  endfunction

  // Loop state from three case words, applied at the next boundary
  task automatic load(input int first);
    loddon_tbb_tb.write_load(loop_case[first][47:0], loop_case[first + 1][47:0], loop_case[first + 2][47:0]);
    loddon_tbb_tb.apply(loddon_tbb_tb.APPLY_LOAD);
  endtask

  // Telemetry against the model, with the snapshot taken once the loop is quiet
  task automatic expect_loop(input int first, input string what);
    logic [47:0] value;
    logic [31:0] word;
    loddon_tbb_tb.wait_ns(SETTLE_NS);
    loddon_tbb_tb.snapshot();
    loddon_tbb_tb.read_wide(loddon_tbb_tb.R_FREQ_LO, value);
    expect_field(value, first + E_FREQ, 48, {what, ": FREQ"});
    loddon_tbb_tb.read_wide(loddon_tbb_tb.R_RATE_LO, value);
    expect_field(value, first + E_RATE, 48, {what, ": RATE"});
    loddon_tbb_tb.read_wide(loddon_tbb_tb.R_PHASE_LO, value);
    expect_field(value, first + E_PHASE, 48, {what, ": PHASE"});
    loddon_tbb_tb.read_reg(loddon_tbb_tb.R_PHASE_ERROR, word);
    expect_field(word, first + E_PHASE_ERROR, 32, {what, ": PHASE_ERROR"});
    loddon_tbb_tb.read_reg(loddon_tbb_tb.R_LOOP_SAMPLES, word);
    expect_field(word, first + E_LOOP_SAMPLES, 32, {what, ": LOOP_SAMPLES"});
  endtask

  // Two ADC pairs picked by bit (sample mod 32) of a mask, one per ADC cycle
  task automatic offer_pattern(input logic [23:0] pair0, input logic [23:0] pair1, input logic [31:0] mask,
                               input int count);
    logic [23:0] pair;
    loddon_tbb_tb.adc_hold = 1'b1;
    for (int index = 0; index < count; index++) begin
      @(negedge loddon_tbb_tb.clk_adc);
      pair = mask[index % 32] ? pair1 : pair0;
      loddon_tbb_tb.adc_i = pair[23:12];
      loddon_tbb_tb.adc_q = pair[11:0];
      loddon_tbb_tb.adc_valid = 1'b1;
    end
    @(negedge loddon_tbb_tb.clk_adc);
    loddon_tbb_tb.adc_valid = 1'b0;
    loddon_tbb_tb.adc_i = 12'h000;
    loddon_tbb_tb.adc_q = 12'h000;
    loddon_tbb_tb.adc_hold = 1'b0;
  endtask

  task automatic acquisition();
    logic [31:0] status_word;
    logic [31:0] peak;
    logic [31:0] peak_mag;
    realtime deadline;

    loddon_tbb_tb.note("Acquisition of noise captured at one sample per core cycle");
    loddon_tbb_tb.signal_from_case();
    loddon_tbb_tb.write_case_settings();
    loddon_tbb_tb.apply(loddon_tbb_tb.APPLY_SETTINGS);
    loddon_tbb_tb.apply(loddon_tbb_tb.APPLY_START);

    // The capture runs clk_adc at the core clock, which cuts its 16,432 samples to a quarter
    // of the time. The front end takes one sample every core cycle, and with the loop open
    // the captured block does not depend on when the samples arrive. The generator picks the
    // noise so that a quarter-LSB error in a dechirp product, bit 13 of a partial sum
    // inverted, changes PEAK or PEAK_MAG.
    loddon_tbb_tb.adc_half = ADC_HALF_CAPTURE;
    loddon_tbb_tb.adc_offer(longint'(loddon_tbb_tb.case_data[loddon_tbb_tb.C_CAPTURE_SAMPLES]));
    loddon_tbb_tb.adc_half = ADC_HALF_NOMINAL;

    deadline = $realtime + SWEEP_DEADLINE_NS;
    do begin
      loddon_tbb_tb.wait_ns(10000.0);
      loddon_tbb_tb.read_status(status_word);
    end while (status_word[8:4] == 5'd0 && $realtime < deadline);
    loddon_tbb_tb.check(status_word[8:4] == 5'd1 && status_word[9] == 1'b0,
                        $sformatf("STATUS %h after the sweep, expected one hypothesis and no peak", status_word));
    loddon_tbb_tb.read_reg(loddon_tbb_tb.R_PEAK, peak);
    loddon_tbb_tb.read_reg(loddon_tbb_tb.R_PEAK_MAG, peak_mag);
    loddon_tbb_tb.check(peak == loddon_tbb_tb.case_data[loddon_tbb_tb.C_PEAK][31:0],
                        $sformatf("PEAK %h, model %h", peak, loddon_tbb_tb.case_data[loddon_tbb_tb.C_PEAK][31:0]));
    loddon_tbb_tb.check(peak_mag == loddon_tbb_tb.case_data[loddon_tbb_tb.C_PEAK_MAG][31:0],
                        $sformatf("PEAK_MAG %0d, model %0d", peak_mag,
                                  loddon_tbb_tb.case_data[loddon_tbb_tb.C_PEAK_MAG][31:0]));
  endtask

  // The pattern holds the decimated Q value on its rounding edge, where an error of a few
  // units in the comb chain can move a loop sample and with it the loop state. The generator
  // picks it so that bit 2 of the first Q comb held at 0 moves every loop sample, where noise
  // alone would move about one in a thousand.
  task automatic rounding_edge();
    loddon_tbb_tb.note("Decimated Q on its rounding edge, NCO held still");
    load(L_EDGE_LOAD);
    offer_pattern(loop_case[L_EDGE_PAIR0][23:0], loop_case[L_EDGE_PAIR1][23:0], loop_case[L_EDGE_MASK][31:0],
                  int'(loop_case[L_EDGE_SAMPLES]));
    expect_loop(L_EDGE_EXPECTED, "rounding edge");
  endtask

  task automatic stream();
    logic [31:0] word;
    loddon_tbb_tb.note("Tone with Doppler rate and noise, streamed through the closed loop");
    loddon_tbb_tb.signal_amplitude = int'(loop_case[L_STREAM_TONE]);
    loddon_tbb_tb.signal_phase = loop_case[L_STREAM_TONE + 1][47:0];
    loddon_tbb_tb.signal_freq = loop_case[L_STREAM_TONE + 2][47:0];
    loddon_tbb_tb.signal_rate = loop_case[L_STREAM_TONE + 3][47:0];
    loddon_tbb_tb.noise_bits = int'(loop_case[L_STREAM_TONE + 4]);
    loddon_tbb_tb.noise_state = loop_case[L_STREAM_TONE + 5][31:0];
    load(L_STREAM_LOAD);
    loddon_tbb_tb.adc_offer(longint'(loop_case[L_STREAM_SAMPLES]));
    expect_loop(L_STREAM_EXPECTED, "stream");
    loddon_tbb_tb.read_reg(loddon_tbb_tb.R_TRANSPORT, word);
    expect_field(word, L_STREAM_TRANSPORT, 32, "stream: TRANSPORT");
  endtask

  task automatic run();
    $readmemh("tests/cases/exact_loop.hex", loop_case);
    if (loop_case[L_MAGIC] !== LOOP_MAGIC) begin
      loddon_tbb_tb.check(1'b0, "case file tests/cases/exact_loop.hex is missing or out of date");
      return;
    end
    loddon_tbb_tb.start_up();
    loddon_tbb_tb.read_id();
    acquisition();
    rounding_edge();
    stream();
  endtask

endmodule
