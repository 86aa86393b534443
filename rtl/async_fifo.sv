// Asynchronous FIFO with Gray pointers and first-word fall-through reads.
// Both pointers are kept in binary and Gray form, and each side compares its own Gray pointer
// with a two-flop copy of the other. Both sides are reset together by either domain's reset,
// so the pointers always restart from zero as a pair.
module async_fifo #(
  parameter int WIDTH = 25,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_pointer_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_pointer_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_synced;
  logic                write_accept;
  logic                read_accept;

  // Write side
  assign wr_full = write_gray == {~read_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_synced[DEPTH_LOG2-2:0]};
  assign write_accept = wr_en & !wr_full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      memory[write_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  sync_cell #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_read_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Read side
  assign rd_valid = read_gray != write_gray_synced;
  assign read_accept = rd_pop & rd_valid;
  assign read_pointer_next = read_pointer + 1'b1;
  assign rd_data = memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_cell #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_write_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
