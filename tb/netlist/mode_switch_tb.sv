`timescale 1ps / 1ps

// Customer results on RTL or a netlist: in-lock start from a ring-loaded loop state, wide to
// cruise and back, every pulse at the glitch-free mux output, and the loop telemetry against the model
module tb;

  import pulse_meter_pkg::*;

  localparam realtime HI_HALF = 6410.0;
  localparam realtime HI_PERIOD = 2.0 * HI_HALF;
  localparam realtime ADC_HALF = 25640.0;
  localparam realtime DAC_HALF = 9615.0;
  localparam realtime RING_HALF = 50000.0;
  localparam realtime TEST_HALF = 25000.0;
  localparam realtime MIN_PULSE = 6400.0;
  localparam real     ADC_RATE = 19.5e6;
  localparam real     HI_RATE = 78.0e6;
  localparam real     MAX_PHASE_ERROR_DEG = 5.0;
  localparam longint  MAX_CYCLES = 40000;
  localparam longint  MAX_SWITCH_LAG = 128;
  localparam int      MIN_READINGS = 4;
  localparam int      REPORTED = 3;
  localparam realtime WATCHDOG = 3.0e9;

  // clk_lo lags clk_hi by three quarters of a clk_hi period, in the middle of the offsets at
  // which two legs on at once would give the mux output a short low pulse
  localparam realtime LO_OFFSET = 0.75 * HI_PERIOD;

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
  localparam logic [6:0] R_RATE_LO = 7'h23;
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
  localparam int C_CRUISE_AT = 9;
  localparam int C_WIDE_AT = 10;
  localparam int C_END_AT = 11;
  localparam int C_MODEL_WORST = 12;
  localparam int C_STEP = 13;
  localparam int C_STEP_AFTER = 14;
  localparam int C_MODEL_CRUISE_SWITCH = 15;
  localparam int C_MODEL_WIDE_SWITCH = 16;
  localparam int C_PHASE_TOLERANCE = 17;
  localparam int C_RATE_TOLERANCE = 18;
  localparam int C_FREQ_TOLERANCE = 19;
  localparam int C_SLACK = 20;
  localparam int C_ENTRIES = 21;
  localparam int C_TRAJECTORY = 22;
  localparam int CASE_WORDS = 4096;

  // Each loop sample of the model takes four words: core cycle from the in-lock start,
  // phase error magnitude, rate integrator, and frequency integrator less the tone's
  logic [63:0] case_data [0:CASE_WORDS-1];
  int          entries;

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

  // Clocks
  always #(HI_HALF) clk_hi = !clk_hi;

  initial begin
    #(HI_HALF + LO_OFFSET);
    forever begin
      clk_lo = 1'b1;
      #(HI_PERIOD);
      clk_lo = 1'b0;
      #(HI_PERIOD);
    end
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
  longint step_index = 64'h7FFF_FFFF_FFFF_FFFF;
  real    amplitude;
  real    offset_hz;
  real    rate_hz_s;
  real    phase_turns;
  real    step_turns;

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
      angle = phase_turns + offset_hz * seconds + 0.5 * rate_hz_s * seconds * seconds;
      if (sample_index >= step_index) begin
        angle += step_turns;
      end
      angle *= 2.0 * 3.14159265358979323846;
      adc_i <= 12'(clamp12(amplitude * $cos(angle)));
      adc_q <= 12'(clamp12(amplitude * $sin(angle)));
      adc_valid <= 1'b1;
      sample_index++;
    end else begin
      adc_valid <= 1'b0;
    end
  end

  // Mux output and monitor
  pulse_meter core_meter = new("mux output", MIN_PULSE, HI_PERIOD);
  pulse_meter monitor_meter = new("clk_core_mon", MIN_PULSE, HI_PERIOD);
  bit     measuring = 1'b0;
  longint core_cycles = 0;
  longint start_cycles = 0;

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

  // Core cycles, the two clock switches and the phase step
  // A switch shows as one core period longer than the one before it. The phase step follows
  // the switch to cruise as in the model.
  realtime last_rise = 0.0;
  realtime last_period = 0.0;
  longint  switch_cycle [0:1];
  int      switches = 0;
  bit      stepped = 1'b0;

  always @(posedge clk_core) begin
    realtime period;
    longint  cycle;
    core_cycles++;
    cycle = core_cycles - start_cycles;
    period = $realtime - last_rise;
    if (measuring && last_period > 0.0 && period > 1.2 * last_period && switches < 2) begin
      switch_cycle[switches] = cycle;
      switches++;
    end
    if (measuring && switches > 0 && !stepped &&
        cycle == switch_cycle[0] + longint'(case_data[C_STEP_AFTER])) begin
      step_index = sample_index + 2;
      stepped = 1'b1;
    end
    last_period = period;
    last_rise = $realtime;
  end

  // Ring
  logic [7:0] answer [0:6];
  int         answer_count;
  int         failures = 0;
  longint     frame_cycles;
  longint     frame_samples;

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
    frame_cycles = core_cycles;
    frame_samples = sample_index;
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

  // Telemetry of each snapshot, and how long the last one took
  localparam int MAX_READINGS = 512;

  logic [31:0] status_word;
  int          readings = 0;
  longint      reading_cycle [0:MAX_READINGS-1];
  int          reading_worst [0:MAX_READINGS-1];
  longint      reading_rate [0:MAX_READINGS-1];
  longint      reading_freq [0:MAX_READINGS-1];
  bit          reading_unknown [0:MAX_READINGS-1];
  longint      snapshot_took = 0;
  bit          overflow = 1'b0;

  // The tone's frequency word at a sample, and its rate word per loop sample of a mode
  localparam real TURN_UNITS = 281474976710656.0;

  function automatic logic [47:0] tone_freq(input longint samples);
    return 48'(longint'($floor((offset_hz + rate_hz_s * samples / ADC_RATE) / ADC_RATE * TURN_UNITS + 0.5)));
  endfunction

  function automatic longint tone_rate(input bit cruise);
    return longint'($floor(rate_hz_s * 64.0 * (cruise ? 2.0 : 1.0) / HI_RATE / ADC_RATE * TURN_UNITS + 0.5));
  endfunction

  task automatic snapshot();
    logic [31:0] error_word;
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [47:0] difference;
    longint      cycle;
    longint      samples;
    longint      began;
    began = core_cycles;
    write_reg(R_SNAPSHOT, 32'd1);
    cycle = frame_cycles - start_cycles;
    samples = frame_samples;
    read_reg(R_STATUS, status_word);
    read_reg(R_PHASE_ERROR, error_word);
    read_reg(R_FREQ_LO, low);
    read_reg(R_FREQ_LO + 7'd1, high);
    freq = {high[15:0], low};
    read_reg(R_RATE_LO, low);
    read_reg(R_RATE_LO + 7'd1, high);
    rate = {high[15:0], low};
    snapshot_took = core_cycles - began;
    if (measuring) begin
      if (readings == MAX_READINGS) begin
        overflow = 1'b1;
      end else begin
        difference = freq - tone_freq(samples);
        reading_cycle[readings] = cycle;
        reading_worst[readings] = error_word[31:16];
        reading_rate[readings] = longint'($signed(rate));
        reading_freq[readings] = longint'($signed(difference));
        reading_unknown[readings] = $isunknown({error_word, freq, rate});
        readings++;
      end
    end
  endtask

  // Snapshots until the next would pass the target, then the target exactly
  task automatic run_until(input longint target);
    while (core_cycles - start_cycles + snapshot_took < target) begin
      snapshot();
    end
    wait (core_cycles - start_cycles >= target);
  endtask

  // MODE is staged beforehand, so the APPLY frame alone sets the moment of the switch
  task automatic switch_mode(input bit cruise);
    int polls;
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

  // Model trajectory
  function automatic longint entry(input int index, input int column);
    return longint'(case_data[C_TRAJECTORY + 4 * index + column]);
  endfunction

  // A bench cycle as the model's, counted from the clock switch that came last
  function automatic longint model_cycle(input longint cycle);
    if (switches > 1 && cycle >= switch_cycle[1]) begin
      return cycle - switch_cycle[1] + longint'(case_data[C_MODEL_WIDE_SWITCH]);
    end
    if (switches > 0 && cycle >= switch_cycle[0]) begin
      return cycle - switch_cycle[0] + longint'(case_data[C_MODEL_CRUISE_SWITCH]);
    end
    return cycle;
  endfunction

  function automatic int model_worst(input longint from, input longint to);
    int worst;
    worst = 0;
    for (int index = 0; index < entries; index++) begin
      if (entry(index, 0) >= from && entry(index, 0) <= to && entry(index, 1) > worst) begin
        worst = int'(entry(index, 1));
      end
    end
    return worst;
  endfunction

  // Range of an integrator within the slack of a cycle. An entry holds the value before the
  // update for its own sample, so the entries on either side of the window count too.
  task automatic model_range(input longint cycle, input int column, output longint low, output longint high,
                             output bit found);
    longint slack;
    slack = longint'(case_data[C_SLACK]);
    found = 1'b0;
    low = 0;
    high = 0;
    for (int index = 0; index < entries; index++) begin
      bit in_window;
      bit last_before;
      bit first_after;
      in_window = entry(index, 0) >= cycle - slack && entry(index, 0) <= cycle + slack;
      last_before = entry(index, 0) < cycle - slack;
      last_before &= index + 1 == entries || entry(index + 1, 0) >= cycle - slack;
      first_after = entry(index, 0) > cycle + slack;
      first_after &= index == 0 || entry(index - 1, 0) <= cycle + slack;
      if (in_window || last_before || first_after) begin
        if (!found || entry(index, column) < low) begin
          low = entry(index, column);
        end
        if (!found || entry(index, column) > high) begin
          high = entry(index, column);
        end
        found = 1'b1;
      end
    end
  endtask

  function automatic longint departure(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low - value;
    end
    if (value > high) begin
      return value - high;
    end
    return 0;
  endfunction

  function automatic real hertz(input longint units);
    return real'(units) * ADC_RATE / TURN_UNITS;
  endfunction

  function automatic string mode_at(input longint cycle);
    if (switches > 0 && cycle >= switch_cycle[0] && (switches < 2 || cycle < switch_cycle[1])) begin
      return "cruise";
    end
    return "wide";
  endfunction

  initial begin
    logic [31:0] value;
    longint slack;
    longint phase_tolerance;
    longint rate_tolerance;
    longint freq_tolerance;
    longint from;
    longint to;
    longint rate_low;
    longint rate_high;
    longint freq_low;
    longint freq_high;
    longint lag;
    longint away;
    longint phase_far;
    longint rate_far;
    longint freq_far;
    bit     rate_found;
    bit     freq_found;
    int     lower;
    int     upper;
    int     polls;
    int     worst;
    int     phase_misses;
    int     rate_misses;
    int     freq_misses;
    int     unjudged;
    int     segment;
    int     segment_readings [0:2];
    real    worst_deg;
    real    model_deg;
    real    min_pulse;

    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no case file given (+case=FILE)");
    end
    $readmemh(case_file, case_data);
    entries = int'(case_data[C_ENTRIES]);
    if ($isunknown(case_data[C_ENTRIES]) || entries < 1 || C_TRAJECTORY + 4 * entries > CASE_WORDS) begin
      $fatal(1, "case file %s has no trajectory that fits", case_file);
    end
    if ($isunknown(case_data[C_TRAJECTORY + 4 * entries - 1])) begin
      $fatal(1, "case file %s is short", case_file);
    end
    amplitude = real'(case_data[C_AMPLITUDE]);
    offset_hz = real'(case_data[C_OFFSET]) / 1000.0;
    rate_hz_s = real'(case_data[C_RATE]) / 1000.0;
    phase_turns = real'(case_data[C_PHASE]) / 4294967296.0;
    step_turns = real'(case_data[C_STEP]) / 4294967296.0;
    model_deg = real'(case_data[C_MODEL_WORST]) / 1000.0;
    slack = longint'(case_data[C_SLACK]);
    phase_tolerance = longint'(case_data[C_PHASE_TOLERANCE]);
    rate_tolerance = longint'(case_data[C_RATE_TOLERANCE]);
    freq_tolerance = longint'(case_data[C_FREQ_TOLERANCE]);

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
    polls = 0;
    do begin
      snapshot();
      polls++;
    end while (status_word[1:0] !== 2'd3 && polls < 20);
    if (status_word[1:0] !== 2'd3) begin
      $fatal(1, "the loop-state load did not start tracking, STATUS %h", status_word);
    end

    // In-lock start, then wide, cruise and wide again at the case's cycles
    core_meter.offset = LO_OFFSET;
    monitor_meter.offset = LO_OFFSET;
    start_cycles = core_cycles;
    measuring = 1'b1;
    streaming = 1'b1;
    write_reg(R_MODE, 32'd1);
    run_until(longint'(case_data[C_CRUISE_AT]));
    switch_mode(1'b1);
    write_reg(R_MODE, 32'd0);
    run_until(longint'(case_data[C_WIDE_AT]));
    switch_mode(1'b0);
    run_until(longint'(case_data[C_END_AT]));
    snapshot();
    measuring = 1'b0;

    // Each reading against the model
    // The phase error reading is the worst since the snapshot before, so it must lie between
    // the model's worst over that window shrunk and grown by the slack. The integrators must
    // lie within the range the model takes within the slack of the snapshot.
    phase_misses = 0;
    rate_misses = 0;
    freq_misses = 0;
    unjudged = 0;
    phase_far = 0;
    rate_far = 0;
    freq_far = 0;
    worst = 0;
    segment_readings = '{0, 0, 0};
    for (int index = 0; index < readings; index++) begin
      from = model_cycle(index == 0 ? 0 : reading_cycle[index - 1]);
      to = model_cycle(reading_cycle[index]);
      lower = model_worst(from + slack, to - slack);
      upper = model_worst(from - slack, to + slack);
      model_range(to, 2, rate_low, rate_high, rate_found);
      model_range(to, 3, freq_low, freq_high, freq_found);
      if (reading_worst[index] > worst) begin
        worst = reading_worst[index];
      end
      segment = 0;
      for (int switch_index = 0; switch_index < switches; switch_index++) begin
        if (reading_cycle[index] >= switch_cycle[switch_index]) begin
          segment++;
        end
      end
      segment_readings[segment]++;
      $display("%s", $sformatf({"reading %0d at cycle %0d (%s): phase error %0d LSB (model %0d to %0d), ",
                                "rate %0d (model %0d to %0d), frequency %+0.4f Hz (model %+0.4f to %+0.4f Hz)"},
                               index, reading_cycle[index], mode_at(reading_cycle[index]), reading_worst[index],
                               lower, upper, reading_rate[index], rate_low, rate_high,
                               hertz(reading_freq[index]), hertz(freq_low), hertz(freq_high)));
      if (reading_unknown[index] || !rate_found || !freq_found) begin
        unjudged++;
        $display("cycle %0d: unknown telemetry or no model values", reading_cycle[index]);
        continue;
      end

      away = departure(reading_worst[index], lower, upper);
      phase_far = away > phase_far ? away : phase_far;
      if (away > phase_tolerance) begin
        phase_misses++;
        if (phase_misses <= REPORTED) begin
          $display("cycle %0d: phase error %0d LSB, the model %0d to %0d LSB", reading_cycle[index],
                   reading_worst[index], lower, upper);
        end
      end

      away = departure(reading_rate[index], rate_low, rate_high);
      rate_far = away > rate_far ? away : rate_far;
      if (away > rate_tolerance) begin
        rate_misses++;
        if (rate_misses <= REPORTED) begin
          $display("cycle %0d: rate integrator %0d, the model %0d to %0d", reading_cycle[index],
                   reading_rate[index], rate_low, rate_high);
        end
      end

      away = departure(reading_freq[index], freq_low, freq_high);
      freq_far = away > freq_far ? away : freq_far;
      if (away > freq_tolerance) begin
        freq_misses++;
        if (freq_misses <= REPORTED) begin
          $display("cycle %0d: frequency integrator %+0.4f Hz from the tone, the model %+0.4f to %+0.4f Hz",
                   reading_cycle[index], hertz(reading_freq[index]), hertz(freq_low), hertz(freq_high));
        end
      end
    end
    worst_deg = worst * 360.0 / 65536.0;

    // Figures
    min_pulse = core_meter.shortest();
    $display("%s %s", label, core_meter.summary());
    $display("%s %s", label, monitor_meter.summary());
    $display("%s: %0d core cycles from the in-lock start, worst phase error %0.3f deg in %0d readings (model %0.3f deg)",
             label, core_cycles - start_cycles, worst_deg, readings, model_deg);
    $display("%s: clock switches at cycles %0d and %0d (model %0d and %0d), clk_lo %0.3f ns after clk_hi",
             label, switches > 0 ? switch_cycle[0] : -1, switches > 1 ? switch_cycle[1] : -1,
             case_data[C_MODEL_CRUISE_SWITCH], case_data[C_MODEL_WIDE_SWITCH], LO_OFFSET / 1000.0);
    $display("%s", $sformatf({"%s: largest departure from the model %0d LSB of phase error (tolerance %0d), ",
                              "%0d in rate (%0d), %0.3f Hz in frequency (%0.3f Hz)"},
                             label, phase_far, phase_tolerance, rate_far, rate_tolerance, hertz(freq_far),
                             hertz(freq_tolerance)));
    if (readings > 0) begin
      $display("%s: at the end frequency %+0.3f Hz from the tone, rate %0d against the tone's %0d", label,
               hertz(reading_freq[readings - 1]), reading_rate[readings - 1], tone_rate(1'b0));
    end
    $display("FIGURE min_core_pulse_ns %0.3f", min_pulse / 1000.0);
    $display("FIGURE max_phase_error_deg %0.3f", worst_deg);

    // Verdict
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
    if (switches != 2 || !stepped) begin
      failures++;
      $error("%0d clock switches seen instead of 2, phase step %s", switches, stepped ? "made" : "not made");
    end
    for (int index = 0; index < switches; index++) begin
      lag = switch_cycle[index] - longint'(case_data[C_MODEL_CRUISE_SWITCH + index]);
      if (lag > MAX_SWITCH_LAG || lag < -MAX_SWITCH_LAG) begin
        failures++;
        $error("clock switch %0d at cycle %0d, %0d cycles from the model's", index + 1, switch_cycle[index],
               lag);
      end
    end
    if (overflow || segment_readings[0] < MIN_READINGS || segment_readings[1] < MIN_READINGS ||
        segment_readings[2] < MIN_READINGS) begin
      failures++;
      $error("readings in wide, cruise and wide: %0d, %0d and %0d%s", segment_readings[0], segment_readings[1],
             segment_readings[2], overflow ? ", and more than were kept" : "");
    end
    if (unjudged > 0) begin
      failures++;
      $error("%0d of %0d readings could not be judged", unjudged, readings);
    end
    if (phase_misses > 0) begin
      failures++;
      $error("phase error off the model at %0d of %0d readings", phase_misses, readings);
    end
    if (rate_misses > 0) begin
      failures++;
      $error("rate integrator off the model at %0d of %0d readings", rate_misses, readings);
    end
    if (freq_misses > 0) begin
      failures++;
      $error("frequency integrator off the model at %0d of %0d readings", freq_misses, readings);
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
