diff -ruN a/rtl/ecf_ratio.sv b/rtl/ecf_ratio.sv
--- a/rtl/ecf_ratio.sv
+++ b/rtl/ecf_ratio.sv
@@ -205,8 +205,9 @@
   logic                              c2_pass;
   logic [31:0]                       result_word;
 
-  assign d2_pass = !stage_empty[4] && ($signed(d2_q) < $signed(stage_threshold[4]));
-  assign c2_pass = !stage_empty[4] && ($signed(c2_q) < $signed(stage_c2_threshold[4]));
+  // A jet with error set never passes
+  assign d2_pass = !stage_error[4] && !stage_empty[4] && ($signed(d2_q) < $signed(stage_threshold[4]));
+  assign c2_pass = !stage_error[4] && !stage_empty[4] && ($signed(c2_q) < $signed(stage_c2_threshold[4]));
 
   always_comb begin
     result_word                         = '0;
