--- a/tests/unit/hga_false_color_tb.sv
+++ b/tests/unit/hga_false_color_tb.sv
@@ -37,6 +37,7 @@
 
     int checks;
     int tokens;
+    int dark_flagged;
 
     always #5 clk = ~clk;
 
@@ -51,6 +52,7 @@
 
         checks       = 0;
         tokens       = 0;
+        dark_flagged = 0;
         quiet        = 0;
         work_palette = PALETTE_RESET;
         work_gamut   = GAMUT_COLOR_RESET;
@@ -95,11 +97,14 @@
                 end
 
                 // Model
-                if (work_overlay[2] && in_2020) begin
+                if (in_valid && in_zone == 0 && |(work_overlay & {in_2020, in_p3, in_709})) begin
+                    dark_flagged++;
+                end
+                if (work_overlay[2] && in_2020 && in_zone != 0) begin
                     color = work_gamut[71:48];
-                end else if (work_overlay[1] && in_p3) begin
+                end else if (work_overlay[1] && in_p3 && in_zone != 0) begin
                     color = work_gamut[47:24];
-                end else if (work_overlay[0] && in_709) begin
+                end else if (work_overlay[0] && in_709 && in_zone != 0) begin
                     color = work_gamut[23:0];
                 end else begin
                     color = work_palette[24*in_zone +: 24];
@@ -126,10 +131,10 @@
             end
         end
 
-        if (checks < 1000 || tokens < 20) begin
-            $fatal(1, "too few cases (%0d pixels, %0d tokens)", checks, tokens);
+        if (checks < 1000 || tokens < 20 || dark_flagged < 100) begin
+            $fatal(1, "too few cases (%0d pixels, %0d tokens, %0d zone-0 flagged)", checks, tokens, dark_flagged);
         end
-        $display("PASS hga_false_color_tb: %0d pixels, %0d tokens", checks, tokens);
+        $display("PASS hga_false_color_tb: %0d pixels, %0d tokens, %0d zone-0 flagged", checks, tokens, dark_flagged);
         $finish;
     end
 
