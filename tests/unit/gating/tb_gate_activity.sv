// Clock gates of the whole block: open for the twiddle fill, closed while idle, open in shift
`timescale 1ps / 1ps

// Every clock gate of the elaborated design, with its edges
package gate_list_pkg;

  string paths [$];
  int    edges [$];

  function automatic int add(input string path);
    paths.push_back(path);
    edges.push_back(0);
    return paths.size() - 1;
  endfunction

endpackage

// Bound into every clock_gate instance
module gate_counter (
  input logic gated_clk
);

  int index = -1;

  initial begin
    index = gate_list_pkg::add($sformatf("%m"));
  end

  always @(posedge gated_clk) begin
    if (index >= 0) begin
      gate_list_pkg::edges[index]++;
    end
  end

endmodule

bind clock_gate gate_counter u_counter (.gated_clk (gated_clk));

module tb;

  localparam time HI_HALF = 6410;
  localparam int FILL_CYCLES = 400;
  localparam int IDLE_CYCLES = 4096;
  localparam int SHIFT_CYCLES = 100;

  // A substitute boundary every 128 cycles opens the turnaround gate for its multiply and launch
  localparam int PRODUCT_PER_BOUNDARY = 10;
  localparam int PRODUCT_FILL = (FILL_CYCLES / 128 + 1) * PRODUCT_PER_BOUNDARY;
  localparam int PRODUCT_IDLE = (IDLE_CYCLES / 128 + 1) * PRODUCT_PER_BOUNDARY;

  // Edges each gate may pass in the fill and while idle
  // The dechirp gate stays open for the whole fill, and the transform gates (the second
  // butterfly's too, on the same enable) and the twiddle table's write port for each of the
  // 256 twiddle writes. A gate in an SRAM wrapper goes by its instance and port. The telemetry
  // gate passes the clear of the snapshot words after the core reset: the two edges before the
  // core is released, while the ring side is also in reset, and the first edge after it.
  typedef struct {
    string group;
    int    fill_low;
    int    fill_high;
    int    idle_low;
    int    idle_high;
  } rule_t;

  localparam int RULES = 28;
  rule_t rules [0:RULES-1] = '{
    '{"acquire",          0,   0,            0, 0},
    '{"capture",          0,   0,            0, 0},
    '{"dechirp",          259, 259,          0, 0},
    '{"transform",        256, 256,          0, 0},
    '{"second_transform", 256, 256,          0, 0},
    '{"peak",             0,   0,            0, 0},
    '{"second_peak",      0,   0,            0, 0},
    '{"comb",             0,   0,            0, 0},
    '{"nco",              0,   0,            0, 0},
    '{"cordic",           0,   0,            0, 0},
    '{"filter",           0,   0,            0, 0},
    '{"product",          0,   PRODUCT_FILL, 1, PRODUCT_IDLE},
    '{"settings",         0,   0,            0, 0},
    '{"telemetry",        3,   3,            0, 0},
    '{"capture0_port0",   0,   0,            0, 0},
    '{"capture0_port1",   0,   0,            0, 0},
    '{"capture1_port0",   0,   0,            0, 0},
    '{"capture1_port1",   0,   0,            0, 0},
    '{"bank0_port0",      0,   0,            0, 0},
    '{"bank0_port1",      0,   0,            0, 0},
    '{"bank1_port0",      0,   0,            0, 0},
    '{"bank1_port1",      0,   0,            0, 0},
    '{"bank2_port0",      0,   0,            0, 0},
    '{"bank2_port1",      0,   0,            0, 0},
    '{"bank3_port0",      0,   0,            0, 0},
    '{"bank3_port1",      0,   0,            0, 0},
    '{"twiddle_port0",    256, 256,          0, 0},
    '{"twiddle_port1",    0,   0,            0, 0}
  };

  logic        clk_hi = 1'b0;
  logic        clk_lo = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_dac = 1'b0;
  logic        clk_ring = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] dl_cos;
  logic [11:0] dl_sin;
  logic        dl_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [7:0]  scan_out;
  logic        clk_core_mon;

  int          gates;
  string       groups [$];
  int          core_edges = 0;
  int          errors = 0;
  int          checks = 0;

  always #(HI_HALF) clk_hi = !clk_hi;
  always @(posedge clk_hi) clk_lo <= !clk_lo;
  always #(25640) clk_adc = !clk_adc;
  always #(9615) clk_dac = !clk_dac;
  always #(50000) clk_ring = !clk_ring;

  loddon_tbb dut (
    .clk_hi         (clk_hi),
    .clk_lo         (clk_lo),
    .clk_adc        (clk_adc),
    .clk_dac        (clk_dac),
    .clk_ring       (clk_ring),
    .test_clk       (test_clk),
    .rst_core_n     (rst_n),
    .rst_adc_n      (rst_n),
    .rst_dac_n      (rst_n),
    .rst_ring_n     (rst_n),
    .adc_i          (12'd0),
    .adc_q          (12'd0),
    .adc_valid      (1'b0),
    .dl_cos         (dl_cos),
    .dl_sin         (dl_sin),
    .dl_valid       (dl_valid),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .clk_core_mon   (clk_core_mon)
  );

  defparam dut.u_capture0.u_macro.VERBOSE = 0;
  defparam dut.u_capture1.u_macro.VERBOSE = 0;
  defparam dut.u_bank0.u_macro.VERBOSE = 0;
  defparam dut.u_bank1.u_macro.VERBOSE = 0;
  defparam dut.u_bank2.u_macro.VERBOSE = 0;
  defparam dut.u_bank3.u_macro.VERBOSE = 0;
  defparam dut.u_twiddle.u_macro.VERBOSE = 0;

  always @(posedge dut.clk_core) begin
    core_edges++;
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic clear_counts();
    core_edges = 0;
    for (int gate = 0; gate < gates; gate++) begin
      gate_list_pkg::edges[gate] = 0;
    end
  endtask

  task automatic report(input string phase);
    for (int gate = 0; gate < gates; gate++) begin
      $display("%s: %-16s %0d of %0d edges", phase, groups[gate], gate_list_pkg::edges[gate], core_edges);
    end
  endtask

  // u_<group>_gate, the clock gate's instance above its counter
  function automatic string group_of(input string path);
    int stop;
    int start;
    stop = path.len() - 1;
    while (stop > 0 && path[stop] != ".") stop--;
    start = stop - 1;
    while (start > 0 && path[start] != ".") start--;
    if (stop - start < 9 || path.substr(start + 1, start + 2) != "u_" || path.substr(stop - 5, stop - 1) != "_gate") begin
      return "";
    end
    return path.substr(start + 3, stop - 6);
  endfunction

  // The instance below the top that holds a gate, without its u_
  function automatic string unit_of(input string path);
    string top;
    int    stop;
    top = "tb.dut.u_";
    if (path.len() <= top.len() || path.substr(0, top.len() - 1) != top) begin
      return "";
    end
    stop = top.len();
    while (stop < path.len() && path[stop] != ".") stop++;
    return path.substr(top.len(), stop - 1);
  endfunction

  function automatic int rule_of(input string group);
    for (int rule = 0; rule < RULES; rule++) begin
      if (rules[rule].group == group) begin
        return rule;
      end
    end
    return -1;
  endfunction

  task automatic check_range(input string phase, input int gate, input int low, input int high);
    int count;
    count = gate_list_pkg::edges[gate];
    check(count >= low && count <= high, $sformatf("%s: the %s gate passes %0d edges, expected %0d to %0d", phase,
                                                   groups[gate], count, low, high));
  endtask

  initial begin
    int rule;

    // The gates of the design, as the counters bound into them found them
    #1;
    gates = gate_list_pkg::paths.size();
    $display("%0d clock gates in the design, BUTTERFLIES = %0d", gates, dut.BUTTERFLIES);
    check(gates > 0, "no clock gate in the design");
    for (int gate = 0; gate < gates; gate++) begin
      groups.push_back(group_of(gate_list_pkg::paths[gate]));
    end
    for (int gate = 0; gate < gates; gate++) begin
      int same;
      same = 0;
      foreach (groups[other]) begin
        if (group_of(gate_list_pkg::paths[other]) == group_of(gate_list_pkg::paths[gate])) same++;
      end
      if (same > 1) begin
        groups[gate] = {unit_of(gate_list_pkg::paths[gate]), "_", groups[gate]};
      end
      check(rule_of(groups[gate]) >= 0, $sformatf("no rule for the clock gate %s", gate_list_pkg::paths[gate]));
    end

    // Twiddle fill after reset
    repeat (20) @(posedge clk_hi);
    @(negedge clk_hi);
    clear_counts();
    rst_n = 1'b1;
    wait (core_edges == FILL_CYCLES);
    report("fill");
    for (int gate = 0; gate < gates; gate++) begin
      rule = rule_of(groups[gate]);
      if (rule >= 0) begin
        check_range("fill", gate, rules[rule].fill_low, rules[rule].fill_high);
      end
    end

    // Idle without samples or ring traffic
    clear_counts();
    wait (core_edges == IDLE_CYCLES);
    report("idle");
    for (int gate = 0; gate < gates; gate++) begin
      rule = rule_of(groups[gate]);
      if (rule >= 0) begin
        check_range("idle", gate, rules[rule].idle_low, rules[rule].idle_high);
      end
    end

    // Shift opens every gate
    @(negedge dut.clk_core);
    scan_en = 1'b1;
    @(negedge dut.clk_core);
    clear_counts();
    wait (core_edges == SHIFT_CYCLES);
    @(negedge dut.clk_core);
    report("shift");
    for (int gate = 0; gate < gates; gate++) begin
      check_range("shift", gate, SHIFT_CYCLES, SHIFT_CYCLES);
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_gate_activity");
    end
    $finish;
  end

endmodule
