// Core side of the register ring: applied settings, command pulses and the telemetry snapshot.
// A request from the ring node is applied at the next loop-sample boundary, with every held
// field taken in the same cycle, and the command pulses follow in the cycle after, together
// with the new values. A snapshot request loads every telemetry word in one cycle. Both
// handshakes are four-phase, so a ring reset reaches this side only as a request that falls.
// A core reset clears the telemetry words only once this side has seen the ring side of the
// crossing in reset, so the ring node never serves a word that the reset is clearing.
module config_regs #(
  parameter int BUTTERFLIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_side_rst_n,
  input  logic              test_enable,
  input  logic              boundary,

  input  logic              apply_request,
  input  logic [3:0]        apply_command,
  input  logic              held_mode_cruise,
  input  logic [17:0]       held_gains_wide,
  input  logic [17:0]       held_gains_cruise,
  input  logic [47:0]       held_center_freq,
  input  logic [47:0]       held_rate_base,
  input  logic [47:0]       held_rate_step,
  input  logic [4:0]        held_hypotheses,
  input  logic [16:0]       held_threshold,
  input  logic [31:0]       held_turn_ratio,
  input  logic [47:0]       held_ramp_rate,
  input  logic [47:0]       held_load_freq,
  input  logic [47:0]       held_load_rate,
  input  logic [47:0]       held_load_phase,
  output logic              apply_acknowledge,

  input  logic              snapshot_request,
  output logic              snapshot_acknowledge,
  output logic [14:0][31:0] snapshot_words,

  output logic              mode_cruise,
  output logic [5:0]        kp_wide,
  output logic [5:0]        kf_wide,
  output logic [5:0]        kr_wide,
  output logic [5:0]        kp_cruise,
  output logic [5:0]        kf_cruise,
  output logic [5:0]        kr_cruise,
  output logic [47:0]       center_freq,
  output logic [47:0]       rate_base,
  output logic [47:0]       rate_step,
  output logic [4:0]        hypotheses,
  output logic [16:0]       threshold,
  output logic [31:0]       turn_ratio,
  output logic [47:0]       ramp_rate,
  output logic [47:0]       load_freq,
  output logic [47:0]       load_rate,
  output logic [47:0]       load_phase,

  output logic              settings_applied,
  output logic              mode_change,
  output logic              state_load,
  output logic              acquisition_start,
  output logic              acquisition_abort,
  output logic              snapshot_take,

  input  logic [1:0]        sequencer_state,
  input  logic              clock_on_lo,
  input  logic [4:0]        hypotheses_done,
  input  logic              peak_found,
  input  logic [47:0]       loop_freq,
  input  logic [47:0]       loop_rate,
  input  logic [47:0]       nco_phase,
  input  logic [15:0]       phase_error_last,
  input  logic [15:0]       phase_error_worst,
  input  logic [9:0]        peak_bin,
  input  logic [3:0]        peak_hypothesis,
  input  logic [16:0]       peak_magnitude,
  input  logic [15:0]       fft_cycles,
  input  logic [16:0]       sweep_cycles,
  input  logic [7:0]        transport_worst,
  input  logic [15:0]       drops_gray,
  input  logic [15:0]       gaps,
  input  logic              loop_sample
);

  logic        apply_request_synced;
  logic        snapshot_request_synced;
  logic        apply_now;
  logic        clock_on_lo_synced;
  logic [15:0] drops_gray_synced;
  logic [15:0] drops;
  logic [31:0] loop_samples;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray;
    binary = binary ^ (binary >> 1);
    binary = binary ^ (binary >> 2);
    binary = binary ^ (binary >> 4);
    binary = binary ^ (binary >> 8);
    return binary;
  endfunction

  // Request synchronizers
  sync_cell #(.WIDTH(2)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({apply_request, snapshot_request}),
    .q     ({apply_request_synced, snapshot_request_synced})
  );

  // Apply handshake
  assign apply_now = apply_request_synced & !apply_acknowledge & boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_acknowledge <= 1'b0;
    end else if (apply_now) begin
      apply_acknowledge <= 1'b1;
    end else if (!apply_request_synced) begin
      apply_acknowledge <= 1'b0;
    end
  end

  // Settings clock
  logic clk_settings;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (apply_now),
    .test_enable (test_enable),
    .gated_clk   (clk_settings)
  );

  // Applied settings. mode_cruise is also the clock mux select, so a core reset asks for wide.
  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      mode_cruise <= 1'b0;
      kp_wide <= 6'd2;
      kf_wide <= 6'd13;
      kr_wide <= 6'd22;
      kp_cruise <= 6'd3;
      kf_cruise <= 6'd14;
      kr_cruise <= 6'd22;
      center_freq <= '0;
      rate_base <= '0;
      rate_step <= '0;
      hypotheses <= 5'(8 * BUTTERFLIES);
      threshold <= 17'h400;
      turn_ratio <= 32'h3420_6F34;
      ramp_rate <= '0;
    end else if (apply_now && apply_command[0]) begin
      mode_cruise <= held_mode_cruise;
      kp_wide <= held_gains_wide[5:0];
      kf_wide <= held_gains_wide[11:6];
      kr_wide <= held_gains_wide[17:12];
      kp_cruise <= held_gains_cruise[5:0];
      kf_cruise <= held_gains_cruise[11:6];
      kr_cruise <= held_gains_cruise[17:12];
      center_freq <= held_center_freq;
      rate_base <= held_rate_base;
      rate_step <= held_rate_step;
      hypotheses <= held_hypotheses;
      threshold <= held_threshold;
      turn_ratio <= held_turn_ratio;
      ramp_rate <= held_ramp_rate;
    end
  end

  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      load_freq <= '0;
      load_rate <= '0;
      load_phase <= '0;
    end else if (apply_now && apply_command[1] && !apply_command[3]) begin
      load_freq <= held_load_freq;
      load_rate <= held_load_rate;
      load_phase <= held_load_phase;
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_applied <= 1'b0;
      mode_change <= 1'b0;
      state_load <= 1'b0;
      acquisition_start <= 1'b0;
      acquisition_abort <= 1'b0;
    end else begin
      settings_applied <= apply_now & apply_command[0];
      mode_change <= apply_now & apply_command[0] & (held_mode_cruise != mode_cruise);
      state_load <= apply_now & apply_command[1] & !apply_command[3];
      acquisition_start <= apply_now & apply_command[2];
      acquisition_abort <= apply_now & apply_command[3];
    end
  end

  // Snapshot handshake. snapshot_take is high in the cycle that loads the words, so a peak
  // hold cleared by it loses no sample.
  assign snapshot_take = snapshot_request_synced & !snapshot_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_synced) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // Telemetry from other domains
  sync_cell u_sync_clock_on_lo (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clock_on_lo),
    .q     (clock_on_lo_synced)
  );

  sync_cell #(.WIDTH(16)) u_sync_drops (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drops_gray),
    .q     (drops_gray_synced)
  );

  // Gray to binary
  assign drops = gray_to_binary(drops_gray_synced);

  // Telemetry clear. The ring node reads the snapshot words until the core reset has passed
  // the ring side's reset synchronizer, two or three clk_ring edges after rst_core_n falls, so
  // the core reset only marks the words stale. They are cleared once the ring side's reset is
  // seen here through a synchronizer, while the ring side is still in reset: it enters reset at
  // least one clk_ring cycle after the fall and stays there at least one more, while the mux's
  // switch back to clk_hi takes about 103 ns and the synchronizer three clk_hi cycles. A ring
  // reset alone leaves the words as they are. The synchronizer has no reset, so that it
  // follows the ring side through a core reset.
  logic ring_side_rst_n_synced;
  logic telemetry_stale;
  logic telemetry_clear;

  sync_cell u_sync_ring_side (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_side_rst_n),
    .q     (ring_side_rst_n_synced)
  );

  assign telemetry_clear = telemetry_stale & !ring_side_rst_n_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      telemetry_stale <= 1'b1;
    end else if (telemetry_clear) begin
      telemetry_stale <= 1'b0;
    end
  end

  // Telemetry clock
  logic telemetry_enable;
  logic clk_telemetry;

  assign telemetry_enable = snapshot_take | loop_sample | telemetry_clear;

  clock_gate u_telemetry_gate (
    .clk         (clk),
    .enable      (telemetry_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_telemetry)
  );

  // Loop sample count
  always_ff @(posedge clk_telemetry or negedge rst_n) begin
    if (!rst_n) begin
      loop_samples <= '0;
    end else if (loop_sample) begin
      loop_samples <= loop_samples + 32'd1;
    end
  end

  // Snapshot words, indexed by register address less 0x20
  always_ff @(posedge clk_telemetry) begin
    if (telemetry_clear) begin
      snapshot_words <= '0;
    end else if (snapshot_take) begin
      snapshot_words[0] <= {22'd0, peak_found, hypotheses_done, mode_cruise, clock_on_lo_synced, sequencer_state};
      snapshot_words[1] <= loop_freq[31:0];
      snapshot_words[2] <= {16'd0, loop_freq[47:32]};
      snapshot_words[3] <= loop_rate[31:0];
      snapshot_words[4] <= {16'd0, loop_rate[47:32]};
      snapshot_words[5] <= nco_phase[31:0];
      snapshot_words[6] <= {16'd0, nco_phase[47:32]};
      snapshot_words[7] <= {phase_error_worst, phase_error_last};
      snapshot_words[8] <= {12'd0, peak_hypothesis, 6'd0, peak_bin};
      snapshot_words[9] <= {15'd0, peak_magnitude};
      snapshot_words[10] <= {16'd0, fft_cycles};
      snapshot_words[11] <= {15'd0, sweep_cycles};
      snapshot_words[12] <= {24'd0, transport_worst};
      snapshot_words[13] <= {gaps, drops};
      snapshot_words[14] <= loop_samples;
    end
  end

endmodule
