// Third-order carrier loop filter with rate aiding.
// Each phase error is scaled by three per-mode right shifts into a phase kick
// for the NCO, a frequency step and a rate step. The frequency integrator here
// is the only frequency register of the loop, and a load writes it and the rate
// integrator in one cycle while dropping the errors in flight. The rate is per
// loop sample, so it doubles on a switch to cruise and halves on a switch back.
module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               enable,
  input  logic               cruise,
  input  logic        [5:0]  kp_wide,
  input  logic        [5:0]  kf_wide,
  input  logic        [5:0]  kr_wide,
  input  logic        [5:0]  kp_cruise,
  input  logic        [5:0]  kf_cruise,
  input  logic        [5:0]  kr_cruise,
  input  logic               err_valid,
  input  logic signed [15:0] err,
  input  logic               transport_start,
  input  logic               squash,
  input  logic               load,
  input  logic        [47:0] load_freq,
  input  logic        [47:0] load_rate,
  input  logic               snapshot,
  output logic        [47:0] freq,
  output logic        [47:0] rate,
  output logic               kick_valid,
  output logic        [47:0] kick,
  output logic signed [15:0] err_last,
  output logic        [15:0] err_worst,
  output logic        [7:0]  transport_worst
);

  // error input
  logic               error_valid;
  logic signed [15:0] error;
  logic               error_take;

  assign error_take = err_valid & enable & ~load;

  // Filter clock
  // The gate opens for an error in flight, a load, a snapshot, a mode change that the
  // rate integrator has not applied yet, and the transport count. The valids, the
  // transport flag and the applied mode stay on clk.
  logic               step_valid;
  logic               cruise_applied;
  logic               transport_busy;
  logic               filter_enable;
  logic               clk_filter;

  assign filter_enable = error_take | error_valid | step_valid | load | snapshot | (cruise ^ cruise_applied) | transport_busy | transport_start;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_filter)
  );

  always_ff @(posedge clk_filter) begin
    if (error_take) begin
      error <= err;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_take;
    end
  end

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      err_last <= 16'sd0;
    end else if (error_take) begin
      err_last <= err;
    end
  end

  // worst error since the last snapshot
  logic [15:0] error_magnitude;

  assign error_magnitude = !error_valid ? 16'd0 : error[15] ? 16'(-error) : error;

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      err_worst <= 16'd0;
    end else if (snapshot || error_magnitude > err_worst) begin
      err_worst <= error_magnitude;
    end
  end

  // gain shifts
  logic        [5:0]  kp;
  logic        [5:0]  kf;
  logic        [5:0]  kr;
  logic signed [47:0] error_wide;
  logic signed [47:0] freq_step;
  logic signed [47:0] rate_step;

  assign kp = cruise ? kp_cruise : kp_wide;
  assign kf = cruise ? kf_cruise : kf_wide;
  assign kr = cruise ? kr_cruise : kr_wide;
  assign error_wide = {error, 32'd0};

  always_ff @(posedge clk_filter) begin
    kick <= 48'(error_wide >>> kp);
    freq_step <= error_wide >>> kf;
    rate_step <= error_wide >>> kr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= error_valid & ~load;
    end
  end

  assign kick_valid = step_valid & ~load;

  // integrators
  logic               update;
  logic signed [47:0] rate_sum;
  logic        [47:0] rate_next;

  assign update = step_valid & ~load;
  assign rate_sum = update ? rate + rate_step : rate;

  always_comb begin
    if (cruise & ~cruise_applied) begin
      rate_next = rate_sum << 1;
    end else if (~cruise & cruise_applied) begin
      rate_next = rate_sum >>> 1;
    end else begin
      rate_next = rate_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cruise_applied <= 1'b0;
    end else begin
      cruise_applied <= cruise;
    end
  end

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 48'd0;
      rate <= 48'd0;
    end else if (load) begin
      freq <= load_freq;
      rate <= load_rate;
    end else begin
      rate <= rate_next;
      if (update) begin
        freq <= freq + freq_step + rate;
      end
    end
  end

  // transport delay from the phase detector input to the frequency update
  // A squash of the phase detector drops the sample being timed, so it ends the count.
  logic [7:0] transport_count;
  logic [7:0] transport_total;

  assign transport_total = transport_count == 8'hff ? 8'hff : transport_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_busy <= 1'b0;
    end else if (load | squash | ~enable) begin
      transport_busy <= 1'b0;
    end else if (transport_busy & update) begin
      transport_busy <= 1'b0;
    end else if (transport_start) begin
      transport_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      transport_count <= 8'd0;
      transport_worst <= 8'd0;
    end else if (enable & ~load) begin
      if (transport_busy & update) begin
        if (transport_total > transport_worst) begin
          transport_worst <= transport_total;
        end
      end else if (transport_busy) begin
        transport_count <= transport_total;
      end else if (transport_start) begin
        transport_count <= 8'd1;
      end
    end
  end

endmodule
