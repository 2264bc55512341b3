Release 1.2: THRESH.spill = 0 turns spilling off. Made with diff -ruN against rtl/ and tb/ of release 1.1;
make eco-source applies it to a copy under build/eco/spill_off/src.

--- a/rtl/phs_core_select.sv	2026-12-23 03:20:20.736009429 +0000
+++ b/rtl/phs_core_select.sv	2026-12-23 03:19:12.758872802 +0000
@@ -224,13 +224,18 @@
     end
   end
 
+  // A spill threshold of 0 turns spilling off. The flags are gated as they are taken, so that
+  // every pick follows the threshold of its own Select A cycle.
+  logic spill_enable;
+  assign spill_enable = |spill_threshold;
+
   always_ff @(posedge clk) begin
     stage_a_header <= req_header;
     stage_a_cluster <= CLUSTERS'(1) << req_cluster;
     stage_a_best <= rank_best;
     stage_a_backup <= rank_backup;
-    stage_a_spill_plain <= rank_spill_plain;
-    stage_a_spill_after_hit <= rank_spill_after_hit;
+    stage_a_spill_plain <= rank_spill_plain & {CLUSTERS{spill_enable}};
+    stage_a_spill_after_hit <= rank_spill_after_hit & {CLUSTERS{spill_enable}};
   end
 
   for (genvar low = 0; low < CLUSTERS; low++) begin : g_stage_low
