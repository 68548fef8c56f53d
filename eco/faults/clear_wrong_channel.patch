deliberate test bug: bit n of COUNTER_CLEAR sets the pending flag of channel n+1, so the clear reaches
the wrong channel
--- a/build/eco/rtl/top/status_sync.sv
+++ b/build/eco/rtl/top/status_sync.sv
@@ -145,7 +145,7 @@
       clear_pending <= '0;
     end else begin
       for (int c = 0; c < 16; c++) begin
-        if (counter_clear[c]) begin
+        if (counter_clear[(c + 15) % 16]) begin
           clear_pending[c] <= 1'b1;
         end else if (arrived && arrived_channel == 4'(c)) begin
           clear_pending[c] <= 1'b0;
