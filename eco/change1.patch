--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -122,6 +122,7 @@
   logic [5:0] place_owner;
   logic pair_accepted;
   logic abandon;
+  logic [7:0] minimum_high;
 
   // lane and tree wiring
   logic [15:0] lane_cost [LANES];
@@ -174,13 +175,11 @@
   // the ending decisions steer only the next state
   assign end_at_dummy = dummy_below;
 
-  // early end of a search, for revision A1
-  // The base holds it low through a tie cell, so that synthesis keeps the steering below as one net
-  // that a metal change can drive. A search that ends this way leaves its row unassigned, with no dual
-  // update and no augmentation.
-  tie_low u_abandon_tie (
-    .low (abandon)
-  );
+  // early end of a search
+  // The running minimum counts as 0xFFFF above 16 bits; its bit 24 is always 0. A search that ends this
+  // way leaves its row unassigned, with no dual update and no augmentation.
+  assign minimum_high = |column_minimum[23:16] ? 8'hff : column_minimum[15:8];
+  assign abandon = minimum_high > nonassign_cost;
   assign chosen_owned = owned[chosen_column];
 
   always_ff @(posedge clk) begin
