// Quarter-wave sine and cosine lookup, one cycle
module sincos
  import sine_table_pkg::*;
(
  input  logic               clk,
  input  logic        [9:0]  phase,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic        [1:0]  quadrant;
  logic        [7:0]  index;
  logic        [8:0]  mirror_index;
  logic signed [15:0] direct;
  logic signed [15:0] mirror;

  assign quadrant = phase[9:8];
  assign index = phase[7:0];
  assign mirror_index = 9'd256 - {1'b0, index};
  assign direct = {1'b0, SINE_TABLE[{1'b0, index}]};
  assign mirror = {1'b0, SINE_TABLE[mirror_index]};

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        sine <= direct;
        cosine <= mirror;
      end
      2'd1: begin
        sine <= mirror;
        cosine <= -direct;
      end
      2'd2: begin
        sine <= -direct;
        cosine <= -mirror;
      end
      default: begin
        sine <= -mirror;
        cosine <= direct;
      end
    endcase
  end

endmodule
