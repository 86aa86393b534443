// 512 x 32 SRAM macro, port 0 read and write, port 1 read only
module sram_512x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic clk_port0;
  logic clk_port1;

  // Port clocks
  clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (p0_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_port0)
  );

  clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (p1_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_port1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk_port0),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk_port1),
    .csb1   (~p1_enable),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

`ifndef SYNTHESIS
  // Access check
  // A port takes its chip select only at a rising edge of its own clock, so an access whose
  // gate stays shut would be lost without a trace. Each edge's enable is taken as a register
  // takes it, and the port's edge is looked for at the falling edge that follows. A core reset
  // in the low phase clears the enable before the edge, and then no access is due.
  int unsigned port0_edges;
  int unsigned port1_edges;
  int unsigned port0_seen;
  int unsigned port1_seen;
  logic        port0_due;
  logic        port1_due;

  initial begin
    port0_edges = 0;
    port1_edges = 0;
    port0_seen = 0;
    port1_seen = 0;
    port0_due = 1'b0;
    port1_due = 1'b0;
  end

  always @(posedge clk_port0) port0_edges <= port0_edges + 1;
  always @(posedge clk_port1) port1_edges <= port1_edges + 1;

  always @(posedge clk) begin
    port0_due <= p0_enable === 1'b1;
    port1_due <= p1_enable === 1'b1;
  end

  always @(negedge clk) begin
    if (port0_due && port0_edges == port0_seen) begin
      $error("%m: a port 0 access with its clock gate shut");
    end
    if (port1_due && port1_edges == port1_seen) begin
      $error("%m: a port 1 access with its clock gate shut");
    end
    port0_seen <= port0_edges;
    port1_seen <= port1_edges;
  end
`endif

endmodule
