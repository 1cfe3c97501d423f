--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -103,7 +103,10 @@
 set_input_delay -clock cfg_clk_out -max 980 $axi_inputs
 set_input_delay -clock cfg_clk_out -min 0 $axi_inputs
 set_output_delay -clock cfg_clk_out -max 980 $axi_outputs
-set_output_delay -clock cfg_clk_out -min 0 $axi_outputs
+# A master's clock may reach its registers up to 60 ps after cfg_clk_out at the
+# pin, with its hold time inside the 8 ps of uncertainty, so the outputs are held
+# 60 ps past it, tighter than the specification's 0.
+set_output_delay -clock cfg_clk_out -min -60 $axi_outputs
 
 # lane crossings
 foreach lane {0 1 2 3} {
