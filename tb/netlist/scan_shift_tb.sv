`timescale 1ns / 1ps

// Scan shift through all eight chains of the stitched netlist: 0011 repeated with a marker
// in each chain, seen at scan_out exactly one chain length later
module tb;

  localparam int      CHAINS = 8;
  localparam realtime TEST_HALF = 25.0;
  localparam int      MARKER_BITS = 16;
  localparam int      MAX_LENGTH = 4096;
  localparam realtime WATCHDOG = 2.0e6;

  logic [31:0] chain_words [0:2*CHAINS-1];
  int          length [CHAINS];
  bit          inverted [CHAINS];

  logic       test_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;
  wire  [11:0] dl_cos;
  wire  [11:0] dl_sin;
  wire        dl_valid;
  wire  [7:0] ring_out_data;
  wire        ring_out_valid;
  wire        ring_out_sof;
  wire        clk_core_mon;

  // Shift mode: every clock from test_clk, resets inactive and the synchronizers bypassed
  loddon_tbb dut (
    .clk_hi         (1'b0),
    .clk_lo         (1'b0),
    .clk_adc        (1'b0),
    .clk_dac        (1'b0),
    .clk_ring       (1'b0),
    .test_clk       (test_clk),
    .rst_core_n     (1'b1),
    .rst_adc_n      (1'b1),
    .rst_dac_n      (1'b1),
    .rst_ring_n     (1'b1),
    .adc_i          (12'd0),
    .adc_q          (12'd0),
    .adc_valid      (1'b0),
    .dl_cos         (dl_cos),
    .dl_sin         (dl_sin),
    .dl_valid       (dl_valid),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_core_mon   (clk_core_mon)
  );

  always #(TEST_HALF) test_clk = !test_clk;

  // Stimulus: 0011 repeated, with a marker that fits nowhere in that pattern
  int marker_at;
  int cycles;

  function automatic bit stimulus(input int chain, input int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = 16'hB38F ^ (16'(chain) << 8);
    if (cycle >= marker_at && cycle < marker_at + MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - (cycle - marker_at)];
    end
    return cycle % 4 >= 2;
  endfunction

  bit seen [CHAINS][$];

  initial begin
    string chain_file;
    int longest;
    int failures;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[2 * chain]) || chain_words[2 * chain] == 0 || chain_words[2 * chain] > MAX_LENGTH) begin
        $fatal(1, "chain file %s gives no length for chain %0d", chain_file, chain);
      end
      length[chain] = chain_words[2 * chain];
      inverted[chain] = chain_words[2 * chain + 1][0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    marker_at = longest + 8;
    cycles = marker_at + MARKER_BITS + longest + 64;

    // New data a quarter period after each rising edge, reading scan_out first, so that
    // chains of rising and falling flops both take one bit per cycle
    @(posedge test_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(TEST_HALF / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = stimulus(chain, cycle);
      end
      @(posedge test_clk);
    end

    // Each chain: every bit one length later, and the marker exactly there
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int found;
      wrong = 0;
      unknown = 0;
      found = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = stimulus(chain, cycle - length[chain]) ^ inverted[chain];
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== expected) begin
          wrong++;
        end
      end
      for (int cycle = 0; cycle + MARKER_BITS <= cycles && found < 0; cycle++) begin
        bit match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
          if (seen[chain][cycle + bit_index] !== (stimulus(chain, marker_at + bit_index) ^ inverted[chain])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = cycle - marker_at;
        end
      end
      $display("scan chain %0d: length %0d expected, marker after %0d shifts, %0d wrong and %0d unknown bits",
               chain, length[chain], found, wrong, unknown);
      if (wrong > 0 || unknown > 0 || found != length[chain]) begin
        failures++;
        $error("chain %0d does not shift as traced", chain);
      end
    end
    if (failures == 0) begin
      $display("PASS scan shift, %0d chains", CHAINS);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
