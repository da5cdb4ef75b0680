--- a/constraints/hga_top.common.sdc
+++ b/constraints/hga_top.common.sdc
@@ -63,16 +63,19 @@
 # Port budgets
 # =============================================================================
 
-# Functional budgets are the specification's. In scan shift every port takes
-# the scan ports' quarter of the 10 ns period.
+# Functional budgets are the specification's, with the late change's
+# false-color and readout delays. In scan shift every port takes the scan
+# ports' quarter of the 10 ns period.
 if {$::sdc_mode eq "func"} {
     set pixel_delay       330
-    set false_color_delay 376
+    set false_color_delay 489
+    set readout_delay     470
     set north_delay       425
     set register_delay    4000
 } else {
     set pixel_delay       2500
     set false_color_delay 2500
+    set readout_delay     2500
     set north_delay       2500
     set register_delay    2500
 }
@@ -93,11 +96,11 @@
 set_output_delay {*}$core_edge -max $false_color_delay [get_ports {fc_valid fc_data}]
 set_output_delay {*}$core_edge -min 0                  [get_ports {fc_valid fc_data}]
 
-# Readout stream, north edge
-set_input_delay  {*}$core_edge -max $north_delay [get_ports ro_ready]
-set_input_delay  {*}$core_edge -min 0            [get_ports ro_ready]
-set_output_delay {*}$core_edge -max $north_delay [get_ports {ro_valid ro_data ro_last ro_slice}]
-set_output_delay {*}$core_edge -min 0            [get_ports {ro_valid ro_data ro_last ro_slice}]
+# Readout stream, south edge
+set_input_delay  {*}$core_edge -max $readout_delay [get_ports ro_ready]
+set_input_delay  {*}$core_edge -min 0              [get_ports ro_ready]
+set_output_delay {*}$core_edge -max $readout_delay [get_ports {ro_valid ro_data ro_last ro_slice}]
+set_output_delay {*}$core_edge -min 0              [get_ports {ro_valid ro_data ro_last ro_slice}]
 
 # Metadata, north edge
 set_output_delay {*}$core_edge -max $north_delay [get_ports {meta_valid meta_maxcll meta_maxfall}]
