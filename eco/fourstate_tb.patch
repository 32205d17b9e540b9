ECO 1 test change: the four-state testbench releases smp and sys while smp is still stopped, and the synthesizer
locks 1 us later, so that sys runs out of reset against an smp side that has had no clock edge.

--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -99,13 +99,14 @@ module fourstate_tb;
     repeat (2) @(posedge ref_clk);
 
     // RELEASE
-    // ref leaves reset first, the synthesizer locks, then smp and sys are released.
+    // ref leaves reset first, then smp and sys are released while smp is still stopped, and the synthesizer locks
+    // 1 us later. sys therefore runs out of reset against an smp side that has had no clock edge.
     por_n = 1'b1;
-    repeat (2) @(posedge ref_clk);
-    pm_lock = 1'b1;
     repeat (4) @(posedge ref_clk);
     sys_rst_n = 1'b1;
     smp_rst_n = 1'b1;
+    repeat (40) @(posedge ref_clk);
+    pm_lock = 1'b1;
 
     // The restart takes at most 64 ref cycles; the bank clear and the time load follow.
     repeat (120) @(posedge ref_clk);
