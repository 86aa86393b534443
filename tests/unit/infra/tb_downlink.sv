// Turnaround and downlink NCO testbench: word arithmetic, outputs, and each reset alone
`timescale 1ps / 1ps

module tb;
  import sine_table_pkg::*;

  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dac_n = 1'b1;

  logic core_rst_n;
  logic dac_crossing_core_rst_n;
  logic downlink_rst_n;

  logic [47:0] loop_freq = '0;
  logic [31:0] turn_ratio = 32'h3411_F100;
  logic [47:0] ramp_rate = '0;
  logic        sample_strobe;
  logic        dl_request;
  logic [47:0] dl_word;
  logic        dl_acknowledge;
  logic [11:0] dl_cos;
  logic [11:0] dl_sin;
  logic        dl_valid;

  always #(6410) clk_core = !clk_core;
  always #(9615) clk_dac = !clk_dac;

  reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (1'b1),
    .test_mode  (1'b0),
    .rst_out_n  (core_rst_n)
  );

  reset_sync u_rst_dac_crossing (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (rst_dac_n),
    .test_mode  (1'b0),
    .rst_out_n  (dac_crossing_core_rst_n)
  );

  reset_sync u_rst_dac (
    .clk        (clk_dac),
    .rst_in_n   (rst_dac_n & rst_core_n),
    .rst_sync_n (1'b1),
    .test_mode  (1'b0),
    .rst_out_n  (downlink_rst_n)
  );

  // Loop-sample strobes
  // Real samples come every 64 core cycles with a few cycles of jitter, and without
  // uplink a substitute comes after 128, so the spacing is drawn from both.
  int strobe_wait = 64;

  always_ff @(posedge clk_core) begin
    if (strobe_wait == 0) begin
      strobe_wait <= $urandom_range(7, 0) == 0 ? 127 : 59 + $urandom_range(9, 0);
    end else begin
      strobe_wait <= strobe_wait - 1;
    end
  end

  assign sample_strobe = core_rst_n && strobe_wait == 0;

  turnaround u_turnaround (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .crossing_rst_n (dac_crossing_core_rst_n),
    .sample_strobe  (sample_strobe),
    .loop_freq      (loop_freq),
    .turn_ratio     (turn_ratio),
    .ramp_rate      (ramp_rate),
    .dl_request     (dl_request),
    .dl_word        (dl_word),
    .dl_acknowledge (dl_acknowledge)
  );

  downlink_nco u_downlink_nco (
    .clk              (clk_dac),
    .rst_n            (downlink_rst_n),
    .word_request     (dl_request),
    .word             (dl_word),
    .word_acknowledge (dl_acknowledge),
    .dl_cos           (dl_cos),
    .dl_sin           (dl_sin),
    .dl_valid         (dl_valid)
  );

  int errors = 0;
  int words = 0;
  int outputs = 0;

  // Expected words, from the loop frequency at each strobe
  // The ramp steps every 64 core cycles counted from the core reset, whatever the strobes do.
  logic [47:0] expected [$];
  logic [47:0] ramp_model = '0;
  int          ramp_cycles = 0;
  logic [47:0] vector_word;
  bit          vector_seen = 1'b0;

  always @(posedge clk_core) begin
    logic signed [80:0] product;
    if (!core_rst_n) begin
      ramp_model = '0;
      ramp_cycles = 0;
    end else begin
      if (sample_strobe) begin
        product = $signed(loop_freq) * $signed({1'b0, turn_ratio});
        expected.push_back(48'(product >>> 31) + ramp_model);
      end
      ramp_cycles++;
      if (ramp_cycles % 64 == 0) begin
        ramp_model = ramp_model + ramp_rate;
      end
    end
  end

  // Words taken in clk_dac. Around a reset a word may be lost, never reordered or invented.
  bit allow_loss = 1'b0;

  always @(posedge clk_dac) begin
    if (u_downlink_nco.take) begin
      words++;
      if (u_downlink_nco.word === 48'h0006_F84C_A0F6 && !vector_seen) begin
        vector_seen = 1'b1;
      end
      if (allow_loss) begin
        while (expected.size() > 0 && expected[0] !== u_downlink_nco.word) begin
          void'(expected.pop_front());
        end
      end
      if (expected.size() == 0 || expected[0] !== u_downlink_nco.word) begin
        $error("word %h taken, expected %h", u_downlink_nco.word, expected.size() ? expected[0] : 48'hX);
        errors++;
      end else begin
        void'(expected.pop_front());
      end
      allow_loss = 1'b0;
    end
  end

  // Output model: phase accumulator, quarter-wave lookup, rounding, output register
  logic [47:0] model_freq;
  logic [47:0] model_phase;
  logic [2:0]  model_valid;
  logic [9:0]  model_lookup_phase;
  logic [9:0]  model_output_phase;
  logic        model_running;

  function automatic logic signed [15:0] table_sin(input logic [9:0] phase);
    logic [7:0] index;
    index = phase[7:0];
    case (phase[9:8])
      2'd0: return {1'b0, SINE_TABLE[index]};
      2'd1: return {1'b0, SINE_TABLE[256 - index]};
      2'd2: return -{1'b0, SINE_TABLE[index]};
      default: return -{1'b0, SINE_TABLE[256 - index]};
    endcase
  endfunction

  function automatic logic [11:0] round_sample(input logic signed [15:0] value);
    int rounded;
    rounded = (int'(value) + 8) >>> 4;
    if (rounded > 2047) begin
      rounded = 2047;
    end
    return 12'(rounded);
  endfunction

  always @(posedge clk_dac or negedge downlink_rst_n) begin
    if (!downlink_rst_n) begin
      model_freq <= '0;
      model_phase <= '0;
      model_valid <= '0;
      model_running <= 1'b0;
    end else begin
      if (u_downlink_nco.take) begin
        model_freq <= u_downlink_nco.word;
        model_running <= 1'b1;
      end
      model_phase <= model_phase + model_freq;
      model_lookup_phase <= model_phase[47:38];
      model_output_phase <= model_lookup_phase;
      model_valid <= {model_valid[1:0], model_running};
    end
  end

  always @(posedge clk_dac) begin
    if (downlink_rst_n !== 1'b1 || !model_valid[2]) begin
      if (dl_valid !== 1'b0 || dl_cos !== 12'd0 || dl_sin !== 12'd0) begin
        $error("outputs not zero before the first word at %0t", $time);
        errors++;
      end
    end else begin
      if (dl_valid !== 1'b1
          || dl_cos !== round_sample(table_sin(model_output_phase + 10'd256))
          || dl_sin !== round_sample(table_sin(model_output_phase))) begin
        $error("output %h %h valid %b at %0t", dl_cos, dl_sin, dl_valid, $time);
        errors++;
      end
      outputs++;
    end
  end

  task automatic reset_alone(input bit core);
    #($urandom_range(900000, 1));
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_dac_n = 1'b0;
    end
    #($urandom_range(2000000, 10000));
    @(negedge clk_core);
    allow_loss = 1'b1;
    if (core) begin
      expected.delete();
      rst_core_n = 1'b1;
    end else begin
      rst_dac_n = 1'b1;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #(1);
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;

    // A word with exactly one ramp step, from the Python model of the turnaround
    loop_freq = 48'h0011_2233_4455;
    ramp_rate = 48'h0000_0001_0000;
    #(300000);
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    #(5000000);
    if (!vector_seen) begin
      $error("fixed vector word not seen");
      errors++;
    end

    // Random frequencies and ratios
    for (int step = 0; step < 40; step++) begin
      @(negedge clk_core);
      loop_freq = {$urandom, $urandom};
      turn_ratio = $urandom;
      ramp_rate = {$urandom, $urandom};
      #($urandom_range(3000000, 100000));
    end

    // Each reset alone in mid-traffic
    for (int round = 0; round < 8; round++) begin
      reset_alone(round % 2 == 1);
      #(3000000);
      loop_freq = {$urandom, $urandom};
    end

    $display("downlink: %0d words, %0d outputs, %0d errors", words, outputs, errors);
    if (words < 100 || outputs < 1000) begin
      $error("too little traffic");
      errors++;
    end
    if (errors != 0) begin
      $error("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
