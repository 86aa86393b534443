--- a/rtl/turnaround.sv
+++ b/rtl/turnaround.sv
@@ -1,4 +1,5 @@
 // Downlink frequency word: tracked frequency times the turnaround ratio, plus the rate ramp.
+// The ramp adds RAMP_RATE every 64 core cycles, with or without uplink samples.
 // On each loop sample we take the loop frequency and the ramp, then multiply by the ratio four
 // bits per cycle, least significant digit first, with the partial product shifted right as it
 // goes. After eight steps the word is finished with one add and sent to clk_dac through a
@@ -20,6 +21,7 @@
 
   logic signed [47:0] freq;
   logic        [31:0] ratio;
+  logic        [5:0]  ramp_count;
   logic        [47:0] ramp;
   logic        [47:0] ramp_term;
   logic signed [52:0] partial;
@@ -32,15 +34,26 @@
   logic               dl_acknowledge_synced;
   logic               launch;
 
-  // Start of a sample
+  // Ramp, one step every 64 core cycles
+  // The ramp runs on its own count rather than on sample strobes, because substitute
+  // boundaries without uplink come only every 128 cycles and real ones jitter around 64.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ramp_count <= '0;
+    end else begin
+      ramp_count <= ramp_count + 6'd1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ramp <= '0;
-    end else if (sample_strobe) begin
+    end else if (ramp_count == 6'd63) begin
       ramp <= ramp + ramp_rate;
     end
   end
 
+  // Start of a sample
   always_ff @(posedge clk) begin
     if (sample_strobe) begin
       freq <= loop_freq;
