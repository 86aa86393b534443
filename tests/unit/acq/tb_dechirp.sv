// Capture and dechirp unit testbench against the model, with the kit's capture-buffer models
module tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        capture_start = 1'b0;
  logic        sample_valid = 1'b0;
  logic [15:0] sample_i = '0;
  logic [15:0] sample_q = '0;
  logic        capture_busy;
  logic        capture_first;
  logic        capture_done;
  logic        capture0_enable;
  logic        capture0_write;
  logic        capture1_enable;
  logic        capture1_write;
  logic [8:0]  capture_addr;
  logic [31:0] capture_wdata;

  logic        dechirp_start = 1'b0;
  logic        dechirp_fill = 1'b0;
  logic [47:0] dechirp_rate = '0;
  logic        dechirp_busy;
  logic        dechirp_done;
  logic        read_enable;
  logic [8:0]  read_addr;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic        load_valid;
  logic [9:0]  load_addr0;
  logic [9:0]  load_addr1;
  logic [31:0] load_data0;
  logic [31:0] load_data1;
  logic        tw_fill_valid;
  logic [7:0]  tw_fill_addr;
  logic [31:0] tw_fill_data;

  logic [31:0] samples [0:1023];
  logic [47:0] rates [0:3];
  logic [83:0] expected [0:2047];
  logic [31:0] twiddle [0:255];

  int          errors = 0;
  int          checks = 0;
  int          load_count = 0;
  int          fill_count = 0;
  int          pass_number = 0;
  int          start_cycle = 0;
  int          cycle = 0;
  int          first_count = 0;
  string       folder;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  acq_capture u_acq_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (capture_start),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .busy           (capture_busy),
    .first          (capture_first),
    .done           (capture_done),
    .capture0_enable(capture0_enable),
    .capture0_write (capture0_write),
    .capture1_enable(capture1_enable),
    .capture1_write (capture1_write),
    .capture_addr   (capture_addr),
    .capture_wdata  (capture_wdata)
  );

  dechirp u_dechirp (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (dechirp_start),
    .fill               (dechirp_fill),
    .rate               (dechirp_rate),
    .busy               (dechirp_busy),
    .done               (dechirp_done),
    .capture_read_enable(read_enable),
    .capture_read_addr  (read_addr),
    .capture0_read_data (read_data0),
    .capture1_read_data (read_data1),
    .load_valid         (load_valid),
    .load_addr0         (load_addr0),
    .load_addr1         (load_addr1),
    .load_data0         (load_data0),
    .load_data1         (load_data1),
    .tw_fill_valid      (tw_fill_valid),
    .tw_fill_addr       (tw_fill_addr),
    .tw_fill_data       (tw_fill_data)
  );

  sram_512x32 u_capture0 (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (capture0_enable),
    .p0_write    (capture0_write),
    .p0_addr     (capture_addr),
    .p0_wdata    (capture_wdata),
    .p0_rdata    (),
    .p1_enable   (read_enable),
    .p1_addr     (read_addr),
    .p1_rdata    (read_data0)
  );

  sram_512x32 u_capture1 (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (capture1_enable),
    .p0_write    (capture1_write),
    .p0_addr     (capture_addr),
    .p0_wdata    (capture_wdata),
    .p0_rdata    (),
    .p1_enable   (read_enable),
    .p1_addr     (read_addr),
    .p1_rdata    (read_data1)
  );

  defparam u_capture0.u_macro.VERBOSE = 0;
  defparam u_capture1.u_macro.VERBOSE = 0;

  // Output checks
  always @(posedge clk) begin
    if (rst_n && tw_fill_valid) begin
      checks++;
      if (tw_fill_addr !== 8'(fill_count) || tw_fill_data !== twiddle[fill_count]) begin
        errors++;
        $error("twiddle %0d: addr %0d data %08x, expected %08x", fill_count, tw_fill_addr, tw_fill_data, twiddle[fill_count]);
      end
      fill_count++;
    end
    if (rst_n && load_valid) begin
      checks++;
      if ({load_addr0, load_addr1, load_data0, load_data1} !== expected[pass_number * 512 + load_count]) begin
        errors++;
        if (errors < 10) begin
          $error("rate %0d cycle %0d: got %03x %03x %08x %08x, expected %021x", pass_number, load_count,
                 load_addr0, load_addr1, load_data0, load_data1, expected[pass_number * 512 + load_count]);
        end
      end
      load_count++;
    end
    if (rst_n && capture_first) begin
      first_count++;
    end
  end

  task automatic pulse_dechirp(input logic fill, input logic [47:0] rate);
    @(posedge clk);
    dechirp_start <= 1'b1;
    dechirp_fill <= fill;
    dechirp_rate <= rate;
    start_cycle = cycle + 1;
    @(posedge clk);
    dechirp_start <= 1'b0;
    while (!dechirp_done) begin
      @(posedge clk);
    end
    $display("pass: start to done %0d cycles", cycle - start_cycle);
    if (dechirp_busy) begin
      errors++;
      $error("busy still high at done");
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder");
    end
    $readmemh({folder, "/dechirp_samples.hex"}, samples);
    $readmemh({folder, "/dechirp_rates.hex"}, rates);
    $readmemh({folder, "/dechirp_expect.hex"}, expected);
    $readmemh({folder, "/twiddle_expect.hex"}, twiddle);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Twiddle fill
    pulse_dechirp(1'b1, 48'd0);
    if (fill_count != 256 || load_count != 0) begin
      errors++;
      $error("fill gave %0d twiddles and %0d loads", fill_count, load_count);
    end

    // Capture with gaps, and samples outside the capture that must be ignored
    for (int k = 0; k < 5; k++) begin
      @(posedge clk);
      sample_valid <= 1'b1;
      sample_i <= 16'hDEAD;
      sample_q <= 16'hBEEF;
    end
    @(posedge clk);
    sample_valid <= 1'b0;
    capture_start <= 1'b1;
    @(posedge clk);
    capture_start <= 1'b0;
    for (int n = 0; n < 1024; n++) begin
      repeat ($urandom_range(0, 3)) @(posedge clk);
      sample_valid <= 1'b1;
      sample_i <= samples[n][31:16];
      sample_q <= samples[n][15:0];
      @(posedge clk);
      sample_valid <= 1'b0;
    end
    while (capture_busy) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    for (int k = 0; k < 5; k++) begin
      @(posedge clk);
      sample_valid <= 1'b1;
      sample_i <= 16'hDEAD;
      sample_q <= 16'hBEEF;
    end
    @(posedge clk);
    sample_valid <= 1'b0;
    if (first_count != 1) begin
      errors++;
      $error("first pulsed %0d times", first_count);
    end

    // One pass per rate
    for (int rate_index = 0; rate_index < 4; rate_index++) begin
      pass_number = rate_index;
      load_count = 0;
      pulse_dechirp(1'b0, rates[rate_index]);
      if (load_count != 512) begin
        errors++;
        $error("rate %0d gave %0d loads", rate_index, load_count);
      end
      repeat ($urandom_range(0, 5)) @(posedge clk);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_dechirp");
    end else begin
      $fatal(1, "FAIL tb_dechirp");
    end
    $finish;
  end

endmodule
