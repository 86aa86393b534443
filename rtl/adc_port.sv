// ADC pin registers, FIFO write and drop counter
module adc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [24:0] fifo_data,
  output logic [15:0] drops_gray
);

  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_valid;
  logic        gap;
  logic        drop;
  logic [15:0] drops;
  logic [15:0] drops_next;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= adc_i;
    sample_q <= adc_q;
  end

  // Store or drop
  assign fifo_write = sample_valid & write_rst_n & !fifo_full;
  assign drop = sample_valid & !fifo_write;
  assign fifo_data = {gap, sample_i, sample_q};

  // Drop count, kept in Gray code as well so the core can sample it one bit at a time
  assign drops_next = drops + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
      drops <= '0;
      drops_gray <= '0;
    end else if (drop) begin
      gap <= 1'b1;
      drops <= drops_next;
      drops_gray <= drops_next ^ (drops_next >> 1);
    end else if (fifo_write) begin
      gap <= 1'b0;
    end
  end

endmodule
