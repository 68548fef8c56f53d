module status_counters (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic [15:0]       frame_pulse,
  input  logic [15:0]       slip_pulse,
  input  logic              corrected_valid,
  input  logic [3:0]        corrected_channel,
  input  logic [1:0]        corrected_count,
  input  logic              failed_valid,
  input  logic [3:0]        failed_channel,
  input  logic              packet_valid,
  input  logic [3:0]        packet_channel,
  input  logic              packet_error,
  input  logic              take,
  input  logic [3:0]        take_channel,
  output logic [15:0][9:0]  count_increments
);

  // event registers
  logic              corrected_add;
  logic [3:0]        corrected_add_channel;
  logic [1:0]        corrected_add_amount;
  logic              failed_add;
  logic [3:0]        failed_add_channel;
  logic              packet_add;
  logic              packet_error_add;
  logic [3:0]        packet_add_channel;
  logic [15:0]       frame_add;
  logic [15:0]       slip_add;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      corrected_add <= 1'b0;
      failed_add <= 1'b0;
      packet_add <= 1'b0;
      packet_error_add <= 1'b0;
      frame_add <= '0;
      slip_add <= '0;
    end else begin
      corrected_add <= corrected_valid & (corrected_count != 2'd0);
      failed_add <= failed_valid;
      packet_add <= packet_valid;
      packet_error_add <= packet_valid & packet_error;
      frame_add <= frame_pulse;
      slip_add <= slip_pulse;
    end
  end

  always_ff @(posedge clk) begin
    corrected_add_channel <= corrected_channel;
    corrected_add_amount <= corrected_count;
    failed_add_channel <= failed_channel;
    packet_add_channel <= packet_channel;
  end

  // events of each channel since its last take, saturating at counts that one turn of the status
  // handshake never reaches
  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic       frames;
    logic       slips;
    logic [3:0] corrected;
    logic [1:0] failed;
    logic       packets;
    logic       packet_errors;
    logic       taken;
    logic [3:0] corrected_kept;
    logic [1:0] corrected_in;
    logic [4:0] corrected_sum;
    logic [1:0] failed_kept;
    logic       failed_in;
    logic       corrected_clock;

    assign taken = take & (take_channel == 4'(c));
    assign corrected_kept = taken ? 4'd0 : corrected;
    assign corrected_in = (corrected_add && corrected_add_channel == 4'(c)) ? corrected_add_amount : 2'd0;
    assign corrected_sum = 5'(corrected_kept) + 5'(corrected_in);
    assign failed_kept = taken ? 2'd0 : failed;
    assign failed_in = failed_add & (failed_add_channel == 4'(c));

    clock_gate u_corrected_gate (
      .clk      (clk),
      .enable   (taken | (corrected_add && corrected_add_channel == 4'(c))),
      .reset    (core_reset),
      .scan_en  (scan_en),
      .clk_gated(corrected_clock)
    );

    always_ff @(posedge corrected_clock) begin
      if (core_reset) begin
        corrected <= '0;
      end else begin
        corrected <= corrected_sum[4] ? 4'd15 : corrected_sum[3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        frames <= 1'b0;
        slips <= 1'b0;
        failed <= '0;
        packets <= 1'b0;
        packet_errors <= 1'b0;
      end else begin
        frames <= (frames & ~taken) | frame_add[c];
        slips <= (slips & ~taken) | slip_add[c];
        failed <= (failed_kept == 2'd3) ? 2'd3 : failed_kept + 2'(failed_in);
        packets <= (packets & ~taken) | (packet_add & (packet_add_channel == 4'(c)));
        packet_errors <= (packet_errors & ~taken) | (packet_error_add & (packet_add_channel == 4'(c)));
      end
    end

    assign count_increments[c] = {frames, slips, corrected, failed, packets, packet_errors};
  end

endmodule
