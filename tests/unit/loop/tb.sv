// Loop unit testbench: front end, carrier NCO, phase detector and loop filter against the model
module tb;

  localparam int DEPTH = 32768;

  typedef struct packed {
    logic        active;
    logic        fifo_valid;
    logic [24:0] fifo_data;
    logic        cruise;
    logic        flush;
    logic        squash;
    logic        enable;
    logic        load;
    logic        load_abs;
    logic        add_valid;
    logic        seq_valid;
    logic        snapshot;
    logic [5:0]  kp_wide;
    logic [5:0]  kf_wide;
    logic [5:0]  kr_wide;
    logic [5:0]  kp_cruise;
    logic [5:0]  kf_cruise;
    logic [5:0]  kr_cruise;
    logic [47:0] load_freq;
    logic [47:0] load_rate;
    logic [47:0] load_phase;
    logic [47:0] add_phase;
    logic [15:0] seq_i;
    logic [15:0] seq_q;
  } stimulus_t;

  typedef struct packed {
    logic        fifo_pop;
    logic        loop_valid;
    logic        boundary;
    logic        pd_valid;
    logic        pd_seq;
    logic        kick_valid;
    logic [15:0] loop_i;
    logic [15:0] loop_q;
    logic [15:0] gaps;
    logic [47:0] phase;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic [15:0] pd_phase;
    logic [15:0] pd_magnitude;
    logic [47:0] freq;
    logic [47:0] rate;
    logic [47:0] kick;
    logic [15:0] err_last;
    logic [15:0] err_worst;
    logic [7:0]  transport_worst;
  } expected_t;

  logic [$bits(stimulus_t)-1:0] stimulus_memory [0:DEPTH-1];
  logic [$bits(expected_t)-1:0] expected_memory [0:DEPTH-1];
  stimulus_t stimulus;
  expected_t expected;
  expected_t observed;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // design under test, wired as in the top level
  logic               fifo_pop;
  logic               nco_step;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic               loop_valid;
  logic signed [15:0] loop_i;
  logic signed [15:0] loop_q;
  logic               boundary;
  logic        [15:0] gaps;
  logic        [47:0] phase;
  logic               pd_valid;
  logic               pd_seq;
  logic signed [15:0] pd_phase;
  logic        [15:0] pd_magnitude;
  logic        [47:0] freq;
  logic        [47:0] rate;
  logic               kick_valid;
  logic        [47:0] kick;
  logic signed [15:0] err_last;
  logic        [15:0] err_worst;
  logic        [7:0]  transport_worst;
  logic               add_valid;
  logic        [47:0] add_phase;

  assign add_valid = stimulus.add_valid | kick_valid;
  assign add_phase = stimulus.add_valid ? stimulus.add_phase : kick;

  front_end u_front_end (
    .clk        (clk),
    .rst_n      (rst_n),
    .cruise     (stimulus.cruise),
    .flush      (stimulus.flush),
    .fifo_valid (stimulus.fifo_valid),
    .fifo_data  (stimulus.fifo_data),
    .fifo_pop   (fifo_pop),
    .nco_step   (nco_step),
    .cosine     (cosine),
    .sine       (sine),
    .loop_valid (loop_valid),
    .loop_i     (loop_i),
    .loop_q     (loop_q),
    .boundary   (boundary),
    .gaps       (gaps)
  );

  carrier_nco u_carrier_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (nco_step),
    .freq       (freq),
    .add_valid  (add_valid),
    .add_phase  (add_phase),
    .load_abs   (stimulus.load_abs),
    .load_phase (stimulus.load_phase),
    .phase      (phase),
    .cosine     (cosine),
    .sine       (sine)
  );

  phase_detector u_phase_detector (
    .clk       (clk),
    .rst_n     (rst_n),
    .squash    (stimulus.squash),
    .valid     (loop_valid),
    .i         (loop_i),
    .q         (loop_q),
    .seq_valid (stimulus.seq_valid),
    .seq_i     (stimulus.seq_i),
    .seq_q     (stimulus.seq_q),
    .out_valid (pd_valid),
    .out_seq   (pd_seq),
    .phase     (pd_phase),
    .magnitude (pd_magnitude)
  );

  loop_filter u_loop_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (stimulus.enable),
    .cruise          (stimulus.cruise),
    .kp_wide         (stimulus.kp_wide),
    .kf_wide         (stimulus.kf_wide),
    .kr_wide         (stimulus.kr_wide),
    .kp_cruise       (stimulus.kp_cruise),
    .kf_cruise       (stimulus.kf_cruise),
    .kr_cruise       (stimulus.kr_cruise),
    .err_valid       (pd_valid & ~pd_seq),
    .err             (pd_phase),
    .transport_start (loop_valid),
    .squash          (stimulus.squash),
    .load            (stimulus.load),
    .load_freq       (stimulus.load_freq),
    .load_rate       (stimulus.load_rate),
    .snapshot        (stimulus.snapshot),
    .freq            (freq),
    .rate            (rate),
    .kick_valid      (kick_valid),
    .kick            (kick),
    .err_last        (err_last),
    .err_worst       (err_worst),
    .transport_worst (transport_worst)
  );

  always_comb begin
    observed = '{
      fifo_pop: fifo_pop, loop_valid: loop_valid, boundary: boundary, pd_valid: pd_valid,
      pd_seq: pd_seq, kick_valid: kick_valid, loop_i: loop_i, loop_q: loop_q, gaps: gaps,
      phase: phase, cosine: cosine, sine: sine, pd_phase: pd_phase, pd_magnitude: pd_magnitude,
      freq: freq, rate: rate, kick: kick, err_last: err_last, err_worst: err_worst,
      transport_worst: transport_worst
    };
  end

  // compare one cycle, data fields only under their strobe
  int errors = 0;


  task automatic check(input int cycle);
    expected_t mask;
    logic [$bits(expected_t)-1:0] difference;
    mask = '1;
    if (!expected.pd_valid) begin
      mask.pd_seq = '0;
      mask.pd_phase = '0;
      mask.pd_magnitude = '0;
    end
    if (!expected.kick_valid) begin
      mask.kick = '0;
    end
    difference = (observed ^ expected) & mask;
    if (difference !== '0) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: mismatch", cycle);
        $display("  seen     %h", observed & mask);
        $display("  expected %h", expected & mask);
      end
    end
  endtask

  string directory;
  int cycles;

  initial begin
    stimulus = '0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/loop_inputs.hex"}, stimulus_memory);
    $readmemh({directory, "/loop_expected.hex"}, expected_memory);

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    cycles = 0;
    while (cycles < DEPTH && stimulus_memory[cycles][$bits(stimulus_t)-1] === 1'b1) begin
      stimulus = stimulus_memory[cycles];
      expected = expected_memory[cycles];
      #1;
      check(cycles);
      cycles++;
      @(negedge clk);
    end

    if (cycles == 0) begin
      $error("no vectors read from %s", directory);
    end else if (errors != 0) begin
      $error("%0d of %0d cycles mismatched", errors, cycles);
    end else begin
      $display("PASS %0d cycles, transport %0d", cycles, transport_worst);
    end
    $finish;
  end

endmodule
