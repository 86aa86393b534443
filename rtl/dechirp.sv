// Dechirp of the captured block for one rate hypothesis.
// Each cycle we read word c of both capture buffers and rotate them by -phi(c) and
// -phi(c + 512), which two second-order phase generators provide, then write both
// results to the FFT engine's load port at bit-reversed addresses, 512 cycles in all.
// After reset the sequencer runs it once in fill mode, where generator A steps one
// table entry per cycle and its cosine and sine go to the twiddle table instead.
module dechirp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        fill,
  input  logic [47:0] rate,
  output logic        busy,
  output logic        done,
  output logic        capture_read_enable,
  output logic [8:0]  capture_read_addr,
  input  logic [31:0] capture0_read_data,
  input  logic [31:0] capture1_read_data,
  output logic        load_valid,
  output logic [9:0]  load_addr0,
  output logic [9:0]  load_addr1,
  output logic [31:0] load_data0,
  output logic [31:0] load_data1,
  output logic        tw_fill_valid,
  output logic [7:0]  tw_fill_addr,
  output logic [31:0] tw_fill_data
);

  logic        running;
  logic        start_delayed;
  logic        fill_mode;
  logic [8:0]  count;
  logic [8:0]  last_count;
  logic        phase_valid;
  logic        read_valid;
  logic        product_valid;
  logic [8:0]  out_count;
  logic        last_out;

  logic [47:0] half_rate;
  logic [47:0] phase_a;
  logic [47:0] phase_b;
  logic [47:0] step_a;
  logic [47:0] step_b;

  logic signed [15:0] cos_a;
  logic signed [15:0] sin_a;
  logic signed [15:0] cos_b;
  logic signed [15:0] sin_b;
  logic        [31:0] sample_a;
  logic        [31:0] sample_b;

  logic signed [23:0] a_i_cos_hi;
  logic signed [23:0] a_i_cos_lo;
  logic signed [23:0] a_q_sin_hi;
  logic signed [23:0] a_q_sin_lo;
  logic signed [23:0] a_q_cos_hi;
  logic signed [23:0] a_q_cos_lo;
  logic signed [23:0] a_i_sin_hi;
  logic signed [23:0] a_i_sin_lo;
  logic signed [23:0] b_i_cos_hi;
  logic signed [23:0] b_i_cos_lo;
  logic signed [23:0] b_q_sin_hi;
  logic signed [23:0] b_q_sin_lo;
  logic signed [23:0] b_q_cos_hi;
  logic signed [23:0] b_q_cos_lo;
  logic signed [23:0] b_i_sin_hi;
  logic signed [23:0] b_i_sin_lo;

  logic [15:0] re_a;
  logic [15:0] im_a;
  logic [15:0] re_b;
  logic [15:0] im_b;

  // x * y taken as two 16 x 8 halves of y, so the multiply spans two stages
  function automatic logic signed [23:0] times_high(input logic signed [15:0] x, input logic signed [7:0] high);
    return 24'(x * high);
  endfunction

  function automatic logic signed [23:0] times_low(input logic signed [15:0] x, input logic [7:0] low);
    logic signed [8:0] extended;
    extended = {1'b0, low};
    return 24'(x * extended);
  endfunction

  // (p + q) >>> 15 rounded half up and saturated, p and q given as halves
  function automatic logic [15:0] combine(input logic signed [23:0] p_high, input logic signed [23:0] p_low,
                                          input logic signed [23:0] q_high, input logic signed [23:0] q_low,
                                          input logic subtract);
    logic signed [32:0] sum;
    logic signed [17:0] scaled;
    if (subtract) begin
      sum = (33'(p_high) <<< 8) + 33'(p_low) - (33'(q_high) <<< 8) - 33'(q_low) + 33'(1 << 14);
    end else begin
      sum = (33'(p_high) <<< 8) + 33'(p_low) + (33'(q_high) <<< 8) + 33'(q_low) + 33'(1 << 14);
    end
    scaled = 18'(sum >>> 15);
    if (scaled > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (scaled < -18'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // Pass control
  assign last_count = fill_mode ? 9'd255 : 9'd511;
  assign last_out = out_count == last_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fill_mode <= 1'b0;
      capture_read_enable <= 1'b0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      fill_mode <= fill;
      capture_read_enable <= !fill;
      count <= '0;
    end else if (running) begin
      count <= count + 9'd1;
      if (count == last_count) begin
        running <= 1'b0;
        capture_read_enable <= 1'b0;
      end
    end
  end

  assign capture_read_addr = count;

  // The macro takes the address one edge after capture_read_addr changes, and the
  // data reach sample_a one edge later, so the generators run one cycle behind count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      phase_valid <= 1'b0;
      read_valid <= 1'b0;
      product_valid <= 1'b0;
      load_valid <= 1'b0;
      tw_fill_valid <= 1'b0;
      out_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      start_delayed <= start;
      phase_valid <= running;
      read_valid <= phase_valid && !fill_mode;
      tw_fill_valid <= phase_valid && fill_mode;
      product_valid <= read_valid;
      load_valid <= product_valid;
      done <= (load_valid || tw_fill_valid) && last_out;
      if (start) begin
        out_count <= '0;
      end else if (load_valid || tw_fill_valid) begin
        out_count <= out_count + 9'd1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if ((load_valid || tw_fill_valid) && last_out) begin
        busy <= 1'b0;
      end
    end
  end

  // Datapath clock
  // The phase generators, products and output words are used only while busy, which
  // rises on the start edge and falls after the last output word.
  logic dechirp_enable;
  logic clk_dechirp;

  assign dechirp_enable = start | busy;

  clock_gate u_dechirp_gate (
    .clk         (clk),
    .enable      (dechirp_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_dechirp)
  );

  // Phase generators
  assign half_rate = {rate[47], rate[47:1]};

  always_ff @(posedge clk_dechirp) begin
    if (start_delayed) begin
      phase_a <= '0;
      step_a <= fill_mode ? 48'd1 << 38 : half_rate;
      phase_b <= {rate[30:0], 17'd0};
      step_b <= half_rate + {rate[38:0], 9'd0};
    end else if (phase_valid) begin
      phase_a <= phase_a + step_a;
      phase_b <= phase_b + step_b;
      step_a <= step_a + rate;
      step_b <= step_b + rate;
    end
  end

  sincos u_sincos_a (
    .clk   (clk_dechirp),
    .phase (phase_a[47:38]),
    .cosine(cos_a),
    .sine  (sin_a)
  );

  sincos u_sincos_b (
    .clk   (clk_dechirp),
    .phase (phase_b[47:38]),
    .cosine(cos_b),
    .sine  (sin_b)
  );

  // Read data registered at the macro pins
  always_ff @(posedge clk_dechirp) begin
    sample_a <= capture0_read_data;
    sample_b <= capture1_read_data;
  end

  // Multiply, first stage
  always_ff @(posedge clk_dechirp) begin
    a_i_cos_hi <= times_high(sample_a[31:16], cos_a[15:8]);
    a_i_cos_lo <= times_low(sample_a[31:16], cos_a[7:0]);
    a_q_sin_hi <= times_high(sample_a[15:0], sin_a[15:8]);
    a_q_sin_lo <= times_low(sample_a[15:0], sin_a[7:0]);
    a_q_cos_hi <= times_high(sample_a[15:0], cos_a[15:8]);
    a_q_cos_lo <= times_low(sample_a[15:0], cos_a[7:0]);
    a_i_sin_hi <= times_high(sample_a[31:16], sin_a[15:8]);
    a_i_sin_lo <= times_low(sample_a[31:16], sin_a[7:0]);
    b_i_cos_hi <= times_high(sample_b[31:16], cos_b[15:8]);
    b_i_cos_lo <= times_low(sample_b[31:16], cos_b[7:0]);
    b_q_sin_hi <= times_high(sample_b[15:0], sin_b[15:8]);
    b_q_sin_lo <= times_low(sample_b[15:0], sin_b[7:0]);
    b_q_cos_hi <= times_high(sample_b[15:0], cos_b[15:8]);
    b_q_cos_lo <= times_low(sample_b[15:0], cos_b[7:0]);
    b_i_sin_hi <= times_high(sample_b[31:16], sin_b[15:8]);
    b_i_sin_lo <= times_low(sample_b[31:16], sin_b[7:0]);
  end

  // Multiply, second stage and rounding
  assign re_a = combine(a_i_cos_hi, a_i_cos_lo, a_q_sin_hi, a_q_sin_lo, 1'b0);
  assign im_a = combine(a_q_cos_hi, a_q_cos_lo, a_i_sin_hi, a_i_sin_lo, 1'b1);
  assign re_b = combine(b_i_cos_hi, b_i_cos_lo, b_q_sin_hi, b_q_sin_lo, 1'b0);
  assign im_b = combine(b_q_cos_hi, b_q_cos_lo, b_i_sin_hi, b_i_sin_lo, 1'b1);

  always_ff @(posedge clk_dechirp) begin
    if (product_valid) begin
      load_data0 <= {re_a, im_a};
      load_data1 <= {re_b, im_b};
    end
  end

  // Sample c goes to bitrev10(c) and c + 512 to the same address with bit 0 set
  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      load_addr0[9 - bit_index] = out_count[bit_index];
    end
    load_addr0[0] = 1'b0;
  end

  assign load_addr1 = {load_addr0[9:1], 1'b1};
  assign tw_fill_addr = out_count[7:0];
  assign tw_fill_data = {cos_a, sin_a};

endmodule
