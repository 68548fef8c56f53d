module derandomizer (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       advance,
  input  logic       frame_start,
  output logic [6:0] mask
);

  // three GF(128) registers, all ones at each frame start, and the oldest is added to the symbol
  localparam logic [6:0] ALL_ONES = 7'h7F;

  logic [6:0] oldest;
  logic [6:0] middle;
  logic [6:0] newest;
  logic [6:0] oldest_now;
  logic [6:0] middle_now;
  logic [6:0] newest_now;

  function automatic logic [6:0] times_alpha(input logic [6:0] value);
    times_alpha = {value[5:0], 1'b0} ^ (value[6] ? 7'b0001001 : 7'b0000000);
  endfunction

  assign oldest_now = frame_start ? ALL_ONES : oldest;
  assign middle_now = frame_start ? ALL_ONES : middle;
  assign newest_now = frame_start ? ALL_ONES : newest;
  assign mask = oldest_now;

  logic step_clock;

  clock_gate u_step_gate (
    .clk      (clk),
    .enable   (clear | advance),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (reset | clear) begin
      oldest <= ALL_ONES;
      middle <= ALL_ONES;
      newest <= ALL_ONES;
    end else begin
      oldest <= middle_now;
      middle <= newest_now ^ oldest_now;
      newest <= times_alpha(times_alpha(times_alpha(oldest_now)));
    end
  end

endmodule
