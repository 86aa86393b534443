// ADC port and FIFO testbench: ordering, full, empty, and each reset alone in mid-traffic
`timescale 1ps / 1ps

module tb;

  logic clk_adc = 1'b0;
  logic clk_core = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_core_n = 1'b0;

  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_valid = 1'b0;
  logic        rd_pop = 1'b0;

  logic        adc_rst_n;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic        fifo_full;
  logic        fifo_write;
  logic [24:0] fifo_data;
  logic [15:0] drops_gray;
  logic        rd_valid;
  logic [24:0] rd_data;

  always #(25640) clk_adc = !clk_adc;
  always #(6410) clk_core = !clk_core;

  reset_sync u_rst_adc (
    .clk        (clk_adc),
    .rst_in_n   (rst_adc_n),
    .rst_sync_n (1'b1),
    .test_mode  (1'b0),
    .rst_out_n  (adc_rst_n)
  );

  reset_sync u_rst_fifo_wr (
    .clk        (clk_adc),
    .rst_in_n   (rst_adc_n),
    .rst_sync_n (rst_core_n),
    .test_mode  (1'b0),
    .rst_out_n  (wr_rst_n)
  );

  reset_sync #(
    .FALLING_FIRST (1'b1)
  ) u_rst_fifo_rd (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (rst_adc_n),
    .test_mode  (1'b0),
    .rst_out_n  (rd_rst_n)
  );

  adc_port u_adc_port (
    .clk         (clk_adc),
    .rst_n       (adc_rst_n),
    .write_rst_n (wr_rst_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .adc_valid   (adc_valid),
    .fifo_full   (fifo_full),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_data),
    .drops_gray  (drops_gray)
  );

  async_fifo u_adc_fifo (
    .wr_clk   (clk_adc),
    .wr_rst_n (wr_rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rd_rst_n),
    .rd_pop   (rd_pop),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  int          errors = 0;
  int          stored = 0;
  int          popped = 0;
  int          dropped = 0;
  logic [23:0] sequence_number = 24'd1;
  logic [23:0] expected [$];
  logic [23:0] last_stored = '0;
  bit          adc_reset_seen = 1'b1;
  bit          source_on = 1'b0;
  int          source_percent = 100;
  int          reader_percent = 50;

  // Source, one new sequence number per valid sample
  always @(negedge clk_adc) begin
    if (source_on && $urandom_range(99) < source_percent) begin
      adc_valid <= 1'b1;
      {adc_i, adc_q} <= sequence_number;
      sequence_number <= sequence_number + 24'd1;
    end else begin
      adc_valid <= 1'b0;
    end
  end

  // Reader
  always @(negedge clk_core) begin
    rd_pop <= $urandom_range(99) < reader_percent;
  end

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray;
    for (int shift = 1; shift < 16; shift++) begin
      binary = binary ^ (gray >> shift);
    end
    return binary;
  endfunction

  // Samples stored after a core reset falls and before the write side is in reset go with
  // the FIFO and count as drops.
  bit late_window = 1'b0;
  int late_stored = 0;

  always @(negedge rst_core_n) begin
    if (rst_adc_n) begin
      late_window = 1'b1;
      late_stored = 0;
    end
  end

  always @(negedge wr_rst_n or negedge rst_adc_n) begin
    if (late_window && rst_adc_n) begin
      dropped += late_stored;
    end
    late_window = 1'b0;
  end

  // Write-side scoreboard
  always @(posedge clk_adc) begin
    if (!adc_rst_n) begin
      adc_reset_seen <= 1'b1;
    end
    if (fifo_write) begin
      if (!adc_reset_seen && fifo_data[24] !== (fifo_data[23:0] != last_stored + 24'd1)) begin
        $error("gap flag %b on %0d after %0d", fifo_data[24], fifo_data[23:0], last_stored);
        errors++;
      end
      expected.push_back(fifo_data[23:0]);
      last_stored <= fifo_data[23:0];
      adc_reset_seen <= 1'b0;
      stored++;
      if (late_window) begin
        late_stored++;
      end
    end else if (u_adc_port.sample_valid) begin
      dropped++;
    end
  end

  // Either reset empties the FIFO. An ADC reset reaches the read side last, which may take
  // the words stored before it until then.
  always @(negedge rd_rst_n) begin
    expected.delete();
  end

  always @(negedge wr_rst_n) begin
    if (!rd_rst_n) begin
      expected.delete();
    end
  end

  // Read-side scoreboard. Nothing may be readable that was not stored since the last reset,
  // which also covers an access in the first cycle after a release.
  always @(posedge clk_core) begin
    if (rd_rst_n && rd_valid && expected.size() == 0) begin
      $error("rd_valid with nothing stored at %0t", $time);
      errors++;
    end else if (rd_rst_n && rd_pop && rd_valid) begin
      if (rd_data[23:0] !== expected[0]) begin
        $error("read %0d, expected %0d", rd_data[23:0], expected[0]);
        errors++;
      end
      void'(expected.pop_front());
      popped++;
    end
  end

  task automatic check_drops(input string what);
    logic [15:0] count;
    repeat (4) @(posedge clk_core);
    count = gray_to_binary(u_adc_port.drops_gray);
    if (count != 16'(dropped)) begin
      $error("%s: drop counter %0d, dropped %0d", what, count, dropped);
      errors++;
    end
  endtask

  task automatic reset_one(input bit core);
    int adc_cycles;
    adc_cycles = $urandom_range(20, 3);
    #($urandom_range(60000, 1));
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_adc_n = 1'b0;
    end
    #(adc_cycles * 51280 + $urandom_range(50000));
    if (core) begin
      rst_core_n = 1'b1;
    end else begin
      rst_adc_n = 1'b1;
      dropped = 0;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #(300000);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    #(300000);

    // Ordinary traffic, reader faster than the source
    source_on = 1'b1;
    reader_percent = 50;
    #(20000000);
    check_drops("traffic");
    if (dropped != 0) begin
      $error("drops in ordinary traffic");
      errors++;
    end

    // Full: the reader stops, 16 samples are kept and the rest dropped
    reader_percent = 0;
    #(40 * 51280);
    if (!fifo_full || expected.size() != 16) begin
      $error("FIFO not full with 16 entries: full %b, entries %0d", fifo_full, expected.size());
      errors++;
    end
    check_drops("full");
    if (dropped < 20) begin
      $error("only %0d drops while full", dropped);
      errors++;
    end

    // Empty: the source stops and the reader drains
    source_on = 1'b0;
    reader_percent = 100;
    #(2000000);
    if (rd_valid || expected.size() != 0) begin
      $error("FIFO not empty after draining");
      errors++;
    end

    // Each reset alone in mid-traffic, reader slower than the source so data are in flight,
    // then a reader that pops in every cycle once it is released
    source_on = 1'b1;
    for (int round = 0; round < 12; round++) begin
      reader_percent = 20;
      #(3000000);
      reader_percent = 100;
      reset_one(round % 2 == 0);
      #(3000000);
      check_drops("after reset");
    end

    // Both resets together
    reader_percent = 30;
    #(2000000);
    rst_adc_n = 1'b0;
    rst_core_n = 1'b0;
    #(500000);
    rst_core_n = 1'b1;
    #(300000);
    rst_adc_n = 1'b1;
    dropped = 0;
    reader_percent = 100;
    #(3000000);
    check_drops("both resets");

    $display("adc_fifo: %0d stored, %0d popped, %0d errors", stored, popped, errors);
    if (popped < 1000) begin
      $error("too little traffic");
      errors++;
    end
    if (errors != 0) begin
      $error("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
