diff -ruN a/rtl/ecf_ratio.sv b/rtl/ecf_ratio.sv
--- a/rtl/ecf_ratio.sv
+++ b/rtl/ecf_ratio.sv
@@ -174,7 +174,8 @@
   logic                              c2_pass;
   logic [31:0]                       result_word;
 
-  assign d2_pass = !stage_empty[4] && ($signed(d2_q) < $signed(stage_threshold[4]));
+  // A jet with error set never passes
+  assign d2_pass = !stage_error[4] && !stage_empty[4] && ($signed(d2_q) < $signed(stage_threshold[4]));
 
   // C2 fields stay zero in the base revision
   assign c2_value = '0;
