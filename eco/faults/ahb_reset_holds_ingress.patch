deliberate test bug: the AHB reset holds the ingress, which the ahb_reset run must catch however long a
full delay region may hold the port
--- a/build/eco/rtl/top/reset_control.sv
+++ b/build/eco/rtl/top/reset_control.sv
@@ -44,7 +44,7 @@
     if (core_reset) begin
       in_hold <= 1'b1;
     end else begin
-      in_hold <= hold_request | ~settings_loaded | ~port_open;
+      in_hold <= hold_request | ~settings_loaded | ~port_open | ahb_reset;
     end
   end
 
