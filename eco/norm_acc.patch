--- a/rtl/cgd_norm_acc.sv
+++ b/rtl/cgd_norm_acc.sv
@@ -12,7 +12,7 @@
   localparam int LAYERS = cgd_pkg::LAYERS;
 
   logic        acc_clk;
-  logic [23:0] acc [LAYERS];
+  logic [25:0] acc [LAYERS];          // 16 terms of up to 2^21 reach 2^25
 
   cgd_clock_gate u_gate (
     .clk(clk),
@@ -23,16 +23,17 @@
   );
 
   // ACCUMULATORS
-  // The sums wrap modulo 2^24, as the frozen design defines them.
   always_ff @(posedge acc_clk) begin
     for (int l = 0; l < LAYERS; l++) begin
-      acc[l] <= (first ? 24'd0 : acc[l]) + 24'(term[22*l +: 22]);
+      acc[l] <= (first ? 26'd0 : acc[l]) + 26'(term[22*l +: 22]);
     end
   end
 
+  // OUTPUT SATURATION
+  // The port keeps its 24 bits, so a sum of 2^24 or more leaves as 2^24 - 1.
   always_comb begin
     for (int l = 0; l < LAYERS; l++) begin
-      norm[24*l +: 24] = acc[l];
+      norm[24*l +: 24] = (|acc[l][25:24]) ? 24'hffffff : acc[l][23:0];
     end
   end
 
