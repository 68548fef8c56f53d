module throughput_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOL_CAPACITY = 1 << 19;
  localparam int STREAMS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int SETTINGS_LIMIT = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        in_valid = 1'b0;
  logic [9:0]  in_soft_i = '0;
  logic [9:0]  in_soft_q = '0;
  logic [3:0]  in_channel = '0;
  logic        in_ready;
  logic        out_valid;
  logic [7:0]  out_data;
  logic [3:0]  out_channel;
  logic        out_sop;
  logic        out_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  gunnel_fec u_dut (.*, .ahb_hready(ahb_hreadyout));

  partition_timing u_timing ();

  always #0.5 clk = ~clk;

  initial begin
    #0.15;
    forever #1.25 hclk = ~hclk;
  end

  // streams, one on each local channel of partition 0 from its first symbol
  logic [23:0] case_file [SYMBOL_CAPACITY];
  logic [31:0] meta_file [16];
  logic [19:0] stream [STREAMS][$];
  string       stream_name [STREAMS];
  bit          stream_qam256 [STREAMS];
  int          streams;

  task automatic fail(input string message);
    $display("throughput: FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  task automatic load_stream(input string case_name, input int source);
    int lines;
    if (streams == STREAMS) begin
      fail("more than four streams");
    end
    for (int i = 0; i < 16; i++) begin
      meta_file[i] = '0;
    end
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta_file);
    lines = int'(meta_file[0]);
    if (lines <= 0 || lines > SYMBOL_CAPACITY || source < 0 || source > 15 || !meta_file[2][source]) begin
      fail($sformatf("case %s has no channel %0d", case_name, source));
    end
    $readmemh({"tests/cases/", case_name, "/symbols.hex"}, case_file, 0, lines - 1);
    for (int i = 0; i < lines; i++) begin
      if (int'(case_file[i][23:20]) == source) begin
        stream[streams].push_back(case_file[i][19:0]);
      end
    end
    stream_name[streams] = $sformatf("%s:%0d", case_name, source);
    stream_qam256[streams] = meta_file[3][source];
    streams++;
  endtask

  // +streams=CASE:CHANNEL,CASE:CHANNEL...
  task automatic load_streams(input string list);
    int start;
    int colon;
    colon = -1;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (colon < 0) begin
          fail($sformatf("stream '%s' is not CASE:CHANNEL", list.substr(start, i - 1)));
        end
        load_stream(list.substr(start, colon - 1), list.substr(colon + 1, i - 1).atoi());
        start = i + 1;
        colon = -1;
      end else if (list.getc(i) == ":") begin
        colon = i;
      end
    end
  endtask

  // ahb master, one transfer at a time, driven and sampled at the falling edge
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("error response from %h", addr));
    end
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1'b1, addr, data, ignored);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_access(1'b0, addr, '0, data);
  endtask

  // ingress, a symbol on offer in every cycle (or every pace cycles), the streams in turn
  int          pace = 1;
  bit          ingress_run;
  int          turn;
  int          position [STREAMS];
  longint      taken [STREAMS];
  longint      cycle;
  bit          used_up;

  always @(posedge clk) begin
    bit offer;
    offer = in_valid && in_ready !== 1'b1;
    if (in_valid && in_ready === 1'b1) begin
      taken[turn]++;
      position[turn]++;
      turn = (turn + 1) % streams;
    end
    if (ingress_run) begin
      cycle++;
      if (!offer && cycle % pace == 0) begin
        offer = position[turn] < stream[turn].size();
        used_up |= !offer;
      end
      if (offer) begin
        in_channel <= 4'(turn);
        {in_soft_i, in_soft_q} <= stream[turn][position[turn]];
      end
    end
    in_valid <= offer;
  end

  // egress, never stalled
  longint packets [STREAMS];
  longint bytes_out;

  always @(posedge clk) begin
    if (out_valid === 1'b1) begin
      bytes_out++;
      if (out_channel >= 4'(streams)) begin
        fail($sformatf("byte on channel %0d, which has no stream", out_channel));
      end
      if (out_sop) begin
        if (out_data !== 8'h47) begin
          fail($sformatf("channel %0d: packet starts with %h", out_channel, out_data));
        end
        packets[out_channel]++;
      end
    end
  end

  // measurement
  int     warmup_cycles = 10000;
  int     window_cycles = 30000;
  real    limit_cycles = 46.0;
  longint taken_before [STREAMS];
  longint packets_before [STREAMS];
  longint total;
  real    cycles_per_symbol;
  string  list;
  logic [31:0] data;
  int     waited;

  initial begin
    if (!$value$plusargs("streams=%s", list)) begin
      fail("no +streams=CASE:CHANNEL,...");
    end
    void'($value$plusargs("warmup=%d", warmup_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("limit=%f", limit_cycles));
    void'($value$plusargs("pace=%d", pace));
    load_streams(list);

    // power-up order of the testbench: hresetn first, rst_n four cycles later
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3 hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;

    for (int s = 0; s < streams; s++) begin
      ahb_write(12'h200 + 12'(32 * s), {30'd0, stream_qam256[s], 1'b1});
    end
    waited = 0;
    do begin
      ahb_read(12'h004, data);
      waited++;
    end while (data[0] && waited < SETTINGS_LIMIT);
    if (data[0]) begin
      fail("settings still pending");
    end

    ingress_run = 1'b1;
    wait (cycle == warmup_cycles);
    taken_before = taken;
    packets_before = packets;
    ahb_read(12'h010, data);
    for (int s = 0; s < streams; s++) begin
      if (!data[s]) begin
        fail($sformatf("channel %0d (%s) is not frame locked at the start of the window", s, stream_name[s]));
      end
    end

    wait (cycle == warmup_cycles + window_cycles);
    if (used_up) begin
      fail("a stream ran out before the end of the window");
    end
    total = 0;
    for (int s = 0; s < streams; s++) begin
      $display("throughput: channel %0d (%s, %0s): %0d symbols, %0d packets in the window", s, stream_name[s],
               stream_qam256[s] ? "256-QAM" : "64-QAM", taken[s] - taken_before[s], packets[s] - packets_before[s]);
      total += taken[s] - taken_before[s];
    end
    if (total == 0) begin
      fail("no symbol taken in the window");
    end
    cycles_per_symbol = real'(window_cycles) / real'(total);
    $display("throughput: %0d symbols in %0d cycles after %0d of warm-up, %0.2f cycles a symbol", total, window_cycles,
             warmup_cycles, cycles_per_symbol);
    if (pace == 1 && cycles_per_symbol > limit_cycles) begin
      fail($sformatf("%0.2f cycles a symbol, over the %0.1f of the requirement", cycles_per_symbol, limit_cycles));
    end
    $display("throughput: PASS");
    $finish;
  end

endmodule

// Timeline of partition 0 behind the figures at the ports: the traceback and group flow of each block, the
// refill of a channel's region after a release, and the cycles in which the FIFO head waits on a full region.
// With a paced offer, the latency from the symbol that completes a block's window to the block's first group.
module partition_timing;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_SYMBOL = 119;

  wire       clk = throughput_tb.clk;
  wire       counting = throughput_tb.cycle > throughput_tb.warmup_cycles
                        && throughput_tb.cycle <= throughput_tb.warmup_cycles + throughput_tb.window_cycles;
  wire       group_valid = throughput_tb.u_dut.u_quad0.group_valid;
  wire       group_ready = throughput_tb.u_dut.u_quad0.group_ready;
  wire [1:0] group_channel = throughput_tb.u_dut.u_quad0.group_channel;
  wire [3:0] release_block = throughput_tb.u_dut.u_quad0.release_block;
  wire       pick = throughput_tb.u_dut.u_quad0.u_traceback.pick_valid;
  wire [1:0] pick_channel = throughput_tb.u_dut.u_quad0.u_traceback.pick_channel;
  wire       done = throughput_tb.u_dut.u_quad0.u_traceback.advance && throughput_tb.u_dut.u_quad0.u_traceback.step == 0;
  wire [1:0] engine_channel = throughput_tb.u_dut.u_quad0.u_traceback.engine_channel;
  wire       region_wait = throughput_tb.u_dut.u_quad0.u_ingress.head_valid && !throughput_tb.u_dut.u_quad0.u_ingress.discard
                           && !throughput_tb.u_dut.u_quad0.u_ingress.busy[throughput_tb.u_dut.u_quad0.u_ingress.head_channel]
                           && !throughput_tb.u_dut.u_quad0.u_ingress.accept;

  longint now;
  longint picked [4];
  longint released [4];
  longint first_group [4];
  longint last_first;
  int     groups [4];
  longint offered_window [$];
  int     symbols;
  int     blocks;
  longint traceback_sum;
  longint span_sum;
  int     spans;
  longint period_sum;
  int     periods;
  longint refill_sum;
  int     refills;
  longint region_cycles;
  longint latency_sum;
  longint latency_low;
  longint latency_high;
  int     latencies;
  bit     offered [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      released[k] = -1;
    end
    last_first = -1;
    latency_low = -1;
  end

  always @(posedge clk) begin
    now++;

    // window symbols of channel 0 at the port
    if (throughput_tb.in_valid && throughput_tb.in_ready === 1'b1 && throughput_tb.in_channel == 4'd0) begin
      if (symbols % 40 == WINDOW_SYMBOL % 40 && symbols >= WINDOW_SYMBOL) begin
        offered_window.push_back(now);
      end
      symbols++;
    end

    if (pick) begin
      picked[pick_channel] = now;
      if (counting && released[pick_channel] >= 0) begin
        refill_sum += now - released[pick_channel];
        refills++;
      end
    end
    if (done && counting) begin
      traceback_sum += now - picked[engine_channel];
      blocks++;
    end
    for (int k = 0; k < 4; k++) begin
      if (release_block[k]) begin
        released[k] = now;
      end
    end

    // a block's first group counts from its first cycle on offer, the others when taken
    if (group_valid && !offered[group_channel] && groups[group_channel] % 8 == 0) begin
      offered[group_channel] = 1;
      first_group[group_channel] = now;
      if (counting && last_first >= 0) begin
        period_sum += now - last_first;
        periods++;
      end
      last_first = now;
      if (group_channel == 2'd0 && offered_window.size() > 0) begin
        if (counting && throughput_tb.pace > 1) begin
          latency_sum += now - offered_window[0];
          latencies++;
          latency_low = latency_low < 0 || now - offered_window[0] < latency_low ? now - offered_window[0] : latency_low;
          latency_high = now - offered_window[0] > latency_high ? now - offered_window[0] : latency_high;
        end
        void'(offered_window.pop_front());
      end
    end
    if (group_valid && group_ready) begin
      groups[group_channel]++;
      offered[group_channel] = 0;
      if (groups[group_channel] % 8 == 0 && counting) begin
        span_sum += now - first_group[group_channel];
        spans++;
      end
    end

    region_cycles += counting && region_wait;
  end

  final begin
    if (blocks > 0 && spans > 0 && periods > 0) begin
      $display("timing: partition 0, %0d blocks, one every %0.1f cycles, traceback %0.1f cycles, first to last group %0.1f cycles",
               blocks, real'(period_sum) / periods, real'(traceback_sum) / blocks, real'(span_sum) / spans);
    end
    if (refills > 0) begin
      $display("timing: release of a block to the next traceback of its channel %0.1f cycles", real'(refill_sum) / refills);
    end
    $display("timing: FIFO head waiting on a full region in %0d of %0d cycles", region_cycles, throughput_tb.window_cycles);
    if (latencies > 0) begin
      $display("timing: offer of a window's last symbol to its block's first group %0.1f cycles (%0d to %0d, %0d blocks)",
               real'(latency_sum) / latencies, latency_low, latency_high, latencies);
    end
  end

endmodule
