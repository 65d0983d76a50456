diff -ru a/model/sls_model.py b/model/sls_model.py
--- a/model/sls_model.py
+++ b/model/sls_model.py
@@ -18,9 +18,11 @@
 STATUS_SOLVED = 1 << 3
 STATUS_SPENT = 1 << 4
 STATUS_STOPPED = 1 << 5
+STATUS_TARGET = 1 << 6
 
 ID_VALUE = 0x534C53 << 8
 
+MASK12 = 0xFFF
 MASK16 = 0xFFFF
 MASK32 = 0xFFFFFFFF
 
@@ -311,11 +313,12 @@
     def is_true(self, literal):
         return self.current[literal_variable(literal)] != literal_sign(literal)
 
-    def run(self, seed, noise, budget, stop_after=None, record=False):
+    def run(self, seed, noise, budget, stop_after=None, record=False, target=0):
         problem = self.problem
         self.prng = Prng(seed)
         self.noise = noise & MASK16
         self.budget = budget & MASK32
+        self.target = target & MASK12
         self.record = record
         self.flip_records = []
 
@@ -354,7 +357,7 @@
         self.best = list(self.current)
         self.best_count = self.count
         self.flips = 0
-        while self.count != 0 and self.flips < self.budget and not self.stop_taken(stop_after):
+        while self.count > self.target and self.flips < self.budget and not self.stop_taken(stop_after):
             self.flip()
             if self.check:
                 self.check_state()
@@ -365,6 +368,8 @@
             self.status |= STATUS_STOPPED
         elif self.count == 0:
             self.status |= STATUS_SOLVED
+        elif self.count <= self.target:
+            self.status |= STATUS_TARGET
         else:
             self.status |= STATUS_SPENT
 
@@ -585,7 +590,7 @@
         return "\n".join(lines)
 
 
-def simulate(beats, seed, noise, budget, lanes, check=False, record=False, stop_after=None):
+def simulate(beats, seed, noise, budget, lanes, check=False, record=False, stop_after=None, target=0):
     loader = Loader()
     for last, data in beats:
         loader.take(last, data)
@@ -598,7 +603,7 @@
             errors = loader.problem.consistency_errors()
             assert not errors, "inconsistent image: " + "; ".join(errors[:4])
         engine = Engine(loader.problem, lanes, check)
-        engine.run(seed, noise, budget, stop_after, record)
+        engine.run(seed, noise, budget, stop_after, record, target)
         readout.status = engine.status
         readout.unsat = engine.count
         readout.best = engine.best_count
@@ -693,6 +698,23 @@
             except AssertionError as error:
                 failures.append("random problem %d at LANES %d: %s" % (trial, lanes, error))
 
+    # A target end comes at the first flip after which the count is at or
+    # below the target, on the same flips as a run without one.
+    for lanes in (1, 2):
+        plain = Engine(problem, lanes)
+        plain.run(7, 0x2000, 200, record=True)
+        counts = [record.count_after for record in plain.flip_records]
+        start = Engine(problem, lanes)
+        start.run(7, 0x2000, 0)
+        for target in (start.count, start.count - 1, min(counts) + 1, min(counts)):
+            engine = Engine(problem, lanes)
+            engine.run(7, 0x2000, 200, target=target)
+            ends = [flip + 1 for flip, count in enumerate(counts) if count <= target]
+            wanted = 0 if start.count <= target else (ends[0] if ends else 200)
+            expect("flips to target %d at LANES %d" % (target, lanes), engine.flips, wanted)
+            reached = engine.count <= target and engine.count != 0
+            expect("target bit at target %d" % target, bool(engine.status & STATUS_TARGET), reached)
+
     for failure in failures:
         print("FAIL", failure)
     print("self-test %s" % ("failed" if failures else "passed"))
@@ -726,6 +748,7 @@
     parser.add_argument("--trace", action="store_true", help="print every flip and its issued steps")
     parser.add_argument("--check", action="store_true", help="recount all state after every flip")
     parser.add_argument("--stop-after", type=int, help="model STOP taking effect after this many flips")
+    parser.add_argument("--target", type=lambda text: int(text, 0), default=0, help="TARGET of the run")
     parser.add_argument("--self-test", action="store_true", help="check the model on worked examples")
     arguments = parser.parse_args()
     if arguments.self_test:
