module symbol_pacer_valid (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  symbol_ready,
  input  logic [27:0] head_symbol,
  input  logic [3:0]  head_frame_start,
  input  logic [15:0] head_mode,
  input  logic [27:0] randomizer_mask,
  output logic [3:0]  emit,
  output logic        sym_valid,
  output logic [1:0]  sym_channel,
  output logic [6:0]  sym_data,
  output logic        sym_frame_start,
  output logic [3:0]  sym_mode
);

  logic [3:0] mode;

  symbol_pacer u_pacer (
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
    .sym_mode        (mode)
  );

  assign sym_mode = mode & {4{sym_valid}};

endmodule
