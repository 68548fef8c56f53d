diff -ru a/tb/gunnel_fec_tb.sv b/tb/gunnel_fec_tb.sv
--- a/tb/gunnel_fec_tb.sv	2026-12-22 03:55:40.661229423 +0000
+++ b/tb/gunnel_fec_tb.sv	2026-12-22 04:34:30.056901154 +0000
@@ -66,8 +66,9 @@
   // the register port is the only slave on its bus
   assign ahb_hready = ahb_hreadyout;
 
-  // clocks
+  // clocks; clk can be held low to freeze the core
   real period_ns;
+  bit clk_stopped;
 
   initial begin
     real half;
@@ -77,7 +78,10 @@
     end
     clk = 1'b0;
     forever begin
-      #(half) clk = ~clk;
+      #(half);
+      if (clk || !clk_stopped) begin
+        clk = ~clk;
+      end
     end
   end
 
@@ -105,6 +109,8 @@
   int counted_packets [CHANNELS];
   int counted_flagged [CHANNELS];
   logic [1:0][15:0] counter_base [CHANNELS];
+  // time of each channel's last clear since the counters were last cleared, -1 for none
+  realtime cleared_at [CHANNELS];
   int restarts;
   int unsigned seed;
   bench_random random;
@@ -119,6 +125,8 @@
   bit erased_symbols;
   bit idle_restarts;
   bit idle_restarts_done;
+  bit clears_running;
+  bit clears_done;
   bit mode_watch;
   bit mode_watch_done;
   bit late_lock_allowed;
@@ -164,6 +172,10 @@
   bit byte_waiting;
   logic [13:0] waiting_byte;
 
+  // delivery times of first bytes and of error flags
+  realtime packet_times [CHANNELS][$];
+  realtime flag_times [CHANNELS][$];
+
   // cycle count, progress and watchdog
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -232,6 +244,7 @@
 
   // egress monitor; an offered byte stays unchanged until it is taken, except across a core reset
   always @(posedge clk) begin
+    int flags_before;
     if (monitor_enabled) begin
       if ($isunknown({in_ready, out_valid})) begin
         fail("in_ready or out_valid unknown after reset");
@@ -251,9 +264,16 @@
         end
         delivered_bytes++;
         last_progress = cycle;
