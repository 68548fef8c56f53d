module depuncture
  import gunnel_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  restart,
  input  logic        metric_valid,
  input  logic [1:0]  metric_channel,
  input  logic [2:0]  metric_position,
  input  logic        metric_hard_i,
  input  logic [2:0]  metric_confidence_i,
  input  logic        metric_hard_q,
  input  logic [2:0]  metric_confidence_q,
  output logic [3:0]  pending,
  output logic        step_valid,
  output logic [2:0]  step_context,
  output logic [7:0]  step_select,
  output logic [6:0]  step_index,
  output logic        step_trigger,
  output logic [15:0] step_metrics
);

  localparam int TRIGGER_STEP = TRACEBACK_DEPTH + DECODE_BLOCK - 1;
  localparam int TRIGGER_PHASE = TRIGGER_STEP % DECODE_BLOCK;
  localparam int BLOCK_BITS = $clog2(DECODE_BLOCK);

  // A rail's step holds {hard, confidence} of its G1 bit and then of its G2 bit. Only the last step of a
  // group carries G1, and elsewhere it enters with confidence zero.
  function automatic logic [15:0] pair_metrics(input logic [7:0] rail);
    logic [3:0] metric;
    logic [15:0] result;
    for (int pair = 0; pair < 4; pair++) begin
      metric = '0;
      if (rail[7] != pair[1]) begin
        metric = metric + {1'b0, rail[6:4]};
      end
      if (rail[3] != pair[0]) begin
        metric = metric + {1'b0, rail[2:0]};
      end
      result[4 * pair +: 4] = metric;
    end
    return result;
  endfunction

  // symbol metrics to steps
  logic [3:0][7:0]  first_half;
  logic [3:0][15:0] waiting;
  logic [3:0]  symbol_a;
  logic [3:0]  symbol_b;
  logic        write_step;

  assign symbol_a = {metric_hard_i, metric_confidence_i};
  assign symbol_b = {metric_hard_q, metric_confidence_q};
  assign write_step = metric_valid & ~restart[metric_channel] & (metric_position != 3'd3);

  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic first_clock;
    logic waiting_clock;

    clock_gate u_first_gate (
      .clk      (clk),
      .enable   (metric_valid & (metric_position == 3'd3) & (metric_channel == 2'(k))),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(first_clock)
    );

    always_ff @(posedge first_clock) begin
      first_half[k] <= {symbol_b, symbol_a};
    end

    clock_gate u_waiting_gate (
      .clk      (clk),
      .enable   (write_step & (metric_channel == 2'(k))),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(waiting_clock)
    );

    always_ff @(posedge waiting_clock) begin
      if (metric_position == 3'd4) begin
        waiting[k] <= {first_half[k][7:4], symbol_b, first_half[k][3:0], symbol_a};
      end else begin
        waiting[k] <= {4'd0, symbol_b, 4'd0, symbol_a};
      end
    end
  end

  // pair scheduler: a channel is chosen, its rail A step issues in the next cycle and its rail B step in the
  // cycle after, while the next channel is chosen
  logic [3:0][6:0]  step_count;
  logic [3:0]  warm;
  logic [3:0]  candidates;
  logic [1:0]  last_channel;
  logic        pick_valid;
  logic [1:0]  pick_channel;
  logic        chosen_valid;
  logic [1:0]  chosen_channel;
  logic        issue_a;
  logic        chosen_trigger;
  logic        rail_b_turn;
  logic [1:0]  pair_channel;
  logic [6:0]  pair_index;
  logic        pair_trigger;
  logic [15:0] pair_rail_b;

  assign candidates = pending & ~restart;

  always_comb begin
    pick_valid = 1'b0;
    pick_channel = last_channel;
    for (int offset = 4; offset >= 1; offset--) begin
      if (candidates[2'(last_channel + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_channel = last_channel + 2'(offset);
      end
    end
    if (chosen_valid) begin
      pick_valid = 1'b0;
    end
  end

  // branch metrics of every channel in parallel, so the issue only selects
  logic [15:0] rail_a_metrics [4];
  logic [15:0] rail_b_metrics [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rail_a_metrics[k] = pair_metrics(waiting[k][7:0]);
      rail_b_metrics[k] = pair_metrics(waiting[k][15:8]);
    end
  end

  assign issue_a = chosen_valid & ~restart[chosen_channel];
  assign chosen_trigger = (step_count[chosen_channel][BLOCK_BITS-1:0] == BLOCK_BITS'(TRIGGER_PHASE))
                          & (warm[chosen_channel] | (step_count[chosen_channel] == 7'(TRIGGER_STEP)));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset || restart[k]) begin
        pending[k] <= 1'b0;
        warm[k] <= 1'b0;
      end else begin
        if (write_step && metric_channel == 2'(k)) begin
          pending[k] <= 1'b1;
        end else if (issue_a && chosen_channel == 2'(k)) begin
          pending[k] <= 1'b0;
        end
        if (issue_a && chosen_channel == 2'(k) && step_count[k] == 7'(TRIGGER_STEP)) begin
          warm[k] <= 1'b1;
        end
      end
    end
  end

  // step counts
  for (genvar k = 0; k < 4; k++) begin : g_count
    logic count_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (restart[k] | (issue_a & (chosen_channel == 2'(k)))),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset || restart[k]) begin
        step_count[k] <= '0;
      end else begin
        step_count[k] <= step_count[k] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_channel <= '0;
      chosen_valid <= 1'b0;
      chosen_channel <= '0;
      rail_b_turn <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      chosen_valid <= pick_valid;
      if (pick_valid) begin
        last_channel <= pick_channel;
        chosen_channel <= pick_channel;
      end
      rail_b_turn <= issue_a;
      step_valid <= issue_a | (rail_b_turn & ~restart[pair_channel]);
    end
  end

  logic pair_clock;

  clock_gate u_pair_gate (
    .clk      (clk),
    .enable   (issue_a),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_channel <= chosen_channel;
    pair_index <= step_count[chosen_channel];
    pair_trigger <= chosen_trigger;
    pair_rail_b <= rail_b_metrics[chosen_channel];
  end

  // one-hot copy of the context for the wide path metric read
  always_ff @(posedge clk) begin
    if (rail_b_turn) begin
      step_context <= {1'b1, pair_channel};
      step_select <= 8'b1 << {1'b1, pair_channel};
      step_index <= pair_index;
      step_trigger <= pair_trigger;
      step_metrics <= pair_rail_b;
    end else begin
      step_context <= {1'b0, chosen_channel};
      step_select <= 8'b1 << {1'b0, chosen_channel};
      step_index <= step_count[chosen_channel];
      step_trigger <= chosen_trigger;
      step_metrics <= rail_a_metrics[chosen_channel];
    end
  end

  // synthesis translate_off
  bit checks_armed;

  arm_checks u_arm_checks (.clk, .reset, .armed(checks_armed));

  assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(write_step && pending[metric_channel]));
  // synthesis translate_on

endmodule
