module egress_fifo (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       ts_valid,
  input  logic [3:0] ts_channel,
  input  logic [7:0] ts_data,
  input  logic       ts_sop,
  output logic       ts_ready,
  output logic       fifo_valid,
  output logic [3:0] fifo_channel,
  output logic [7:0] fifo_data,
  output logic       fifo_sop,
  input  logic       fifo_ready
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][12:0] entry;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             stored;
  logic                   push;
  logic                   output_free;
  logic                   take_stored;
  logic                   bypass;
  logic                   store;
  logic [4:0]             next_stored;

  assign push = ts_valid & ts_ready;
  assign output_free = ~fifo_valid | fifo_ready;
  assign take_stored = output_free & (stored != 5'd0);
  assign bypass = output_free & (stored == 5'd0) & push;
  assign store = push & ~bypass;
  assign next_stored = stored + 5'(store) - 5'(take_stored);

  // storage, each entry clocked only when it is written
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [12:0] value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (store && write_pointer == 4'(e)),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {ts_channel, ts_sop, ts_data};
    end

    assign entry[e] = value;
  end

  // pointers and fill level
  logic write_clock;
  logic read_clock;
  logic stored_clock;

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (store),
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
    .enable   (take_stored),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  clock_gate u_stored_gate (
    .clk      (clk),
    .enable   (store | take_stored),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(stored_clock)
  );

  always_ff @(posedge stored_clock) begin
    if (reset) begin
      stored <= '0;
    end else begin
      stored <= next_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ts_ready <= 1'b0;
    end else begin
      ts_ready <= (next_stored != 5'(DEPTH));
    end
  end

  // output registers, on the free clock because they drive the egress port
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_valid <= 1'b0;
    end else if (output_free) begin
      fifo_valid <= take_stored | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      {fifo_channel, fifo_sop, fifo_data} <= '0;
    end else if (take_stored) begin
      {fifo_channel, fifo_sop, fifo_data} <= entry[read_pointer];
    end else if (bypass) begin
      {fifo_channel, fifo_sop, fifo_data} <= {ts_channel, ts_sop, ts_data};
    end
  end

endmodule
