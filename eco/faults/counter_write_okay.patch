deliberate test bug: FAILED_BLOCKS of channel 11 is left out of the read-only decode, so a word write of it
answers OKAY
--- a/build/eco/rtl/top/ahb_registers.sv
+++ b/build/eco/rtl/top/ahb_registers.sv
@@ -57,7 +57,7 @@
 
   // registers that a write cannot change: ID, STATUS, FRAME_LOCKED and MPEG_LOCKED, and each channel's
   // CHANNEL_STATUS and six counters; a write to one of them answers ERROR (release 1.3)
-  assign address_read_only = address_channel ? (ahb_haddr[4:2] != 3'd0)
+  assign address_read_only = address_channel ? (ahb_haddr[4:2] != 3'd0) & ~((ahb_haddr[8:5] == 4'd11) & (ahb_haddr[4:2] == 3'd5))
                                              : (ahb_haddr[4:2] == ADDR_ID[4:2]) | (ahb_haddr[4:2] == ADDR_STATUS[4:2])
                                                | (ahb_haddr[4:2] == ADDR_FRAME_LOCKED[4:2])
                                                | (ahb_haddr[4:2] == ADDR_MPEG_LOCKED[4:2]);
