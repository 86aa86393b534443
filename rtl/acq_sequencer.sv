// Acquisition sequencer.
// After reset we run the dechirp once in fill mode to write the twiddle table. An
// acquisition captures one block, then sweeps the rate hypotheses through the dechirp
// and the FFT engine, keeping the strongest peak. Above the threshold we ask the phase
// detector for the peak's phase, work out the loop state with a shift-and-add multiplier
// and hand it over at a later loop sample, otherwise we capture again.
module acq_sequencer #(
  parameter int BUTTERFLIES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        mode_cruise,
  input  logic [47:0] center_freq,
  input  logic [47:0] rate_base,
  input  logic [47:0] rate_step,
  input  logic [4:0]  hypotheses,
  input  logic [16:0] threshold,
  input  logic        settings_applied,
  input  logic        acq_start,
  input  logic        acq_abort,
  input  logic        loop_state_load,
  input  logic        sample_valid,

  output logic        capture_start,
  input  logic        capture_busy,
  input  logic        capture_first,
  input  logic        capture_done,

  output logic        dechirp_start,
  output logic        dechirp_fill,
  output logic [47:0] dechirp_rate,
  input  logic        dechirp_busy,
  input  logic        dechirp_done,

  output logic        fft_start,
  input  logic        fft_busy,
  input  logic        fft_done,
  input  logic [9:0]  peak_bin,
  input  logic [16:0] peak_magnitude,
  input  logic [15:0] peak_re,
  input  logic [15:0] peak_im,

  output logic        seq_valid,
  output logic [15:0] seq_i,
  output logic [15:0] seq_q,
  input  logic        pd_valid,
  input  logic        pd_seq,
  input  logic [15:0] pd_phase,

  output logic        loop_load,
  output logic [47:0] loop_load_freq,
  output logic [47:0] loop_load_rate,
  output logic        nco_add_valid,
  output logic [47:0] nco_add_phase,
  output logic        loop_enable,
  output logic        flush,

  output logic [1:0]  state_code,
  output logic [4:0]  hypotheses_done,
  output logic        peak_found,
  output logic [9:0]  best_bin,
  output logic [3:0]  best_hypothesis,
  output logic [16:0] best_magnitude,
  output logic [16:0] sweep_cycles
);

  // The handover is aimed three loop samples ahead, because the multiplier needs about
  // 35 cycles and samples can come 16 cycles apart while the ADC FIFO drains.
  localparam logic [15:0] LEAD = 16'd3;

  // The loop state is extrapolated two loop samples past the handover sample,
  // because the NCO phase that the handover adds to already runs that far ahead
  // of the decimated sample (CIC group delay and pipeline). Without it the phase
  // step at the handover grows by about 0.35 degrees per bin.
  localparam logic [15:0] EXTRAPOLATION = 16'd2;
  localparam logic [4:0] MAX_HYPOTHESES = 5'(8 * BUTTERFLIES);

  typedef enum logic [3:0] {
    FILL,
    IDLE,
    START,
    CAPTURE,
    SWEEP,
    DECIDE,
    PHASE,
    COMPUTE,
    WAIT,
    TRACK
  } state_t;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_DECHIRP,
    STEP_TRANSFORM
  } step_t;

  typedef enum logic [2:0] {
    MULTIPLY_INIT,
    MULTIPLY_RATE,
    MULTIPLY_FOLD,
    MULTIPLY_SQUARE,
    MULTIPLY_FINISH,
    MULTIPLY_READY
  } multiply_t;

  state_t      state;
  step_t       step;
  multiply_t   multiply_step;
  logic        acquiring;
  logic        restart;
  logic        start_load;
  logic        mode_capture;
  logic [4:0]  limit;
  logic [4:0]  issued;
  logic [4:0]  finished;
  logic [3:0]  transform_hypothesis;
  logic [47:0] transform_rate;

  logic        have_best;
  logic [9:0]  sweep_bin;
  logic [3:0]  sweep_hypothesis;
  logic [16:0] sweep_magnitude;
  logic [15:0] sweep_re;
  logic [15:0] sweep_im;
  logic [47:0] sweep_rate;
  logic [16:0] sweep_count;

  logic [15:0] sample_index;
  logic [15:0] target;
  logic [15:0] next_target;
  logic        target_reached;
  logic [3:0]  wait_count;
  logic [15:0] theta;
  logic [63:0] accumulator;
  logic [63:0] multiplicand;
  logic [15:0] multiplier;
  logic [9:0]  bin_shifted;
  logic [9:0]  bin_accumulator;
  logic [3:0]  bit_count;
  logic [47:0] bin_frequency;
  logic [47:0] rate_term;
  logic [47:0] shifted_rate;

  // Sweep and handover datapath clock
  // Every register on clk_acquire loads only in START, SWEEP, DECIDE, PHASE or COMPUTE,
  // so the state register alone opens the gate.
  logic acquire_enable;
  logic clk_acquire;

  assign acquire_enable = state == START || state == SWEEP || state == DECIDE || state == PHASE || state == COMPUTE;

  clock_gate u_acquire_gate (
    .clk         (clk),
    .enable      (acquire_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_acquire)
  );

  // Hypothesis count, 1..8*BUTTERFLIES
  always_comb begin
    if (hypotheses == 5'd0) begin
      limit = 5'd1;
    end else if (hypotheses > MAX_HYPOTHESES) begin
      limit = MAX_HYPOTHESES;
    end else begin
      limit = hypotheses;
    end
  end

  assign acquiring = state == CAPTURE || state == SWEEP || state == DECIDE || state == PHASE || state == COMPUTE || state == WAIT;

  // Any settings restart a capture or sweep, not only a mode switch, so that one sweep
  // runs under one set of them
  assign restart = acq_start || (acquiring && (settings_applied || mode_cruise != mode_capture));

  // Telemetry state: idle, capture, sweep (up to the handover), track
  always_comb begin
    case (state)
      START, CAPTURE: state_code = 2'd1;
      SWEEP, DECIDE, PHASE, COMPUTE, WAIT: state_code = 2'd2;
      TRACK: state_code = 2'd3;
      default: state_code = 2'd0;
    endcase
  end

  // Loop-sample index, 0 at the first captured sample
  assign target_reached = sample_valid && sample_index + 16'd1 == target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (capture_first) begin
      sample_index <= '0;
    end else if (sample_valid) begin
      sample_index <= sample_index + 16'd1;
    end
  end

  // Handover terms that depend on the capture mode
  assign bin_frequency = mode_capture ? 48'($signed({sweep_bin, 38'd0}) >>> 5) : 48'($signed({sweep_bin, 38'd0}) >>> 4);
  assign rate_term = mode_capture ? 48'($signed(accumulator) >>> 5) : 48'($signed(accumulator) >>> 4);
  assign shifted_rate = mode_capture ? 48'($signed(sweep_rate) >>> 5) : 48'($signed(sweep_rate) >>> 4);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FILL;
      step <= STEP_IDLE;
      mode_capture <= 1'b0;
      issued <= '0;
      finished <= '0;
      have_best <= 1'b0;
      sweep_count <= '0;
      wait_count <= '0;
      start_load <= 1'b0;
      capture_start <= 1'b0;
      dechirp_start <= 1'b0;
      dechirp_fill <= 1'b0;
      dechirp_rate <= '0;
      fft_start <= 1'b0;
      seq_valid <= 1'b0;
      loop_load <= 1'b0;
      nco_add_valid <= 1'b0;
      loop_enable <= 1'b0;
      flush <= 1'b0;
      hypotheses_done <= '0;
      peak_found <= 1'b0;
      best_bin <= '0;
      best_hypothesis <= '0;
      best_magnitude <= '0;
      sweep_cycles <= '0;
    end else begin
      capture_start <= 1'b0;
      dechirp_start <= 1'b0;
      fft_start <= 1'b0;
      seq_valid <= 1'b0;
      loop_load <= 1'b0;
      nco_add_valid <= 1'b0;
      flush <= 1'b0;

      if (sweep_count != '1) begin
        sweep_count <= sweep_count + 17'd1;
      end

      if (state == FILL) begin
        dechirp_start <= 1'b1;
        dechirp_fill <= 1'b1;
        state <= IDLE;
      end else if (acq_abort) begin
        loop_enable <= 1'b0;
        start_load <= 1'b0;
        state <= IDLE;
      end else if (loop_state_load) begin
        loop_enable <= 1'b1;
        start_load <= 1'b0;
        state <= TRACK;
      end else if (restart) begin
        loop_enable <= 1'b0;
        start_load <= 1'b1;
        state <= START;
      end else begin
        case (state)
          // The integrators take CENTER_FREQ and rate 0 in the first cycle, while the capture
          // waits for a dechirp pass that still reads the capture buffers.
          START: begin
            mode_capture <= mode_cruise;
            start_load <= 1'b0;
            if (start_load) begin
              loop_load <= 1'b1;
            end
            if (!dechirp_busy) begin
              loop_load <= 1'b1;
              flush <= 1'b1;
              capture_start <= 1'b1;
              state <= CAPTURE;
            end
          end

          CAPTURE: begin
            if (capture_done) begin
              issued <= '0;
              finished <= '0;
              have_best <= 1'b0;
              step <= STEP_IDLE;
              dechirp_fill <= 1'b0;
              dechirp_rate <= rate_base;
              sweep_count <= '0;
              state <= SWEEP;
            end
          end

          SWEEP: begin
            case (step)
              STEP_IDLE: begin
                if (issued < limit && !fft_busy) begin
                  dechirp_start <= 1'b1;
                  issued <= issued + 5'd1;
                  step <= STEP_DECHIRP;
                end
              end
              STEP_DECHIRP: begin
                if (dechirp_done) begin
                  fft_start <= 1'b1;
                  dechirp_rate <= dechirp_rate + rate_step;
                  step <= STEP_TRANSFORM;
                end
              end
              default: begin
                if (fft_done) begin
                  finished <= finished + 5'd1;
                  have_best <= 1'b1;
                  step <= STEP_IDLE;
                end
              end
            endcase

            if (step == STEP_IDLE && issued >= limit) begin
              state <= DECIDE;
            end
          end

          DECIDE: begin
            hypotheses_done <= finished;
            peak_found <= sweep_magnitude >= threshold;
            best_bin <= sweep_bin;
            best_hypothesis <= sweep_hypothesis;
            best_magnitude <= sweep_magnitude;
            sweep_cycles <= sweep_count;
            if (sweep_magnitude >= threshold) begin
              seq_valid <= 1'b1;
              wait_count <= '0;
              state <= PHASE;
            end else begin
              start_load <= 1'b1;
              state <= START;
            end
          end

          // A request lost to a squash is sent again after 16 cycles
          PHASE: begin
            wait_count <= wait_count + 4'd1;
            if (pd_valid && pd_seq) begin
              state <= COMPUTE;
            end else if (wait_count == '1) begin
              seq_valid <= 1'b1;
            end
          end

          COMPUTE: begin
            if (multiply_step == MULTIPLY_READY && !target_reached) begin
              state <= WAIT;
            end
          end

          WAIT: begin
            if (target_reached) begin
              loop_load <= 1'b1;
              nco_add_valid <= 1'b1;
              flush <= 1'b1;
              loop_enable <= 1'b1;
              state <= TRACK;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Capture buffers stay untouched while the dechirp reads them
  assert property (@(posedge clk) state == SWEEP |-> !capture_busy);

  // Best peak of the sweep, strictly greater replaces
  always_ff @(posedge clk_acquire) begin
    if (state == SWEEP && step == STEP_DECHIRP && dechirp_done) begin
      transform_rate <= dechirp_rate;
      transform_hypothesis <= 4'(issued - 5'd1);
    end
    if (state == SWEEP && step == STEP_TRANSFORM && fft_done && (!have_best || peak_magnitude > sweep_magnitude)) begin
      sweep_bin <= peak_bin;
      sweep_hypothesis <= transform_hypothesis;
      sweep_magnitude <= peak_magnitude;
      sweep_re <= peak_re;
      sweep_im <= peak_im;
      sweep_rate <= transform_rate;
    end
    if (state == DECIDE) begin
      seq_i <= sweep_re;
      seq_q <= sweep_im;
    end
    if (state == PHASE && pd_valid && pd_seq) begin
      theta <= pd_phase;
    end
  end

  // Handover arithmetic, one multiplier bit per cycle: rho * N first, then that
  // product times N. A target sample that arrives before the result is ready
  // restarts the work with a later target.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_step <= MULTIPLY_INIT;
      bit_count <= '0;
    end else if (state != COMPUTE) begin
      multiply_step <= MULTIPLY_INIT;
    end else if (multiply_step == MULTIPLY_INIT || target_reached) begin
      bit_count <= '0;
      multiply_step <= MULTIPLY_RATE;
    end else if (multiply_step == MULTIPLY_RATE || multiply_step == MULTIPLY_SQUARE) begin
      bit_count <= bit_count + 4'd1;
      if (bit_count == 4'd15) begin
        multiply_step <= multiply_step == MULTIPLY_RATE ? MULTIPLY_FOLD : MULTIPLY_FINISH;
      end
    end else if (multiply_step == MULTIPLY_FOLD) begin
      multiply_step <= MULTIPLY_SQUARE;
    end else if (multiply_step == MULTIPLY_FINISH) begin
      multiply_step <= MULTIPLY_READY;
    end
  end

  assign next_target = sample_index + (sample_valid ? 16'd1 : 16'd0) + LEAD;

  always_ff @(posedge clk_acquire) begin
    if (state == START) begin
      loop_load_freq <= center_freq;
      loop_load_rate <= '0;
    end else if (state == COMPUTE) begin
      case (multiply_step)
        MULTIPLY_RATE, MULTIPLY_SQUARE: begin
          if (multiplier[0]) begin
            accumulator <= accumulator + multiplicand;
            bin_accumulator <= bin_accumulator + bin_shifted;
          end
          multiplicand <= multiplicand << 1;
          bin_shifted <= bin_shifted << 1;
          multiplier <= multiplier >> 1;
        end
        MULTIPLY_FOLD: begin
          loop_load_freq <= loop_load_freq + rate_term;
          nco_add_phase <= nco_add_phase + {bin_accumulator, 38'd0};
          multiplicand <= {15'd0, accumulator[48:0]};
          accumulator <= '0;
          multiplier <= target + EXTRAPOLATION;
        end
        MULTIPLY_FINISH: begin
          nco_add_phase <= nco_add_phase + accumulator[48:1];
        end
        default: begin
        end
      endcase
      if (multiply_step == MULTIPLY_INIT || target_reached) begin
        target <= next_target;
        multiplier <= next_target + EXTRAPOLATION;
        multiplicand <= 64'($signed(sweep_rate));
        accumulator <= '0;
        bin_shifted <= sweep_bin;
        bin_accumulator <= '0;
        loop_load_freq <= center_freq + bin_frequency;
        loop_load_rate <= shifted_rate;
        nco_add_phase <= {theta, 32'd0};
      end
    end
  end

endmodule
