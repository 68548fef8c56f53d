module quad_framer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  cfg_enable,
  input  logic [3:0]  cfg_qam256,
  input  logic        group_valid,
  output logic        group_ready,
  input  logic [1:0]  group_channel,
  input  logic [3:0]  group_a,
  input  logic [3:0]  group_b,
  input  logic [29:0] group_uncoded,
  output logic [3:0]  slip_request,
  output logic        sym_valid,
  output logic [1:0]  sym_channel,
  output logic [6:0]  sym_data,
  output logic        sym_frame_start,
  output logic [3:0]  sym_mode,
  output logic [3:0]  stat_locked,
  output logic [3:0]  stat_slip,
  output logic [3:0]  stat_frame
);

  // a settings change restarts the channel, and a disabled channel is held cleared
  logic [3:0] config_enable;
  logic [3:0] config_qam256;
  logic [3:0] channel_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_enable <= 4'd0;
      config_qam256 <= 4'd0;
      channel_clear <= 4'hF;
    end else begin
      config_enable <= cfg_enable;
      config_qam256 <= cfg_qam256;
      channel_clear <= ~cfg_enable | (cfg_enable ^ config_enable) | (cfg_qam256 ^ config_qam256);
    end
  end

  // frame sync
  logic        append_valid;
  logic [1:0]  append_channel;
  logic [37:0] append_bits;
  logic [5:0]  append_count;
  logic        append_frame_start;
  logic        append_done;
  logic [3:0]  trailer_acquired;
  logic [3:0]  trailer_checked;
  logic        trailer_found;
  logic [3:0]  trailer_control;

  frame_sync u_frame_sync (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .channel_clear     (channel_clear),
    .channel_qam256    (config_qam256),
    .group_valid       (group_valid),
    .group_ready       (group_ready),
    .group_channel     (group_channel),
    .group_a           (group_a),
    .group_b           (group_b),
    .group_uncoded     (group_uncoded),
    .append_valid      (append_valid),
    .append_channel    (append_channel),
    .append_bits       (append_bits),
    .append_count      (append_count),
    .append_frame_start(append_frame_start),
    .append_done       (append_done),
    .trailer_acquired  (trailer_acquired),
    .trailer_checked   (trailer_checked),
    .trailer_found     (trailer_found),
    .trailer_control   (trailer_control),
    .slip_request      (slip_request),
    .locked            (stat_locked),
    .frame_found       (stat_frame)
  );

  assign stat_slip = slip_request;

  // control word per channel
  logic [15:0] channel_mode;

  for (genvar k = 0; k < 4; k++) begin : g_control
    control_filter u_control_filter (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .clear   (channel_clear[k]),
      .acquired(trailer_acquired[k]),
      .checked (trailer_checked[k]),
      .found   (trailer_found),
      .control (trailer_control),
      .mode    (channel_mode[4 * k +: 4])
    );
  end

  // bit buffers and output
  logic [3:0]  emit;
  logic [3:0]  symbol_ready;
  logic [27:0] head_symbol;
  logic [3:0]  head_frame_start;
  logic [15:0] head_mode;
  logic [27:0] randomizer_mask;

  symbol_packer u_symbol_packer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .channel_clear     (channel_clear),
    .channel_mode      (channel_mode),
    .append_valid      (append_valid),
    .append_channel    (append_channel),
    .append_bits       (append_bits),
    .append_count      (append_count),
    .append_frame_start(append_frame_start),
    .append_done       (append_done),
    .emit              (emit),
    .symbol_ready      (symbol_ready),
    .head_symbol       (head_symbol),
    .head_frame_start  (head_frame_start),
    .head_mode         (head_mode)
  );

  for (genvar k = 0; k < 4; k++) begin : g_derandomizer
    derandomizer u_derandomizer (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .clear      (channel_clear[k]),
      .advance    (emit[k]),
      .frame_start(head_frame_start[k]),
      .mask       (randomizer_mask[7 * k +: 7])
    );
  end

  symbol_pacer u_symbol_pacer (
    .clk             (clk),
    .reset           (reset),
    .symbol_ready    (symbol_ready),
    .head_symbol     (head_symbol),
    .head_frame_start(head_frame_start),
    .head_mode       (head_mode),
    .randomizer_mask (randomizer_mask),
    .emit            (emit),
    .sym_valid       (sym_valid),
    .sym_channel     (sym_channel),
    .sym_data        (sym_data),
    .sym_frame_start (sym_frame_start),
    .sym_mode        (sym_mode)
  );

endmodule
