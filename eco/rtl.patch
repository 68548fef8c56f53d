--- a/rtl/top/ahb_registers.sv
+++ b/rtl/top/ahb_registers.sv
@@ -49,11 +49,20 @@
   logic address_global;
   logic address_channel;
   logic address_error;
+  logic address_read_only;
 
   assign request = ahb_hsel & ahb_htrans[1];
   assign address_global = (ahb_haddr[11:5] == '0) & (ahb_haddr[4:2] <= 3'd6);
   assign address_channel = (ahb_haddr[11:9] == CHANNEL_BLOCK);
-  assign address_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(address_global | address_channel);
+
+  // registers that a write cannot change: ID, STATUS, FRAME_LOCKED and MPEG_LOCKED, and each channel's
+  // CHANNEL_STATUS and six counters; a write to one of them answers ERROR (release 1.3)
+  assign address_read_only = address_channel ? (ahb_haddr[4:2] != 3'd0)
+                                             : (ahb_haddr[4:2] == ADDR_ID[4:2]) | (ahb_haddr[4:2] == ADDR_STATUS[4:2])
+                                               | (ahb_haddr[4:2] == ADDR_FRAME_LOCKED[4:2])
+                                               | (ahb_haddr[4:2] == ADDR_MPEG_LOCKED[4:2]);
+  assign address_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(address_global | address_channel)
+                         | (ahb_hwrite & address_read_only);
 
   // address phase registers, without reset so that a transfer taken in the last reset cycles completes
   logic        phase_valid;
