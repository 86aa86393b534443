// Carrier NCO: 48-bit phase accumulator with load and add, sine and cosine for the mixer
module carrier_nco (
  input  logic               clk,
  input  logic               rst_n,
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

  assign step_term = step ? freq : 48'd0;
  assign add_term = add_valid ? add_phase : 48'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 48'd0;
    end else if (load_abs) begin
      phase <= load_phase;
    end else begin
      phase <= phase + step_term + add_term;
    end
  end

  sincos u_sincos (
    .clk    (clk),
    .phase  (phase[47:38]),
    .cosine (cosine),
    .sine   (sine)
  );

endmodule
