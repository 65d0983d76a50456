deliberate test bug: two more register stages between the flip decision (F0) and
the walk start put the first clause-state write 8 cycles after the decision,
past the fixed limit of 7.

diff --git a/build/target/src/rtl/sls_pick.sv b/build/target/src/rtl/sls_pick.sv
--- a/build/target/src/rtl/sls_pick.sv
+++ b/build/target/src/rtl/sls_pick.sv
@@ -45,7 +45,7 @@
   assign start_enable = start && rst_n;
 
   // stage chain, stage k is P0 to P8, then F0 and F1
-  logic [10:1] stage;
+  logic [12:1] stage;
   logic        stage_enable;
   logic        stage_clock;
 
@@ -62,7 +62,7 @@
     if (!rst_n) begin
       stage <= '0;
     end else begin
-      stage <= {stage[9:1], start};
+      stage <= {stage[11:1], start};
     end
   end
 
@@ -351,7 +351,7 @@
   end
 
   // F1 lists of the literal turning true and the one turning false, literal 3 straight from the capture
-  assign walk_start = stage[10];
+  assign walk_start = stage[12];
   assign true_entry = !late ? early_true_entry : sign ? offset_capture[28:16] : offset_capture[12:0];
   assign true_empty = !late ? early_true_empty : sign ? offset_capture[29] : offset_capture[13];
   assign false_entry = !late ? early_false_entry : sign ? offset_capture[12:0] : offset_capture[28:16];
