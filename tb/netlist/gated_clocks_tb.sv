`timescale 1ps / 1ps

// Edges at every clock gate of a netlist, in tracking, in acquisition and after a core reset
module tb;

  localparam realtime HI_HALF = 6410.0;
  localparam realtime HI_PERIOD = 2.0 * HI_HALF;
  localparam realtime ADC_HALF = 25640.0;
  localparam realtime DAC_HALF = 9615.0;
  localparam realtime RING_HALF = 50000.0;
  localparam realtime TEST_HALF = 25000.0;
  localparam realtime LO_OFFSET = 0.75 * HI_PERIOD;
  localparam real     ADC_RATE = 19.5e6;
  localparam real     TURN_UNITS = 281474976710656.0;
  localparam realtime WATCHDOG = 2.0e10;

  // Uplink tone on bin 100 of a wide capture (1,190.19 Hz a bin), without Doppler rate
  localparam real AMPLITUDE = 1000.0;
  localparam int  TONE_BIN = 100;
  localparam real TONE_HZ = TONE_BIN * ADC_RATE / 16.0 / 1024.0;

  // Acquisition settings: hypothesis 3 has rate 0, the others smear the tone over many bins
  localparam logic [47:0] RATE_STEP = 48'd1 << 30;
  localparam logic [47:0] RATE_BASE = -(48'd3 * RATE_STEP);
  localparam int          HYPOTHESES = 8;
  localparam int          BEST_HYPOTHESIS = 3;
  localparam int          THRESHOLD = 1024;

  // Windows and limits
  localparam longint TRACK_CYCLES = 4096;
  localparam longint SETTLE_CYCLES = 512;
  localparam int     FILL_ENTRIES = 256;
  localparam longint MAX_FILL_CYCLES = 300;
  localparam int     BUTTERFLIES = design_pkg::BUTTERFLIES;
  localparam longint MAX_FFT_CYCLES = 5600 / BUTTERFLIES;
  localparam longint MAX_SWEEP_CYCLES = 64000;
  localparam longint MAX_ACQUISITION_CYCLES = 250000;
  localparam int     RESET_TRIES = 4;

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
  localparam logic [6:0] R_PEAK = 7'h28;
  localparam logic [6:0] R_PEAK_MAG = 7'h29;
  localparam logic [6:0] R_FFT_CYCLES = 7'h2A;
  localparam logic [6:0] R_SWEEP_CYCLES = 7'h2B;
  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;
  localparam logic [31:0] APPLY_SETTINGS = 32'h1;
  localparam logic [31:0] APPLY_LOAD = 32'h2;
  localparam logic [31:0] APPLY_ACQUIRE = 32'h4;
  localparam int TRACK = 3;

  // Edges a gate may pass in tracking, per 64 core cycles (one loop sample), in wide and in cruise
  // The acquisition units, the SRAM ports and the settings stay shut, since no APPLY falls in a
  // window, and so do the second butterfly's gates in a design with two. The others open for the
  // cycles that their enables give per loop sample: the combs and the output word (5), every ADC
  // sample that the NCO takes (16 or 32, the loop's kick falls on one of them), the CORDIC's ten
  // stages, the loop filter from the phase detector's input to its update (13, as TRANSPORT
  // reports), the turnaround's strobe, eight multiply steps and launch (10), and the loop sample
  // count (1). Each bound leaves one edge either way.
  // In an acquisition every SRAM port must pass at least the edges of one hypothesis: 512
  // capture writes or dechirp reads, 256 bank writes of the dechirp and 2,560 reads and writes
  // of the transform in each bank, and 5,120 / B twiddle reads (-1 leaves a gate unchecked
  // there). The twiddle table's write port passes none, because the table is written only after
  // a core reset.
  typedef struct {
    string group;
    real   wide_low;
    real   wide_high;
    real   cruise_low;
    real   cruise_high;
    int    acquisition_low;
    int    acquisition_high;
  } bound_t;

  localparam int BOUNDS = 28;
  bound_t bounds [0:BOUNDS-1] = '{
    '{"capture",           0.0,  0.0,  0.0,  0.0,   -1, -1},
    '{"acquire",           0.0,  0.0,  0.0,  0.0,   -1, -1},
    '{"dechirp",           0.0,  0.0,  0.0,  0.0,   -1, -1},
    '{"transform",         0.0,  0.0,  0.0,  0.0,   -1, -1},
    '{"second_transform",  0.0,  0.0,  0.0,  0.0,   -1, -1},
    '{"peak",              0.0,  0.0,  0.0,  0.0,   -1, -1},
    '{"second_peak",       0.0,  0.0,  0.0,  0.0,   -1, -1},
    '{"settings",          0.0,  0.0,  0.0,  0.0,   -1, -1},
    '{"comb",              4.0,  6.0,  4.0,  6.0,   -1, -1},
    '{"nco",              15.0, 17.0, 31.0, 33.0,   -1, -1},
    '{"cordic",            9.0, 11.0,  9.0, 11.0,   -1, -1},
    '{"filter",           12.0, 14.0, 12.0, 14.0,   -1, -1},
    '{"product",           9.0, 11.0,  9.0, 11.0,   -1, -1},
    '{"telemetry",         0.0,  2.0,  0.0,  2.0,   -1, -1},
    '{"capture0_port0",    0.0,  0.0,  0.0,  0.0,  512, -1},
    '{"capture0_port1",    0.0,  0.0,  0.0,  0.0,  512, -1},
    '{"capture1_port0",    0.0,  0.0,  0.0,  0.0,  512, -1},
    '{"capture1_port1",    0.0,  0.0,  0.0,  0.0,  512, -1},
    '{"bank0_port0",       0.0,  0.0,  0.0,  0.0, 2816, -1},
    '{"bank0_port1",       0.0,  0.0,  0.0,  0.0, 2560, -1},
    '{"bank1_port0",       0.0,  0.0,  0.0,  0.0, 2816, -1},
    '{"bank1_port1",       0.0,  0.0,  0.0,  0.0, 2560, -1},
    '{"bank2_port0",       0.0,  0.0,  0.0,  0.0, 2816, -1},
    '{"bank2_port1",       0.0,  0.0,  0.0,  0.0, 2560, -1},
    '{"bank3_port0",       0.0,  0.0,  0.0,  0.0, 2816, -1},
    '{"bank3_port1",       0.0,  0.0,  0.0,  0.0, 2560, -1},
    '{"twiddle_port0",     0.0,  0.0,  0.0,  0.0,    0,  0},
    '{"twiddle_port1",     0.0,  0.0,  0.0,  0.0, 2560, -1}
  };

  logic        clk_hi = 1'b0;
  logic        clk_lo = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_dac = 1'b0;
  logic        clk_ring = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_core_n = 1'b0;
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
    .rst_core_n     (rst_core_n),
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

  gate_probes probes ();

  string label;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "gated clocks";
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

  // Uplink tone, one sample per ADC cycle once started
  bit     streaming = 1'b0;
  longint sample_index = 0;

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
    real angle;
    if (streaming) begin
      angle = 2.0 * 3.14159265358979323846 * TONE_HZ * sample_index / ADC_RATE;
      adc_i <= 12'(clamp12(AMPLITUDE * $cos(angle)));
      adc_q <= 12'(clamp12(AMPLITUDE * $sin(angle)));
      adc_valid <= 1'b1;
      sample_index++;
    end else begin
      adc_valid <= 1'b0;
    end
  end

  // Core cycles, and the runs of consecutive cycles in which each gate passed an edge
  longint core_cycles = 0;
  longint release_cycle = 0;
  longint last_edges [];
  longint open_run [];
  longint longest_run [];
  longint last_open [];
  longint first_open_after [];
  longint open_from = 64'h7FFF_FFFF_FFFF_FFFF;

  initial begin
    last_edges = new[probes.gates];
    open_run = new[probes.gates];
    longest_run = new[probes.gates];
    last_open = new[probes.gates];
    first_open_after = new[probes.gates];
    for (int index = 0; index < probes.gates; index++) begin
      last_edges[index] = 0;
      open_run[index] = 0;
      longest_run[index] = 0;
      last_open[index] = -1;
      first_open_after[index] = -1;
    end
  end

  always @(posedge clk_core_mon) begin
    core_cycles++;
  end

  always @(negedge clk_core_mon) begin
    for (int index = 0; index < last_edges.size(); index++) begin
      if (probes.edges[index] != last_edges[index]) begin
        open_run[index]++;
        last_open[index] = core_cycles;
        if (first_open_after[index] < 0 && core_cycles >= open_from) begin
          first_open_after[index] = core_cycles;
        end
      end else begin
        open_run[index] = 0;
      end
      if (open_run[index] > longest_run[index]) begin
        longest_run[index] = open_run[index];
      end
      last_edges[index] = probes.edges[index];
    end
  end

  function automatic int gate_of(input string group);
    for (int index = 0; index < probes.gates; index++) begin
      if (probes.group[index] == group) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int bound_of(input string group);
    for (int entry = 0; entry < BOUNDS; entry++) begin
      if (bounds[entry].group == group) begin
        return entry;
      end
    end
    return -1;
  endfunction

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

  task automatic read_status(output logic [31:0] value);
    write_reg(R_SNAPSHOT, 32'd1);
    read_reg(R_STATUS, value);
  endtask

  task automatic wait_cycles(input longint cycles);
    longint target;
    target = core_cycles + cycles;
    wait (core_cycles >= target);
  endtask

  // Edges of every gate over a window of core cycles, with no ring traffic
  task automatic count_window(input string name, input bit cruise);
    longint opening [];
    longint start;
    real    rate;
    real    low;
    real    high;
    int     bound;
    string  line;
    opening = new[probes.gates];
    for (int index = 0; index < probes.gates; index++) begin
      opening[index] = probes.edges[index];
    end
    start = core_cycles;
    wait_cycles(TRACK_CYCLES);
    line = $sformatf("%s: %s, %0d core cycles:", label, name, core_cycles - start);
    for (int index = 0; index < probes.gates; index++) begin
      rate = real'(probes.edges[index] - opening[index]) * 64.0 / real'(core_cycles - start);
      line = {line, $sformatf(" %s %0d", probes.group[index], probes.edges[index] - opening[index])};
      bound = bound_of(probes.group[index]);
      if (bound < 0) begin
        failures++;
        $error("no bound for the %s gate (%s)", probes.group[index], probes.path[index]);
        continue;
      end
      low = cruise ? bounds[bound].cruise_low : bounds[bound].wide_low;
      high = cruise ? bounds[bound].cruise_high : bounds[bound].wide_high;
      if (rate < low || rate > high) begin
        failures++;
        $error("%s: the %s gate passes %0.2f edges per 64 core cycles, bounds %0.1f to %0.1f", name,
               probes.group[index], rate, low, high);
      end
    end
    $display("%s", line);
  endtask

  // Edges of every gate from an ACQUIRE to the poll that found the sequencer tracking
  longint acquisition_from [];

  task automatic mark_acquisition();
    acquisition_from = new[probes.gates];
    for (int index = 0; index < probes.gates; index++) begin
      acquisition_from[index] = probes.edges[index];
    end
  endtask

  task automatic count_acquisition(input string name, input longint start_cycle);
    longint count;
    int     bound;
    string  line;
    line = $sformatf("%s: %s, %0d core cycles:", label, name, core_cycles - start_cycle);
    for (int index = 0; index < probes.gates; index++) begin
      count = probes.edges[index] - acquisition_from[index];
      line = {line, $sformatf(" %s %0d", probes.group[index], count)};
      bound = bound_of(probes.group[index]);
      if (bound < 0 || bounds[bound].acquisition_low < 0) begin
        continue;
      end
      if (count < bounds[bound].acquisition_low
          || (bounds[bound].acquisition_high >= 0 && count > bounds[bound].acquisition_high)) begin
        failures++;
        if (bounds[bound].acquisition_high < 0) begin
          $error("%s: the %s gate passes %0d edges, at least %0d", name, probes.group[index], count,
                 bounds[bound].acquisition_low);
        end else begin
          $error("%s: the %s gate passes %0d edges, %0d to %0d", name, probes.group[index], count,
                 bounds[bound].acquisition_low, bounds[bound].acquisition_high);
        end
      end
    end
    $display("%s", line);
  endtask

  // Sweep figures of the last acquisition, from one snapshot
  task automatic sweep_figures(input string name);
    logic [31:0] status_word;
    logic [31:0] peak;
    logic [31:0] magnitude;
    logic [31:0] fft_cycles;
    logic [31:0] sweep_cycles;
    int          acquire;
    read_status(status_word);
    read_reg(R_PEAK, peak);
    read_reg(R_PEAK_MAG, magnitude);
    read_reg(R_FFT_CYCLES, fft_cycles);
    read_reg(R_SWEEP_CYCLES, sweep_cycles);
    acquire = gate_of("acquire");
    $display("%s: %s: bin %0d, hypothesis %0d of %0d, magnitude %0d, transform %0d cycles, sweep %0d cycles, longest open run of the acquire gate %0d cycles",
             label, name, peak[9:0], peak[19:16], status_word[8:4], magnitude[16:0], fft_cycles[15:0],
             sweep_cycles[16:0], acquire < 0 ? -1 : longest_run[acquire]);
    if (int'(status_word[1:0]) != TRACK || !status_word[9]) begin
      failures++;
      $error("%s: no handover, STATUS %h", name, status_word);
    end
    if (peak[9:0] != 10'(TONE_BIN) || int'(peak[19:16]) != BEST_HYPOTHESIS || int'(status_word[8:4]) != HYPOTHESES) begin
      failures++;
      $error("%s: bin %0d and hypothesis %0d of %0d, expected %0d and %0d of %0d", name, peak[9:0], peak[19:16],
             status_word[8:4], TONE_BIN, BEST_HYPOTHESIS, HYPOTHESES);
    end
    if (magnitude[16:0] < THRESHOLD) begin
      failures++;
      $error("%s: peak magnitude %0d below the threshold %0d", name, magnitude[16:0], THRESHOLD);
    end
    if (fft_cycles[15:0] == 0 || fft_cycles[15:0] > MAX_FFT_CYCLES) begin
      failures++;
      $error("%s: transform %0d cycles, at most %0d", name, fft_cycles[15:0], MAX_FFT_CYCLES);
    end
    if (sweep_cycles[16:0] == 0 || sweep_cycles[16:0] > MAX_SWEEP_CYCLES) begin
      failures++;
      $error("%s: sweep %0d cycles, at most %0d", name, sweep_cycles[16:0], MAX_SWEEP_CYCLES);
    end
    if (acquire >= 0 && longest_run[acquire] < longint'(sweep_cycles[16:0])) begin
      failures++;
      $error("%s: the acquire gate was open for at most %0d cycles in a row, the sweep took %0d", name,
             longest_run[acquire], sweep_cycles[16:0]);
    end
  endtask

  // Acquisition until the sequencer tracks or the limit passes
  task automatic wait_for_track(input string name, input longint start_cycle);
    logic [31:0] status_word;
    do begin
      wait_cycles(4096);
      read_status(status_word);
    end while (int'(status_word[1:0]) != TRACK && core_cycles - start_cycle < MAX_ACQUISITION_CYCLES);
    if (int'(status_word[1:0]) != TRACK) begin
      failures++;
      $error("%s: no handover within %0d core cycles, STATUS %h", name, MAX_ACQUISITION_CYCLES, status_word);
    end
  endtask

  // The twiddle fill after a core reset, seen at the transform gate
  longint fill_cycles;
  longint fill_edges;
  longint fill_end;

  task automatic watch_fill();
    int     transform;
    longint start_edges;
    transform = gate_of("transform");
    start_edges = probes.edges[transform];
    open_from = release_cycle;
    first_open_after[transform] = -1;
    wait (first_open_after[transform] >= 0);
    wait_cycles(MAX_FILL_CYCLES);
    fill_end = last_open[transform];
    fill_cycles = fill_end - release_cycle;
    fill_edges = probes.edges[transform] - start_edges;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status_word;
    longint      start_cycle;
    longint      aim;
    longint      start_gap;
    int          acquire;
    int          transform;
    bit          after_fill;

    // Every gate of the netlist must have bounds. The probes were written only for a netlist
    // that holds exactly the design's gates, and they name them in their own initial block, so
    // we look a little later.
    #(1000.0);
    for (int index = 0; index < probes.gates; index++) begin
      if (bound_of(probes.group[index]) < 0) begin
        failures++;
        $error("no bound for the %s gate (%s)", probes.group[index], probes.path[index]);
      end
    end
    acquire = gate_of("acquire");
    transform = gate_of("transform");
    if (acquire < 0 || transform < 0) begin
      $fatal(1, "the netlist has no acquire or transform gate");
    end

    // Power-up reset and the twiddle fill
    #(999000.0);
    rst_n = 1'b1;
    rst_core_n = 1'b1;
    release_cycle = core_cycles;
    watch_fill();
    $display("%s: twiddle fill after power-up: %0d transform edges, the last %0d core cycles after release", label,
             fill_edges, fill_cycles);
    #(5000000.0);
    read_reg(R_ID, value);
    if (int'(value[7:0]) != BUTTERFLIES) begin
      failures++;
      $error("ID gives %0d butterflies, the design's package %0d", value[7:0], BUTTERFLIES);
    end

    // Tracking: the loop loaded in lock through the ring, uplink running, acquisition idle
    write_reg(R_MODE, 32'd0);
    write_reg(R_HYPOTHESES, HYPOTHESES);
    write_reg(R_THRESHOLD, THRESHOLD);
    write_wide(R_CENTER_FREQ_LO, 48'd0);
    write_wide(R_RATE_BASE_LO, RATE_BASE);
    write_wide(R_RATE_STEP_LO, RATE_STEP);
    write_reg(R_APPLY, APPLY_SETTINGS);
    write_wide(R_LOAD_FREQ_LO, 48'(longint'($floor(TONE_HZ / ADC_RATE * TURN_UNITS + 0.5))));
    write_wide(R_LOAD_RATE_LO, 48'd0);
    write_wide(R_LOAD_PHASE_LO, 48'd0);
    write_reg(R_APPLY, APPLY_LOAD);
    streaming = 1'b1;
    read_status(status_word);
    if (int'(status_word[1:0]) != TRACK) begin
      $fatal(1, "the loop-state load did not start tracking, STATUS %h", status_word);
    end
    wait_cycles(SETTLE_CYCLES);
    count_window("tracking in wide", 1'b0);

    write_reg(R_MODE, 32'd1);
    write_reg(R_APPLY, APPLY_SETTINGS);
    do begin
      read_status(status_word);
    end while (status_word[3:2] !== 2'b11 && core_cycles < 10_000_000);
    wait_cycles(SETTLE_CYCLES);
    count_window("tracking in cruise", 1'b1);

    // Acquisition in wide on the same tone
    write_reg(R_MODE, 32'd0);
    write_reg(R_APPLY, APPLY_SETTINGS);
    do begin
      read_status(status_word);
    end while (status_word[3:2] !== 2'b00 && core_cycles < 10_000_000);
    for (int index = 0; index < probes.gates; index++) begin
      longest_run[index] = 0;
    end
    start_cycle = core_cycles;
    mark_acquisition();
    write_reg(R_APPLY, APPLY_ACQUIRE);
    wait_for_track("acquisition", start_cycle);
    count_acquisition("acquisition", start_cycle);
    sweep_figures("acquisition");
    wait_cycles(SETTLE_CYCLES);
    count_window("tracking after the handover", 1'b0);

    // Core reset, then an ACQUIRE aimed at the end of the twiddle fill
    // The APPLY acts at the first boundary after it reaches the core, so we aim byte 6 of the
    // frame a little later on each try until the sequencer starts after the fill's last entry.
    after_fill = 1'b0;
    for (int attempt = 0; attempt < RESET_TRIES && !after_fill; attempt++) begin
      rst_core_n = 1'b0;
      #(1000000.0);
      @(negedge clk_ring);
      rst_core_n = 1'b1;
      release_cycle = core_cycles;
      open_from = release_cycle;
      for (int index = 0; index < probes.gates; index++) begin
        longest_run[index] = 0;
        first_open_after[index] = -1;
      end
      aim = fill_cycles - 16 + 32 * attempt;
      fork
        watch_fill();
        begin
          // seven ring cycles for the frame to byte 6
          #(aim * HI_PERIOD - 7.0 * 2.0 * RING_HALF);
          write_reg(R_APPLY, APPLY_SETTINGS | APPLY_ACQUIRE);
        end
      join
      wait (first_open_after[acquire] >= 0 || core_cycles - release_cycle > 4 * MAX_FILL_CYCLES);
      start_gap = first_open_after[acquire] - fill_end;
      $display("%s: core reset %0d: %0d transform edges in the fill, the last %0d cycles after release, START %0d cycles after it",
               label, attempt + 1, fill_edges, fill_cycles, start_gap);
      if (fill_edges < FILL_ENTRIES || fill_cycles > MAX_FILL_CYCLES) begin
        failures++;
        $error("core reset: twiddle fill of %0d transform edges ending %0d cycles after release, expected %0d within %0d",
               fill_edges, fill_cycles, FILL_ENTRIES, MAX_FILL_CYCLES);
      end
      if (first_open_after[acquire] < 0) begin
        failures++;
        $error("core reset: the sequencer did not start");
        break;
      end
      after_fill = start_gap > 0;
      start_cycle = core_cycles;
      wait_for_track($sformatf("acquisition after core reset %0d", attempt + 1), start_cycle);
      sweep_figures($sformatf("acquisition after core reset %0d", attempt + 1));
    end
    if (!after_fill) begin
      failures++;
      $error("no ACQUIRE started after the end of the twiddle fill in %0d tries", RESET_TRIES);
    end

    $display("%s: %0d core cycles in all", label, core_cycles);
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
