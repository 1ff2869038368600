The free-entry count is taken from the entries before this edge, one edge late

--- a/rtl/lart_alb.sv
+++ b/rtl/lart_alb.sv
@@ -722,7 +722,7 @@
   always_comb begin
     occupied_next = '0;
     for (int i = 0; i < ENTRIES; i++) begin
-      occupied_next = occupied_next + (ENTRY_BITS + 1)'(entry_valid_next[i]);
+      occupied_next = occupied_next + (ENTRY_BITS + 1)'(entry_valid[i]);
     end
   end
 
