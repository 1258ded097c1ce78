--- a/tb/cgd_slice_tb.sv
+++ b/tb/cgd_slice_tb.sv
@@ -309,7 +309,7 @@
     return gap;
   endfunction
 
-  task automatic run_case(string name, int gaps);
+  task automatic run_case(string name, int gaps, string expected = "ul.hex");
     string dir;
     int passes_sent;
     int reset_index;
@@ -327,7 +327,7 @@
         finish_run();
       end
     $readmemh({dir, "cmds.hex"}, cmds);
-    $readmemh({dir, "ul.hex"}, ul_mem);
+    $readmemh({dir, expected}, ul_mem);
     if ($isunknown(cmds[n_cmds - 1]) || $isunknown(ul_mem[n_ul - 1])) begin
       fail({"short or missing vector file in ", dir});
       finish_run();
@@ -513,7 +513,8 @@
 
     case (test_name)
       "basic": run_case("basic", GAPS_FIXED);
-      "wrap": run_case("wrap", GAPS_FIXED);
+      // The norms saturate at the port since the accumulator became 26 bits wide.
+      "wrap": run_case("wrap", GAPS_FIXED, "ul_eco.hex");
       "gaps": run_case("basic", GAPS_RANDOM);
       "tight": run_case("random", GAPS_TIGHT);
       "random": run_case("random", GAPS_RANDOM);
--- a/tb/cgd_tb.sv
+++ b/tb/cgd_tb.sv
@@ -278,7 +278,7 @@
   // A case of several PRBs can be cut into frames of frame_prbs PRBs each (0 for one
   // frame of the whole case). Subcarrier n of the case still pairs with PRB n div 12, so
   // only the tuser marks move.
-  task automatic load_case(string name, int frame_prbs);
+  task automatic load_case(string name, int frame_prbs, string expected = "eq.hex");
     string dir;
     case_name = name;
     dir = {cases_dir, "/top_", name, "/"};
@@ -297,7 +297,7 @@
       finish_fail("case larger than the bench memories");
     $readmemh({dir, "chan.hex"}, chan_mem);
     $readmemh({dir, "rx.hex"}, rx_mem);
-    $readmemh({dir, "eq.hex"}, eq_mem);
+    $readmemh({dir, expected}, eq_mem);
     $readmemh({dir, "eq_alt.hex"}, eq_alt_mem);
     if ($isunknown(chan_mem[case_chan - 1]) || $isunknown(rx_mem[case_rx - 1]) || $isunknown(eq_mem[8 * case_sub - 1]) || $isunknown(eq_alt_mem[8 * case_sub - 1]))
       finish_fail({"short or missing vector file in ", dir});
@@ -938,12 +938,12 @@
   endtask
 
   // START OF EVERY RUN
-  task automatic bench_start(string name, int frame_prbs = 0);
+  task automatic bench_start(string name, int frame_prbs = 0, string expected = "eq.hex");
     logic [31:0] status;
     int option;
     if ($value$plusargs("frame_prbs=%d", option))
       frame_prbs = option;
-    load_case(name, frame_prbs);
+    load_case(name, frame_prbs, expected);
 
     // power-up with both resets
     rst_n = 1'b0;
@@ -1680,7 +1680,8 @@
   endtask
 
   task automatic run_strong();
-    bench_start("strong");
+    // The outputs of the 26-bit norm accumulator, whose norms saturate and do not wrap.
+    bench_start("strong", 0, "eq_eco.hex");
     start_traffic(1);
     wait_all_outputs(rx_limit / 32 * 200 + 4000);
     end_run();
