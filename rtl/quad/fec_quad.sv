module fec_quad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] quad_id,
  input  logic       in_valid,
  input  logic [9:0] in_soft_i,
  input  logic [9:0] in_soft_q,
  input  logic [3:0] in_channel,
  output logic       in_ready,
  output logic       in_room,
  input  logic [3:0] in_peer_room,
  input  logic       in_hold,
  output logic       sym_valid,
  output logic [1:0] sym_channel,
  output logic [6:0] sym_data,
  output logic       sym_frame_start,
  output logic [3:0] sym_mode,
  input  logic [3:0] cfg_enable,
  input  logic [3:0] cfg_qam256,
  output logic [3:0] stat_locked,
  output logic [3:0] stat_slip,
  output logic [3:0] stat_frame,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // local reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // settings pin registers
  logic [3:0] channel_enable;
  logic [3:0] channel_qam256;

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_enable <= '0;
      channel_qam256 <= '0;
    end else begin
      channel_enable <= cfg_enable;
      channel_qam256 <= cfg_qam256;
    end
  end

  // channel restarts
  logic [3:0] slip_request;
  logic [3:0] restart;
  logic [3:0] realign;

  channel_restart u_restart (
    .clk           (clk),
    .reset         (reset),
    .channel_enable(channel_enable),
    .channel_qam256(channel_qam256),
    .slip_request  (slip_request),
    .restart       (restart),
    .realign       (realign)
  );

  // ingress
  logic       issue_valid;
  logic [1:0] issue_channel;
  logic [9:0] issue_soft_i;
  logic [9:0] issue_soft_q;
  logic       issue_qam256;
  logic [2:0] issue_position;
  logic [6:0] issue_index;
  logic [3:0] metric_busy;
  logic [3:0] step_pending;
  logic [3:0] release_block;

  quad_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .quad_id       (quad_id),
    .in_valid      (in_valid),
    .in_soft_i     (in_soft_i),
    .in_soft_q     (in_soft_q),
    .in_channel    (in_channel),
    .in_ready      (in_ready),
    .in_room       (in_room),
    .in_peer_room  (in_peer_room),
    .in_hold       (in_hold),
    .channel_enable(channel_enable),
    .channel_qam256(channel_qam256),
    .restart       (restart),
    .realign       (realign),
    .channel_busy  (metric_busy | step_pending),
    .release_block (release_block),
    .issue_valid   (issue_valid),
    .issue_channel (issue_channel),
    .issue_soft_i  (issue_soft_i),
    .issue_soft_q  (issue_soft_q),
    .issue_qam256  (issue_qam256),
    .issue_position(issue_position),
    .issue_index   (issue_index)
  );

  // branch metrics
  logic        metric_valid;
  logic [1:0]  metric_channel;
  logic [2:0]  metric_position;
  logic [6:0]  metric_index;
  logic        metric_hard_i;
  logic [2:0]  metric_confidence_i;
  logic        metric_hard_q;
  logic [2:0]  metric_confidence_q;
  logic [15:0] metric_levels;

  branch_metrics u_metrics (
    .clk                (clk),
    .reset              (reset),
    .restart            (restart),
    .issue_valid        (issue_valid),
    .issue_channel      (issue_channel),
    .issue_soft_i       (issue_soft_i),
    .issue_soft_q       (issue_soft_q),
    .issue_qam256       (issue_qam256),
    .issue_position     (issue_position),
    .issue_index        (issue_index),
    .metric_valid       (metric_valid),
    .metric_channel     (metric_channel),
    .metric_position    (metric_position),
    .metric_index       (metric_index),
    .metric_hard_i      (metric_hard_i),
    .metric_confidence_i(metric_confidence_i),
    .metric_hard_q      (metric_hard_q),
    .metric_confidence_q(metric_confidence_q),
    .metric_levels      (metric_levels),
    .busy               (metric_busy)
  );

  // depuncture and step scheduling
  logic        step_valid;
  logic [2:0]  step_context;
  logic [7:0]  step_select;
  logic [6:0]  step_index;
  logic        step_trigger;
  logic [15:0] step_metrics;

  depuncture u_depuncture (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .restart            (restart),
    .metric_valid       (metric_valid),
    .metric_channel     (metric_channel),
    .metric_position    (metric_position),
    .metric_hard_i      (metric_hard_i),
    .metric_confidence_i(metric_confidence_i),
    .metric_hard_q      (metric_hard_q),
    .metric_confidence_q(metric_confidence_q),
    .pending            (step_pending),
    .step_valid         (step_valid),
    .step_context       (step_context),
    .step_select        (step_select),
    .step_index         (step_index),
    .step_trigger       (step_trigger),
    .step_metrics       (step_metrics)
  );

  // add, compare, select
  logic         decision_valid;
  logic         decision_rail;
  logic [6:0]   decision_address;
  logic [63:0]  decision_word;
  logic         sample_valid;
  logic [2:0]   sample_context;
  logic [127:0] sample_metrics;

  acs_unit u_acs (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .restart         (restart),
    .step_valid      (step_valid),
    .step_context    (step_context),
    .step_select     (step_select),
    .step_index      (step_index),
    .step_trigger    (step_trigger),
    .step_metrics    (step_metrics),
    .decision_valid  (decision_valid),
    .decision_rail   (decision_rail),
    .decision_address(decision_address),
    .decision_word   (decision_word),
    .sample_valid    (sample_valid),
    .sample_context  (sample_context),
    .sample_metrics  (sample_metrics)
  );

  logic       best_valid;
  logic [2:0] best_context;
  logic [3:0] best_state_value;

  best_state u_best (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .restart       (restart),
    .sample_valid  (sample_valid),
    .sample_context(sample_context),
    .sample_metrics(sample_metrics),
    .best_valid    (best_valid),
    .best_context  (best_context),
    .best_state    (best_state_value)
  );

  // traceback
  logic        block_valid;
  logic [1:0]  block_channel;
  logic [23:0] block_group;
  logic        group_taken;

  traceback u_traceback (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .restart         (restart),
    .decision_valid  (decision_valid),
    .decision_rail   (decision_rail),
    .decision_address(decision_address),
    .decision_word   (decision_word),
    .best_valid      (best_valid),
    .best_context    (best_context),
    .best_state      (best_state_value),
    .block_valid     (block_valid),
    .block_channel   (block_channel),
    .block_group     (block_group),
    .group_taken     (group_taken)
  );

  // uncoded bits and trellis groups
  logic        group_valid;
  logic        group_ready;
  logic [1:0]  group_channel;
  logic [3:0]  group_a;
  logic [3:0]  group_b;
  logic [29:0] group_uncoded;

  uncoded_bits u_uncoded (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .restart       (restart),
    .channel_qam256(channel_qam256),
    .metric_valid  (metric_valid),
    .metric_channel(metric_channel),
    .metric_index  (metric_index),
    .metric_levels (metric_levels),
    .block_valid   (block_valid),
    .block_channel (block_channel),
    .block_group   (block_group),
    .group_taken   (group_taken),
    .release_block (release_block),
    .group_valid   (group_valid),
    .group_ready   (group_ready),
    .group_channel (group_channel),
    .group_a       (group_a),
    .group_b       (group_b),
    .group_uncoded (group_uncoded)
  );

  // frame sync, derandomizer and symbol output
  quad_framer u_framer (.clk, .reset, .scan_en, .cfg_enable, .cfg_qam256, .group_valid, .group_ready, .group_channel, .group_a,
    .group_b, .group_uncoded, .slip_request, .sym_valid, .sym_channel, .sym_data, .sym_frame_start, .sym_mode,
    .stat_locked, .stat_slip, .stat_frame);

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
