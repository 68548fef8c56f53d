module quad_ingress
  import gunnel_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [1:0] quad_id,
  input  logic       in_valid,
  input  logic [9:0] in_soft_i,
  input  logic [9:0] in_soft_q,
  input  logic [3:0] in_channel,
  output logic       in_ready,
  output logic       in_room,
  input  logic [3:0] in_peer_room,
  input  logic       in_hold,
  input  logic [3:0] channel_enable,
  input  logic [3:0] channel_qam256,
  input  logic [3:0] restart,
  input  logic [3:0] realign,
  input  logic [3:0] channel_busy,
  input  logic [3:0] release_block,
  output logic       issue_valid,
  output logic [1:0] issue_channel,
  output logic [9:0] issue_soft_i,
  output logic [9:0] issue_soft_q,
  output logic       issue_qam256,
  output logic [2:0] issue_position,
  output logic [6:0] issue_index
);

  localparam int FIFO_DEPTH = 8;
  localparam int ROOM_FREE = 5;
  localparam int BLOCK_SYMBOLS = DECODE_BLOCK * 5 / 4;
  localparam int REGION_SYMBOLS = 128;

  // the traceback keeps one waiting block a channel, so a channel must not complete the window of its next
  // block before the block ahead is released; below a depth of 40 this binds before the region is full
  localparam int NEXT_TRIGGER_SYMBOLS = (TRACEBACK_DEPTH + 2 * DECODE_BLOCK) * 5 / 4;
  localparam int ISSUE_LIMIT = NEXT_TRIGGER_SYMBOLS <= REGION_SYMBOLS ? NEXT_TRIGGER_SYMBOLS - 1 : REGION_SYMBOLS;

  // pin register, with the partition number registered from its tie so that the port sees one load
  logic [1:0] quad_id_held;
  logic       ready_copy;
  logic       pin_valid;
  logic       pin_ready;
  logic [9:0] pin_soft_i;
  logic [9:0] pin_soft_q;
  logic [3:0] pin_channel;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      pin_ready <= ready_copy;
    end
  end

  always_ff @(posedge clk) begin
    quad_id_held <= quad_id;
    pin_soft_i <= in_soft_i;
    pin_soft_q <= in_soft_q;
    pin_channel <= in_channel;
  end

  // push only what was offered while this copy of ready was high
  logic push;

  assign push = pin_valid & pin_ready & (pin_channel[3:2] == quad_id_held) & channel_enable[pin_channel[1:0]];

  // symbol fifo
  logic [FIFO_DEPTH-1:0][21:0] fifo_entry;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [7:0]  read_select;
  logic [3:0]  fifo_count;
  logic        pop;

  // each entry clocked only when it is written
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push & (write_pointer[2:0] == 3'(i))),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fifo_entry[i] <= {pin_channel[1:0], pin_soft_i, pin_soft_q};
    end
  end

  // pointers
  logic write_clock;
  logic read_clock;

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (push),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (pop),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_pointer <= '0;
      read_select <= 8'd1;
    end else begin
      read_pointer <= read_pointer + 4'd1;
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  assign fifo_count = write_pointer - read_pointer;

  // ready and room, the port registers driving only their pins and ready_copy the pin stage
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
      ready_copy <= 1'b0;
      in_room <= 1'b0;
    end else begin
      in_ready <= ~in_hold & (&in_peer_room);
      ready_copy <= ~in_hold & (&in_peer_room);
      in_room <= fifo_count <= 4'(FIFO_DEPTH - ROOM_FREE);
    end
  end

  // per channel issue state
  logic [2:0] position [4];
  logic [3:0] started;
  logic [3:0][7:0] occupancy;
  logic [3:0][6:0] symbol_index;

  logic [21:0] head;
  logic        head_valid;
  logic [1:0]  head_channel;
  logic        aligned;
  logic        discard;
  logic        accept;
  logic        issue;
  logic [3:0]  busy;

  // the head is selected by a one-hot copy of the read pointer, which is on the pop path
  always_comb begin
    head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head = head | (fifo_entry[i] & {22{read_select[i]}});
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_channel = head[21:20];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      busy[k] = channel_busy[k] | (issue_valid & (issue_channel == 2'(k)));
    end
  end

  // symbols are discarded until a channel sees its first group position after a restart
  assign aligned = started[head_channel] | (position[head_channel] == 3'd0);
  assign discard = ~channel_enable[head_channel] | ~aligned;
  assign accept = ~busy[head_channel] & (occupancy[head_channel] < 8'(ISSUE_LIMIT));
  assign pop = head_valid & ~restart[head_channel] & (discard | accept);
  assign issue = pop & ~discard;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset) begin
        position[k] <= '0;
        started[k] <= 1'b0;
      end else if (restart[k]) begin
        started[k] <= 1'b0;
        if (!realign[k]) begin
          position[k] <= '0;
        end else if (position[k] == 3'd0) begin
          position[k] <= 3'd4;
        end else begin
          position[k] <= position[k] - 3'd1;
        end
      end else begin
        if (pop && head_channel == 2'(k)) begin
          position[k] <= (position[k] == 3'd4) ? 3'd0 : position[k] + 3'd1;
        end
        if (issue && head_channel == 2'(k)) begin
          started[k] <= 1'b1;
        end
      end
    end
  end

  // Occupancy and symbol index count from the issue register. The channel is busy while its symbol sits there,
  // so no decision sees a stale count.
  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic issued;
    logic occupancy_clock;
    logic index_clock;

    assign issued = issue_valid & (issue_channel == 2'(k));

    clock_gate u_occupancy_gate (
      .clk      (clk),
      .enable   (restart[k] | issued | release_block[k]),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(occupancy_clock)
    );

    always_ff @(posedge occupancy_clock) begin
      if (reset || restart[k]) begin
        occupancy[k] <= '0;
      end else begin
        occupancy[k] <= occupancy[k] + {7'd0, issued} - (release_block[k] ? 8'(BLOCK_SYMBOLS) : 8'd0);
      end
    end

    clock_gate u_index_gate (
      .clk      (clk),
      .enable   (restart[k] | issued),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(index_clock)
    );

    always_ff @(posedge index_clock) begin
      if (reset || restart[k]) begin
        symbol_index[k] <= '0;
      end else begin
        symbol_index[k] <= symbol_index[k] + 7'd1;
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  // the data follows the fifo head, and issue_valid marks the cycles that count
  always_ff @(posedge clk) begin
    issue_channel <= head_channel;
    issue_soft_i <= head[19:10];
    issue_soft_q <= head[9:0];
    issue_qam256 <= channel_qam256[head_channel];
    issue_position <= position[head_channel];
    issue_index <= symbol_index[head_channel];
  end

  // synthesis translate_off
  bit checks_armed;

  arm_checks u_arm_checks (.clk, .reset, .armed(checks_armed));

  assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(push && fifo_count == 4'(FIFO_DEPTH)));
  for (genvar k = 0; k < 4; k++) begin : g_region_check
    assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) occupancy[k] <= 8'(ISSUE_LIMIT));
  end
  // synthesis translate_on

endmodule
