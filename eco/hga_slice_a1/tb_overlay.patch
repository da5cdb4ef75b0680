--- a/tb/hga_scoreboard.sv
+++ b/tb/hga_scoreboard.sv
@@ -67,6 +67,11 @@
     int          md;
     int          peak;
     bit          hlg;
+    int          luma;
+    int          zone1;
+    bit          neg;
+    bit [2:0]    overlay;
+    bit          overlay_shown;
   } result_t;
 
   typedef enum int {K_TOKEN, K_REG, K_TOL, K_LIN, K_GAIN} knob_kind_t;
@@ -216,6 +221,7 @@
       line_index[s] = 0;
       fstate[s]     = F_BUSY;
       busy_seq[s]   = -1;
+      last_valid[s] = 0;
       armed_lo[s]   = release_cycle + 128;
       armed_hi[s]   = release_cycle + 160;
       frame_no[s]   = 0;
@@ -248,6 +254,14 @@
         max_bin_seen[s] = 0;
         model_slice_reset(s, 0);
       end
+      for (int k = 0; k < 3; k++) begin
+        for (int side = 0; side < 2; side++) begin
+          overlay_case[k][side][0] = 0;
+          overlay_case[k][side][1] = 0;
+        end
+      end
+      overlay_token[0] = 0;
+      overlay_token[1] = 0;
       model_config_reset();
     endfunction
 
@@ -350,11 +364,21 @@
       for (int k = 0; k < 7; k++) begin
         if (luma >= regs[SH_ZONE + k]) zone++;
       end
-      if (regs[SH_OVERLAY][2] && negative)      color = regs[SH_GAMUT_COL + 2];
-      else if (regs[SH_OVERLAY][1] && outp3)    color = regs[SH_GAMUT_COL + 1];
-      else if (regs[SH_OVERLAY][0] && out709)   color = regs[SH_GAMUT_COL + 0];
-      else                                      color = regs[SH_PALETTE + zone];
-      r.fc = {framing[3:0], over, negative, outp3, out709, color[23:0]};
+
+      // Overlay colors from zone 1 up
+      r.overlay_shown = 1;
+      if (zone != 0 && regs[SH_OVERLAY][2] && negative)      color = regs[SH_GAMUT_COL + 2];
+      else if (zone != 0 && regs[SH_OVERLAY][1] && outp3)    color = regs[SH_GAMUT_COL + 1];
+      else if (zone != 0 && regs[SH_OVERLAY][0] && out709)   color = regs[SH_GAMUT_COL + 0];
+      else begin
+        color = regs[SH_PALETTE + zone];
+        r.overlay_shown = 0;
+      end
+      r.fc      = {framing[3:0], over, negative, outp3, out709, color[23:0]};
+      r.luma    = luma;
+      r.zone1   = regs[SH_ZONE];
+      r.neg     = negative;
+      r.overlay = 3'(regs[SH_OVERLAY]);
 
       // Statistics contribution
       r.hlg = regs[SH_MODE][0];
@@ -662,6 +686,8 @@
           endcase
         end
 
+        if (observed) count_overlay_case(s, ycc, chosen, token, reg_a, reg_token_a);
+
         // Statistics tap event
         begin
           tap_t ev;
@@ -684,6 +710,78 @@
       end
     endfunction
 
