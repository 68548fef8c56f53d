deliberate test bug: the error response follows the address phase's error flag alone, so a cycle that carries a
write of a read-only register but no transfer is answered with ERROR
--- a/build/eco/rtl/top/ahb_registers.sv
+++ b/build/eco/rtl/top/ahb_registers.sv
@@ -99,7 +99,7 @@
   end
 
   assign ahb_hreadyout = ~phase_valid | (~ahb_reset & ~(phase_error & ~error_second));
-  assign ahb_hresp = phase_valid & phase_error & ~ahb_reset;
+  assign ahb_hresp = phase_error & ~ahb_reset;
 
   // data phase
   logic       write_done;
