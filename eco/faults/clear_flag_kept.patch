deliberate test bug: a channel's pending flag is never cleared by its next arrival, so its counters read
zero for good
--- a/build/eco/rtl/top/status_sync.sv
+++ b/build/eco/rtl/top/status_sync.sv
@@ -147,7 +147,7 @@
       for (int c = 0; c < 16; c++) begin
         if (counter_clear[c]) begin
           clear_pending[c] <= 1'b1;
-        end else if (arrived && arrived_channel == 4'(c)) begin
+        end else if (1'b0 && arrived && arrived_channel == 4'(c)) begin
           clear_pending[c] <= 1'b0;
         end
       end
