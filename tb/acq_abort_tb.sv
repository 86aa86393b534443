`timescale 1ps / 1ps

// Acquisition left in the middle of a transform by each kind of APPLY, settings applied in a
// capture, an abort in a dechirp pass, and the loop state after applies while tracking and in a
// dechirp pass, on the RTL of the top at either butterfly count
module tb;

  localparam realtime HI_HALF = 6410.0;
  localparam realtime HI_PERIOD = 2.0 * HI_HALF;
  localparam realtime ADC_HALF = 25640.0;
  localparam realtime DAC_HALF = 9615.0;
  localparam realtime RING_HALF = 50000.0;
  localparam realtime TEST_HALF = 25000.0;
  localparam realtime LO_OFFSET = 0.75 * HI_PERIOD;
  localparam realtime WATCHDOG = 3.0e10;

  // Tone and acquisition settings
  // A wide bin is 2^34 units of ADC-sample frequency. The tone sits 24 bins below CENTER_FREQ,
  // so the peak is at bin 1000 in wide and 976 in cruise, both negative bins. It has no
  // Doppler rate, so hypothesis 3 (rate 0) is the best and the others smear it.
  localparam logic [47:0] BIN_UNITS = 48'd1 << 34;
  localparam int          TONE_BINS = -24;
  localparam logic [47:0] CENTER_FREQ = 48'd40 << 34;
  localparam logic [47:0] TONE_FREQ = CENTER_FREQ + 48'(longint'(TONE_BINS) * longint'(BIN_UNITS));
  localparam real         AMPLITUDE = 1000.0;
  localparam logic [47:0] RATE_STEP = 48'd1 << 30;
  localparam logic [47:0] RATE_BASE = -(48'd3 * RATE_STEP);
  localparam int          HYPOTHESES = 8;
  localparam int          BEST_HYPOTHESIS = 3;
  localparam int          THRESHOLD = 1024;

  // Settings of the last cases. The sweep case moves RATE_BASE down two steps and runs six
  // hypotheses, so the rate-0 one becomes hypothesis 5. The capture case then moves
  // CENTER_FREQ up 8 bins, so the tone sits 32 bins below it.
  localparam logic [47:0] LATE_RATE_BASE = -(48'd5 * RATE_STEP);
  localparam int          LATE_HYPOTHESES = 6;
  localparam int          LATE_BEST_HYPOTHESIS = 5;
  localparam logic [47:0] LATE_CENTER_FREQ = CENTER_FREQ + 48'd8 * BIN_UNITS;
  localparam int          LATE_TONE_BINS = TONE_BINS - 8;

  // Each case writes its APPLY a number of core cycles into a planned stage of the best
  // hypothesis's transform. The frame and the wait for a boundary add 30 to 130 cycles, so
  // the offsets into the stage stay below 120 to land the apply in the same stage at both
  // butterfly counts, whose stages issue 256 and 512 cycles.
  localparam int          STAGES = 10;
  localparam int          DRAIN_CYCLES = 7;

  // The dechirp cases write their abort this many cycles into the pass, which writes 512
  // words in about as many cycles. The early one leaves room for the START that follows it
  // to reach the sequencer before the pass ends.
  localparam int          PASS_WORDS = 512;
  localparam int          LATE_PASS_OFFSET = 200;
  localparam int          EARLY_PASS_OFFSET = 20;

  // Loop-state cases after the acquisitions. The abort cases load FIRST_LOAD_* and then write
  // ABORT_LOAD_* with the abort, which must not take them.
  localparam logic [47:0] FIRST_LOAD_FREQ = 48'h1234_5678_9ABC;
  localparam logic [47:0] FIRST_LOAD_RATE = 48'h0000_0001_2345;
  localparam logic [47:0] FIRST_LOAD_PHASE = 48'h2468_ACE0_1357;
  localparam logic [47:0] ABORT_LOAD_FREQ = 48'h0F0F_0F0F_0F0F;
  localparam logic [47:0] ABORT_LOAD_RATE = 48'h0000_00F0_F0F0;
  localparam logic [47:0] ABORT_LOAD_PHASE = 48'h5555_5555_5555;
  localparam int          TRANSPORT_LIMIT = 24;
  localparam longint      TRACK_CYCLES = 3000;
  localparam longint      SWITCH_TRACK_CYCLES = 1000;
  localparam longint      HOLD_CYCLES = 3000;
  localparam longint      DRAIN_WAIT_CYCLES = 400;
  localparam longint      LOAD_WAIT_CYCLES = 600;
  localparam longint      LOOP_SAMPLE_CYCLES = 64;

  // Starts in a dechirp pass. No sweep reaches SWEEP_THRESHOLD, so sweeps repeat, and each
  // round lands its apply in the first pass after a capture. The load that goes ahead of a
  // start in one round carries a rate, so that the start has a rate to clear.
  localparam logic [16:0] SWEEP_THRESHOLD = 17'h1FFFF;
  localparam logic [47:0] PASS_CENTER_START = CENTER_FREQ + 48'd16 * BIN_UNITS;
  localparam logic [47:0] PASS_CENTER_SETTINGS = CENTER_FREQ + 48'd4 * BIN_UNITS;
  localparam logic [47:0] PASS_CENTER_ABORT = CENTER_FREQ + 48'd12 * BIN_UNITS;
  localparam logic [47:0] PASS_LOAD_RATE = 48'h0000_0010_0000;
  localparam int          LOAD_PASS_OFFSET = 0;
  localparam longint      PASS_CAPTURE_WAIT_CYCLES = 2000;

  // Limits
  localparam longint APPLY_WAIT_CYCLES = 2000;
  localparam longint FINISH_WAIT_CYCLES = 6000;
  localparam longint MAX_ACQUISITION_CYCLES = 300000;
  localparam longint RESTART_CYCLES = 600;
  localparam longint IDLE_WATCH_CYCLES = 2000;

  // Registers
  localparam logic [6:0] R_ID = 7'h00;
  localparam logic [6:0] R_APPLY = 7'h02;
  localparam logic [6:0] R_SNAPSHOT = 7'h03;
  localparam logic [6:0] R_MODE = 7'h04;
  localparam logic [6:0] R_CENTER_FREQ_LO = 7'h08;
  localparam logic [6:0] R_RATE_BASE_LO = 7'h0A;
  localparam logic [6:0] R_RATE_STEP_LO = 7'h0C;
  localparam logic [6:0] R_HYPOTHESES = 7'h0E;
  localparam logic [6:0] R_THRESHOLD = 7'h0F;
  localparam logic [6:0] R_LOAD_FREQ_LO = 7'h14;
  localparam logic [6:0] R_LOAD_RATE_LO = 7'h16;
  localparam logic [6:0] R_LOAD_PHASE_LO = 7'h18;
  localparam logic [6:0] R_STATUS = 7'h20;
  localparam logic [6:0] R_FREQ_LO = 7'h21;
  localparam logic [6:0] R_RATE_LO = 7'h23;
  localparam logic [6:0] R_PHASE_LO = 7'h25;
  localparam logic [6:0] R_PEAK = 7'h28;
  localparam logic [6:0] R_PEAK_MAG = 7'h29;
  localparam logic [6:0] R_FFT_CYCLES = 7'h2A;
  localparam logic [6:0] R_TRANSPORT = 7'h2C;
  localparam logic [6:0] R_LOOP_SAMPLES = 7'h2E;
  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;
  localparam logic [31:0] APPLY_SETTINGS = 32'h1;
  localparam logic [31:0] APPLY_LOAD = 32'h2;
  localparam logic [31:0] APPLY_ACQUIRE = 32'h4;
  localparam logic [31:0] APPLY_ABORT = 32'h8;
  localparam int CAPTURE = 1;
  localparam int SWEEP = 2;
  localparam int TRACK = 3;
  localparam string STATE_NAMES [0:3] = '{"idle", "capture", "sweep", "track"};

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

  // SRAM models quiet
  defparam dut.u_capture0.u_macro.VERBOSE = 0;
  defparam dut.u_capture1.u_macro.VERBOSE = 0;
  defparam dut.u_bank0.u_macro.VERBOSE = 0;
  defparam dut.u_bank1.u_macro.VERBOSE = 0;
  defparam dut.u_bank2.u_macro.VERBOSE = 0;
  defparam dut.u_bank3.u_macro.VERBOSE = 0;
  defparam dut.u_twiddle.u_macro.VERBOSE = 0;

  string label;
  int    dump;
  int    failures = 0;

  initial begin
    string path;
    if (!$value$plusargs("label=%s", label)) begin
      label = "rtl";
    end
    if (!$value$plusargs("dump=%s", path)) begin
      $fatal(1, "no +dump= file for the model comparison");
    end
    dump = $fopen(path, "w");
    if (dump == 0) begin
      $fatal(1, "cannot write %s", path);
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

  // Uplink tone, one sample per ADC cycle, with its phase kept exact in 48 bits
  longint sample_index = 0;
  bit     uplink_on = 1'b1;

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
    logic [47:0] phase;
    real         angle;
    phase = 48'(longint'(TONE_FREQ) * sample_index);
    angle = 2.0 * 3.14159265358979323846 * real'(phase) / 281474976710656.0;
    adc_i <= 12'(clamp12(AMPLITUDE * $cos(angle)));
    adc_q <= 12'(clamp12(AMPLITUDE * $sin(angle)));
    adc_valid <= uplink_on;
    sample_index++;
  end

  longint core_cycles = 0;

  always @(posedge clk_core_mon) begin
    core_cycles++;
  end

  task automatic wait_cycles(input longint cycles);
    longint target;
    target = core_cycles + cycles;
    wait (core_cycles >= target);
  endtask

  // Ring
  logic [7:0] answer [0:6];
  int         answer_count;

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

  // Butterflies from the ID register, and the stage timing that follows from them
  int          butterflies;
  int          stage_issues;
  int          stage_cycles;

  // Settings in force and staged, for the results after each apply
  int          tone_bins = TONE_BINS;
  int          best_expected = BEST_HYPOTHESIS;
  int          hypotheses_expected = HYPOTHESES;
  int          staged_tone_bins = TONE_BINS;
  int          staged_best = BEST_HYPOTHESIS;
  int          staged_hypotheses = HYPOTHESES;
  int          cases = 0;

  // Capture blocks, as written into the capture buffers
  logic [31:0] pending [0:1023];
  int          captures = 0;
  int          capture_starts = 0;
  longint      capture_start_cycle;
  logic [47:0] capture_center;
  longint      block_start [int];
  bit          capture_cruise [int];

  // Transforms, and the apply that ends the sweep
  int          transforms = 0;
  int          sweep_starts = 0;
  int          dechirp_block = -1;
  logic [47:0] dechirp_rate;
  int          transform_block = -1;
  logic [47:0] transform_rate;
  longint      transform_issues = 0;
  logic [15:0] normal_fft_cycles = '0;

  bit          apply_armed = 1'b0;
  bit          apply_seen = 1'b0;
  bit          reaction_pending = 1'b0;
  int          applies = 0;
  logic [31:0] apply_command;
  logic [31:0] reaction_command;
  longint      apply_cycle;
  longint      apply_capture_cycles;
  bit          apply_busy;
  int          apply_stage;
  int          apply_count;
  int          apply_state;
  int          apply_index;
  logic [47:0] apply_freq;
  logic [47:0] apply_rate;

  bit          in_flight = 1'b0;
  bit          finished = 1'b0;
  bit          cut_short = 1'b0;
  int          flight_transform;
  int          flight_block;
  bit          flight_cruise;
  longint      flight_busy_cycles;
  longint      flight_issues;
  longint      flight_end;
  logic [15:0] flight_fft_cycles;
  logic [9:0]  flight_bin;
  logic [16:0] flight_magnitude;
  longint      transform_edges = 0;
  longint      flight_edges_from;
  longint      flight_edges;

  // Dechirp passes, and the pass left running by an apply
  int          dechirp_starts = 0;
  int          dechirp_words = 0;
  longint      dechirp_edges = 0;
  bit          apply_dechirp_busy;
  int          apply_pass_words;
  bit          pass_in_flight = 1'b0;
  bit          pass_finished = 1'b0;
  bit          pass_cut_short = 1'b0;
  longint      pass_busy_cycles;
  longint      pass_load_cycles;
  longint      pass_edges_from;
  longint      pass_transform_edges_from;
  longint      pass_edges;
  longint      pass_transform_edges;
  longint      pass_end;
  int          pass_words;

  // Engine work and the START after an abort in a pass
  bit          engine_armed = 1'b0;
  bit          engine_watch = 1'b0;
  int          engine_starts_after;
  longint      engine_busy_after;
  bit          start_watch = 1'b0;
  longint      start_cycle;
  bit          start_dechirp_busy;

  // Edges through the other gates of the acquisition engine
  longint      acquire_edges = 0;
  longint      capture_edges = 0;
  longint      peak_edges = 0;

  bit          watch_next = 1'b0;
  longint      next_capture_cycle;
  bit          next_capture_busy;
  bit          next_capture_dechirp_busy;
  longint      next_start_cycle;
  bit          next_start_busy;
  bit          next_start_after_end;

  // Loop-state cases: snapshots, and the mode and CENTER_FREQ staged and applied
  longint      snapshot_cycle = -1;
  int          loop_cases = 0;
  bit          mode_staged = 1'b0;
  bit          mode_applied = 1'b0;
  logic [47:0] center_staged;
  logic [47:0] center_applied;

  // Handovers
  int          handovers = 0;
  longint      loop_samples = 0;
  int          handover_block;
  bit          handover_cruise;
  longint      handover_index;
  logic [15:0] handover_target;
  logic [15:0] handover_theta;
  logic [47:0] handover_freq;
  logic [47:0] handover_rate;
  logic [47:0] handover_phase;
  logic [9:0]  handover_bin;
  logic [3:0]  handover_hypothesis;
  logic [16:0] handover_magnitude;

  always @(posedge dut.u_fft_engine.clk_transform) begin
    transform_edges++;
  end

  always @(posedge dut.u_dechirp.clk_dechirp) begin
    dechirp_edges++;
  end

  always @(posedge dut.u_acq_sequencer.clk_acquire) begin
    acquire_edges++;
  end

  always @(posedge dut.u_acq_capture.clk_capture) begin
    capture_edges++;
  end

  always @(posedge dut.u_peak_search.clk_peak) begin
    peak_edges++;
  end

  // Probes, at the falling edge, where each value is the one the next rising edge takes
  always @(negedge dut.clk_core) begin
    if (rst_n) begin

      // Capture
      if (dut.capture_start) begin
        capture_starts++;
        capture_start_cycle = core_cycles;
        capture_center = dut.sequencer_load_freq;
        for (int n = 0; n < 1024; n++) begin
          pending[n] = 'x;
        end
        if (watch_next && next_capture_cycle < 0) begin
          next_capture_cycle = core_cycles;
          next_capture_busy = dut.fft_busy;
          next_capture_dechirp_busy = dut.dechirp_busy;
        end
      end
      if (dut.capture0_write) begin
        pending[{1'b0, dut.capture_addr}] = dut.capture_wdata;
      end
      if (dut.capture1_write) begin
        pending[{1'b1, dut.capture_addr}] = dut.capture_wdata;
      end
      if (dut.capture_done) begin
        capture_cruise[captures] = dut.u_acq_sequencer.mode_capture;
        block_start[captures] = capture_start_cycle;
        $fwrite(dump, "capture %0d %0d %012h", captures, dut.u_acq_sequencer.mode_capture, capture_center);
        for (int n = 0; n < 1024; n++) begin
          if ($isunknown(pending[n])) begin
            failures++;
            $error("capture %0d: sample %0d was never written", captures, n);
          end
          $fwrite(dump, " %08h", pending[n]);
        end
        $fwrite(dump, "\n");
        captures++;
        sweep_starts = 0;
        dechirp_starts = 0;
        engine_watch = 1'b0;
      end
      if (dut.capture_first) begin
        loop_samples = 0;
      end else if (dut.loop_valid) begin
        loop_samples++;
      end

      // Dechirp passes of a sweep
      if (dut.dechirp_start && !dut.dechirp_fill) begin
        dechirp_block = captures - 1;
        dechirp_rate = dut.dechirp_rate;
        dechirp_starts++;
        dechirp_words = 0;
      end
      if (dut.u_dechirp.load_valid) begin
        dechirp_words++;
      end

      if (start_watch && dut.acquisition_start) begin
        start_watch = 1'b0;
        start_cycle = core_cycles;
        start_dechirp_busy = dut.dechirp_busy;
      end

      // From an abort in a pass to the end of the next capture the engine must stay idle
      if (engine_watch && dut.fft_start) begin
        engine_starts_after++;
      end
      if (engine_watch && dut.fft_busy) begin
        engine_busy_after++;
      end

      // The engine takes a start only while idle, so every start must find it idle
      if (dut.fft_start) begin
        if (dut.fft_busy) begin
          failures++;
          $error("an engine start at core cycle %0d found the engine busy, so the engine drops it", core_cycles);
        end
        if (watch_next && next_start_cycle < 0) begin
          next_start_cycle = core_cycles;
          next_start_busy = dut.fft_busy;
          next_start_after_end = finished;
        end
        transform_block = dechirp_block;
        transform_rate = dechirp_rate;
        transform_issues = 0;
        sweep_starts++;
      end
      if (dut.u_fft_engine.issue_valid) begin
        transform_issues++;
      end

      // The sequencer's state one edge after the apply's command pulses
      if (reaction_pending) begin
        reaction_pending = 1'b0;
        $fwrite(dump, "apply %0d %0d %h %0d %s\n", applies, apply_state, reaction_command[3:0], apply_busy,
                dut.u_acq_sequencer.state.name());
        applies++;
      end

      if (dut.snapshot_take) begin
        snapshot_cycle = core_cycles;
      end

      // An apply that ends the capture or sweep. settings_applied is taken at the register
      // block's port, which the bench can read whether or not the top uses it. The integrators
      // are taken as the apply's boundary finds them.
      if (apply_armed && (dut.acquisition_abort || dut.state_load || dut.u_config_regs.settings_applied
                          || dut.acquisition_start)) begin
        apply_armed = 1'b0;
        apply_seen = 1'b1;
        reaction_pending = 1'b1;
        reaction_command = apply_command;
        apply_index = applies;
        apply_freq = dut.loop_freq;
        apply_rate = dut.loop_rate;
        apply_cycle = core_cycles;
        apply_capture_cycles = core_cycles - capture_start_cycle;
        apply_busy = dut.fft_busy;
        apply_stage = int'(dut.u_fft_engine.issue_stage);
        apply_count = int'(dut.u_fft_engine.issue_count);
        apply_state = int'(dut.sequencer_state);
        apply_dechirp_busy = dut.dechirp_busy;
        apply_pass_words = dechirp_words - int'(dut.u_dechirp.load_valid);
        if (engine_armed) begin
          engine_armed = 1'b0;
          engine_watch = 1'b1;
          engine_starts_after = 0;
          engine_busy_after = 0;
          start_watch = 1'b1;
        end

        // A restart can begin the next capture before the APPLY frame's write has returned,
        // so the watch for it starts here rather than in the case
        watch_next = 1'b1;
        if (dut.fft_busy) begin
          in_flight = 1'b1;
          flight_transform = transforms;
          flight_block = transform_block;
          flight_cruise = capture_cruise[transform_block];
          flight_busy_cycles = 0;
          flight_edges_from = transform_edges;
        end
        if (dut.dechirp_busy) begin
          pass_in_flight = 1'b1;
          pass_busy_cycles = 0;
          pass_load_cycles = 0;
          pass_edges_from = dechirp_edges;
          pass_transform_edges_from = transform_edges;
        end
      end

      // The transform in flight, up to its done
      if (in_flight) begin
        if (dut.fft_done) begin
          in_flight = 1'b0;
          finished = 1'b1;
          flight_end = core_cycles;
          flight_issues = transform_issues;
          flight_fft_cycles = dut.fft_cycles;
          flight_bin = dut.peak_bin;
          flight_magnitude = dut.peak_magnitude;
          flight_edges = transform_edges - flight_edges_from;
        end else if (!dut.fft_busy) begin
          in_flight = 1'b0;
          cut_short = 1'b1;
          flight_end = core_cycles;
        end else begin
          flight_busy_cycles++;
        end
      end

      // The dechirp pass in flight, up to its done
      if (pass_in_flight) begin
        if (dut.dechirp_done) begin
          pass_in_flight = 1'b0;
          pass_finished = 1'b1;
          pass_end = core_cycles;
          pass_words = dechirp_words;
          pass_edges = dechirp_edges - pass_edges_from;
          pass_transform_edges = transform_edges - pass_transform_edges_from;
        end else if (!dut.dechirp_busy) begin
          pass_in_flight = 1'b0;
          pass_cut_short = 1'b1;
          pass_end = core_cycles;
        end else begin
          pass_busy_cycles++;
          if (dut.u_dechirp.load_valid) begin
            pass_load_cycles++;
          end
        end
      end

      if (dut.fft_done) begin
        $fwrite(dump, "transform %0d %0d %012h %0d %04h%04h %0d %0d\n", transforms, transform_block, transform_rate,
                dut.peak_bin, dut.peak_re, dut.peak_im, dut.peak_magnitude,
                finished && flight_transform == transforms && flight_end == core_cycles);
        if (!(in_flight || (finished && flight_end == core_cycles))) begin
          normal_fft_cycles = dut.fft_cycles;
        end
        transforms++;
      end

      // Handover: the sequencer's load of the integrators together with its NCO phase step
      if (dut.sequencer_load && dut.sequencer_add_valid) begin
        handover_block = captures - 1;
        handover_cruise = capture_cruise[captures - 1];
        handover_index = loop_samples;
        handover_target = dut.u_acq_sequencer.target;
        handover_theta = dut.u_acq_sequencer.theta;
        handover_freq = dut.sequencer_load_freq;
        handover_rate = dut.sequencer_load_rate;
        handover_phase = dut.sequencer_add_phase;
        handover_bin = dut.best_bin;
        handover_hypothesis = dut.best_hypothesis;
        handover_magnitude = dut.best_magnitude;
        $fwrite(dump, "handover %0d %0d %012h %012h %012h %0d %0d %0d %0d %0d %0d %012h %012h %012h\n",
                handover_block, handover_cruise, dut.center_freq, dut.rate_base, dut.rate_step, dut.hypotheses,
                dut.threshold, handover_index, handover_hypothesis, handover_bin, handover_magnitude,
                handover_freq, handover_rate, handover_phase);
        handovers++;
      end
    end
  end

  // Expected results
  function automatic int tone_bin(input int offset_bins, input bit cruise);
    return (offset_bins * (cruise ? 2 : 1)) & 1023;
  endfunction

  task automatic take_staged();
    tone_bins = staged_tone_bins;
    best_expected = staged_best;
    hypotheses_expected = staged_hypotheses;
  endtask

  function automatic logic [47:0] expected_phase(input logic [15:0] theta, input int bin, input longint index);
    longint k;
    k = bin >= 512 ? bin - 1024 : bin;
    return 48'(({32'd0, theta} << 32) + ((k * (index + 2)) << 38));
  endfunction

  // One case: an acquisition, the apply in the middle of the best hypothesis's transform, and
  // the acquisition after it
  task automatic run_case(input string name, input logic [31:0] command, input bit restarts, input int stage,
                          input int offset);
    longint start;
    int     first_handover;
    int     flight_tone_bins;

    cases++;
    apply_seen = 1'b0;
    finished = 1'b0;
    cut_short = 1'b0;
    watch_next = 1'b0;
    first_handover = handovers;

    // Acquisition up to the best hypothesis's transform
    start = core_cycles;
    write_reg(R_APPLY, APPLY_ACQUIRE);
    wait (sweep_starts == best_expected + 1 && dut.fft_busy || core_cycles - start > MAX_ACQUISITION_CYCLES);
    if (sweep_starts != best_expected + 1) begin
      $fatal(1, "%s: the sweep did not reach hypothesis %0d", name, best_expected);
    end
    wait_cycles((stage - 1) * stage_cycles + offset);

    // The apply
    next_capture_cycle = -1;
    next_start_cycle = -1;
    apply_command = command;
    apply_armed = 1'b1;
    start = core_cycles;
    write_reg(R_APPLY, command);
    wait (apply_seen || core_cycles - start > APPLY_WAIT_CYCLES);
    if (!apply_seen) begin
      $fatal(1, "%s: the apply did not reach the sequencer within %0d cycles", name, APPLY_WAIT_CYCLES);
    end
    flight_tone_bins = tone_bins;
    if (command[0]) begin
      take_staged();
    end
    if (!restarts) begin
      write_reg(R_APPLY, APPLY_ACQUIRE);
    end

    $display("%s: %s: the apply reached the sequencer in %s with the engine %s in stage %0d of %0d, issue cycle %0d of %0d",
             label, name, STATE_NAMES[apply_state], apply_busy ? "busy" : "idle", apply_stage + 1, STAGES,
             apply_count + 1, stage_issues);
    if (!apply_busy || apply_state != SWEEP || apply_stage != stage - 1) begin
      failures++;
      $error("%s: the apply did not fall in stage %0d of a transform (sequencer in %s, engine busy %0b, stage %0d)",
             name, stage, STATE_NAMES[apply_state], apply_busy, apply_stage + 1);
    end

    // The transform in flight finishes under its own busy
    wait (finished || cut_short || core_cycles - apply_cycle > FINISH_WAIT_CYCLES);
    if (cut_short) begin
      failures++;
      $error("%s: the engine dropped busy %0d cycles after the apply without a done", name, flight_end - apply_cycle);
    end else if (!finished) begin
      failures++;
      $error("%s: the transform in flight had no done within %0d cycles of the apply", name, FINISH_WAIT_CYCLES);
    end else begin
      $display("%s: %s: the transform went on for %0d cycles after the apply: %0d busy cycles, %0d gated edges, %0d issue cycles, FFT_CYCLES %0d, bin %0d, magnitude %0d",
               label, name, flight_end - apply_cycle, flight_busy_cycles, flight_edges, flight_issues, flight_fft_cycles,
               flight_bin, flight_magnitude);
      if (flight_edges < flight_busy_cycles) begin
        failures++;
        $error("%s: the transform gate was shut in %0d of the %0d busy cycles after the apply", name,
               flight_busy_cycles - flight_edges, flight_busy_cycles);
      end
      if (flight_issues != STAGES * stage_issues) begin
        failures++;
        $error("%s: the transform issued %0d butterfly cycles, expected %0d", name, flight_issues,
               STAGES * stage_issues);
      end
      if (flight_fft_cycles != normal_fft_cycles) begin
        failures++;
        $error("%s: the transform took %0d cycles, the ones before it %0d", name, flight_fft_cycles, normal_fft_cycles);
      end
      if (flight_bin != 10'(tone_bin(flight_tone_bins, flight_cruise)) || flight_magnitude < THRESHOLD) begin
        failures++;
        $error("%s: the transform in flight found bin %0d with magnitude %0d, expected bin %0d at %0d or more", name,
               flight_bin, flight_magnitude, tone_bin(flight_tone_bins, flight_cruise), THRESHOLD);
      end
    end

    // The next acquisition
    wait (handovers > first_handover || core_cycles - apply_cycle > MAX_ACQUISITION_CYCLES);
    if (handovers == first_handover) begin
      failures++;
      $error("%s: no handover within %0d core cycles of the apply", name, MAX_ACQUISITION_CYCLES);
      return;
    end
    if (next_capture_cycle < 0 || next_start_cycle < 0) begin
      failures++;
      $error("%s: the next acquisition was not seen", name);
    end else begin
      $display("%s: %s: next capture %0d cycles after the apply with the engine %s, next engine start %0d cycles after the apply with the engine %s",
               label, name, next_capture_cycle - apply_cycle, next_capture_busy ? "busy" : "idle",
               next_start_cycle - apply_cycle, next_start_busy ? "busy" : "idle");
      if (next_start_busy || !next_start_after_end) begin
        failures++;
        $error("%s: the next sweep started the engine before the transform in flight had finished", name);
      end
      if (restarts && next_capture_cycle - apply_cycle > RESTART_CYCLES) begin
        failures++;
        $error("%s: the next capture began %0d cycles after the apply, more than %0d", name,
               next_capture_cycle - apply_cycle, RESTART_CYCLES);
      end
    end
    if (handover_block <= flight_block) begin
      failures++;
      $error("%s: the handover came from capture %0d, not from one after the apply", name, handover_block);
    end
    check_next_acquisition(name);
  endtask

  // A settings apply in the middle of a capture. The capture must begin again, so that the
  // sweep and the handover come from samples taken with the new CENTER_FREQ.
  task automatic run_capture_case(input string name, input int delay);
    longint start;
    int     first_handover;
    int     first_capture_start;

    cases++;
    apply_seen = 1'b0;
    watch_next = 1'b0;
    first_handover = handovers;
    first_capture_start = capture_starts;

    // Acquisition into its capture
    start = core_cycles;
    write_reg(R_APPLY, APPLY_ACQUIRE);
    wait (capture_starts > first_capture_start || core_cycles - start > APPLY_WAIT_CYCLES);
    if (capture_starts == first_capture_start) begin
      $fatal(1, "%s: the acquisition start began no capture", name);
    end
    wait_cycles(delay);

    // The apply
    next_capture_cycle = -1;
    next_start_cycle = -1;
    apply_command = APPLY_SETTINGS;
    apply_armed = 1'b1;
    start = core_cycles;
    write_reg(R_APPLY, APPLY_SETTINGS);
    wait (apply_seen || core_cycles - start > APPLY_WAIT_CYCLES);
    if (!apply_seen) begin
      $fatal(1, "%s: the apply did not reach the sequencer within %0d cycles", name, APPLY_WAIT_CYCLES);
    end
    take_staged();

    $display("%s: %s: the apply reached the sequencer in %s, %0d cycles after the capture began, with the engine %s",
             label, name, STATE_NAMES[apply_state], apply_capture_cycles, apply_busy ? "busy" : "idle");
    if (apply_state != CAPTURE || apply_busy) begin
      failures++;
      $error("%s: the apply did not fall in a capture (sequencer in %s, engine busy %0b)", name,
             STATE_NAMES[apply_state], apply_busy);
    end

    // The capture begins again
    wait (handovers > first_handover || core_cycles - apply_cycle > MAX_ACQUISITION_CYCLES);
    if (handovers == first_handover) begin
      failures++;
      $error("%s: no handover within %0d core cycles of the apply", name, MAX_ACQUISITION_CYCLES);
      return;
    end
    if (next_capture_cycle < 0 || next_capture_cycle - apply_cycle > RESTART_CYCLES) begin
      failures++;
      $error("%s: the capture did not begin again within %0d cycles of the apply", name, RESTART_CYCLES);
    end else begin
      $display("%s: %s: the capture began again %0d cycles after the apply", label, name,
               next_capture_cycle - apply_cycle);
    end
    check_next_acquisition(name);
  endtask

  // An abort in the best hypothesis's dechirp pass. The pass must finish under its own busy
  // with its gate open, and the engine must not start the aborted hypothesis's transform.
  // With start_at_once the bench writes ACQUIRE straight after the abort, so that START
  // reaches the sequencer while the pass still runs and the capture must wait for its end.
  // Otherwise the acquisition engine's gates must stay shut in idle until ACQUIRE.
  task automatic run_pass_case(input string name, input bit start_at_once, input int offset);
    longint      start;
    int          first_handover;
    longint      dechirp_from;
    longint      transform_from;
    longint      acquire_from;
    longint      capture_from;
    longint      peak_from;
    longint      idle_edges [string];
    logic [31:0] status_word;

    cases++;
    apply_seen = 1'b0;
    watch_next = 1'b0;
    pass_finished = 1'b0;
    pass_cut_short = 1'b0;
    first_handover = handovers;

    // Acquisition up to the best hypothesis's dechirp pass
    start = core_cycles;
    write_reg(R_APPLY, APPLY_ACQUIRE);
    wait (dechirp_starts == best_expected + 1 && dut.dechirp_busy || core_cycles - start > MAX_ACQUISITION_CYCLES);
    if (dechirp_starts != best_expected + 1) begin
      $fatal(1, "%s: the sweep did not reach hypothesis %0d", name, best_expected);
    end
    wait_cycles(offset);

    // The abort
    next_capture_cycle = -1;
    next_start_cycle = -1;
    start_cycle = -1;
    apply_command = APPLY_ABORT;
    engine_armed = 1'b1;
    apply_armed = 1'b1;
    start = core_cycles;
    write_reg(R_APPLY, APPLY_ABORT);
    wait (apply_seen || core_cycles - start > APPLY_WAIT_CYCLES);
    if (!apply_seen) begin
      $fatal(1, "%s: the apply did not reach the sequencer within %0d cycles", name, APPLY_WAIT_CYCLES);
    end
    if (start_at_once) begin
      write_reg(R_APPLY, APPLY_ACQUIRE);
    end

    $display("%s: %s: the apply reached the sequencer in %s with the dechirp %s after %0d of %0d words and the engine %s",
             label, name, STATE_NAMES[apply_state], apply_dechirp_busy ? "busy" : "idle", apply_pass_words,
             PASS_WORDS, apply_busy ? "busy" : "idle");
    if (apply_state != SWEEP || !apply_dechirp_busy || apply_busy) begin
      failures++;
      $error("%s: the apply did not fall in a dechirp pass (sequencer in %s, dechirp busy %0b, engine busy %0b)",
             name, STATE_NAMES[apply_state], apply_dechirp_busy, apply_busy);
    end

    // The pass finishes under its own busy
    wait (pass_finished || pass_cut_short || core_cycles - apply_cycle > FINISH_WAIT_CYCLES);
    if (pass_cut_short) begin
      failures++;
      $error("%s: the dechirp dropped busy %0d cycles after the apply without a done", name, pass_end - apply_cycle);
    end else if (!pass_finished) begin
      failures++;
      $error("%s: the dechirp pass had no done within %0d cycles of the apply", name, FINISH_WAIT_CYCLES);
    end else begin
      $display("%s: %s: the pass went on for %0d cycles after the apply: %0d busy cycles, %0d dechirp gate edges, %0d words written, %0d transform gate edges, %0d words in the pass",
               label, name, pass_end - apply_cycle, pass_busy_cycles, pass_edges, pass_load_cycles,
               pass_transform_edges, pass_words);
      if (pass_edges < pass_busy_cycles) begin
        failures++;
        $error("%s: the dechirp gate was shut in %0d of the %0d busy cycles after the apply", name,
               pass_busy_cycles - pass_edges, pass_busy_cycles);
      end
      if (pass_transform_edges < pass_load_cycles) begin
        failures++;
        $error("%s: the transform gate was shut in %0d of the %0d cycles that wrote a dechirp word after the apply",
               name, pass_load_cycles - pass_transform_edges, pass_load_cycles);
      end
      if (pass_words != PASS_WORDS) begin
        failures++;
        $error("%s: the pass wrote %0d words, expected %0d", name, pass_words, PASS_WORDS);
      end
    end

    // Idle with the acquisition engine's gates shut, then ACQUIRE
    if (!start_at_once) begin
      dechirp_from = dechirp_edges;
      transform_from = transform_edges;
      acquire_from = acquire_edges;
      capture_from = capture_edges;
      peak_from = peak_edges;
      wait_cycles(IDLE_WATCH_CYCLES);
      idle_edges["dechirp"] = dechirp_edges - dechirp_from;
      idle_edges["transform"] = transform_edges - transform_from;
      idle_edges["acquire"] = acquire_edges - acquire_from;
      idle_edges["capture"] = capture_edges - capture_from;
      idle_edges["peak"] = peak_edges - peak_from;
      write_reg(R_SNAPSHOT, 32'd1);
      read_reg(R_STATUS, status_word);
      $display("%s: %s: %0d idle cycles after the pass: STATUS %h, gate edges dechirp %0d, transform %0d, acquire %0d, capture %0d, peak %0d",
               label, name, IDLE_WATCH_CYCLES, status_word, idle_edges["dechirp"], idle_edges["transform"],
               idle_edges["acquire"], idle_edges["capture"], idle_edges["peak"]);
      foreach (idle_edges[gate]) begin
        if (idle_edges[gate] != 0) begin
          failures++;
          $error("%s: the %s gate passed %0d edges in idle after the pass", name, gate, idle_edges[gate]);
        end
      end
      if (status_word[1:0] != 2'd0) begin
        failures++;
        $error("%s: STATUS %h after the abort, expected the idle state", name, status_word);
      end
      if (start_cycle >= 0 || next_capture_cycle >= 0) begin
        failures++;
        $error("%s: the sequencer started or captured before ACQUIRE", name);
      end
      write_reg(R_APPLY, APPLY_ACQUIRE);
    end

    // The next acquisition
    wait (handovers > first_handover || core_cycles - apply_cycle > MAX_ACQUISITION_CYCLES);
    if (handovers == first_handover) begin
      failures++;
      $error("%s: no handover within %0d core cycles of the apply", name, MAX_ACQUISITION_CYCLES);
      return;
    end
    if (start_cycle < 0 || next_capture_cycle < 0 || next_start_cycle < 0) begin
      failures++;
      $error("%s: the next acquisition was not seen", name);
    end else begin
      $display("%s: %s: START reached the sequencer %0d cycles after the apply with the dechirp %s, the capture began %0d cycles after START and %0d after the pass ended, next engine start %0d cycles after the apply",
               label, name, start_cycle - apply_cycle, start_dechirp_busy ? "busy" : "idle",
               next_capture_cycle - start_cycle, next_capture_cycle - pass_end, next_start_cycle - apply_cycle);
      if (start_at_once && !start_dechirp_busy) begin
        failures++;
        $error("%s: START reached the sequencer after the pass had ended, so the case missed its aim", name);
      end
      if (next_capture_dechirp_busy || next_capture_cycle < pass_end) begin
        failures++;
        $error("%s: the capture began %0d cycles before the dechirp pass ended", name, pass_end - next_capture_cycle);
      end else if (next_capture_cycle - start_cycle > RESTART_CYCLES) begin
        failures++;
        $error("%s: the capture began %0d cycles after START, more than %0d", name, next_capture_cycle - start_cycle,
               RESTART_CYCLES);
      end
    end
    if (engine_starts_after != 0 || engine_busy_after != 0) begin
      failures++;
      $error("%s: the engine had %0d starts and %0d busy cycles between the apply and the end of the next capture",
             name, engine_starts_after, engine_busy_after);
    end
    check_next_acquisition(name);
  endtask

  // The acquisition after an apply, from its handover and a snapshot
  task automatic check_next_acquisition(input string name);
    logic [31:0] status_word;
    logic [31:0] peak;
    logic [31:0] magnitude;
    logic [31:0] fft_cycles;
    bit          cruise;

    cruise = handover_cruise;
    write_reg(R_SNAPSHOT, 32'd1);
    read_reg(R_STATUS, status_word);
    read_reg(R_PEAK, peak);
    read_reg(R_PEAK_MAG, magnitude);
    read_reg(R_FFT_CYCLES, fft_cycles);
    $display("%s: %s: next acquisition in %s: STATUS %h, bin %0d, hypothesis %0d of %0d, magnitude %0d, FFT_CYCLES %0d, handover at loop sample %0d, frequency %012h, rate %012h, phase step %012h",
             label, name, cruise ? "cruise" : "wide", status_word, peak[9:0], peak[19:16], status_word[8:4],
             magnitude[16:0], fft_cycles[15:0], handover_index, handover_freq, handover_rate, handover_phase);
    if (block_start[handover_block] < apply_cycle) begin
      failures++;
      $error("%s: the handover came from capture %0d, which began %0d cycles before the apply", name,
             handover_block, apply_cycle - block_start[handover_block]);
    end
    if (int'(status_word[1:0]) != TRACK || !status_word[9] || status_word[3] !== cruise) begin
      failures++;
      $error("%s: STATUS %h after the handover", name, status_word);
    end
    if (peak[9:0] != 10'(tone_bin(tone_bins, cruise)) || int'(peak[19:16]) != best_expected
        || int'(status_word[8:4]) != hypotheses_expected) begin
      failures++;
      $error("%s: bin %0d, hypothesis %0d of %0d, expected bin %0d, hypothesis %0d of %0d", name, peak[9:0],
             peak[19:16], status_word[8:4], tone_bin(tone_bins, cruise), best_expected, hypotheses_expected);
    end
    if (magnitude[16:0] < THRESHOLD) begin
      failures++;
      $error("%s: peak magnitude %0d below the threshold %0d", name, magnitude[16:0], THRESHOLD);
    end
    if (longint'(handover_target) != handover_index) begin
      failures++;
      $error("%s: handover aimed at loop sample %0d, made at %0d", name, handover_target, handover_index);
    end

    // With the rate at 0 the handover frequency is the tone's and the rate is 0 in either mode
    if (handover_freq != TONE_FREQ || handover_rate != '0) begin
      failures++;
      $error("%s: handover frequency %012h and rate %012h, expected %012h and 0", name, handover_freq, handover_rate,
             TONE_FREQ);
    end
    if (handover_phase != expected_phase(handover_theta, tone_bin(tone_bins, cruise), handover_index)) begin
      failures++;
      $error("%s: handover phase step %012h, expected %012h", name, handover_phase,
             expected_phase(handover_theta, tone_bin(tone_bins, cruise), handover_index));
    end
  endtask

  // Loop-state cases

  typedef struct {
    longint      cycle;
    logic [31:0] status;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [47:0] phase;
    logic [31:0] samples;
    logic [7:0]  transport;
  } telemetry_t;

  task automatic read_wide(input logic [6:0] address, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(address, low);
    read_reg(address + 7'd1, high);
    value = {high[15:0], low};
  endtask

  // The first read is answered only once the snapshot has been taken, so snapshot_cycle is
  // this snapshot's by then
  task automatic take_snapshot(output telemetry_t values);
    logic [31:0] word;
    write_reg(R_SNAPSHOT, 32'd1);
    read_reg(R_STATUS, values.status);
    read_wide(R_FREQ_LO, values.freq);
    read_wide(R_RATE_LO, values.rate);
    read_wide(R_PHASE_LO, values.phase);
    read_reg(R_LOOP_SAMPLES, values.samples);
    read_reg(R_TRANSPORT, word);
    values.transport = word[7:0];
    values.cycle = snapshot_cycle;
  endtask

  task automatic show_snapshot(input string name, input string moment, input telemetry_t values);
    $display("%s: %s: %s: STATUS %h (%s), FREQ %012h, RATE %012h, PHASE %012h, LOOP_SAMPLES %0d, TRANSPORT %0d",
             label, name, moment, values.status, STATE_NAMES[values.status[1:0]], values.freq, values.rate,
             values.phase, values.samples, values.transport);
    $fwrite(dump, "telemetry %0d %h %012h %012h\n", apply_index, values.status, values.freq, values.rate);
  endtask

  task automatic rule_failed(input string name, input string rule, input string detail);
    failures++;
    $error("%s: rule '%s' fails: %s", name, rule, detail);
  endtask

  task automatic stage_mode(input bit cruise);
    write_reg(R_MODE, {31'd0, cruise});
    mode_staged = cruise;
  endtask

  task automatic stage_center(input logic [47:0] value);
    write_wide(R_CENTER_FREQ_LO, value);
    center_staged = value;
  endtask

  // An apply of the loop-state cases. The dump gets the integrators at the boundary where it
  // acts and the CENTER_FREQ and mode switch that it applies, so that the model can follow
  // the loop from apply to apply.
  task automatic apply_now(input string name, input logic [31:0] command);
    longint start;
    int     switch_code;

    switch_code = 0;
    if (command[0]) begin
      if (mode_staged != mode_applied) begin
        switch_code = mode_staged ? 1 : 2;
      end
      mode_applied = mode_staged;
      center_applied = center_staged;
    end
    apply_seen = 1'b0;
    next_capture_cycle = -1;
    apply_command = command;
    apply_armed = 1'b1;
    start = core_cycles;
    write_reg(R_APPLY, command);
    wait (apply_seen || core_cycles - start > APPLY_WAIT_CYCLES);
    if (!apply_seen) begin
      $fatal(1, "%s: APPLY %h did not reach the sequencer within %0d cycles", name, command, APPLY_WAIT_CYCLES);
    end
    $fwrite(dump, "loop %0d %0d %h %0d %012h %012h %012h\n", apply_index, apply_state, command[3:0], switch_code,
            center_applied, apply_freq, apply_rate);
    $display("%s: %s: APPLY %h reached the sequencer in %s with the dechirp %s, FREQ %012h, RATE %012h at its boundary",
             label, name, command[3:0], STATE_NAMES[apply_state], apply_dechirp_busy ? "busy" : "idle", apply_freq,
             apply_rate);
  endtask

  // Tracking across a mode switch each way. TRANSPORT is the worst transport delay since
  // core reset, so every reading must stay within the loop's limit.
  task automatic run_transport_case(input string name);
    telemetry_t values;

    loop_cases++;
    write_wide(R_LOAD_FREQ_LO, TONE_FREQ);
    write_wide(R_LOAD_RATE_LO, 48'd0);
    write_wide(R_LOAD_PHASE_LO, 48'd0);
    apply_now(name, APPLY_LOAD);
    wait_cycles(TRACK_CYCLES);
    take_snapshot(values);
    check_transport(name, 1'b0, values);

    stage_mode(1'b1);
    apply_now(name, APPLY_SETTINGS);
    wait_cycles(SWITCH_TRACK_CYCLES);
    take_snapshot(values);
    check_transport(name, 1'b1, values);

    stage_mode(1'b0);
    apply_now(name, APPLY_SETTINGS);
    wait_cycles(SWITCH_TRACK_CYCLES);
    take_snapshot(values);
    check_transport(name, 1'b0, values);
  endtask

  task automatic check_transport(input string name, input bit cruise, input telemetry_t values);
    string mode;
    mode = cruise ? "cruise" : "wide";
    show_snapshot(name, {"tracking in ", mode}, values);
    $fwrite(dump, "transport %0d %0d\n", cruise, values.transport);
    if (int'(values.status[1:0]) != TRACK || values.status[3] !== cruise) begin
      failures++;
      $error("%s: STATUS %h, expected tracking in %s", name, values.status, mode);
    end
    if (int'(values.transport) > TRANSPORT_LIMIT) begin
      rule_failed(name, "TRANSPORT stays within the loop's limit",
                  $sformatf("TRANSPORT reads %0d core cycles tracking in %s, above the limit of %0d",
                            values.transport, mode, TRANSPORT_LIMIT));
    end
  endtask

  // A loaded phase reads as LOAD_PHASE plus a whole number of NCO steps since the boundary, at
  // the old or the loaded frequency. Returns the step count, or -1.
  function automatic longint loaded_steps(input telemetry_t values, input longint since);
    longint limit;
    limit = (values.cycle - since) / 2 + 8;
    for (longint steps = 0; steps <= limit; steps++) begin
      if (values.phase == 48'(ABORT_LOAD_PHASE + 48'(steps) * values.freq)
          || values.phase == 48'(ABORT_LOAD_PHASE + 48'(steps) * ABORT_LOAD_FREQ)) begin
        return steps;
      end
    end
    return -1;
  endfunction

  task automatic check_abort(input string name, input bit uplink, input telemetry_t prior, input telemetry_t after,
                             input logic [47:0] freq, input logic [47:0] rate, input longint abort_cycle);
    longint steps;

    if (after.status[1:0] != 2'd0) begin
      rule_failed(name, "an abort goes to idle with the loop open",
                  $sformatf("STATUS %h %0d cycles after the abort", after.status, after.cycle - abort_cycle));
    end
    if (after.freq != freq || after.rate != rate) begin
      rule_failed(name, "an abort keeps the integrators",
                  $sformatf("FREQ %012h and RATE %012h %0d cycles after the abort, expected %012h and %012h as at its boundary (LOAD_FREQ %012h, LOAD_RATE %012h)",
                            after.freq, after.rate, after.cycle - abort_cycle, freq, rate, ABORT_LOAD_FREQ,
                            ABORT_LOAD_RATE));
    end
    if (!uplink && after.phase != prior.phase) begin
      rule_failed(name, "an abort loads no phase",
                  $sformatf("PHASE %012h after the abort with no uplink samples, expected %012h as before it (LOAD_PHASE %012h)",
                            after.phase, prior.phase, ABORT_LOAD_PHASE));
    end
    if (uplink) begin
      steps = loaded_steps(after, abort_cycle);
      if (steps >= 0) begin
        rule_failed(name, "an abort loads no phase",
                    $sformatf("PHASE %012h is LOAD_PHASE %012h stepped %0d times since the abort", after.phase,
                              ABORT_LOAD_PHASE, steps));
      end
    end
  endtask

  // An abort together with a load, from tracking. With the uplink off the loop has no samples,
  // so its integrators and NCO phase hold still and must read exactly as before the apply.
  task automatic run_abort_load_case(input string name, input bit uplink);
    telemetry_t  prior;
    telemetry_t  first;
    telemetry_t  second;
    longint      abort_cycle;
    logic [47:0] freq;
    logic [47:0] rate;
    longint      samples;
    real         expected_samples;

    loop_cases++;
    if (!uplink) begin
      uplink_on = 1'b0;
      wait_cycles(DRAIN_WAIT_CYCLES);
      write_wide(R_LOAD_FREQ_LO, FIRST_LOAD_FREQ);
      write_wide(R_LOAD_RATE_LO, FIRST_LOAD_RATE);
      write_wide(R_LOAD_PHASE_LO, FIRST_LOAD_PHASE);
      apply_now(name, APPLY_LOAD);
      wait_cycles(LOAD_WAIT_CYCLES);
    end

    // Tracking, with other load values staged
    write_wide(R_LOAD_FREQ_LO, ABORT_LOAD_FREQ);
    write_wide(R_LOAD_RATE_LO, ABORT_LOAD_RATE);
    write_wide(R_LOAD_PHASE_LO, ABORT_LOAD_PHASE);
    take_snapshot(prior);
    show_snapshot(name, "tracking before the abort", prior);
    if (int'(prior.status[1:0]) != TRACK) begin
      failures++;
      $error("%s: STATUS %h before the abort, expected tracking", name, prior.status);
    end
    if (!uplink && (prior.freq != FIRST_LOAD_FREQ || prior.rate != FIRST_LOAD_RATE
                    || prior.phase != FIRST_LOAD_PHASE)) begin
      failures++;
      $error("%s: FREQ %012h, RATE %012h and PHASE %012h after the load with no uplink samples, expected the loaded %012h, %012h and %012h",
             name, prior.freq, prior.rate, prior.phase, FIRST_LOAD_FREQ, FIRST_LOAD_RATE, FIRST_LOAD_PHASE);
    end

    // Load and abort
    apply_now(name, APPLY_LOAD | APPLY_ABORT);
    abort_cycle = apply_cycle;
    freq = apply_freq;
    rate = apply_rate;
    take_snapshot(first);
    show_snapshot(name, $sformatf("%0d cycles after the abort", first.cycle - abort_cycle), first);
    wait_cycles(HOLD_CYCLES);
    take_snapshot(second);
    show_snapshot(name, $sformatf("%0d cycles after the abort", second.cycle - abort_cycle), second);
    check_abort(name, uplink, prior, first, freq, rate, abort_cycle);
    check_abort(name, uplink, prior, second, freq, rate, abort_cycle);

    // A flush would withhold three decimator outputs from the loop and from LOOP_SAMPLES
    if (uplink) begin
      samples = longint'(second.samples - prior.samples);
      expected_samples = real'(second.cycle - prior.cycle) / real'(LOOP_SAMPLE_CYCLES);
      $display("%s: %s: LOOP_SAMPLES rose by %0d over %0d cycles, %.1f loop samples", label, name, samples,
               second.cycle - prior.cycle, expected_samples);
      if (real'(samples) < expected_samples - 1.5 || real'(samples) > expected_samples + 1.5) begin
        rule_failed(name, "an abort makes no flush",
                    $sformatf("LOOP_SAMPLES rose by %0d over the %0d cycles around the abort, against %.1f loop samples",
                              samples, second.cycle - prior.cycle, expected_samples));
      end
    end
    uplink_on = 1'b1;
  endtask

  // One round of the dechirp pass cases. The sweeps never hand over, and each round lands its
  // apply in the first dechirp pass after a capture. With load_first a load lands there ahead
  // of the start, and with abort_after an abort follows the start as soon as the node serves.
  task automatic run_start_round(input string name, input logic [31:0] command, input bit load_first,
                                 input bit abort_after, input int offset);
    int          first_capture;
    longint      start;
    longint      start_at;
    bit          start_in_pass;
    int          start_words;
    int          start_state;
    bit          load_in_pass;
    bit          abort_in_pass;
    telemetry_t  first;
    telemetry_t  second;
    string       rule;

    loop_cases++;
    pass_finished = 1'b0;
    pass_cut_short = 1'b0;
    load_in_pass = 1'b1;
    abort_in_pass = 1'b1;
    if (load_first) begin
      write_wide(R_LOAD_FREQ_LO, TONE_FREQ);
      write_wide(R_LOAD_RATE_LO, PASS_LOAD_RATE);
      write_wide(R_LOAD_PHASE_LO, 48'd0);
    end

    // The first dechirp pass after the capture in progress
    first_capture = captures;
    start = core_cycles;
    wait (captures > first_capture && dechirp_starts > 0 && dut.dechirp_busy
          || core_cycles - start > MAX_ACQUISITION_CYCLES);
    if (captures == first_capture || dechirp_starts == 0) begin
      $fatal(1, "%s: no dechirp pass within %0d cycles", name, MAX_ACQUISITION_CYCLES);
    end
    wait_cycles(offset);

    // The applies
    if (load_first) begin
      apply_now(name, APPLY_LOAD);
      load_in_pass = apply_dechirp_busy && apply_state == SWEEP;
    end
    apply_now(name, command);
    start_at = apply_cycle;
    start_in_pass = apply_dechirp_busy;
    start_words = apply_pass_words;
    start_state = apply_state;
    if (abort_after) begin
      apply_now(name, APPLY_ABORT);
      abort_in_pass = apply_dechirp_busy;
    end
    take_snapshot(first);
    show_snapshot(name, $sformatf("%0d cycles after the start", first.cycle - start_at), first);
    if (abort_after) begin
      wait_cycles(HOLD_CYCLES);
      take_snapshot(second);
      show_snapshot(name, $sformatf("%0d cycles after the start", second.cycle - start_at), second);
    end

    // The pass ends, and without an abort the capture begins
    if (start_in_pass) begin
      wait (pass_finished || pass_cut_short || core_cycles - start_at > FINISH_WAIT_CYCLES);
      if (!pass_finished && !pass_cut_short) begin
        $fatal(1, "%s: the dechirp pass did not end within %0d cycles of the start", name, FINISH_WAIT_CYCLES);
      end
      $display("%s: %s: the start reached the sequencer in %s with the dechirp busy after %0d of %0d words, the pass ended %0d cycles after the start, the first snapshot %0d",
               label, name, STATE_NAMES[start_state], start_words, PASS_WORDS, pass_end - start_at,
               first.cycle - start_at);
      if (!abort_after) begin
        wait (next_capture_cycle >= 0 || core_cycles - pass_end > PASS_CAPTURE_WAIT_CYCLES);
      end
    end

    // The round's aim
    if (!load_in_pass) begin
      failures++;
      $error("%s: the load did not fall in a dechirp pass of the sweep, so the round missed its aim", name);
    end
    if (!start_in_pass || start_state != (load_first ? TRACK : SWEEP)) begin
      failures++;
      $error("%s: the start did not fall in a dechirp pass (sequencer in %s, dechirp busy %0b), so the round missed its aim",
             name, STATE_NAMES[start_state], start_in_pass);
    end
    if (!abort_in_pass) begin
      failures++;
      $error("%s: the abort reached the sequencer after the pass had ended, so the round missed its aim", name);
    end
    if (start_in_pass && !abort_after && first.cycle >= pass_end) begin
      failures++;
      $error("%s: the snapshot came %0d cycles after the pass had ended, so the round missed its aim", name,
             first.cycle - pass_end);
    end

    // The start's loop state, from its own boundary
    rule = command[2] ? "a start loads CENTER_FREQ and clears the rate at its boundary"
                      : "settings in a sweep restart acquisition as a start does";
    if (!abort_after) begin
      if (int'(first.status[1:0]) != CAPTURE || first.freq != center_applied || first.rate != '0) begin
        rule_failed(name, rule,
                    $sformatf("STATUS %h, FREQ %012h and RATE %012h %0d cycles after the start with the pass still running, expected capture, CENTER_FREQ %012h and 0",
                              first.status, first.freq, first.rate, first.cycle - start_at, center_applied));
      end
      if (start_in_pass && next_capture_cycle < 0) begin
        failures++;
        $error("%s: no capture began within %0d cycles of the end of the pass", name, PASS_CAPTURE_WAIT_CYCLES);
      end else if (start_in_pass && (next_capture_dechirp_busy || next_capture_cycle < pass_end)) begin
        rule_failed(name, "the new capture waits for the dechirp pass",
                    $sformatf("the capture began %0d cycles before the pass ended", pass_end - next_capture_cycle));
      end
    end else begin
      check_start_abort(name, start_at, first);
      check_start_abort(name, start_at, second);
      if (next_capture_cycle >= 0) begin
        rule_failed(name, "an abort goes to idle with the loop open",
                    $sformatf("a capture began %0d cycles after the start", next_capture_cycle - start_at));
      end
    end
  endtask

  task automatic check_start_abort(input string name, input longint start_at, input telemetry_t values);
    if (values.status[1:0] != 2'd0 || values.freq != center_applied || values.rate != '0) begin
      rule_failed(name, "an abort keeps the integrators that the start loaded",
                  $sformatf("STATUS %h, FREQ %012h and RATE %012h %0d cycles after the start, expected idle, CENTER_FREQ %012h and 0",
                            values.status, values.freq, values.rate, values.cycle - start_at, center_applied));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status_word;

    #(1000000.0);
    rst_n = 1'b1;
    #(5000000.0);
    read_reg(R_ID, value);
    butterflies = int'(value[7:0]);
    if (value[31:8] != 24'h4C5442 || (butterflies != 1 && butterflies != 2)) begin
      $fatal(1, "ID %h is not that of a build with one or two butterflies", value);
    end
    stage_issues = 512 / butterflies;
    stage_cycles = stage_issues + DRAIN_CYCLES;
    $fwrite(dump, "butterflies %0d\n", butterflies);
    $display("%s: ID %h, BUTTERFLIES %0d, a stage of %0d issue cycles and %0d with its drain", label, value,
             butterflies, stage_issues, stage_cycles);

    write_reg(R_MODE, 32'd0);
    write_reg(R_HYPOTHESES, HYPOTHESES);
    write_reg(R_THRESHOLD, THRESHOLD);
    write_wide(R_CENTER_FREQ_LO, CENTER_FREQ);
    write_wide(R_RATE_BASE_LO, RATE_BASE);
    write_wide(R_RATE_STEP_LO, RATE_STEP);
    write_wide(R_LOAD_FREQ_LO, TONE_FREQ);
    write_wide(R_LOAD_RATE_LO, 48'd0);
    write_wide(R_LOAD_PHASE_LO, 48'd0);
    write_reg(R_APPLY, APPLY_SETTINGS);

    run_case("abort", APPLY_ABORT, 1'b0, 10, 100);
    run_case("load", APPLY_LOAD, 1'b0, 2, 41);

    write_reg(R_MODE, 32'd1);
    run_case("switch to cruise", APPLY_SETTINGS, 1'b1, 5, 90);
    write_reg(R_MODE, 32'd0);
    run_case("switch to wide", APPLY_SETTINGS, 1'b1, 7, 60);

    // Settings in a sweep and in a capture restart the acquisition, and a load in the same
    // apply wins over them
    write_wide(R_RATE_BASE_LO, LATE_RATE_BASE);
    write_reg(R_HYPOTHESES, LATE_HYPOTHESES);
    staged_best = LATE_BEST_HYPOTHESIS;
    staged_hypotheses = LATE_HYPOTHESES;
    run_case("settings in a sweep", APPLY_SETTINGS, 1'b1, 4, 43);
    write_wide(R_CENTER_FREQ_LO, LATE_CENTER_FREQ);
    staged_tone_bins = LATE_TONE_BINS;
    run_capture_case("settings in a capture", 30000);
    run_case("settings with a load", APPLY_SETTINGS | APPLY_LOAD, 1'b0, 6, 80);

    // An abort in a dechirp pass, followed by ACQUIRE once idle and then at once
    run_pass_case("abort in a dechirp pass", 1'b0, LATE_PASS_OFFSET);
    run_pass_case("abort and start in a dechirp pass", 1'b1, EARLY_PASS_OFFSET);

    // Loop-state cases, from tracking after the last handover
    center_staged = LATE_CENTER_FREQ;
    center_applied = LATE_CENTER_FREQ;
    run_transport_case("switch while tracking");
    run_abort_load_case("abort with a load while tracking", 1'b1);
    run_abort_load_case("abort with a load without uplink", 1'b0);

    // Starts, settings and an abort in a dechirp pass
    write_reg(R_THRESHOLD, SWEEP_THRESHOLD);
    apply_now("sweeps without a handover", APPLY_SETTINGS | APPLY_ACQUIRE);
    stage_center(PASS_CENTER_START);
    run_start_round("start in a dechirp pass", APPLY_SETTINGS | APPLY_ACQUIRE, 1'b0, 1'b0, EARLY_PASS_OFFSET);
    stage_center(PASS_CENTER_SETTINGS);
    run_start_round("settings in a dechirp pass", APPLY_SETTINGS, 1'b0, 1'b0, EARLY_PASS_OFFSET);
    run_start_round("start after a load in a dechirp pass", APPLY_ACQUIRE, 1'b1, 1'b0, LOAD_PASS_OFFSET);
    stage_center(PASS_CENTER_ABORT);
    run_start_round("abort after a start in a dechirp pass", APPLY_SETTINGS | APPLY_ACQUIRE, 1'b0, 1'b1,
                    EARLY_PASS_OFFSET);

    $fwrite(dump, "end %0d %0d %0d %0d %0d\n", cases, transforms, handovers, applies, loop_cases);
    $fclose(dump);
    $display("%s: %0d transforms, %0d handovers, %0d core cycles in all", label, transforms, handovers, core_cycles);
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
