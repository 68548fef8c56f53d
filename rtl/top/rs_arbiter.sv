module rs_arbiter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] block_ready,
  input  logic        enable,
  output logic        block_read_start,
  output logic [3:0]  block_read_channel
);

  // The pointer visits one channel a cycle while a read may start and moves
  // past a granted channel. A channel just read is therefore looked at again
  // no sooner than 15 cycles after its last word, by when its ready bit has
  // followed the release.
  logic [15:0] ready;
  logic [3:0]  pointer;
  logic        searching;
  logic        grant;

  assign searching = enable & ~block_read_start;
  assign grant = searching & ready[pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
      block_read_start <= 1'b0;
    end else begin
      ready <= block_ready;
      block_read_start <= grant;
    end
  end

  // pointer and granted channel
  logic pointer_clock;
  logic channel_clock;

  clock_gate u_pointer_gate (
    .clk      (clk),
    .enable   (searching),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(pointer_clock)
  );

  clock_gate u_channel_gate (
    .clk      (clk),
    .enable   (grant),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(channel_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (reset) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 4'd1;
    end
  end

  always_ff @(posedge channel_clock) begin
    if (reset) begin
      block_read_channel <= '0;
    end else begin
      block_read_channel <= pointer;
    end
  end

endmodule