+    // ---------------------------------------------------------------------------
+    // Overlay cases of revision A1
+    // ---------------------------------------------------------------------------
+
+    // Pixels by gamut class (709, P3, 2020), side of ZONE1 (Y = ZONE1 - 1, Y = ZONE1)
+    // and the class's own overlay enable
+    longint overlay_case [3][2][2];
+
+    // Token pixels at which the overlay appears or goes, by the setting that changed
+    // (ZONE1, OVERLAY), with the pixel before the token on the old rule
+    longint overlay_token[2];
+
+    bit     last_valid [SLICES];
+    int     last_ycc   [SLICES][3];
+    bit     last_shown [SLICES];
+
+    function int gamut_class(result_t r);
+      if (r.neg)  return 2;
+      if (r.fp3)  return 1;
+      if (r.f709) return 0;
+      return -1;
+    endfunction
+
+    function void count_overlay_case(int s, int ycc [3], result_t r, bit token,
+                                     int old_regs [SHADOW_REGS], int new_regs [SHADOW_REGS]);
+      int k = gamut_class(r);
+      if (k >= 0 && (r.luma == r.zone1 - 1 || r.luma == r.zone1)) begin
+        overlay_case[k][r.luma == r.zone1][r.overlay[k]]++;
+      end
+
+      // Token pixel and the pixel before it, each on the other side's settings
+      if (token && last_valid[s] && k >= 0) begin
+        result_t before_new = eval_pixel(s, last_ycc[s], new_regs, gamut_tol[s], -1, '0, -1, 0, 0, 0, 0);
+        result_t token_old  = eval_pixel(s, ycc, old_regs, gamut_tol[s], -1, '0, -1, 0, 0, 0, 0);
+        if (before_new.overlay_shown != last_shown[s] && token_old.overlay_shown != r.overlay_shown) begin
+          if (old_regs[SH_ZONE] != new_regs[SH_ZONE])       overlay_token[0]++;
+          if (old_regs[SH_OVERLAY] != new_regs[SH_OVERLAY]) overlay_token[1]++;
+        end
+      end
+      last_valid[s] = 1;
+      last_shown[s] = r.overlay_shown;
+      for (int j = 0; j < 3; j++) last_ycc[s][j] = ycc[j];
+    endfunction
+
+    // Near-black Y'CbCr codes outside 709 alone, outside P3 and outside BT.2020, each the
+    // darkest of its class on a coarse grid, in slice 0's working settings
+    int probe_ycc [3][3];
+    int probe_luma[3];
+
+    function void find_overlay_probes();
+      int regs [SHADOW_REGS];
+      for (int i = 0; i < SHADOW_REGS; i++) regs[i] = working[0][i];
+      for (int k = 0; k < 3; k++) probe_luma[k] = -1;
+      for (int y = 256; y <= 768; y += 32) begin
+        for (int cb = 0; cb < 4096; cb += 256) begin
+          for (int cr = 0; cr < 4096; cr += 256) begin
+            int      ycc [3] = '{y, cb, cr};
+            result_t r = eval_pixel(0, ycc, regs, gamut_tol[0], -1, '0, -1, 0, 0, 0, 0);
+            int      k = gamut_class(r);
+            if (k < 0 || r.luma < 64 || r.luma > 1000) continue;
+            if (probe_luma[k] < 0 || r.luma < probe_luma[k]) begin
+              probe_luma[k] = r.luma;
+              for (int j = 0; j < 3; j++) probe_ycc[k][j] = ycc[j];
+            end
+          end
+        end
+      end
+      for (int k = 0; k < 3; k++) begin
+        if (probe_luma[k] < 0) fail($sformatf("bench: no near-black code of gamut class %0d", k));
+      end
+    endfunction
+
     // ---------------------------------------------------------------------------
     // Frame control and records
     // ---------------------------------------------------------------------------
--- a/tb/hga_tb.sv
+++ b/tb/hga_tb.sv
@@ -1552,15 +1552,17 @@
   // ---------------------------------------------------------------------------
 
   task automatic replay_case(string name);
+    // Revision A1 runs from the project's root, and its vectors come from the copy's own model
+    string cases = "build/hga_slice_a1/src/tests/cases/";
     int lines = 0;
     for (int i = 0; i < 4096; i++)  vec_cfg[i] = '0;
     for (int i = 0; i < 65536; i++) vec_pix[i] = '1;
     for (int i = 0; i < 16384; i++) vec_fc[i]  = '1;
     for (int i = 0; i < 16384; i++) vec_rec[i] = '1;
-    $readmemh({"tests/cases/", name, ".cfg.hex"}, vec_cfg);
-    $readmemh({"tests/cases/", name, ".pix.hex"}, vec_pix);
-    $readmemh({"tests/cases/", name, ".fc.hex"}, vec_fc);
-    $readmemh({"tests/cases/", name, ".rec.hex"}, vec_rec);
+    $readmemh({cases, name, ".cfg.hex"}, vec_cfg);
+    $readmemh({cases, name, ".pix.hex"}, vec_pix);
+    $readmemh({cases, name, ".fc.hex"}, vec_fc);
+    $readmemh({cases, name, ".rec.hex"}, vec_rec);
     vec_fc_total = 0;
     while (vec_fc[vec_fc_total] !== '1 && vec_fc_total < 16383) vec_fc_total++;
     vec_records = 0;
@@ -1612,6 +1614,81 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Run: revision A1 overlay from zone 1 up
+  // ---------------------------------------------------------------------------
+
+  // Slice s takes gamut class s % 3 and one of three orders of settings. Each
+  // setting puts ZONE1 at the class probe's Y or one above it, and each change is
+  // applied at a frame that starts and ends with that probe.
+  function automatic int overlay_value(int kind, int target);
+    case (kind)
+      0:       return 0;
+      1:       return 7;
+      2:       return 1 << target;
+      default: return 7 & ~(1 << target);
+    endcase
+  endfunction
+
+  task automatic run_a1_overlay();
+    int    side_order    [3][4] = '{'{0, 1, 1, 0}, '{0, 1, 1, 0}, '{1, 0, 1, 0}};
+    int    overlay_order [3][4] = '{'{1, 1, 0, 0}, '{0, 0, 1, 1}, '{2, 2, 3, 3}};
+    string class_name    [3]    = '{"BT.709", "P3", "BT.2020"};
+    string side_name     [2]    = '{"Y = ZONE1 - 1", "Y = ZONE1"};
+    string enable_name   [2]    = '{"off", "on"};
+    setup(0, 0);
+    sb.find_overlay_probes();
+    for (int k = 0; k < 3; k++) begin
+      $display("NOTE overlay probe %s Y'CbCr %0d %0d %0d, Y %0d", class_name[k],
+               sb.probe_ycc[k][0], sb.probe_ycc[k][1], sb.probe_ycc[k][2], sb.probe_luma[k]);
+      if (sb.probe_luma[k] + 1 >= sb.working[0][SH_ZONE + 1]) sb.fail("bench: probe Y not below ZONE2");
+    end
+
+    for (int step = 0; step < 4; step++) begin
+      for (int s = 0; s < SLICES; s++) begin
+        int order   = s / 3;
+        int target  = s % 3;
+        int zone1   = sb.probe_luma[target] + 1 - side_order[order][step];
+        int overlay = overlay_value(overlay_order[order][step], target);
+        wait_armed(s);
+        reg_write(addr_of(s, OFF_ZONE), zone1);
+        reg_write(addr_of(s, OFF_OVERLAY), overlay);
+        reg_write(addr_of(s, OFF_CTRL), 32'h101);
+        // Target probe first and last
+        sb.pair_list.delete();
+        sb.pair_list.push_back(sb.recipe(sb.probe_ycc[target][0], sb.probe_ycc[target][0],
+                                         sb.probe_ycc[target][1], sb.probe_ycc[target][2]));
+        for (int k = 1; k < 3; k++) begin
+          int other = (target + k) % 3;
+          sb.pair_list.push_back(sb.recipe(sb.probe_ycc[other][0], sb.probe_ycc[other][0],
+                                           sb.probe_ycc[other][1], sb.probe_ycc[other][2]));
+        end
+        sb.pair_list.push_back(sb.gray(1200));
+        sb.pair_list.push_back(sb.pair_list[0]);
+        sb.list_pos = 0;
+        sb.build_frame(2 * sb.pair_list.size(), 2, GAP_NONE, 4, 0, 0, 1);
+        send(s);
+      end
+    end
+    for (int s = 0; s < SLICES; s++) wait_sent(s);
+    drain_all(60000);
+
+    for (int k = 0; k < 3; k++) begin
+      for (int side = 0; side < 2; side++) begin
+        for (int enable = 0; enable < 2; enable++) begin
+          longint hits = sb.overlay_case[k][side][enable];
+          $display("NOTE overlay case %s, %s, enable %s: %0d pixels", class_name[k], side_name[side],
+                   enable_name[enable], hits);
+          if (hits == 0) sb.fail($sformatf("a1_overlay: case %s, %s, enable %s not reached", class_name[k],
+                                           side_name[side], enable_name[enable]));
+        end
+      end
+    end
+    $display("NOTE overlay token switches: ZONE1 %0d, OVERLAY %0d", sb.overlay_token[0], sb.overlay_token[1]);
+    if (sb.overlay_token[0] == 0) sb.fail("a1_overlay: no token pixel switched the overlay by ZONE1");
+    if (sb.overlay_token[1] == 0) sb.fail("a1_overlay: no token pixel switched the overlay by OVERLAY");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
@@ -1634,6 +1711,7 @@
       "hlg":        run_hlg();
       "regmap":     run_regmap();
       "vectors":    run_vectors();
+      "a1_overlay": run_a1_overlay();
       default:      sb.fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
