`timescale 1ns/1ps

// The top-level testbench under the top name tb, annotated when a run names an SDF file
module tb;

  loddon_tbb_tb bench ();

  string sdf_file;
  string sdf_corner;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      if (!$value$plusargs("mtm=%s", sdf_corner)) begin
        sdf_corner = "MAXIMUM";
      end
      $sdf_annotate(sdf_file, bench.dut, , , sdf_corner);
    end
  end

endmodule
