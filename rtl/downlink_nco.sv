// Downlink carrier NCO on clk_dac, with the receiving side of the frequency word handshake.
// The word is taken when the synchronized request rises and is added to the phase every cycle.
// Cosine and sine are rounded to 12 bits and registered at the pins. Until the first word
// after a reset has arrived, the outputs stay at zero and dl_valid stays low.
module downlink_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_request,
  input  logic [47:0] word,
  output logic        word_acknowledge,
  output logic [11:0] dl_cos,
  output logic [11:0] dl_sin,
  output logic        dl_valid
);

  logic               word_request_synced;
  logic               take;
  logic        [47:0] freq;
  logic        [47:0] phase;
  logic               running;
  logic        [1:0]  valid_delay;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic        [11:0] cosine_rounded;
  logic        [11:0] sine_rounded;

  // Half up, then saturate. Only the top of the positive range rounds beyond 2047.
  function automatic logic [11:0] round_to_12(input logic signed [15:0] value);
    logic signed [12:0] shifted;
    shifted = 13'((17'(value) + 17'sd8) >>> 4);
    if (shifted > 13'sd2047) begin
      return 12'h7FF;
    end
    return shifted[11:0];
  endfunction

  // Word handshake
  sync_cell u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (word_request),
    .q     (word_request_synced)
  );

  assign take = word_request_synced & !word_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_acknowledge <= 1'b0;
    end else if (take) begin
      word_acknowledge <= 1'b1;
    end else if (!word_request_synced) begin
      word_acknowledge <= 1'b0;
    end
  end

  // Phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      phase <= '0;
      running <= 1'b0;
    end else begin
      if (take) begin
        freq <= word;
        running <= 1'b1;
      end
      phase <= phase + freq;
    end
  end

  sincos u_sincos (
    .clk    (clk),
    .phase  (phase[47:38]),
    .cosine (cosine),
    .sine   (sine)
  );

  // 12-bit rounding
  assign cosine_rounded = round_to_12(cosine);
  assign sine_rounded = round_to_12(sine);

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      dl_cos <= '0;
      dl_sin <= '0;
      dl_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[0], running};
      dl_cos <= valid_delay[1] ? cosine_rounded : 12'd0;
      dl_sin <= valid_delay[1] ? sine_rounded : 12'd0;
      dl_valid <= valid_delay[1];
    end
  end

endmodule
