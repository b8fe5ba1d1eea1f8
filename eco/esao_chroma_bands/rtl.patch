--- a/rtl/solver_esao.sv
+++ b/rtl/solver_esao.sv
@@ -509,6 +509,10 @@
   logic signed [55:0] best_total;
   logic        [2:0]  best_level;
   logic signed [55:0] step_total;
+  logic               chroma_sixteen;
+
+  // Cb and Cr choose among 1 to 8 bands
+  assign chroma_sixteen = (choose_step == 3'd4) && (component != 2'd0);
 
   always_comb begin
     step_total = '0;
@@ -524,7 +528,7 @@
       if (choose_step == 3'd0) begin
         best_total <= total[0];
         best_level <= 3'd0;
-      end else if (step_total < best_total) begin
+      end else if ((step_total < best_total) && !chroma_sixteen) begin
         best_total <= step_total;
         best_level <= choose_step;
       end
