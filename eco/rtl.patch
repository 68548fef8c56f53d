diff -ru a/rtl/top/ahb_registers.sv b/rtl/top/ahb_registers.sv
--- a/rtl/top/ahb_registers.sv	2026-12-22 03:50:40.271506780 +0000
+++ b/rtl/top/ahb_registers.sv	2026-12-22 03:50:40.523810682 +0000
@@ -27,7 +27,9 @@
   input  logic [15:0][15:0] count_corrected,
   input  logic [15:0][15:0] count_failed_blocks,
   input  logic [15:0][15:0] count_packets,
-  input  logic [15:0][15:0] count_packet_errors
+  input  logic [15:0][15:0] count_packet_errors,
+  output logic [15:0]       counter_clear,
+  input  logic [15:0]       clear_pending
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4746_4543;
@@ -39,6 +41,7 @@
   localparam logic [11:0] ADDR_CHANNEL_QAM256 = 12'h00C;
   localparam logic [11:0] ADDR_FRAME_LOCKED = 12'h010;
   localparam logic [11:0] ADDR_MPEG_LOCKED = 12'h014;
+  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h018;
   localparam logic [2:0]  CHANNEL_BLOCK = 3'b001;
 
   // address phase decode
@@ -48,7 +51,7 @@
   logic address_error;
 
   assign request = ahb_hsel & ahb_htrans[1];
-  assign address_global = (ahb_haddr[11:5] == '0) & (ahb_haddr[4:2] <= 3'd5);
+  assign address_global = (ahb_haddr[11:5] == '0) & (ahb_haddr[4:2] <= 3'd6);
   assign address_channel = (ahb_haddr[11:9] == CHANNEL_BLOCK);
   assign address_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(address_global | address_channel);
 
@@ -128,6 +131,9 @@
     reset_delay <= ahb_reset;
   end
 
+  // counter clear, one pulse a write
+  assign counter_clear = (write_done && phase_addr == ADDR_COUNTER_CLEAR) ? ahb_hwdata[15:0] : 16'd0;
+
   always_ff @(posedge hclk) begin
     if (ahb_reset) begin
       master_enable <= '0;
@@ -173,6 +179,9 @@
     if (phase_register != 3'd0 && !status_valid) begin
       channel_data = '0;
     end
+    if (phase_register >= 3'd2 && clear_pending[phase_channel]) begin
+      channel_data = '0;
+    end
   end
 
   assign ahb_hrdata = read_active ? (phase_global ? global_data : channel_data) : '0;
diff -ru a/rtl/top/gunnel_fec.sv b/rtl/top/gunnel_fec.sv
--- a/rtl/top/gunnel_fec.sv	2026-12-22 03:50:40.271963024 +0000
+++ b/rtl/top/gunnel_fec.sv	2026-12-22 03:50:40.523444873 +0000
@@ -401,6 +401,8 @@
   logic [15:0][15:0] count_packet_errors;
   logic              status_valid;
   logic              status_core_reset;
+  logic [15:0]       counter_clear;
+  logic [15:0]       counter_clear_pending;
 
   status_sync u_status_sync (
     .clk                (clk),
@@ -424,7 +426,9 @@
     .count_packets      (count_packets),
     .count_packet_errors(count_packet_errors),
     .status_valid       (status_valid),
-    .status_core_reset  (status_core_reset)
+    .status_core_reset  (status_core_reset),
+    .counter_clear      (counter_clear),
+    .clear_pending      (counter_clear_pending)
   );
 
   // register port
@@ -455,7 +459,9 @@
     .count_corrected    (count_corrected),
     .count_failed_blocks(count_failed_blocks),
     .count_packets      (count_packets),
-    .count_packet_errors(count_packet_errors)
+    .count_packet_errors(count_packet_errors),
+    .counter_clear      (counter_clear),
+    .clear_pending      (counter_clear_pending)
   );
 
   // a partition symbol must reach its bank within six cycles, since the slot scheduler assumes fixed write slots
diff -ru a/rtl/top/status_sync.sv b/rtl/top/status_sync.sv
--- a/rtl/top/status_sync.sv	2026-12-22 03:50:40.272580093 +0000
+++ b/rtl/top/status_sync.sv	2026-12-22 03:50:40.523656198 +0000
@@ -20,7 +20,9 @@
   output logic [15:0][15:0] count_packets,
   output logic [15:0][15:0] count_packet_errors,
   output logic              status_valid,
-  output logic              status_core_reset
+  output logic              status_core_reset,
+  input  logic [15:0]       counter_clear,
+  output logic [15:0]       clear_pending
 );
 
   localparam int WORD_WIDTH = 2 + 4 + 10;
@@ -135,17 +137,49 @@
     end
   end
 
+  // a counter clear waits for the channel's next transfer, whose increments the counters then restart from
+  logic arrived_cleared;
+
+  always_ff @(posedge hclk) begin
+    if (clear) begin
+      clear_pending <= '0;
+    end else begin
+      for (int c = 0; c < 16; c++) begin
+        if (counter_clear[c]) begin
+          clear_pending[c] <= 1'b1;
+        end else if (arrived && arrived_channel == 4'(c)) begin
+          clear_pending[c] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign arrived_cleared = clear_pending[arrived_channel];
+
   // counters with one adder per kind for all channels and a clock gate per channel
   logic [101:0] next_channel;
+  logic [95:0]  kept_counts;
+
+  always_comb begin
+    kept_counts = {count_frames[arrived_channel],
+                   count_slips[arrived_channel],
+                   count_corrected[arrived_channel],
+                   count_failed_blocks[arrived_channel],
+                   count_packets[arrived_channel],
+                   count_packet_errors[arrived_channel]};
+    if (arrived_cleared) begin
+      kept_counts = '0;
+    end
+  end
 
   always_comb begin
     next_channel = {hold_status,
-                    count_frames[arrived_channel] + 16'(add_frames),
-                    count_slips[arrived_channel] + 16'(add_slips),
-                    count_corrected[arrived_channel] + 16'(add_corrected),
-                    count_failed_blocks[arrived_channel] + 16'(add_failed),
-                    count_packets[arrived_channel] + 16'(add_packets),
-                    count_packet_errors[arrived_channel] + 16'(add_packet_errors)};
+                    kept_counts[95:80] + 16'(add_frames),
+                    kept_counts[79:64] + 16'(add_slips),
+                    kept_counts[63:48] + 16'(add_corrected),
+                    kept_counts[47:32] + 16'(add_failed),
+                    kept_counts[31:16] + 16'(add_packets),
+                    kept_counts[15:0] + 16'(add_packet_errors)};
     if (clear) begin
       next_channel = '0;
     end
