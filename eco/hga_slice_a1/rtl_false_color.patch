--- a/rtl/hga_false_color.sv
+++ b/rtl/hga_false_color.sv
@@ -70,12 +70,14 @@
     // S18 color select
     // -------------------------------------------------------------------------
 
+    // Zone 0 always takes its palette color, so that chroma noise near black
+    // cannot hide the black level under an overlay.
     always_comb begin
-        if (overlay[2] & in_2020) begin
+        if (overlay[2] & in_2020 & (in_zone != 3'd0)) begin
             color = gamut_color[48 +: 24];
-        end else if (overlay[1] & in_p3) begin
+        end else if (overlay[1] & in_p3 & (in_zone != 3'd0)) begin
             color = gamut_color[24 +: 24];
-        end else if (overlay[0] & in_709) begin
+        end else if (overlay[0] & in_709 & (in_zone != 3'd0)) begin
             color = gamut_color[0 +: 24];
         end else begin
             color = palette[24*in_zone +: 24];
