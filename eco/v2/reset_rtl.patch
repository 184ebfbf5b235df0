diff -ruN a/rtl/ecf_input.sv b/rtl/ecf_input.sv
--- a/rtl/ecf_input.sv
+++ b/rtl/ecf_input.sv
@@ -56,7 +56,10 @@
     end
   end
 
-  assign jet_in_ready = ready_q;
+  // ready_q clears only at the edge after the one that asserts rst, so the
+  // reset withholds jet_in_ready from the edge that asserts it: no beat is
+  // transferred while the core is in reset.
+  assign jet_in_ready = ready_q & ~rst;
 
   // --------------------------------------------------------------------------
   // Beat fields
diff -ruN a/rtl/ecf_reg_port.sv b/rtl/ecf_reg_port.sv
--- a/rtl/ecf_reg_port.sv
+++ b/rtl/ecf_reg_port.sv
@@ -97,9 +97,11 @@
     end
   end
 
-  // An acknowledge decided at the edge that asserts reg_rst is withheld.
+  // An acknowledge decided at the edge that asserts reg_rst is withheld, and
+  // reg_rdata reads 0 from that edge, so the data of a withheld read never
+  // reach the port.
   assign reg_ack   = reg_ack_q & ~reg_rst;
-  assign reg_rdata = reg_rdata_q;
+  assign reg_rdata = reg_rdata_q & {32{~reg_rst}};
 
   // --------------------------------------------------------------------------
   // Core clock side
diff -ruN a/rtl/ecf_result.sv b/rtl/ecf_result.sv
--- a/rtl/ecf_result.sv
+++ b/rtl/ecf_result.sv
@@ -92,7 +92,10 @@
     end
   end
 
-  assign result_valid = out_valid_q;
+  // out_valid_q clears only at the edge after the one that asserts rst, so
+  // the reset withholds result_valid from the edge that asserts it: no
+  // result is transferred while the core is in reset.
+  assign result_valid = out_valid_q & ~rst;
   assign result_data  = out_data_q;
 
   // --------------------------------------------------------------------------
