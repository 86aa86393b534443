// 1,024-point radix-2 DIT transform, in place over four 256 x 32 banks. The dechirp writes the
// input in bit-reversed order through the load port, and a start pulse runs ten stages of 512
// butterflies, BUTTERFLIES per cycle, which leave the spectrum in natural order. We read one group
// of four addresses per cycle, differing only in bits s and s ^ 1 so that the bank map spreads them
// over the four banks, and write the results back seven cycles later, draining before each stage.
module fft_engine #(
  parameter int BUTTERFLIES = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  input  logic                                load_valid,
  input  logic [9:0]                          load_addr0,
  input  logic [9:0]                          load_addr1,
  input  logic [31:0]                         load_data0,
  input  logic [31:0]                         load_data1,

  input  logic                                start,
  output logic                                busy,
  output logic                                done,
  output logic [15:0]                         fft_cycles,

  input  logic                                tw_fill_valid,
  input  logic [7:0]                          tw_fill_addr,
  input  logic [31:0]                         tw_fill_data,

  output logic [3:0]                          bank_p0_enable,
  output logic [3:0]                          bank_p0_write,
  output logic [3:0][7:0]                     bank_p0_addr,
  output logic [3:0][31:0]                    bank_p0_wdata,
  output logic [3:0]                          bank_p1_enable,
  output logic [3:0][7:0]                     bank_p1_addr,
  input  logic [3:0][31:0]                    bank_p1_rdata,

  output logic                                twiddle_p0_enable,
  output logic                                twiddle_p0_write,
  output logic [7:0]                          twiddle_p0_addr,
  output logic [31:0]                         twiddle_p0_wdata,
  output logic                                twiddle_p1_enable,
  output logic [7:0]                          twiddle_p1_addr,
  input  logic [31:0]                         twiddle_p1_rdata,

  output logic [2*BUTTERFLIES-1:0]            result_valid,
  output logic [2*BUTTERFLIES-1:0][9:0]       result_bin,
  output logic [2*BUTTERFLIES-1:0][15:0]      result_re,
  output logic [2*BUTTERFLIES-1:0][15:0]      result_im
);

  localparam int LANES = 2 * BUTTERFLIES;
  localparam int COUNT_BITS = (BUTTERFLIES == 2) ? 8 : 9;
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = '1;
  localparam logic [3:0] LAST_STAGE = 4'd9;

  // Idle issue cycles after a stage, so that its last write is latched one edge before the next stage's first read
  localparam logic [2:0] DRAIN = 3'd7;

  typedef struct packed {
    logic                   valid;
    logic [3:0]             stage;
    logic [COUNT_BITS-1:0]  count;
    logic [BUTTERFLIES-1:0] rotate;
  } tag_t;

  // Bank map
  function automatic logic [1:0] bank_of(input logic [9:0] address);
    return {^(address & 10'h2AA), ^address};
  endfunction

  // Lane 2u is the top address of butterfly u and lane 2u + 1 its bottom
  function automatic logic [LANES-1:0][9:0] lane_addresses(input logic [3:0] stage, input logic [COUNT_BITS-1:0] count);
    logic [7:0] group;
    logic [9:0] base;
    logic [9:0] span;
    logic [9:0] partner;
    logic       member;
    logic [9:0] top;

    group = count[COUNT_BITS-1 -: 8];
    case (stage[3:1])
      3'd0: base = {group, 2'b00};
      3'd1: base = {group[7:2], 2'b00, group[1:0]};
      3'd2: base = {group[7:4], 2'b00, group[3:0]};
      3'd3: base = {group[7:6], 2'b00, group[5:0]};
      default: base = {2'b00, group};
    endcase

    span = 10'd1 << stage;
    partner = 10'd1 << (stage ^ 4'd1);
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      member = (BUTTERFLIES == 2) ? (unit == 1) : count[0];
      top = member ? (base | partner) : base;
      lane_addresses[2 * unit] = top;
      lane_addresses[2 * unit + 1] = top | span;
    end
  endfunction

  // k = (top mod 2^s) * 2^(9 - s), bit 8 selects the -j rotation
  function automatic logic [8:0] twiddle_index(input logic [3:0] stage, input logic [9:0] top);
    logic [9:0] below;

    below = top & ((10'd1 << stage) - 10'd1);
    return 9'({9'd0, below} << (4'd9 - stage));
  endfunction

  // Sequencing
  logic                  issue_valid;
  logic [3:0]            issue_stage;
  logic [COUNT_BITS-1:0] issue_count;
  logic [2:0]            drain;
  logic                  last_write;
  logic [1:0]            settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue_valid <= 1'b0;
      issue_stage <= '0;
      issue_count <= '0;
      drain <= '0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
        issue_valid <= 1'b1;
        issue_stage <= '0;
        issue_count <= '0;
      end

      if (issue_valid) begin
        issue_count <= issue_count + 1'b1;
        if (issue_count == LAST_COUNT) begin
          issue_valid <= 1'b0;
          if (issue_stage != LAST_STAGE) begin
            drain <= DRAIN;
          end
        end
      end

      if (drain != 3'd0) begin
        drain <= drain - 3'd1;
        if (drain == 3'd1) begin
          issue_valid <= 1'b1;
          issue_stage <= issue_stage + 4'd1;
        end
      end

      if (settle[1]) begin
        busy <= 1'b0;
      end
    end
  end

  // Datapath clock
  // Address, data and butterfly registers matter only while busy, or at the load and
  // twiddle fill writes, whose valids come from the dechirp's control registers.
  logic transform_enable;
  logic clk_transform;

  assign transform_enable = start | busy | load_valid | tw_fill_valid;

  clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (transform_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_transform)
  );

  // Read issue
  logic [LANES-1:0][9:0]       issue_lanes;
  logic [BUTTERFLIES-1:0][8:0] issue_twiddle;
  logic [BUTTERFLIES-1:0]      issue_rotate;
  logic [3:0]                  read_enable;
  logic [3:0][7:0]             read_addr;

  always_comb begin
    issue_lanes = lane_addresses(issue_stage, issue_count);
    read_enable = '0;
    read_addr = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_enable[bank_of(issue_lanes[lane])] = issue_valid;
      read_addr[bank_of(issue_lanes[lane])] = issue_lanes[lane][9:2];
    end
    for (int unit = 0; unit < BUTTERFLIES; unit++) begin
      issue_twiddle[unit] = twiddle_index(issue_stage, issue_lanes[2 * unit]);
      issue_rotate[unit] = issue_twiddle[unit][8];
    end
  end

  tag_t tag [0:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_p1_enable <= '0;
      twiddle_p1_enable <= 1'b0;
      for (int step = 0; step <= 6; step++) begin
        tag[step] <= '0;
      end
    end else begin
      bank_p1_enable <= read_enable;
      twiddle_p1_enable <= issue_valid;
      tag[0] <= {issue_valid, issue_stage, issue_count, issue_rotate};
      for (int step = 1; step <= 6; step++) begin
        tag[step] <= tag[step - 1];
      end
    end
  end

  // Both butterflies of a cycle use one table entry, the second one rotated by -j where its k is 256 higher
  always_ff @(posedge clk_transform) begin
    bank_p1_addr <= read_addr;
    twiddle_p1_addr <= issue_twiddle[0][7:0];
  end

  // Read data arrive after the falling edge, so they go straight into registers
  logic [3:0][31:0] read_data;
  logic [31:0]      twiddle_data;

  always_ff @(posedge clk_transform) begin
    read_data <= bank_p1_rdata;
    twiddle_data <= twiddle_p1_rdata;
  end

  // Bank to lane crossbar and twiddle rotation, first unit
  logic [LANES-1:0][9:0] operand_lanes;
  logic [31:0]           operand_a;
  logic [31:0]           operand_b;
  logic [31:0]           operand_twiddle;

  assign operand_lanes = lane_addresses(tag[2].stage, tag[2].count);

  always_ff @(posedge clk_transform) begin
    operand_a <= read_data[bank_of(operand_lanes[0])];
    operand_b <= read_data[bank_of(operand_lanes[1])];
    if (tag[2].rotate[0]) begin
      operand_twiddle <= {16'(-twiddle_data[15:0]), twiddle_data[31:16]};
    end else begin
      operand_twiddle <= twiddle_data;
    end
  end

  // Butterflies
  logic [LANES-1:0][31:0] lane_result;

  butterfly u_butterfly0 (
    .clk     (clk_transform),
    .a       (operand_a),
    .b       (operand_b),
    .twiddle (operand_twiddle),
    .x       (lane_result[0]),
    .y       (lane_result[1])
  );

  // Second unit, with a transform gate of its own on the same enable
  // Its registers are variables apart from the first unit's, because a variable written under
  // two gated clocks would have two drivers.
  if (BUTTERFLIES == 2) begin : g_second
    logic        clk_second;
    logic [31:0] second_a;
    logic [31:0] second_b;
    logic [31:0] second_twiddle;

    clock_gate u_second_transform_gate (
      .clk         (clk),
      .enable      (transform_enable),
      .test_enable (test_enable),
      .gated_clk   (clk_second)
    );

    always_ff @(posedge clk_second) begin
      second_a <= read_data[bank_of(operand_lanes[2])];
      second_b <= read_data[bank_of(operand_lanes[3])];
      if (tag[2].rotate[1]) begin
        second_twiddle <= {16'(-twiddle_data[15:0]), twiddle_data[31:16]};
      end else begin
        second_twiddle <= twiddle_data;
      end
    end

    butterfly u_butterfly1 (
      .clk     (clk_second),
      .a       (second_a),
      .b       (second_b),
      .twiddle (second_twiddle),
      .x       (lane_result[2]),
      .y       (lane_result[3])
    );
  end

  // Lane to bank crossbar, or the load port while idle
  logic [LANES-1:0][9:0] result_lanes;
  logic [3:0]            write_enable;
  logic [3:0][7:0]       write_addr;
  logic [3:0][31:0]      write_data;

  assign result_lanes = lane_addresses(tag[6].stage, tag[6].count);

  always_comb begin
    write_enable = '0;
    write_addr = '0;
    write_data = '0;
    if (tag[6].valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_enable[bank_of(result_lanes[lane])] = 1'b1;
        write_addr[bank_of(result_lanes[lane])] = result_lanes[lane][9:2];
        write_data[bank_of(result_lanes[lane])] = lane_result[lane];
      end
    end else if (load_valid && !busy) begin
      write_enable[bank_of(load_addr0)] = 1'b1;
      write_addr[bank_of(load_addr0)] = load_addr0[9:2];
      write_data[bank_of(load_addr0)] = load_data0;
      write_enable[bank_of(load_addr1)] = 1'b1;
      write_addr[bank_of(load_addr1)] = load_addr1[9:2];
      write_data[bank_of(load_addr1)] = load_data1;
    end
  end

  // Write-back registers at the port-0 pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_p0_enable <= '0;
    end else begin
      bank_p0_enable <= write_enable;
    end
  end

  always_ff @(posedge clk_transform) begin
    bank_p0_addr <= write_addr;
    bank_p0_wdata <= write_data;
  end

  assign bank_p0_write = bank_p0_enable;

  // Last-stage result stream
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_valid[lane] = tag[6].valid && (tag[6].stage == LAST_STAGE);
      result_bin[lane] = result_lanes[lane];
      result_re[lane] = lane_result[lane][31:16];
      result_im[lane] = lane_result[lane][15:0];
    end
  end

  // Finish three cycles after the last write, when the peak search has taken the last results
  logic first_issue;
  logic measuring;
  logic [15:0] fft_count;

  assign first_issue = issue_valid && (issue_stage == 4'd0) && (issue_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      settle <= '0;
      done <= 1'b0;
      measuring <= 1'b0;
      fft_count <= '0;
      fft_cycles <= '0;
    end else begin
      last_write <= tag[6].valid && (tag[6].stage == LAST_STAGE) && (tag[6].count == LAST_COUNT);
      settle <= {settle[0], last_write};
      done <= settle[1];

      if (first_issue) begin
        measuring <= 1'b1;
      end else if (last_write) begin
        measuring <= 1'b0;
      end

      if (first_issue) begin
        fft_count <= '0;
      end else if (measuring) begin
        fft_count <= fft_count + 16'd1;
      end

      if (last_write) begin
        fft_cycles <= fft_count + 16'd1;
      end
    end
  end

  // Twiddle fill, registered at the port-0 pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_p0_enable <= 1'b0;
    end else begin
      twiddle_p0_enable <= tw_fill_valid;
    end
  end

  always_ff @(posedge clk_transform) begin
    twiddle_p0_addr <= tw_fill_addr;
    twiddle_p0_wdata <= tw_fill_data;
  end

  assign twiddle_p0_write = twiddle_p0_enable;

endmodule
