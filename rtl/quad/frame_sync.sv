module frame_sync (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  channel_clear,
  input  logic [3:0]  channel_qam256,
  input  logic        group_valid,
  output logic        group_ready,
  input  logic [1:0]  group_channel,
  input  logic [3:0]  group_a,
  input  logic [3:0]  group_b,
  input  logic [29:0] group_uncoded,
  output logic        append_valid,
  output logic [1:0]  append_channel,
  output logic [37:0] append_bits,
  output logic [5:0]  append_count,
  output logic        append_frame_start,
  input  logic        append_done,
  output logic [3:0]  trailer_acquired,
  output logic [3:0]  trailer_checked,
  output logic        trailer_found,
  output logic [3:0]  trailer_control,
  output logic [3:0]  slip_request,
  output logic [3:0]  locked,
  output logic [3:0]  frame_found
);

  localparam logic [27:0] SYNC_64 = 28'hEAB06EC;
  localparam logic [31:0] SYNC_256 = 32'h71E84DD4;

  // frame length in half groups (64-qam) and in groups (256-qam)
  localparam logic [11:0] FRAME_HALVES_64 = 12'd3843;
  localparam logic [11:0] FRAME_GROUPS_256 = 12'd2076;
  localparam logic [11:0] TAIL_START_256 = 12'd2071;

  // search window, one frame length plus one group of checked groups
  localparam logic [11:0] SEARCH_GROUPS_64 = 12'd1923;
  localparam logic [11:0] SEARCH_GROUPS_256 = 12'd2077;

  // groups dropped after a slip or restart before the search looks at them
  localparam logic [5:0] SETTLE_GROUPS = 6'd32;
  localparam logic [5:0] SEARCH_FROM_64 = SETTLE_GROUPS + 6'd1;
  localparam logic [5:0] SEARCH_FROM_256 = SETTLE_GROUPS + 6'd4;

  // per-channel state
  logic [3:0]  missed;
  logic [3:0][11:0] position;
  logic [3:0][31:0] history;
  logic [3:0][5:0]  warmup;

  // group held until its bits are appended
  logic        group_accept;
  logic        held_valid;
  logic [1:0]  held_channel;
  logic [3:0]  held_a;
  logic [3:0]  held_b;
  logic [29:0] held_uncoded;

  logic [27:0] stream_64;
  logic [37:0] stream_256;
  logic [29:0] tail_256;
  logic [7:0]  trailer_256;

  assign group_accept = group_valid & group_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= group_accept & ~channel_clear[group_channel];
    end
  end

  logic held_clock;

  clock_gate u_held_gate (
    .clk      (clk),
    .enable   (group_accept),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (reset) begin
      held_channel <= 2'd0;
    end else begin
      held_channel <= group_channel;
    end
    held_a <= group_a;
    held_b <= group_b;
    held_uncoded <= group_uncoded;
  end

  group_order u_group_order (
    .group_a      (held_a),
    .group_b      (held_b),
    .group_uncoded(held_uncoded),
    .stream_64    (stream_64),
    .stream_256   (stream_256),
    .tail_256     (tail_256),
    .trailer_256  (trailer_256)
  );

  // compare stage
  logic        held_qam256;
  logic        held_locked;
  logic [11:0] held_position;
  logic [31:0] held_history;
  logic [5:0]  held_warmup;
  logic [11:0] position_plus_one;
  logic [11:0] position_plus_two;
  logic [11:0] advance_position;

  assign held_qam256 = channel_qam256[held_channel];
  assign held_locked = locked[held_channel];
  assign held_position = position[held_channel];
  assign held_history = history[held_channel];
  assign held_warmup = warmup[held_channel];
  assign position_plus_one = held_position + 12'd1;
  assign position_plus_two = held_position + 12'd2;

  always_comb begin
    if (!held_locked) begin
      advance_position = position_plus_one;
    end else if (held_qam256) begin
      advance_position = (held_position == FRAME_GROUPS_256 - 12'd1) ? 12'd0 : position_plus_one;
    end else if (held_position == FRAME_HALVES_64 - 12'd2) begin
      advance_position = 12'd0;
    end else if (held_position == FRAME_HALVES_64 - 12'd1) begin
      advance_position = 12'd1;
    end else begin
      advance_position = position_plus_two;
    end
  end

  logic        decide_valid;
  logic        decide_qam256;
  logic        decide_locked;
  logic        decide_missed;
  logic        decide_searchable;
  logic        decide_search_end;
  logic        match_early;
  logic        match_late;
  logic        match_256;
  logic        at_early;
  logic        at_late;
  logic        at_end_256;
  logic        in_tail_256;
  logic        first_half_data;
  logic        second_half_data;
  logic        frame_start_here;
  logic [11:0] decide_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= held_valid & ~channel_clear[held_channel];
    end
  end

  logic decide_clock;

  clock_gate u_decide_gate (
    .clk      (clk),
    .enable   (held_valid),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(decide_clock)
  );

  // trailer candidates: early starts at bit 0 of the previous group, late at bit 14
  always_ff @(posedge decide_clock) begin
    decide_qam256 <= held_qam256;
    decide_locked <= held_locked;
    decide_missed <= missed[held_channel];
    decide_searchable <= held_warmup >= (held_qam256 ? SEARCH_FROM_256 : SEARCH_FROM_64);
    decide_search_end <= held_position == (held_qam256 ? SEARCH_GROUPS_256 : SEARCH_GROUPS_64) - 12'd1;
    match_early <= held_history[27:0] == SYNC_64;
    match_late <= {held_history[13:0], stream_64[27:14]} == SYNC_64;
    match_256 <= held_history == SYNC_256;
    at_early <= held_position == FRAME_HALVES_64 - 12'd1;
    at_late <= held_position == FRAME_HALVES_64 - 12'd2;
    at_end_256 <= held_position == FRAME_GROUPS_256 - 12'd1;
    in_tail_256 <= held_position >= TAIL_START_256;
    first_half_data <= held_position < FRAME_HALVES_64 - 12'd3;
    second_half_data <= (held_position < FRAME_HALVES_64 - 12'd4) | (held_position == FRAME_HALVES_64 - 12'd1);
    frame_start_here <= (held_position == 12'd0) | (held_position == FRAME_HALVES_64 - 12'd1 & ~held_qam256);
    decide_advance <= advance_position;
  end

  // decide stage
  logic       acquire;
  logic       slip;
  logic       check;
  logic       good;
  logic       lose;
  logic       keep_position;
  logic [3:0] control_word;
  logic       take_first_half;
  logic       take_second_half;

  always_comb begin
    acquire = 1'b0;
    slip = 1'b0;
    check = 1'b0;
    good = 1'b0;
    keep_position = 1'b0;
    if (!decide_locked) begin
      if (decide_searchable) begin
        acquire = decide_qam256 ? match_256 : (match_early | match_late);
        slip = ~acquire & decide_search_end;
      end else begin
        keep_position = 1'b1;
      end
    end else if (decide_qam256) begin
      check = at_end_256;
      good = match_256;
    end else begin
      check = at_early | at_late;
      good = (at_early & match_early) | (at_late & match_late);
    end
    lose = check & ~good & decide_missed;
  end

  always_comb begin
    if (decide_qam256) begin
      control_word = trailer_256[7:4];
    end else if (decide_locked ? at_early : match_early) begin
      control_word = stream_64[27:24];
    end else begin
      control_word = stream_64[13:10];
    end
  end

  assign take_first_half = decide_locked & first_half_data;
  assign take_second_half = decide_locked ? (second_half_data & ~lose) : (acquire & match_early);

  logic        decide_live;
  logic        has_data;
  logic [37:0] data_bits;
  logic [5:0]  data_count;
  logic        data_frame_start;

  assign decide_live = decide_valid & ~channel_clear[held_channel];

  always_comb begin
    data_bits = '0;
    data_count = 6'd0;
    data_frame_start = 1'b0;
    if (decide_qam256) begin
      if (in_tail_256) begin
        data_bits = {tail_256, 8'd0};
        data_count = 6'd30;
      end else begin
        data_bits = stream_256;
        data_count = 6'd38;
      end
      data_frame_start = frame_start_here;
    end else if (take_first_half & take_second_half) begin
      data_bits = {stream_64, 10'd0};
      data_count = 6'd28;
      data_frame_start = frame_start_here;
    end else if (take_first_half) begin
      data_bits = {stream_64[27:14], 24'd0};
      data_count = 6'd14;
      data_frame_start = frame_start_here;
    end else begin
      data_bits = {stream_64[13:0], 24'd0};
      data_count = 6'd14;
      data_frame_start = 1'b1;
    end
  end

  assign has_data = decide_locked ? (decide_qam256 | take_first_half | take_second_half) : (acquire & ~decide_qam256 & match_early);

  // events to the control word filters
  always_comb begin
    trailer_acquired = 4'd0;
    trailer_checked = 4'd0;
    trailer_acquired[held_channel] = decide_live & acquire;
    trailer_checked[held_channel] = decide_live & check;
  end

  assign trailer_found = good;
  assign trailer_control = control_word;

  // state update
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset | channel_clear[k]) begin
        locked[k] <= 1'b0;
        missed[k] <= 1'b0;
      end else if (decide_live && held_channel == 2'(k)) begin
        if (acquire) begin
          locked[k] <= 1'b1;
        end else if (lose) begin
          locked[k] <= 1'b0;
        end
        if (acquire) begin
          missed[k] <= 1'b0;
        end else if (check) begin
          missed[k] <= ~good & ~decide_missed;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic channel_live;
    logic history_clock;
    logic position_clock;
    logic warmup_clock;

    assign channel_live = decide_live & (held_channel == 2'(k));

    clock_gate u_history_gate (
      .clk      (clk),
      .enable   (channel_clear[k] | channel_live),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(history_clock)
    );

    always_ff @(posedge history_clock) begin
      if (reset | channel_clear[k]) begin
        history[k] <= 32'd0;
      end else if (decide_qam256) begin
        history[k] <= {history[k][23:0], trailer_256};
      end else begin
        history[k] <= {4'd0, stream_64};
      end
    end

    clock_gate u_position_gate (
      .clk      (clk),
      .enable   (channel_clear[k] | (channel_live & (acquire | slip | lose | ~keep_position))),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(position_clock)
    );

    always_ff @(posedge position_clock) begin
      if (reset | channel_clear[k]) begin
        position[k] <= 12'd0;
      end else if (acquire) begin
        position[k] <= {11'd0, ~decide_qam256 & match_early};
      end else if (slip | lose) begin
        position[k] <= 12'd0;
      end else begin
        position[k] <= decide_advance;
      end
    end

    clock_gate u_warmup_gate (
      .clk      (clk),
      .enable   (channel_clear[k] | (channel_live & (slip | (warmup[k] != SEARCH_FROM_256)))),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(warmup_clock)
    );

    always_ff @(posedge warmup_clock) begin
      if (reset | channel_clear[k]) begin
        warmup[k] <= 6'd0;
      end else if (slip) begin
        warmup[k] <= 6'd0;
      end else begin
        warmup[k] <= warmup[k] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_request <= 4'd0;
      frame_found <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        slip_request[k] <= decide_live & slip & (held_channel == 2'(k));
        frame_found[k] <= decide_live & check & good & (held_channel == 2'(k));
      end
    end
  end

  // append stage
  always_ff @(posedge clk) begin
    if (reset) begin
      append_valid <= 1'b0;
    end else if (decide_live & has_data) begin
      append_valid <= 1'b1;
    end else if (append_done) begin
      append_valid <= 1'b0;
    end
  end

  logic append_clock;

  clock_gate u_append_gate (
    .clk      (clk),
    .enable   (decide_live & has_data),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(append_clock)
  );

  always_ff @(posedge append_clock) begin
    if (reset) begin
      append_channel <= 2'd0;
    end else begin
      append_channel <= held_channel;
    end
    append_bits <= data_bits;
    append_count <= data_count;
    append_frame_start <= data_frame_start;
  end

  // one group in flight, so the per-channel state needs no forwarding
  always_ff @(posedge clk) begin
    if (reset) begin
      group_ready <= 1'b0;
    end else begin
      group_ready <= ~(group_accept | held_valid | decide_valid | (append_valid & ~append_done));
    end
  end

endmodule
