module status_sync (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic [15:0]       frame_locked_core,
  input  logic [15:0]       mpeg_locked_core,
  input  logic [15:0][3:0]  mode_core,
  input  logic [15:0][9:0]  count_increments,
  output logic              take,
  output logic [3:0]        take_channel,
  input  logic              hclk,
  input  logic              ahb_reset,
  output logic [15:0]       status_frame_locked,
  output logic [15:0]       status_mpeg_locked,
  output logic [15:0][3:0]  status_mode,
  output logic [15:0][15:0] count_frames,
  output logic [15:0][15:0] count_slips,
  output logic [15:0][15:0] count_corrected,
  output logic [15:0][15:0] count_failed_blocks,
  output logic [15:0][15:0] count_packets,
  output logic [15:0][15:0] count_packet_errors,
  output logic              status_valid,
  output logic              status_core_reset,
  input  logic [15:0]       counter_clear,
  output logic [15:0]       clear_pending
);

  localparam int WORD_WIDTH = 2 + 4 + 10;

  logic [15:0][WORD_WIDTH-1:0] core_word;
  logic [3:0]                  hold_channel;
  logic [WORD_WIDTH-1:0]       hold_word;
  logic                        request_toggle;
  logic                        acknowledge_toggle;

  for (genvar c = 0; c < 16; c++) begin : g_core_word
    assign core_word[c] = {frame_locked_core[c], mpeg_locked_core[c], mode_core[c], count_increments[c]};
  end

  // clk side, one channel a handshake in turn
  logic acknowledge_sync;
  logic hold_clk;

  sync_2ff u_to_clk (
    .clk     (clk),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_sync)
  );

  assign take = ~core_reset & (request_toggle == acknowledge_sync);

  logic take_clk;

  clock_gate u_take_gate (
    .clk      (clk),
    .enable   (take),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .clk_gated(take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (core_reset) begin
      request_toggle <= 1'b0;
      take_channel <= '0;
    end else begin
      request_toggle <= ~request_toggle;
      take_channel <= take_channel + 4'd1;
    end
  end

  // the holding register stays still until the next take, while hclk reads it. It has no reset, and its gate takes
  // none, so that a core reset cannot move it under a read in flight
  clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (take),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_channel <= take_channel;
    hold_word <= core_word[take_channel];
  end

  // hclk side
  logic       request_sync;
  logic       capture;
  logic       clear;
  logic       first_seen;
  logic [5:0] hold_status;
  logic       add_frames;
  logic       add_slips;
  logic [3:0] add_corrected;
  logic [1:0] add_failed;
  logic       add_packets;
  logic       add_packet_errors;

  sync_2ff #(.WIDTH(2)) u_to_hclk (
    .clk     (hclk),
    .async_in({request_toggle, core_reset}),
    .sync_out({request_sync, status_core_reset})
  );

  // the acknowledge follows every request, so transfers made during an ahb reset are dropped
  always_ff @(posedge hclk) begin
    acknowledge_toggle <= request_sync;
  end

  // the core reset clears the request toggle, and that edge can reach hclk a cycle after the core reset
  // itself. The clk side starts again with a rising edge, so after a core reset only an edge to the
  // expected level is taken as a transfer
  logic request_expected;

  assign capture = ~ahb_reset & (request_sync != acknowledge_toggle) & (request_sync == request_expected);
  assign clear = ahb_reset | status_core_reset;

  always_ff @(posedge hclk) begin
    if (status_core_reset) begin
      request_expected <= 1'b1;
    end else if (ahb_reset) begin
      request_expected <= ~request_sync;
    end else if (capture) begin
      request_expected <= ~request_expected;
    end
  end

  // the transfer is first copied as it is, so that no logic of either domain lies on the crossing
  logic                  arrived;
  logic [3:0]            arrived_channel;
  logic [WORD_WIDTH-1:0] arrived_word;

  always_ff @(posedge hclk) begin
    if (clear) begin
      arrived <= 1'b0;
    end else begin
      arrived <= capture;
    end
  end

  logic arrived_clk;

  clock_gate u_arrived_gate (
    .clk      (hclk),
    .enable   (capture),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(arrived_clk)
  );

  always_ff @(posedge arrived_clk) begin
    arrived_channel <= hold_channel;
    arrived_word <= hold_word;
  end

  assign {hold_status, add_frames, add_slips, add_corrected, add_failed, add_packets, add_packet_errors} = arrived_word;

  // valid once every channel has been copied since the last reset of either domain
  always_ff @(posedge hclk) begin
    if (clear) begin
      first_seen <= 1'b0;
      status_valid <= 1'b0;
    end else if (arrived) begin
      if (arrived_channel == 4'd0) begin
        first_seen <= 1'b1;
      end
      if (arrived_channel == 4'd15 && first_seen) begin
        status_valid <= 1'b1;
      end
    end
  end

  // a counter clear waits for the channel's next transfer, whose increments the counters then restart from
  logic arrived_cleared;

  always_ff @(posedge hclk) begin
    if (clear) begin
      clear_pending <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (counter_clear[c]) begin
          clear_pending[c] <= 1'b1;
        end else if (arrived && arrived_channel == 4'(c)) begin
          clear_pending[c] <= 1'b0;
        end
      end
    end
  end

  assign arrived_cleared = clear_pending[arrived_channel];

  // counters with one adder per kind for all channels and a clock gate per channel
  logic [101:0] next_channel;
  logic [95:0]  kept_counts;

  always_comb begin
    kept_counts = {count_frames[arrived_channel],
                   count_slips[arrived_channel],
                   count_corrected[arrived_channel],
                   count_failed_blocks[arrived_channel],
                   count_packets[arrived_channel],
                   count_packet_errors[arrived_channel]};
    if (arrived_cleared) begin
      kept_counts = '0;
    end
  end

  always_comb begin
    next_channel = {hold_status,
                    kept_counts[95:80] + 16'(add_frames),
                    kept_counts[79:64] + 16'(add_slips),
                    kept_counts[63:48] + 16'(add_corrected),
                    kept_counts[47:32] + 16'(add_failed),
                    kept_counts[31:16] + 16'(add_packets),
                    kept_counts[15:0] + 16'(add_packet_errors)};
    if (clear) begin
      next_channel = '0;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_copy
    logic         copy_clk;
    logic [101:0] copy_word;

    clock_gate u_copy_gate (
      .clk      (hclk),
      .enable   (arrived && arrived_channel == 4'(c)),
      .reset    (clear),
      .scan_en  (scan_en),
      .clk_gated(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_word <= next_channel;
    end

    assign {status_frame_locked[c], status_mpeg_locked[c], status_mode[c],
            count_frames[c], count_slips[c], count_corrected[c],
            count_failed_blocks[c], count_packets[c], count_packet_errors[c]} = copy_word;
  end

endmodule
