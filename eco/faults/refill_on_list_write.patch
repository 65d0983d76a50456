deliberate test bug: the tail-cache refill read on u_uns issues in the cycle of its
request even when that cycle writes the list, as it did before the R13 fix, so a
read and a write can meet on one word of the macro on one edge.

diff --git a/build/target/src/rtl/sls_unsat_list.sv b/build/target/src/rtl/sls_unsat_list.sv
--- a/build/target/src/rtl/sls_unsat_list.sv
+++ b/build/target/src/rtl/sls_unsat_list.sv
@@ -147,7 +147,7 @@
   assign waiting = wait_live != 2'b00;
   assign retry_slot = wait_live[tail_slot] ? tail_slot : !tail_slot;
   assign below_cache = tail_word[9:0] - 10'd2;
-  assign refill_read = (waiting || refill_needed) && !write_valid;
+  assign refill_read = waiting || refill_needed;
   assign read_slot = waiting ? retry_slot : tail_slot;
   assign access_cancel = cross_up && up_slot == access_slot;
 
