// Reset synchronizer. rst_in_n asserts at once and rst_sync_n at the second edge, since it
// enters the first stage as data, and both are released through the two stages.
module reset_sync #(
  parameter bit FALLING_FIRST = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // A first stage on the falling edge takes rst_sync_n half a cycle sooner, ahead of any
  // two-flop synchronizer on the rising edge that sees the same event.
  if (FALLING_FIRST) begin : g_falling
    always_ff @(negedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
      end else begin
        stage1 <= rst_sync_n;
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
      end else begin
        stage1 <= rst_sync_n;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  // Both stages stay off the scan chains, and in test mode the pins drive the domain directly
  assign rst_out_n = test_mode ? rst_in_n & rst_sync_n : stage2;

endmodule
