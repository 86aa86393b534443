// Downlink frequency word: tracked frequency times the turnaround ratio, plus the rate ramp.
// The ramp adds RAMP_RATE every 64 core cycles, with or without uplink samples.
// On each loop sample we take the loop frequency and the ramp, then multiply by the ratio four
// bits per cycle, least significant digit first, with the partial product shifted right as it
// goes. After eight steps the word is finished with one add and sent to clk_dac through a
// four-phase handshake whose data stay unchanged until the acknowledge has gone low again.
module turnaround (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        crossing_rst_n,
  input  logic        sample_strobe,
  input  logic [47:0] loop_freq,
  input  logic [31:0] turn_ratio,
  input  logic [47:0] ramp_rate,
  output logic        dl_request,
  output logic [47:0] dl_word,
  input  logic        dl_acknowledge
);

  localparam int STEPS = 8;

  logic signed [47:0] freq;
  logic        [31:0] ratio;
  logic        [5:0]  ramp_count;
  logic        [47:0] ramp;
  logic        [47:0] ramp_term;
  logic signed [52:0] partial;
  logic signed [52:0] partial_sum;
  logic               product_bit;
  logic        [3:0]  steps_left;
  logic               busy;
  logic               word_pending;
  logic        [47:0] product;
  logic               dl_acknowledge_synced;
  logic               launch;
  logic               product_enable;
  logic               clk_product;

  // Ramp, one step every 64 core cycles
  // The ramp runs on its own count rather than on sample strobes, because substitute
  // boundaries without uplink come only every 128 cycles and real ones jitter around 64.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_count <= '0;
    end else begin
      ramp_count <= ramp_count + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp <= '0;
    end else if (ramp_count == 6'd63) begin
      ramp <= ramp + ramp_rate;
    end
  end

  // Multiplier and word clock
  assign product_enable = sample_strobe | busy | launch;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_product)
  );

  // Start of a sample
  always_ff @(posedge clk_product) begin
    if (sample_strobe) begin
      freq <= loop_freq;
      ramp_term <= ramp;
    end
  end

  // Multiply, one ratio digit per cycle
  assign partial_sum = partial + freq * $signed({1'b0, ratio[3:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
    end else if (sample_strobe) begin
      steps_left <= 4'(STEPS);
    end else if (busy) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  assign busy = steps_left != 4'd0;

  always_ff @(posedge clk_product) begin
    if (sample_strobe) begin
      ratio <= turn_ratio;
      partial <= '0;
    end else if (busy) begin
      ratio <= ratio >> 4;
      partial <= partial_sum >>> 4;
      product_bit <= partial_sum[3];
    end
  end

  // The product's bits 78 to 31 are the word before the ramp. Bit 31 is the last bit shifted out.
  assign product = {partial[46:0], product_bit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
    end else if (sample_strobe) begin
      word_pending <= 1'b0;
    end else if (steps_left == 4'd1) begin
      word_pending <= 1'b1;
    end else if (launch) begin
      word_pending <= 1'b0;
    end
  end

  // Handshake to clk_dac
  assign launch = word_pending & !busy & !dl_request & !dl_acknowledge_synced;

  always_ff @(posedge clk_product) begin
    if (launch) begin
      dl_word <= product + ramp_term;
    end
  end

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      dl_request <= 1'b0;
    end else if (launch) begin
      dl_request <= 1'b1;
    end else if (dl_acknowledge_synced) begin
      dl_request <= 1'b0;
    end
  end

  sync_cell u_sync_acknowledge (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (dl_acknowledge),
    .q     (dl_acknowledge_synced)
  );

endmodule
