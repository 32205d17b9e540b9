ECO 1 test change: the four-state testbench releases smp and sys while smp is still stopped, and the synthesizer
locks 1 us later, so that sys runs out of reset against an smp side that has had no clock edge. A reset of smp
alone, one of sys alone and a loss of lock follow, each with a STATUS request, so that every output, scan_out
included, is also watched while the FIFOs close and open again with written words behind their pointers.

--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -87,30 +87,10 @@
   // SEQUENCE
   int words;
   int waited;
+  int total_words = 0;
 
-  initial begin
-    // Resets fall after time 0, so that every asynchronous clear sees an edge.
-    #1.0;
-    por_n = 1'b0;
-    smp_rst_n = 1'b0;
-    sys_rst_n = 1'b0;
-    repeat (2) @(posedge ref_clk);
-    checking = 1'b1;
-    repeat (2) @(posedge ref_clk);
-
-    // RELEASE
-    // ref leaves reset first, the synthesizer locks, then smp and sys are released.
-    por_n = 1'b1;
-    repeat (2) @(posedge ref_clk);
-    pm_lock = 1'b1;
-    repeat (4) @(posedge ref_clk);
-    sys_rst_n = 1'b1;
-    smp_rst_n = 1'b1;
-
-    // The restart takes at most 64 ref cycles; the bank clear and the time load follow.
-    repeat (120) @(posedge ref_clk);
-
-    // STATUS REQUEST
+  // One STATUS request, and its four result words within the time-out.
+  task automatic status_request(input string phase);
     @(posedge sys_clk);
     cfg_valid <= 1'b1;
     cfg_data <= STATUS_HEADER;
@@ -130,13 +110,60 @@
       if (res_valid === 1'b1)
         words++;
     end
+    total_words += words;
     if (words < 4) begin
       failures++;
-      $display("FOURSTATE ERROR: %0d of 4 status words within %0d sys cycles", words, RESULT_TIMEOUT);
+      $display("FOURSTATE ERROR: %0d of 4 status words within %0d sys cycles after %s", words, RESULT_TIMEOUT, phase);
     end
+  endtask
+
+  initial begin
+    // Resets fall after time 0, so that every asynchronous clear sees an edge.
+    #1.0;
+    por_n = 1'b0;
+    smp_rst_n = 1'b0;
+    sys_rst_n = 1'b0;
+    repeat (2) @(posedge ref_clk);
+    checking = 1'b1;
+    repeat (2) @(posedge ref_clk);
+
+    // RELEASE
+    // ref leaves reset first, then smp and sys are released while smp is still stopped, and the synthesizer locks
+    // 1 us later. sys therefore runs out of reset against an smp side that has had no clock edge.
+    por_n = 1'b1;
+    repeat (4) @(posedge ref_clk);
+    sys_rst_n = 1'b1;
+    smp_rst_n = 1'b1;
+    repeat (40) @(posedge ref_clk);
+    pm_lock = 1'b1;
+
+    // The restart takes at most 64 ref cycles; the bank clear and the time load follow.
+    repeat (120) @(posedge ref_clk);
+    status_request("power-up");
+
+    // LATER RESETS
+    // A reset of each side alone and a loss of lock, each followed by a STATUS request, so that the outputs are
+    // also watched while the FIFOs close and open again with written words behind their pointers.
+    smp_rst_n = 1'b0;
+    repeat (4) @(posedge ref_clk);
+    smp_rst_n = 1'b1;
+    repeat (120) @(posedge ref_clk);
+    status_request("smp reset");
+
+    sys_rst_n = 1'b0;
+    repeat (4) @(posedge ref_clk);
+    sys_rst_n = 1'b1;
+    repeat (120) @(posedge ref_clk);
+    status_request("sys reset");
+
+    pm_lock = 1'b0;
+    repeat (20) @(posedge ref_clk);
+    pm_lock = 1'b1;
+    repeat (120) @(posedge ref_clk);
+    status_request("loss of lock");
 
     repeat (20) @(posedge ref_clk);
-    $display("FOURSTATE %0d samples, %0d status words, %0d unknown outputs", samples, words, failures);
+    $display("FOURSTATE %0d samples, %0d status words, %0d unknown outputs", samples, total_words, failures);
     if (failures > 0) begin
       $display("FOURSTATE FAIL");
       $error("unknown outputs after reset");
