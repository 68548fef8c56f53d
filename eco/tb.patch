--- a/tb/gunnel_fec_tb.sv
+++ b/tb/gunnel_fec_tb.sv
@@ -286,6 +286,8 @@
     logic [11:0] addr;
     logic [2:0]  size;
     logic [31:0] data;
+    bit          idle;
+    bit          deselected;
   } ahb_request;
 
   ahb_request ahb_queue[$];
@@ -302,6 +304,12 @@
   realtime ahb_end_time[$];
   bit ahb_check_x;
 
+  // cycles of each data phase, and its ahb_hreadyout and ahb_hresp in two bits a cycle, the last cycle lowest
+  int ahb_cycles;
+  logic [31:0] ahb_shape;
+  int ahb_data_cycles[$];
+  logic [31:0] ahb_response_shape[$];
+
   always @(posedge hclk) begin
     if (ahb_check_x && $isunknown({ahb_hreadyout, ahb_hresp})) begin
       fail("ahb_hreadyout or ahb_hresp unknown");
@@ -312,21 +320,36 @@
     if (ahb_check_x && ahb_data_valid && ahb_hready === 1'b0 && ahb_hresp === 1'b0) begin
       fail($sformatf("wait state in the data phase of %h", ahb_data.addr));
     end
+    if (ahb_check_x && !ahb_data_valid && ahb_hresp === 1'b1) begin
+      fail("ahb error response without a transfer");
+    end
+    if (ahb_data_valid) begin
+      ahb_cycles++;
+      ahb_shape = {ahb_shape[29:0], ahb_hready === 1'b1, ahb_hresp === 1'b1};
+    end
     if (ahb_hready === 1'b1) begin
       if (ahb_data_valid) begin
         if (ahb_hresp === 1'b1 && !ahb_waited_error) begin
           fail($sformatf("ahb error response to %h without its first cycle", ahb_data.addr));
         end
+        if (ahb_check_x && ahb_cycles != (ahb_hresp === 1'b1 ? 2 : 1)) begin
+          fail($sformatf("%0s response to %h after %0d cycles", ahb_hresp === 1'b1 ? "ERROR" : "OKAY", ahb_data.addr,
+                         ahb_cycles));
+        end
         if (!ahb_data.write && ahb_hresp !== 1'b1 && $isunknown(ahb_hrdata)) begin
           fail($sformatf("unknown read data from %h", ahb_data.addr));
         end
         ahb_read_data.push_back(ahb_hrdata);
         ahb_read_error.push_back(ahb_hresp === 1'b1);
         ahb_end_time.push_back($realtime);
+        ahb_data_cycles.push_back(ahb_cycles);
+        ahb_response_shape.push_back(ahb_shape);
         ahb_completed++;
       end
+      ahb_cycles = 0;
+      ahb_shape = '0;
       ahb_data = ahb_address;
-      ahb_data_valid = ahb_address_valid;
+      ahb_data_valid = ahb_address_valid && !ahb_address.idle && !ahb_address.deselected;
       ahb_address_valid = 0;
       if (ahb_data_valid) begin
         ahb_start_time.push_back($realtime);
@@ -339,13 +362,26 @@
       ahb_address = ahb_queue.pop_front();
       ahb_address_valid = 1;
     end
-    ahb_hsel <= ahb_address_valid;
-    ahb_htrans <= ahb_address_valid ? 2'b10 : 2'b00;
+    ahb_hsel <= ahb_address_valid && !ahb_address.deselected;
+    ahb_htrans <= ahb_address_valid && !ahb_address.idle ? 2'b10 : 2'b00;
     ahb_haddr <= ahb_address_valid ? ahb_address.addr : 12'h0;
     ahb_hwrite <= ahb_address_valid && ahb_address.write;
     ahb_hsize <= ahb_address_valid ? ahb_address.size : 3'b010;
   end
 
+  // one address cycle with a write of addr on the bus but no transfer: IDLE with ahb_hsel high, or NONSEQ with
+  // ahb_hsel low, as when the master addresses another slave
+  function automatic void ahb_post_no_transfer(input logic [11:0] addr, input bit deselected);
+    ahb_request request;
+    request.write = 1;
+    request.addr = addr;
+    request.size = 3'b010;
+    request.data = 32'hffff_ffff;
+    request.idle = !deselected;
+    request.deselected = deselected;
+    ahb_queue.push_back(request);
+  endfunction
+
   function automatic int ahb_post(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                   input logic [2:0] size = 3'b010);
     ahb_request request;
@@ -494,6 +530,10 @@
   // both ports take nothing from the fifth edge after rst_n falls
   task automatic core_reset_start();
     wait_mid_traffic();
+    core_reset_fall();
+  endtask
+
+  task automatic core_reset_fall();
     rst_n = 1'b0;
     $display("rst_n low at %t", $realtime);
     clocks(4);
@@ -801,11 +841,52 @@
       fail($sformatf("%s: %s of %h size %0d answered %s", what, write ? "write" : "read", addr, size,
                      ahb_read_error[ticket] ? "ERROR" : "OKAY"));
     end
+    check_response(ticket, error, 0, what);
     if (!write && !error && ahb_read_data[ticket] !== 32'h0) begin
       fail($sformatf("%s: read of %h gives %h, expected zero", what, addr, ahb_read_data[ticket]));
     end
   endtask
 
+  function automatic string response_text(input int ticket);
+    string text;
+    logic [31:0] shape;
+    shape = ahb_response_shape[ticket];
+    text = "";
+    for (int k = ahb_data_cycles[ticket] - 1; k >= 0; k--) begin
+      text = {text, $sformatf(" %b%b", shape[2 * k + 1], shape[2 * k])};
+    end
+    return text;
+  endfunction
+
+  // After the wait states of a reset, an OKAY is one cycle with ahb_hreadyout high and ahb_hresp low, and an ERROR
+  // is one cycle with ahb_hreadyout low and ahb_hresp high, then one with both high
+  task automatic check_response(input int ticket, input bit error, input int waits, input string what);
+    int cycles;
+    logic [31:0] shape;
+    cycles = waits + (error ? 2 : 1);
+    shape = error ? 32'h7 : 32'h2;
+    if (ahb_read_error[ticket] != error || ahb_data_cycles[ticket] != cycles
+        || ahb_response_shape[ticket] !== shape) begin
+      fail($sformatf("%s: ahb_hreadyout and ahb_hresp%s, expected %0s after %0d wait states", what,
+                     response_text(ticket), error ? "ERROR" : "OKAY", waits));
+    end
+  endtask
+
+  // the transfer behind another starts its data phase in the cycle after the other's last
+  task automatic check_next(input int ticket, input string what);
+    if (ahb_start_time[ticket] != ahb_end_time[ticket - 1]) begin
+      fail($sformatf("%s: data phase from %t, the one before ended at %t", what, ahb_start_time[ticket],
+                     ahb_end_time[ticket - 1]));
+    end
+  endtask
+
+  task automatic check_read(input int ticket, input logic [31:0] mask, input logic [31:0] value, input string what);
+    check_response(ticket, 0, 0, what);
+    if ((ahb_read_data[ticket] & mask) !== (value & mask)) begin
+      fail($sformatf("%s: reads %h, expected %h under mask %h", what, ahb_read_data[ticket], value, mask));
+    end
+  endtask
+
   function automatic int events_between(input int channel, input int counter, input realtime from_time,
                                         input realtime to_time);
     int count;
@@ -985,6 +1066,7 @@
     logic [31:0] data;
     int channels [2];
     int tickets [4];
+    int refused;
     int nonzero;
     channels[0] = first_channel();
     channels[1] = channels[0];
@@ -1014,8 +1096,11 @@
     ahb_expect_response(1, REG_COUNTER_CLEAR + 12'h1, 3'b000, 1, "byte write of COUNTER_CLEAR", 32'hffff_ffff);
     ahb_expect_response(0, REG_COUNTER_CLEAR, 3'b010, 0, "word read of COUNTER_CLEAR");
     compare_counters(snapshot, '0, "after refused writes to COUNTER_CLEAR");
+    sweep_read_only();
 
-    // a read of the register right behind a clear, then a counter read right behind another
+    // a clear right behind a refused write, a read of the register right behind the clear, then a counter read
+    // right behind another clear
+    refused = ahb_post(1, channel_counter(channels[0], COUNTER_FRAMES), 32'hffff_ffff);
     tickets[0] = ahb_post(1, REG_COUNTER_CLEAR, {16'hffff, 16'h1 << channels[0]});
     tickets[1] = ahb_post(0, REG_COUNTER_CLEAR, 32'h0);
     tickets[2] = ahb_post(1, REG_COUNTER_CLEAR, 32'h1 << channels[1]);
@@ -1025,6 +1110,8 @@
         || ahb_read_error[tickets[3]]) begin
       fail("error response to a word access of COUNTER_CLEAR");
     end
+    check_response(refused, 1, 0, "word write of FRAMES before a clear");
+    check_next(tickets[0], "clear behind a refused write");
     if (ahb_read_data[tickets[1]] !== 32'h0) begin
       fail($sformatf("COUNTER_CLEAR reads %h right after a write", ahb_read_data[tickets[1]]));
     end
@@ -1444,7 +1531,7 @@
     start_case(SHARED_CASE, SHARED_SHORT);
     first = first_channel();
     wait_traffic(run_channels, RESET_PACKETS);
-    core_reset_start();
+    core_reset_in_error(first);
 
     hclocks(4);
     ahb_expect(REG_ID, '1, ID_VALUE, "id during the core reset");
@@ -1461,7 +1548,10 @@
       fail("no symbol offered at the release");
     end
     counters_cleared();
-    core_reset_end();
+    fork
+      core_reset_end();
+      refused_write_at_release();
+    join
     ahb_expect(REG_GLOBAL_STATUS, SETTINGS_PENDING | CORE_IN_RESET, 32'h0, "core reset over, seen from hclk");
     clear_around_status(16'h1 << first, first, CORE_IN_RESET | STATUS_VALID, 32'h0, "with STATUS_VALID low", ticket);
     note_clear(16'h1 << first, ticket);
@@ -1474,6 +1564,97 @@
     finish_run('0);
   endtask
 
+  // rst_n falls in the first of the two ERROR cycles of a refused write, which ends as at any other time, and the
+  // read behind it completes as usual
+  task automatic core_reset_in_error(input int channel);
+    int tickets [2];
+    wait_mid_traffic();
+    tickets[0] = ahb_post(1, channel_counter(channel, COUNTER_PACKETS), 32'hffff_ffff);
+    tickets[1] = ahb_post(0, channel_control(channel), 32'h0);
+    do begin
+      @(posedge hclk);
+      #(0.1 * period_ns);
+    end while (!(ahb_data_valid && ahb_completed == tickets[0]));
+    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
+      fail("no first ERROR cycle after a write of a counter");
+    end
+    @(posedge clk);
+    #(0.3 * period_ns);
+    core_reset_fall();
+    ahb_wait(tickets[1]);
+    check_response(tickets[0], 1, 0, "word write of a counter as rst_n falls");
+    check_next(tickets[1], "read behind a write refused as rst_n falls");
+    check_read(tickets[1], 32'h3, {30'h0, case_qam256[channel], 1'b1}, "control behind a write refused as rst_n falls");
+  endtask
+
+  // a refused write in the first cycle after rst_n rises, followed by a read of the same register, which reads zero
+  // while STATUS_VALID is low, and by a write and a read of CHANNEL_QAM256 with its value
+  task automatic refused_write_at_release();
+    int tickets [4];
+    wait (rst_n === 1'b1);
+    tickets[0] = ahb_post(1, REG_FRAME_LOCKED, 32'hffff_ffff);
+    tickets[1] = ahb_post(0, REG_FRAME_LOCKED, 32'h0);
+    tickets[2] = ahb_post(1, REG_QAM256, {16'h0, case_qam256});
+    tickets[3] = ahb_post(0, REG_QAM256, 32'h0);
+    ahb_wait(tickets[3]);
+    if (ahb_start_time[tickets[0]] - release_time < 2.5 * period_ns
+        || ahb_start_time[tickets[0]] - release_time > 2.0 * 2.5 * period_ns) begin
+      fail($sformatf("write after rst_n rose: data phase from %t, rst_n high at %t", ahb_start_time[tickets[0]],
+                     release_time));
+    end
+    check_response(tickets[0], 1, 0, "word write of FRAME_LOCKED as rst_n rises");
+    for (int k = 1; k < 4; k++) begin
+      check_next(tickets[k], "transfer behind a write refused as rst_n rises");
+    end
+    check_read(tickets[1], '1, 32'h0, "frame lock right after the core reset");
+    check_response(tickets[2], 0, 0, "write of CHANNEL_QAM256 behind a refused write");
+    check_read(tickets[3], '1, {16'h0, case_qam256}, "256-QAM mask behind a refused write");
+  endtask
+
+  // An AHB reset after which a refused write of STATUS has its address phase in the first hclk cycle, followed by
+  // a read of STATUS and a write and a read of the channel's CONTROL. The refused write waits like any first access
+  // and then takes its two ERROR cycles.
+  task automatic ahb_reset_with_refused_write(input int channel);
+    int tickets [4];
+    int waits;
+    @(posedge hclk);
+    #(0.5 * period_ns);
+    hresetn = 1'b0;
+    ahb_check_x = 0;
+    hclocks(RESET_CYCLES);
+    @(posedge hclk);
+    #(2.5 * period_ns - 0.2 * period_ns);
+    hresetn = 1'b1;
+    release_time = $realtime;
+    tickets[0] = ahb_post(1, REG_GLOBAL_STATUS, 32'hffff_ffff);
+    tickets[1] = ahb_post(0, REG_GLOBAL_STATUS, 32'h0);
+    tickets[2] = ahb_post(1, channel_control(channel), 32'h0);
+    tickets[3] = ahb_post(0, channel_control(channel), 32'h0);
+    hclocks(FIRST_ACCESS_LIMIT + 4);
+    if (ahb_completed <= tickets[3]) begin
+      fail($sformatf("a refused write and three accesses after the ahb reset took more than %0d hclk cycles",
+                     FIRST_ACCESS_LIMIT + 4));
+    end
+    ahb_check_x = 1;
+
+    // the address phase is the first cycle after the release, so the data phase starts at the second edge
+    waits = ahb_data_cycles[tickets[0]] - 2;
+    if (ahb_start_time[tickets[0]] - release_time < 2.5 * period_ns
+        || ahb_start_time[tickets[0]] - release_time > 2.0 * 2.5 * period_ns || waits < 1 || waits > 3) begin
+      fail($sformatf("write of STATUS as the first access after the ahb reset: data phase from %t, responses%s",
+                     ahb_start_time[tickets[0]], response_text(tickets[0])));
+    end
+    check_response(tickets[0], 1, waits, "word write of STATUS as the first access after the ahb reset");
+    for (int k = 1; k < 4; k++) begin
+      check_next(tickets[k], "transfer behind a write refused after the ahb reset");
+    end
+    check_read(tickets[1], STATUS_BITS, SETTINGS_PENDING, "status behind a write refused after the ahb reset");
+    check_response(tickets[2], 0, 0, "write of CONTROL behind a write refused after the ahb reset");
+    check_read(tickets[3], '1, 32'h0, "control behind a write refused after the ahb reset");
+    $display("refused write as the first access after the ahb reset: %0d wait states", waits);
+    wait_status_valid("the third ahb reset");
+  endtask
+
   // An AHB reset at a quiet moment whose first access is a clear of the channel that ran through the first one.
   // The clear waits until the synchronized reset has ended, and both the flag and STATUS_VALID keep the counters
   // at zero after it.
@@ -1605,6 +1786,7 @@
     wait_settings_applied();
     drain();
     ahb_reset_with_clear(first);
+    ahb_reset_with_refused_write(first);
     restart_channels();
     counters_from_here();
     configure(run_channels, case_qam256);
@@ -1672,16 +1854,7 @@
       end
     end
 
-    // read-only registers ignore writes
-    ahb_write(REG_ID, 32'h0);
-    ahb_expect(REG_ID, '1, ID_VALUE, "id after a write");
-    ahb_write(REG_GLOBAL_STATUS, 32'hffff_ffff);
-    ahb_write(REG_FRAME_LOCKED, 32'hffff_ffff);
-    ahb_expect(REG_FRAME_LOCKED, '1, 32'h0, "frame lock after a write");
-    ahb_write(channel_status(first), 32'hffff_ffff);
-    ahb_expect(channel_status(first), '1, 32'h0, "status after a write");
-    ahb_write(channel_counter(first, COUNTER_PACKETS), 32'hffff_ffff);
-    ahb_expect(channel_counter(first, COUNTER_PACKETS), '1, 32'h0, "counter after a write");
+    check_refused_writes(first);
 
     // unmapped, unaligned and narrow accesses end in an error and change nothing
     ahb_expect_response(0, UNMAPPED_ADDRESS, 3'b010, 1, "unmapped address");
@@ -1733,6 +1906,158 @@
     finish_run('0);
   endtask
 
+  // Word writes of read-only registers are refused and change nothing. Each is followed at once by a read of the
+  // same register, by a write that must take effect, or by another refused write.
+  task automatic check_refused_writes(input int channel);
+    logic [31:0] enable;
+    logic [31:0] control;
+    logic [31:0] status;
+    int tickets [19];
+    ahb_read(REG_ENABLE, enable);
+    ahb_read(channel_control(channel), control);
+    ahb_read(channel_status(channel), status);
+
+    // every global read-only register, each followed by a read of it
+    for (int k = 0; k < GLOBAL_READ_ONLY; k++) begin
+      tickets[2 * k] = ahb_post(1, global_read_only(k), 32'hffff_ffff);
+      tickets[2 * k + 1] = ahb_post(0, global_read_only(k), 32'h0);
+    end
+    ahb_wait(tickets[2 * GLOBAL_READ_ONLY - 1]);
+    for (int k = 0; k < GLOBAL_READ_ONLY; k++) begin
+      check_response(tickets[2 * k], 1, 0, $sformatf("word write of read-only %h", global_read_only(k)));
+      check_next(tickets[2 * k + 1], "read behind a refused write");
+    end
+    check_read(tickets[1], '1, ID_VALUE, "id right after a write");
+    check_read(tickets[3], CORE_IN_RESET | STATUS_VALID, STATUS_VALID, "status right after a write");
+    check_read(tickets[5], '1, 32'h0, "frame lock right after a write");
+    check_read(tickets[7], '1, 32'h0, "packet lock right after a write");
+
+    // writes right behind refused ones take effect, and two refused writes in a row are refused both
+    tickets[0] = ahb_post(1, channel_counter(channel, COUNTER_FRAMES), 32'hffff_ffff);
+    tickets[1] = ahb_post(1, REG_ENABLE, ~enable);
+    tickets[2] = ahb_post(0, REG_ENABLE, 32'h0);
+    tickets[3] = ahb_post(0, REG_GLOBAL_STATUS, 32'h0);
+    tickets[4] = ahb_post(1, REG_MPEG_LOCKED, 32'h0);
+    tickets[5] = ahb_post(1, REG_ENABLE, enable);
+    tickets[6] = ahb_post(0, REG_ENABLE, 32'h0);
+    tickets[7] = ahb_post(1, channel_status(channel), 32'hffff_ffff);
+    tickets[8] = ahb_post(1, channel_control(channel), ~control);
+    tickets[9] = ahb_post(0, channel_control(channel), 32'h0);
+    tickets[10] = ahb_post(1, channel_counter(channel, COUNTER_PACKETS), 32'h0);
+    tickets[11] = ahb_post(1, channel_control(channel), control);
+    tickets[12] = ahb_post(0, channel_control(channel), 32'h0);
+    tickets[13] = ahb_post(1, REG_ID, 32'h0);
+    tickets[14] = ahb_post(1, REG_COUNTER_CLEAR, 32'h0);
+    tickets[15] = ahb_post(0, REG_COUNTER_CLEAR, 32'h0);
+    tickets[16] = ahb_post(1, REG_GLOBAL_STATUS, 32'hffff_ffff);
+    tickets[17] = ahb_post(1, channel_counter(channel, COUNTER_PACKET_ERRORS), 32'hffff_ffff);
+    tickets[18] = ahb_post(0, REG_ID, 32'h0);
+    ahb_wait(tickets[18]);
+    for (int k = 1; k < 19; k++) begin
+      check_next(tickets[k], "transfer behind another");
+    end
+    foreach (tickets[k]) begin
+      if (k == 0 || k == 4 || k == 7 || k == 10 || k == 13 || k == 16 || k == 17) begin
+        check_response(tickets[k], 1, 0, $sformatf("word write of a read-only register, transfer %0d of a sequence",
+                                                   k));
+      end
+    end
+    check_response(tickets[1], 0, 0, "write of CHANNEL_ENABLE behind a refused write");
+    check_read(tickets[2], '1, {16'h0, ~enable[15:0]}, "enable mask written behind a refused write");
+    check_read(tickets[3], SETTINGS_PENDING, SETTINGS_PENDING, "status after a changed enable mask");
+    check_response(tickets[5], 0, 0, "write of CHANNEL_ENABLE behind a refused write");
+    check_read(tickets[6], '1, enable, "enable mask written back behind a refused write");
+    check_response(tickets[8], 0, 0, "write of CONTROL behind a refused write");
+    check_read(tickets[9], '1, {30'h0, ~control[1:0]}, "control written behind a refused write");
+    check_response(tickets[11], 0, 0, "write of CONTROL behind a refused write");
+    check_read(tickets[12], '1, control, "control written back behind a refused write");
+    check_response(tickets[14], 0, 0, "write of COUNTER_CLEAR behind a refused write");
+    check_read(tickets[15], '1, 32'h0, "COUNTER_CLEAR behind a refused write");
+    check_read(tickets[18], '1, ID_VALUE, "id behind two refused writes");
+
+    // narrow and unaligned writes of read-only registers are refused as before
+    ahb_expect_response(1, REG_ID, 3'b000, 1, "byte write of ID", 32'hffff_ffff);
+    ahb_expect_response(1, REG_ID + 12'h1, 3'b000, 1, "byte write of ID", 32'hffff_ffff);
+    ahb_expect_response(1, channel_status(channel), 3'b001, 1, "halfword write of CHANNEL_STATUS", 32'hffff_ffff);
+    ahb_expect_response(1, channel_counter(channel, COUNTER_SLIPS) + 12'h2, 3'b010, 1, "unaligned write of SLIPS",
+                        32'hffff_ffff);
+    ahb_expect_response(1, REG_FRAME_LOCKED, 3'b011, 1, "doubleword write of FRAME_LOCKED", 32'hffff_ffff);
+    ahb_expect_response(0, REG_ID, 3'b001, 1, "halfword read of ID");
+
+    // cycles that carry a write of a read-only register but no transfer, IDLE in the second ERROR cycle and then
+    // with ahb_hsel low, answer OKAY; an error response without a transfer fails the run
+    tickets[0] = ahb_post(1, REG_GLOBAL_STATUS, 32'hffff_ffff);
+    ahb_post_no_transfer(REG_GLOBAL_STATUS, 0);
+    ahb_post_no_transfer(channel_counter(channel, COUNTER_FRAMES), 1);
+    ahb_post_no_transfer(REG_FRAME_LOCKED, 0);
+    tickets[1] = ahb_post(0, REG_ID, 32'h0);
+    ahb_wait(tickets[1]);
+    check_response(tickets[0], 1, 0, "word write of STATUS before cycles without a transfer");
+    check_response(tickets[1], 0, 0, "read of ID after cycles without a transfer");
+    check_read(tickets[1], '1, ID_VALUE, "id after cycles without a transfer");
+    ahb_expect(REG_ID, '1, ID_VALUE, "id after refused writes");
+    ahb_expect(channel_status(channel), '1, status, "channel status after refused writes");
+    for (int k = 0; k < COUNTERS; k++) begin
+      ahb_expect(channel_counter(channel, k), '1, 32'h0, "counter after refused writes");
+    end
+    ahb_expect(REG_ENABLE, '1, enable, "enable mask after refused writes");
+    ahb_expect(channel_control(channel), '1, control, "control after refused writes");
+  endtask
+
+  // With clk stopped every value that a read-only register shows holds still. Each one is written with the
+  // complement of its value and read right behind the write, and all are read again at the end. The settings must
+  // not be pending afterwards, since no load completes while clk is stopped.
+  task automatic sweep_read_only();
+    logic [31:0] held [CHANNELS + 1][CHANNEL_READ_ONLY];
+    logic [31:0] enable;
+    logic [31:0] qam256;
+    int tickets [CHANNELS + 1][CHANNEL_READ_ONLY];
+    int last;
+    int count;
+    ahb_read(REG_ENABLE, enable);
+    ahb_read(REG_QAM256, qam256);
+    for (int c = 0; c <= CHANNELS; c++) begin
+      for (int k = 0; k < (c < CHANNELS ? CHANNEL_READ_ONLY : GLOBAL_READ_ONLY); k++) begin
+        ahb_read(read_only_address(c, k), held[c][k]);
+      end
+    end
+    if ((held[CHANNELS][1] & STATUS_BITS) !== STATUS_VALID) begin
+      fail($sformatf("status %h with clk stopped, expected only STATUS_VALID", held[CHANNELS][1]));
+    end
+
+    count = 0;
+    for (int c = 0; c <= CHANNELS; c++) begin
+      for (int k = 0; k < (c < CHANNELS ? CHANNEL_READ_ONLY : GLOBAL_READ_ONLY); k++) begin
+        tickets[c][k] = ahb_post(1, read_only_address(c, k), ~held[c][k]);
+        last = ahb_post(0, read_only_address(c, k), 32'h0);
+        count++;
+      end
+    end
+    ahb_wait(last);
+    for (int c = 0; c <= CHANNELS; c++) begin
+      for (int k = 0; k < (c < CHANNELS ? CHANNEL_READ_ONLY : GLOBAL_READ_ONLY); k++) begin
+        check_response(tickets[c][k], 1, 0, $sformatf("word write of read-only %h", read_only_address(c, k)));
+        check_next(tickets[c][k] + 1, "read behind a refused write");
+        check_read(tickets[c][k] + 1, '1, held[c][k],
+                   $sformatf("read of %h right after a write", read_only_address(c, k)));
+      end
+    end
+
+    for (int c = 0; c <= CHANNELS; c++) begin
+      for (int k = 0; k < (c < CHANNELS ? CHANNEL_READ_ONLY : GLOBAL_READ_ONLY); k++) begin
+        ahb_expect(read_only_address(c, k), '1, held[c][k], "read-only register after the writes of all");
+      end
+    end
+    ahb_expect(REG_ENABLE, '1, enable, "enable mask after writes of every read-only register");
+    ahb_expect(REG_QAM256, '1, qam256, "256-QAM mask after writes of every read-only register");
+    $display("writes of %0d read-only registers refused with clk stopped", count);
+  endtask
+
+  // channel n's read-only registers for channel < 16, the global ones for channel 16
+  function automatic logic [11:0] read_only_address(input int channel, input int index);
+    return channel < CHANNELS ? channel_read_only(channel, index) : global_read_only(index);
+  endfunction
+
   // a counter read while it counts never steps back
   task automatic check_counters_counting();
     logic [31:0] data;
@@ -1788,6 +2113,8 @@
     ahb_address_valid = 0;
     ahb_data_valid = 0;
     ahb_waited_error = 0;
+    ahb_cycles = 0;
+    ahb_shape = '0;
     ahb_issued = 0;
     ahb_completed = 0;
     ahb_check_x = 0;
--- a/tb/gunnel_tb_pkg.sv
+++ b/tb/gunnel_tb_pkg.sv
@@ -129,6 +129,24 @@
     return 12'h208 + 12'(channel * 32) + 12'(counter * 4);
   endfunction
 
+  // read-only registers: ID, STATUS, FRAME_LOCKED and MPEG_LOCKED, and CHANNEL_STATUS and the six counters of each
+  // channel, which follow one another from offset 4 of the channel's block
+  localparam int GLOBAL_READ_ONLY = 4;
+  localparam int CHANNEL_READ_ONLY = 1 + COUNTERS;
+
+  function automatic logic [11:0] global_read_only(int index);
+    case (index)
+      0: return REG_ID;
+      1: return REG_GLOBAL_STATUS;
+      2: return REG_FRAME_LOCKED;
+      default: return REG_MPEG_LOCKED;
+    endcase
+  endfunction
+
+  function automatic logic [11:0] channel_read_only(int channel, int index);
+    return channel_status(channel) + 12'(index * 4);
+  endfunction
+
   // symbols from the start of a stream to its first trailer, and a frame's length
   localparam int LEAD_SYMBOLS = 300;
   localparam int TRAILER_MARGIN = 1000;
