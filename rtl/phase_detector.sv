// Phase detector for the carrier loop and the sequencer's peak bin.
// A CORDIC in vectoring mode turns (i, q) into phase and magnitude, two
// iterations per cycle after a half-turn pre-rotation into the right half plane.
// The result leaves exactly ten cycles after the sample was presented. The
// sequencer's input wins when both are valid, and out_seq tells the results apart.
module phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               squash,
  input  logic               valid,
  input  logic signed [15:0] i,
  input  logic signed [15:0] q,
  input  logic               seq_valid,
  input  logic signed [15:0] seq_i,
  input  logic signed [15:0] seq_q,
  output logic               out_valid,
  output logic               out_seq,
  output logic signed [15:0] phase,
  output logic        [15:0] magnitude
);

  localparam int STAGES = 8;
  localparam int WIDTH = 21;

  // atan(2^-k) in turns x 2^20
  localparam logic [19:0] ATAN [0:15] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  // Packed, so that bit k is stage k in every tool. Read as an unpacked array
  // with a reset, it can become one vector with stage 0 at the top bit, and the
  // register-by-register comparison with the netlist then pairs the stages in
  // reverse.
  logic [STAGES:0]         stage_valid;
  logic                    stage_seq   [0:STAGES];
  logic signed [WIDTH-1:0] stage_x     [0:STAGES];
  logic signed [WIDTH-1:0] stage_y     [0:STAGES];
  logic        [19:0]      stage_z     [0:STAGES];

  // CORDIC clock
  // The valids stay on clk and open the gate for every stage that holds a sample.
  logic cordic_enable;
  logic clk_cordic;

  assign cordic_enable = valid | seq_valid | (|stage_valid);

  clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (cordic_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_cordic)
  );

  // source select and pre-rotation
  logic signed [15:0]      select_i;
  logic signed [15:0]      select_q;
  logic signed [WIDTH-1:0] scaled_i;
  logic signed [WIDTH-1:0] scaled_q;

  assign select_i = seq_valid ? seq_i : i;
  assign select_q = seq_valid ? seq_q : q;
  assign scaled_i = WIDTH'(select_i) <<< 2;
  assign scaled_q = WIDTH'(select_q) <<< 2;

  always_ff @(posedge clk_cordic) begin
    if (select_i[15]) begin
      stage_x[0] <= -scaled_i;
      stage_y[0] <= -scaled_q;
      stage_z[0] <= 20'h80000;
    end else begin
      stage_x[0] <= scaled_i;
      stage_y[0] <= scaled_q;
      stage_z[0] <= 20'h00000;
    end
    stage_seq[0] <= seq_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= (valid | seq_valid) & ~squash;
    end
  end

  // iterations 2s and 2s+1
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic signed [WIDTH-1:0] middle_x;
    logic signed [WIDTH-1:0] middle_y;
    logic        [19:0]      middle_z;
    logic signed [WIDTH-1:0] next_x;
    logic signed [WIDTH-1:0] next_y;
    logic        [19:0]      next_z;

    always_comb begin
      if (!stage_y[stage][WIDTH-1]) begin
        middle_x = stage_x[stage] + (stage_y[stage] >>> FIRST);
        middle_y = stage_y[stage] - (stage_x[stage] >>> FIRST);
        middle_z = stage_z[stage] + ATAN[FIRST];
      end else begin
        middle_x = stage_x[stage] - (stage_y[stage] >>> FIRST);
        middle_y = stage_y[stage] + (stage_x[stage] >>> FIRST);
        middle_z = stage_z[stage] - ATAN[FIRST];
      end

      if (!middle_y[WIDTH-1]) begin
        next_x = middle_x + (middle_y >>> SECOND);
        next_y = middle_y - (middle_x >>> SECOND);
        next_z = middle_z + ATAN[SECOND];
      end else begin
        next_x = middle_x - (middle_y >>> SECOND);
        next_y = middle_y + (middle_x >>> SECOND);
        next_z = middle_z - ATAN[SECOND];
      end
    end

    always_ff @(posedge clk_cordic) begin
      stage_x[stage+1] <= next_x;
      stage_y[stage+1] <= next_y;
      stage_z[stage+1] <= next_z;
      stage_seq[stage+1] <= stage_seq[stage];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage+1] <= 1'b0;
      end else begin
        stage_valid[stage+1] <= stage_valid[stage] & ~squash;
      end
    end
  end

  // rounding to 16 bits of angle
  logic [19:0] rounded_z;
  logic        unused_bits;

  assign rounded_z = stage_z[STAGES] + 20'd8;
  assign unused_bits = ^{rounded_z[3:0], stage_x[STAGES][WIDTH-1:19], stage_x[STAGES][2:0]};

  always_ff @(posedge clk_cordic) begin
    phase <= rounded_z[19:4];
    magnitude <= stage_x[STAGES][18:3];
    out_seq <= stage_seq[STAGES];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES] & ~squash;
    end
  end

endmodule
