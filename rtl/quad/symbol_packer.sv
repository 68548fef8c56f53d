module symbol_packer
  import gunnel_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  channel_clear,
  input  logic [15:0] channel_mode,
  input  logic        append_valid,
  input  logic [1:0]  append_channel,
  input  logic [37:0] append_bits,
  input  logic [5:0]  append_count,
  input  logic        append_frame_start,
  output logic        append_done,
  input  logic [3:0]  emit,
  output logic [3:0]  symbol_ready,
  output logic [27:0] head_symbol,
  output logic [3:0]  head_frame_start,
  output logic [15:0] head_mode
);

  // one group of 38 bits on top of an unfinished symbol
  localparam int CAPACITY = 44;

  logic [3:0][CAPACITY-1:0] buffer;
  logic [3:0][5:0]          fill;
  logic [3:0]          start_pending;
  logic [3:0][3:0]          frame_mode;

  // room for the group, and a frame start waits for an empty buffer so that it is the next symbol out
  logic [5:0]          append_fill;
  logic [6:0]          fill_after;
  logic                room;
  logic [CAPACITY-1:0] append_shifted;
  logic                append_take;

  assign append_fill = fill[append_channel];
  assign fill_after = {1'b0, append_fill} + {1'b0, append_count};
  assign room = (fill_after <= 7'(CAPACITY)) & (~append_frame_start | (append_fill == 6'd0));
  assign append_take = append_valid & room & ~emit[append_channel] & ~channel_clear[append_channel];
  assign append_done = append_take | (append_valid & channel_clear[append_channel]);
  assign append_shifted = {append_bits, 6'd0} >> append_fill;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset | channel_clear[k]) begin
        start_pending[k] <= 1'b0;
      end else if (emit[k]) begin
        start_pending[k] <= 1'b0;
      end else if (append_take && append_channel == 2'(k)) begin
        if (append_frame_start) begin
          start_pending[k] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic channel_append;
    logic buffer_clock;
    logic mode_clock;

    assign channel_append = append_take & (append_channel == 2'(k));

    clock_gate u_buffer_gate (
      .clk      (clk),
      .enable   (channel_clear[k] | emit[k] | channel_append),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      if (reset | channel_clear[k]) begin
        buffer[k] <= '0;
        fill[k] <= 6'd0;
      end else if (emit[k]) begin
        buffer[k] <= buffer[k] << 7;
        fill[k] <= fill[k] - 6'd7;
      end else begin
        buffer[k] <= buffer[k] | append_shifted;
        fill[k] <= fill_after[5:0];
      end
    end

    clock_gate u_mode_gate (
      .clk      (clk),
      .enable   (channel_clear[k] | (~emit[k] & channel_append & append_frame_start)),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(mode_clock)
    );

    always_ff @(posedge mode_clock) begin
      if (reset | channel_clear[k]) begin
        frame_mode[k] <= MODE_128_1;
      end else begin
        frame_mode[k] <= channel_mode[4 * k +: 4];
      end
    end
  end

  // synthesis translate_off
  bit checks_armed;

  arm_checks u_arm_checks (.clk, .reset, .armed(checks_armed));

  // frames hold whole symbols, so a frame start never finds a partial symbol ahead of it
  assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) append_valid & append_frame_start |-> (append_fill % 6'd7) == 6'd0);
  // synthesis translate_on

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      symbol_ready[k] = (fill[k] >= 6'd7) & ~channel_clear[k];
      head_symbol[7 * k +: 7] = buffer[k][CAPACITY-1 -: 7];
      head_frame_start[k] = start_pending[k];
      head_mode[4 * k +: 4] = frame_mode[k];
    end
  end

endmodule
