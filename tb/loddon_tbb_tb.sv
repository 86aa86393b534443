`timescale 1ns/1ps

// Self-checking top-level testbench of loddon_tbb, one run per +test=NAME
module loddon_tbb_tb;

  // Register map
  localparam logic [6:0] R_ID = 7'h00;
  localparam logic [6:0] R_APPLY = 7'h02;
  localparam logic [6:0] R_SNAPSHOT = 7'h03;
  localparam logic [6:0] R_MODE = 7'h04;
  localparam logic [6:0] R_GAINS_WIDE = 7'h05;
  localparam logic [6:0] R_GAINS_CRUISE = 7'h06;
  localparam logic [6:0] R_CENTER_LO = 7'h08;
  localparam logic [6:0] R_RATE_BASE_LO = 7'h0A;
  localparam logic [6:0] R_RATE_STEP_LO = 7'h0C;
  localparam logic [6:0] R_HYPOTHESES = 7'h0E;
  localparam logic [6:0] R_THRESHOLD = 7'h0F;
  localparam logic [6:0] R_TURN_RATIO = 7'h10;
  localparam logic [6:0] R_RAMP_LO = 7'h11;
  localparam logic [6:0] R_LOAD_FREQ_LO = 7'h14;
  localparam logic [6:0] R_LOAD_RATE_LO = 7'h16;
  localparam logic [6:0] R_LOAD_PHASE_LO = 7'h18;
  localparam logic [6:0] R_STATUS = 7'h20;
  localparam logic [6:0] R_FREQ_LO = 7'h21;
  localparam logic [6:0] R_RATE_LO = 7'h23;
  localparam logic [6:0] R_PHASE_LO = 7'h25;
  localparam logic [6:0] R_PHASE_ERROR = 7'h27;
  localparam logic [6:0] R_PEAK = 7'h28;
  localparam logic [6:0] R_PEAK_MAG = 7'h29;
  localparam logic [6:0] R_FFT_CYCLES = 7'h2A;
  localparam logic [6:0] R_SWEEP_CYCLES = 7'h2B;
  localparam logic [6:0] R_TRANSPORT = 7'h2C;
  localparam logic [6:0] R_DROPS = 7'h2D;
  localparam logic [6:0] R_LOOP_SAMPLES = 7'h2E;

  localparam logic [3:0] APPLY_SETTINGS = 4'b0001;
  localparam logic [3:0] APPLY_LOAD = 4'b0010;
  localparam logic [3:0] APPLY_START = 4'b0100;
  localparam logic [3:0] APPLY_ABORT = 4'b1000;

  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;

  localparam int IDLE = 0;
  localparam int CAPTURE = 1;
  localparam int SWEEP = 2;
  localparam int TRACK = 3;

  // Reset values from the register table
  localparam logic [31:0] ID_BASE = 32'h4C54_4200;
  localparam logic [31:0] GAINS_WIDE_RESET = 32'h0016_0D02;
  localparam logic [31:0] GAINS_CRUISE_RESET = 32'h0016_0E03;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0400;
  localparam logic [31:0] TURN_RATIO_RESET = 32'h3420_6F34;

  // Limits of the specification
  localparam real MIN_PULSE_NS = 6.4;
  localparam real MAX_PHASE_ERROR_DEG = 5.0;
  localparam int MAX_TRANSPORT = 24;
  localparam int MAX_SWEEP_CYCLES = 64000;
  localparam int APPLY_PENDING_LIMIT = 45;
  localparam int SNAPSHOT_PENDING_LIMIT = 10;
  localparam int FIRST_WORD_CORE_CYCLES = 256;
  localparam int RING_DELAY = 1;
  localparam int WITHHELD = 3;
  localparam int RAMP_CYCLES = 64;

  // Case file words, written by model/gen_bench_cases.py
  localparam logic [63:0] CASE_MAGIC = 64'h4C4F_4444_4F4E_0001;
  localparam int C_MAGIC = 0;
  localparam int C_AMPLITUDE = 1;
  localparam int C_PHASE = 2;
  localparam int C_FREQ = 3;
  localparam int C_RATE = 4;
  localparam int C_NOISE_BITS = 5;
  localparam int C_NOISE_SEED = 6;
  localparam int C_PRE_SAMPLES = 7;
  localparam int C_CENTER = 8;
  localparam int C_RATE_BASE = 9;
  localparam int C_RATE_STEP = 10;
  localparam int C_HYPOTHESES = 11;
  localparam int C_THRESHOLD = 12;
  localparam int C_TURN_RATIO = 13;
  localparam int C_GAINS_WIDE = 14;
  localparam int C_GAINS_CRUISE = 15;
  localparam int C_RAMP_RATE = 16;
  localparam int C_LOAD_FREQ = 17;
  localparam int C_LOAD_RATE = 18;
  localparam int C_LOAD_PHASE = 19;
  localparam int C_START_MIN = 20;
  localparam int C_START_MAX = 21;
  localparam int C_BIN = 24;
  localparam int C_HYPOTHESIS = 25;
  localparam int C_MAG_MIN = 26;
  localparam int C_MAG_MAX = 27;
  localparam int C_FREQ_TOL = 28;
  localparam int C_RATE_TOL = 29;
  localparam int C_SETTLE_ERROR = 30;
  localparam int C_TRACK_ERROR = 31;
  localparam int C_SETTLE_MIN = 32;
  localparam int C_CAPTURE_SAMPLES = 33;
  localparam int C_TARGET_SAMPLES = 34;
  localparam int C_BURSTS = 35;
  localparam int C_PEAK = 36;
  localparam int C_PEAK_MAG = 37;
  localparam int C_WAIT_PHASE = 38;
  localparam int C_WAIT_SAMPLES = 39;
  localparam int C_HANDOVER_FREQ = 40;
  localparam int C_HANDOVER_RATE = 41;
  localparam int C_HANDOVER_PHASE = 42;
  localparam int C_TRACK_FREQ = 43;
  localparam int C_TRACK_RATE = 44;
  localparam int C_TRACK_PHASE = 45;
  localparam int C_TRACK_PHASE_ERROR = 46;
  localparam int C_TRACK_SAMPLES = 47;
  localparam int CASE_WORDS = 64;

  typedef struct {
    logic [31:0] status;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [47:0] phase;
    logic [31:0] phase_error;
    logic [31:0] peak;
    logic [31:0] peak_mag;
    logic [31:0] fft_cycles;
    logic [31:0] sweep_cycles;
    logic [31:0] transport;
    logic [31:0] drops;
    logic [31:0] loop_samples;
  } telemetry_t;

  // Ports
  logic clk_hi;
  logic clk_lo;
  logic clk_adc;
  logic clk_dac;
  logic clk_ring;
  logic test_clk;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_dac_n;
  logic rst_ring_n;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic adc_valid;
  wire [11:0] dl_cos;
  wire [11:0] dl_sin;
  wire dl_valid;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic ring_in_sof;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sof;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire clk_core_mon;

  loddon_tbb dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_adc(clk_adc),
    .clk_dac(clk_dac),
    .clk_ring(clk_ring),
    .test_clk(test_clk),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .rst_dac_n(rst_dac_n),
    .rst_ring_n(rst_ring_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .dl_cos(dl_cos),
    .dl_sin(dl_sin),
    .dl_valid(dl_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_core_mon(clk_core_mon)
  );

  // Run state
  string test;
  int errors = 0;
  int butterflies;
  logic [63:0] case_data [0:CASE_WORDS-1];
  logic [14:0] sine_table [0:256];
  bit started = 1'b0;
  longint snapshot_index;

  function automatic void note(input string what);
    $display("%0t %s", $time, what);
  endfunction

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
    end
  endfunction

  task automatic finish_bench();
    if (late_frames > 0) $display("%0t %0d frames came out with the wrong ring delay", $time, late_frames);
    if (monitor_phase_errors > 0) $display("%0t %0d edges of clk_core_mon out of phase", $time, monitor_phase_errors);
    $display("%0t summary: %0d errors", $time, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks. Holding clk_hi and clk_lo low together stops the core without a
  // short pulse, so that the ADC FIFO can be filled.
  real hi_half;
  bit hold_core_clocks = 1'b0;
  realtime hi_edge = 0;
  realtime lo_edge = 0;
  realtime test_edge = 0;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 12.820;
    end
    hi_half = period / 2.0;
    clk_hi = 1'b0;
    clk_lo = 1'b0;
    #1;
    forever begin
      hi_edge = $realtime;
      lo_edge = $realtime;
      clk_hi = 1'b1;
      clk_lo = 1'b1;
      #(hi_half);
      hi_edge = $realtime;
      clk_hi = 1'b0;
      #(hi_half);
      hi_edge = $realtime;
      lo_edge = $realtime;
      clk_hi = 1'b1;
      clk_lo = 1'b0;
      #(hi_half);
      hi_edge = $realtime;
      clk_hi = 1'b0;
      #(hi_half);
      while (hold_core_clocks) begin
        #(hi_half);
      end
    end
  end

  // Only the ramp run changes these, to move clk_adc and to halve clk_dac in cruise
  real adc_half = 25.640;
  real adc_stretch = 0.0;
  real dac_half = 9.615;

  initial begin
    clk_adc = 1'b0;
    #3.1;
    forever begin
      #(adc_half);
      clk_adc = ~clk_adc;
      if (clk_adc && adc_stretch > 0.0) begin
        #(adc_stretch);
        adc_stretch = 0.0;
      end
    end
  end

  initial begin
    clk_dac = 1'b0;
    #2.3;
    forever #(dac_half) clk_dac = ~clk_dac;
  end

  initial begin
    clk_ring = 1'b0;
    #7.7;
    forever #50.0 clk_ring = ~clk_ring;
  end

  initial begin
    test_clk = 1'b0;
    #11.3;
    forever begin
      #25.0;
      test_edge = $realtime;
      test_clk = ~test_clk;
    end
  end

  // Core clock pulses at the mux output
  bit pulse_watch = 1'b0;
  realtime last_core_edge;
  bit last_core_edge_known = 1'b0;
  real min_high_ns = 1.0e9;
  real min_low_ns = 1.0e9;
  longint core_cycles = 0;

  always @(clk_core_mon) begin
    realtime now;
    real width;
    now = $realtime;
    if (pulse_watch && last_core_edge_known && (clk_core_mon === 1'b0 || clk_core_mon === 1'b1)) begin
      width = now - last_core_edge;
      if (clk_core_mon === 1'b0) begin
        if (width < min_high_ns) min_high_ns = width;
      end else begin
        if (width < min_low_ns) min_low_ns = width;
      end
      if (width < MIN_PULSE_NS) begin
        errors++;
        $display("%0t ERROR clk_core_mon %s pulse of %0.3f ns", $time, clk_core_mon ? "low" : "high", width);
      end
    end
    if (pulse_watch && started && clk_core_mon !== 1'b0 && clk_core_mon !== 1'b1) begin
      errors++;
      $display("%0t ERROR clk_core_mon is unknown", $time);
    end
    if (clk_core_mon === 1'b1) core_cycles++;
    last_core_edge = now;
    last_core_edge_known = clk_core_mon === 1'b0 || clk_core_mon === 1'b1;
  end

  // Core clock phase at the monitor
  // Each edge of clk_core_mon must follow the same edge of clk_hi, clk_lo or test_clk
  // within 1 ns. On the routed netlist at ss the port lags the pins by about 0.8 ns,
  // while an inverted copy is at least 6.41 ns away, so 1 ns leaves margin on both sides.
  localparam real MONITOR_DELAY_NS = 1.0;
  int monitor_phase_errors = 0;

  function automatic bit follows(input logic level, input logic source, input realtime changed);
    return source === level && $realtime - changed <= MONITOR_DELAY_NS;
  endfunction

  always @(clk_core_mon) begin
    if (pulse_watch && started && (clk_core_mon === 1'b0 || clk_core_mon === 1'b1)) begin
      if (!follows(clk_core_mon, clk_hi, hi_edge) && !follows(clk_core_mon, clk_lo, lo_edge)
          && !follows(clk_core_mon, test_clk, test_edge)) begin
        errors++;
        monitor_phase_errors++;
        if (monitor_phase_errors <= 3) begin
          $display("%0t ERROR clk_core_mon %s with no matching edge of clk_hi, clk_lo or test_clk%s", $time,
                   clk_core_mon ? "rose" : "fell", monitor_phase_errors == 3 ? " (further edges not printed)" : "");
        end
      end
    end
  end

  // Core period from two successive rising edges
  realtime last_core_rise = 0;
  real core_rise_period = 0.0;

  always @(posedge clk_core_mon) begin
    core_rise_period = $realtime - last_core_rise;
    last_core_rise = $realtime;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core_mon);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // Sine table of the specification
  function automatic void table_sincos(input logic [9:0] phase, output int cosine, output int sine);
    int direct;
    int mirror;
    direct = int'(sine_table[phase[7:0]]);
    mirror = int'(sine_table[9'd256 - {1'b0, phase[7:0]}]);
    case (phase[9:8])
      2'd0: begin
        cosine = mirror;
        sine = direct;
      end
      2'd1: begin
        cosine = -direct;
        sine = mirror;
      end
      2'd2: begin
        cosine = -mirror;
        sine = -direct;
      end
      default: begin
        cosine = direct;
        sine = -mirror;
      end
    endcase
  endfunction

  function automatic int saturate(input int value, input int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int signed_field(input longint value, input int bits);
    longint field;
    field = value & ((64'd1 << bits) - 1);
    if (field >= (64'd1 << (bits - 1))) field = field - (64'd1 << bits);
    return int'(field);
  endfunction

  // ADC stimulus, a tone with a Doppler rate, indexed by sample
  bit adc_run = 1'b0;
  bit adc_hold = 1'b0;
  int adc_spacing = 1;
  int adc_slot = 0;
  longint adc_budget = 0;
  longint adc_offered = 0;
  bit adc_last_held;
  logic [47:0] signal_phase;
  logic [47:0] signal_freq;
  logic [47:0] signal_rate;
  int signal_amplitude;
  int noise_bits;
  logic [31:0] noise_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  always @(posedge clk_adc) begin
    adc_last_held = adc_valid === 1'b1;
    if (adc_last_held) adc_offered++;
  end

  always @(negedge clk_adc) begin
    int cosine;
    int sine;
    int noise_i;
    int noise_q;
    if (adc_run && adc_budget != 0 && adc_slot == 0) begin
      table_sincos(signal_phase[47:38], cosine, sine);
      noise_i = 0;
      noise_q = 0;
      if (noise_bits > 0) begin
        noise_state = xorshift(noise_state);
        noise_i = signed_field(longint'(noise_state), noise_bits);
        noise_q = signed_field(longint'(noise_state >> 16), noise_bits);
      end
      adc_i = 12'(saturate(((signal_amplitude * cosine + 16384) >>> 15) + noise_i, 12));
      adc_q = 12'(saturate(((signal_amplitude * sine + 16384) >>> 15) + noise_q, 12));
      adc_valid = 1'b1;
      signal_phase = signal_phase + signal_freq;
      signal_freq = signal_freq + signal_rate;
      if (adc_budget > 0) adc_budget--;
    end else if (!adc_hold) begin
      adc_valid = 1'b0;
      adc_i = 12'h000;
      adc_q = 12'h000;
    end
    adc_slot = (adc_slot + 1 >= adc_spacing) ? 0 : adc_slot + 1;
  end

  task automatic adc_stream(input int spacing);
    adc_spacing = spacing;
    adc_budget = -1;
    adc_run = 1'b1;
  endtask

  task automatic adc_stop();
    adc_run = 1'b0;
    @(posedge clk_adc);
    @(posedge clk_adc);
  endtask

  // Offer exactly count samples, one per ADC cycle, and wait until the last is held
  task automatic adc_offer(input longint count);
    longint target;
    target = adc_offered + count;
    adc_spacing = 1;
    adc_budget = count;
    adc_run = 1'b1;
    wait (adc_offered == target);
    adc_run = 1'b0;
  endtask

  task automatic signal_from_case();
    signal_amplitude = int'(case_data[C_AMPLITUDE]);
    signal_phase = case_data[C_PHASE][47:0];
    signal_freq = case_data[C_FREQ][47:0];
    signal_rate = case_data[C_RATE][47:0];
    noise_bits = int'(case_data[C_NOISE_BITS]);
    noise_state = case_data[C_NOISE_SEED][31:0];
  endtask

  // Signal frequency, in turns per ADC sample x 2^48, at a sample index
  function automatic logic [47:0] signal_freq_at(input longint index);
    return case_data[C_FREQ][47:0] + 48'(index) * case_data[C_RATE][47:0];
  endfunction

  // Downlink monitor
  bit dl_watch = 1'b0;
  bit dl_reset_seen = 1'b0;
  longint dl_valid_count = 0;
  bit dl_exact = 1'b0;
  logic [47:0] dl_exact_word;
  logic [47:0] dl_exact_phase;
  longint dl_exact_count;
  bit dl_meter = 1'b0;
  real dl_meter_turns;
  longint dl_meter_count;
  real dl_last_angle;
  bit dl_last_angle_known = 1'b0;

  function automatic void downlink_pair(input logic [47:0] phase, output int cosine, output int sine);
    int wide_cos;
    int wide_sin;
    table_sincos(phase[47:38], wide_cos, wide_sin);
    cosine = saturate((wide_cos + 8) >>> 4, 12);
    sine = saturate((wide_sin + 8) >>> 4, 12);
  endfunction

  always @(negedge rst_dac_n or negedge rst_core_n) begin
    dl_reset_seen = 1'b1;
  end

  always @(negedge clk_dac) begin
    int expect_cos;
    int expect_sin;
    real angle;
    real step;
    if (dl_watch) begin
      if (dl_valid !== 1'b1 && dl_valid !== 1'b0) begin
        errors++;
        $display("%0t ERROR dl_valid is unknown", $time);
      end else if (dl_valid === 1'b0) begin
        if (dl_cos !== 12'h000 || dl_sin !== 12'h000) begin
          errors++;
          $display("%0t ERROR downlink not zero while dl_valid is low (%h %h)", $time, dl_cos, dl_sin);
        end
        if (dl_valid_count > 0 && !dl_reset_seen) begin
          errors++;
          $display("%0t ERROR dl_valid fell without a reset", $time);
        end
        dl_valid_count = 0;
        dl_last_angle_known = 1'b0;
      end else begin
        // The phase takes its first step with the first word, so the first pair is that word's
        if (dl_valid_count == 0) begin
          dl_exact_phase = dl_exact_word;
        end
        if (dl_exact) begin
          downlink_pair(dl_exact_phase, expect_cos, expect_sin);
          if ($signed(dl_cos) != expect_cos || $signed(dl_sin) != expect_sin) begin
            errors++;
            $display("%0t ERROR downlink pair %0d is %0d %0d, expected %0d %0d", $time, dl_valid_count,
                     $signed(dl_cos), $signed(dl_sin), expect_cos, expect_sin);
            dl_exact = 1'b0;
          end
          dl_exact_count++;
        end
        dl_exact_phase = dl_exact_phase + dl_exact_word;
        angle = $atan2(real'($signed(dl_sin)), real'($signed(dl_cos))) / (2.0 * 3.14159265358979);
        if (dl_last_angle_known && dl_meter) begin
          step = angle - dl_last_angle;
          if (step >= 0.5) step = step - 1.0;
          if (step < -0.5) step = step + 1.0;
          dl_meter_turns = dl_meter_turns + step;
          dl_meter_count++;
        end
        dl_last_angle = angle;
        dl_last_angle_known = 1'b1;
        dl_valid_count++;
      end
      dl_reset_seen = 1'b0;
    end
  end

  // Exact downlink check from the first pair after a reset with a known constant word
  task automatic downlink_expect_word(input logic [47:0] word);
    dl_exact_word = word;
    dl_exact_count = 0;
    dl_exact = 1'b1;
  endtask

  task automatic downlink_meter(input real window_ns, output real turns_per_cycle);
    dl_meter_turns = 0.0;
    dl_meter_count = 0;
    dl_meter = 1'b1;
    #(window_ns);
    dl_meter = 1'b0;
    turns_per_cycle = dl_meter_count > 0 ? dl_meter_turns / real'(dl_meter_count) : 0.0;
  endtask

  // Turns per clk_dac cycle of a 48-bit downlink word
  function automatic real word_turns(input logic [47:0] word);
    return real'($signed(word)) / 281474976710656.0;
  endfunction

  function automatic logic [47:0] downlink_word(input logic [47:0] freq, input logic [31:0] ratio);
    logic signed [95:0] product;
    product = $signed({{48{freq[47]}}, freq}) * $signed({64'h0, ratio});
    return product[78:31];
  endfunction

  // Register ring, bytes in and out
  int unsigned ring_edge = 0;
  bit ring_watch = 1'b0;
  int late_frames = 0;
  logic [7:0] rx_data [$];
  bit rx_sof [$];
  int unsigned rx_edge [$];
  logic [7:0] tx_data [$];
  bit tx_sof [$];
  int unsigned tx_edge [$];

  always @(posedge clk_ring) begin
    ring_edge++;
  end

  always @(negedge clk_ring) begin
    if (ring_watch) begin
      if (ring_out_valid === 1'b1) begin
        rx_data.push_back(ring_out_data);
        rx_sof.push_back(ring_out_sof === 1'b1);
        rx_edge.push_back(ring_edge);
        if ($isunknown(ring_out_data) || $isunknown(ring_out_sof)) begin
          errors++;
          $display("%0t ERROR ring output byte is unknown", $time);
        end
      end else if (ring_out_valid !== 1'b0) begin
        errors++;
        $display("%0t ERROR ring_out_valid is unknown", $time);
      end
    end
  end

  // Every byte out matches one byte in, delayed by exactly two ring cycles
  function automatic void ring_check_forwarding(input string what);
    int late;
    int sof_wrong;
    late = -1;
    sof_wrong = -1;
    check(rx_data.size() == tx_data.size(),
          $sformatf("%s: %0d bytes in, %0d out", what, tx_data.size(), rx_data.size()));
    for (int index = 0; index < rx_data.size() && index < tx_data.size(); index++) begin
      if (rx_edge[index] - tx_edge[index] != RING_DELAY && late < 0) late = index;
      if (rx_sof[index] != tx_sof[index] && sof_wrong < 0) sof_wrong = index;
    end
    // A wrong delay repeats on every frame: count each one, print the first few
    if (late >= 0) begin
      errors++;
      late_frames++;
      if (late_frames <= 3) begin
        $display("%0t ERROR %s: byte %0d out %0d cycles after it was sampled, not %0d%s", $time, what, late,
                 rx_edge[late] - tx_edge[late], RING_DELAY, late_frames == 3 ? " (further frames not printed)" : "");
      end
    end
    check(sof_wrong < 0, $sformatf("%s: sof of byte %0d", what, sof_wrong));
  endfunction

  function automatic void ring_forget();
    rx_data.delete();
    rx_sof.delete();
    rx_edge.delete();
  endfunction

  // Every frame goes through one engine process. Verilator inlines each task into its
  // callers, and a frame task called from a hundred places made a coroutine too large
  // to compile. A stream holds bytes (SOF_SLOT added for byte 0) and idle slots, one
  // per clk_ring cycle.
  localparam int SOF_SLOT = 256;
  localparam int IDLE_SLOT = -1;
  localparam int NOISY_SLOT = -2;
  localparam int KIND_STREAM = 0;
  localparam int KIND_FRAME = 1;
  localparam int KIND_TELEMETRY = 2;

  int stream [$];
  int ring_kind;
  int unsigned ring_ticket_next = 0;
  int unsigned ring_ticket_serving = 0;
  int unsigned ring_requests = 0;
  int unsigned ring_served = 0;
  int unsigned ring_slots = 0;
  bit request_retry;
  logic [7:0] request_hop;
  logic [7:0] request_control;
  logic [7:0] request_status;
  logic [31:0] request_data;
  int request_gap;
  logic [7:0] answer_status;
  logic [31:0] answer_data;
  telemetry_t answer_telemetry;
  longint answer_index;

  // Drive the stream, then wait for the bytes to come back
  task automatic engine_drive();
    int expected;
    int quiet;
    if (rx_data.size() != 0) begin
      errors++;
      $display("%0t ERROR %0d unexpected bytes from the ring", $time, rx_data.size());
    end
    ring_forget();
    tx_data.delete();
    tx_sof.delete();
    tx_edge.delete();
    expected = 0;
    foreach (stream[index]) begin
      @(negedge clk_ring);
      if (stream[index] >= 0) begin
        ring_in_data = 8'(stream[index]);
        ring_in_sof = stream[index] >= SOF_SLOT;
        ring_in_valid = 1'b1;
        tx_data.push_back(8'(stream[index]));
        tx_sof.push_back(stream[index] >= SOF_SLOT);
        tx_edge.push_back(ring_edge + 1);
        expected++;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_sof = stream[index] == NOISY_SLOT;
        ring_in_data = stream[index] == NOISY_SLOT ? 8'hA5 : 8'h00;
      end
      ring_slots++;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'h00;
    quiet = 0;
    while (rx_data.size() < expected && quiet < 8) begin
      @(negedge clk_ring);
      quiet++;
    end
    repeat (4) @(negedge clk_ring);
  endtask

  // One frame of seven bytes from the request fields, checked as it comes back
  task automatic engine_frame();
    logic [7:0] frame [0:6];
    frame[0] = request_hop;
    frame[1] = request_control;
    frame[2] = request_status;
    frame[3] = request_data[31:24];
    frame[4] = request_data[23:16];
    frame[5] = request_data[15:8];
    frame[6] = request_data[7:0];
    stream.delete();
    for (int index = 0; index < 7; index++) begin
      stream.push_back(int'(frame[index]) + (index == 0 ? SOF_SLOT : 0));
      if (index < 6) begin
        for (int gap = 0; gap < request_gap; gap++) stream.push_back(IDLE_SLOT);
      end
    end
    engine_drive();
    ring_check_forwarding("frame");
    answer_status = 8'hXX;
    answer_data = 32'hXXXX_XXXX;
    if (rx_data.size() == 7) begin
      check(rx_data[0] == request_hop - 8'd1, $sformatf("hop count out %h for %h in", rx_data[0], request_hop));
      check(rx_data[1] == request_control, "control byte changed");
      answer_status = rx_data[2];
      answer_data = {rx_data[3], rx_data[4], rx_data[5], rx_data[6]};
      if (request_hop != 8'h00) begin
        check(answer_status == request_status, "status of a frame for another node changed");
        check(answer_data == request_data, "data of a frame for another node changed");
      end else if (answer_status != ACK) begin
        check(answer_data == request_data, $sformatf("data of a frame answered %h changed", answer_status));
      end
    end
    ring_forget();
  endtask

  // A frame repeated while it comes back not-ready, if the request asks for that
  task automatic engine_access();
    int tries;
    tries = 0;
    engine_frame();
    while (request_retry && answer_status == NOT_READY && tries < 200) begin
      repeat (2) @(negedge clk_ring);
      engine_frame();
      tries++;
    end
  endtask

  initial begin : ring_engine
    logic [6:0] address;
    logic [31:0] values [0:15];
    forever begin
      wait (ring_requests != ring_served);
      if (ring_kind == KIND_STREAM) begin
        engine_drive();
      end else if (ring_kind == KIND_FRAME) begin
        engine_access();
      end else begin
        for (int index = 0; index < 16; index++) begin
          request_hop = 8'h00;
          request_status = 8'h00;
          request_gap = 0;
          request_retry = 1'b1;
          address = index == 0 ? R_SNAPSHOT : 7'(R_STATUS + index - 1);
          request_control = {index == 0, address};
          request_data = index == 0 ? 32'h1 : 32'h0;
          engine_access();
          if (index == 0) answer_index = adc_offered;
          check(answer_status == ACK, $sformatf("telemetry access to %h answered %h", address, answer_status));
          values[index] = answer_data;
        end
        answer_telemetry.status = values[1];
        answer_telemetry.freq = {values[3][15:0], values[2]};
        answer_telemetry.rate = {values[5][15:0], values[4]};
        answer_telemetry.phase = {values[7][15:0], values[6]};
        answer_telemetry.phase_error = values[8];
        answer_telemetry.peak = values[9];
        answer_telemetry.peak_mag = values[10];
        answer_telemetry.fft_cycles = values[11];
        answer_telemetry.sweep_cycles = values[12];
        answer_telemetry.transport = values[13];
        answer_telemetry.drops = values[14];
        answer_telemetry.loop_samples = values[15];
        check(values[3][31:16] == 16'h0 && values[5][31:16] == 16'h0 && values[7][31:16] == 16'h0,
              "telemetry HI registers have bits above 47");
      end
      ring_served++;
    end
  end

  // Ticket lock, so that a client that loops on the ring cannot starve another
  task automatic ring_lock();
    int unsigned ticket;
    ticket = ring_ticket_next;
    ring_ticket_next++;
    wait (ring_ticket_serving == ticket);
  endtask

  task automatic ring_unlock();
    ring_ticket_serving++;
  endtask

  // Hand the prepared request to the engine and wait for it
  task automatic ring_transaction(input int kind);
    ring_kind = kind;
    ring_requests++;
    wait (ring_served == ring_requests);
  endtask

  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] control, input logic [7:0] status_in,
                            input logic [31:0] data_in, input int gap, input bit retry,
                            output logic [7:0] status, output logic [31:0] data);
    ring_lock();
    request_hop = hop;
    request_control = control;
    request_status = status_in;
    request_data = data_in;
    request_gap = gap;
    request_retry = retry;
    ring_transaction(KIND_FRAME);
    status = answer_status;
    data = answer_data;
    ring_unlock();
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [31:0] value);
    logic [7:0] status;
    logic [31:0] data;
    ring_frame(8'h00, {1'b1, address}, 8'h00, value, 0, 1'b1, status, data);
    check(status == ACK, $sformatf("write of %h to register %h answered %h", value, address, status));
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_frame(8'h00, {1'b0, address}, 8'h00, 32'h0, 0, 1'b1, status, value);
    check(status == ACK, $sformatf("read of register %h answered %h", address, status));
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    check(value == expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_access(input bit write, input logic [6:0] address, input logic [31:0] value,
                               input logic [7:0] expected, input string what);
    logic [7:0] status;
    logic [31:0] data;
    ring_frame(8'h00, {write, address}, 8'h00, value, 0, 1'b0, status, data);
    check(status == expected, $sformatf("%s: %s of register %h answered %h, expected %h", what,
                                        write ? "write" : "read", address, status, expected));
  endtask

  task automatic write_wide(input logic [6:0] address, input logic [47:0] value);
    write_reg(address, value[31:0]);
    write_reg(address + 7'd1, {16'h0, value[47:32]});
  endtask

  task automatic read_wide(input logic [6:0] address, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(address, low);
    read_reg(address + 7'd1, high);
    check(high[31:16] == 16'h0, $sformatf("register %h has bits above 47", address + 7'd1));
    value = {high[15:0], low};
  endtask

  // Run the prepared stream; the caller holds the lock and reads rx_* afterwards
  task automatic ring_stream();
    ring_transaction(KIND_STREAM);
  endtask

  task automatic stream_frame(input logic [7:0] hop, input logic [7:0] control, input logic [31:0] data);
    stream.push_back(SOF_SLOT + int'(hop));
    stream.push_back(int'(control));
    stream.push_back(0);
    for (int index = 3; index >= 0; index--) stream.push_back(int'(data[8 * index +: 8]));
  endtask

  task automatic apply(input logic [3:0] command);
    logic [31:0] id;
    write_reg(R_APPLY, {28'h0, command});
    read_reg(R_ID, id);
  endtask

  task automatic snapshot();
    write_reg(R_SNAPSHOT, 32'h1);
    snapshot_index = adc_offered;
  endtask

  task automatic read_telemetry(output telemetry_t t);
    ring_lock();
    ring_transaction(KIND_TELEMETRY);
    t = answer_telemetry;
    snapshot_index = answer_index;
    ring_unlock();
  endtask

  task automatic read_status(output logic [31:0] status);
    snapshot();
    read_reg(R_STATUS, status);
  endtask

  // Hypotheses a sweep runs for a HYPOTHESES setting
  function automatic int hypotheses_done(input int setting);
    if (setting < 1) return 1;
    if (setting > 8 * butterflies) return 8 * butterflies;
    return setting;
  endfunction

  function automatic real error_degrees(input int magnitude);
    return real'(magnitude) * 360.0 / 65536.0;
  endfunction

  // Settings of a case file
  task automatic write_case_settings();
    write_reg(R_GAINS_WIDE, case_data[C_GAINS_WIDE][31:0]);
    write_reg(R_GAINS_CRUISE, case_data[C_GAINS_CRUISE][31:0]);
    write_wide(R_CENTER_LO, case_data[C_CENTER][47:0]);
    write_wide(R_RATE_BASE_LO, case_data[C_RATE_BASE][47:0]);
    write_wide(R_RATE_STEP_LO, case_data[C_RATE_STEP][47:0]);
    write_reg(R_HYPOTHESES, case_data[C_HYPOTHESES][31:0]);
    write_reg(R_THRESHOLD, case_data[C_THRESHOLD][31:0]);
    write_reg(R_TURN_RATIO, case_data[C_TURN_RATIO][31:0]);
    write_wide(R_RAMP_LO, case_data[C_RAMP_RATE][47:0]);
  endtask

  task automatic write_load(input logic [47:0] freq, input logic [47:0] rate, input logic [47:0] phase);
    write_wide(R_LOAD_FREQ_LO, freq);
    write_wide(R_LOAD_RATE_LO, rate);
    write_wide(R_LOAD_PHASE_LO, phase);
  endtask

  // Reset and start-up
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_ring_n = 1'b0;
    #400;
    rst_ring_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_dac_n = 1'b1;
    #20;
    rst_core_n = 1'b1;
    #1000;
    started = 1'b1;
    ring_watch = 1'b1;
    dl_watch = 1'b1;
    pulse_watch = 1'b1;
    #2000;
  endtask

  task automatic read_id();
    logic [31:0] id;
    read_reg(R_ID, id);
    check(id[31:8] == ID_BASE[31:8], $sformatf("ID reads %h", id));
    butterflies = int'(id[7:0]);
    check(butterflies == 1 || butterflies == 2, $sformatf("ID gives %0d butterflies", butterflies));
    if (butterflies != 1) butterflies = 2;
  endtask

  // Stored samples since the decimator last restarted, seen through LOOP_SAMPLES,
  // which leaves out the three outputs withheld after the restart. We bring the
  // count to 15 mod 16 and then to 0 mod 16, so that one sample more or less than
  // expected moves one of the two readings.
  task automatic check_stored(input longint stored, input string what);
    longint extra;
    telemetry_t t;
    extra = (15 - (stored % 16) + 16) % 16;
    if (extra > 0) adc_offer(extra);
    wait_ns(3000.0);
    snapshot();
    read_reg(R_LOOP_SAMPLES, t.loop_samples);
    check(longint'(t.loop_samples) == (stored + extra) / 16 - WITHHELD,
          $sformatf("%s: %0d loop samples after %0d stored samples, expected %0d", what, t.loop_samples,
                    stored + extra, (stored + extra) / 16 - WITHHELD));
    adc_offer(1);
    wait_ns(3000.0);
    snapshot();
    read_reg(R_LOOP_SAMPLES, t.loop_samples);
    check(longint'(t.loop_samples) == (stored + extra + 1) / 16 - WITHHELD,
          $sformatf("%s: %0d loop samples after %0d stored samples, expected %0d", what, t.loop_samples,
                    stored + extra + 1, (stored + extra + 1) / 16 - WITHHELD));
  endtask

  function automatic logic [47:0] midpoint48(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] difference;
    difference = b - a;
    return a + 48'($signed(difference) >>> 1);
  endfunction

  task automatic read_freq(output telemetry_t t);
    snapshot();
    read_wide(R_FREQ_LO, t.freq);
    read_reg(R_LOOP_SAMPLES, t.loop_samples);
  endtask

  // Release a reset so that byte 1 of a read of ID is sampled at edge e1, e2 or e3 of clk_ring
  task automatic frame_at_core_release(input int byte1_edge, output logic [7:0] status);
    logic [31:0] data;
    int unsigned base;
    ring_lock();
    stream.delete();
    stream.push_back(IDLE_SLOT);
    stream_frame(8'h00, {1'b0, R_ID}, 32'h0);
    base = ring_slots;
    fork
      ring_stream();
      begin
        wait (ring_slots == base + 4 - byte1_edge);
        #10;
        rst_core_n = 1'b1;
      end
    join
    ring_check_forwarding("frame at a core release");
    status = rx_data.size() == 7 ? rx_data[2] : 8'hXX;
    data = rx_data.size() == 7 ? {rx_data[3], rx_data[4], rx_data[5], rx_data[6]} : 32'hX;
    if (status == ACK) check(data[31:8] == ID_BASE[31:8], $sformatf("ID reads %h at a core release", data));
    ring_forget();
    ring_unlock();
  endtask

  // Ring cycles from byte 6 of a command until frames are served again, probed by
  // three-byte reads that the next sof aborts
  task automatic measure_pending(input logic [6:0] address, input logic [31:0] value, input int limit,
                                 input string what);
    int probes;
    int first_ack;
    int last_busy;
    int byte6_edge;
    int offset;
    probes = (limit + 12) / 3;
    ring_lock();
    stream.delete();
    stream_frame(8'h00, {1'b1, address}, value);
    for (int probe = 0; probe < probes; probe++) begin
      stream.push_back(SOF_SLOT);
      stream.push_back(int'({1'b0, R_ID}));
      stream.push_back(0);
    end
    ring_stream();
    ring_check_forwarding(what);
    byte6_edge = int'(tx_edge[6]);
    first_ack = -1;
    last_busy = -1;
    if (rx_data.size() == 7 + 3 * probes) begin
      check(rx_data[2] == ACK, $sformatf("%s: command answered %h", what, rx_data[2]));
      for (int probe = 0; probe < probes; probe++) begin
        offset = int'(tx_edge[7 + 3 * probe + 1]) - byte6_edge;
        if (rx_data[7 + 3 * probe + 2] == ACK) begin
          if (first_ack < 0) first_ack = offset;
        end else begin
          check(rx_data[7 + 3 * probe + 2] == NOT_READY,
                $sformatf("%s: probe answered %h", what, rx_data[7 + 3 * probe + 2]));
          check(first_ack < 0, $sformatf("%s: not-ready again %0d cycles after byte 6", what, offset));
          last_busy = offset;
        end
      end
      check(last_busy > 0, $sformatf("%s: the first probe was served, nothing was pending", what));
      check(first_ack > 0 && last_busy <= limit,
            $sformatf("%s: still pending %0d ring cycles after byte 6, limit %0d", what, last_busy, limit));
      $display("%0t %s pending for %0d to %0d ring cycles", $time, what, last_busy, first_ack);
    end
    ring_forget();
    ring_unlock();
  endtask

  function automatic logic [47:0] magnitude48(input logic [47:0] value);
    return value[47] ? -value : value;
  endfunction

  // Register, mask of the bits it keeps
  function automatic logic [31:0] writable(input logic [6:0] address);
    case (address)
      R_MODE: return 32'h0000_0001;
      R_GAINS_WIDE, R_GAINS_CRUISE: return 32'h003F_3F3F;
      7'h09, 7'h0B, 7'h0D, 7'h12, 7'h15, 7'h17, 7'h19: return 32'h0000_FFFF;
      R_HYPOTHESES: return 32'h0000_001F;
      R_THRESHOLD: return 32'h0001_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic test_ring();
    logic [6:0] settings [$];
    logic [6:0] telemetry [$];
    logic [6:0] unknown [$];
    logic [6:0] read_only [$];
    logic [31:0] value;
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] status_word;
    telemetry_t t;
    telemetry_t u;

    settings = {R_MODE, R_GAINS_WIDE, R_GAINS_CRUISE, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, R_HYPOTHESES,
                 R_THRESHOLD, R_TURN_RATIO, 7'h11, 7'h12, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18, 7'h19};
    telemetry = {7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27, 7'h28, 7'h29, 7'h2A, 7'h2B, 7'h2C,
                  7'h2D, 7'h2E};
    unknown = {7'h01, 7'h07, 7'h13, 7'h1A, 7'h1F, 7'h2F, 7'h40, 7'h7F};
    read_only = {R_ID, R_STATUS, R_FREQ_LO, R_PHASE_ERROR, R_LOOP_SAMPLES};

    start_up();
    read_id();
    signal_from_case();

    note("Reset values");
    foreach (settings[index]) begin
      case (settings[index])
        R_GAINS_WIDE: value = GAINS_WIDE_RESET;
        R_GAINS_CRUISE: value = GAINS_CRUISE_RESET;
        R_HYPOTHESES: value = 32'(8 * butterflies);
        R_THRESHOLD: value = THRESHOLD_RESET;
        R_TURN_RATIO: value = TURN_RATIO_RESET;
        default: value = 32'h0;
      endcase
      expect_reg(settings[index], value, "reset value");
    end
    expect_reg(R_APPLY, 32'h0, "APPLY reads 0");
    expect_reg(R_SNAPSHOT, 32'h0, "SNAPSHOT reads 0");
    foreach (telemetry[index]) expect_reg(telemetry[index], 32'h0, "telemetry before the first snapshot");

    note("Writable bits");
    foreach (settings[index]) begin
      write_reg(settings[index], 32'hFFFF_FFFF);
      expect_reg(settings[index], writable(settings[index]), "all ones written");
      write_reg(settings[index], 32'hA5C3_5A3C ^ {25'h0, settings[index]});
      expect_reg(settings[index], (32'hA5C3_5A3C ^ {25'h0, settings[index]}) & writable(settings[index]),
                 "pattern written");
      write_reg(settings[index], 32'h0);
    end
    write_reg(R_GAINS_WIDE, GAINS_WIDE_RESET);
    write_reg(R_GAINS_CRUISE, GAINS_CRUISE_RESET);
    write_reg(R_TURN_RATIO, TURN_RATIO_RESET);
    write_reg(R_HYPOTHESES, 32'd31);
    expect_reg(R_HYPOTHESES, 32'd31, "HYPOTHESES keeps a value above the limit");
    write_reg(R_HYPOTHESES, 32'd16);

    note("Errors");
    foreach (unknown[index]) begin
      expect_access(1'b0, unknown[index], 32'h1234_5678, ERROR, "unknown address");
      expect_access(1'b1, unknown[index], 32'h1234_5678, ERROR, "unknown address");
    end
    foreach (read_only[index]) expect_access(1'b1, read_only[index], 32'hFFFF_FFFF, ERROR, "read-only register");
    read_id();
    foreach (telemetry[index]) expect_reg(telemetry[index], 32'h0, "telemetry after writes to read-only registers");

    note("Frames for other nodes");
    ring_frame(8'h01, {1'b1, R_THRESHOLD}, 8'h5A, 32'h0000_0777, 0, 1'b0, status, data);
    ring_frame(8'hFF, {1'b0, R_ID}, 8'h00, 32'h1234_5678, 0, 1'b0, status, data);
    ring_frame(8'h80, {1'b1, R_MODE}, 8'h01, 32'h0000_0001, 0, 1'b0, status, data);
    expect_reg(R_THRESHOLD, 32'h0, "write in a frame for another node");
    expect_reg(R_MODE, 32'h0, "write in a frame for another node");

    note("Gaps between bytes, with sof and data moving while valid is low");
    ring_frame(8'h00, {1'b1, R_THRESHOLD}, 8'h00, 32'h0000_1234, 3, 1'b0, status, data);
    check(status == ACK, "write with gaps between bytes");
    ring_lock();
    stream = {NOISY_SLOT, NOISY_SLOT, SOF_SLOT, NOISY_SLOT, NOISY_SLOT, int'({1'b0, R_THRESHOLD})};
    for (int index = 2; index < 7; index++) begin
      stream.push_back(NOISY_SLOT);
      stream.push_back(0);
    end
    stream.push_back(NOISY_SLOT);
    ring_stream();
    ring_check_forwarding("frame with noisy gaps");
    if (rx_data.size() == 7) begin
      check(rx_data[2] == ACK && {rx_data[3], rx_data[4], rx_data[5], rx_data[6]} == 32'h1234,
            "read with sof and data moving in the gaps");
    end
    ring_forget();
    ring_unlock();

    note("A new sof aborts a write, bytes after byte 6 are forwarded and ignored");
    ring_lock();
    stream = {SOF_SLOT, int'({1'b1, R_THRESHOLD}), 0, 0, 0, 8'h07};
    stream_frame(8'h00, {1'b1, R_MODE}, 32'h0000_0001);
    stream.push_back(0);
    stream.push_back(8'h81);
    ring_stream();
    ring_check_forwarding("aborted frame");
    if (rx_data.size() == 15) begin
      check(rx_data[0] == 8'hFF && rx_data[6] == 8'hFF, "hop counts of an aborted and a new frame");
      check(rx_data[8] == ACK, "frame after an abort answered");
      check(rx_data[13] == 8'h00 && rx_data[14] == 8'h81, "bytes after byte 6 changed");
    end
    ring_forget();
    ring_unlock();
    expect_reg(R_THRESHOLD, 32'h1234, "write cut short by a new sof");
    expect_reg(R_MODE, 32'h1, "write followed by extra bytes");
    write_reg(R_MODE, 32'h0);

    note("Snapshots hold their values");
    adc_stream(1);
    wait_ns(5000.0);
    snapshot();
    read_reg(R_LOOP_SAMPLES, t.loop_samples);
    wait_ns(5000.0);
    read_reg(R_LOOP_SAMPLES, u.loop_samples);
    check(t.loop_samples == u.loop_samples && t.loop_samples > 0,
          $sformatf("LOOP_SAMPLES moved between snapshots (%0d, %0d)", t.loop_samples, u.loop_samples));
    snapshot();
    read_reg(R_LOOP_SAMPLES, u.loop_samples);
    check(u.loop_samples > t.loop_samples + 5, "LOOP_SAMPLES did not move with a new snapshot");
    adc_stop();

    note("Pending windows of a snapshot and of an apply");
    measure_pending(R_SNAPSHOT, 32'h1, SNAPSHOT_PENDING_LIMIT, "snapshot");
    measure_pending(R_APPLY, {28'h0, APPLY_SETTINGS}, APPLY_PENDING_LIMIT, "apply in wide");

    note("Back-to-back frames during an apply");
    ring_lock();
    stream.delete();
    stream_frame(8'h00, {1'b1, R_APPLY}, 32'h0000_4301);
    stream_frame(8'h00, {1'b1, R_THRESHOLD}, 32'h0000_4321);
    stream_frame(8'h00, {1'b0, R_THRESHOLD}, 32'h0000_4321);
    ring_stream();
    ring_check_forwarding("back-to-back frames");
    if (rx_data.size() == 21) begin
      check(rx_data[2] == ACK, "apply answered");
      check(rx_data[9] == NOT_READY, $sformatf("write during an apply answered %h", rx_data[9]));
      check(rx_data[16] == NOT_READY, $sformatf("read during an apply answered %h", rx_data[16]));
      check({rx_data[17], rx_data[18], rx_data[19], rx_data[20]} == 32'h4321, "data of a not-ready read changed");
    end
    ring_forget();
    ring_unlock();
    expect_reg(R_THRESHOLD, 32'h1234, "write during an apply");

    note("An APPLY without command bits is acknowledged and leaves nothing pending");
    ring_lock();
    stream.delete();
    stream_frame(8'h00, {1'b1, R_APPLY}, 32'h0000_00F0);
    stream_frame(8'h00, {1'b0, R_ID}, 32'h0000_00F0);
    ring_stream();
    ring_check_forwarding("empty apply");
    if (rx_data.size() == 14) check(rx_data[2] == ACK && rx_data[9] == ACK, "frame after an empty apply");
    ring_forget();
    ring_unlock();

    note("Settings applied without uplink samples: cruise and back");
    write_reg(R_MODE, 32'h1);
    apply(APPLY_SETTINGS);
    wait_ns(3000.0);
    read_status(status_word);
    check(status_word[3:2] == 2'b11, $sformatf("cruise applied without samples, STATUS %h", status_word));
    check(core_rise_period > 25.5 && core_rise_period < 25.8,
          $sformatf("core period %0.3f ns in cruise", core_rise_period));
    measure_pending(R_APPLY, {28'h0, APPLY_SETTINGS}, APPLY_PENDING_LIMIT, "apply in cruise");
    write_reg(R_MODE, 32'h0);
    apply(APPLY_SETTINGS);
    wait_ns(3000.0);
    read_status(status_word);
    check(status_word[3:2] == 2'b00, $sformatf("wide applied without samples, STATUS %h", status_word));
    check(core_rise_period > 12.7 && core_rise_period < 12.9,
          $sformatf("core period %0.3f ns in wide", core_rise_period));

    note("Loop-state load, acquisition start and abort without samples");
    write_load(case_data[C_LOAD_FREQ][47:0], case_data[C_LOAD_RATE][47:0], case_data[C_LOAD_PHASE][47:0]);
    write_wide(R_CENTER_LO, case_data[C_CENTER][47:0]);
    apply(APPLY_SETTINGS);
    apply(APPLY_LOAD);
    read_telemetry(t);
    check(int'(t.status[1:0]) == TRACK, $sformatf("state after a load is %0d", t.status[1:0]));
    check(t.freq == case_data[C_LOAD_FREQ][47:0], $sformatf("FREQ %h after a load", t.freq));
    check(t.rate == case_data[C_LOAD_RATE][47:0], $sformatf("RATE %h after a load", t.rate));
    check(t.phase == case_data[C_LOAD_PHASE][47:0], $sformatf("PHASE %h after a load", t.phase));
    apply(APPLY_START);
    read_telemetry(t);
    check(int'(t.status[1:0]) == CAPTURE, $sformatf("state after a start is %0d", t.status[1:0]));
    check(t.freq == case_data[C_CENTER][47:0], $sformatf("FREQ %h after a start, not CENTER_FREQ", t.freq));
    check(t.rate == 48'h0, $sformatf("RATE %h after a start", t.rate));
    apply(APPLY_ABORT);
    read_telemetry(t);
    check(int'(t.status[1:0]) == IDLE, $sformatf("state after an abort is %0d", t.status[1:0]));
    check(t.freq == case_data[C_CENTER][47:0] && t.rate == 48'h0, "integrators changed by an abort");

    note("Frames while the core is in reset");
    #13;
    rst_core_n = 1'b0;
    wait_ns(500.0);
    expect_access(1'b1, R_THRESHOLD, 32'h0000_0ABC, NOT_READY, "core in reset");
    expect_access(1'b0, R_ID, 32'h0, NOT_READY, "core in reset");
    expect_access(1'b1, R_SNAPSHOT, 32'h1, NOT_READY, "core in reset");
    wait_ns(300.0);
    rst_core_n = 1'b1;
    wait_ns(2000.0);
    expect_reg(R_THRESHOLD, 32'h1234, "write while the core was in reset");
    expect_reg(R_LOOP_SAMPLES, 32'h0, "telemetry after a core reset");
    read_telemetry(t);
    check(t.status == 32'h0, $sformatf("STATUS %h after a core reset", t.status));
    check(t.freq == 48'h0 && t.rate == 48'h0 && t.phase == 48'h0, "loop state after a core reset");
  endtask

  task automatic test_fifo();
    longint stored;
    longint drops;
    longint through_e1;
    telemetry_t t;
    logic [31:0] status_word;
    bit seen_sweep;
    realtime deadline;

    start_up();
    read_id();
    signal_from_case();

    note("FIFO at empty: one sample every three ADC cycles");
    adc_spacing = 3;
    adc_budget = 16 * 20 + 5;
    adc_run = 1'b1;
    wait (adc_budget == 0);
    adc_stop();
    stored = adc_offered;
    check_stored(stored, "FIFO at empty");
    stored = adc_offered;
    read_telemetry(t);
    check(t.drops == 32'h0, $sformatf("DROPS %h with the FIFO never full", t.drops));

    note("FIFO at full while the core clocks stand still");
    wait_ns(2000.0);
    hold_core_clocks = 1'b1;
    wait_ns(200.0);
    adc_offer(40);
    @(posedge clk_adc);
    hold_core_clocks = 1'b0;
    stored += 16;
    wait_ns(2000.0);
    read_telemetry(t);
    check(t.drops[15:0] == 16'd24, $sformatf("%0d drops with the FIFO full, expected 24", t.drops[15:0]));
    check(t.drops[31:16] == 16'd0, $sformatf("%0d gaps before the next stored sample", t.drops[31:16]));
    check_stored(stored, "FIFO at full");
    stored = adc_offered - 24;
    read_telemetry(t);
    check(t.drops == {16'd1, 16'd24}, $sformatf("DROPS %h after the gap, expected 00010018", t.drops));

    note("Core reset with a full FIFO: no stale sample comes out afterwards");
    wait_ns(2000.0);
    hold_core_clocks = 1'b1;
    wait_ns(200.0);
    adc_offer(30);
    #7;
    rst_core_n = 1'b0;
    wait_ns(200.0);
    hold_core_clocks = 1'b0;
    wait_ns(500.0);
    @(negedge clk_adc);
    rst_core_n = 1'b1;
    wait_ns(3000.0);
    expect_reg(R_DROPS, 32'h0, "DROPS before the first snapshot after a core reset");
    adc_offer(16 * 3 + 8);
    check_stored(16 * 3 + 8, "after a core reset with a full FIFO");
    read_telemetry(t);
    check(t.drops == {16'd1, 16'd38}, $sformatf("DROPS %h after a core reset, expected 00010026", t.drops));

    note("Acquisition that finds nothing above the threshold starts a new capture");
    write_case_settings();
    apply(APPLY_SETTINGS);
    adc_stream(1);
    apply(APPLY_START);
    seen_sweep = 1'b0;
    deadline = $realtime + 1500000.0;
    do begin
      wait_ns(10000.0);
      read_status(status_word);
      if (int'(status_word[1:0]) == SWEEP) seen_sweep = 1'b1;
    end while (!(seen_sweep && int'(status_word[1:0]) != SWEEP) && $realtime < deadline);
    read_telemetry(t);
    check(seen_sweep, "no sweep seen");
    check(int'(t.status[1:0]) == CAPTURE, $sformatf("state %0d after a sweep without a peak", t.status[1:0]));
    check(t.status[9] == 1'b0, "a peak was reported");
    check(int'(t.status[8:4]) == hypotheses_done(int'(case_data[C_HYPOTHESES])),
          $sformatf("%0d hypotheses done", t.status[8:4]));
    check(t.peak_mag < case_data[C_THRESHOLD][31:0], $sformatf("PEAK_MAG %0d at or above THRESHOLD", t.peak_mag));
    check(t.peak[9:0] == case_data[C_BIN][9:0], $sformatf("peak bin %0d, model %0d", t.peak[9:0], case_data[C_BIN]));
    check(t.peak_mag >= case_data[C_MAG_MIN][31:0] && t.peak_mag <= case_data[C_MAG_MAX][31:0],
          $sformatf("PEAK_MAG %0d outside %0d to %0d of the model", t.peak_mag, case_data[C_MAG_MIN],
                    case_data[C_MAG_MAX]));
    check(t.sweep_cycles > 0 && t.sweep_cycles <= MAX_SWEEP_CYCLES, $sformatf("SWEEP_CYCLES %0d", t.sweep_cycles));
    check(t.fft_cycles > 0 && t.fft_cycles <= 5600 / butterflies, $sformatf("FFT_CYCLES %0d", t.fft_cycles));
    apply(APPLY_ABORT);
    read_status(status_word);
    check(int'(status_word[1:0]) == IDLE, "abort during a capture");
    adc_stop();
  endtask

  task automatic test_workload();
    logic [31:0] status_word;
    logic [31:0] ratio;
    longint start_index;
    longint start_block;
    int unsigned tx_base;
    realtime deadline;
    telemetry_t t;
    telemetry_t first;
    telemetry_t second;
    int worst;
    real dl_first;
    real dl_second;
    real expected_step;
    real measured_step;
    logic [47:0] truth;
    logic [47:0] word_first;
    logic [47:0] word_second;
    longint window_first;
    longint window_second;

    start_up();
    read_id();
    signal_from_case();
    write_case_settings();
    apply(APPLY_SETTINGS);
    ratio = case_data[C_TURN_RATIO][31:0];

    note("Uplink, then the acquisition start at a known sample");
    adc_stream(1);
    wait (adc_offered >= longint'(case_data[C_PRE_SAMPLES]));
    tx_base = ring_slots;
    fork
      write_reg(R_APPLY, {28'h0, APPLY_START});
      begin
        wait (ring_slots == tx_base + 7);
        @(posedge clk_ring);
        #1;
        start_index = adc_offered;
      end
    join
    start_block = start_index / 16;
    $display("%0t acquisition start at sample %0d (loop sample %0d)", $time, start_index, start_block);
    check(start_block + 1 >= longint'(case_data[C_START_MIN]) && start_block + 3 <= longint'(case_data[C_START_MAX]),
          $sformatf("acquisition start at loop sample %0d, outside the case's %0d to %0d", start_block,
                    case_data[C_START_MIN], case_data[C_START_MAX]));

    note("Capture, sweep and handover");
    deadline = $realtime + 2400000.0;
    do begin
      wait_ns(20000.0);
      read_status(status_word);
      read_reg(R_PHASE_ERROR, t.phase_error);
      check(!(status_word[9] == 1'b0 && status_word[8:4] != 5'd0), "sweep ended without a peak");
    end while (int'(status_word[1:0]) != TRACK && $realtime < deadline && !(status_word[9] == 1'b0 && status_word[8:4] != 5'd0));
    check(int'(status_word[1:0]) == TRACK, $sformatf("no handover, STATUS %h", status_word));
    read_telemetry(first);

    // The handover fell between the last two polls, so its step is in one of two snapshots
    if (t.phase_error[31:16] > first.phase_error[31:16]) first.phase_error[31:16] = t.phase_error[31:16];

    $display("FIGURE fft_cycles %0d", first.fft_cycles);
    $display("FIGURE sweep_cycles %0d", first.sweep_cycles);
    $display("FIGURE hypotheses %0d", first.status[8:4]);
    $display("FIGURE butterflies %0d", butterflies);
    check(first.status[9] == 1'b1, "STATUS does not report a peak");
    check(int'(first.status[8:4]) == hypotheses_done(int'(case_data[C_HYPOTHESES])),
          $sformatf("%0d hypotheses done", first.status[8:4]));
    check(first.fft_cycles > 0 && first.fft_cycles <= 5600 / butterflies,
          $sformatf("FFT_CYCLES %0d above %0d", first.fft_cycles, 5600 / butterflies));
    check(first.sweep_cycles > 0 && first.sweep_cycles <= MAX_SWEEP_CYCLES,
          $sformatf("SWEEP_CYCLES %0d above %0d", first.sweep_cycles, MAX_SWEEP_CYCLES));
    check(first.peak[9:0] == case_data[C_BIN][9:0],
          $sformatf("peak bin %0d, model %0d", first.peak[9:0], case_data[C_BIN]));
    check(first.peak[19:16] == case_data[C_HYPOTHESIS][3:0],
          $sformatf("peak hypothesis %0d, model %0d", first.peak[19:16], case_data[C_HYPOTHESIS]));
    check(first.peak_mag >= case_data[C_MAG_MIN][31:0] && first.peak_mag <= case_data[C_MAG_MAX][31:0],
          $sformatf("PEAK_MAG %0d outside %0d to %0d of the model", first.peak_mag, case_data[C_MAG_MIN],
                    case_data[C_MAG_MAX]));
    $display("%0t peak bin %0d hypothesis %0d magnitude %0d", $time, first.peak[9:0], first.peak[19:16],
             first.peak_mag);

    note("Phase error across the handover, then tracking");
    note($sformatf("phase error step at the handover %0.2f deg", error_degrees(first.phase_error[31:16])));
    check(int'(first.phase_error[31:16]) <= int'(case_data[C_SETTLE_ERROR])
          && int'(first.phase_error[31:16]) >= int'(case_data[C_SETTLE_MIN]),
          $sformatf("phase error %0.2f deg across the handover, model %0.2f to %0.2f",
                    error_degrees(first.phase_error[31:16]), error_degrees(int'(case_data[C_SETTLE_MIN])),
                    error_degrees(int'(case_data[C_SETTLE_ERROR]))));
    wait_ns(40000.0);
    snapshot();
    worst = 0;
    repeat (12) begin
      wait_ns(4000.0);
      snapshot();
      read_reg(R_PHASE_ERROR, t.phase_error);
      read_wide(R_FREQ_LO, t.freq);
      if (int'(t.phase_error[31:16]) > worst) worst = int'(t.phase_error[31:16]);
      note($sformatf("phase error worst %0.2f last %0.2f deg, FREQ off the uplink by %0d",
                     error_degrees(t.phase_error[31:16]), error_degrees(signed_field(longint'(t.phase_error[15:0]), 16)),
                     $signed(t.freq - signal_freq_at(snapshot_index))));
    end
    $display("%0t tracking: worst phase error %0.2f deg", $time, error_degrees(worst));
    check(worst <= int'(case_data[C_TRACK_ERROR]),
          $sformatf("phase error %0.2f deg in tracking, model allows %0.2f", error_degrees(worst),
                    error_degrees(int'(case_data[C_TRACK_ERROR]))));

    note("Frequency and rate against the uplink");
    read_telemetry(first);
    truth = signal_freq_at(snapshot_index);
    check(magnitude48(first.freq - truth) <= case_data[C_FREQ_TOL][47:0],
          $sformatf("FREQ %h, uplink %h", first.freq, truth));
    check(magnitude48(first.rate - 48'(case_data[C_RATE][47:0] * 16)) <= case_data[C_RATE_TOL][47:0],
          $sformatf("RATE %h, uplink %h", first.rate, 48'(case_data[C_RATE][47:0] * 16)));

    // The ramp steps once every 64 core cycles, so it is counted from the core cycles
    // between the middles of the two windows
    note("Downlink: frequency times the ratio, plus the ramp, compared between two windows");
    read_freq(first);
    window_first = core_cycles;
    downlink_meter(20000.0, dl_first);
    window_first = (window_first + core_cycles) / 2;
    read_freq(t);
    first.freq = midpoint48(first.freq, t.freq);
    wait_ns(40000.0);
    read_freq(second);
    window_second = core_cycles;
    downlink_meter(20000.0, dl_second);
    window_second = (window_second + core_cycles) / 2;
    read_freq(t);
    second.freq = midpoint48(second.freq, t.freq);
    word_first = downlink_word(first.freq, ratio);
    word_second = downlink_word(second.freq, ratio);
    expected_step = word_turns(word_second - word_first)
                    + word_turns(case_data[C_RAMP_RATE][47:0]) * real'(window_second - window_first) / real'(RAMP_CYCLES);
    measured_step = dl_second - dl_first;
    $display("%0t downlink step %0.9f turns per cycle, expected %0.9f", $time, measured_step, expected_step);
    check(measured_step - expected_step < 2.0e-5 && expected_step - measured_step < 2.0e-5,
          "downlink frequency does not follow the frequency and the ramp");

    read_reg(R_TRANSPORT, t.transport);
    $display("FIGURE transport_cycles %0d", t.transport[7:0]);
    check(t.transport[7:0] > 0 && t.transport[7:0] <= MAX_TRANSPORT,
          $sformatf("transport delay %0d cycles", t.transport[7:0]));
    adc_stop();
  endtask

  // Phase error monitor for the mode switch: the only process that takes snapshots
  bit monitor_on = 1'b0;
  int monitor_worst;
  logic [31:0] monitor_status;
  logic [47:0] monitor_freq;
  logic [47:0] monitor_rate;
  longint monitor_index;
  int monitor_rounds;

  task automatic phase_monitor();
    logic [31:0] value;
    while (monitor_on) begin
      snapshot();
      monitor_index = snapshot_index;
      read_reg(R_PHASE_ERROR, value);
      if (int'(value[31:16]) > monitor_worst) monitor_worst = int'(value[31:16]);
      read_reg(R_STATUS, monitor_status);
      read_wide(R_FREQ_LO, monitor_freq);
      read_wide(R_RATE_LO, monitor_rate);
      monitor_rounds++;
    end
  endtask

  task automatic test_mode_switch();
    telemetry_t t;
    longint start_cycles;
    longint switch_cycles;
    longint spent;
    logic [47:0] truth;
    logic [47:0] rate_wide;
    realtime deadline;
    real min_pulse;

    start_up();
    read_id();
    signal_from_case();
    write_case_settings();
    apply(APPLY_SETTINGS);
    rate_wide = case_data[C_LOAD_RATE][47:0];

    note("In-lock start from a loaded loop state, before any uplink sample");
    write_load(case_data[C_LOAD_FREQ][47:0], case_data[C_LOAD_RATE][47:0], case_data[C_LOAD_PHASE][47:0]);
    apply(APPLY_LOAD);
    read_telemetry(t);
    check(int'(t.status[1:0]) == TRACK, $sformatf("state %0d after the load", t.status[1:0]));
    check(t.freq == case_data[C_LOAD_FREQ][47:0] && t.rate == rate_wide && t.phase == case_data[C_LOAD_PHASE][47:0],
          "loop state not loaded as written");

    start_cycles = core_cycles;
    monitor_on = 1'b1;
    monitor_worst = 0;
    monitor_rounds = 0;
    fork
      phase_monitor();
      begin
        adc_stream(1);
        wait_core(4000);
        check(magnitude48(monitor_rate - rate_wide) <= case_data[C_RATE_TOL][47:0],
              $sformatf("RATE %h in wide, uplink %h", monitor_rate, rate_wide));
        truth = signal_freq_at(monitor_index);
        check(magnitude48(monitor_freq - truth) <= case_data[C_FREQ_TOL][47:0],
              $sformatf("FREQ %h in wide, uplink %h", monitor_freq, truth));

        note("Wide to cruise");
        switch_cycles = core_cycles;
        write_reg(R_MODE, 32'h1);
        write_reg(R_APPLY, {28'h0, APPLY_SETTINGS});
        deadline = $realtime + 20000.0;
        while (monitor_status[3:2] != 2'b11 && $realtime < deadline) wait_ns(200.0);
        check(monitor_status[3:2] == 2'b11, $sformatf("no switch to cruise, STATUS %h", monitor_status));
        wait_core(100);
        check(core_rise_period > 25.5 && core_rise_period < 25.8,
              $sformatf("core period %0.3f ns in cruise", core_rise_period));
        wait_core(12000);
        check(magnitude48(monitor_rate - 48'(rate_wide * 2)) <= case_data[C_RATE_TOL][47:0],
              $sformatf("RATE %h in cruise, uplink %h", monitor_rate, 48'(rate_wide * 2)));
        truth = signal_freq_at(monitor_index);
        check(magnitude48(monitor_freq - truth) <= case_data[C_FREQ_TOL][47:0],
              $sformatf("FREQ %h in cruise, uplink %h", monitor_freq, truth));

        note("Cruise to wide");
        write_reg(R_MODE, 32'h0);
        write_reg(R_APPLY, {28'h0, APPLY_SETTINGS});
        deadline = $realtime + 20000.0;
        while (monitor_status[3:2] != 2'b00 && $realtime < deadline) wait_ns(200.0);
        check(monitor_status[3:2] == 2'b00, $sformatf("no switch back to wide, STATUS %h", monitor_status));
        wait_core(100);
        check(core_rise_period > 12.7 && core_rise_period < 12.9,
              $sformatf("core period %0.3f ns back in wide", core_rise_period));
        spent = core_cycles - switch_cycles;
        wait_core(4000);
        check(magnitude48(monitor_rate - rate_wide) <= case_data[C_RATE_TOL][47:0],
              $sformatf("RATE %h back in wide, uplink %h", monitor_rate, rate_wide));
        truth = signal_freq_at(monitor_index);
        check(magnitude48(monitor_freq - truth) <= case_data[C_FREQ_TOL][47:0],
              $sformatf("FREQ %h back in wide, uplink %h", monitor_freq, truth));
        monitor_on = 1'b0;
      end
    join
    adc_stop();

    $display("%0t %0d core cycles from the switch to cruise until back in wide, %0d from the in-lock start",
             $time, spent, core_cycles - start_cycles);
    check(core_cycles - start_cycles <= 40000, "the run took more than 40,000 core cycles");
    check(monitor_rounds > 20, $sformatf("only %0d phase error readings", monitor_rounds));
    min_pulse = min_high_ns < min_low_ns ? min_high_ns : min_low_ns;
    $display("FIGURE min_core_pulse_ns %0.3f", min_pulse);
    $display("FIGURE max_phase_error_deg %0.3f", error_degrees(monitor_worst));
    check(min_pulse >= MIN_PULSE_NS, "core pulse below 6.4 ns");
    check(error_degrees(monitor_worst) <= MAX_PHASE_ERROR_DEG, "phase error above 5 degrees");
  endtask

  task automatic test_reset_core();
    logic [7:0] status;
    logic [31:0] status_word;
    logic [31:0] value;
    telemetry_t t;
    telemetry_t earlier;
    longint before_x;
    longint through_e1;
    longint stored;
    realtime released;
    realtime first_valid;
    int unsigned tx_base;

    start_up();
    read_id();
    signal_from_case();
    write_case_settings();
    apply(APPLY_SETTINGS);
    adc_stream(1);
    apply(APPLY_START);
    wait_ns(10000.0);
    read_telemetry(earlier);
    check(int'(earlier.status[1:0]) == CAPTURE, "no capture before the reset");

    note("Core reset between two ADC edges, mid-traffic");
    @(posedge clk_adc);
    #5;
    before_x = adc_offered - (adc_last_held ? 1 : 0);
    rst_core_n = 1'b0;
    #1;
    check(dl_valid === 1'b0 && dl_cos === 12'h000 && dl_sin === 12'h000, "downlink not cleared at once by rst_core_n");
    wait_ns(1000.0);
    expect_access(1'b1, R_THRESHOLD, 32'h0000_0ABC, NOT_READY, "core in reset");
    expect_access(1'b0, R_ID, 32'h0, NOT_READY, "core in reset");
    downlink_expect_word(48'h0);
    fork
      frame_at_core_release(1, status);
      begin
        @(posedge rst_core_n);
        released = $realtime;
        @(posedge clk_adc);
        #1;
        through_e1 = adc_offered;
      end
      begin
        @(posedge rst_core_n);
        wait (dl_valid === 1'b1);
        first_valid = $realtime;
      end
    join
    check(status == NOT_READY, $sformatf("frame with byte 1 at e1 after a core reset answered %h", status));
    check(first_valid - released <= FIRST_WORD_CORE_CYCLES * 12.82 + 4 * 19.23,
          $sformatf("first downlink word %0.1f ns after a core reset", first_valid - released));
    wait_ns(3000.0);
    expect_reg(R_STATUS, 32'h0, "telemetry before the first snapshot");
    expect_reg(R_DROPS, 32'h0, "telemetry before the first snapshot");
    expect_reg(R_LOOP_SAMPLES, 32'h0, "telemetry before the first snapshot");
    expect_reg(R_THRESHOLD, case_data[C_THRESHOLD][31:0], "staged setting across a core reset");
    adc_stop();
    stored = adc_offered - through_e1;
    read_telemetry(t);
    check(t.drops[15:0] == 16'(earlier.drops[15:0] + through_e1 - before_x),
          $sformatf("%0d drops across a core reset, expected %0d", t.drops[15:0] - earlier.drops[15:0],
                    through_e1 - before_x));
    check(t.drops[31:16] == 16'd1, $sformatf("%0d gaps after a core reset, expected 1", t.drops[31:16]));
    check(t.status == 32'h0, $sformatf("STATUS %h after a core reset", t.status));
    check(t.freq == 48'h0 && t.rate == 48'h0, "loop integrators after a core reset");
    check_stored(stored, "samples stored after a core reset");
    dl_exact = 1'b0;

    note("Frames at e2 and e3 after a core release");
    rst_core_n = 1'b0;
    wait_ns(1000.0);
    frame_at_core_release(2, status);
    check(status == ACK, $sformatf("frame with byte 1 at e2 after a core reset answered %h", status));
    wait_ns(2000.0);
    rst_core_n = 1'b0;
    wait_ns(1000.0);
    frame_at_core_release(3, status);
    check(status == ACK, $sformatf("frame with byte 1 at e3 after a core reset answered %h", status));

    note("A core reset drops a pending apply");
    write_reg(R_MODE, 32'h1);
    tx_base = ring_slots;
    fork
      write_reg(R_APPLY, {28'h0, APPLY_SETTINGS});
      begin
        wait (ring_slots == tx_base + 7);
        @(posedge clk_ring);
        #10;
        rst_core_n = 1'b0;
      end
    join
    wait_ns(1000.0);
    rst_core_n = 1'b1;
    wait_ns(5000.0);
    read_status(status_word);
    check(status_word == 32'h0, $sformatf("STATUS %h: an apply pending at a core reset was made", status_word));

    note("Core reset in cruise, in the high and in the low phase of clk_lo");
    adc_stream(1);
    for (int phase = 0; phase < 2; phase++) begin
      apply(APPLY_SETTINGS);
      wait_ns(3000.0);
      read_status(status_word);
      check(status_word[3:2] == 2'b11, $sformatf("no cruise before the reset, STATUS %h", status_word));
      if (phase == 0) begin
        @(posedge clk_lo);
        #8.1;
      end else begin
        @(negedge clk_lo);
        #4.7;
      end
      rst_core_n = 1'b0;
      wait_ns(1000.0);
      check(core_rise_period > 12.7 && core_rise_period < 12.9,
            $sformatf("core period %0.3f ns during a core reset from cruise", core_rise_period));
      @(posedge clk_hi);
      #3.3;
      rst_core_n = 1'b1;
      wait_ns(3000.0);
      read_status(status_word);
      check(status_word[3:2] == 2'b00, $sformatf("STATUS %h after a core reset in cruise", status_word));
    end
    adc_stop();
  endtask

  task automatic test_reset_adc();
    longint stored;
    longint through_e2;
    telemetry_t t;
    telemetry_t u;
    telemetry_t earlier;

    start_up();
    read_id();
    signal_from_case();
    write_case_settings();
    apply(APPLY_SETTINGS);
    write_load(case_data[C_LOAD_FREQ][47:0], case_data[C_LOAD_RATE][47:0], case_data[C_LOAD_PHASE][47:0]);
    apply(APPLY_LOAD);

    note("Tracking, then the FIFO filled while the core clocks stand still");
    adc_stream(1);
    wait_ns(20000.0);
    adc_stop();
    wait_ns(2000.0);
    stored = adc_offered;
    read_telemetry(earlier);
    hold_core_clocks = 1'b1;
    wait_ns(200.0);
    adc_offer(24);

    note("ADC reset with sixteen samples in the FIFO, while samples keep coming");
    @(posedge clk_adc);
    #5;
    rst_adc_n = 1'b0;
    adc_stream(1);
    wait_ns(1000.0);
    hold_core_clocks = 1'b0;
    wait_ns(3000.0);
    read_telemetry(t);
    wait_ns(5000.0);
    read_telemetry(u);
    check(t.freq == u.freq && t.rate == u.rate && t.phase == u.phase,
          "loop state moved while the ADC domain was in reset");
    check(t.loop_samples == u.loop_samples && t.loop_samples == earlier.loop_samples,
          "decimator outputs while the ADC domain was in reset");
    check(int'(u.status[1:0]) == TRACK, $sformatf("state %0d during an ADC reset", u.status[1:0]));

    note("Release between two ADC edges: samples at e1 and e2 are neither stored nor counted");
    @(negedge clk_adc);
    #3;
    rst_adc_n = 1'b1;
    @(posedge clk_adc);
    @(posedge clk_adc);
    #1;
    through_e2 = adc_offered;
    wait_ns(10000.0);
    adc_stop();
    stored = stored + adc_offered - through_e2;
    read_telemetry(t);
    check(t.drops[15:0] == 16'd0, $sformatf("%0d drops after an ADC reset, expected 0", t.drops[15:0]));
    check(t.drops[31:16] == earlier.drops[31:16],
          $sformatf("%0d gaps after an ADC reset, %0d before", t.drops[31:16], earlier.drops[31:16]));
    check_stored(stored, "samples stored around an ADC reset");
  endtask

  task automatic test_reset_dac();
    logic [47:0] word;
    logic [31:0] status_word;
    telemetry_t t;
    telemetry_t u;
    realtime released;
    realtime first_valid;
    real hold [0:2];

    hold[0] = 300.0;
    hold[1] = 2000.0;
    hold[2] = 45.0;
    start_up();
    read_id();
    signal_from_case();
    write_case_settings();
    apply(APPLY_SETTINGS);
    word = downlink_word(case_data[C_CENTER][47:0], case_data[C_TURN_RATIO][31:0]);
    adc_stream(1);
    apply(APPLY_START);
    wait_ns(5000.0);
    read_telemetry(t);

    for (int round = 0; round < 3; round++) begin
      @(posedge clk_dac);
      #(2.0 + 3.0 * round);
      rst_dac_n = 1'b0;
      #1;
      check(dl_valid === 1'b0 && dl_cos === 12'h000 && dl_sin === 12'h000, "downlink not cleared at once by rst_dac_n");
      downlink_expect_word(word);
      wait_ns(hold[round]);
      @(negedge clk_dac);
      #4;
      rst_dac_n = 1'b1;
      released = $realtime;
      @(posedge clk_dac);
      #1;
      check(dl_valid === 1'b0 && dl_cos === 12'h000 && dl_sin === 12'h000, "downlink at e1 after rst_dac_n");
      wait (dl_valid === 1'b1);
      first_valid = $realtime;
      check(first_valid - released <= FIRST_WORD_CORE_CYCLES * 12.82 + 4 * 19.23,
            $sformatf("first downlink word %0.1f ns after a downlink reset", first_valid - released));
      wait_ns(30000.0);
      check(dl_exact && dl_exact_count > 1000, $sformatf("exact downlink check ended after %0d pairs", dl_exact_count));
      dl_exact = 1'b0;
    end

    read_telemetry(u);
    check(int'(u.status[1:0]) == CAPTURE, $sformatf("state %0d after downlink resets", u.status[1:0]));
    check(u.loop_samples > t.loop_samples + 100, "the core did not run on during downlink resets");
    check(u.freq == case_data[C_CENTER][47:0], "FREQ changed by a downlink reset");
    adc_stop();
  endtask

  // Lost, forwarded and served bytes around a release of rst_ring_n
  task automatic frame_at_ring_release(input int byte0_edge);
    int lost;
    int unsigned base;
    logic [7:0] frame [0:6];
    frame = '{8'h00, {1'b1, R_MODE}, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
    lost = byte0_edge == 1 ? 2 : (byte0_edge == 2 ? 1 : 0);
    rst_ring_n = 1'b0;
    wait_ns(300.0);
    ring_lock();
    stream.delete();
    for (int index = 1; index < byte0_edge; index++) stream.push_back(IDLE_SLOT);
    stream_frame(8'h00, frame[1], 32'h0000_0001);
    base = ring_slots;
    fork
      ring_stream();
      begin
        wait (ring_slots == base + 1);
        #10;
        rst_ring_n = 1'b1;
      end
    join
    check(rx_data.size() == 7 - lost,
          $sformatf("byte 0 at e%0d after a ring reset: %0d bytes out, expected %0d", byte0_edge, rx_data.size(), 7 - lost));
    if (rx_data.size() == 7 - lost) begin
      for (int index = 0; index < rx_data.size(); index++) begin
        if (rx_edge[index] - tx_edge[index + lost] != RING_DELAY) begin
          errors++;
          late_frames++;
        end
        if (lost > 0) begin
          check(rx_data[index] == frame[index + lost] && !rx_sof[index],
                $sformatf("byte %0d forwarded changed after a ring reset", index + lost));
        end
      end
      if (lost == 0) check(rx_data[0] == 8'hFF && rx_data[2] == ACK, "frame from e3 after a ring reset not served");
    end
    ring_forget();
    ring_unlock();
    expect_reg(R_MODE, lost == 0 ? 32'h1 : 32'h0, $sformatf("write with byte 0 at e%0d after a ring reset", byte0_edge));
  endtask

  task automatic test_reset_ring();
    telemetry_t t;
    logic [47:0] sets [0:2];
    logic [47:0] applied [0:2];
    logic [47:0] staged [0:2];
    int outcomes [0:1];
    int unsigned base;

    start_up();
    read_id();

    note("Ring reset in the middle of a frame: the output stays quiet");
    ring_lock();
    stream.delete();
    stream_frame(8'h00, {1'b1, R_THRESHOLD}, 32'h0022_2222);
    base = ring_slots;
    fork
      ring_stream();
      begin
        wait (ring_slots == base + 4);
        #10;
        rst_ring_n = 1'b0;
      end
    join
    repeat (6) begin
      @(negedge clk_ring);
      check(ring_out_valid === 1'b0, "ring_out_valid high during a ring reset");
    end
    ring_forget();
    ring_unlock();
    rst_ring_n = 1'b1;
    wait_ns(500.0);
    expect_reg(R_THRESHOLD, THRESHOLD_RESET, "write cut by a ring reset");

    note("Bytes at e1, e2 and e3 after a ring release");
    frame_at_ring_release(1);
    frame_at_ring_release(2);
    frame_at_ring_release(3);

    note("Ring resets while a loop-state load is pending never tear the loaded values");
    applied[0] = 48'h0;
    applied[1] = 48'h0;
    applied[2] = 48'h0;
    outcomes[0] = 0;
    outcomes[1] = 0;
    for (int delay = 0; delay < 20; delay += 2) begin
      sets[0] = 48'h1111_2222_3333 * (delay + 1);
      sets[1] = 48'h0000_0000_0FFF * (delay + 1);
      sets[2] = 48'h9999_AAAA_BBBB ^ {delay[15:0], 32'h0};
      write_load(sets[0], sets[1], sets[2]);
      ring_lock();
      stream.delete();
      stream_frame(8'h00, {1'b1, R_APPLY}, {28'h0, APPLY_LOAD});
      base = ring_slots;
      fork
        ring_stream();
        begin
          wait (ring_slots == base + 7);
          @(posedge clk_ring);
          repeat (delay) @(posedge clk_ring);
          #10;
          rst_ring_n = 1'b0;
        end
      join
      wait_ns(200.0);
      ring_forget();
      ring_unlock();
      rst_ring_n = 1'b1;
      wait_ns(6000.0);
      read_wide(R_LOAD_FREQ_LO, staged[0]);
      read_wide(R_LOAD_RATE_LO, staged[1]);
      read_wide(R_LOAD_PHASE_LO, staged[2]);
      check(staged[0] == 48'h0 && staged[1] == 48'h0 && staged[2] == 48'h0, "staged load after a ring reset");
      read_telemetry(t);
      if (t.freq == sets[0] && t.rate == sets[1] && t.phase == sets[2]) begin
        outcomes[1]++;
        applied = sets;
        note($sformatf("ring reset %0d cycles after byte 6: load applied", delay));
      end else if (t.freq == applied[0] && t.rate == applied[1] && t.phase == applied[2]) begin
        outcomes[0]++;
        note($sformatf("ring reset %0d cycles after byte 6: load not applied", delay));
      end else begin
        errors++;
        $display("%0t ERROR loop state torn by a ring reset %0d cycles after byte 6: %h %h %h", $time, delay,
                 t.freq, t.rate, t.phase);
      end
    end
    $display("%0t ring resets during a pending load: %0d applied whole, %0d not applied", $time, outcomes[1],
             outcomes[0]);
    check(outcomes[1] > 0 && outcomes[0] > 0, "ring resets did not meet both outcomes of a pending load");
  endtask

  function automatic void expect_word(input logic [47:0] value, input int field, input string what);
    check(value == case_data[field][47:0], $sformatf("%s %h, model %h", what, value, case_data[field][47:0]));
  endfunction

  // Every sample is offered at a known point, so capture, peak, handover and the closed
  // loop after it are compared bit for bit with the model. Each closed-loop offer is one
  // loop sample, and the pause after it lets the loop settle before the next begins.
  task automatic test_handover();
    telemetry_t t;
    logic [31:0] status_word;
    realtime deadline;
    int samples;

    start_up();
    read_id();
    signal_from_case();
    write_case_settings();
    apply(APPLY_SETTINGS);

    note("Start before the first ADC sample, then one capture's samples");
    apply(APPLY_START);
    adc_offer(longint'(case_data[C_CAPTURE_SAMPLES]));
    deadline = $realtime + 1000000.0;
    do begin
      wait_ns(10000.0);
      read_status(status_word);
    end while (status_word[9] == 1'b0 && status_word[8:4] == 5'd0 && $realtime < deadline);
    wait_ns(3000.0);
    read_telemetry(t);
    check(int'(t.status[1:0]) == SWEEP && t.status[9] == 1'b1,
          $sformatf("STATUS %h while waiting for the handover sample", t.status));
    check(int'(t.status[8:4]) == hypotheses_done(int'(case_data[C_HYPOTHESES])),
          $sformatf("%0d hypotheses done", t.status[8:4]));
    check(t.peak == case_data[C_PEAK][31:0], $sformatf("PEAK %h, model %h", t.peak, case_data[C_PEAK][31:0]));
    check(t.peak_mag == case_data[C_PEAK_MAG][31:0],
          $sformatf("PEAK_MAG %0d, model %0d", t.peak_mag, case_data[C_PEAK_MAG]));
    check(t.freq == case_data[C_CENTER][47:0] && t.rate == 48'h0, "loop state moved before the handover");
    expect_word(t.phase, C_WAIT_PHASE, "PHASE before the handover");
    samples = int'(case_data[C_WAIT_SAMPLES]);
    check(int'(t.loop_samples) == samples, $sformatf("%0d loop samples, expected %0d", t.loop_samples, samples));

    note("Samples up to the handover target");
    adc_offer(longint'(case_data[C_TARGET_SAMPLES]));
    wait_ns(3000.0);
    read_telemetry(t);
    check(int'(t.status[1:0]) == TRACK, $sformatf("state %0d after the handover sample", t.status[1:0]));
    expect_word(t.freq, C_HANDOVER_FREQ, "FREQ at the handover");
    expect_word(t.rate, C_HANDOVER_RATE, "RATE at the handover");
    expect_word(t.phase, C_HANDOVER_PHASE, "PHASE at the handover");

    note("Closed loop, one loop sample at a time");
    repeat (int'(case_data[C_BURSTS])) begin
      adc_offer(16);
      wait_ns(1500.0);
    end
    read_telemetry(t);
    expect_word(t.freq, C_TRACK_FREQ, "FREQ in tracking");
    expect_word(t.rate, C_TRACK_RATE, "RATE in tracking");
    expect_word(t.phase, C_TRACK_PHASE, "PHASE in tracking");
    check(t.phase_error == case_data[C_TRACK_PHASE_ERROR][31:0],
          $sformatf("PHASE_ERROR %h in tracking, model %h", t.phase_error, case_data[C_TRACK_PHASE_ERROR][31:0]));
    samples = int'(case_data[C_TRACK_SAMPLES]);
    check(int'(t.loop_samples) == samples, $sformatf("%0d loop samples, expected %0d", t.loop_samples, samples));
  endtask

  // Test mode with scan_en low: every domain runs its function on test_clk
  bit test_watch = 1'b0;
  realtime test_rise = 0;
  int test_changes = 0;
  logic [7:0] test_ring_out [$];

  always @(posedge test_clk) test_rise = $realtime;

  always @(dl_cos or dl_sin or dl_valid or ring_out_valid or ring_out_data) begin
    if (test_watch) begin
      test_changes++;
      if ($realtime != test_rise) begin
        errors++;
        $display("%0t ERROR an output of the downlink or the ring moved away from a test_clk rise", $time);
      end
    end
  end

  always @(negedge test_clk) begin
    if (test_watch && ring_out_valid === 1'b1) test_ring_out.push_back(ring_out_data);
  end

  // Inputs held from just after a falling edge of test_clk to just after the rising one,
  // so that a domain clocked on the wrong edge of test_clk misses them
  task automatic test_clock_adc(input int count);
    adc_hold = 1'b1;
    repeat (count) begin
      @(negedge test_clk);
      #5;
      adc_i = 12'd300;
      adc_q = -12'sd200;
      adc_valid = 1'b1;
      @(posedge test_clk);
      #5;
      adc_valid = 1'b0;
      adc_i = 12'h000;
      adc_q = 12'h000;
    end
    adc_hold = 1'b0;
  endtask

  task automatic test_clock_frame(input logic [6:0] address, input logic [31:0] value);
    logic [7:0] frame [0:6];
    frame = '{8'h00, {1'b1, address}, 8'h00, value[31:24], value[23:16], value[15:8], value[7:0]};
    for (int index = 0; index < 7; index++) begin
      @(negedge test_clk);
      #5;
      ring_in_data = frame[index];
      ring_in_sof = index == 0;
      ring_in_valid = 1'b1;
      @(posedge test_clk);
      #5;
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  task automatic test_test_clock();
    telemetry_t t;

    start_up();
    read_id();
    signal_from_case();
    write_case_settings();
    apply(APPLY_SETTINGS);
    apply(APPLY_START);

    // Switch while test_clk and clk_hi are both low, so that the core clock keeps whole pulses
    note("Test mode");
    ring_watch = 1'b0;
    @(negedge test_clk);
    @(negedge clk_hi);
    #1;
    test_mode = 1'b1;
    wait_ns(500.0);
    test_watch = 1'b1;
    wait_ns(500.0);
    check(core_rise_period > 49.9 && core_rise_period < 50.1,
          $sformatf("core period %0.3f ns in test mode", core_rise_period));
    test_clock_adc(16 * 8);
    test_clock_frame(R_THRESHOLD, 32'h0000_3A5C);
    wait_ns(2000.0);
    test_watch = 1'b0;
    @(negedge test_clk);
    #1;
    test_mode = 1'b0;
    wait_ns(1000.0);
    ring_watch = 1'b1;

    check(test_changes > 100, $sformatf("only %0d output changes in test mode", test_changes));
    check(test_ring_out.size() == 7 && test_ring_out[2] == ACK,
          $sformatf("%0d ring bytes out in test mode, status %h", test_ring_out.size(),
                    test_ring_out.size() > 2 ? test_ring_out[2] : 8'hXX));
    expect_reg(R_THRESHOLD, 32'h0000_3A5C, "write in test mode");
    read_telemetry(t);
    check(t.loop_samples == 32'd5, $sformatf("%0d loop samples from 128 samples in test mode", t.loop_samples));
    check(t.drops == 32'h0, $sformatf("DROPS %h in test mode", t.drops));
    check(int'(t.status[1:0]) == CAPTURE, $sformatf("state %0d after test mode", t.status[1:0]));
  endtask

  // Downlink ramp against core cycles
  // With TURN_RATIO at 0 each downlink word is the ramp alone. RAMP_RATE is an odd multiple
  // of 2^38, so the phase index at the pins steps by bits 47:38 of the word in use, and the
  // step count since the apply follows from that index step. Each word is timed in core
  // cycles by clk_core_mon.

  // Case words of the ramp run, written by model/gen_ramp_cases.py
  localparam int C_DECIMATION_WIDE = 20;
  localparam int C_DECIMATION_CRUISE = 21;
  localparam int C_SUBSTITUTE_CYCLES = 22;
  localparam int C_LOOP_CYCLES = 23;
  localparam int C_PLAN = 24;

  // Plan operations, a 3-bit kind over a 13-bit value, four to a word
  localparam int OP_END = 0;
  localparam int OP_SAMPLES = 1;
  localparam int OP_GAP = 2;
  localparam int OP_LATE = 3;
  localparam int OP_STRETCH = 4;
  localparam int OP_HALF = 5;
  localparam int OP_MARK = 6;
  localparam int OP_SWITCH = 7;
  localparam int LATE_SAMPLE_BITS = 10;
  localparam real PLAN_STEP_NS = 0.01;
  localparam int SEGMENT_UPLINK = 1;
  localparam int SEGMENT_NO_UPLINK = 2;
  localparam int SEGMENT_DROPOUTS = 3;

  // Event classes and minimum counts
  localparam int NEAR_SUBSTITUTE = 4;
  localparam int LATE_CYCLES = 8;
  localparam int MIN_EVENTS = 2;
  localparam int MIN_SEGMENT_WORDS = 16;

  // A word comes at every boundary, and boundaries are at most one substitute interval
  // apart. A real output within nine cycles after a substitute loses that substitute's
  // word, so two words are at most 137 cycles apart and carry at most three steps between them.
  localparam int MAX_STEPS_PER_WORD = 3;

  // ADC plan: each falling edge of clk_adc first takes the clock changes that are due and
  // then drives one slot, a sample or an empty one
  bit ramp_drive = 1'b0;
  int unsigned ramp_ops [$];
  int ramp_pushed = 0;
  int ramp_taken = 0;
  int ramp_samples_left = 0;
  int ramp_empty_left = 0;

  always @(negedge clk_adc) begin
    int unsigned code;
    int value;
    if (ramp_drive) begin
      while (ramp_samples_left == 0 && ramp_empty_left == 0 && ramp_ops.size() > 0) begin
        code = ramp_ops.pop_front();
        ramp_taken++;
        value = int'(code & 32'h1FFF);
        case (int'(code >> 13))
          OP_SAMPLES: ramp_samples_left = value;
          OP_GAP: ramp_empty_left = value;
          OP_LATE: begin
            ramp_samples_left = value & ((1 << LATE_SAMPLE_BITS) - 1);
            ramp_empty_left = value >> LATE_SAMPLE_BITS;
          end
          OP_STRETCH: adc_stretch = real'(value) * PLAN_STEP_NS;
          OP_HALF: adc_half = real'(value) * PLAN_STEP_NS;
          default: begin
            errors++;
            $display("%0t ERROR ramp plan operation %h", $time, code);
          end
        endcase
      end
      if (ramp_samples_left > 0) begin
        adc_i = 12'd400;
        adc_q = 12'd0;
        adc_valid = 1'b1;
        ramp_samples_left--;
      end else begin
        adc_i = 12'h000;
        adc_q = 12'h000;
        adc_valid = 1'b0;
        if (ramp_empty_left > 0) ramp_empty_left--;
      end
    end
  end

  // Events, counted from the times of the samples that end a decimation
  int ramp_mode = 0;
  int ramp_factor;
  real ramp_core_ns;
  longint ramp_stored = 0;
  realtime ramp_last_output = 0;
  bit ramp_output_known = 1'b0;
  int events_late [0:1] = '{0, 0};
  int events_early [0:1] = '{0, 0};
  int events_before [0:1] = '{0, 0};
  int events_at [0:1] = '{0, 0};
  int events_after [0:1] = '{0, 0};
  int events_dropouts [0:1] = '{0, 0};

  function automatic void ramp_output(input realtime now);
    int spacing;
    int substitute;
    int loop_cycles;
    int past;
    substitute = int'(case_data[C_SUBSTITUTE_CYCLES]);
    loop_cycles = int'(case_data[C_LOOP_CYCLES]);
    if (ramp_output_known) begin
      spacing = int'((now - ramp_last_output) / ramp_core_ns);
      past = spacing % substitute;
      if (spacing > substitute) begin
        events_dropouts[ramp_mode]++;
        if (past == 0) events_at[ramp_mode]++;
        else if (past <= NEAR_SUBSTITUTE) events_after[ramp_mode]++;
        else if (substitute - past <= NEAR_SUBSTITUTE) events_before[ramp_mode]++;
      end else if (spacing == substitute) begin
        events_at[ramp_mode]++;
      end else if (substitute - spacing <= NEAR_SUBSTITUTE) begin
        events_before[ramp_mode]++;
      end else if (spacing > loop_cycles && spacing <= loop_cycles + LATE_CYCLES) begin
        events_late[ramp_mode]++;
      end else if (spacing < loop_cycles) begin
        events_early[ramp_mode]++;
      end
    end
    ramp_last_output = now;
    ramp_output_known = 1'b1;
  endfunction

  always @(posedge clk_adc) begin
    if (ramp_drive && adc_valid === 1'b1) begin
      ramp_stored++;
      if (ramp_stored % ramp_factor == 0) ramp_output($realtime);
    end
  end

  // Downlink words, read back through the sine table
  bit ramp_watch = 1'b0;
  int pair_index [int];
  int ramp_inverse;
  int ramp_last_index;
  bit ramp_index_known = 1'b0;
  int ramp_last_word;
  bit ramp_word_known = 1'b0;
  longint ramp_steps = 0;
  int ramp_bad_pairs = 0;
  int ramp_bad_moves = 0;
  int ramp_segment = -1;
  longint word_cycles [$];
  longint word_steps [$];
  int word_segment [$];
  int word_mode [$];

  always @(negedge clk_dac) begin
    int index;
    int word;
    int moved;
    if (ramp_watch && dl_valid !== 1'b1) ramp_index_known = 1'b0;
    if (ramp_watch && dl_valid === 1'b1) begin
      if ($isunknown({dl_cos, dl_sin}) || !pair_index.exists(int'({dl_cos, dl_sin}))) begin
        errors++;
        ramp_bad_pairs++;
        ramp_index_known = 1'b0;
        if (ramp_bad_pairs <= 3) $display("%0t ERROR downlink pair %h %h is not on the sine table", $time, dl_cos, dl_sin);
      end else begin
        index = pair_index[int'({dl_cos, dl_sin})];
        if (ramp_index_known) begin
          word = (index - ramp_last_index) & 1023;
          if (ramp_word_known && word != ramp_last_word) begin
            moved = ((word - ramp_last_word) * ramp_inverse) & 1023;
            ramp_steps += moved;
            word_cycles.push_back(core_cycles);
            word_steps.push_back(ramp_steps);
            word_segment.push_back(ramp_segment);
            word_mode.push_back(ramp_mode);
            if (moved > MAX_STEPS_PER_WORD) begin
              errors++;
              ramp_bad_moves++;
              if (ramp_bad_moves <= 3) $display("%0t ERROR the ramp moved by %0d steps between two words", $time, moved);
            end
          end
          ramp_last_word = word;
          ramp_word_known = 1'b1;
        end
        ramp_last_index = index;
        ramp_index_known = 1'b1;
      end
    end
  end

  // Segments of the plan
  string segment_name [$];
  int segment_mode [$];
  longint segment_start [$];
  longint segment_end [$];

  task automatic ramp_drain();
    wait (ramp_taken == ramp_pushed && ramp_samples_left == 0 && ramp_empty_left == 0);
  endtask

  task automatic ramp_close();
    if (ramp_segment >= 0) segment_end[ramp_segment] = core_cycles;
    ramp_segment = -1;
  endtask

  task automatic ramp_open(input int kind);
    string name;
    ramp_close();
    case (kind)
      SEGMENT_UPLINK: name = "uplink";
      SEGMENT_NO_UPLINK: name = "no uplink";
      SEGMENT_DROPOUTS: name = "dropouts";
      default: begin
        name = "unknown";
        errors++;
        $display("%0t ERROR ramp plan segment %0d", $time, kind);
      end
    endcase
    segment_name.push_back({ramp_mode == 1 ? "cruise" : "wide", ", ", name});
    segment_mode.push_back(ramp_mode);
    segment_start.push_back(core_cycles);
    segment_end.push_back(core_cycles);
    ramp_segment = segment_name.size() - 1;
    note($sformatf("ramp segment %s", segment_name[ramp_segment]));
  endtask

  task automatic ramp_switch();
    logic [31:0] status_word;
    realtime deadline;
    write_reg(R_MODE, 32'h1);
    apply(APPLY_SETTINGS);
    deadline = $realtime + 20000.0;
    do begin
      read_status(status_word);
    end while (status_word[3:2] != 2'b11 && $realtime < deadline);
    check(status_word[3:2] == 2'b11, $sformatf("no switch to cruise, STATUS %h", status_word));
    ramp_mode = 1;
    ramp_factor = int'(case_data[C_DECIMATION_CRUISE]);
    ramp_core_ns = 4.0 * hi_half;
    ramp_stored = 0;
    ramp_output_known = 1'b0;
  endtask

  task automatic test_ramp();
    int unsigned code;
    int multiple;
    int jitter [0:1];
    int first;
    int last;
    int words;
    longint offset;
    longint low [0:2];
    longint high [0:2];
    longint moved_cycles;
    longint moved_steps;
    bit done;
    logic [47:0] ramp_rate;
    int cosine;
    int sine;
    string mode_name;

    start_up();
    read_id();
    ramp_factor = int'(case_data[C_DECIMATION_WIDE]);
    ramp_core_ns = 2.0 * hi_half;

    // Tolerance. A word formed at boundary B carries the s steps made before B, so B - 64 s
    // lies in one window of 64 cycles for every word. From B the word takes a fixed number
    // of core cycles to its request, and then a fixed number of clk_dac cycles to the pins
    // from the first clk_dac edge that sees the request. That edge comes up to one clk_dac
    // period late, which adds 0 to ceil(T_dac / T_core) core edges: 2 in wide and 1 in
    // cruise at 52 MHz. So within one mode t - 64 s of every word lies within 63 + J cycles
    // of every other, and 64 + J or more is a step gained or lost. The clk_dac part of the
    // latency is a different number of core cycles in each mode, so modes are not mixed.
    jitter[0] = int'($ceil(2.0 * dac_half / (2.0 * hi_half)));
    jitter[1] = int'($ceil(2.0 * dac_half / (4.0 * hi_half)));

    note("Phase index of every downlink pair");
    for (int index = 0; index < 1024; index++) begin
      downlink_pair(48'(index) << 38, cosine, sine);
      if (pair_index.exists(int'({12'(cosine), 12'(sine)}))) begin
        errors++;
        $display("ERROR phase indices %0d and %0d give the same downlink pair", pair_index[int'({12'(cosine), 12'(sine)})],
                 index);
      end
      pair_index[int'({12'(cosine), 12'(sine)})] = index;
    end

    ramp_rate = case_data[C_RAMP_RATE][47:0];
    multiple = int'(ramp_rate >> 38);
    check(ramp_rate[37:0] == 38'h0 && multiple % 2 == 1, $sformatf("RAMP_RATE %h is no odd multiple of 2^38", ramp_rate));
    ramp_inverse = 0;
    for (int candidate = 1; candidate < 1024; candidate += 2) begin
      if (((candidate * multiple) & 1023) == 1) ramp_inverse = candidate;
    end

    note("Ramp alone on the downlink, then the ADC plan");
    write_reg(R_TURN_RATIO, case_data[C_TURN_RATIO][31:0]);
    write_wide(R_RAMP_LO, ramp_rate);
    ramp_watch = 1'b1;
    apply(APPLY_SETTINGS);
    adc_run = 1'b0;
    adc_hold = 1'b1;
    ramp_drive = 1'b1;
    done = 1'b0;
    for (int index = 0; index < (CASE_WORDS - C_PLAN) * 4 && !done; index++) begin
      code = int'((case_data[C_PLAN + index / 4] >> (16 * (3 - index % 4))) & 64'hFFFF);
      case (int'(code >> 13))
        OP_MARK: begin
          ramp_drain();
          ramp_open(int'(code & 32'h1FFF));
        end
        OP_SWITCH: begin
          ramp_drain();
          ramp_close();
          note("Switch to cruise without uplink samples");
          ramp_switch();
        end
        OP_END: begin
          ramp_drain();
          ramp_close();
          done = 1'b1;
        end
        default: begin
          ramp_ops.push_back(code);
          ramp_pushed++;
        end
      endcase
    end
    check(done, "the ramp plan has no end");
    ramp_drive = 1'b0;
    adc_hold = 1'b0;
    ramp_watch = 1'b0;

    note("Slope of each segment: one step every 64 core cycles, to within one step");
    foreach (segment_name[segment]) begin
      first = -1;
      last = -1;
      words = 0;
      foreach (word_segment[index]) begin
        if (word_segment[index] == segment) begin
          if (first < 0) first = index;
          last = index;
          words++;
        end
      end
      if (words < MIN_SEGMENT_WORDS) begin
        errors++;
        $display("%0t ERROR ramp %s: %0d words in %0d core cycles", $time, segment_name[segment], words,
                 segment_end[segment] - segment_start[segment]);
      end else begin
        moved_cycles = word_cycles[last] - word_cycles[first];
        moved_steps = word_steps[last] - word_steps[first];
        offset = moved_cycles - RAMP_CYCLES * moved_steps;
        $display("%0t ramp %s: %0.4f steps per %0d core cycles, %0d steps in %0d cycles, %0d cycles off the line",
                 $time, segment_name[segment], real'(RAMP_CYCLES * moved_steps) / real'(moved_cycles), RAMP_CYCLES,
                 moved_steps, moved_cycles, offset);
        check(offset < RAMP_CYCLES + jitter[segment_mode[segment]] && -offset < RAMP_CYCLES + jitter[segment_mode[segment]],
              $sformatf("ramp %s: %0d steps in %0d core cycles, more than one step off", segment_name[segment],
                        moved_steps, moved_cycles));
      end
    end

    note("Every word of a mode against one straight line");
    for (int group = 0; group < 3; group++) begin
      low[group] = 64'sh7FFF_FFFF_FFFF_FFFF;
      high[group] = -64'sh7FFF_FFFF_FFFF_FFFF;
    end
    foreach (word_cycles[index]) begin
      offset = word_cycles[index] - RAMP_CYCLES * word_steps[index];
      for (int group = 0; group < 3; group++) begin
        if (group == 2 || group == word_mode[index]) begin
          if (offset < low[group]) low[group] = offset;
          if (offset > high[group]) high[group] = offset;
        end
      end
    end
    $display("%0t ramp: %0d words, %0d steps, spread %0d core cycles in wide and %0d in cruise, limits below %0d and %0d",
             $time, word_cycles.size(), ramp_steps, high[0] - low[0], high[1] - low[1], RAMP_CYCLES + jitter[0],
             RAMP_CYCLES + jitter[1]);
    for (int mode = 0; mode < 2; mode++) begin
      check(high[mode] >= low[mode] && high[mode] - low[mode] < RAMP_CYCLES + jitter[mode],
            $sformatf("ramp words in %s spread over %0d core cycles against a straight line, limit below %0d",
                      mode == 1 ? "cruise" : "wide", high[mode] - low[mode], RAMP_CYCLES + jitter[mode]));
    end

    note("Events of the ADC plan");
    for (int mode = 0; mode < 2; mode++) begin
      mode_name = mode == 1 ? "cruise" : "wide";
      $display("%0t ramp events in %s: %0d late and %0d early outputs, %0d before, %0d at and %0d after a substitute boundary, %0d dropouts and returns",
               $time, mode_name, events_late[mode], events_early[mode], events_before[mode], events_at[mode],
               events_after[mode], events_dropouts[mode]);
      check(events_late[mode] >= MIN_EVENTS, $sformatf("%0d late outputs in %s", events_late[mode], mode_name));
      check(events_before[mode] >= MIN_EVENTS && events_after[mode] >= MIN_EVENTS,
            $sformatf("%0d outputs before and %0d after a substitute boundary in %s", events_before[mode],
                      events_after[mode], mode_name));
      check(events_dropouts[mode] >= MIN_EVENTS, $sformatf("%0d dropouts in %s", events_dropouts[mode], mode_name));
    end
  endtask

  // Exact run against the reference model
  model_compare u_model_compare ();

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 6000.0;
    end
    #(limit_us * 1000.0);
    errors++;
    $display("%0t ERROR watchdog: the run did not finish", $time);
    finish_bench();
  end

  initial begin
    butterflies = 0;
    adc_i = 12'h000;
    adc_q = 12'h000;
    adc_valid = 1'b0;
    signal_phase = 48'h0;
    signal_freq = 48'h0;
    signal_rate = 48'h0;
    signal_amplitude = 0;
    noise_bits = 0;
    noise_state = 32'h1;
    dl_exact_word = 48'h0;
    dl_exact_phase = 48'h0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int index = 0; index < CASE_WORDS; index++) case_data[index] = 64'h0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    $readmemh("tests/cases/bench_sine_table.hex", sine_table);
    $readmemh({"tests/cases/bench_", test, ".hex"}, case_data);
    if (case_data[C_MAGIC] !== CASE_MAGIC || $isunknown(sine_table[256]) || sine_table[256] != 15'd32767) begin
      errors++;
      $display("ERROR case file tests/cases/bench_%s.hex or the sine table is missing or out of date", test);
      finish_bench();
    end
    $display("run %s", test);

    case (test)
      "workload": test_workload();
      "mode_switch": test_mode_switch();
      "reset_core": test_reset_core();
      "reset_adc": test_reset_adc();
      "reset_dac": test_reset_dac();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "fifo": test_fifo();
      "handover": test_handover();
      "test_clock": test_test_clock();
      "ramp": test_ramp();
      "exact": u_model_compare.run();
      default: begin
        errors++;
        $display("ERROR unknown test %s", test);
      end
    endcase
    finish_bench();
  end

endmodule
