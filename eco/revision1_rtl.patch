diff -ru a/rtl/d2p_egress.sv b/rtl/d2p_egress.sv
--- a/rtl/d2p_egress.sv
+++ b/rtl/d2p_egress.sv
@@ -26,6 +26,7 @@
 );
 
   localparam logic [63:0] ABORT_BEAT = {4'hf, 60'd0};
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // packing
   logic [23:0] even_sample;
@@ -64,9 +65,9 @@
 
   always_comb begin
     if (header_push) begin
-      push_word = {1'b0, header_word};
+      push_word = {1'b0, header_word[63:52], REVISION, header_word[47:0]};
     end else begin
-      push_word = {sample_last, {8{sample[23]}}, sample, {8{even_sample[23]}}, even_sample};
+      push_word = {sample_last, sample, 8'd0, even_sample, 8'd0};
     end
   end
 
