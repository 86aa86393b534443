// Strongest bin of one transform, from the last-stage result stream
module peak_search #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   clear,
  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0][9:0]  in_bin,
  input  logic [LANES-1:0][15:0] in_re,
  input  logic [LANES-1:0][15:0] in_im,
  output logic [9:0]             peak_bin,
  output logic [15:0]            peak_re,
  output logic [15:0]            peak_im,
  output logic [16:0]            peak_magnitude
);

  localparam int LEVELS = $clog2(LANES);

  typedef struct packed {
    logic        valid;
    logic [9:0]  bin;
    logic        negative_re;
    logic        negative_im;
    logic [15:0] abs_re;
    logic [15:0] abs_im;
  } sample_t;

  typedef struct packed {
    sample_t     sample;
    logic [16:0] magnitude;
  } candidate_t;

  // Pipeline clock
  // A result needs three more edges after it arrives to reach the running best, so an
  // ungated record of the last three arrivals holds the gate open until every valid bit
  // behind it has fallen again.
  logic       arrival;
  logic [2:0] arrivals;
  logic       peak_enable;
  logic       clk_peak;

  assign arrival = |in_valid;
  assign peak_enable = clear | arrival | (|arrivals);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrivals <= '0;
    end else begin
      arrivals <= {arrivals[1:0], arrival};
    end
  end

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_peak)
  );

  // Absolute values, kept as sign and magnitude to avoid carrying re and im, lanes 0 and 1
  sample_t [1:0] absolute;

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      absolute <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        absolute[lane].valid <= in_valid[lane];
        absolute[lane].bin <= in_bin[lane];
        absolute[lane].negative_re <= in_re[lane][15];
        absolute[lane].negative_im <= in_im[lane][15];
        absolute[lane].abs_re <= in_re[lane][15] ? 16'(-in_re[lane]) : in_re[lane];
        absolute[lane].abs_im <= in_im[lane][15] ? 16'(-in_im[lane]) : in_im[lane];
      end
    end
  end

  // Alpha-max-beta-min magnitude, lanes 0 and 1
  candidate_t [1:0] measured;

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      measured <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        measured[lane].sample <= absolute[lane];
        if (absolute[lane].abs_re > absolute[lane].abs_im) begin
          measured[lane].magnitude <= {1'b0, absolute[lane].abs_re} + {2'b0, absolute[lane].abs_im[15:1]};
        end else begin
          measured[lane].magnitude <= {1'b0, absolute[lane].abs_im} + {2'b0, absolute[lane].abs_re[15:1]};
        end
      end
    end
  end

  // Lanes 2 and 3, from the second butterfly, with a peak gate of their own on the same enable
  // As in the FFT engine, their registers are variables apart from those of lanes 0 and 1.
  candidate_t [LANES-1:0] entrants;

  if (LANES == 4) begin : g_second
    logic             clk_second;
    sample_t [1:0]    second_absolute;
    candidate_t [1:0] second_measured;

    clock_gate u_second_peak_gate (
      .clk         (clk),
      .enable      (peak_enable),
      .test_enable (test_enable),
      .gated_clk   (clk_second)
    );

    always_ff @(posedge clk_second or negedge rst_n) begin
      if (!rst_n) begin
        second_absolute <= '0;
      end else begin
        for (int lane = 0; lane < 2; lane++) begin
          second_absolute[lane].valid <= in_valid[lane + 2];
          second_absolute[lane].bin <= in_bin[lane + 2];
          second_absolute[lane].negative_re <= in_re[lane + 2][15];
          second_absolute[lane].negative_im <= in_im[lane + 2][15];
          second_absolute[lane].abs_re <= in_re[lane + 2][15] ? 16'(-in_re[lane + 2]) : in_re[lane + 2];
          second_absolute[lane].abs_im <= in_im[lane + 2][15] ? 16'(-in_im[lane + 2]) : in_im[lane + 2];
        end
      end
    end

    always_ff @(posedge clk_second or negedge rst_n) begin
      if (!rst_n) begin
        second_measured <= '0;
      end else begin
        for (int lane = 0; lane < 2; lane++) begin
          second_measured[lane].sample <= second_absolute[lane];
          if (second_absolute[lane].abs_re > second_absolute[lane].abs_im) begin
            second_measured[lane].magnitude <= {1'b0, second_absolute[lane].abs_re} + {2'b0, second_absolute[lane].abs_im[15:1]};
          end else begin
            second_measured[lane].magnitude <= {1'b0, second_absolute[lane].abs_im} + {2'b0, second_absolute[lane].abs_re[15:1]};
          end
        end
      end
    end

    assign entrants = {second_measured, measured};
  end else begin : g_first
    assign entrants = measured;
  end

  // Lane tournament, the lower lane wins a tie
  candidate_t [LEVELS:0][LANES-1:0] round;

  always_comb begin
    round = '0;
    round[0] = entrants;
    for (int level = 0; level < LEVELS; level++) begin
      for (int pair = 0; pair < (LANES >> (level + 1)); pair++) begin
        if (round[level][2 * pair + 1].sample.valid && (!round[level][2 * pair].sample.valid || round[level][2 * pair + 1].magnitude > round[level][2 * pair].magnitude)) begin
          round[level + 1][pair] = round[level][2 * pair + 1];
        end else begin
          round[level + 1][pair] = round[level][2 * pair];
        end
      end
    end
  end

  candidate_t winner;

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      winner <= '0;
    end else begin
      winner <= round[LEVELS][0];
    end
  end

  // Running best, strictly greater replaces
  candidate_t best;

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
    end else if (clear) begin
      best.sample.valid <= 1'b0;
    end else if (winner.sample.valid && (!best.sample.valid || winner.magnitude > best.magnitude)) begin
      best <= winner;
    end
  end

  assign peak_bin = best.sample.bin;
  assign peak_re = best.sample.negative_re ? 16'(-best.sample.abs_re) : best.sample.abs_re;
  assign peak_im = best.sample.negative_im ? 16'(-best.sample.abs_im) : best.sample.abs_im;
  assign peak_magnitude = best.magnitude;

endmodule
