--- a/tb/sce_tb.sv
+++ b/tb/sce_tb.sv
@@ -16,6 +16,11 @@
   // only written if the wake-up looked ahead to it.
   localparam int SLICE_GAP = 40;         // idle cycles before a load beat at a slice change
 
+  // In the skew case slices 0 to 2 project only their bank-0 rows and slice 3 its first row and every
+  // row of the other banks. Bank 0 takes one write a cycle only if slice 3 is served within the first
+  // few cycles, so the pass then ends with bank 0's last write.
+  localparam int SKEW_BANK_WRITES = 3 * SLICE_ROWS / BANKS + 1;
+
   // PORTS
   logic         clk = 1'b1;
   logic         rst_n = 1'b0;
@@ -421,7 +426,7 @@
     end
 
     case (test_name)
-      "workload", "twocol": begin
+      "workload", "twocol", "skew": begin
         gap_percent = 0;
         ready_percent = 100;
       end
@@ -502,8 +507,13 @@
     if (test_name == "twocol" && twocol_batch < 0) begin
       abort("twocol: the case has no one-entry batch");
     end
+    if (test_name == "skew" && project_batch < 0) begin
+      abort("skew: the case has no one-entry projection batch");
+    end
     if (test_name != "workload") begin
       filter_batch = -1;
+    end
+    if (test_name != "workload" && test_name != "skew") begin
       project_batch = -1;
     end
     if (test_name != "twocol") begin
@@ -932,9 +942,13 @@
     if (filter_batch >= 0 && filter_cycles != SLICE_ROWS / LANES + FILTER_PASS_LATENCY) begin
       fail($sformatf("filter pass: %0d cycles, expected %0d", filter_cycles, SLICE_ROWS / LANES + FILTER_PASS_LATENCY));
     end
-    if (project_batch >= 0 && project_cycles != POUT_BEATS + PROJECT_PASS_LATENCY) begin
+    if (test_name != "skew" && project_batch >= 0 && project_cycles != POUT_BEATS + PROJECT_PASS_LATENCY) begin
       fail($sformatf("projection pass: %0d cycles, expected %0d", project_cycles, POUT_BEATS + PROJECT_PASS_LATENCY));
     end
+    if (test_name == "skew" && project_cycles != SKEW_BANK_WRITES + PROJECT_PASS_LATENCY) begin
+      fail($sformatf("skewed projection: %0d cycles, expected %0d (slice 3 waited for bank 0)", project_cycles,
+                     SKEW_BANK_WRITES + PROJECT_PASS_LATENCY));
+    end
     if (twocol_batch >= 0 && twocol_cycles != 2 * SLICE_ROWS / BANKS + TWOCOL_PASS_LATENCY) begin
       fail($sformatf("two-column pass: %0d cycles, expected %0d", twocol_cycles, 2 * SLICE_ROWS / BANKS + TWOCOL_PASS_LATENCY));
     end
@@ -946,6 +960,9 @@
     if (test_name == "twocol") begin
       $display("FIGURE twocol_cycles %0d", twocol_cycles);
     end
+    if (test_name == "skew") begin
+      $display("FIGURE skew_cycles %0d", project_cycles);
+    end
     $display("%0d cycles, %0d ingest beats, %0d egress beats, %0d irqs, %0d dones",
              cycle, ingest_index, egress_index, irq_count, done_count);
     if (errors > 0) begin
