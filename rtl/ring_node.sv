// Register ring node: frame forwarding, staging registers and the ring side of both crossings.
// Every byte passes through a pin register and an output register, so it leaves exactly two
// cycles after it arrives. A frame that arrives with hop count 0 is served: its status is decided
// when byte 1 is in the pin register, a read replaces bytes 3 to 6 with the register value, and
// an acknowledged write takes effect with byte 6. APPLY copies the staging registers into held
// registers and raises a level request to the core, and SNAPSHOT asks the core for telemetry.
module ring_node #(
  parameter int BUTTERFLIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              crossing_rst_n,
  input  logic [7:0]        ring_in_data,
  input  logic              ring_in_valid,
  input  logic              ring_in_sof,
  output logic [7:0]        ring_out_data,
  output logic              ring_out_valid,
  output logic              ring_out_sof,
  output logic              apply_request,
  output logic [3:0]        apply_command,
  output logic              held_mode_cruise,
  output logic [17:0]       held_gains_wide,
  output logic [17:0]       held_gains_cruise,
  output logic [47:0]       held_center_freq,
  output logic [47:0]       held_rate_base,
  output logic [47:0]       held_rate_step,
  output logic [4:0]        held_hypotheses,
  output logic [16:0]       held_threshold,
  output logic [31:0]       held_turn_ratio,
  output logic [47:0]       held_ramp_rate,
  output logic [47:0]       held_load_freq,
  output logic [47:0]       held_load_rate,
  output logic [47:0]       held_load_phase,
  input  logic              apply_acknowledge,
  output logic              snapshot_request,
  input  logic              snapshot_acknowledge,
  input  logic [14:0][31:0] snapshot_words
);

  // Register addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_APPLY = 7'h02;
  localparam logic [6:0] ADDR_SNAPSHOT = 7'h03;
  localparam logic [6:0] ADDR_MODE = 7'h04;
  localparam logic [6:0] ADDR_GAINS_WIDE = 7'h05;
  localparam logic [6:0] ADDR_GAINS_CRUISE = 7'h06;
  localparam logic [6:0] ADDR_CENTER_FREQ_LO = 7'h08;
  localparam logic [6:0] ADDR_CENTER_FREQ_HI = 7'h09;
  localparam logic [6:0] ADDR_RATE_BASE_LO = 7'h0A;
  localparam logic [6:0] ADDR_RATE_BASE_HI = 7'h0B;
  localparam logic [6:0] ADDR_RATE_STEP_LO = 7'h0C;
  localparam logic [6:0] ADDR_RATE_STEP_HI = 7'h0D;
  localparam logic [6:0] ADDR_HYPOTHESES = 7'h0E;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h0F;
  localparam logic [6:0] ADDR_TURN_RATIO = 7'h10;
  localparam logic [6:0] ADDR_RAMP_RATE_LO = 7'h11;
  localparam logic [6:0] ADDR_RAMP_RATE_HI = 7'h12;
  localparam logic [6:0] ADDR_LOAD_FREQ_LO = 7'h14;
  localparam logic [6:0] ADDR_LOAD_FREQ_HI = 7'h15;
  localparam logic [6:0] ADDR_LOAD_RATE_LO = 7'h16;
  localparam logic [6:0] ADDR_LOAD_RATE_HI = 7'h17;
  localparam logic [6:0] ADDR_LOAD_PHASE_LO = 7'h18;
  localparam logic [6:0] ADDR_LOAD_PHASE_HI = 7'h19;
  localparam logic [6:0] ADDR_STATUS = 7'h20;
  localparam logic [6:0] ADDR_LOOP_SAMPLES = 7'h2E;

  localparam logic [31:0] IDENTITY = 32'h4C54_4200 + 32'(BUTTERFLIES);

  // Status codes
  localparam logic [1:0] STATUS_ACK = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Byte position 7 means outside a frame
  localparam logic [2:0] OUTSIDE = 3'd7;

  logic [7:0]  in_data;
  logic        in_valid;
  logic        in_sof;
  logic [2:0]  next_position;
  logic [2:0]  position;
  logic        serving;
  logic        frame_write;
  logic [6:0]  address;
  logic [1:0]  status;
  logic [31:0] read_value;
  logic [23:0] write_data;
  logic [7:0]  byte_out;

  logic        decide;
  logic [6:0]  decode_address;
  logic        known;
  logic        read_only;
  logic        pending;
  logic [1:0]  decision;
  logic [31:0] lookup;
  logic        reply;
  logic        write_now;
  logic [31:0] write_word;
  logic        apply_now;
  logic        snapshot_now;

  logic        apply_acknowledge_synced;
  logic        snapshot_acknowledge_synced;

  // Staging registers
  logic        mode_cruise;
  logic [17:0] gains_wide;
  logic [17:0] gains_cruise;
  logic [47:0] center_freq;
  logic [47:0] rate_base;
  logic [47:0] rate_step;
  logic [4:0]  hypotheses;
  logic [16:0] threshold;
  logic [31:0] turn_ratio;
  logic [47:0] ramp_rate;
  logic [47:0] load_freq;
  logic [47:0] load_rate;
  logic [47:0] load_phase;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_valid <= ring_in_valid;
      in_sof <= ring_in_sof & ring_in_valid;
    end
  end

  // Frame position
  assign position = in_sof ? 3'd0 : next_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= OUTSIDE;
    end else if (in_valid && position != OUTSIDE) begin
      next_position <= position + 3'd1;
    end
  end

  // Address decode
  assign decode_address = in_data[6:0];

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    lookup = '0;
    case (decode_address)
      ADDR_ID: begin
        read_only = 1'b1;
        lookup = IDENTITY;
      end
      ADDR_APPLY, ADDR_SNAPSHOT: begin
        lookup = '0;
      end
      ADDR_MODE: lookup = {31'd0, mode_cruise};
      ADDR_GAINS_WIDE: lookup = {10'd0, gains_wide[17:12], 2'd0, gains_wide[11:6], 2'd0, gains_wide[5:0]};
      ADDR_GAINS_CRUISE: lookup = {10'd0, gains_cruise[17:12], 2'd0, gains_cruise[11:6], 2'd0, gains_cruise[5:0]};
      ADDR_CENTER_FREQ_LO: lookup = center_freq[31:0];
      ADDR_CENTER_FREQ_HI: lookup = {16'd0, center_freq[47:32]};
      ADDR_RATE_BASE_LO: lookup = rate_base[31:0];
      ADDR_RATE_BASE_HI: lookup = {16'd0, rate_base[47:32]};
      ADDR_RATE_STEP_LO: lookup = rate_step[31:0];
      ADDR_RATE_STEP_HI: lookup = {16'd0, rate_step[47:32]};
      ADDR_HYPOTHESES: lookup = {27'd0, hypotheses};
      ADDR_THRESHOLD: lookup = {15'd0, threshold};
      ADDR_TURN_RATIO: lookup = turn_ratio;
      ADDR_RAMP_RATE_LO: lookup = ramp_rate[31:0];
      ADDR_RAMP_RATE_HI: lookup = {16'd0, ramp_rate[47:32]};
      ADDR_LOAD_FREQ_LO: lookup = load_freq[31:0];
      ADDR_LOAD_FREQ_HI: lookup = {16'd0, load_freq[47:32]};
      ADDR_LOAD_RATE_LO: lookup = load_rate[31:0];
      ADDR_LOAD_RATE_HI: lookup = {16'd0, load_rate[47:32]};
      ADDR_LOAD_PHASE_LO: lookup = load_phase[31:0];
      ADDR_LOAD_PHASE_HI: lookup = {16'd0, load_phase[47:32]};
      default: begin
        if (decode_address >= ADDR_STATUS && decode_address <= ADDR_LOOP_SAMPLES) begin
          read_only = 1'b1;
          lookup = snapshot_words[decode_address[3:0]];
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  // Status decision, not-ready taking precedence over error
  assign pending = apply_request | apply_acknowledge_synced | snapshot_request | snapshot_acknowledge_synced;

  always_comb begin
    if (!crossing_rst_n || pending) begin
      decision = STATUS_NOT_READY;
    end else if (!known || (in_data[7] && read_only)) begin
      decision = STATUS_ERROR;
    end else begin
      decision = STATUS_ACK;
    end
  end

  assign decide = in_valid && position == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      frame_write <= 1'b0;
      address <= '0;
      status <= '0;
    end else if (in_valid && position == 3'd0) begin
      serving <= in_data == 8'd0;
    end else if (decide) begin
      frame_write <= in_data[7];
      address <= decode_address;
      status <= decision;
    end
  end

  // Read value and write data
  always_ff @(posedge clk) begin
    if (decide) begin
      read_value <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position >= 3'd3 && position <= 3'd5) begin
      write_data <= {write_data[15:0], in_data};
    end
  end

  // Outgoing byte
  assign reply = serving && !frame_write && status == STATUS_ACK;

  always_comb begin
    byte_out = in_data;
    if (in_valid) begin
      case (position)
        3'd0: byte_out = in_data - 8'd1;
        3'd2: byte_out = serving ? {6'd0, status} : in_data;
        3'd3: byte_out = reply ? read_value[31:24] : in_data;
        3'd4: byte_out = reply ? read_value[23:16] : in_data;
        3'd5: byte_out = reply ? read_value[15:8] : in_data;
        3'd6: byte_out = reply ? read_value[7:0] : in_data;
        default: byte_out = in_data;
      endcase
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
    end else begin
      ring_out_data <= byte_out;
      ring_out_valid <= in_valid;
      ring_out_sof <= in_sof;
    end
  end

  // Writes
  assign write_now = in_valid && position == 3'd6 && serving && frame_write && status == STATUS_ACK;
  assign write_word = {write_data, in_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_cruise <= 1'b0;
      gains_wide <= {6'd22, 6'd13, 6'd2};
      gains_cruise <= {6'd22, 6'd14, 6'd3};
      center_freq <= '0;
      rate_base <= '0;
      rate_step <= '0;
      hypotheses <= 5'(8 * BUTTERFLIES);
      threshold <= 17'h400;
      turn_ratio <= 32'h3420_6F34;
      ramp_rate <= '0;
      load_freq <= '0;
      load_rate <= '0;
      load_phase <= '0;
    end else if (write_now) begin
      case (address)
        ADDR_MODE: mode_cruise <= write_word[0];
        ADDR_GAINS_WIDE: gains_wide <= {write_word[21:16], write_word[13:8], write_word[5:0]};
        ADDR_GAINS_CRUISE: gains_cruise <= {write_word[21:16], write_word[13:8], write_word[5:0]};
        ADDR_CENTER_FREQ_LO: center_freq[31:0] <= write_word;
        ADDR_CENTER_FREQ_HI: center_freq[47:32] <= write_word[15:0];
        ADDR_RATE_BASE_LO: rate_base[31:0] <= write_word;
        ADDR_RATE_BASE_HI: rate_base[47:32] <= write_word[15:0];
        ADDR_RATE_STEP_LO: rate_step[31:0] <= write_word;
        ADDR_RATE_STEP_HI: rate_step[47:32] <= write_word[15:0];
        ADDR_HYPOTHESES: hypotheses <= write_word[4:0];
        ADDR_THRESHOLD: threshold <= write_word[16:0];
        ADDR_TURN_RATIO: turn_ratio <= write_word;
        ADDR_RAMP_RATE_LO: ramp_rate[31:0] <= write_word;
        ADDR_RAMP_RATE_HI: ramp_rate[47:32] <= write_word[15:0];
        ADDR_LOAD_FREQ_LO: load_freq[31:0] <= write_word;
        ADDR_LOAD_FREQ_HI: load_freq[47:32] <= write_word[15:0];
        ADDR_LOAD_RATE_LO: load_rate[31:0] <= write_word;
        ADDR_LOAD_RATE_HI: load_rate[47:32] <= write_word[15:0];
        ADDR_LOAD_PHASE_LO: load_phase[31:0] <= write_word;
        ADDR_LOAD_PHASE_HI: load_phase[47:32] <= write_word[15:0];
        default: begin
        end
      endcase
    end
  end

  // Apply and snapshot commands, dropped if the core went into reset during the frame
  assign apply_now = write_now && address == ADDR_APPLY && write_word[3:0] != 4'd0 && crossing_rst_n;
  assign snapshot_now = write_now && address == ADDR_SNAPSHOT && crossing_rst_n;

  // Held data have no reset and change only while no request is pending, so a ring reset can
  // never alter what the core may be sampling.
  always_ff @(posedge clk) begin
    if (apply_now) begin
      apply_command <= write_word[3:0];
      held_mode_cruise <= mode_cruise;
      held_gains_wide <= gains_wide;
      held_gains_cruise <= gains_cruise;
      held_center_freq <= center_freq;
      held_rate_base <= rate_base;
      held_rate_step <= rate_step;
      held_hypotheses <= hypotheses;
      held_threshold <= threshold;
      held_turn_ratio <= turn_ratio;
      held_ramp_rate <= ramp_rate;
      held_load_freq <= load_freq;
      held_load_rate <= load_rate;
      held_load_phase <= load_phase;
    end
  end

  // Four-phase handshakes, requests held as levels until acknowledged
  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      apply_request <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (apply_now) begin
        apply_request <= 1'b1;
      end else if (apply_acknowledge_synced) begin
        apply_request <= 1'b0;
      end
      if (snapshot_now) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_acknowledge_synced) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  sync_cell #(.WIDTH(2)) u_sync_acknowledge (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     ({apply_acknowledge, snapshot_acknowledge}),
    .q     ({apply_acknowledge_synced, snapshot_acknowledge_synced})
  );

endmodule
