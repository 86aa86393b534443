`timescale 1ns / 1ps

// FFT unit testbench, both butterfly counts side by side
module tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.41 clk = ~clk;

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  end

  logic two_finished;
  logic one_finished;
  int   two_passed;
  int   two_failed;
  int   two_cycles;
  int   one_passed;
  int   one_failed;
  int   one_cycles;

  fft_bench #(
    .BUTTERFLIES (2)
  ) u_two (
    .clk      (clk),
    .rst_n    (rst_n),
    .finished (two_finished),
    .passed   (two_passed),
    .failed   (two_failed),
    .cycles   (two_cycles)
  );

  fft_bench #(
    .BUTTERFLIES (1)
  ) u_one (
    .clk      (clk),
    .rst_n    (rst_n),
    .finished (one_finished),
    .passed   (one_passed),
    .failed   (one_failed),
    .cycles   (one_cycles)
  );

  initial begin
    fork
      wait (two_finished && one_finished);
      begin
        repeat (200000) @(posedge clk);
        $fatal(1, "timeout");
      end
    join_any
    $display("fft_cycles with 2 butterflies: %0d (limit 2800)", two_cycles);
    $display("fft_cycles with 1 butterfly: %0d (limit 5600)", one_cycles);
    $display("%0d passed, %0d failed", two_passed + one_passed, two_failed + one_failed);
    if (two_failed + one_failed != 0 || two_passed + one_passed == 0) begin
      $fatal(1, "FFT unit test failed");
    end
    $finish;
  end

endmodule
