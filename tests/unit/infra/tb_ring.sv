// Register ring testbench: frames, status rules, apply and snapshot crossings, resets
`timescale 1ps / 1ps

module tb;

  typedef logic [7:0] frame_t [7];

  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;

  // The ID register reads "LTB" and the design's butterfly count
  localparam int          BUTTERFLIES = design_pkg::BUTTERFLIES;
  localparam logic [31:0] IDENTITY = {24'h4C5442, 8'(BUTTERFLIES)};

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;

  logic [7:0] ring_in_data = '0;
  logic       ring_in_valid = 1'b0;
  logic       ring_in_sof = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;
  logic       ring_out_sof;

  logic ring_rst_n;
  logic ring_crossing_rst_n;
  logic core_rst_n;

  always #(50000) clk_ring = !clk_ring;
  always #(6410) clk_core = !clk_core;

  reset_sync u_rst_ring (
    .clk        (clk_ring),
    .rst_in_n   (rst_ring_n),
    .rst_sync_n (1'b1),
    .test_mode  (1'b0),
    .rst_out_n  (ring_rst_n)
  );

  reset_sync u_rst_ring_crossing (
    .clk        (clk_ring),
    .rst_in_n   (rst_ring_n),
    .rst_sync_n (rst_core_n),
    .test_mode  (1'b0),
    .rst_out_n  (ring_crossing_rst_n)
  );

  reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (1'b1),
    .test_mode  (1'b0),
    .rst_out_n  (core_rst_n)
  );

  // Boundaries every 64 core cycles while enabled
  bit         boundary_enable = 1'b1;
  logic [5:0] boundary_count = '0;
  logic       boundary;

  always_ff @(posedge clk_core) begin
    boundary_count <= boundary_count + 6'd1;
  end

  assign boundary = boundary_enable && boundary_count == 6'd63;

  // Crossing wires
  logic              apply_request;
  logic [3:0]        apply_command;
  logic              held_mode_cruise;
  logic [17:0]       held_gains_wide;
  logic [17:0]       held_gains_cruise;
  logic [47:0]       held_center_freq;
  logic [47:0]       held_rate_base;
  logic [47:0]       held_rate_step;
  logic [4:0]        held_hypotheses;
  logic [16:0]       held_threshold;
  logic [31:0]       held_turn_ratio;
  logic [47:0]       held_ramp_rate;
  logic [47:0]       held_load_freq;
  logic [47:0]       held_load_rate;
  logic [47:0]       held_load_phase;
  logic              apply_acknowledge;
  logic              snapshot_request;
  logic              snapshot_acknowledge;
  logic [14:0][31:0] snapshot_words;

  // Applied settings and pulses
  logic        mode_cruise;
  logic [5:0]  kp_wide;
  logic [5:0]  kf_wide;
  logic [5:0]  kr_wide;
  logic [5:0]  kp_cruise;
  logic [5:0]  kf_cruise;
  logic [5:0]  kr_cruise;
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
  logic        settings_applied;
  logic        mode_change;
  logic        state_load;
  logic        acquisition_start;
  logic        acquisition_abort;
  logic        snapshot_take;

  // Telemetry
  logic [1:0]  sequencer_state = 2'd3;
  logic        clock_on_lo = 1'b1;
  logic [4:0]  hypotheses_done = 5'd16;
  logic        peak_found = 1'b1;
  logic [47:0] loop_freq = 48'h1234_5678_9ABC;
  logic [47:0] loop_rate = 48'hFEDC_BA98_7654;
  logic [47:0] nco_phase = 48'h0F0F_A5A5_5A5A;
  logic [15:0] phase_error_last = 16'hFFF0;
  logic [15:0] phase_error_worst = 16'h0123;
  logic [9:0]  peak_bin = 10'h3FE;
  logic [3:0]  peak_hypothesis = 4'hB;
  logic [16:0] peak_magnitude = 17'h1ABCD;
  logic [15:0] fft_cycles = 16'd2700;
  logic [16:0] sweep_cycles = 17'd55000;
  logic [7:0]  transport_worst = 8'd20;
  logic [15:0] drops_gray = 16'd1234 ^ (16'd1234 >> 1);
  logic [15:0] gaps = 16'd77;
  logic        loop_sample;

  assign loop_sample = boundary;

  ring_node #(.BUTTERFLIES(BUTTERFLIES)) u_ring_node (
    .clk                  (clk_ring),
    .rst_n                (ring_rst_n),
    .crossing_rst_n       (ring_crossing_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_in_sof          (ring_in_sof),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_sof         (ring_out_sof),
    .apply_request        (apply_request),
    .apply_command        (apply_command),
    .held_mode_cruise     (held_mode_cruise),
    .held_gains_wide      (held_gains_wide),
    .held_gains_cruise    (held_gains_cruise),
    .held_center_freq     (held_center_freq),
    .held_rate_base       (held_rate_base),
    .held_rate_step       (held_rate_step),
    .held_hypotheses      (held_hypotheses),
    .held_threshold       (held_threshold),
    .held_turn_ratio      (held_turn_ratio),
    .held_ramp_rate       (held_ramp_rate),
    .held_load_freq       (held_load_freq),
    .held_load_rate       (held_load_rate),
    .held_load_phase      (held_load_phase),
    .apply_acknowledge    (apply_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_words       (snapshot_words)
  );

  config_regs #(.BUTTERFLIES(BUTTERFLIES)) u_config_regs (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .ring_side_rst_n      (ring_crossing_rst_n),
    .boundary             (boundary),
    .apply_request        (apply_request),
    .apply_command        (apply_command),
    .held_mode_cruise     (held_mode_cruise),
    .held_gains_wide      (held_gains_wide),
    .held_gains_cruise    (held_gains_cruise),
    .held_center_freq     (held_center_freq),
    .held_rate_base       (held_rate_base),
    .held_rate_step       (held_rate_step),
    .held_hypotheses      (held_hypotheses),
    .held_threshold       (held_threshold),
    .held_turn_ratio      (held_turn_ratio),
    .held_ramp_rate       (held_ramp_rate),
    .held_load_freq       (held_load_freq),
    .held_load_rate       (held_load_rate),
    .held_load_phase      (held_load_phase),
    .apply_acknowledge    (apply_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_words       (snapshot_words),
    .mode_cruise          (mode_cruise),
    .kp_wide              (kp_wide),
    .kf_wide              (kf_wide),
    .kr_wide              (kr_wide),
    .kp_cruise            (kp_cruise),
    .kf_cruise            (kf_cruise),
    .kr_cruise            (kr_cruise),
    .center_freq          (center_freq),
    .rate_base            (rate_base),
    .rate_step            (rate_step),
    .hypotheses           (hypotheses),
    .threshold            (threshold),
    .turn_ratio           (turn_ratio),
    .ramp_rate            (ramp_rate),
    .load_freq            (load_freq),
    .load_rate            (load_rate),
    .load_phase           (load_phase),
    .settings_applied     (settings_applied),
    .mode_change          (mode_change),
    .state_load           (state_load),
    .acquisition_start    (acquisition_start),
    .acquisition_abort    (acquisition_abort),
    .snapshot_take        (snapshot_take),
    .sequencer_state      (sequencer_state),
    .clock_on_lo          (clock_on_lo),
    .hypotheses_done      (hypotheses_done),
    .peak_found           (peak_found),
    .loop_freq            (loop_freq),
    .loop_rate            (loop_rate),
    .nco_phase            (nco_phase),
    .phase_error_last     (phase_error_last),
    .phase_error_worst    (phase_error_worst),
    .peak_bin             (peak_bin),
    .peak_hypothesis      (peak_hypothesis),
    .peak_magnitude       (peak_magnitude),
    .fft_cycles           (fft_cycles),
    .sweep_cycles         (sweep_cycles),
    .transport_worst      (transport_worst),
    .drops_gray           (drops_gray),
    .gaps                 (gaps),
    .loop_sample          (loop_sample)
  );

  int errors = 0;
  int frames = 0;

  // Fixed two-cycle latency, checked on every cycle
  logic [7:0] history_data [2];
  logic       history_valid [2];
  logic       history_sof [2];
  int         ring_cycles = 0;

  always @(posedge clk_ring) begin
    if (ring_rst_n && ring_cycles >= 2) begin
      if (ring_out_valid !== history_valid[1] || ring_out_sof !== history_sof[1]) begin
        $error("valid or sof not delayed by two cycles at %0t", $time);
        errors++;
      end
    end
    history_data[1] <= history_data[0];
    history_valid[1] <= history_valid[0];
    history_sof[1] <= history_sof[0];
    history_data[0] <= ring_in_data;
    history_valid[0] <= ring_in_valid;
    history_sof[0] <= ring_in_sof & ring_in_valid;
    ring_cycles <= ring_rst_n ? ring_cycles + 1 : 0;
  end

  // Output collector
  logic [7:0] received [$];

  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      if (ring_out_sof) begin
        received.delete();
      end
      received.push_back(ring_out_data);
    end
  end

  // One byte, with a random gap before it
  int gap_percent = 30;

  task automatic put_byte(input logic [7:0] value, input bit sof);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
      ring_in_data = 8'($urandom);
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sof = sof;
    ring_in_data = value;
  endtask

  task automatic idle_ring(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
    end
  endtask

  function automatic frame_t make_frame(input logic [7:0] hop, input bit write, input logic [6:0] address,
                                        input logic [7:0] status, input logic [31:0] data);
    frame_t frame;
    frame[0] = hop;
    frame[1] = {write, address};
    frame[2] = status;
    frame[3] = data[31:24];
    frame[4] = data[23:16];
    frame[5] = data[15:8];
    frame[6] = data[7:0];
    return frame;
  endfunction

  // Send a frame and collect what leaves the node. back_to_back leaves no idle cycle after it.
  task automatic send(input frame_t frame, output frame_t reply, input bit back_to_back = 1'b0);
    for (int index = 0; index < 7; index++) begin
      put_byte(frame[index], index == 0);
    end
    if (!back_to_back) begin
      idle_ring(3);
      if (received.size() != 7) begin
        $error("received %0d bytes", received.size());
        errors++;
      end
      for (int index = 0; index < 7; index++) begin
        reply[index] = received.size() > index ? received[index] : 8'hXX;
      end
    end
    frames++;
  endtask

  // Transactions on the served node, hop count 0
  task automatic transact(input bit write, input logic [6:0] address, input logic [31:0] data,
                          input logic [7:0] expect_status, output logic [31:0] value);
    frame_t frame;
    frame_t reply;
    frame = make_frame(8'd0, write, address, 8'h5A, data);
    send(frame, reply);
    value = {reply[3], reply[4], reply[5], reply[6]};
    if (reply[0] !== 8'hFF || reply[1] !== frame[1]) begin
      $error("header %h %h", reply[0], reply[1]);
      errors++;
    end
    if (reply[2] !== expect_status) begin
      $error("%s 0x%h: status %h, expected %h", write ? "write" : "read", address, reply[2], expect_status);
      errors++;
    end
    if ((write || expect_status != ACK) && value !== data) begin
      $error("data of an unserved or write frame changed: %h to %h", data, value);
      errors++;
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transact(1'b1, address, data, ACK, ignored);
  endtask

  task automatic check_read(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] value;
    transact(1'b0, address, 32'hDEAD_BEEF, ACK, value);
    if (value !== expected) begin
      $error("read 0x%h: %h, expected %h", address, value, expected);
      errors++;
    end
  endtask

  task automatic wait_idle();
    // Apply or snapshot handshake complete on both sides
    while (apply_request || apply_acknowledge || snapshot_request || snapshot_acknowledge
           || u_ring_node.apply_acknowledge_synced || u_ring_node.snapshot_acknowledge_synced) begin
      @(posedge clk_ring);
    end
  endtask

  // Applied values are checked whole when the pulse comes
  logic [47:0] expect_center = '0;
  logic [31:0] expect_ratio = 32'h3420_6F34;
  logic [47:0] expect_ramp = '0;
  logic [16:0] expect_threshold = 17'h400;
  bit          expect_cruise = 1'b0;
  int          applies = 0;
  int          loads = 0;
  int          mode_changes = 0;
  int          starts = 0;
  int          aborts = 0;

  always @(posedge clk_core) begin
    if (settings_applied) begin
      applies++;
      if (center_freq !== expect_center || turn_ratio !== expect_ratio || ramp_rate !== expect_ramp
          || threshold !== expect_threshold || mode_cruise !== expect_cruise) begin
        $error("applied settings torn or wrong at %0t", $time);
        errors++;
      end
    end
    if (mode_change) begin
      mode_changes++;
    end
    if (state_load) begin
      loads++;
    end
    if (acquisition_start) begin
      starts++;
    end
    if (acquisition_abort) begin
      aborts++;
    end
  end

  // Settings apply only at a boundary
  logic [47:0] center_previous;

  always @(posedge clk_core) begin
    center_previous <= center_freq;
    if (core_rst_n && center_freq !== center_previous && !settings_applied) begin
      $error("center_freq changed without an apply pulse");
      errors++;
    end
  end

  // A telemetry read with rst_core_n falling offset_ps after the clk_ring edge that samples
  // byte 0 (edge m - 1, edges = 1) or byte 1 (edge m, edges = 2), or after byte 0 is driven
  // (edges = 0, before edge m - 1), and held low for low_ps. The node decides the status at
  // edge m + 1. The frame must be answered not-ready with its data bytes passed on, or be
  // acknowledged with the last snapshot taken before the reset. Telemetry reads 0 once the ring
  // side is released, and a new snapshot restores the value for the next case.
  int reset_read_acks = 0;
  int reset_read_not_ready = 0;

  task automatic read_across_core_reset(input logic [6:0] address, input logic [31:0] expected,
                                        input int edges, input int offset_ps, input int low_ps);
    frame_t      frame;
    frame_t      reply;
    logic [31:0] value;
    gap_percent = 0;
    frame = make_frame(8'd0, 1'b0, address, 8'h5A, 32'hDEAD_BEEF);
    put_byte(frame[0], 1'b1);
    fork
      begin
        repeat (edges) @(posedge clk_ring);
        #(offset_ps);
        rst_core_n = 1'b0;
        #(low_ps);
        rst_core_n = 1'b1;
      end
    join_none
    for (int index = 1; index < 7; index++) begin
      put_byte(frame[index], 1'b0);
    end
    idle_ring(3);
    frames++;
    for (int index = 0; index < 7; index++) begin
      reply[index] = received.size() > index ? received[index] : 8'hXX;
    end
    value = {reply[3], reply[4], reply[5], reply[6]};
    if (received.size() != 7 || reply[0] !== 8'hFF || reply[1] !== frame[1]) begin
      $error("read 0x%h across a core reset: %0d bytes, header %h %h", address, received.size(),
             reply[0], reply[1]);
      errors++;
    end
    if (reply[2] === NOT_READY) begin
      reset_read_not_ready++;
      if (value !== 32'hDEAD_BEEF) begin
        $error("read 0x%h across a core reset: not ready, but data changed to %h", address, value);
        errors++;
      end
    end else if (reply[2] === ACK) begin
      reset_read_acks++;
      if (value !== expected) begin
        $error("read 0x%h, core reset %0d ps after edge %s: acknowledged with %h, expected %h",
               address, offset_ps, edges == 2 ? "m" : edges == 1 ? "m - 1" : "m - 2", value, expected);
        errors++;
      end
    end else begin
      $error("read 0x%h across a core reset: status %h", address, reply[2]);
      errors++;
    end
    wait (rst_core_n);
    idle_ring(4);
    gap_percent = 30;
    check_read(address, 32'h0);
    write_register(7'h03, 32'h0);
    wait_idle();
    check_read(address, expected);
  endtask

  initial begin
    int          seed;
    int          reset_offsets [4] = '{1000, 25000, 60000, 95000};
    logic [31:0] value;
    frame_t      frame;
    frame_t      reply;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #(500000);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    idle_ring(5);

    // Reads and writes
    check_read(7'h00, IDENTITY);
    check_read(7'h05, {10'd0, 6'd22, 2'd0, 6'd13, 2'd0, 6'd2});
    check_read(7'h10, 32'h3420_6F34);
    check_read(7'h0E, 32'(8 * BUTTERFLIES));
    write_register(7'h08, 32'h89AB_CDEF);
    write_register(7'h09, 32'hFFFF_4567);
    write_register(7'h10, 32'h1234_5678);
    write_register(7'h0F, 32'hFFFF_FFFF);
    write_register(7'h04, 32'h0000_0001);
    check_read(7'h08, 32'h89AB_CDEF);
    check_read(7'h09, 32'h0000_4567);
    check_read(7'h0F, 32'h0001_FFFF);
    check_read(7'h04, 32'h0000_0001);
    check_read(7'h02, 32'h0000_0000);

    // Errors: unknown addresses and writes to read-only registers
    transact(1'b0, 7'h07, 32'h1111_2222, ERROR, value);
    transact(1'b1, 7'h13, 32'h1111_2222, ERROR, value);
    transact(1'b0, 7'h2F, 32'h1111_2222, ERROR, value);
    transact(1'b1, 7'h00, 32'h1111_2222, ERROR, value);
    transact(1'b1, 7'h21, 32'h1111_2222, ERROR, value);
    check_read(7'h00, IDENTITY);

    // A frame for another node is forwarded with its hop count decremented
    frame = make_frame(8'd3, 1'b1, 7'h08, 8'h77, 32'h0102_0304);
    send(frame, reply);
    if (reply[0] !== 8'd2 || reply[1] !== frame[1] || reply[2] !== 8'h77
        || {reply[3], reply[4], reply[5], reply[6]} !== 32'h0102_0304) begin
      $error("forwarded frame changed");
      errors++;
    end
    check_read(7'h08, 32'h89AB_CDEF);

    // Abort by a new sof: the write in the cut frame never happens
    frame = make_frame(8'd0, 1'b1, 7'h08, 8'h00, 32'hAAAA_AAAA);
    for (int index = 0; index < 5; index++) begin
      put_byte(frame[index], index == 0);
    end
    check_read(7'h08, 32'h89AB_CDEF);

    // Apply with boundaries held off: frames in the meantime, back to back, are not ready
    boundary_enable = 1'b0;
    expect_center = 48'h4567_89AB_CDEF;
    expect_ratio = 32'h1234_5678;
    expect_threshold = 17'h1FFFF;
    expect_cruise = 1'b1;
    write_register(7'h02, 32'h0000_0001);
    frame = make_frame(8'd0, 1'b1, 7'h08, 8'h00, 32'h5555_5555);
    send(frame, reply, 1'b1);
    frame = make_frame(8'd0, 1'b1, 7'h10, 8'h00, 32'h6666_6666);
    send(frame, reply, 1'b1);
    transact(1'b1, 7'h14, 32'h7777_7777, NOT_READY, value);
    transact(1'b0, 7'h00, 32'h0, NOT_READY, value);
    if (center_freq !== '0 || applies != 0) begin
      $error("settings applied without a boundary");
      errors++;
    end
    boundary_enable = 1'b1;
    wait_idle();
    if (applies != 1 || mode_changes != 1) begin
      $error("apply count %0d, mode changes %0d", applies, mode_changes);
      errors++;
    end
    check_read(7'h08, 32'h89AB_CDEF);
    check_read(7'h10, 32'h1234_5678);
    check_read(7'h14, 32'h0000_0000);
    if (kf_wide !== 6'd13 || hypotheses !== 5'(8 * BUTTERFLIES)) begin
      $error("applied gains or hypotheses wrong");
      errors++;
    end

    // Loop-state load, acquisition start and abort
    write_register(7'h14, 32'h0BAD_F00D);
    write_register(7'h15, 32'h0000_8001);
    write_register(7'h18, 32'hCAFE_0001);
    write_register(7'h02, 32'h0000_0006);
    wait_idle();
    if (loads != 1 || starts != 1 || applies != 1) begin
      $error("load %0d, start %0d, applies %0d", loads, starts, applies);
      errors++;
    end
    if (load_freq !== 48'h8001_0BAD_F00D || load_phase !== 48'h0000_CAFE_0001 || load_rate !== '0) begin
      $error("loaded values wrong");
      errors++;
    end
    write_register(7'h02, 32'h0000_0008);
    wait_idle();
    if (aborts != 1) begin
      $error("abort not seen");
      errors++;
    end

    // Snapshot, then every telemetry word
    gap_percent = 0;
    frame = make_frame(8'd0, 1'b1, 7'h03, 8'h00, 32'h0);
    send(frame, reply, 1'b1);
    transact(1'b0, 7'h20, 32'h0, NOT_READY, value);
    wait_idle();
    gap_percent = 30;
    check_read(7'h20, {22'd0, 1'b1, 5'd16, 1'b1, 1'b1, 2'd3});
    check_read(7'h21, 32'h5678_9ABC);
    check_read(7'h22, 32'h0000_1234);
    check_read(7'h23, 32'hBA98_7654);
    check_read(7'h24, 32'h0000_FEDC);
    check_read(7'h25, 32'hA5A5_5A5A);
    check_read(7'h26, 32'h0000_0F0F);
    check_read(7'h27, 32'h0123_FFF0);
    check_read(7'h28, 32'h000B_03FE);
    check_read(7'h29, 32'h0001_ABCD);
    check_read(7'h2A, 32'd2700);
    check_read(7'h2B, 32'd55000);
    check_read(7'h2C, 32'd20);
    check_read(7'h2D, {16'd77, 16'd1234});
    transact(1'b0, 7'h2E, 32'h0, ACK, value);
    if (value == 0) begin
      $error("loop sample count not running");
      errors++;
    end

    // Core reset: not ready while it lasts, staging kept, core back to defaults
    rst_core_n = 1'b0;
    transact(1'b0, 7'h00, 32'h0, NOT_READY, value);
    transact(1'b1, 7'h02, 32'h1, NOT_READY, value);
    if (mode_cruise !== 1'b0 || turn_ratio !== 32'h3420_6F34) begin
      $error("core reset did not restore defaults");
      errors++;
    end
    rst_core_n = 1'b1;
    idle_ring(4);
    check_read(7'h10, 32'h1234_5678);
    expect_cruise = 1'b1;
    expect_center = 48'h4567_89AB_CDEF;
    write_register(7'h02, 32'h0000_0001);
    wait_idle();

    // Ring reset while an apply waits: held data stay, nothing applies until a boundary, and
    // what applies is whole
    write_register(7'h08, 32'h0000_0000);
    write_register(7'h09, 32'h0000_0000);
    write_register(7'h10, 32'h0000_0000);
    write_register(7'h04, 32'h0000_0000);
    boundary_enable = 1'b0;
    write_register(7'h02, 32'h0000_0001);
    rst_ring_n = 1'b0;
    idle_ring(3);
    if (held_center_freq !== '0 || held_turn_ratio !== '0) begin
      $error("held data changed by the ring reset");
      errors++;
    end
    boundary_enable = 1'b1;
    repeat (200) @(posedge clk_core);
    if (center_freq !== 48'h4567_89AB_CDEF || mode_cruise !== 1'b1) begin
      $error("a request withdrawn by a ring reset was applied");
      errors++;
    end
    rst_ring_n = 1'b1;
    idle_ring(4);
    check_read(7'h10, 32'h3420_6F34);
    check_read(7'h08, 32'h0000_0000);
    expect_cruise = 1'b0;
    expect_center = '0;
    expect_ratio = 32'h3420_6F34;
    expect_threshold = 17'h400;
    write_register(7'h02, 32'h0000_0001);
    wait_idle();
    if (mode_cruise !== 1'b0 || turn_ratio !== 32'h3420_6F34) begin
      $error("apply after the ring reset wrong");
      errors++;
    end

    // Telemetry reads with a core reset falling just before the status is decided: each is
    // either not ready or carries the last snapshot before the reset, at FREQ_LO and FREQ_HI,
    // for falls after edge m - 1 and after edge m, held for 250 ns and for the shortest 200 ns.
    // The ring side enters reset at the second edge that samples the fall, so each of these is
    // acknowledged
    loop_freq = 48'h1234_672E_2ED3;
    write_register(7'h03, 32'h0);
    wait_idle();
    check_read(7'h21, 32'h672E_2ED3);
    foreach (reset_offsets[index]) begin
      for (int edges = 1; edges < 3; edges++) begin
        read_across_core_reset(7'h21, 32'h672E_2ED3, edges, reset_offsets[index], 250000);
        read_across_core_reset(7'h22, 32'h0000_1234, edges, reset_offsets[index], 250000);
      end
    end
    read_across_core_reset(7'h21, 32'h672E_2ED3, 1, 60000, 200000);
    read_across_core_reset(7'h21, 32'h672E_2ED3, 2, 60000, 200000);
    // A fall two edges before the deciding one is seen by the ring side in time
    read_across_core_reset(7'h21, 32'h672E_2ED3, 0, 25000, 250000);
    if (reset_read_not_ready != 1) begin
      $error("reads across a core reset: %0d not ready, expected only the earliest fall",
             reset_read_not_ready);
      errors++;
    end
    $display("ring: reads across a core reset, %0d acknowledged, %0d not ready", reset_read_acks,
             reset_read_not_ready);

    // A ring reset alone leaves the telemetry as it is
    rst_ring_n = 1'b0;
    idle_ring(3);
    rst_ring_n = 1'b1;
    idle_ring(4);
    check_read(7'h21, 32'h672E_2ED3);

    // Random reads, writes and applies with random gaps
    for (int round = 0; round < 60; round++) begin
      logic [31:0] data;
      data = $urandom;
      gap_percent = $urandom_range(60);
      write_register(7'h0C, data);
      check_read(7'h0C, data);
    end

    $display("ring: %0d frames, %0d applies, %0d errors", frames, applies, errors);
    if (errors != 0) begin
      $error("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
