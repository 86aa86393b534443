// Capture of 1,024 loop samples into the two capture buffers
module acq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic        busy,
  output logic        first,
  output logic        done,
  output logic        capture0_enable,
  output logic        capture0_write,
  output logic        capture1_enable,
  output logic        capture1_write,
  output logic [8:0]  capture_addr,
  output logic [31:0] capture_wdata
);

  logic [9:0] count;
  logic       take;
  logic       clk_capture;

  assign take = busy && sample_valid && !start;

  // Sample register clock
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (clk_capture)
  );

  // Sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      first <= 1'b0;
      done <= 1'b0;
    end else begin
      first <= take && count == 10'd0;
      done <= take && count == 10'd1023;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (take) begin
        count <= count + 10'd1;
        if (count == 10'd1023) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Write port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0_write <= 1'b0;
      capture1_write <= 1'b0;
    end else begin
      capture0_write <= take && !count[9];
      capture1_write <= take && count[9];
    end
  end

  assign capture0_enable = capture0_write;
  assign capture1_enable = capture1_write;

  always_ff @(posedge clk_capture) begin
    if (take) begin
      capture_addr <= count[8:0];
      capture_wdata <= {sample_i, sample_q};
    end
  end

endmodule
