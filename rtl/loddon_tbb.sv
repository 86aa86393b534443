// Loddon-TBB: carrier acquisition, tracking and coherent turnaround baseband.
// Uplink samples cross from clk_adc into the core through a Gray FIFO, are mixed
// with the carrier NCO and decimated to one loop sample every 64 core cycles. In
// acquisition the samples are captured, dechirped per rate hypothesis and
// transformed, and the strongest bin is handed to the third-order loop. The
// turnaround scales the tracked frequency for the downlink NCO on clk_dac, and
// settings and telemetry ride the register ring on clk_ring.
module loddon_tbb #(
  parameter int BUTTERFLIES = design_pkg::BUTTERFLIES
) (
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        clk_adc,
  input  logic        clk_dac,
  input  logic        clk_ring,
  input  logic        test_clk,

  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        rst_dac_n,
  input  logic        rst_ring_n,

  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,

  output logic [11:0] dl_cos,
  output logic [11:0] dl_sin,
  output logic        dl_valid,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  output logic        clk_core_mon
);

  localparam int LANES = 2 * BUTTERFLIES;

  // Clocks
  logic clk_core;
  logic clk_adc_int;
  logic clk_dac_int;
  logic clk_ring_int;
  logic clock_on_lo;
  logic mode_cruise;

  clock_gen u_clock_gen (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_adc       (clk_adc),
    .clk_dac       (clk_dac),
    .clk_ring      (clk_ring),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .select_cruise (mode_cruise),
    .clk_core      (clk_core),
    .clk_core_mon  (clk_core_mon),
    .clk_adc_int   (clk_adc_int),
    .clk_dac_int   (clk_dac_int),
    .clk_ring_int  (clk_ring_int),
    .on_lo         (clock_on_lo)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets
  // Each side of a crossing is also held in reset by the other side's reset, so both sides
  // restart together. That reset enters the side's synchronizer as data and asserts on the
  // side's own clock, because each side holds registers that it does not clear (the ADC drop
  // count, the front end's gap count, the ring node's frame state, the turnaround's pending
  // word). An ADC reset clears the FIFO's write pointer at once and reaches the read side
  // through a first stage on the falling edge, so the read side is in reset by the edge at
  // which the write pointer's synchronizer can show the jump to zero. The ring crossing's core
  // side takes a ring reset only through its request synchronizer, to apply settings whole,
  // and clears the telemetry that the ring node reads only once it has seen, through a
  // synchronizer, that the ring side is in reset.
  logic core_rst_n;
  logic adc_rst_n;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;
  logic ring_rst_n;
  logic ring_crossing_rst_n;
  logic dac_crossing_rst_n;
  logic dac_rst_n;

  reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (1'b1),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  reset_sync u_rst_adc (
    .clk        (clk_adc_int),
    .rst_in_n   (rst_adc_n),
    .rst_sync_n (1'b1),
    .test_mode  (test_mode),
    .rst_out_n  (adc_rst_n)
  );

  reset_sync u_rst_fifo_wr (
    .clk        (clk_adc_int),
    .rst_in_n   (rst_adc_n),
    .rst_sync_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (fifo_write_rst_n)
  );

  reset_sync #(
    .FALLING_FIRST (1'b1)
  ) u_rst_fifo_rd (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (rst_adc_n),
    .test_mode  (test_mode),
    .rst_out_n  (fifo_read_rst_n)
  );

  reset_sync u_rst_ring (
    .clk        (clk_ring_int),
    .rst_in_n   (rst_ring_n),
    .rst_sync_n (1'b1),
    .test_mode  (test_mode),
    .rst_out_n  (ring_rst_n)
  );

  reset_sync u_rst_ring_crossing (
    .clk        (clk_ring_int),
    .rst_in_n   (rst_ring_n),
    .rst_sync_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (ring_crossing_rst_n)
  );

  reset_sync u_rst_dac_crossing (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (rst_dac_n),
    .test_mode  (test_mode),
    .rst_out_n  (dac_crossing_rst_n)
  );

  reset_sync u_rst_dac (
    .clk        (clk_dac_int),
    .rst_in_n   (rst_dac_n & rst_core_n),
    .rst_sync_n (1'b1),
    .test_mode  (test_mode),
    .rst_out_n  (dac_rst_n)
  );

  // ADC port and FIFO
  logic        fifo_full;
  logic        fifo_write;
  logic [24:0] fifo_write_data;
  logic [15:0] drops_gray;
  logic        fifo_pop;
  logic        fifo_valid;
  logic [24:0] fifo_read_data;

  adc_port u_adc_port (
    .clk         (clk_adc_int),
    .rst_n       (adc_rst_n),
    .write_rst_n (fifo_write_rst_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .adc_valid   (adc_valid),
    .fifo_full   (fifo_full),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_write_data),
    .drops_gray  (drops_gray)
  );

  async_fifo #(
    .WIDTH      (25),
    .DEPTH_LOG2 (4)
  ) u_adc_fifo (
    .wr_clk   (clk_adc_int),
    .wr_rst_n (fifo_write_rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_write_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (fifo_read_rst_n),
    .rd_pop   (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_read_data)
  );

  // Applied settings and their pulses
  logic [5:0]  kp_wide;
  logic [5:0]  kf_wide;
  logic [5:0]  kr_wide;
  logic [5:0]  kp_cruise;
  logic [5:0]  kf_cruise;
  logic [5:0]  kr_cruise;
  logic [47:0] center_freq;
  logic [47:0] rate_base;
  logic [47:0] rate_step;
  logic [4:0]  hypotheses;
  logic [16:0] threshold;
  logic [31:0] turn_ratio;
  logic [47:0] ramp_rate;
  logic [47:0] state_load_freq;
  logic [47:0] state_load_rate;
  logic [47:0] state_load_phase;
  logic        settings_applied;
  logic        mode_change;
  logic        state_load;
  logic        acquisition_start;
  logic        acquisition_abort;
  logic        snapshot_take;

  // Front end and carrier NCO
  logic               sequencer_flush;
  logic               front_end_flush;
  logic               nco_step;
  logic signed [15:0] nco_cosine;
  logic signed [15:0] nco_sine;
  logic [47:0]        nco_phase;
  logic               loop_valid;
  logic signed [15:0] loop_i;
  logic signed [15:0] loop_q;
  logic               boundary;
  logic [15:0]        gaps;

  // A mode change, a handover or a loop-state load clears the mixer and CIC
  assign front_end_flush = sequencer_flush | mode_change | state_load;

  front_end u_front_end (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .cruise      (mode_cruise),
    .flush       (front_end_flush),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_read_data),
    .fifo_pop    (fifo_pop),
    .nco_step    (nco_step),
    .cosine      (nco_cosine),
    .sine        (nco_sine),
    .loop_valid  (loop_valid),
    .loop_i      (loop_i),
    .loop_q      (loop_q),
    .boundary    (boundary),
    .gaps        (gaps)
  );

  logic [47:0] loop_freq;
  logic [47:0] loop_rate;
  logic        kick_valid;
  logic [47:0] kick;
  logic        sequencer_add_valid;
  logic [47:0] sequencer_add_phase;
  logic        nco_add_valid;
  logic [47:0] nco_add_phase;

  assign nco_add_valid = kick_valid | sequencer_add_valid;
  assign nco_add_phase = sequencer_add_valid ? sequencer_add_phase : kick;

  carrier_nco u_carrier_nco (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .step        (nco_step),
    .freq        (loop_freq),
    .add_valid   (nco_add_valid),
    .add_phase   (nco_add_phase),
    .load_abs    (state_load),
    .load_phase  (state_load_phase),
    .phase       (nco_phase),
    .cosine      (nco_cosine),
    .sine        (nco_sine)
  );

  // Phase detector and loop filter
  logic               sequencer_pd_valid;
  logic signed [15:0] sequencer_pd_i;
  logic signed [15:0] sequencer_pd_q;
  logic               pd_valid;
  logic               pd_from_sequencer;
  logic signed [15:0] pd_phase;
  logic               sequencer_load;
  logic [47:0]        sequencer_load_freq;
  logic [47:0]        sequencer_load_rate;
  logic               loop_enable;
  logic               loop_load;
  logic [47:0]        loop_load_freq;
  logic [47:0]        loop_load_rate;
  logic signed [15:0] phase_error_last;
  logic [15:0]        phase_error_worst;
  logic [7:0]         transport_worst;

  phase_detector u_phase_detector (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .squash      (front_end_flush),
    .valid       (loop_valid),
    .i           (loop_i),
    .q           (loop_q),
    .seq_valid   (sequencer_pd_valid),
    .seq_i       (sequencer_pd_i),
    .seq_q       (sequencer_pd_q),
    .out_valid   (pd_valid),
    .out_seq     (pd_from_sequencer),
    .phase       (pd_phase),
    .magnitude   ()
  );

  // A ring loop-state load and a handover both own the integrators for one cycle
  assign loop_load = sequencer_load | state_load;
  assign loop_load_freq = state_load ? state_load_freq : sequencer_load_freq;
  assign loop_load_rate = state_load ? state_load_rate : sequencer_load_rate;

  loop_filter u_loop_filter (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .enable          (loop_enable),
    .cruise          (mode_cruise),
    .kp_wide         (kp_wide),
    .kf_wide         (kf_wide),
    .kr_wide         (kr_wide),
    .kp_cruise       (kp_cruise),
    .kf_cruise       (kf_cruise),
    .kr_cruise       (kr_cruise),
    .err_valid       (pd_valid & ~pd_from_sequencer),
    .err             (pd_phase),
    .transport_start (loop_valid),
    .squash          (front_end_flush),
    .load            (loop_load),
    .load_freq       (loop_load_freq),
    .load_rate       (loop_load_rate),
    .snapshot        (snapshot_take),
    .freq            (loop_freq),
    .rate            (loop_rate),
    .kick_valid      (kick_valid),
    .kick            (kick),
    .err_last        (phase_error_last),
    .err_worst       (phase_error_worst),
    .transport_worst (transport_worst)
  );

  // Capture buffers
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
  logic        capture_read_enable;
  logic [8:0]  capture_read_addr;
  logic [31:0] capture0_read_data;
  logic [31:0] capture1_read_data;

  acq_capture u_acq_capture (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .start           (capture_start),
    .sample_valid    (loop_valid),
    .sample_i        (loop_i),
    .sample_q        (loop_q),
    .busy            (capture_busy),
    .first           (capture_first),
    .done            (capture_done),
    .capture0_enable (capture0_enable),
    .capture0_write  (capture0_write),
    .capture1_enable (capture1_enable),
    .capture1_write  (capture1_write),
    .capture_addr    (capture_addr),
    .capture_wdata   (capture_wdata)
  );

  sram_512x32 u_capture0 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .p0_enable   (capture0_enable),
    .p0_write    (capture0_write),
    .p0_addr     (capture_addr),
    .p0_wdata    (capture_wdata),
    .p0_rdata    (),
    .p1_enable   (capture_read_enable),
    .p1_addr     (capture_read_addr),
    .p1_rdata    (capture0_read_data)
  );

  sram_512x32 u_capture1 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .p0_enable   (capture1_enable),
    .p0_write    (capture1_write),
    .p0_addr     (capture_addr),
    .p0_wdata    (capture_wdata),
    .p0_rdata    (),
    .p1_enable   (capture_read_enable),
    .p1_addr     (capture_read_addr),
    .p1_rdata    (capture1_read_data)
  );

  // Dechirp
  logic        dechirp_start;
  logic        dechirp_fill;
  logic [47:0] dechirp_rate;
  logic        dechirp_busy;
  logic        dechirp_done;
  logic        load_valid;
  logic [9:0]  load_addr0;
  logic [9:0]  load_addr1;
  logic [31:0] load_data0;
  logic [31:0] load_data1;
  logic        twiddle_fill_valid;
  logic [7:0]  twiddle_fill_addr;
  logic [31:0] twiddle_fill_data;

  dechirp u_dechirp (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .start               (dechirp_start),
    .fill                (dechirp_fill),
    .rate                (dechirp_rate),
    .busy                (dechirp_busy),
    .done                (dechirp_done),
    .capture_read_enable (capture_read_enable),
    .capture_read_addr   (capture_read_addr),
    .capture0_read_data  (capture0_read_data),
    .capture1_read_data  (capture1_read_data),
    .load_valid          (load_valid),
    .load_addr0          (load_addr0),
    .load_addr1          (load_addr1),
    .load_data0          (load_data0),
    .load_data1          (load_data1),
    .tw_fill_valid       (twiddle_fill_valid),
    .tw_fill_addr        (twiddle_fill_addr),
    .tw_fill_data        (twiddle_fill_data)
  );

  // FFT engine, banks and twiddle table
  logic                   fft_start;
  logic                   fft_busy;
  logic                   fft_done;
  logic [15:0]            fft_cycles;
  logic [3:0]             bank_p0_enable;
  logic [3:0]             bank_p0_write;
  logic [3:0][7:0]        bank_p0_addr;
  logic [3:0][31:0]       bank_p0_wdata;
  logic [3:0]             bank_p1_enable;
  logic [3:0][7:0]        bank_p1_addr;
  logic [3:0][31:0]       bank_p1_rdata;
  logic                   twiddle_p0_enable;
  logic                   twiddle_p0_write;
  logic [7:0]             twiddle_p0_addr;
  logic [31:0]            twiddle_p0_wdata;
  logic                   twiddle_p1_enable;
  logic [7:0]             twiddle_p1_addr;
  logic [31:0]            twiddle_p1_rdata;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][9:0]  result_bin;
  logic [LANES-1:0][15:0] result_re;
  logic [LANES-1:0][15:0] result_im;

  fft_engine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_fft_engine (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .load_valid        (load_valid),
    .load_addr0        (load_addr0),
    .load_addr1        (load_addr1),
    .load_data0        (load_data0),
    .load_data1        (load_data1),
    .start             (fft_start),
    .busy              (fft_busy),
    .done              (fft_done),
    .fft_cycles        (fft_cycles),
    .tw_fill_valid     (twiddle_fill_valid),
    .tw_fill_addr      (twiddle_fill_addr),
    .tw_fill_data      (twiddle_fill_data),
    .bank_p0_enable    (bank_p0_enable),
    .bank_p0_write     (bank_p0_write),
    .bank_p0_addr      (bank_p0_addr),
    .bank_p0_wdata     (bank_p0_wdata),
    .bank_p1_enable    (bank_p1_enable),
    .bank_p1_addr      (bank_p1_addr),
    .bank_p1_rdata     (bank_p1_rdata),
    .twiddle_p0_enable (twiddle_p0_enable),
    .twiddle_p0_write  (twiddle_p0_write),
    .twiddle_p0_addr   (twiddle_p0_addr),
    .twiddle_p0_wdata  (twiddle_p0_wdata),
    .twiddle_p1_enable (twiddle_p1_enable),
    .twiddle_p1_addr   (twiddle_p1_addr),
    .twiddle_p1_rdata  (twiddle_p1_rdata),
    .result_valid      (result_valid),
    .result_bin        (result_bin),
    .result_re         (result_re),
    .result_im         (result_im)
  );

  sram_256x32 u_bank0 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .p0_enable   (bank_p0_enable[0]),
    .p0_write    (bank_p0_write[0]),
    .p0_addr     (bank_p0_addr[0]),
    .p0_wdata    (bank_p0_wdata[0]),
    .p0_rdata    (),
    .p1_enable   (bank_p1_enable[0]),
    .p1_addr     (bank_p1_addr[0]),
    .p1_rdata    (bank_p1_rdata[0])
  );

  sram_256x32 u_bank1 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .p0_enable   (bank_p0_enable[1]),
    .p0_write    (bank_p0_write[1]),
    .p0_addr     (bank_p0_addr[1]),
    .p0_wdata    (bank_p0_wdata[1]),
    .p0_rdata    (),
    .p1_enable   (bank_p1_enable[1]),
    .p1_addr     (bank_p1_addr[1]),
    .p1_rdata    (bank_p1_rdata[1])
  );

  sram_256x32 u_bank2 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .p0_enable   (bank_p0_enable[2]),
    .p0_write    (bank_p0_write[2]),
    .p0_addr     (bank_p0_addr[2]),
    .p0_wdata    (bank_p0_wdata[2]),
    .p0_rdata    (),
    .p1_enable   (bank_p1_enable[2]),
    .p1_addr     (bank_p1_addr[2]),
    .p1_rdata    (bank_p1_rdata[2])
  );

  sram_256x32 u_bank3 (
    .clk         (clk_core),
    .test_enable (scan_en),
    .p0_enable   (bank_p0_enable[3]),
    .p0_write    (bank_p0_write[3]),
    .p0_addr     (bank_p0_addr[3]),
    .p0_wdata    (bank_p0_wdata[3]),
    .p0_rdata    (),
    .p1_enable   (bank_p1_enable[3]),
    .p1_addr     (bank_p1_addr[3]),
    .p1_rdata    (bank_p1_rdata[3])
  );

  sram_256x32 u_twiddle (
    .clk         (clk_core),
    .test_enable (scan_en),
    .p0_enable   (twiddle_p0_enable),
    .p0_write    (twiddle_p0_write),
    .p0_addr     (twiddle_p0_addr),
    .p0_wdata    (twiddle_p0_wdata),
    .p0_rdata    (),
    .p1_enable   (twiddle_p1_enable),
    .p1_addr     (twiddle_p1_addr),
    .p1_rdata    (twiddle_p1_rdata)
  );

  // Peak search
  logic [9:0]  peak_bin;
  logic [15:0] peak_re;
  logic [15:0] peak_im;
  logic [16:0] peak_magnitude;

  peak_search #(
    .LANES (LANES)
  ) u_peak_search (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .clear          (fft_start),
    .in_valid       (result_valid),
    .in_bin         (result_bin),
    .in_re          (result_re),
    .in_im          (result_im),
    .peak_bin       (peak_bin),
    .peak_re        (peak_re),
    .peak_im        (peak_im),
    .peak_magnitude (peak_magnitude)
  );

  // Acquisition sequencer
  logic [1:0]  sequencer_state;
  logic [4:0]  hypotheses_done;
  logic        peak_found;
  logic [9:0]  best_bin;
  logic [3:0]  best_hypothesis;
  logic [16:0] best_magnitude;
  logic [16:0] sweep_cycles;

  acq_sequencer #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_acq_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .mode_cruise     (mode_cruise),
    .center_freq     (center_freq),
    .rate_base       (rate_base),
    .rate_step       (rate_step),
    .hypotheses      (hypotheses),
    .threshold       (threshold),
    .settings_applied (settings_applied),
    .acq_start       (acquisition_start),
    .acq_abort       (acquisition_abort),
    .loop_state_load (state_load),
    .sample_valid    (loop_valid),
    .capture_start   (capture_start),
    .capture_busy    (capture_busy),
    .capture_first   (capture_first),
    .capture_done    (capture_done),
    .dechirp_start   (dechirp_start),
    .dechirp_fill    (dechirp_fill),
    .dechirp_rate    (dechirp_rate),
    .dechirp_busy    (dechirp_busy),
    .dechirp_done    (dechirp_done),
    .fft_start       (fft_start),
    .fft_busy        (fft_busy),
    .fft_done        (fft_done),
    .peak_bin        (peak_bin),
    .peak_magnitude  (peak_magnitude),
    .peak_re         (peak_re),
    .peak_im         (peak_im),
    .seq_valid       (sequencer_pd_valid),
    .seq_i           (sequencer_pd_i),
    .seq_q           (sequencer_pd_q),
    .pd_valid        (pd_valid),
    .pd_seq          (pd_from_sequencer),
    .pd_phase        (pd_phase),
    .loop_load       (sequencer_load),
    .loop_load_freq  (sequencer_load_freq),
    .loop_load_rate  (sequencer_load_rate),
    .nco_add_valid   (sequencer_add_valid),
    .nco_add_phase   (sequencer_add_phase),
    .loop_enable     (loop_enable),
    .flush           (sequencer_flush),
    .state_code      (sequencer_state),
    .hypotheses_done (hypotheses_done),
    .peak_found      (peak_found),
    .best_bin        (best_bin),
    .best_hypothesis (best_hypothesis),
    .best_magnitude  (best_magnitude),
    .sweep_cycles    (sweep_cycles)
  );

  // Turnaround and downlink
  logic        downlink_request;
  logic [47:0] downlink_word;
  logic        downlink_acknowledge;

  // Substitute boundaries keep the downlink words coming without an uplink
  turnaround u_turnaround (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .crossing_rst_n (dac_crossing_rst_n),
    .sample_strobe  (boundary),
    .loop_freq      (loop_freq),
    .turn_ratio     (turn_ratio),
    .ramp_rate      (ramp_rate),
    .dl_request     (downlink_request),
    .dl_word        (downlink_word),
    .dl_acknowledge (downlink_acknowledge)
  );

  downlink_nco u_downlink_nco (
    .clk              (clk_dac_int),
    .rst_n            (dac_rst_n),
    .word_request     (downlink_request),
    .word             (downlink_word),
    .word_acknowledge (downlink_acknowledge),
    .dl_cos           (dl_cos),
    .dl_sin           (dl_sin),
    .dl_valid         (dl_valid)
  );

  // Register ring
  logic              apply_request;
  logic [3:0]        apply_command;
  logic              apply_acknowledge;
  logic              snapshot_request;
  logic              snapshot_acknowledge;
  logic [14:0][31:0] snapshot_words;
  logic              held_mode_cruise;
  logic [17:0]       held_gains_wide;
  logic [17:0]       held_gains_cruise;
  logic [47:0]       held_center_freq;
  logic [47:0]       held_rate_base;
  logic [47:0]       held_rate_step;
  logic [4:0]        held_hypotheses;
  logic [16:0]       held_threshold;
  logic [31:0]       held_turn_ratio;
  logic [47:0]       held_ramp_rate;
  logic [47:0]       held_load_freq;
  logic [47:0]       held_load_rate;
  logic [47:0]       held_load_phase;

  ring_node #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_ring_node (
    .clk                  (clk_ring_int),
    .rst_n                (ring_rst_n),
    .crossing_rst_n       (ring_crossing_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_in_sof          (ring_in_sof),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_sof         (ring_out_sof),
    .apply_request        (apply_request),
    .apply_command        (apply_command),
    .held_mode_cruise     (held_mode_cruise),
    .held_gains_wide      (held_gains_wide),
    .held_gains_cruise    (held_gains_cruise),
    .held_center_freq     (held_center_freq),
    .held_rate_base       (held_rate_base),
    .held_rate_step       (held_rate_step),
    .held_hypotheses      (held_hypotheses),
    .held_threshold       (held_threshold),
    .held_turn_ratio      (held_turn_ratio),
    .held_ramp_rate       (held_ramp_rate),
    .held_load_freq       (held_load_freq),
    .held_load_rate       (held_load_rate),
    .held_load_phase      (held_load_phase),
    .apply_acknowledge    (apply_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_words       (snapshot_words)
  );

  config_regs #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_config_regs (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .ring_side_rst_n      (ring_crossing_rst_n),
    .test_enable          (scan_en),
    .boundary             (boundary),
    .apply_request        (apply_request),
    .apply_command        (apply_command),
    .held_mode_cruise     (held_mode_cruise),
    .held_gains_wide      (held_gains_wide),
    .held_gains_cruise    (held_gains_cruise),
    .held_center_freq     (held_center_freq),
    .held_rate_base       (held_rate_base),
    .held_rate_step       (held_rate_step),
    .held_hypotheses      (held_hypotheses),
    .held_threshold       (held_threshold),
    .held_turn_ratio      (held_turn_ratio),
    .held_ramp_rate       (held_ramp_rate),
    .held_load_freq       (held_load_freq),
    .held_load_rate       (held_load_rate),
    .held_load_phase      (held_load_phase),
    .apply_acknowledge    (apply_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_words       (snapshot_words),
    .mode_cruise          (mode_cruise),
    .kp_wide              (kp_wide),
    .kf_wide              (kf_wide),
    .kr_wide              (kr_wide),
    .kp_cruise            (kp_cruise),
    .kf_cruise            (kf_cruise),
    .kr_cruise            (kr_cruise),
    .center_freq          (center_freq),
    .rate_base            (rate_base),
    .rate_step            (rate_step),
    .hypotheses           (hypotheses),
    .threshold            (threshold),
    .turn_ratio           (turn_ratio),
    .ramp_rate            (ramp_rate),
    .load_freq            (state_load_freq),
    .load_rate            (state_load_rate),
    .load_phase           (state_load_phase),
    .settings_applied     (settings_applied),
    .mode_change          (mode_change),
    .state_load           (state_load),
    .acquisition_start    (acquisition_start),
    .acquisition_abort    (acquisition_abort),
    .snapshot_take        (snapshot_take),
    .sequencer_state      (sequencer_state),
    .clock_on_lo          (clock_on_lo),
    .hypotheses_done      (hypotheses_done),
    .peak_found           (peak_found),
    .loop_freq            (loop_freq),
    .loop_rate            (loop_rate),
    .nco_phase            (nco_phase),
    .phase_error_last     (phase_error_last),
    .phase_error_worst    (phase_error_worst),
    .peak_bin             (best_bin),
    .peak_hypothesis      (best_hypothesis),
    .peak_magnitude       (best_magnitude),
    .fft_cycles           (fft_cycles),
    .sweep_cycles         (sweep_cycles),
    .transport_worst      (transport_worst),
    .drops_gray           (drops_gray),
    .gaps                 (gaps),
    .loop_sample          (loop_valid)
  );

endmodule
