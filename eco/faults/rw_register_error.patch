deliberate test bug: CHANNEL_QAM256, a read-write register, is decoded as read-only, so a word write of it
answers ERROR and is dropped
--- a/build/eco/rtl/top/ahb_registers.sv
+++ b/build/eco/rtl/top/ahb_registers.sv
@@ -60,7 +60,7 @@
   assign address_read_only = address_channel ? (ahb_haddr[4:2] != 3'd0)
                                              : (ahb_haddr[4:2] == ADDR_ID[4:2]) | (ahb_haddr[4:2] == ADDR_STATUS[4:2])
                                                | (ahb_haddr[4:2] == ADDR_FRAME_LOCKED[4:2])
-                                               | (ahb_haddr[4:2] == ADDR_MPEG_LOCKED[4:2]);
+                                               | (ahb_haddr[4:2] == ADDR_MPEG_LOCKED[4:2]) | (ahb_haddr[4:2] == ADDR_CHANNEL_QAM256[4:2]);
   assign address_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(address_global | address_channel)
                          | (ahb_hwrite & address_read_only);
 
