`timescale 1ps / 1ps

// Downlink ramp across a switch to cruise and back, with RAMP_RATE doubled and halved in the same APPLY
module tb;

  localparam realtime HI_HALF = 6410.0;
  localparam realtime HI_PERIOD = 2.0 * HI_HALF;
  localparam realtime DAC_HALF = 9615.0;
  localparam realtime RING_HALF = 50000.0;
  localparam realtime TEST_HALF = 25000.0;
  localparam realtime LO_OFFSET = 0.75 * HI_PERIOD;
  localparam realtime WATCHDOG = 2.0e9;

  // The ADC runs 1/32 slow, so boundaries fall 66 core cycles apart in both modes and drift
  // two cycles a word against the ramp's 64-cycle steps. Every 32 words they have passed
  // every position between two steps, which is what gives the windows below their edges.
  localparam realtime ADC_HALF = 25640.0 * 33.0 / 32.0;

  // RAMP_RATE in wide is an odd multiple of 2^38, so each word moves the phase index at the
  // pins by a whole number of table steps, and the ramp's value follows from that step
  localparam int          RAMP_MULTIPLE = 5;
  localparam logic [47:0] RAMP_WIDE = 48'(RAMP_MULTIPLE) << 38;
  localparam logic [47:0] RAMP_CRUISE = RAMP_WIDE << 1;

  // Words to collect in each mode once it has settled, and words left out after each switch
  localparam int SEGMENT_WORDS = 40;
  localparam int SETTLE_WORDS = 3;
  localparam int MAX_WORDS = 400;

  // Steps sit every 64 core cycles from the release of the core reset, which is the second
  // core edge that sees rst_core_n high
  localparam int     STEP_CYCLES = 64;
  localparam longint FIRST_STEP = 2 + STEP_CYCLES;

  // A word formed at boundary B carries every step made before B. It reaches the pins a fixed
  // number of core cycles after B, plus up to ceil(T_dac / T_core) cycles for the clk_dac edge
  // that first sees it: 2 in wide, 1 in cruise. So within one mode, the arrival cycle less the
  // cycle of the last step it carries spreads over at most 63 + 2 or 63 + 1 cycles, and a step
  // lost, gained or moved shows as a wider spread. The two wide stretches share one window.
  localparam int JITTER_WIDE = 2;
  localparam int JITTER_CRUISE = 1;
  localparam int MIN_SPREAD = 56;

  // The new rate applies at the boundary of the APPLY, and the clock mux leaves the old leg a
  // few cycles later, so a step within this many cycles before the first edge of the new clock
  // may carry either rate
  localparam longint APPLY_AHEAD = 16;

  // The ramp against a straight line in time of one wide step per 64 clk_hi periods. Each word
  // samples a staircase and the step that straddles a switch takes cycles of both clocks, so a
  // word may sit up to half a step plus one step of the mode in force from the line.
  localparam real LINE_SLACK_STEPS = 1.5;

  // Registers
  localparam logic [6:0] R_ID = 7'h00;
  localparam logic [6:0] R_APPLY = 7'h02;
  localparam logic [6:0] R_SNAPSHOT = 7'h03;
  localparam logic [6:0] R_MODE = 7'h04;
  localparam logic [6:0] R_TURN_RATIO = 7'h10;
  localparam logic [6:0] R_RAMP_LO = 7'h11;
  localparam logic [6:0] R_STATUS = 7'h20;
  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;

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

  string label;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "ramp switch";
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

  // Uplink, a constant sample in every ADC cycle
  bit streaming = 1'b0;

  always @(negedge clk_adc) begin
    adc_i <= streaming ? 12'd400 : 12'd0;
    adc_q <= 12'd0;
    adc_valid <= streaming;
  end

  // Core cycles from the release of the core reset, and the first edge of each new clock
  longint  core_cycles = 0;
  realtime last_rise = 0.0;
  realtime last_period = 0.0;
  longint  switch_cycle [0:1];
  realtime switch_time [0:1];
  int      switches = 0;

  always @(posedge clk_core_mon) begin
    realtime period;
    if (rst_n === 1'b1) begin
      core_cycles++;
      period = $realtime - last_rise;
      if (last_period > 0.0 && period > 1.2 * last_period && switches < 2) begin
        switch_cycle[switches] = core_cycles;
        switch_time[switches] = $realtime;
        switches++;
      end
      last_period = period;
      last_rise = $realtime;
    end
  end

  // Downlink words, read back from the phase index at the pins
  // The phase moves by bits 47:38 of the word in use every clk_dac cycle. With TURN_RATIO at 0
  // that is the ramp in units of RAMP_WIDE times RAMP_MULTIPLE, so a change of that step times
  // the inverse of RAMP_MULTIPLE gives the steps the ramp made between two words.
  localparam real TWO_PI = 2.0 * 3.14159265358979323846;

  int      ramp_inverse;
  bit      watching = 1'b0;
  bit      index_known = 1'b0;
  bit      step_known = 1'b0;
  bit      ramp_known = 1'b0;
  int      last_index;
  int      last_step;
  longint  ramp_units = 0;
  int      unknown_pairs = 0;
  int      words = 0;
  int      segment_count [0:2] = '{0, 0, 0};
  longint  word_cycle [0:MAX_WORDS-1];
  realtime word_time [0:MAX_WORDS-1];
  longint  word_units [0:MAX_WORDS-1];
  int      word_segment [0:MAX_WORDS-1];

  function automatic int phase_index(input logic [11:0] cosine, input logic [11:0] sine);
    real turns;
    turns = $atan2(real'($signed(sine)), real'($signed(cosine))) / TWO_PI;
    return int'($floor(turns * 1024.0 + 0.5)) & 1023;
  endfunction

  always @(negedge clk_dac) begin
    int index;
    int step;
    int moved;
    if (watching && dl_valid !== 1'b1) begin
      index_known = 1'b0;
    end
    if (watching && dl_valid === 1'b1) begin
      if ($isunknown({dl_cos, dl_sin})) begin
        unknown_pairs++;
        index_known = 1'b0;
      end else begin
        index = phase_index(dl_cos, dl_sin);
        if (index_known) begin
          step = (index - last_index) & 1023;
          if (!ramp_known && step == 0) begin
            ramp_units = 0;
            ramp_known = 1'b1;
          end else if (ramp_known && step_known && step != last_step) begin
            moved = ((step - last_step) * ramp_inverse) & 1023;
            ramp_units += moved;
            if (words < MAX_WORDS) begin
              word_cycle[words] = core_cycles;
              word_time[words] = $realtime;
              word_units[words] = ramp_units;
              word_segment[words] = switches;
              words++;
              segment_count[switches]++;
            end
          end
          last_step = step;
          step_known = 1'b1;
        end
        last_index = index;
        index_known = 1'b1;
      end
    end
  end

  // Ring
  logic [7:0] answer [0:6];
  int         answer_count;
  int         failures = 0;
  longint     frame_end_cycle;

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
    frame_end_cycle = core_cycles;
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

  task automatic read_status(output logic [31:0] value);
    write_reg(R_SNAPSHOT, 32'd1);
    read_reg(R_STATUS, value);
  endtask

  // MODE and RAMP_RATE staged together, then one APPLY
  task automatic switch_mode(input bit cruise, input logic [47:0] ramp_rate);
    logic [31:0] status_word;
    int polls;
    write_reg(R_MODE, {31'd0, cruise});
    write_wide(R_RAMP_LO, ramp_rate);
    write_reg(R_APPLY, 32'd1);
    polls = 0;
    do begin
      read_status(status_word);
      polls++;
    end while (status_word[3:2] !== {cruise, cruise} && polls < 50);
    if (status_word[3:2] !== {cruise, cruise}) begin
      failures++;
      $error("no switch to %s, STATUS %h", cruise ? "cruise" : "wide", status_word);
    end
  endtask

  task automatic collect(input int index);
    wait (segment_count[index] >= SEGMENT_WORDS + SETTLE_WORDS);
  endtask

  // Steps of the ramp, as the specification places them
  function automatic longint step_cycle(input int step);
    return FIRST_STEP + longint'(step) * STEP_CYCLES;
  endfunction

  function automatic int first_step_after(input longint cycle);
    int step;
    step = 0;
    while (step_cycle(step) <= cycle) begin
      step++;
    end
    return step;
  endfunction

  // One reading of where the rate changes fall: the first step at RAMP_WIDE, the first at
  // RAMP_CRUISE and the first back at RAMP_WIDE
  int     last_step_index;
  longint spread_low [0:1];
  longint spread_high [0:1];
  int     unmatched;
  int     first_unmatched;

  function automatic int step_rate(input int step, input int start, input int to_cruise, input int to_wide);
    if (step < start) begin
      return 0;
    end
    if (step >= to_cruise && step < to_wide) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic bit settled(input int index);
    int earlier;
    earlier = 0;
    for (int other = 0; other < index; other++) begin
      if (word_segment[other] == word_segment[index]) begin
        earlier++;
      end
    end
    return earlier >= SETTLE_WORDS;
  endfunction

  task automatic judge(input int start, input int to_cruise, input int to_wide);
    longint units;
    longint arrival_lag;
    int     step;
    int     window;
    spread_low = '{64'h7FFF_FFFF, 64'h7FFF_FFFF};
    spread_high = '{-64'h7FFF_FFFF, -64'h7FFF_FFFF};
    unmatched = 0;
    first_unmatched = -1;
    for (int index = 0; index < words; index++) begin
      // the step whose ramp value the word carries
      units = 0;
      step = -1;
      for (int candidate = 0; candidate <= last_step_index && units < word_units[index]; candidate++) begin
        units += step_rate(candidate, start, to_cruise, to_wide);
        step = candidate;
      end
      if (units != word_units[index] || step < 0) begin
        unmatched++;
        if (first_unmatched < 0) begin
          first_unmatched = index;
        end
        continue;
      end
      if (!settled(index)) begin
        continue;
      end
      arrival_lag = word_cycle[index] - step_cycle(step);
      window = word_segment[index] == 1 ? 1 : 0;
      if (arrival_lag < spread_low[window]) begin
        spread_low[window] = arrival_lag;
      end
      if (arrival_lag > spread_high[window]) begin
        spread_high[window] = arrival_lag;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    longint ramp_apply_cycle;
    int     start_choices [$];
    int     cruise_choices [$];
    int     wide_choices [$];
    int     fits;
    int     best_start;
    int     best_cruise;
    int     best_wide;
    longint best_excess;
    longint excess;
    longint wide_spread;
    longint cruise_spread;
    real    line_origin;
    real    line_low;
    real    line_high;
    real    deviation;
    real    worst_deviation [0:2];
    int     line_misses;

    ramp_inverse = 0;
    for (int candidate = 1; candidate < 1024; candidate += 2) begin
      if (((candidate * RAMP_MULTIPLE) & 1023) == 1) begin
        ramp_inverse = candidate;
      end
    end

    // Reset, then the twiddle fill
    #(1000000.0);
    rst_n = 1'b1;
    #(10000000.0);
    read_reg(R_ID, value);
    $display("%0t ID %h", $realtime, value);

    // Ramp alone on the downlink, in wide, with the uplink running
    watching = 1'b1;
    streaming = 1'b1;
    write_reg(R_TURN_RATIO, 32'd0);
    write_reg(R_MODE, 32'd0);
    write_wide(R_RAMP_LO, RAMP_WIDE);
    write_reg(R_APPLY, 32'd1);
    ramp_apply_cycle = frame_end_cycle;
    collect(0);

    // Cruise with the doubled rate, then wide with the halved one
    switch_mode(1'b1, RAMP_CRUISE);
    collect(1);
    switch_mode(1'b0, RAMP_WIDE);
    collect(2);
    watching = 1'b0;
    last_step_index = first_step_after(core_cycles) + 1;

    // Where each rate can have started
    // The first apply reaches the core within two boundaries of its frame. A switch is applied
    // at most APPLY_AHEAD cycles before the first edge of the new clock.
    for (int step = first_step_after(ramp_apply_cycle); step_cycle(step) <= ramp_apply_cycle + 3 * STEP_CYCLES; step++) begin
      start_choices.push_back(step);
    end
    for (int step = first_step_after(switch_cycle[0] - APPLY_AHEAD); step <= first_step_after(switch_cycle[0]); step++) begin
      cruise_choices.push_back(step);
    end
    for (int step = first_step_after(switch_cycle[1] - APPLY_AHEAD); step <= first_step_after(switch_cycle[1]); step++) begin
      wide_choices.push_back(step);
    end

    // The reading that leaves the narrowest windows
    fits = 0;
    best_excess = 64'h7FFF_FFFF;
    best_start = -1;
    best_cruise = -1;
    best_wide = -1;
    foreach (start_choices[first]) begin
      foreach (cruise_choices[second]) begin
        foreach (wide_choices[third]) begin
          judge(start_choices[first], cruise_choices[second], wide_choices[third]);
          if (unmatched > 0) begin
            excess = 64'h7FFF_FFFF;
          end else begin
            excess = spread_high[0] - spread_low[0] - (STEP_CYCLES - 1 + JITTER_WIDE);
            if (spread_high[1] - spread_low[1] - (STEP_CYCLES - 1 + JITTER_CRUISE) > excess) begin
              excess = spread_high[1] - spread_low[1] - (STEP_CYCLES - 1 + JITTER_CRUISE);
            end
            if (excess <= 0) begin
              fits++;
            end
          end
          if (excess < best_excess || best_start < 0) begin
            best_excess = excess;
            best_start = start_choices[first];
            best_cruise = cruise_choices[second];
            best_wide = wide_choices[third];
          end
        end
      end
    end
    judge(best_start, best_cruise, best_wide);
    wide_spread = spread_high[0] - spread_low[0];
    cruise_spread = spread_high[1] - spread_low[1];

    // The line in time, through the middle of the first wide stretch
    line_low = 1.0e9;
    line_high = -1.0e9;
    for (int index = 0; index < words; index++) begin
      if (word_segment[index] == 0 && settled(index)) begin
        deviation = word_time[index] / (STEP_CYCLES * HI_PERIOD) - real'(word_units[index]);
        line_low = deviation < line_low ? deviation : line_low;
        line_high = deviation > line_high ? deviation : line_high;
      end
    end
    line_origin = 0.5 * (line_low + line_high);
    worst_deviation = '{0.0, 0.0, 0.0};
    line_misses = 0;
    for (int index = 0; index < words; index++) begin
      deviation = real'(word_units[index]) - (word_time[index] / (STEP_CYCLES * HI_PERIOD) - line_origin);
      if (word_segment[index] == 1) begin
        deviation /= 2.0;
      end
      if ($abs(deviation) > $abs(worst_deviation[word_segment[index]])) begin
        worst_deviation[word_segment[index]] = deviation;
      end
      if ($abs(deviation) > LINE_SLACK_STEPS) begin
        line_misses++;
        if (line_misses <= 3) begin
          $display("word %0d at %0.3f us: ramp %0d wide steps, %+0.2f steps of its mode from the line", index,
                   word_time[index] / 1.0e6, word_units[index], deviation);
        end
      end
    end

    // Figures
    $display("%s: words in wide, cruise and wide %0d, %0d and %0d, clock switches at core cycles %0d and %0d",
             label, segment_count[0], segment_count[1], segment_count[2], switches > 0 ? switch_cycle[0] : -1,
             switches > 1 ? switch_cycle[1] : -1);
    $display("%s: ramp at RAMP_WIDE from step %0d, RAMP_CRUISE from step %0d, RAMP_WIDE again from step %0d (%0d of %0d readings fit)",
             label, best_start, best_cruise, best_wide, fits,
             start_choices.size() * cruise_choices.size() * wide_choices.size());
    $display("%s: arrival after the last step carried, wide %0d to %0d cycles (spread %0d, limit %0d), cruise %0d to %0d (spread %0d, limit %0d)",
             label, spread_low[0], spread_high[0], wide_spread, STEP_CYCLES - 1 + JITTER_WIDE, spread_low[1],
             spread_high[1], cruise_spread, STEP_CYCLES - 1 + JITTER_CRUISE);
    $display("%s: largest distance from the line %+0.2f, %+0.2f and %+0.2f steps of the mode in wide, cruise and wide (limit %0.1f)",
             label, worst_deviation[0], worst_deviation[1], worst_deviation[2], LINE_SLACK_STEPS);

    // Verdict
    if (switches != 2) begin
      failures++;
      $error("%0d clock switches seen instead of 2", switches);
    end
    if (unknown_pairs > 0) begin
      failures++;
      $error("%0d unknown downlink pairs", unknown_pairs);
    end
    if (unmatched > 0) begin
      failures++;
      $error("%0d of %0d words carry no value the ramp takes at a step, the first at %0.3f us with %0d wide steps",
             unmatched, words, word_time[first_unmatched] / 1.0e6, word_units[first_unmatched]);
    end else if (best_excess > 0) begin
      failures++;
      $error("a step lost, gained or moved: arrival spread %0d cycles in wide and %0d in cruise, limits %0d and %0d",
             wide_spread, cruise_spread, STEP_CYCLES - 1 + JITTER_WIDE, STEP_CYCLES - 1 + JITTER_CRUISE);
    end
    if (unmatched == 0 && (wide_spread < MIN_SPREAD || cruise_spread < MIN_SPREAD)) begin
      failures++;
      $error("the boundaries did not sweep the steps: spread %0d and %0d cycles, at least %0d needed", wide_spread,
             cruise_spread, MIN_SPREAD);
    end
    if (line_misses > 0) begin
      failures++;
      $error("%0d words more than %0.1f steps from the line", line_misses, LINE_SLACK_STEPS);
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