@@ -738,7 +761,7 @@
     if run[0] != len(beats):
         parser.error("run file gives %d beats, stream holds %d" % (run[0], len(beats)))
     readout, loader, engine = simulate(beats, run[1], run[2], run[3], arguments.lanes,
-                                       arguments.check, arguments.trace, arguments.stop_after)
+                                       arguments.check, arguments.trace, arguments.stop_after, arguments.target)
     if arguments.trace:
         for image in loader.images:
             print("image V %(variables)d C %(clauses)d E %(entries)d" % image,
diff -ru a/rtl/sls_ahb.sv b/rtl/sls_ahb.sv
--- a/rtl/sls_ahb.sv
+++ b/rtl/sls_ahb.sv
@@ -23,6 +23,7 @@
   output logic [31:0] seed,
   output logic [15:0] noise,
   output logic [31:0] budget,
+  output logic [11:0] target,
   input  logic        acknowledge_toggle,
   input  logic        completion_toggle,
   input  logic [31:0] holding_data
@@ -65,6 +66,7 @@
   logic        is_seed;
   logic        is_noise;
   logic        is_budget;
+  logic        is_target;
   logic        is_core;
   logic        is_configuration;
   logic        bad;
@@ -81,9 +83,11 @@
   logic        seed_write;
   logic        noise_write;
   logic        budget_write;
+  logic        target_write;
   logic        seed_clock;
   logic        noise_clock;
   logic        budget_clock;
+  logic        target_clock;
   logic        readout_clock;
   logic        state_enable;
   logic        state_clock;
@@ -146,7 +150,8 @@
   assign is_seed = (transfer_address[11:2] == 10'h004);
   assign is_noise = (transfer_address[11:2] == 10'h005);
   assign is_budget = (transfer_address[11:2] == 10'h006);
-  assign is_configuration = is_seed | is_noise | is_budget;
+  assign is_target = (transfer_address[11:2] == 10'h011);
+  assign is_configuration = is_seed | is_noise | is_budget | is_target;
 
   always_comb begin
     is_core = is_status;
@@ -289,6 +294,8 @@
       register_data = {16'd0, noise};
     end else if (is_budget) begin
       register_data = budget;
+    end else if (is_target) begin
+      register_data = {20'd0, target};
     end
   end
 
@@ -392,6 +399,7 @@
   assign seed_write = write_okay & is_seed;
   assign noise_write = write_okay & is_noise;
   assign budget_write = write_okay & is_budget;
+  assign target_write = write_okay & is_target;
 
   clock_gate u_seed_gate (
     .clock       (clock),
@@ -414,6 +422,13 @@
     .gated_clock (budget_clock)
   );
 
+  clock_gate u_target_gate (
+    .clock       (clock),
+    .enable      (target_write),
+    .test_enable (scan_en),
+    .gated_clock (target_clock)
+  );
+
   always_ff @(posedge seed_clock or negedge reset_n) begin
     if (!reset_n) begin
       seed <= 32'd0;
@@ -438,4 +453,12 @@
     end
   end
 
+  always_ff @(posedge target_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      target <= 12'd0;
+    end else begin
+      target <= ahb_wdata[11:0];
+    end
+  end
+
 endmodule
diff -ru a/rtl/sls_bridge.sv b/rtl/sls_bridge.sv
--- a/rtl/sls_bridge.sv
+++ b/rtl/sls_bridge.sv
@@ -24,6 +24,7 @@
   input  logic        solved,
   input  logic        spent,
   input  logic        stopped,
+  input  logic        target_reached,
   input  logic [11:0] unsat_count,
   input  logic [11:0] best_count,
   input  logic [31:0] flips,
@@ -185,7 +186,7 @@
       readout_value = assign_data;
     end else begin
       case (select[3:0])
-        4'h2: readout_value = {26'd0, stopped, spent, solved, running, loaded, 1'b0};
+        4'h2: readout_value = {25'd0, target_reached, stopped, spent, solved, running, loaded, 1'b0};
         4'h8: readout_value = {20'd0, unsat_count};
         4'h9: readout_value = {20'd0, best_count};
         4'ha: readout_value = flips;
diff -ru a/rtl/sls_ctrl.sv b/rtl/sls_ctrl.sv
--- a/rtl/sls_ctrl.sv
+++ b/rtl/sls_ctrl.sv
@@ -8,6 +8,7 @@
   input  logic        abort,
   input  logic        loaded,
   input  logic [31:0] budget_input,
+  input  logic [11:0] target_input,
   input  logic [15:0] noise_input,
   output logic [15:0] noise,
 
@@ -16,6 +17,7 @@
   output logic        solved,
   output logic        spent,
   output logic        stopped,
+  output logic        target_reached,
   output logic [31:0] flips,
 
   output logic        prng_load,
@@ -51,6 +53,7 @@
 
   state_t      state;
   logic [31:0] budget;
+  logic [11:0] target;
   logic        stop_flag;
   logic        walk_started;
   logic        set_sent;
@@ -90,8 +93,9 @@
   assign state_load = flips_load || (state == PICK && decision_valid) || walk_quiet;
 
   // budget test two cycles ahead and count test one cycle ahead. A decision comes at least two
-  // cycles after the last change of the flip count, the budget or the state, and at least one
-  // after the last change of the unsatisfied count, so the early results still hold.
+  // cycles after the last change of the flip count, the budget, the target or the state, and at
+  // least one after the last change of the unsatisfied count, so the early results still hold.
+  // With the target at 0 the count test is the test for a count of 0.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flips_loaded <= 1'b0;
@@ -100,7 +104,7 @@
     end else begin
       flips_loaded <= flips_load;
       room <= flips_ahead < budget;
-      unsat_left <= unsat_count != 12'd0;
+      unsat_left <= unsat_count > target;
     end
   end
 
@@ -137,9 +141,11 @@
     if (!rst_n) begin
       budget <= 32'd0;
       noise <= 16'd0;
+      target <= 12'd0;
     end else begin
       budget <= budget_input;
       noise <= noise_input;
+      target <= target_input;
     end
   end
 
@@ -164,12 +170,14 @@
       solved <= 1'b0;
       spent <= 1'b0;
       stopped <= 1'b0;
+      target_reached <= 1'b0;
     end else begin
       flips <= decide ? flips_ahead : 32'd0;
       running <= decide ? proceed : loaded;
       solved <= run_end && !stop_now && unsat_count == 12'd0;
-      spent <= run_end && !stop_now && unsat_count != 12'd0;
+      spent <= run_end && !stop_now && unsat_left;
       stopped <= run_end && stop_now;
+      target_reached <= run_end && !stop_now && !unsat_left && unsat_count != 12'd0;
     end
   end
 
@@ -330,7 +338,7 @@
       pick_limit: assert (!(state == PICK && pick_cycles > 8'd12))
       else $error("pick to decision took %0d cycles", pick_cycles);
       early_tests: assert (!(decide && (flips_ahead != next_flips || room != (next_flips < budget)
-        || unsat_left != (unsat_count != 12'd0))))
+        || unsat_left != (unsat_count > target))))
       else $error("budget or count changed in the cycle before a decision");
       write_limit: assert (!(write_waiting && state_written && write_cycles > 8'd7))
       else $error("decision to first clause-state write took %0d cycles", write_cycles);
diff -ru a/rtl/sls_engine.sv b/rtl/sls_engine.sv
--- a/rtl/sls_engine.sv
+++ b/rtl/sls_engine.sv
@@ -38,6 +38,7 @@
   logic [31:0] seed;
   logic [15:0] noise;
   logic [31:0] budget;
+  logic [11:0] target;
 
   // core to bus
   logic        acknowledge_toggle;
@@ -59,6 +60,7 @@
   logic        solved;
   logic        spent;
   logic        stopped;
+  logic        target_reached;
   logic [11:0] unsat_count;
   logic [11:0] best_count;
   logic [31:0] flips;
@@ -200,6 +202,7 @@
     .seed               (seed),
     .noise              (noise),
     .budget             (budget),
+    .target             (target),
     .acknowledge_toggle (acknowledge_toggle),
     .completion_toggle  (completion_toggle),
     .holding_data       (holding_data)
@@ -232,6 +235,7 @@
     .solved             (solved),
     .spent              (spent),
     .stopped            (stopped),
+    .target_reached     (target_reached),
     .unsat_count        (unsat_count),
     .best_count         (best_count),
     .flips              (flips),
@@ -278,6 +282,7 @@
     .seed              (seed),
     .noise             (noise),
     .budget            (budget),
+    .target            (target),
     .loaded            (loaded),
     .num_vars          (num_vars),
     .num_clauses       (num_clauses),
@@ -286,6 +291,7 @@
     .solved            (solved),
     .spent             (spent),
     .stopped           (stopped),
+    .target_reached    (target_reached),
     .unsat_count       (unsat_count),
     .best_count        (best_count),
     .flips             (flips),
diff -ru a/rtl/sls_search.sv b/rtl/sls_search.sv
--- a/rtl/sls_search.sv
+++ b/rtl/sls_search.sv
@@ -11,6 +11,7 @@
   input  logic [31:0] seed,
   input  logic [15:0] noise,
   input  logic [31:0] budget,
+  input  logic [11:0] target,
   input  logic        loaded,
   input  logic [9:0]  num_vars,
   input  logic [11:0] num_clauses,
@@ -20,6 +21,7 @@
   output logic        solved,
   output logic        spent,
   output logic        stopped,
+  output logic        target_reached,
   output logic [11:0] unsat_count,
   output logic [11:0] best_count,
   output logic [31:0] flips,
@@ -138,6 +140,7 @@
     .abort            (abort),
     .loaded           (loaded),
     .budget_input     (budget),
+    .target_input     (target),
     .noise_input      (noise),
     .noise            (noise_sampled),
     .running          (running),
@@ -145,6 +148,7 @@
     .solved           (solved),
     .spent            (spent),
     .stopped          (stopped),
+    .target_reached   (target_reached),
     .flips            (flips),
     .prng_load        (prng_load),
     .init_start       (init_start),
