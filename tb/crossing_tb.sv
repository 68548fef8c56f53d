`ifndef CROSSING_SHORTEST_RESET
`define CROSSING_SHORTEST_RESET 16
`endif

`timescale 1ns/1ps

package crossing_tb_pkg;

  // edges at which bits of one synchronizer that changed together were given different delays
  int split_arrivals = 0;

  // the shortest core reset that the top makes
  localparam int SHORTEST_CORE_RESET = `CROSSING_SHORTEST_RESET;

  class crossing_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = 32'h9e3779b9 ^ seed;
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction
  endclass

  // rising edges of hclk fall on this phase, in ps modulo the 2.5 ns period; a different one for each trial
  function automatic int hclk_phase(int trial);
    return 50 + 100 * (trial % 25);
  endfunction

endpackage

// Stands in for the two-flop synchronizer. Each bit reaches the output two or three edges after its input
// changed, drawn anew for every change, as a first flop that goes undecided and resolves either way would give.
// Bits that change together can therefore arrive a cycle apart. Only the changes nearest an edge can leave the first
// flop undecided, so a change takes the third edge only if no other bit changed later before the same edge, and a
// change still on its way holds back the next change of the same bit.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  import crossing_tb_pkg::*;

  crossing_random draw;
  logic [WIDTH-1:0] due_next;
  logic [WIDTH-1:0] due_after;
  logic [WIDTH-1:0] last_in;
  realtime changed_at [WIDTH];

  initial begin
    string name;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    foreach (name[i]) begin
      seed = seed * 33 + name[i];
    end
    draw = new(seed);
  end

  always @(async_in) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (async_in[b] !== last_in[b]) begin
        changed_at[b] = $realtime;
      end
    end
    last_in = async_in;
  end

  always @(posedge clk) begin
    realtime latest;
    int long_paths;
    int short_paths;
    latest = 0.0;
    for (int b = 0; b < WIDTH; b++) begin
      if (async_in[b] !== due_after[b] && changed_at[b] > latest) begin
        latest = changed_at[b];
      end
    end
    long_paths = 0;
    short_paths = 0;
    sync_out <= due_next;
    for (int b = 0; b < WIDTH; b++) begin
      bit in_flight;
      in_flight = due_next[b] !== due_after[b];
      due_next[b] = due_after[b];
      if (async_in[b] !== due_after[b]) begin
        due_after[b] = async_in[b];
        if (!in_flight && (changed_at[b] < latest || draw.below(2) == 0)) begin
          due_next[b] = async_in[b];
          short_paths++;
        end else begin
          long_paths++;
        end
      end
    end
    if (long_paths > 0 && short_paths > 0) begin
      split_arrivals++;
    end
  end

endmodule

// settings transfer: after every core reset the core loads the latest master copy once
module settings_sync_tb;

  import crossing_tb_pkg::*;

  localparam int TRIALS = 200;
  localparam int LOAD_LIMIT = 40;
  localparam int QUIET_CYCLES = 60;
  localparam int PENDING_LIMIT = 40;

  logic        clk;
  logic        hclk;
  logic        ahb_reset;
  logic        core_reset;
  logic        scan_en;
  logic [15:0] master_enable;
  logic [15:0] master_qam256;
  logic        master_changed;
  logic        settings_pending;
  logic [15:0] cfg_enable;
  logic [15:0] cfg_qam256;
  logic        settings_loaded;

  settings_sync dut (
    .hclk            (hclk),
    .ahb_reset       (ahb_reset),
    .scan_en         (scan_en),
    .master_enable   (master_enable),
    .master_qam256   (master_qam256),
    .master_changed  (master_changed),
    .settings_pending(settings_pending),
    .clk             (clk),
    .core_reset      (core_reset),
    .cfg_enable      (cfg_enable),
    .cfg_qam256      (cfg_qam256),
    .settings_loaded (settings_loaded)
  );

  // clocks
  int phase_ps;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    longint now_ps;
    longint wait_ps;
    hclk = 1'b0;
    forever begin
      now_ps = longint'($realtime * 1000.0 + 0.5);
      wait_ps = (longint'(phase_ps) - now_ps - 1250) % 2500;
      if (wait_ps < 0) begin
        wait_ps += 2500;
      end
      #((1250 + wait_ps) / 1000.0) hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // master copy as the register port keeps it, with master_changed high in the cycle after a change or a reset
  logic        write_request;
  logic [15:0] write_enable;
  logic [15:0] write_qam256;
  logic        reset_delay;

  always @(posedge hclk) begin
    reset_delay <= ahb_reset;
    if (ahb_reset) begin
      master_enable <= '0;
      master_qam256 <= '1;
      master_changed <= 1'b0;
    end else begin
      if (write_request) begin
        master_enable <= write_enable;
        master_qam256 <= write_qam256;
      end
      master_changed <= reset_delay
                        | (write_request && (write_enable != master_enable || write_qam256 != master_qam256));
    end
  end

  crossing_random random;
  int unsigned seed;
  int trial;
  int reset_cycles;
  int resets_with_writes;
  int slowest_load;

  task automatic fail(input string message);
    $display("settings_sync_tb: FAIL trial %0d (hclk phase %0d ps, core reset %0d cycles): %s", trial, phase_ps,
             reset_cycles, message);
    $error("settings transfer failed");
    $finish;
  endtask

  // a write that changes both masks, complete once it returns
  task automatic write_settings();
    logic [15:0] enable;
    logic [15:0] qam256;
    do begin
      enable = random.next();
      qam256 = random.next();
    end while (enable == master_enable || qam256 == master_qam256);
    @(posedge hclk);
    write_request <= 1'b1;
    write_enable <= enable;
    write_qam256 <= qam256;
    @(posedge hclk);
    write_request <= 1'b0;
    @(posedge hclk);
  endtask

  task automatic wait_settled(input string what);
    int cycles;
    cycles = 0;
    while (settings_pending !== 1'b0 || master_changed !== 1'b0) begin
      @(posedge hclk);
      if (++cycles > PENDING_LIMIT) begin
        fail($sformatf("settings still pending %0d hclk cycles %s", PENDING_LIMIT, what));
      end
    end
    @(posedge clk);
    if (cfg_enable !== master_enable || cfg_qam256 !== master_qam256 || settings_loaded !== 1'b1) begin
      fail($sformatf("%s the core holds %h %h, loaded %b, where the master copy is %h %h", what, cfg_enable,
                     cfg_qam256, settings_loaded, master_enable, master_qam256));
    end
  endtask

  // defaults in the core from the first edge that sees the reset until the edge that sees it end
  logic reset_taken;

  always @(posedge clk) begin
    if (reset_taken === 1'b1 && (cfg_enable !== 16'h0 || cfg_qam256 !== 16'hffff || settings_loaded !== 1'b0)) begin
      fail($sformatf("core in reset holds %h %h, loaded %b", cfg_enable, cfg_qam256, settings_loaded));
    end
    reset_taken <= core_reset;
  end

  task automatic core_reset_trial();
    int writes;
    int edges;
    realtime started;
    logic [15:0] enable;
    logic [15:0] qam256;

    reset_cycles = 0;

    // loads before the reset, so that the request toggle is left at either level, the last one possibly in flight
    writes = random.below(4);
    for (int k = 0; k < writes; k++) begin
      write_settings();
      if (k < writes - 1 || random.below(3) != 0) begin
        wait_settled("after a write");
      end
    end
    repeat (random.below(8)) @(posedge clk);

    // core reset, with writes made during it, the last one possibly in its final cycles
    writes = random.below(3);
    resets_with_writes += writes > 0 ? 1 : 0;
    @(posedge clk);
    core_reset <= 1'b1;
    started = $realtime;
    fork
      repeat (SHORTEST_CORE_RESET + random.below(20)) @(posedge clk);
      begin
        repeat (random.below(12)) @(posedge clk);
        for (int k = 0; k < writes; k++) begin
          write_settings();
        end
        @(posedge clk);
      end
    join
    core_reset <= 1'b0;
    reset_cycles = int'($realtime - started);
    enable = master_enable;
    qam256 = master_qam256;

    // exactly one load, which carries the latest values
    edges = 0;
    do begin
      @(posedge clk);
      if (++edges > LOAD_LIMIT) begin
        fail($sformatf("no load %0d cycles after the core reset ended", LOAD_LIMIT));
      end
    end while (settings_loaded !== 1'b1);
    slowest_load = edges > slowest_load ? edges : slowest_load;
    if (cfg_enable !== enable || cfg_qam256 !== qam256) begin
      fail($sformatf("first load after the core reset carries %h %h, the master copy holds %h %h", cfg_enable,
                     cfg_qam256, enable, qam256));
    end
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      if (cfg_enable !== enable || cfg_qam256 !== qam256 || settings_loaded !== 1'b1) begin
        fail($sformatf("a second load after the core reset: %h %h, loaded %b", cfg_enable, cfg_qam256,
                       settings_loaded));
      end
    end
    wait_settled("after the core reset");
  endtask

  initial begin
    scan_en = 1'b0;
    write_request = 1'b0;
    write_enable = '0;
    write_qam256 = '0;
    reset_taken = 1'b0;
    resets_with_writes = 0;
    slowest_load = 0;
    reset_cycles = 0;
    trial = 0;
    phase_ps = hclk_phase(0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);

    // power-up: both resets, the register port released first
    ahb_reset = 1'b1;
    core_reset = 1'b1;
    repeat (6) @(posedge hclk);
    ahb_reset <= 1'b0;
    repeat (SHORTEST_CORE_RESET) @(posedge clk);
    core_reset <= 1'b0;
    wait_settled("after power-up");

    for (trial = 0; trial < TRIALS; trial++) begin
      phase_ps = hclk_phase(trial);
      core_reset_trial();
    end
    $display("settings_sync_tb: PASS, %0d core resets, %0d with writes during the reset, %s", TRIALS,
             resets_with_writes, $sformatf("load at most %0d cycles after each, %0d split arrivals", slowest_load, split_arrivals));
    $finish;
  end

endmodule

// status transfer: after a core reset the counters hold the events made after it, and only those
module status_sync_tb;

  import crossing_tb_pkg::*;

  localparam int TRIALS = 100;
  localparam int SETTLE_ROUNDS = 3;
  localparam int ROUND_LIMIT_CYCLES = 400;

  logic              clk;
  logic              hclk;
  logic              core_reset;
  logic              ahb_reset;
  logic              scan_en;
  logic [15:0]       frame_locked_core;
  logic [15:0]       mpeg_locked_core;
  logic [15:0][3:0]  mode_core;
  logic [15:0][9:0]  count_increments;
  logic              take;
  logic [3:0]        take_channel;
  logic [15:0]       status_frame_locked;
  logic [15:0]       status_mpeg_locked;
  logic [15:0][3:0]  status_mode;
  logic [15:0][15:0] count_frames;
  logic [15:0][15:0] count_slips;
  logic [15:0][15:0] count_corrected;
  logic [15:0][15:0] count_failed_blocks;
  logic [15:0][15:0] count_packets;
  logic [15:0][15:0] count_packet_errors;
  logic              status_valid;
  logic              status_core_reset;
  logic [15:0]       counter_clear;
  logic [15:0]       clear_pending;

  status_sync dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .frame_locked_core  (frame_locked_core),
    .mpeg_locked_core   (mpeg_locked_core),
    .mode_core          (mode_core),
    .count_increments   (count_increments),
    .take               (take),
    .take_channel       (take_channel),
    .hclk               (hclk),
    .ahb_reset          (ahb_reset),
    .status_frame_locked(status_frame_locked),
    .status_mpeg_locked (status_mpeg_locked),
    .status_mode        (status_mode),
    .count_frames       (count_frames),
    .count_slips        (count_slips),
    .count_corrected    (count_corrected),
    .count_failed_blocks(count_failed_blocks),
    .count_packets      (count_packets),
    .count_packet_errors(count_packet_errors),
    .status_valid       (status_valid),
    .status_core_reset  (status_core_reset),
    .counter_clear      (counter_clear),
    .clear_pending      (clear_pending)
  );

  // clocks
  int phase_ps;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    longint now_ps;
    longint wait_ps;
    hclk = 1'b0;
    forever begin
      now_ps = longint'($realtime * 1000.0 + 0.5);
      wait_ps = (longint'(phase_ps) - now_ps - 1250) % 2500;
      if (wait_ps < 0) begin
        wait_ps += 2500;
      end
      #((1250 + wait_ps) / 1000.0) hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  crossing_random random;
  int unsigned seed;
  int trial;
  int reset_cycles;
  bit events_on;
  int event_percent;

  // events made since the last core reset ended, by channel and kind
  int made [16][6];
  int takes [16];

  task automatic fail(input string message);
    $display("status_sync_tb: FAIL trial %0d (hclk phase %0d ps, core reset %0d cycles): %s", trial, phase_ps,
             reset_cycles, message);
    $error("status transfer failed");
    $finish;
  endtask

  // with +keep_going a wrong count is reported and the trials go on, to count the resets that lose or add events
  bit keep_going;
  int lost_trials;
  int added_trials;
  int last_miscounted;

  task automatic miscounted(input int channel, input int kind, input string message);
    if (!keep_going) begin
      fail(message);
    end
    $display("status_sync_tb: trial %0d (hclk phase %0d ps, core reset %0d cycles): %s", trial, phase_ps, reset_cycles,
             message);
    if (last_miscounted != trial) begin
      last_miscounted = trial;
      if (counter(channel, kind) < 16'(made[channel][kind])) begin
        lost_trials++;
      end else begin
        added_trials++;
      end
    end
  endtask

  // the core's events since each channel's last transfer: a take empties the channel's fields, events of the same
  // edge go into the next transfer, and no field is filled past what it holds
  always @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      logic [9:0] kept;
      logic [3:0] corrected;
      int amount;
      kept = (take === 1'b1 && take_channel == 4'(c)) ? 10'h0 : count_increments[c];
      takes[c] += (take === 1'b1 && take_channel == 4'(c)) ? 1 : 0;
      if (core_reset) begin
        kept = '0;
      end else if (events_on) begin
        if (!kept[9] && random.below(100) < event_percent) begin
          kept[9] = 1'b1;
          made[c][0]++;
        end
        if (!kept[8] && random.below(100) < event_percent) begin
          kept[8] = 1'b1;
          made[c][1]++;
        end
        amount = random.below(4);
        corrected = kept[7:4];
        if (random.below(100) < event_percent && int'(corrected) + amount <= 15) begin
          kept[7:4] = corrected + 4'(amount);
          made[c][2] += amount;
        end
        if (kept[3:2] != 2'd3 && random.below(100) < event_percent) begin
          kept[3:2] = kept[3:2] + 2'd1;
          made[c][3]++;
        end
        if (!kept[1] && random.below(100) < event_percent) begin
          kept[1] = 1'b1;
          made[c][4]++;
          if (random.below(2) == 0) begin
            kept[0] = 1'b1;
            made[c][5]++;
          end
        end
      end
      count_increments[c] <= kept;
    end
  end

  function automatic logic [15:0] counter(int channel, int kind);
    case (kind)
      0: return count_frames[channel];
      1: return count_slips[channel];
      2: return count_corrected[channel];
      3: return count_failed_blocks[channel];
      4: return count_packets[channel];
      default: return count_packet_errors[channel];
    endcase
  endfunction

  // the counters read zero from the cycle after STATUS.CORE_RESET rises until it falls
  logic core_reset_seen;

  always @(posedge hclk) begin
    if (core_reset_seen === 1'b1) begin
      for (int c = 0; c < 16; c++) begin
        for (int k = 0; k < 6; k++) begin
          if (counter(c, k) !== 16'h0) begin
            fail($sformatf("channel %0d counter %0d reads %0d while the core reset is seen", c, k, counter(c, k)));
          end
        end
      end
    end
    core_reset_seen <= status_core_reset;
  end

  // every channel transferred a few times after the events stopped
  task automatic settle(input string what);
    int from [16];
    int cycles;
    bit done;
    events_on = 0;
    from = takes;
    cycles = 0;
    do begin
      @(posedge clk);
      done = 1;
      for (int c = 0; c < 16; c++) begin
        done &= takes[c] >= from[c] + SETTLE_ROUNDS;
      end
      if (++cycles > SETTLE_ROUNDS * ROUND_LIMIT_CYCLES) begin
        fail($sformatf("status transfers stopped %s", what));
      end
    end while (!done);
    repeat (8) @(posedge hclk);
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 6; k++) begin
        if (counter(c, k) !== 16'(made[c][k])) begin
          miscounted(c, k, $sformatf("%s channel %0d counter %0d reads %0d, %0d events were made since the core reset",
                                     what, c, k, counter(c, k), made[c][k]));
        end
      end
    end
    if (status_frame_locked !== frame_locked_core || status_mpeg_locked !== mpeg_locked_core
        || status_mode !== mode_core || status_valid !== 1'b1 || status_core_reset !== 1'b0) begin
      fail($sformatf("%s status %h %h %h, valid %b, core reset %b", what, status_frame_locked, status_mpeg_locked,
                     status_mode, status_valid, status_core_reset));
    end
  endtask

  task automatic core_reset_trial();
    frame_locked_core = random.next();
    mpeg_locked_core = random.next();
    mode_core = {random.next(), random.next()};
    event_percent = 2 + random.below(30);
    events_on = 1;
    repeat (50 + random.below(400)) @(posedge clk);

    // half of the resets start in the cycle after a take, while its request is still on its way
    if (random.below(2) == 0) begin
      do begin
        @(posedge clk);
      end while (take !== 1'b1);
    end
    reset_cycles = SHORTEST_CORE_RESET + random.below(20);
    core_reset <= 1'b1;
    repeat (reset_cycles) @(posedge clk);
    core_reset <= 1'b0;
    foreach (made[c, k]) begin
      made[c][k] = 0;
    end
    events_on = 1;
    repeat (random.below(400)) @(posedge clk);
    settle("after the core reset");
  endtask

  initial begin
    scan_en = 1'b0;
    counter_clear = '0;
    frame_locked_core = '0;
    mpeg_locked_core = '0;
    mode_core = '0;
    count_increments = '0;
    events_on = 0;
    event_percent = 0;
    core_reset_seen = 1'b0;
    reset_cycles = 0;
    trial = 0;
    phase_ps = hclk_phase(0);
    foreach (made[c, k]) begin
      made[c][k] = 0;
    end
    foreach (takes[c]) begin
      takes[c] = 0;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed + 32'h5a7);
    keep_going = $test$plusargs("keep_going");
    lost_trials = 0;
    added_trials = 0;
    last_miscounted = -1;

    ahb_reset = 1'b1;
    core_reset = 1'b1;
    repeat (6) @(posedge hclk);
    ahb_reset <= 1'b0;
    repeat (SHORTEST_CORE_RESET) @(posedge clk);
    core_reset <= 1'b0;
    settle("after power-up");

    for (trial = 0; trial < TRIALS; trial++) begin
      phase_ps = hclk_phase(trial);
      core_reset_trial();
    end
    if (lost_trials + added_trials > 0) begin
      trial = -1;
      fail($sformatf("after %0d of %0d core resets events were lost, after %0d events were added", lost_trials, TRIALS,
                     added_trials));
    end
    $display("status_sync_tb: PASS, %0d core resets of %0d to %0d cycles, counters exact after each, %0d split arrivals",
             TRIALS, SHORTEST_CORE_RESET, SHORTEST_CORE_RESET + 19, split_arrivals);
    $finish;
  end

endmodule
