--- a/rtl/cvb_tile_unit.sv	2026-12-21 22:33:53.599885662 +0000
+++ b/rtl/cvb_tile_unit.sv	2026-12-21 22:33:53.603564478 +0000
@@ -124,8 +124,8 @@
   always_ff @(posedge cost_clk) begin
     if (rounded > 27'sd127) begin
       cost <= 8'h7f;
-    end else if (rounded < -27'sd128) begin
-      cost <= 8'h80;
+    end else if (rounded < -27'sd127) begin
+      cost <= 8'h81;
     end else begin
       cost <= rounded[7:0];
     end
