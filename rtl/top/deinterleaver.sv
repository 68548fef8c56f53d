module deinterleaver
  import gunnel_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0]       sym_valid,
  input  logic [3:0][1:0]  sym_channel,
  input  logic [3:0][6:0]  sym_data,
  input  logic [3:0]       sym_frame_start,
  input  logic [3:0][3:0]  sym_mode,
  input  logic [15:0]      channel_enable,
  output logic [15:0]      block_ready,
  input  logic             block_read_start,
  input  logic [3:0]       block_read_channel,
  output logic             block_word_valid,
  output logic [34:0]      block_word,
  output logic             block_word_last,
  input  logic             ring_request_valid,
  input  logic [3:0]       ring_request_channel,
  input  logic             ring_request_write,
  input  logic [5:0]       ring_request_addr,
  input  logic [34:0]      ring_request_data,
  output logic             ring_request_ready,
  output logic             ring_response_valid,
  output logic [34:0]      ring_response_data,
  output logic             hold_request,
  output logic [15:0][3:0] channel_mode,
  output logic [15:0]      bank_write_symbol
);

  // slot frame: symbol write, prefetch, update write, block read; bank k of each partition runs k
  // cycles ahead, so the four banks of a partition are never in the same slot and share one planner
  logic [3:0]       slot;
  logic [15:0][3:0] bank_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 4'b0001;
    end else begin
      slot <= {slot[2:0], slot[3]};
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_slot
    for (genvar j = 0; j < 4; j++) begin : g_phase
      assign bank_slot[c][j] = slot[(j - (c % 4) + 4) % 4];
    end
  end

  // clearing sweep after reset
  logic        sweeping;
  logic [10:0] sweep_addr;

  logic        sweep_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweeping <= sweep_addr != 11'h7ff;
    end
  end

  clock_gate u_sweep_gate (
    .clk      (clk),
    .enable   (sweeping),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (reset) begin
      sweep_addr <= 11'd0;
    end else begin
      sweep_addr <= sweep_addr + 11'd1;
    end
  end

  // block read sequencer; a bank may keep its read slot for an output word
  logic [15:0] read_slot_busy;
  logic [15:0] read_bank;
  logic        read_active;
  logic        read_issue;
  logic [3:0]  read_channel;
  logic [4:0]  read_index;
  logic        read_begin;
  logic        read_channel_clock;
  logic        read_index_clock;

  assign read_begin = block_read_start & ~read_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_bank <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        read_bank[c] <= read_active & (read_channel == 4'(c)) & bank_slot[c][2] & ~read_slot_busy[c];
      end
      if (read_issue) begin
        read_active <= read_index != 5'd25;
      end else if (read_begin) begin
        read_active <= 1'b1;
      end
    end
  end

  assign read_issue = |read_bank;

  clock_gate u_read_channel_gate (
    .clk      (clk),
    .enable   (read_begin & ~read_issue),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(read_channel_clock)
  );

  clock_gate u_read_index_gate (
    .clk      (clk),
    .enable   (read_issue | read_begin),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(read_index_clock)
  );

  always_ff @(posedge read_channel_clock) begin
    if (reset) begin
      read_channel <= 4'd0;
    end else begin
      read_channel <= block_read_channel;
    end
  end

  always_ff @(posedge read_index_clock) begin
    if (reset) begin
      read_index <= 5'd0;
    end else if (read_issue) begin
      read_index <= read_index + 5'd1;
    end else begin
      read_index <= 5'd0;
    end
  end

  // ring requests are taken one cycle ahead of their slot, ring reads at most every other cycle
  logic [15:0] ring_write_busy;
  logic        ring_write_open;
  logic        ring_read_open;
  logic        ring_take;
  logic        ring_write_pending;
  logic        ring_read_pending;
  logic [3:0]  ring_channel;
  logic [5:0]  ring_addr;
  logic [34:0] ring_data;
  logic        ring_data_clock;

  assign ring_write_open = bank_slot[ring_request_channel][1] & ~sweeping
                         & ~ring_write_busy[ring_request_channel];
  assign ring_read_open = bank_slot[ring_request_channel][2] & ~sweeping & ~ring_read_pending
                        & ~read_slot_busy[ring_request_channel]
                        & ~(read_active & (read_channel == ring_request_channel));
  assign ring_request_ready = ring_request_write ? ring_write_open : ring_read_open;
  assign ring_take = ring_request_valid & ring_request_ready;

  logic        ring_request_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_write_pending <= 1'b0;
      ring_read_pending <= 1'b0;
    end else begin
      ring_write_pending <= ring_take & ring_request_write;
      ring_read_pending <= ring_take & ~ring_request_write;
    end
  end

  clock_gate u_ring_request_gate (
    .clk      (clk),
    .enable   (ring_take),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(ring_request_clock)
  );

  always_ff @(posedge ring_request_clock) begin
    if (reset) begin
      ring_channel <= 4'd0;
      ring_addr <= 6'd0;
    end else begin
      ring_channel <= ring_request_channel;
      ring_addr <= ring_request_addr;
    end
  end

  clock_gate u_ring_data_gate (
    .clk      (clk),
    .enable   (ring_take & ring_request_write),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(ring_data_clock)
  );

  always_ff @(posedge ring_data_clock) begin
    ring_data <= ring_request_data;
  end

  // planners, one for the four banks of a partition
  logic [15:0]       symbol_pending;
  logic [15:0]       symbol_first;
  logic [15:0][3:0]  symbol_code;
  logic [15:0]       running;
  logic [15:0][1:0]  pass;
  logic [15:0][2:0]  mode_code;
  logic [15:0][6:0]  branch;
  logic [15:0][4:0]  group;
  logic [15:0][2:0]  group_lane;
  logic [15:0]       last;
  logic [15:0]       filled;
  logic [15:0][6:0]  lane_value;
  logic [3:0][10:0]  stage_address;
  logic [3:0][2:0]   stage_lane;
  logic [3:0][6:0]   stage_next_pointer;
  logic [3:0]        stage_last;
  logic [3:0]        stage_filled;
  logic [3:0]        start;
  logic [3:0]        halt;
  logic [3:0]        accept;
  logic [3:0]        write_symbol;
  logic [3:0]        next_running;
  logic [3:0][1:0]   next_pass;
  logic [3:0][2:0]   next_mode;
  logic [3:0][6:0]   next_branch;
  logic [3:0][4:0]   next_group;
  logic [3:0][2:0]   next_group_lane;

  for (genvar p = 0; p < NUM_QUADS; p++) begin : g_quad
    logic [3:0] read_select;
    logic [3:0] symbol_select;

    for (genvar k = 0; k < QUAD_CHANNELS; k++) begin : g_select
      assign read_select[k] = bank_slot[4*p+k][3];
      assign symbol_select[k] = bank_slot[4*p+k][0];
    end

    bank_planner u_planner (
      .clk               (clk),
      .reset             (reset),
      .sweeping          (sweeping),
      .read_select       (read_select),
      .symbol_select     (symbol_select),
      .arrival_valid     (sym_valid[p]),
      .arrival_channel   (sym_channel[p]),
      .arrival_first     (sym_frame_start[p]),
      .arrival_code      (sym_mode[p]),
      .channel_enable    (channel_enable[4*p +: 4]),
      .symbol_pending    (symbol_pending[4*p +: 4]),
      .symbol_first      (symbol_first[4*p +: 4]),
      .symbol_code       (symbol_code[4*p +: 4]),
      .running           (running[4*p +: 4]),
      .pass              (pass[4*p +: 4]),
      .mode              (mode_code[4*p +: 4]),
      .branch            (branch[4*p +: 4]),
      .group             (group[4*p +: 4]),
      .group_lane        (group_lane[4*p +: 4]),
      .last              (last[4*p +: 4]),
      .filled            (filled[4*p +: 4]),
      .lane_value        (lane_value[4*p +: 4]),
      .stage_address     (stage_address[p]),
      .stage_lane        (stage_lane[p]),
      .stage_next_pointer(stage_next_pointer[p]),
      .stage_last        (stage_last[p]),
      .stage_filled      (stage_filled[p]),
      .start             (start[p]),
      .halt              (halt[p]),
      .accept            (accept[p]),
      .write_symbol      (write_symbol[p]),
      .next_running      (next_running[p]),
      .next_pass         (next_pass[p]),
      .next_mode         (next_mode[p]),
      .next_branch       (next_branch[p]),
      .next_group        (next_group[p]),
      .next_group_lane   (next_group_lane[p])
    );
  end

  // banks
  logic [15:0][34:0] bank_data;
  logic [15:0]       block_backlog;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    localparam int P = c / QUAD_CHANNELS;
    localparam logic [1:0] K = 2'(c % QUAD_CHANNELS);

    bank_slice u_bank (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .slot              (bank_slot[c]),
      .sweeping          (sweeping),
      .sweep_addr        (sweep_addr),
      .symbol_valid      (sym_valid[P] & (sym_channel[P] == K)),
      .symbol_data       (sym_data[P]),
      .symbol_frame_start(sym_frame_start[P]),
      .symbol_mode       (sym_mode[P]),
      .stage_address     (stage_address[P]),
      .stage_lane        (stage_lane[P]),
      .stage_next_pointer(stage_next_pointer[P]),
      .stage_last        (stage_last[P]),
      .stage_filled      (stage_filled[P]),
      .start             (start[P]),
      .halt              (halt[P]),
      .accept            (accept[P]),
      .write_symbol      (write_symbol[P]),
      .next_running      (next_running[P]),
      .next_pass         (next_pass[P]),
      .next_mode         (next_mode[P]),
      .next_branch       (next_branch[P]),
      .next_group        (next_group[P]),
      .next_group_lane   (next_group_lane[P]),
      .block_read        (read_bank[c]),
      .block_word_index  (read_index),
      .ring_write        (ring_write_pending & (ring_channel == 4'(c))),
      .ring_read         (ring_read_pending & (ring_channel == 4'(c))),
      .ring_addr         (ring_addr),
      .ring_data         (ring_data),
      .symbol_pending    (symbol_pending[c]),
      .symbol_first      (symbol_first[c]),
      .symbol_code       (symbol_code[c]),
      .running           (running[c]),
      .pass              (pass[c]),
      .mode_code         (mode_code[c]),
      .branch            (branch[c]),
      .group             (group[c]),
      .group_lane        (group_lane[c]),
      .last              (last[c]),
      .filled            (filled[c]),
      .lane_value        (lane_value[c]),
      .ring_write_busy   (ring_write_busy[c]),
      .read_slot_busy    (read_slot_busy[c]),
      .read_data         (bank_data[c]),
      .block_ready       (block_ready[c]),
      .block_backlog     (block_backlog[c]),
      .write_strobe      (bank_write_symbol[c])
    );

    assign channel_mode[c] = {1'b0, mode_code[c]};
  end

  // read mux: a block word is taken from its bank two cycles after the read, a ring word two or,
  // when a block word was read in the same cycle, three cycles after
  logic        block_select;
  logic        ring_select;
  logic        ring_deferred;
  logic        ring_late;
  logic [3:0]  response_channel;
  logic [1:0]  block_valid_pipe;
  logic [1:0]  block_last_pipe;
  logic [1:0]  ring_valid_pipe;
  logic        read_last;
  logic [15:0] select_next;
  logic        response_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_select <= 1'b0;
      read_last <= 1'b0;
      ring_select <= 1'b0;
      ring_deferred <= 1'b0;
      ring_late <= 1'b0;
      block_valid_pipe <= 2'd0;
      block_last_pipe <= 2'd0;
      ring_valid_pipe <= 2'd0;
    end else begin
      block_select <= read_issue;
      read_last <= read_issue & (read_index == 5'd25);
      ring_select <= ring_read_pending & ~read_issue;
      ring_deferred <= ring_read_pending & read_issue;
      ring_late <= ring_deferred;
      block_valid_pipe <= {block_valid_pipe[0], block_select};
      block_last_pipe <= {block_last_pipe[0], read_last};
      ring_valid_pipe <= {ring_valid_pipe[0], ring_select | ring_late};
    end
  end

  clock_gate u_response_gate (
    .clk      (clk),
    .enable   (ring_read_pending),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      response_channel <= 4'd0;
    end else begin
      response_channel <= ring_channel;
    end
  end

  always_comb begin
    select_next = '0;
    if (block_select) begin
      select_next[read_channel] = 1'b1;
    end
    if (ring_select | ring_late) begin
      select_next[response_channel] = 1'b1;
    end
  end

  bank_read_mux u_read_mux (
    .clk        (clk),
    .reset      (reset),
    .select_next(select_next),
    .bank_data  (bank_data),
    .root_data  (block_word)
  );

  assign block_word_valid = block_valid_pipe[1];
  assign block_word_last = block_last_pipe[1];
  assign ring_response_valid = ring_valid_pipe[1];
  assign ring_response_data = block_word;

  // more than two of four blocks unread on any channel
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_request <= 1'b0;
    end else begin
      hold_request <= |block_backlog;
    end
  end

  // synthesis translate_off
  bit checks_armed;

  arm_checks u_arm_checks (.clk, .reset, .armed(checks_armed));

  // the arbiter grants from block_ready as it was two cycles earlier, so a channel that restarts or stops in
  // between can be granted with its flag already low, and the read then takes its oldest block as a read in
  // progress at a restart does
  logic [NUM_CHANNELS-1:0] cleared_now;
  logic [NUM_CHANNELS-1:0] ready_history [2];
  logic [NUM_CHANNELS-1:0] cleared_history [2];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_cleared
    assign cleared_now[c] = g_channel[c].u_bank.bank_clear;
  end

  always_ff @(posedge clk) begin
    ready_history[0] <= block_ready;
    ready_history[1] <= ready_history[0];
    cleared_history[0] <= cleared_now;
    cleared_history[1] <= cleared_history[0];
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(block_read_start && read_active))
        else $error("block read started while a block is being read");
      assert (!(block_read_start && !ready_history[1][block_read_channel]))
        else $error("block read started on a channel without a ready block");
      assert (!(block_read_start && !block_ready[block_read_channel]
                && !cleared_history[0][block_read_channel] && !cleared_history[1][block_read_channel]))
        else $error("block read started on a channel whose ready block went without a restart");
      assert (!(block_select && (ring_select || ring_late)))
        else $error("block word and ring word taken in one cycle");
    end
  end
  // synthesis translate_on

endmodule
