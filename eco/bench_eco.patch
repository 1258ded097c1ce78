--- a/tb/cgd_slice_tb.sv
+++ b/tb/cgd_slice_tb.sv
@@ -305,7 +305,7 @@
     return gap;
   endfunction
 
-  task automatic run_case(string name, int gaps);
+  task automatic run_case(string name, int gaps, string expected = "ul.hex");
     string dir;
     int passes_sent;
     int reset_index;
@@ -323,7 +323,7 @@
         finish_run();
       end
     $readmemh({dir, "cmds.hex"}, cmds);
-    $readmemh({dir, "ul.hex"}, ul_mem);
+    $readmemh({dir, expected}, ul_mem);
     if ($isunknown(cmds[n_cmds - 1]) || $isunknown(ul_mem[n_ul - 1])) begin
       fail({"short or missing vector file in ", dir});
       finish_run();
@@ -509,7 +509,8 @@
 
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
@@ -264,7 +264,7 @@
   assign eq_tready = eq_ready_q;
 
   // VECTOR LOADING
-  task automatic load_case(string name);
+  task automatic load_case(string name, string expected = "eq.hex");
     string dir;
     case_name = name;
     dir = {cases_dir, "/top_", name, "/"};
@@ -282,7 +282,7 @@
       finish_fail("case larger than the bench memories");
     $readmemh({dir, "chan.hex"}, chan_mem);
     $readmemh({dir, "rx.hex"}, rx_mem);
-    $readmemh({dir, "eq.hex"}, eq_mem);
+    $readmemh({dir, expected}, eq_mem);
     $readmemh({dir, "eq_alt.hex"}, eq_alt_mem);
     if ($isunknown(chan_mem[n_chan - 1]) || $isunknown(rx_mem[n_rx - 1]) || $isunknown(eq_mem[8 * n_sub - 1]) || $isunknown(eq_alt_mem[8 * n_sub - 1]))
       finish_fail({"short or missing vector file in ", dir});
@@ -881,9 +881,9 @@
   endtask
 
   // START OF EVERY RUN
-  task automatic bench_start(string name);
+  task automatic bench_start(string name, string expected = "eq.hex");
     logic [31:0] status;
-    load_case(name);
+    load_case(name, expected);
 
     // power-up with both resets
     rst_n = 1'b0;
@@ -1411,7 +1411,8 @@
   endtask
 
   task automatic run_strong();
-    bench_start("strong");
+    // The outputs of the 26-bit norm accumulator, whose norms saturate and do not wrap.
+    bench_start("strong", "eq_eco.hex");
     start_traffic(1);
     wait_all_outputs(rx_limit / 32 * 200 + 4000);
     end_run();
