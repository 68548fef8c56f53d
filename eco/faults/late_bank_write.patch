deliberate test bug: the bank-write strobe of every bank comes eight cycles late, which the six-cycle
bound on the write of a partition symbol must catch
--- a/build/eco/rtl/top/bank_slice.sv
+++ b/build/eco/rtl/top/bank_slice.sv
@@ -93,7 +93,13 @@
     end
   end
 
-  assign write_strobe = take;
+  logic [7:0] late_take;
+
+  always_ff @(posedge clk) begin
+    late_take <= {late_take[6:0], take};
+  end
+
+  assign write_strobe = late_take[7];
 
   // the planner decides in this bank's symbol slot; start, halt and accept apply only here
   logic bank_start;
