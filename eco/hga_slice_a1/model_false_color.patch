--- a/model/hga_slice_model.py
+++ b/model/hga_slice_model.py
@@ -119,11 +119,12 @@
 
 
 def false_color(zone, out709, outp3, out2020, over, palette, gamut_color, overlay):
-    if overlay & 4 and out2020:
+    # Zone 0 keeps its palette color whatever its flags (revision A1)
+    if zone != 0 and overlay & 4 and out2020:
         color = gamut_color[2]
-    elif overlay & 2 and outp3:
+    elif zone != 0 and overlay & 2 and outp3:
         color = gamut_color[1]
-    elif overlay & 1 and out709:
+    elif zone != 0 and overlay & 1 and out709:
         color = gamut_color[0]
     else:
         color = palette[zone]
--- a/model/tests/test_arithmetic.py
+++ b/model/tests/test_arithmetic.py
@@ -100,6 +100,24 @@
         self.assertEqual(hga.zone_index(4096000, hga.ZONE_RESET), 7)
 
 
+class FalseColorTest(unittest.TestCase):
+    def select(self, zone, out709, outp3, out2020, overlay=0x7):
+        return hga.false_color(zone, out709, outp3, out2020, 0, hga.PALETTE_RESET,
+                               hga.GAMUT_COLOR_RESET, overlay)
+
+    def test_zone0_keeps_palette(self):
+        self.assertEqual(self.select(0, 1, 1, 1), 0x7000000 | hga.PALETTE_RESET[0])
+        self.assertEqual(self.select(0, 1, 0, 0), 0x1000000 | hga.PALETTE_RESET[0])
+
+    def test_zone1_takes_overlay(self):
+        self.assertEqual(self.select(1, 1, 1, 1), 0x7000000 | hga.GAMUT_COLOR_RESET[2])
+        self.assertEqual(self.select(1, 1, 1, 0), 0x3000000 | hga.GAMUT_COLOR_RESET[1])
+        self.assertEqual(self.select(1, 1, 0, 0), 0x1000000 | hga.GAMUT_COLOR_RESET[0])
+
+    def test_disabled_overlay_takes_palette(self):
+        self.assertEqual(self.select(1, 1, 1, 1, overlay=0), 0x7000000 | hga.PALETTE_RESET[1])
+
+
 class GainTest(unittest.TestCase):
     def test_mantissa_below_eight(self):
         table = [(e << 16) | 1000 for e in range(24)]
--- a/model/tests/test_slice.py
+++ b/model/tests/test_slice.py
@@ -176,6 +176,52 @@
         self.assertEqual(model.read(0x001)[0] & 1, 1)
 
 
+class OverlayTest(unittest.TestCase):
+    # Below black: every matrix result is negative, Y is 0
+    DARK = (64, 2048, 2048)
+    # Negative R', Y is 2,302,557 with the linear table
+    BRIGHT = (2008, 2048, 256)
+
+    def setUp(self):
+        self.model = support.make_slice()
+
+    def apply(self, thresholds, palette0=0x102030):
+        for index, value in enumerate(thresholds):
+            self.model.write(hga.REG_ZONE + index, value)
+        self.model.write(hga.REG_PALETTE, palette0)
+        self.model.write(hga.REG_CTRL, 0x101)
+
+    def frame(self, pixel):
+        outputs = support.run(self.model, support.flat_frame(2, 1, *pixel))
+        return [fc_fields(word) for _, word in outputs]
+
+    def assert_flags(self, fields):
+        self.assertEqual((fields["out709"], fields["outp3"], fields["out2020"]), (1, 1, 1))
+
+    def test_zone0_palette_zone1_overlay(self):
+        self.apply([1024, 3000000, 4000000, 5000000, 6000000, 7000000, 8000000])
+        for fields in self.frame(self.DARK):
+            self.assert_flags(fields)
+            self.assertEqual(fields["color"], 0x102030)
+        for fields in self.frame(self.BRIGHT):
+            self.assert_flags(fields)
+            self.assertEqual(fields["color"], hga.GAMUT_COLOR_RESET[2])
+
+    def test_zone1_raised_at_token(self):
+        before = self.frame(self.BRIGHT)
+        self.apply([2400000, 3000000, 4000000, 5000000, 6000000, 7000000, 8000000])
+        after = self.frame(self.BRIGHT)
+        self.assertEqual([fields["color"] for fields in before], [hga.GAMUT_COLOR_RESET[2]] * 2)
+        self.assertEqual([fields["color"] for fields in after], [0x102030] * 2)
+        for fields in before + after:
+            self.assert_flags(fields)
+
+    def test_thresholds_out_of_order(self):
+        self.apply([2400000, 1024, 4000000, 5000000, 6000000, 7000000, 8000000])
+        for fields in self.frame(self.BRIGHT):
+            self.assertEqual(fields["color"], hga.GAMUT_COLOR_RESET[2])
+
+
 class TableStagingTest(unittest.TestCase):
     def test_commit_on_word_two_only(self):
         model = support.make_slice()
