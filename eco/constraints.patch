diff -ru a/constraints/crossings.sdc b/constraints/crossings.sdc
--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -38,3 +38,16 @@
 set snapshot [get_cells u_command.*_copy*]
 set_max_delay -ignore_clock_latency -from $snapshot -to [get_clocks pclk] $core_period
 set_false_path -hold -from $snapshot -to [get_clocks pclk]
+
+# The way disable word is held while its request is high, and the core loads it only two clk edges after the
+# synchronized request rises, so it needs only the same bound.
+set way_disable [get_cells u_regfile.way_disable*]
+set_max_delay -ignore_clock_latency -from $way_disable -to [get_clocks clk] $core_period
+set_false_path -hold -from $way_disable -to [get_clocks clk]
+
+# The way mask changes only while a way disable write holds the bus, at least two pclk periods before the write
+# completes, or while both domains are in reset. The register file reads it, and merges it with a write's
+# strobed bytes, only in a later access, so one pclk period bounds it.
+set way_mask [get_cells u_command.way_mask*]
+set_max_delay -ignore_clock_latency -from $way_mask -to [get_clocks pclk] $apb_period
+set_false_path -hold -from $way_mask -to [get_clocks pclk]
