// One FFT engine with its banks, twiddle table and peak search, checked against the model's vectors
module fft_bench #(
  parameter int BUTTERFLIES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic finished,
  output int   passed,
  output int   failed,
  output int   cycles
);

  localparam int LANES = 2 * BUTTERFLIES;

  logic                   load_valid;
  logic [9:0]             load_addr0;
  logic [9:0]             load_addr1;
  logic [31:0]            load_data0;
  logic [31:0]            load_data1;
  logic                   start;
  logic                   busy;
  logic                   done;
  logic [15:0]            fft_cycles;
  logic                   tw_fill_valid;
  logic [7:0]             tw_fill_addr;
  logic [31:0]            tw_fill_data;
  logic [3:0]             bank_p0_enable;
  logic [3:0]             bank_p0_write;
  logic [3:0][7:0]        bank_p0_addr;
  logic [3:0][31:0]       bank_p0_wdata;
  logic [3:0][31:0]       bank_p0_rdata;
  logic [3:0]             bank_p1_enable;
  logic [3:0][7:0]        bank_p1_addr;
  logic [3:0][31:0]       bank_p1_rdata;
  logic                   twiddle_p0_enable;
  logic                   twiddle_p0_write;
  logic [7:0]             twiddle_p0_addr;
  logic [31:0]            twiddle_p0_wdata;
  logic [31:0]            twiddle_p0_rdata;
  logic                   twiddle_p1_enable;
  logic [7:0]             twiddle_p1_addr;
  logic [31:0]            twiddle_p1_rdata;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][9:0]  result_bin;
  logic [LANES-1:0][15:0] result_re;
  logic [LANES-1:0][15:0] result_im;
  logic [9:0]             peak_bin;
  logic [15:0]            peak_re;
  logic [15:0]            peak_im;
  logic [16:0]            peak_magnitude;

  fft_engine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_fft_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .load_valid        (load_valid),
    .load_addr0        (load_addr0),
    .load_addr1        (load_addr1),
    .load_data0        (load_data0),
    .load_data1        (load_data1),
    .start             (start),
    .busy              (busy),
    .done              (done),
    .fft_cycles        (fft_cycles),
    .tw_fill_valid     (tw_fill_valid),
    .tw_fill_addr      (tw_fill_addr),
    .tw_fill_data      (tw_fill_data),
    .bank_p0_enable    (bank_p0_enable),
    .bank_p0_write     (bank_p0_write),
    .bank_p0_addr      (bank_p0_addr),
    .bank_p0_wdata     (bank_p0_wdata),
    .bank_p1_enable    (bank_p1_enable),
    .bank_p1_addr      (bank_p1_addr),
    .bank_p1_rdata     (bank_p1_rdata),
    .twiddle_p0_enable (twiddle_p0_enable),
    .twiddle_p0_write  (twiddle_p0_write),
    .twiddle_p0_addr   (twiddle_p0_addr),
    .twiddle_p0_wdata  (twiddle_p0_wdata),
    .twiddle_p1_enable (twiddle_p1_enable),
    .twiddle_p1_addr   (twiddle_p1_addr),
    .twiddle_p1_rdata  (twiddle_p1_rdata),
    .result_valid      (result_valid),
    .result_bin        (result_bin),
    .result_re         (result_re),
    .result_im         (result_im)
  );

  peak_search #(
    .LANES (LANES)
  ) u_peak_search (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (done),
    .in_valid       (result_valid),
    .in_bin         (result_bin),
    .in_re          (result_re),
    .in_im          (result_im),
    .peak_bin       (peak_bin),
    .peak_re        (peak_re),
    .peak_im        (peak_im),
    .peak_magnitude (peak_magnitude)
  );

  sram_256x32 u_bank0 (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (bank_p0_enable[0]),
    .p0_write    (bank_p0_write[0]),
    .p0_addr     (bank_p0_addr[0]),
    .p0_wdata    (bank_p0_wdata[0]),
    .p0_rdata    (bank_p0_rdata[0]),
    .p1_enable   (bank_p1_enable[0]),
    .p1_addr     (bank_p1_addr[0]),
    .p1_rdata    (bank_p1_rdata[0])
  );

  sram_256x32 u_bank1 (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (bank_p0_enable[1]),
    .p0_write    (bank_p0_write[1]),
    .p0_addr     (bank_p0_addr[1]),
    .p0_wdata    (bank_p0_wdata[1]),
    .p0_rdata    (bank_p0_rdata[1]),
    .p1_enable   (bank_p1_enable[1]),
    .p1_addr     (bank_p1_addr[1]),
    .p1_rdata    (bank_p1_rdata[1])
  );

  sram_256x32 u_bank2 (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (bank_p0_enable[2]),
    .p0_write    (bank_p0_write[2]),
    .p0_addr     (bank_p0_addr[2]),
    .p0_wdata    (bank_p0_wdata[2]),
    .p0_rdata    (bank_p0_rdata[2]),
    .p1_enable   (bank_p1_enable[2]),
    .p1_addr     (bank_p1_addr[2]),
    .p1_rdata    (bank_p1_rdata[2])
  );

  sram_256x32 u_bank3 (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (bank_p0_enable[3]),
    .p0_write    (bank_p0_write[3]),
    .p0_addr     (bank_p0_addr[3]),
    .p0_wdata    (bank_p0_wdata[3]),
    .p0_rdata    (bank_p0_rdata[3]),
    .p1_enable   (bank_p1_enable[3]),
    .p1_addr     (bank_p1_addr[3]),
    .p1_rdata    (bank_p1_rdata[3])
  );

  sram_256x32 u_twiddle (
    .clk         (clk),
    .test_enable (1'b0),
    .p0_enable   (twiddle_p0_enable),
    .p0_write    (twiddle_p0_write),
    .p0_addr     (twiddle_p0_addr),
    .p0_wdata    (twiddle_p0_wdata),
    .p0_rdata    (twiddle_p0_rdata),
    .p1_enable   (twiddle_p1_enable),
    .p1_addr     (twiddle_p1_addr),
    .p1_rdata    (twiddle_p1_rdata)
  );

  // The macro models print every access unless told otherwise
  defparam u_bank0.u_macro.VERBOSE = 0;
  defparam u_bank1.u_macro.VERBOSE = 0;
  defparam u_bank2.u_macro.VERBOSE = 0;
  defparam u_bank3.u_macro.VERBOSE = 0;
  defparam u_twiddle.u_macro.VERBOSE = 0;

  // No read may meet a write to the same address
  int conflicts = 0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_conflict
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_p1_enable[bank] && bank_p0_enable[bank] && bank_p0_write[bank] && bank_p1_addr[bank] == bank_p0_addr[bank]))
    else begin
      $error("butterflies %0d: bank %0d read and write at word %0d in one cycle", BUTTERFLIES, bank, bank_p1_addr[bank]);
      conflicts++;
    end
  end

  // Transform window seen on the bank buses
  int cycle = 0;
  int first_read = -1;
  int last_write = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (busy && |bank_p1_enable && first_read < 0) begin
      first_read <= cycle;
    end
    if (busy && |bank_p0_enable) begin
      last_write <= cycle;
    end
  end

  // Vectors
  logic [31:0] manifest [0:0];
  logic [31:0] twiddle [0:255];
  logic [31:0] samples [0:1023];
  logic [31:0] expected0 [0:255];
  logic [31:0] expected1 [0:255];
  logic [31:0] expected2 [0:255];
  logic [31:0] expected3 [0:255];
  logic [31:0] expected_peak [0:2];

  function automatic logic [9:0] bit_reverse(input int value);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      bit_reverse[bit_index] = value[9 - bit_index];
    end
  endfunction

  function automatic int bank_errors(input int bank);
    int errors = 0;
    for (int word = 0; word < 256; word++) begin
      case (bank)
        0: errors += (u_bank0.u_macro.mem[word] !== expected0[word]) ? 1 : 0;
        1: errors += (u_bank1.u_macro.mem[word] !== expected1[word]) ? 1 : 0;
        2: errors += (u_bank2.u_macro.mem[word] !== expected2[word]) ? 1 : 0;
        default: errors += (u_bank3.u_macro.mem[word] !== expected3[word]) ? 1 : 0;
      endcase
    end
    return errors;
  endfunction

  initial begin
    string folder;
    string prefix;
    int case_count;
    int errors;
    int window;

    finished = 1'b0;
    passed = 0;
    failed = 0;
    cycles = 0;
    load_valid = 1'b0;
    load_addr0 = '0;
    load_addr1 = '0;
    load_data0 = '0;
    load_data1 = '0;
    start = 1'b0;
    tw_fill_valid = 1'b0;
    tw_fill_addr = '0;
    tw_fill_data = '0;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    manifest[0] = 'x;
    $readmemh({folder, "/manifest.hex"}, manifest);
    $readmemh({folder, "/twiddle.hex"}, twiddle);
    if ($isunknown(manifest[0]) || manifest[0] == 0 || $isunknown(twiddle[255])) begin
      $fatal(1, "vectors missing in %s", folder);
    end
    case_count = int'(manifest[0]);

    wait (rst_n);

    // Twiddle table
    for (int entry = 0; entry < 256; entry++) begin
      @(negedge clk);
      tw_fill_valid = 1'b1;
      tw_fill_addr = 8'(entry);
      tw_fill_data = twiddle[entry];
    end
    @(negedge clk);
    tw_fill_valid = 1'b0;

    for (int index = 0; index < case_count; index++) begin
      prefix = $sformatf("%s/case%0d", folder, index);
      $readmemh({prefix, "_input.hex"}, samples);
      $readmemh({prefix, "_bank0.hex"}, expected0);
      $readmemh({prefix, "_bank1.hex"}, expected1);
      $readmemh({prefix, "_bank2.hex"}, expected2);
      $readmemh({prefix, "_bank3.hex"}, expected3);
      $readmemh({prefix, "_peak.hex"}, expected_peak);

      // Load two samples a cycle, start with the last pair
      for (int count = 0; count < 512; count++) begin
        @(negedge clk);
        load_valid = 1'b1;
        load_addr0 = bit_reverse(count);
        load_addr1 = bit_reverse(count + 512);
        load_data0 = samples[count];
        load_data1 = samples[count + 512];
        start = (count == 511);
      end
      @(negedge clk);
      load_valid = 1'b0;
      start = 1'b0;
      first_read = -1;

      while (!done) begin
        @(negedge clk);
      end

      errors = 0;
      for (int bank = 0; bank < 4; bank++) begin
        errors += bank_errors(bank);
      end
      if (errors != 0) begin
        $error("butterflies %0d case %0d: %0d result words differ from the model", BUTTERFLIES, index, errors);
      end
      if (peak_bin !== expected_peak[0][9:0] || {peak_re, peak_im} !== expected_peak[1] || peak_magnitude !== expected_peak[2][16:0]) begin
        $error("butterflies %0d case %0d: peak bin %0d %h magnitude %0d, model bin %0d %h magnitude %0d", BUTTERFLIES, index,
               peak_bin, {peak_re, peak_im}, peak_magnitude, expected_peak[0], expected_peak[1], expected_peak[2]);
        errors++;
      end
      window = last_write - first_read + 1;
      if (int'(fft_cycles) != window || window > 5600 / BUTTERFLIES) begin
        $error("butterflies %0d case %0d: fft_cycles %0d, window on the buses %0d", BUTTERFLIES, index, fft_cycles, window);
        errors++;
      end
      if (conflicts != 0) begin
        errors++;
      end
      cycles = int'(fft_cycles);
      $display("butterflies %0d case %0d: fft_cycles %0d, peak bin %0d magnitude %0d, %s", BUTTERFLIES, index, fft_cycles,
               peak_bin, peak_magnitude, errors == 0 ? "pass" : "FAIL");
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    finished = 1'b1;
  end

endmodule
