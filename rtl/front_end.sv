// Carrier mixer and CIC decimator in front of the phase detector.
// Every FIFO sample is popped at once, steps the NCO and meets the cosine and
// sine of the phase before that step one cycle later, so one sample per cycle
// is sustained. A three-stage CIC decimates by 16 (wide) or 32 (cruise) with
// unity gain. A flush empties the pipeline and hides the next three outputs,
// which still count as boundaries.
module front_end (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               cruise,
  input  logic               flush,
  input  logic               fifo_valid,
  input  logic        [24:0] fifo_data,
  output logic               fifo_pop,
  output logic               nco_step,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic               loop_valid,
  output logic signed [15:0] loop_i,
  output logic signed [15:0] loop_q,
  output logic               boundary,
  output logic        [15:0] gaps
);

  localparam int CIC_WIDTH = 31;
  localparam logic [1:0] WITHHOLD = 2'd3;
  localparam logic [6:0] IDLE_LAST = 7'd127;

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // pop and NCO step
  logic              sample_valid;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  assign fifo_pop = fifo_valid;
  assign nco_step = fifo_valid;

  always_ff @(posedge clk) begin
    if (fifo_valid) begin
      sample_i <= fifo_data[23:12];
      sample_q <= fifo_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      gaps <= 16'd0;
    end else begin
      sample_valid <= fifo_valid & ~flush;
      if (fifo_valid & fifo_data[24]) begin
        gaps <= gaps + 16'd1;
      end
    end
  end

  // mixer, first stage: products of the sample halves
  logic signed [5:0]  i_high;
  logic signed [5:0]  q_high;
  logic signed [6:0]  i_low;
  logic signed [6:0]  q_low;
  logic signed [23:0] product_ih_next;
  logic signed [23:0] product_il_next;
  logic signed [23:0] product_qh_next;
  logic signed [23:0] product_ql_next;
  logic signed [23:0] product_ih;
  logic signed [23:0] product_il;
  logic signed [23:0] product_qh;
  logic signed [23:0] product_ql;
  logic               product_valid;

  assign i_high = sample_i[11:6];
  assign q_high = sample_q[11:6];
  assign i_low = {1'b0, sample_i[5:0]};
  assign q_low = {1'b0, sample_q[5:0]};

  assign product_ih_next = 24'(i_high) * 24'(cosine) + 24'(q_high) * 24'(sine);
  assign product_il_next = 24'(i_low) * 24'(cosine) + 24'(q_low) * 24'(sine);
  assign product_qh_next = 24'(q_high) * 24'(cosine) - 24'(i_high) * 24'(sine);
  assign product_ql_next = 24'(q_low) * 24'(cosine) - 24'(i_low) * 24'(sine);

  always_ff @(posedge clk) begin
    product_ih <= product_ih_next;
    product_il <= product_il_next;
    product_qh <= product_qh_next;
    product_ql <= product_ql_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid & ~flush;
    end
  end

  // mixer, second stage: sum, round and saturate
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  logic signed [15:0] mixed_i;
  logic signed [15:0] mixed_q;
  logic               mixed_valid;

  assign sum_i = (30'(product_ih) <<< 6) + 30'(product_il) + 30'sd2048;
  assign sum_q = (30'(product_qh) <<< 6) + 30'(product_ql) + 30'sd2048;

  always_ff @(posedge clk) begin
    mixed_i <= saturate(20'(sum_i >>> 12));
    mixed_q <= saturate(20'(sum_q >>> 12));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_valid <= 1'b0;
    end else begin
      mixed_valid <= product_valid & ~flush;
    end
  end

  // integrators and decimation
  logic signed [CIC_WIDTH-1:0] integrator_i [0:2];
  logic signed [CIC_WIDTH-1:0] integrator_q [0:2];
  logic        [4:0]           count;
  logic        [4:0]           count_last;
  logic signed [CIC_WIDTH-1:0] decimated_i;
  logic signed [CIC_WIDTH-1:0] decimated_q;
  logic                        decimated_valid;

  assign count_last = cruise ? 5'd31 : 5'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        integrator_i[index] <= '0;
        integrator_q[index] <= '0;
      end
      count <= 5'd0;
      decimated_valid <= 1'b0;
    end else if (flush) begin
      for (int index = 0; index < 3; index++) begin
        integrator_i[index] <= '0;
        integrator_q[index] <= '0;
      end
      count <= 5'd0;
      decimated_valid <= 1'b0;
    end else if (mixed_valid) begin
      integrator_i[0] <= integrator_i[0] + CIC_WIDTH'(mixed_i);
      integrator_i[1] <= integrator_i[1] + integrator_i[0];
      integrator_i[2] <= integrator_i[2] + integrator_i[1];
      integrator_q[0] <= integrator_q[0] + CIC_WIDTH'(mixed_q);
      integrator_q[1] <= integrator_q[1] + integrator_q[0];
      integrator_q[2] <= integrator_q[2] + integrator_q[1];
      decimated_valid <= count == count_last;
      if (count == count_last) begin
        count <= 5'd0;
      end else begin
        count <= count + 5'd1;
      end
    end else begin
      decimated_valid <= 1'b0;
    end
  end

  // combs, one per cycle
  // Stage inputs and comb registers are kept in separate arrays, so that each
  // register of the RTL has a name of its own for the register-by-register
  // comparison with the netlist.
  logic                        stage_valid [0:2];
  logic signed [CIC_WIDTH-1:0] stage_i     [0:2];
  logic signed [CIC_WIDTH-1:0] stage_q     [0:2];
  logic                        comb_valid  [1:3];
  logic signed [CIC_WIDTH-1:0] comb_i      [1:3];
  logic signed [CIC_WIDTH-1:0] comb_q      [1:3];
  logic signed [CIC_WIDTH-1:0] delay_i     [0:2];
  logic signed [CIC_WIDTH-1:0] delay_q     [0:2];

  assign stage_valid[0] = decimated_valid;
  assign stage_i[0] = decimated_i;
  assign stage_q[0] = decimated_q;

  for (genvar stage = 1; stage < 3; stage++) begin : g_stage_input
    assign stage_valid[stage] = comb_valid[stage];
    assign stage_i[stage] = comb_i[stage];
    assign stage_q[stage] = comb_q[stage];
  end

  // Decimated rate clock
  // The combs, their delays and the output words load only on a decimated sample or a
  // flush. We open the gate from the integrator count and the valids, which stay on clk.
  logic decimate;
  logic comb_enable;
  logic clk_comb;

  assign decimate = mixed_valid && count == count_last;
  assign comb_enable = decimate | decimated_valid | comb_valid[1] | comb_valid[2] | comb_valid[3] | flush;

  clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (comb_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_comb)
  );

  always_ff @(posedge clk_comb) begin
    if (decimate) begin
      decimated_i <= integrator_i[2];
      decimated_q <= integrator_q[2];
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_comb
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        comb_valid[stage+1] <= 1'b0;
      end else if (flush) begin
        comb_valid[stage+1] <= 1'b0;
      end else begin
        comb_valid[stage+1] <= stage_valid[stage];
      end
    end

    always_ff @(posedge clk_comb or negedge rst_n) begin
      if (!rst_n) begin
        delay_i[stage] <= '0;
        delay_q[stage] <= '0;
      end else if (flush) begin
        delay_i[stage] <= '0;
        delay_q[stage] <= '0;
      end else if (stage_valid[stage]) begin
        delay_i[stage] <= stage_i[stage];
        delay_q[stage] <= stage_q[stage];
      end
    end

    always_ff @(posedge clk_comb) begin
      if (stage_valid[stage]) begin
        comb_i[stage+1] <= stage_i[stage] - delay_i[stage];
        comb_q[stage+1] <= stage_q[stage] - delay_q[stage];
      end
    end
  end

  // output shift, withhold and boundary
  logic signed [31:0] rounded_i;
  logic signed [31:0] rounded_q;
  logic signed [19:0] shifted_i;
  logic signed [19:0] shifted_q;
  logic        [1:0]  withhold;
  logic        [6:0]  idle;

  assign rounded_i = 32'(comb_i[3]) + (cruise ? 32'sd16384 : 32'sd2048);
  assign rounded_q = 32'(comb_q[3]) + (cruise ? 32'sd16384 : 32'sd2048);
  assign shifted_i = cruise ? 20'(rounded_i >>> 15) : 20'(rounded_i >>> 12);
  assign shifted_q = cruise ? 20'(rounded_q >>> 15) : 20'(rounded_q >>> 12);

  always_ff @(posedge clk_comb or negedge rst_n) begin
    if (!rst_n) begin
      loop_i <= 16'sd0;
      loop_q <= 16'sd0;
    end else if (comb_valid[3] && !flush) begin
      loop_i <= saturate(shifted_i);
      loop_q <= saturate(shifted_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      boundary <= 1'b0;
      withhold <= WITHHOLD;
      idle <= 7'd0;
    end else if (flush) begin
      loop_valid <= 1'b0;
      boundary <= 1'b0;
      withhold <= WITHHOLD;
      idle <= 7'd0;
    end else if (comb_valid[3]) begin
      loop_valid <= withhold == 2'd0;
      boundary <= 1'b1;
      idle <= 7'd0;
      if (withhold != 2'd0) begin
        withhold <= withhold - 2'd1;
      end
    end else begin
      loop_valid <= 1'b0;
      boundary <= idle == IDLE_LAST;
      idle <= idle + 7'd1;
    end
  end

endmodule
