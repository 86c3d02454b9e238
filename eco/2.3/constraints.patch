diff -ru a/constraints/halibut_func.sdc b/constraints/halibut_func.sdc
--- a/constraints/halibut_func.sdc
+++ b/constraints/halibut_func.sdc
@@ -19,8 +19,24 @@
     # scan_en is low in functional operation, so scan data pins and clock gate test pins are idle
     set_case_analysis 0 [get_ports scan_en]
     # The spare flip-flops' clock gates are held off with scan_en, so after the reset
-    # that starts functional operation the spares hold 0 and see no clock edge
-    set spare_outputs [get_pins -quiet spare_*_sdfrbpq_1_*/Q]
+    # that starts functional operation the spares hold 0 and see no clock edge.
+    # The metal change put some spares to use, and these are timed. They are
+    # listed in the file that SPARE_USED names, one instance a line. The other
+    # flip-flop of the group whose gate now has a functional enable is still
+    # held, because its D is tied low and its SCE is low in this mode.
+    if {![info exists ::env(SPARE_USED)]} {
+        error "SPARE_USED must name the metal change's list of used spares"
+    }
+    set used_file [open $::env(SPARE_USED)]
+    set used_spares [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $used_file] ""]]
+    close $used_file
+    set spare_outputs {}
+    foreach pin [get_pins -quiet spare_*_sdfrbpq_1_*/Q] {
+        set instance [get_full_name [get_cells -of_objects $pin]]
+        if {[lsearch -exact $used_spares $instance] < 0} {
+            lappend spare_outputs $pin
+        }
+    }
     if {[llength $spare_outputs] > 0} {
         set_case_analysis 0 $spare_outputs
     }
