deliberate test bug: where the budget runs out at the flip that reaches the target,
STATUS reports spent instead of target, the precedence reversed.

--- a/build/target/src/rtl/sls_ctrl.sv
+++ b/build/target/src/rtl/sls_ctrl.sv
@@ -175,9 +175,9 @@
       flips <= decide ? flips_ahead : 32'd0;
       running <= decide ? proceed : loaded;
       solved <= run_end && !stop_now && unsat_count == 12'd0;
-      spent <= run_end && !stop_now && unsat_left;
+      spent <= run_end && !stop_now && (unsat_left || !room);
       stopped <= run_end && stop_now;
-      target_reached <= run_end && !stop_now && !unsat_left && unsat_count != 12'd0;
+      target_reached <= run_end && !stop_now && !unsat_left && unsat_count != 12'd0 && room;
     end
   end
 
