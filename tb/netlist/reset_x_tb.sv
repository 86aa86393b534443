`timescale 1ns / 1ps

// Four-state reset check of loddon_tbb: no control output is unknown after any reset
module tb;

  localparam realtime HI_HALF = 6.410;
  localparam realtime ADC_HALF = 25.640;
  localparam realtime DAC_HALF = 9.615;
  localparam realtime RING_HALF = 50.000;
  localparam realtime TEST_HALF = 25.000;
  localparam realtime SETTLE = 2000.0;
  localparam realtime WATCHDOG = 400000.0;

  logic       clk_hi = 1'b0;
  logic       clk_lo = 1'b0;
  logic       clk_adc = 1'b0;
  logic       clk_dac = 1'b0;
  logic       clk_ring = 1'b0;
  logic       test_clk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_adc_n = 1'b0;
  logic       rst_dac_n = 1'b0;
  logic       rst_ring_n = 1'b0;
  logic [11:0] adc_i = 12'd0;
  logic [11:0] adc_q = 12'd0;
  logic       adc_valid = 1'b0;
  wire  [11:0] dl_cos;
  wire  [11:0] dl_sin;
  wire        dl_valid;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_in_valid = 1'b0;
  logic       ring_in_sof = 1'b0;
  wire  [7:0] ring_out_data;
  wire        ring_out_valid;
  wire        ring_out_sof;
  wire  [7:0] scan_out;
  wire        clk_core_mon;

  loddon_tbb dut (
    .clk_hi         (clk_hi),
    .clk_lo         (clk_lo),
    .clk_adc        (clk_adc),
    .clk_dac        (clk_dac),
    .clk_ring       (clk_ring),
    .test_clk       (test_clk),
    .rst_core_n     (rst_core_n),
    .rst_adc_n      (rst_adc_n),
    .rst_dac_n      (rst_dac_n),
    .rst_ring_n     (rst_ring_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .dl_cos         (dl_cos),
    .dl_sin         (dl_sin),
    .dl_valid       (dl_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .clk_core_mon   (clk_core_mon)
  );

  // Clocks, clk_lo rising with clk_hi and the others free
  always #(HI_HALF) clk_hi = !clk_hi;

  always @(posedge clk_hi) begin
    clk_lo <= !clk_lo;
  end

  initial begin
    #(3.7);
    forever #(ADC_HALF) clk_adc = !clk_adc;
  end

  initial begin
    #(1.3);
    forever #(DAC_HALF) clk_dac = !clk_dac;
  end

  initial begin
    #(11.9);
    forever #(RING_HALF) clk_ring = !clk_ring;
  end

  always #(TEST_HALF) test_clk = !test_clk;

  // Uplink samples on every ADC cycle, from a known pseudo-random sequence
  logic [23:0] pattern = 24'h5A_C3E1;

  always @(negedge clk_adc) begin
    pattern <= {pattern[22:0], pattern[23] ^ pattern[22] ^ pattern[21] ^ pattern[16]};
    adc_i <= pattern[11:0];
    adc_q <= pattern[23:12];
    adc_valid <= 1'b1;
  end

  // Unknown outputs
  bit     checking = 1'b0;
  int     failures = 0;
  int     unknown = 0;
  longint samples = 0;
  longint downlink_valid = 0;
  longint ring_valid = 0;

  function automatic void judge(input bit bad, input string what);
    samples++;
    if (bad) begin
      unknown++;
      if (unknown <= 20) begin
        $display("%0t unknown: %s", $realtime, what);
      end
    end
  endfunction

  always @(posedge clk_dac) begin
    if (checking) begin
      judge($isunknown(dl_valid), "dl_valid");
      if (dl_valid === 1'b1) begin
        downlink_valid++;
        judge($isunknown({dl_cos, dl_sin}), $sformatf("dl_cos %h dl_sin %h while dl_valid", dl_cos, dl_sin));
      end
    end
  end

  always @(posedge clk_ring) begin
    if (checking) begin
      judge($isunknown({ring_out_valid, ring_out_sof}),
            $sformatf("ring_out_valid %b ring_out_sof %b", ring_out_valid, ring_out_sof));
      if (ring_out_valid === 1'b1) begin
        ring_valid++;
        judge($isunknown(ring_out_data), $sformatf("ring_out_data %h while ring_out_valid", ring_out_data));
      end
    end
  end

  always @(posedge test_clk) begin
    if (checking) begin
      judge($isunknown(scan_out), $sformatf("scan_out %b", scan_out));
    end
  end

  // clk_core_mon at every clk_hi edge and at every change
  always @(clk_hi or clk_core_mon) begin
    if (checking) begin
      judge($isunknown(clk_core_mon), "clk_core_mon");
    end
  end

  // Ring read of the ID register, answered or refused but always known
  logic [7:0] answer [0:6];
  int         answer_count;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1) begin
        answer_count = 0;
      end
      if (answer_count < 7) begin
        answer[answer_count] = ring_out_data;
        answer_count++;
      end
    end
  end

  // The first frame waits for the ring node's reset synchronizer to release
  task automatic read_id(input string after);
    logic [7:0] frame [0:6];
    frame = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    repeat (4) @(negedge clk_ring);
    answer_count = 0;
    for (int index = 0; index < 7; index++) begin
      @(negedge clk_ring);
      ring_in_data = frame[index];
      ring_in_sof = index == 0;
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'h00;
    repeat (6) @(negedge clk_ring);
    if (answer_count != 7) begin
      failures++;
      $error("ID read after %s: %0d bytes came back", after, answer_count);
    end else begin
      $display("%0t ID read after %s: status %h, data %h%h%h%h", $realtime, after, answer[2], answer[3],
               answer[4], answer[5], answer[6]);
    end
  endtask

  // Each reset alone, in the middle of traffic
  task automatic pulse_reset(input int which, input realtime length, input string name);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_adc_n = 1'b0;
      2: rst_dac_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    #(length);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_adc_n = 1'b1;
      2: rst_dac_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
    read_id(name);
    #(8000.0);
  endtask

  initial begin
    // Power-on reset, every domain at once
    #(SETTLE);
    checking = 1'b1;
    #(1000.0);
    rst_core_n = 1'b1;
    #(97.0);
    rst_adc_n = 1'b1;
    #(53.0);
    rst_dac_n = 1'b1;
    #(71.0);
    rst_ring_n = 1'b1;
    read_id("power-on reset");
    #(8000.0);

    pulse_reset(0, 1003.1, "rst_core_n");
    pulse_reset(1, 1107.7, "rst_adc_n");
    pulse_reset(2, 513.3, "rst_dac_n");
    pulse_reset(3, 1231.9, "rst_ring_n");

    // Every reset again, released in the other order
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_ring_n = 1'b0;
    #(1000.0);
    rst_ring_n = 1'b1;
    #(61.0);
    rst_dac_n = 1'b1;
    #(43.0);
    rst_adc_n = 1'b1;
    #(29.0);
    rst_core_n = 1'b1;
    read_id("all resets");
    #(8000.0);
    checking = 1'b0;

    $display("reset check: %0d samples of the control outputs, %0d unknown, dl_valid high %0d times, ring_out_valid %0d",
             samples, unknown, downlink_valid, ring_valid);
    if (unknown > 0) begin
      $error("%0d unknown control output samples after reset", unknown);
    end else if (downlink_valid == 0 || ring_valid == 0) begin
      $error("the downlink or the ring never became valid, so their outputs went unchecked");
    end else if (failures == 0) begin
      $display("PASS reset check");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
