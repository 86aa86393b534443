// Sequencer unit testbench: real capture and dechirp, a scripted FFT engine and phase detector
module tb;

  // A scripted transform takes as long as the engine's: ten stages of 512 / BUTTERFLIES issue
  // cycles, each with seven cycles of drain
  localparam int BUTTERFLIES = design_pkg::BUTTERFLIES;
  localparam int TRANSFORM_CYCLES = 10 * (512 / BUTTERFLIES + 7);
  localparam int HANDOVER_FIRST = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        mode_cruise = 1'b0;
  logic [47:0] center_freq = '0;
  logic [47:0] rate_base = '0;
  logic [47:0] rate_step = '0;
  logic [4:0]  hypotheses = 5'd16;
  logic [16:0] threshold = '1;
  logic        acq_start = 1'b0;
  logic        acq_abort = 1'b0;
  logic        loop_state_load = 1'b0;
  logic        sample_valid = 1'b0;
  logic [15:0] sample_i = '0;
  logic [15:0] sample_q = '0;

  logic        capture_start;
  logic        capture_busy;
  logic        capture_first;
  logic        capture_done;
  logic        capture0_enable;
  logic        capture0_write;
  logic        capture1_enable;
  logic        capture1_write;
  logic [8:0]  capture_addr;
  logic [31:0] capture_wdata;

  logic        dechirp_start;
  logic        dechirp_fill;
  logic [47:0] dechirp_rate;
  logic        dechirp_busy;
  logic        dechirp_done;
  logic        read_enable;
  logic [8:0]  read_addr;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic        load_valid;
  logic [9:0]  load_addr0;
  logic [9:0]  load_addr1;
  logic [31:0] load_data0;
  logic [31:0] load_data1;
  logic        tw_fill_valid;
  logic [7:0]  tw_fill_addr;
  logic [31:0] tw_fill_data;

  logic        fft_start;
  logic        fft_busy = 1'b0;
  logic        fft_done = 1'b0;
  logic [9:0]  peak_bin = '0;
  logic [16:0] peak_magnitude = '0;
  logic [15:0] peak_re = '0;
  logic [15:0] peak_im = '0;

  logic        seq_valid;
  logic [15:0] seq_i;
  logic [15:0] seq_q;
  logic        pd_valid = 1'b0;
  logic        pd_seq = 1'b0;
  logic [15:0] pd_phase = '0;

  logic        loop_load;
  logic [47:0] loop_load_freq;
  logic [47:0] loop_load_rate;
  logic        nco_add_valid;
  logic [47:0] nco_add_phase;
  logic        loop_enable;
  logic        flush;
  logic [1:0]  state_code;
  logic [4:0]  hypotheses_done;
  logic        peak_found;
  logic [9:0]  best_bin;
  logic [3:0]  best_hypothesis;
  logic [16:0] best_magnitude;
  logic [16:0] sweep_cycles;

  logic [63:0]  params [0:9];
  logic [63:0]  script [0:15];
  logic [143:0] handover [0:7167];

  int          errors = 0;
  int          checks = 0;
  int          fills = 0;
  int          capture_starts = 0;
  int          handovers = 0;
  int          transform_index = 0;
  int          dechirp_index = 0;
  int          transform_timer = 0;
  int          phase_timer = 0;
  int          sample_index = 0;
  int          sample_timer = 0;
  logic        armed = 1'b0;
  string       folder;

  always #5 clk = ~clk;

  acq_sequencer #(.BUTTERFLIES(BUTTERFLIES)) u_acq_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .mode_cruise    (mode_cruise),
    .center_freq    (center_freq),
    .rate_base      (rate_base),
    .rate_step      (rate_step),
    .hypotheses     (hypotheses),
    .threshold      (threshold),
    .settings_applied(1'b0),
    .acq_start      (acq_start),
    .acq_abort      (acq_abort),
    .loop_state_load(loop_state_load),
    .sample_valid   (sample_valid),
    .capture_start  (capture_start),
    .capture_busy   (capture_busy),
    .capture_first  (capture_first),
    .capture_done   (capture_done),
    .dechirp_start  (dechirp_start),
    .dechirp_fill   (dechirp_fill),
    .dechirp_rate   (dechirp_rate),
    .dechirp_busy   (dechirp_busy),
    .dechirp_done   (dechirp_done),
    .fft_start      (fft_start),
    .fft_busy       (fft_busy),
    .fft_done       (fft_done),
    .peak_bin       (peak_bin),
    .peak_magnitude (peak_magnitude),
    .peak_re        (peak_re),
    .peak_im        (peak_im),
    .seq_valid      (seq_valid),
    .seq_i          (seq_i),
    .seq_q          (seq_q),
    .pd_valid       (pd_valid),
    .pd_seq         (pd_seq),
    .pd_phase       (pd_phase),
    .loop_load      (loop_load),
    .loop_load_freq (loop_load_freq),
    .loop_load_rate (loop_load_rate),
    .nco_add_valid  (nco_add_valid),
    .nco_add_phase  (nco_add_phase),
    .loop_enable    (loop_enable),
    .flush          (flush),
    .state_code     (state_code),
    .hypotheses_done(hypotheses_done),
    .peak_found     (peak_found),
    .best_bin       (best_bin),
    .best_hypothesis(best_hypothesis),
    .best_magnitude (best_magnitude),
    .sweep_cycles   (sweep_cycles)
  );

  acq_capture u_acq_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (capture_start),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .busy           (capture_busy),
    .first          (capture_first),
    .done           (capture_done),
    .capture0_enable(capture0_enable),
    .capture0_write (capture0_write),
    .capture1_enable(capture1_enable),
    .capture1_write (capture1_write),
    .capture_addr   (capture_addr),
    .capture_wdata  (capture_wdata)
  );

  dechirp u_dechirp (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (dechirp_start),
    .fill               (dechirp_fill),
    .rate               (dechirp_rate),
    .busy               (dechirp_busy),
    .done               (dechirp_done),
    .capture_read_enable(read_enable),
    .capture_read_addr  (read_addr),
    .capture0_read_data (read_data0),
    .capture1_read_data (read_data1),
    .load_valid         (load_valid),
    .load_addr0         (load_addr0),
    .load_addr1         (load_addr1),
    .load_data0         (load_data0),
    .load_data1         (load_data1),
    .tw_fill_valid      (tw_fill_valid),
    .tw_fill_addr       (tw_fill_addr),
    .tw_fill_data       (tw_fill_data)
  );

  sram_512x32 u_capture0 (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (capture0_enable),
    .p0_write    (capture0_write),
    .p0_addr     (capture_addr),
    .p0_wdata    (capture_wdata),
    .p0_rdata    (),
    .p1_enable   (read_enable),
    .p1_addr     (read_addr),
    .p1_rdata    (read_data0)
  );

  sram_512x32 u_capture1 (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (capture1_enable),
    .p0_write    (capture1_write),
    .p0_addr     (capture_addr),
    .p0_wdata    (capture_wdata),
    .p0_rdata    (),
    .p1_enable   (read_enable),
    .p1_addr     (read_addr),
    .p1_rdata    (read_data1)
  );

  defparam u_capture0.u_macro.VERBOSE = 0;
  defparam u_capture1.u_macro.VERBOSE = 0;

  function automatic void check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endfunction

  // Loop samples every 16 to 64 cycles, and their index from the first captured one
  always @(posedge clk) begin
    sample_valid <= 1'b0;
    if (sample_timer == 0) begin
      sample_valid <= 1'b1;
      sample_i <= 16'($urandom);
      sample_q <= 16'($urandom);
      sample_timer <= $urandom_range(16, 64);
    end else begin
      sample_timer <= sample_timer - 1;
    end
    if (capture_start) begin
      armed <= 1'b1;
    end else if (sample_valid && armed) begin
      armed <= 1'b0;
      sample_index <= 0;
    end else if (sample_valid) begin
      sample_index <= sample_index + 1;
    end
  end

  // Scripted FFT engine: one scripted peak per hypothesis, valid with done
  always @(posedge clk) begin
    fft_done <= 1'b0;
    if (capture_done) begin
      transform_index <= 0;
      dechirp_index <= 0;
    end
    if (fft_start) begin
      check(!fft_busy, "transform started while busy");
      check(!dechirp_busy, "transform started during a dechirp");
      fft_busy <= 1'b1;
      transform_timer <= TRANSFORM_CYCLES;
    end else if (fft_busy) begin
      transform_timer <= transform_timer - 1;
      if (transform_timer == 1) begin
        fft_busy <= 1'b0;
        fft_done <= 1'b1;
        peak_bin <= script[transform_index][57:48];
        peak_magnitude <= 17'(script[transform_index][47:32]);
        peak_re <= script[transform_index][31:16];
        peak_im <= script[transform_index][15:0];
        transform_index <= transform_index + 1;
      end
    end
    if (dechirp_start && !dechirp_fill) begin
      check(dechirp_rate == 48'(rate_base + 48'(dechirp_index) * rate_step), "hypothesis rate");
      check(!capture_busy, "dechirp started during a capture");
      dechirp_index <= dechirp_index + 1;
    end
    if (tw_fill_valid) begin
      fills <= fills + 1;
    end
    if (capture_start) begin
      capture_starts <= capture_starts + 1;
    end
  end

  // Scripted phase detector, ten cycles
  always @(posedge clk) begin
    pd_valid <= 1'b0;
    pd_seq <= 1'b0;
    if (seq_valid) begin
      check({seq_i, seq_q} == params[8][31:0], "phase detector request is not the best peak");
      phase_timer <= 10;
    end else if (phase_timer > 0) begin
      phase_timer <= phase_timer - 1;
      if (phase_timer == 1) begin
        pd_valid <= 1'b1;
        pd_seq <= 1'b1;
        pd_phase <= params[5][15:0];
      end
    end
  end

  // Handover against the model, the load of each start and each capture's load and flush
  always @(posedge clk) begin
    if (loop_load && nco_add_valid) begin
      handovers <= handovers + 1;
      check(flush && loop_enable, "handover without flush and loop enable");
      check(sample_index >= HANDOVER_FIRST, "handover index out of the table");
      check({loop_load_freq, loop_load_rate, nco_add_phase} == handover[sample_index - HANDOVER_FIRST],
            $sformatf("handover at N = %0d: %012x %012x %012x, expected %036x", sample_index,
                      loop_load_freq, loop_load_rate, nco_add_phase, handover[sample_index - HANDOVER_FIRST]));
      $display("handover at N = %0d", sample_index);
    end else if (loop_load) begin
      check(loop_load_freq == center_freq && loop_load_rate == 48'd0, "load of a start without CENTER_FREQ and rate 0");
    end
    if (capture_start) begin
      check(loop_load && flush && !nco_add_valid, "capture start without its load and flush");
    end
  end

  task automatic load_scenario(input int number);
    $readmemh($sformatf("%s/sequencer%0d_params.hex", folder, number), params);
    $readmemh($sformatf("%s/sequencer%0d_peaks.hex", folder, number), script);
    $readmemh($sformatf("%s/sequencer%0d_handover.hex", folder, number), handover);
    center_freq <= params[0][47:0];
    rate_base <= params[1][47:0];
    rate_step <= params[2][47:0];
    hypotheses <= params[3][4:0];
  endtask

  // Command pulses: 0 start, 1 abort, 2 loop-state load
  task automatic pulse(input int command);
    @(posedge clk);
    acq_start <= command == 0;
    acq_abort <= command == 1;
    loop_state_load <= command == 2;
    @(posedge clk);
    acq_start <= 1'b0;
    acq_abort <= 1'b0;
    loop_state_load <= 1'b0;
  endtask

  task automatic wait_for_decision(input int timeout);
    int count;
    count = 0;
    while (u_acq_sequencer.state != 4'd5 && count < timeout) begin
      @(posedge clk);
      count++;
    end
    check(count < timeout, "no decision");
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic check_telemetry(input logic found);
    check(peak_found == found, "peak_found");
    check(hypotheses_done == 5'(params[9]), $sformatf("hypotheses_done %0d for the setting %0d, expected %0d",
                                                     hypotheses_done, params[3], params[9]));
    check({best_hypothesis, best_bin, best_magnitude} == {params[7][51:48], params[7][41:32], params[7][16:0]},
          $sformatf("best %0d %0d %05x, expected %012x", best_hypothesis, best_bin, best_magnitude, params[7]));
    check(sweep_cycles <= 17'd64000, "sweep over 64,000 cycles");
    $display("sweep_cycles %0d with %0d hypotheses", sweep_cycles, hypotheses_done);
  endtask

  task automatic wait_cycles_until_state(input logic [1:0] code, input int timeout);
    int count;
    count = 0;
    while (state_code != code && count < timeout) begin
      @(posedge clk);
      count++;
    end
    check(state_code == code, $sformatf("state %0d, expected %0d", state_code, code));
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder");
    end
    load_scenario(0);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Twiddle fill after reset
    repeat (300) @(posedge clk);
    check(fills == 256, $sformatf("%0d twiddle words", fills));
    check(state_code == 2'd0 && !loop_enable, "idle after reset");

    // Wide: a sweep below the threshold captures again, then one above hands over
    pulse(0);
    wait_cycles_until_state(2'd1, 10);
    wait_for_decision(300000);
    check_telemetry(1'b0);
    repeat (4) @(posedge clk);
    check(state_code == 2'd1 && capture_starts == 2, "no new capture after a miss");
    threshold <= params[4][16:0];
    wait_for_decision(300000);
    check_telemetry(1'b1);
    wait_cycles_until_state(2'd3, 2000);
    repeat (2) @(posedge clk);
    check(handovers == 1 && loop_enable, "no handover");

    // Cruise: mode changes in the capture and in the sweep restart the acquisition
    load_scenario(1);
    threshold <= params[4][16:0];
    @(posedge clk);
    pulse(0);
    wait_cycles_until_state(2'd1, 10);
    repeat (5000) @(posedge clk);
    mode_cruise <= 1'b1;
    repeat (6) @(posedge clk);
    check(capture_starts == 4, "mode change in the capture did not restart it");
    wait_cycles_until_state(2'd2, 200000);
    while (dechirp_index < 2) begin
      @(posedge clk);
    end
    mode_cruise <= 1'b0;
    wait_cycles_until_state(2'd1, 2000);
    while (capture_starts < 5) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    mode_cruise <= 1'b1;
    repeat (6) @(posedge clk);
    check(capture_starts == 6, "mode change in the sweep did not restart");
    wait_for_decision(300000);
    check_telemetry(1'b1);
    wait_cycles_until_state(2'd3, 2000);
    repeat (2) @(posedge clk);
    check(handovers == 2, "no handover in cruise");

    // Abort in a capture, then a loop-state load tracks
    pulse(0);
    wait_cycles_until_state(2'd1, 10);
    repeat (1000) @(posedge clk);
    pulse(1);
    @(posedge clk);
    check(state_code == 2'd0 && !loop_enable, "abort");
    pulse(2);
    @(posedge clk);
    check(state_code == 2'd3 && loop_enable, "loop-state load");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_acq_sequencer");
    end
    $finish;
  end

endmodule
