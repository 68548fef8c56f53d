module traceback
  import gunnel_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  restart,
  input  logic        decision_valid,
  input  logic        decision_rail,
  input  logic [6:0]  decision_address,
  input  logic [63:0] decision_word,
  input  logic        best_valid,
  input  logic [2:0]  best_context,
  input  logic [3:0]  best_state,
  output logic        block_valid,
  output logic [1:0]  block_channel,
  output logic [23:0] block_group,
  input  logic        group_taken
);

  localparam int TOTAL_STEPS = TRACEBACK_DEPTH + DECODE_BLOCK;
  localparam int TOTAL_WORDS = TOTAL_STEPS / 4;
  localparam int BLOCK_WORDS = DECODE_BLOCK / 4;
  localparam int BLOCK_GROUPS = DECODE_BLOCK / 4;

  // start states and blocks waiting for a traceback
  logic [7:0][3:0] start_state;
  logic [3:0] waiting;
  logic [3:0][4:0] block_word;

  // engine
  logic       running;
  logic [1:0] engine_channel;
  logic [6:0] step;
  logic [3:0] state_a;
  logic [3:0] state_b;
  logic       word_ready;
  logic       request_pending;
  logic [4:0] request_word;
  logic [1:0] read_pipe;
  logic       read_grant;
  logic       advance;
  logic       decoding;
  logic       engine_abort;

  // decoded block
  logic [191:0] decoded;
  logic [3:0]   groups_left;

  // decision memories, rail A in one and rail B in the other
  logic        write_a;
  logic        write_b;
  logic [6:0]  read_address;
  logic        rdata_valid_a;
  logic        rdata_valid_b;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;

  // writes win, so a read waits for a cycle without one
  assign write_a = decision_valid & ~decision_rail;
  assign write_b = decision_valid & decision_rail;
  assign read_grant = request_pending & ~decision_valid;
  assign read_address = {engine_channel, block_word[engine_channel] + request_word};

  sram_128x64 u_decisions_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (write_a | read_grant),
    .we         (write_a),
    .addr       (write_a ? decision_address : read_address),
    .wdata      (decision_word),
    .rdata_valid(rdata_valid_a),
    .rdata      (rdata_a)
  );

  sram_128x64 u_decisions_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (write_b | read_grant),
    .we         (write_b),
    .addr       (write_b ? decision_address : read_address),
    .wdata      (decision_word),
    .rdata_valid(rdata_valid_b),
    .rdata      (rdata_b)
  );

  // both rails of a channel reach a trigger step together, rail B one cycle after rail A
  for (genvar c = 0; c < 8; c++) begin : g_start
    logic start_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (best_valid & (best_context == 3'(c))),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(start_clock)
    );

    always_ff @(posedge start_clock) begin
      start_state[c] <= best_state;
    end
  end

  logic       pick_valid;
  logic [1:0] pick_channel;
  logic [1:0] last_channel;
  logic [3:0] candidates;

  assign candidates = waiting & ~restart;

  always_comb begin
    pick_valid = 1'b0;
    pick_channel = last_channel;
    for (int offset = 4; offset >= 1; offset--) begin
      if (candidates[2'(last_channel + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_channel = last_channel + 2'(offset);
      end
    end
    if (running) begin
      pick_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset || restart[k]) begin
        waiting[k] <= 1'b0;
      end else if (best_valid && best_context == {1'b1, 2'(k)}) begin
        waiting[k] <= 1'b1;
      end else if (pick_valid && pick_channel == 2'(k)) begin
        waiting[k] <= 1'b0;
      end
    end
  end

  // block base of each channel
  for (genvar k = 0; k < 4; k++) begin : g_block
    logic block_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (restart[k] | (advance & (step == 7'd0) & (engine_channel == 2'(k)))),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(block_clock)
    );

    always_ff @(posedge block_clock) begin
      if (reset || restart[k]) begin
        block_word[k] <= '0;
      end else begin
        block_word[k] <= block_word[k] + 5'(BLOCK_WORDS);
      end
    end
  end

  // The engine walks back one step a cycle from the newest step of the window. It may pause only at the
  // first step of a word, where no read is outstanding and the word in the read register stays put.
  assign decoding = step < 7'(DECODE_BLOCK);
  assign engine_abort = running & restart[engine_channel];
  assign advance = running & word_ready & ~engine_abort & ~((step == 7'(DECODE_BLOCK - 1)) & block_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      last_channel <= '0;
      word_ready <= 1'b0;
      request_pending <= 1'b0;
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0] & ~engine_abort, read_grant & ~engine_abort};
      if (pick_valid) begin
        running <= 1'b1;
        last_channel <= pick_channel;
        word_ready <= 1'b0;
        request_pending <= 1'b1;
      end else if (engine_abort) begin
        running <= 1'b0;
        word_ready <= 1'b0;
        request_pending <= 1'b0;
      end else begin
        if (read_grant) begin
          request_pending <= 1'b0;
        end else if (advance && step[1:0] == 2'd2 && step[6:2] != 5'd0) begin
          request_pending <= 1'b1;
        end
        if (read_pipe[1] && rdata_valid_a && rdata_valid_b) begin
          word_ready <= 1'b1;
        end else if (advance && step[1:0] == 2'd0) begin
          word_ready <= 1'b0;
        end
        if (advance && step == 7'd0) begin
          running <= 1'b0;
        end
      end
    end
  end

  logic decision_a;
  logic decision_b;

  assign decision_a = rdata_a[{step[1:0], state_a}];
  assign decision_b = rdata_b[{step[1:0], state_b}];

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      engine_channel <= pick_channel;
    end
  end

  // engine step and trellis states
  logic engine_clock;

  clock_gate u_engine_gate (
    .clk      (clk),
    .enable   (pick_valid | advance),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    if (pick_valid) begin
      step <= 7'(TOTAL_STEPS - 1);
      state_a <= start_state[{1'b0, pick_channel}];
      state_b <= start_state[{1'b1, pick_channel}];
    end else begin
      step <= step - 7'd1;
      state_a <= {decision_a, state_a[3:1]};
      state_b <= {decision_b, state_b[3:1]};
    end
  end

  // next word to request
  logic request_clock;

  clock_gate u_request_gate (
    .clk      (clk),
    .enable   (pick_valid | (advance & (step[1:0] == 2'd2))),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (pick_valid) begin
      request_word <= 5'(TOTAL_WORDS - 1);
    end else begin
      request_word <= step[6:2] - 5'd1;
    end
  end

  // Each decoded step keeps {input, G1, G2} of both rails, rail B above rail A. Steps shift in from the
  // bottom during the traceback, and whole groups shift out at the bottom afterwards.
  logic [5:0] decoded_step;
  logic       decoded_clock;
  logic       shift_in;

  assign shift_in = advance & decoding;
  assign decoded_step = {state_b[0], decision_b ^ state_b[2] ^ state_b[0], decision_b ^ (^state_b),
                         state_a[0], decision_a ^ state_a[2] ^ state_a[0], decision_a ^ (^state_a)};

  clock_gate u_gate (
    .clk      (clk),
    .enable   (shift_in | group_taken),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(decoded_clock)
  );

  always_ff @(posedge decoded_clock) begin
    if (shift_in) begin
      decoded <= {decoded[185:0], decoded_step};
    end else begin
      decoded <= {24'd0, decoded[191:24]};
    end
  end

  // groups left in the decoded block
  logic groups_clock;

  clock_gate u_groups_gate (
    .clk      (clk),
    .enable   ((advance & (step == 7'd0)) | restart[block_channel] | group_taken),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(groups_clock)
  );

  always_ff @(posedge groups_clock) begin
    if (reset) begin
      groups_left <= '0;
    end else if (advance && step == 7'd0) begin
      groups_left <= 4'(BLOCK_GROUPS);
    end else if (restart[block_channel]) begin
      groups_left <= '0;
    end else begin
      groups_left <= groups_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_channel <= '0;
    end else if (advance && step == 7'd0) begin
      block_channel <= engine_channel;
    end
  end

  assign block_valid = groups_left != 4'd0;
  assign block_group = decoded[23:0];

  // synthesis translate_off
  bit checks_armed;

  arm_checks u_arm_checks (.clk, .reset, .armed(checks_armed));

  assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(best_valid && best_context[2] && waiting[best_context[1:0]]));
  assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(read_pipe[1] && word_ready));
  // synthesis translate_on

endmodule
