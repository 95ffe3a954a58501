--- a/rtl/ddc_lcas_sink.sv
+++ b/rtl/ddc_lcas_sink.sv
@@ -483,10 +483,12 @@
   // member's payload flag or pending change is still set, or one of them
   // has not returned to its value at rest. group_differs alone can be left
   // stale, and it is read only under group_present, which loads with it.
+  // group_complete is 0 only while group_present is 1, so it is at rest
+  // whenever the group stops loading.
   always_comb begin
     for (int g = 0; g < 6; g++) begin
       group_enable[g] = (group_count[4*g +: 4] != 4'd0) | (|mst_ok[12*g +: 12])
-                      | group_present[g] | group_pending[g] | ~group_complete[g] | evaluated[g];
+                      | group_present[g] | group_pending[g] | evaluated[g];
       for (int t = 0; t < 12; t++) begin
         if (member_group[t] == 3'(g))
           group_enable[g] = group_enable[g] | ts_active[t] | payload[t] | pending_valid[t];
@@ -532,7 +534,7 @@
       lcas_rs_ack    <= '0;
       group_present  <= '0;
       group_pending  <= '0;
-      group_complete <= '0;
+      group_complete <= '1;
       group_differs  <= '0;
       evaluated      <= '0;
       lom_seen       <= 1'b0;
