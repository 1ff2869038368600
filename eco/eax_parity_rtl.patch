--- a/rtl/lart_alb.sv
+++ b/rtl/lart_alb.sv
@@ -250,7 +250,8 @@
   logic [63:0]     result_read_word [WAYS];
   logic [63:0]     eax_read_word;
 
-  assign tag_write_word = {^fill_key, 13'b0, fill_key};
+  // Bit 62 of the tag word holds the parity of the way's EAX slot, since the EAX macro has no spare bit
+  assign tag_write_word = {^fill_key, ^fill_eax, 12'b0, fill_key};
   assign result_write_word = {^fill_data, fill_data};
   assign eax_enable = lookup_start | fill_read_cycle | fill_write_enable;
 
@@ -375,6 +376,7 @@
   // Stage W: tag, EAX and parity checks of the four ways
   logic [WAYS-1:0] tag_match;
   logic [WAYS-1:0] eax_match;
+  logic [WAYS-1:0] eax_parity_error;
   logic [WAYS-1:0] hit_way;
   logic            w_hit;
   logic [1:0]      w_hit_way;
@@ -386,8 +388,9 @@
     for (int w = 0; w < WAYS; w++) begin
       tag_match[w] = w_tag_word[w][49:0] == w_key;
       eax_match[w] = w_eax_word[16*w +: 16] == w_eax;
+      eax_parity_error[w] = w_tag_word[w][62] != ^w_eax_word[16*w +: 16];
       parity_error[w] = w_valid && !w_fill && w_valid_bits[w]
-                        && ((w_tag_word[w][63] != ^w_tag_word[w][49:0]) || ^w_result_word[w]);
+                        && ((w_tag_word[w][63] != ^w_tag_word[w][49:0]) || ^w_result_word[w] || eax_parity_error[w]);
       hit_way[w] = w_valid && !w_fill && alb_enable && w_ald_valid && w_valid_bits[w] && tag_match[w]
                    && (!w_result_word[w][0] || eax_match[w]) && !parity_error[w];
       fill_match[w] = w_valid_bits[w] && tag_match[w];