+        flags_before = scoreboard.flags_started[out_channel];
         if (!scoreboard.take(int'(out_channel), out_sop, out_data)) begin
           fail(scoreboard.failure);
         end
+        if (out_sop) begin
+          packet_times[out_channel].push_back($realtime);
+        end
+        if (scoreboard.flags_started[out_channel] != flags_before) begin
+          flag_times[out_channel].push_back(packet_times[out_channel][$]);
+        end
       end
     end
     out_ready <= !egress_block && !random.percent(egress_stall_percent);
@@ -278,6 +298,8 @@
   int ahb_completed;
   logic [31:0] ahb_read_data[$];
   logic ahb_read_error[$];
+  realtime ahb_start_time[$];
+  realtime ahb_end_time[$];
   bit ahb_check_x;
 
   always @(posedge hclk) begin
@@ -300,11 +322,15 @@
         end
         ahb_read_data.push_back(ahb_hrdata);
         ahb_read_error.push_back(ahb_hresp === 1'b1);
+        ahb_end_time.push_back($realtime);
         ahb_completed++;
       end
       ahb_data = ahb_address;
       ahb_data_valid = ahb_address_valid;
       ahb_address_valid = 0;
+      if (ahb_data_valid) begin
+        ahb_start_time.push_back($realtime);
+      end
       ahb_hwdata <= ahb_data_valid && ahb_data.write ? ahb_data.data : 32'h0;
     end
     ahb_waited_error = ahb_hready === 1'b0 && ahb_hresp === 1'b1;
@@ -686,18 +712,23 @@
         packets = scoreboard.packets_started[c] - counted_packets[c];
         flagged = scoreboard.flags_started[c] - counted_flagged[c];
         ahb_read(channel_counter(c, COUNTER_PACKETS), data);
-        if (data[15:0] - counter_base[c][0] != 16'(packets)) begin
+        if (cleared_at[c] >= 0.0) begin
+          check_cleared_read(c, COUNTER_PACKETS, data, $realtime);
+        end else if (data[15:0] - counter_base[c][0] != 16'(packets)) begin
           fail($sformatf("channel %0d: packet counter %0d (from %0d), bench saw %0d packets", c, data[15:0],
                          counter_base[c][0], packets));
         end
         ahb_read(channel_counter(c, COUNTER_PACKET_ERRORS), data);
-        if (data[15:0] - counter_base[c][1] != 16'(flagged)) begin
+        if (cleared_at[c] >= 0.0) begin
+          check_cleared_read(c, COUNTER_PACKET_ERRORS, data, $realtime);
+        end else if (data[15:0] - counter_base[c][1] != 16'(flagged)) begin
           fail($sformatf("channel %0d: packet error counter %0d (from %0d), bench saw %0d flagged", c, data[15:0],
                          counter_base[c][1], flagged));
         end
         ahb_read(channel_counter(c, COUNTER_SLIPS), slips);
         ahb_read(channel_counter(c, COUNTER_FRAMES), data);
         if (data[15:0] == 16'h0 && slips[15:0] == 16'h0 && restarts == 0 && scoreboard.realignments[c] == 0
+            && cleared_at[c] < 0.0
             && source.sent[c] + source.skipped[c] > LEAD_SYMBOLS + frame_symbols(case_qam256[c]) + TRAILER_MARGIN) begin
           fail($sformatf("channel %0d: frame counter still zero after %0d symbols", c, source.sent[c]));
         end
@@ -721,6 +752,7 @@
       counted_flagged[c] = scoreboard.flags_started[c];
       counter_base[c][0] = 16'h0;
       counter_base[c][1] = 16'h0;
+      cleared_at[c] = -1.0;
     end
     restarts++;
   endfunction
@@ -735,6 +767,7 @@
       counter_base[c][0] = data[15:0];
       ahb_read(channel_counter(c, COUNTER_PACKET_ERRORS), data);
       counter_base[c][1] = data[15:0];
+      cleared_at[c] = -1.0;
     end
     restarts++;
   endtask
@@ -760,9 +793,9 @@
 
   // register port details
   task automatic ahb_expect_response(input bit write, input logic [11:0] addr, input logic [2:0] size,
-                                     input bit error, input string what);
+                                     input bit error, input string what, input logic [31:0] data = 32'h0);
     int ticket;
-    ticket = ahb_post(write, addr, 32'h0, size);
+    ticket = ahb_post(write, addr, data, size);
     ahb_wait(ticket);
     if (ahb_read_error[ticket] != error) begin
       fail($sformatf("%s: %s of %h size %0d answered %s", what, write ? "write" : "read", addr, size,
@@ -773,6 +806,296 @@
     end
   endtask
 
+  function automatic int events_between(input int channel, input int counter, input realtime from_time,
+                                        input realtime to_time);
+    int count;
+    count = 0;
+    if (counter == COUNTER_PACKETS) begin
+      for (int i = 0; i < packet_times[channel].size(); i++) begin
+        count += (packet_times[channel][i] > from_time && packet_times[channel][i] <= to_time) ? 1 : 0;
+      end
+    end else begin
+      for (int i = 0; i < flag_times[channel].size(); i++) begin
+        count += (flag_times[channel][i] > from_time && flag_times[channel][i] <= to_time) ? 1 : 0;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic void note_clear(input logic [15:0] mask, input int ticket);
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (mask[c] && !ahb_read_error[ticket]) begin
+        cleared_at[c] = ahb_end_time[ticket];
+      end
+    end
+  endfunction
+
+  // A read whose data phase starts at the clear's last edge sees the flag and no arrival yet. Later reads hold
+  // the events since the clear and at most one transfer's worth from before it, and an event reaches the copy
+  // within the transfer latency. The bench sees packets and error flags only, so the other counters are bounded
+  // only while a single arrival can have come.
+  task automatic check_cleared_read(input int channel, input int counter, input logic [31:0] data,
+                                    input realtime start);
+    realtime since;
+    int lowest;
+    int highest;
+    since = start - cleared_at[channel];
+    if (since < 0.001) begin
+      lowest = 0;
+      highest = 0;
+    end else if (counter == COUNTER_PACKETS || counter == COUNTER_PACKET_ERRORS) begin
+      lowest = events_between(channel, counter, cleared_at[channel], start - TRANSFER_LATENCY_NS);
+      highest = events_between(channel, counter, cleared_at[channel], start) + transfer_limit(counter);
+    end else if (since < ONE_ARRIVAL_NS) begin
+      lowest = 0;
+      highest = transfer_limit(counter);
+    end else begin
+      return;
+    end
+    if (data > 32'(highest) || data < 32'(lowest)) begin
+      fail($sformatf("channel %0d: %s reads %0d %0.1f ns after its clear, expected %0d to %0d", channel,
+                     counter_name(counter), data, since, lowest, highest));
+    end
+  endtask
+
+  // reads of an uncleared channel and of the cleared channel's packet count, the clear, then reads of both
+  // channels' counters, all in consecutive cycles
+  task automatic clear_episode(input logic [31:0] mask, input int cleared, input int other, input bit twice,
+                              output bit counted);
+    int earlier [COUNTERS];
+    int later [2][COUNTERS];
+    int packets_ticket;
+    int first_ticket;
+    int clear_ticket;
+    int last;
+    logic [15:0] step;
+    for (int k = 0; k < COUNTERS; k++) begin
+      earlier[k] = ahb_post(0, channel_counter(other, k), 32'h0);
+    end
+    packets_ticket = ahb_post(0, channel_counter(cleared, COUNTER_PACKETS), 32'h0);
+    first_ticket = ahb_post(1, REG_COUNTER_CLEAR, mask);
+    clear_ticket = first_ticket;
+    if (twice) begin
+      clear_ticket = ahb_post(1, REG_COUNTER_CLEAR, 32'h1 << cleared);
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      later[0][(k + COUNTER_PACKETS) % COUNTERS] = ahb_post(0, channel_counter(cleared, (k + COUNTER_PACKETS) % COUNTERS),
+                                                            32'h0);
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      later[1][k] = ahb_post(0, channel_counter(other, k), 32'h0);
+    end
+    last = later[1][COUNTERS - 1];
+    ahb_wait(last);
+    for (int t = earlier[0]; t <= last; t++) begin
+      if (ahb_read_error[t]) begin
+        fail($sformatf("error response in a clear of channels %h", mask[15:0]));
+      end
+    end
+    note_clear(mask[15:0], first_ticket);
+    note_clear(16'h1 << cleared, clear_ticket);
+    counted = ahb_read_data[packets_ticket] != 32'h0;
+
+    for (int k = 0; k < COUNTERS; k++) begin
+      check_cleared_read(cleared, k, ahb_read_data[later[0][k]], ahb_start_time[later[0][k]]);
+      step = ahb_read_data[later[1][k]][15:0] - ahb_read_data[earlier[k]][15:0];
+      if (ahb_read_data[later[1][k]][31:16] != 16'h0 || step > 16'(transfer_limit(k))) begin
+        fail($sformatf("channel %0d: %s went from %0d to %0d across a clear of channels %h", other, counter_name(k),
+                       ahb_read_data[earlier[k]], ahb_read_data[later[1][k]], mask[15:0]));
+      end
+    end
+  endtask
+
+  // Clears of one channel, of several, and of one channel twice in a row, at random times once packets flow.
+  // A few channels are never cleared, so that their counters still meet the exact check at the end.
+  task automatic clear_at_random();
+    bench_random draw;
+    logic [31:0] bits;
+    logic [15:0] spared;
+    logic [15:0] counting;
+    int repeated;
+    int episodes;
+    int counted_episodes;
+    bit counted;
+    draw = new(seed + 32'hc1ea);
+    spared = '0;
+    while ($countones(spared) < SPARED_CHANNELS) begin
+      spared[draw.below(CHANNELS)] = 1'b1;
+    end
+    repeated = draw.below(CHANNELS);
+    while (spared[repeated]) begin
+      repeated = (repeated + 1) % CHANNELS;
+    end
+    while (clears_running && packets_checked() == 0) begin
+      clocks(256);
+    end
+    episodes = 0;
+    counted_episodes = 0;
+    while (clears_running) begin
+      logic [15:0] mask;
+      int cleared;
+      int other;
+      int gap;
+      gap = CLEAR_GAP_CYCLES + draw.below(CLEAR_GAP_SPREAD);
+      for (int k = 0; k < gap && clears_running; k += 64) begin
+        clocks(64);
+      end
+      if (!clears_running) begin
+        break;
+      end
+
+      // a channel that has counted packets where there is one
+      counting = '0;
+      for (int c = 0; c < CHANNELS; c++) begin
+        counting[c] = scoreboard.packets_started[c] > 0 && !spared[c];
+      end
+      if (counting == '0) begin
+        counting = ~spared;
+      end
+      cleared = draw.below(CHANNELS);
+      while (!counting[cleared]) begin
+        cleared = (cleared + 1) % CHANNELS;
+      end
+      if (episodes % 3 == 2) begin
+        cleared = repeated;
+      end
+      mask = 16'h1 << cleared;
+      bits = draw.next();
+      if (episodes % 3 == 1) begin
+        mask = mask | (bits[15:0] & ~spared);
+      end
+      other = (cleared + 1) % CHANNELS;
+      while (mask[other]) begin
+        other = (other + 1) % CHANNELS;
+      end
+      clear_episode({bits[31:16], mask}, cleared, other, episodes % 3 == 2, counted);
+      episodes++;
+      counted_episodes += counted ? 1 : 0;
+    end
+    $display("%0d counter clears, %0d of them of a channel with packets counted, channels %h never cleared", episodes,
+             counted_episodes, spared);
+    clears_done = 1;
+  endtask
+
+  // With clk held low no transfer arrives once the one in flight has landed, so a clear holds its channel at
+  // zero and every other counter keeps its value exactly. Refused writes to COUNTER_CLEAR change nothing.
+  task automatic check_clear_with_clock_stopped();
+    logic [15:0] snapshot [CHANNELS][COUNTERS];
+    logic [15:0] cleared;
+    logic [31:0] data;
+    int channels [2];
+    int tickets [4];
+    int nonzero;
+    channels[0] = first_channel();
+    channels[1] = channels[0];
+    for (int c = CHANNELS - 1; c > channels[0]; c--) begin
+      if (run_channels[c]) begin
+        channels[1] = c;
+      end
+    end
+    clk_stopped = 1;
+    hclocks(CLOCK_STOP_SETTLE);
+    nonzero = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      for (int k = 0; k < COUNTERS; k++) begin
+        ahb_read(channel_counter(c, k), data);
+        snapshot[c][k] = data[15:0];
+        nonzero += data != 32'h0 ? 1 : 0;
+      end
+    end
+    if (snapshot[channels[0]][COUNTER_PACKETS] == 16'h0 || snapshot[channels[1]][COUNTER_PACKETS] == 16'h0) begin
+      fail("no packets counted before the clears with clk stopped");
+    end
+
+    // narrow and unaligned writes are refused
+    ahb_expect_response(1, REG_COUNTER_CLEAR, 3'b000, 1, "byte write of COUNTER_CLEAR", 32'hffff_ffff);
+    ahb_expect_response(1, REG_COUNTER_CLEAR, 3'b001, 1, "halfword write of COUNTER_CLEAR", 32'hffff_ffff);
+    ahb_expect_response(1, REG_COUNTER_CLEAR + 12'h2, 3'b010, 1, "unaligned write of COUNTER_CLEAR", 32'hffff_ffff);
+    ahb_expect_response(1, REG_COUNTER_CLEAR + 12'h1, 3'b000, 1, "byte write of COUNTER_CLEAR", 32'hffff_ffff);
+    ahb_expect_response(0, REG_COUNTER_CLEAR, 3'b010, 0, "word read of COUNTER_CLEAR");
+    compare_counters(snapshot, '0, "after refused writes to COUNTER_CLEAR");
+
+    // a read of the register right behind a clear, then a counter read right behind another
+    tickets[0] = ahb_post(1, REG_COUNTER_CLEAR, {16'hffff, 16'h1 << channels[0]});
+    tickets[1] = ahb_post(0, REG_COUNTER_CLEAR, 32'h0);
+    tickets[2] = ahb_post(1, REG_COUNTER_CLEAR, 32'h1 << channels[1]);
+    tickets[3] = ahb_post(0, channel_counter(channels[1], COUNTER_PACKETS), 32'h0);
+    ahb_wait(tickets[3]);
+    if (ahb_read_error[tickets[0]] || ahb_read_error[tickets[1]] || ahb_read_error[tickets[2]]
+        || ahb_read_error[tickets[3]]) begin
+      fail("error response to a word access of COUNTER_CLEAR");
+    end
+    if (ahb_read_data[tickets[1]] !== 32'h0) begin
+      fail($sformatf("COUNTER_CLEAR reads %h right after a write", ahb_read_data[tickets[1]]));
+    end
+    if (ahb_read_data[tickets[3]] !== 32'h0) begin
+      fail($sformatf("channel %0d: PACKETS reads %0d right after its clear", channels[1], ahb_read_data[tickets[3]]));
+    end
+    note_clear(16'h1 << channels[0], tickets[0]);
+    note_clear(16'h1 << channels[1], tickets[2]);
+    cleared = (16'h1 << channels[0]) | (16'h1 << channels[1]);
+    hclocks(CLOCK_STOP_SETTLE);
+    compare_counters(snapshot, cleared, "with clk stopped after clears");
+    $display("clears with clk stopped: channels %h, %0d counters were not zero", cleared, nonzero);
+
+    // the channels count again once clk runs
+    clk_stopped = 0;
+    for (int k = 0; k < 2; k++) begin
+      while (events_between(channels[k], COUNTER_PACKETS, cleared_at[channels[k]],
+                            $realtime - TRANSFER_LATENCY_NS) == 0) begin
+        clocks(256);
+      end
+      for (int counter = COUNTER_PACKETS; counter <= COUNTER_PACKET_ERRORS; counter++) begin
+        tickets[0] = ahb_post(0, channel_counter(channels[k], counter), 32'h0);
+        ahb_wait(tickets[0]);
+        check_cleared_read(channels[k], counter, ahb_read_data[tickets[0]], ahb_start_time[tickets[0]]);
+      end
+    end
+  endtask
+
+  // a clear between two reads of STATUS, whose masked bits must read as given on both sides, then reads of a
+  // channel's counters, which must be zero; all in consecutive cycles
+  task automatic clear_around_status(input logic [15:0] mask, input int channel, input logic [31:0] status_mask,
+                                     input logic [31:0] status, input string what, output int clear_ticket);
+    int tickets [2];
+    int counter_tickets [COUNTERS];
+    tickets[0] = ahb_post(0, REG_GLOBAL_STATUS, 32'h0);
+    clear_ticket = ahb_post(1, REG_COUNTER_CLEAR, {16'h0, mask});
+    tickets[1] = ahb_post(0, REG_GLOBAL_STATUS, 32'h0);
+    for (int k = 0; k < COUNTERS; k++) begin
+      counter_tickets[k] = ahb_post(0, channel_counter(channel, k), 32'h0);
+    end
+    ahb_wait(counter_tickets[COUNTERS - 1]);
+    if (ahb_read_error[clear_ticket]) begin
+      fail($sformatf("clear %s answered with an error", what));
+    end
+    for (int k = 0; k < 2; k++) begin
+      if ((ahb_read_data[tickets[k]] & status_mask) !== status) begin
+        fail($sformatf("status %h %s the clear %s, expected %h under mask %h", ahb_read_data[tickets[k]],
+                       k == 0 ? "before" : "after", what, status, status_mask));
+      end
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (ahb_read_data[counter_tickets[k]] !== 32'h0) begin
+        fail($sformatf("channel %0d: %s reads %0d after the clear %s", channel, counter_name(k),
+                       ahb_read_data[counter_tickets[k]], what));
+      end
+    end
+  endtask
+
+  task automatic compare_counters(input logic [15:0] snapshot [CHANNELS][COUNTERS], input logic [15:0] cleared,
+                                  input string what);
+    logic [31:0] data;
+    for (int c = 0; c < CHANNELS; c++) begin
+      for (int k = 0; k < COUNTERS; k++) begin
+        ahb_read(channel_counter(c, k), data);
+        if (data !== (cleared[c] ? 32'h0 : {16'h0, snapshot[c][k]})) begin
+          fail($sformatf("channel %0d: %s reads %0d %s, was %0d", c, counter_name(k), data, what, snapshot[c][k]));
+        end
+      end
+    end
+  endtask
+
   // runs
 
   task automatic run_workload();
@@ -780,12 +1103,19 @@
     real rate;
     watchdog_limit = 2_000_000;
     start_case("workload", '1);
+    clears_running = 1;
+    clears_done = 0;
+    fork
+      clear_at_random();
+    join_none
     wait_packets(run_channels, WORKLOAD_PACKETS);
     window = last_accept_time - first_accept_time;
     rate = real'(accepted_symbols - 1) * 1000.0 / window;
     $display("FIGURE cycles %0d", cycle);
     $display("FIGURE sustained_msym_per_s %0.2f", rate);
     $display("%0d symbols accepted in %0.1f us", accepted_symbols, window / 1000.0);
+    clears_running = 0;
+    wait (clears_done);
     finish_run('1);
     if (rate < 85.77) begin
       fail($sformatf("sustained rate %0.2f Msym/s below 85.77", rate));
@@ -1109,6 +1439,7 @@
   // rst_n alone: no transfer while the core is in reset, the register port keeps working, traffic resumes
   task automatic run_core_reset();
     int first;
+    int ticket;
     watchdog_limit = 2_000_000;
     start_case(SHARED_CASE, SHARED_SHORT);
     first = first_channel();
@@ -1119,6 +1450,7 @@
     ahb_expect(REG_ID, '1, ID_VALUE, "id during the core reset");
     ahb_expect(REG_GLOBAL_STATUS, STATUS_BITS, SETTINGS_PENDING | CORE_IN_RESET, "core reset seen from hclk");
     ahb_expect(channel_control(first), 32'h3, {30'h0, case_qam256[first], 1'b1}, "settings kept over the core reset");
+    clear_around_status(16'hffff, first, CORE_IN_RESET, CORE_IN_RESET, "during the core reset", ticket);
     clocks(RESET_CYCLES);
 
     // every stream starts again, its first symbol offered across the release
@@ -1131,6 +1463,8 @@
     counters_cleared();
     core_reset_end();
     ahb_expect(REG_GLOBAL_STATUS, SETTINGS_PENDING | CORE_IN_RESET, 32'h0, "core reset over, seen from hclk");
+    clear_around_status(16'h1 << first, first, CORE_IN_RESET | STATUS_VALID, 32'h0, "with STATUS_VALID low", ticket);
+    note_clear(16'h1 << first, ticket);
     wait_status_valid("the core reset");
     for (int c = 0; c < CHANNELS; c++) begin
       ahb_expect(channel_counter(c, COUNTER_PACKETS), '1, 32'h0, "packet counter after the core reset");
@@ -1140,6 +1474,59 @@
     finish_run('0);
   endtask
 
+  // An AHB reset at a quiet moment whose first access is a clear of the channel that ran through the first one.
+  // The clear waits until the synchronized reset has ended, and both the flag and STATUS_VALID keep the counters
+  // at zero after it.
+  task automatic ahb_reset_with_clear(input int channel);
+    int clear_ticket;
+    int status_ticket;
+    int counter_tickets [COUNTERS];
+    int waits;
+    @(posedge hclk);
+    #(0.5 * period_ns);
+    hresetn = 1'b0;
+    ahb_check_x = 0;
+    hclocks(RESET_CYCLES);
+    clear_ticket = ahb_post(1, REG_COUNTER_CLEAR, 32'h1 << channel);
+    for (int k = 0; k < COUNTERS; k++) begin
+      counter_tickets[k] = ahb_post(0, channel_counter(channel, k), 32'h0);
+    end
+    status_ticket = ahb_post(0, REG_GLOBAL_STATUS, 32'h0);
+    @(posedge hclk);
+    #(2.5 * period_ns - 0.2 * period_ns);
+    hresetn = 1'b1;
+    release_time = $realtime;
+    hclocks(FIRST_ACCESS_LIMIT + COUNTERS);
+    if (ahb_completed <= status_ticket) begin
+      fail($sformatf("a clear and %0d reads after the ahb reset took more than %0d hclk cycles", COUNTERS + 1,
+                     FIRST_ACCESS_LIMIT + COUNTERS));
+    end
+    ahb_check_x = 1;
+
+    // taken in the first cycle, then wait states until the synchronized reset has ended
+    waits = int'((ahb_end_time[clear_ticket] - ahb_start_time[clear_ticket]) / (2.5 * period_ns)) - 1;
+    if (ahb_start_time[clear_ticket] - release_time > 2.5 * period_ns || ahb_read_error[clear_ticket]
+        || waits < 1 || waits > 3) begin
+      fail($sformatf("clear as the first access after the ahb reset: data phase from %t to %t, %0s",
+                     ahb_start_time[clear_ticket], ahb_end_time[clear_ticket],
+                     ahb_read_error[clear_ticket] ? "ERROR" : "OKAY"));
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (ahb_read_error[counter_tickets[k]] || ahb_read_data[counter_tickets[k]] !== 32'h0) begin
+        fail($sformatf("channel %0d: %s reads %h right after the clear that followed the ahb reset", channel,
+                       counter_name(k), ahb_read_data[counter_tickets[k]]));
+      end
+    end
+    if ((ahb_read_data[status_ticket] & STATUS_VALID) != 32'h0) begin
+      fail("STATUS_VALID high right after the ahb reset");
+    end
+    $display("clear as the first access after the ahb reset: %0d wait states", waits);
+    wait_status_valid("the second ahb reset");
+    for (int k = 0; k < COUNTERS; k++) begin
+      ahb_expect(channel_counter(channel, k), '1, 32'h0, "counter of a quiet channel cleared after the ahb reset");
+    end
+  endtask
+
   // hresetn alone: settings return to their defaults and reach the core, an access right after the release completes
   task automatic run_ahb_reset();
     logic [31:0] data;
@@ -1217,6 +1604,7 @@
     configure(16'h0, case_qam256);
     wait_settings_applied();
     drain();
+    ahb_reset_with_clear(first);
     restart_channels();
     counters_from_here();
     configure(run_channels, case_qam256);
@@ -1318,6 +1706,7 @@
     ingress_run = 1;
     check_counters_counting();
     wait_traffic(run_channels, RESET_PACKETS);
+    check_clear_with_clock_stopped();
 
     // writes while the shadow loads after a core reset are under way: the last one must win; the streams wait
     // for the final settings, since every load that changes a channel restarts it
@@ -1403,10 +1792,14 @@
     ahb_completed = 0;
     ahb_check_x = 0;
     restarts = 0;
+    clk_stopped = 0;
+    clears_running = 0;
+    clears_done = 1;
     for (int c = 0; c < CHANNELS; c++) begin
       counted_packets[c] = 0;
       counted_flagged[c] = 0;
       counter_base[c] = '0;
+      cleared_at[c] = -1.0;
     end
     rst_n = 1'b0;
     hresetn = 1'b0;
diff -ru a/tb/gunnel_tb_pkg.sv b/tb/gunnel_tb_pkg.sv
--- a/tb/gunnel_tb_pkg.sv	2026-12-22 03:55:40.661312106 +0000
+++ b/tb/gunnel_tb_pkg.sv	2026-12-22 04:24:09.944120581 +0000
@@ -68,7 +68,8 @@
   localparam logic [11:0] REG_QAM256 = 12'h00c;
   localparam logic [11:0] REG_FRAME_LOCKED = 12'h010;
   localparam logic [11:0] REG_MPEG_LOCKED = 12'h014;
-  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h018;
+  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h018;
+  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h01c;
   localparam logic [15:0] SETTINGS_ENABLE = 16'h1234;
   localparam logic [15:0] SETTINGS_QAM256 = 16'h5678;
   localparam logic [31:0] SETTINGS_PENDING = 32'h1;
@@ -84,6 +85,38 @@
   localparam int COUNTER_PACKETS = 4;
   localparam int COUNTER_PACKET_ERRORS = 5;
 
+  // An event reaches the hclk copy of its counter within 0.25 us. Each channel is brought up to date every
+  // 160 ns, so reads within 100 ns of a clear can see one arrival at most. After clk stops, 100 hclk cycles
+  // let a transfer already on its way land.
+  localparam realtime TRANSFER_LATENCY_NS = 250.0;
+  localparam realtime ONE_ARRIVAL_NS = 100.0;
+  localparam int CLOCK_STOP_SETTLE = 100;
+
+  // pace of the random clears
+  localparam int CLEAR_GAP_CYCLES = 1500;
+  localparam int CLEAR_GAP_SPREAD = 2500;
+  localparam int SPARED_CHANNELS = 4;
+
+  // the most that one transfer adds to each counter
+  function automatic int transfer_limit(int counter);
+    case (counter)
+      COUNTER_CORRECTED: return 15;
+      COUNTER_FAILED_BLOCKS: return 3;
+      default: return 1;
+    endcase
+  endfunction
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      COUNTER_FRAMES: return "FRAMES";
+      COUNTER_SLIPS: return "SLIPS";
+      COUNTER_CORRECTED: return "CORRECTED";
+      COUNTER_FAILED_BLOCKS: return "FAILED_BLOCKS";
+      COUNTER_PACKETS: return "PACKETS";
+      default: return "PACKET_ERRORS";
+    endcase
+  endfunction
+
   function automatic logic [11:0] channel_control(int channel);
     return 12'h200 + 12'(channel * 32);
   endfunction
