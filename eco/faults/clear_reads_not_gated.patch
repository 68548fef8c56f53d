deliberate test bug: the counters of a channel whose pending flag is set are read as they are, not as
zero
--- a/build/eco/rtl/top/ahb_registers.sv
+++ b/build/eco/rtl/top/ahb_registers.sv
@@ -188,9 +188,6 @@
     if (phase_register != 3'd0 && !status_valid) begin
       channel_data = '0;
     end
-    if (phase_register >= 3'd2 && clear_pending[phase_channel]) begin
-      channel_data = '0;
-    end
   end
 
   assign ahb_hrdata = read_active ? (phase_global ? global_data : channel_data) : '0;
