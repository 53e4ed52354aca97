--- a/rtl/csirx_port_status.sv
+++ b/rtl/csirx_port_status.sv
@@ -373,6 +373,7 @@
   end
 
   assign any_full = |full_q;
-  assign any_error = |error_q;
+  // A corrected header needs no service, so ECC corrected (bit 0) raises no interrupt.
+  assign any_error = |error_q[11:1];
 
 endmodule
