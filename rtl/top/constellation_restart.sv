module constellation_restart (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] cfg_enable,
  input  logic [15:0] cfg_qam256,
  output logic [15:0] channel_run
);

  // a channel whose constellation changes is restarted in its bank and MPEG sync as when it is
  // enabled. Its enable stays low for 16 cycles, four slot frames, so that its bank planner sees
  // it low in a read slot after the partition has sent the old stream's last symbol
  logic [15:0] qam256_previous;
  logic [15:0] changed;
  logic [15:0] restarting;
  logic [3:0]  restart_count;

  assign changed = cfg_qam256 ^ qam256_previous;

  logic previous_clock;

  clock_gate u_previous_gate (
    .clk      (clk),
    .enable   (|changed),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    if (reset) begin
      qam256_previous <= '1;
    end else begin
      qam256_previous <= cfg_qam256;
    end
  end

  logic restart_clock;

  clock_gate u_restart_gate (
    .clk      (clk),
    .enable   ((|changed) | (|restarting)),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(restart_clock)
  );

  always_ff @(posedge restart_clock) begin
    if (reset) begin
      restarting <= '0;
      restart_count <= '0;
    end else if (|changed) begin
      restarting <= restarting | changed;
      restart_count <= '0;
    end else begin
      if (restart_count == 4'd15) begin
        restarting <= '0;
      end
      restart_count <= restart_count + 4'd1;
    end
  end

  assign channel_run = cfg_enable & ~(restarting | changed);

endmodule
