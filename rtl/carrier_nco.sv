// Carrier NCO: 48-bit phase accumulator with load and add, sine and cosine for the mixer
module carrier_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               step,
  input  logic        [47:0] freq,
  input  logic               add_valid,
  input  logic        [47:0] add_phase,
  input  logic               load_abs,
  input  logic        [47:0] load_phase,
  output logic        [47:0] phase,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [47:0] step_term;
  logic [47:0] add_term;
  logic        nco_enable;
  logic        clk_nco;

  // Phase clock
  // The lookup now loads only when the phase does. The mixer reads it only in the cycle
  // after a step, where it holds the same value as when it loaded on every edge.
  assign nco_enable = step | add_valid | load_abs;

  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (nco_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_nco)
  );

  assign step_term = step ? freq : 48'd0;
  assign add_term = add_valid ? add_phase : 48'd0;

  always_ff @(posedge clk_nco or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 48'd0;
    end else if (load_abs) begin
      phase <= load_phase;
    end else begin
      phase <= phase + step_term + add_term;
    end
  end

  sincos u_sincos (
    .clk    (clk_nco),
    .phase  (phase[47:38]),
    .cosine (cosine),
    .sine   (sine)
  );

endmodule
