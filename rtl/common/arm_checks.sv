module arm_checks (
  input  logic clk,
  input  logic reset,
  output bit   armed
);

  // a simulation may start from any register state, so the checks wait for the first reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign armed = reset_seen;

endmodule
