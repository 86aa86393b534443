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

  // Late drops
  // A core reset reaches the write side through its synchronizer, two edges after the core
  // was cleared, and the samples stored at those two edges go with the FIFO. When the write
  // side closes they are counted as drops, one a cycle in cycles without a drop, so that the
  // Gray count still steps by one.
  logic       write_open;
  logic       closing;
  logic [1:0] stored_recent;
  logic [1:0] late_drops;
  logic       count;

  assign closing = write_open & !write_rst_n;
  assign count = drop | (late_drops != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      stored_recent <= '0;
      late_drops <= '0;
    end else begin
      write_open <= write_rst_n;
      stored_recent <= {stored_recent[0], fifo_write};
      if (closing) begin
        late_drops <= 2'(stored_recent[1]) + 2'(stored_recent[0]);
      end else if (late_drops != 2'd0 && !drop) begin
        late_drops <= late_drops - 2'd1;
      end
    end
  end

  // Drop count, kept in Gray code as well so the core can sample it one bit at a time
  assign drops_next = drops + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
      drops_gray <= '0;
    end else if (count) begin
      drops <= drops_next;
      drops_gray <= drops_next ^ (drops_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
    end else if (drop || (closing && stored_recent != 2'd0)) begin
      gap <= 1'b1;
    end else if (fifo_write) begin
      gap <= 1'b0;
    end
  end

endmodule
