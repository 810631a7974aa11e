--- a/tb/scc_tb.sv
+++ b/tb/scc_tb.sv
@@ -169,6 +169,7 @@
   longint       cycle;
   int           errors;
   int           drive_mode;
+  bit           hold_partial;
 
   // Reference state
   tile_t        model [logic [23:0]];
@@ -806,13 +807,14 @@
   // Quad driver
   // ----------------------------------------------------------------------
 
-  // The frozen design forwards a result before its write mask applies, so a
-  // quad with a partial write mask holds back later quads of its location
-  // until its result is back and 16 quads or 32 cycles have passed.
+  // A quad with a partial write mask holds back later quads of its location
+  // until its result is back and 16 quads or 32 cycles have passed, so that
+  // the runs of the frozen design keep their stimulus. The forward_mask run
+  // lifts the hold and sends such quads at every forwarding distance.
   function automatic logic blocked(input quad_t q);
     partial_t earlier;
 
-    if (!partial.exists({q.tile, q.quad})) begin
+    if (!hold_partial || !partial.exists({q.tile, q.quad})) begin
       return 1'b0;
     end
     earlier = partial[{q.tile, q.quad}];
@@ -1741,6 +1743,51 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Test: forwarding with partial write masks
+  // ----------------------------------------------------------------------
+
+  task automatic test_forward_mask();
+    logic [23:0] tiles [$];
+    logic [23:0] tile;
+    logic [3:0]  quad;
+    quad_t       chained;
+
+    hold_partial = 1'b0;
+    for (int i = 0; i < 16; i++) begin
+      tiles.push_back(tile_number(i, 24'h0a0000));
+      push(source.quad(tiles[i], 4'(i), STYLE_MIXED));
+    end
+    wait_drain();
+
+    // One location every d quads, each with a partial write mask, and hits
+    // on other locations between them. Half of the chained quads invert or
+    // count every sample, so that the bits outside the mask always differ
+    // between the operation result and the value written.
+    for (int round = 0; round < 8; round++) begin
+      for (int distance = 1; distance <= 5; distance++) begin
+        tile = tiles[source.below(16)];
+        quad = 4'(source.below(16));
+        for (int k = 0; k < 20; k++) begin
+          if (k % distance == 0) begin
+            chained = source.quad(tile, quad, STYLE_PARTIAL);
+            if (source.chance(50)) begin
+              chained.coverage = '1;
+              chained.compare  = COMPARE_ALWAYS;
+              chained.pass_op  = source.chance(50) ? OP_INVERT : OP_INCREMENT_WRAP;
+            end
+            push(chained);
+          end else begin
+            push(source.quad(tiles[source.below(16)], 4'(source.below(16)), STYLE_SINGLE));
+          end
+        end
+        wait_queue_below(4);
+      end
+    end
+    wait_drain();
+    quiet_flush();
+  endtask
+
+  // ----------------------------------------------------------------------
   // Test: hold queue and slots
   // ----------------------------------------------------------------------
 
@@ -2986,6 +3033,7 @@
     cycle              = 0;
     errors             = 0;
     drive_mode         = DRIVE_QUEUE;
+    hold_partial       = 1'b1;
     rst_n              = 1'b0;
     rst_n_seen         = 1'b0;
     reset_fall_edge    = 0;
@@ -3072,6 +3120,7 @@
       "bank_stress":  test_bank_stress();
       "queue_replay": test_queue_replay();
       "queued_eviction": test_queued_eviction();
+      "forward_mask": test_forward_mask();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     if (outstanding != 0 || send_queue.size() != 0) begin
