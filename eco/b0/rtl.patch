--- a/rtl/sce_merge_write_arbiter.sv
+++ b/rtl/sce_merge_write_arbiter.sv
@@ -1,4 +1,4 @@
-// Write-slot arbiter of the partial-output banks, fixed priority to slice 0.
+// Write-slot arbiter of the partial-output banks, rotating priority from a shared pointer.
 module sce_merge_write_arbiter
   import sce_pkg::*;
 (
@@ -8,6 +8,8 @@
   output logic [SLICES*BANKS-1:0]  grant
 );
 
+  localparam int POINTER_BITS = $clog2(SLICES);
+
   // Checks wait for the first reset, because from a random start the state
   // means nothing. Only assertions read this.
   bit reset_seen = 1'b0;
@@ -18,27 +20,51 @@
     end
   end
 
-  // FIXED PRIORITY
+  // POINTER
+  logic [POINTER_BITS-1:0] pointer;     // slice served first on every bank
+  logic [BANKS-1:0]        contention;  // more than one slice asks for the bank
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pointer <= '0;
+    end else if (contention != '0) begin
+      pointer <= pointer + 1'b1;
+    end
+  end
+
+  // ROTATING PRIORITY
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
-    logic [SLICES-1:0] taken;  // a lower slice already holds the bank
+    logic [SLICES-1:0] asking;
     logic [SLICES-1:0] bank_grant;
 
     for (genvar s = 0; s < SLICES; s++) begin : g_slice
-      if (s == 0) begin : g_first
-        assign taken[s] = 1'b0;
-      end else begin : g_next
-        assign taken[s] = taken[s-1] | request[BANKS*(s-1) + b];
-      end
-
-      assign bank_grant[s] = request[BANKS*s + b] & ~taken[s];
+      assign asking[s] = request[BANKS*s + b];
       assign grant[BANKS*s + b] = bank_grant[s];
     end
 
+    assign contention[b] = (asking & (asking - 1'b1)) != '0;
+
+    // The pointer's slice is looked at last, so that it overrides the others. The slice number wraps
+    // at the pointer's width, which holds because SLICES is a power of two.
+    always_comb begin
+      logic [POINTER_BITS-1:0] slice;
+      bank_grant = '0;
+      for (int step = SLICES - 1; step >= 0; step--) begin
+        slice = pointer + POINTER_BITS'(step);
+        if (asking[slice]) begin
+          bank_grant = '0;
+          bank_grant[slice] = 1'b1;
+        end
+      end
+    end
+
     // CHECKS
     always_ff @(posedge clk) begin
       if (reset_seen && rst_n) begin
         assert ($countones(bank_grant) <= 1)
           else $error("sce_merge_write_arbiter: bank %0d granted twice", b);
+        assert ((bank_grant & ~asking) == '0)
+          else $error("sce_merge_write_arbiter: bank %0d granted to a slice that did not ask", b);
       end
     end
   end
