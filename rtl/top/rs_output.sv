module rs_output (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            start,
  input  logic            slot,
  input  logic [3:0]      channel,
  input  logic            failed,
  input  logic [2:0]      error_valid,
  input  logic [2:0][6:0] error_position,
  input  logic [2:0][6:0] error_value,
  output logic            read_enable,
  output logic            read_slot,
  output logic [4:0]      read_word,
  input  logic            read_valid,
  input  logic [34:0]     read_data,
  output logic            active,
  output logic            done,
  output logic            rs_valid,
  input  logic            rs_ready,
  output logic [3:0]      rs_channel,
  output logic [6:0]      rs_data,
  output logic            rs_block_first,
  output logic            rs_block_failed
);

  // block being delivered
  logic       block_slot;
  logic [3:0] block_channel;
  logic       block_failed;
  logic [6:0] symbol_index;
  logic [2:0] symbol_in_word;

  // word queue of two entries, refilled from the buffer ahead of use
  // each entry is clocked by its own gate
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][34:0] queue;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]       queue_count;
  logic [1:0]       in_flight;
  logic             push;
  logic             pop;
  logic             take;
  logic             last_symbol;

  assign take = active & (queue_count != 2'd0) & (~rs_valid | rs_ready);
  assign last_symbol = (symbol_index == 7'd121);
  assign done = take & last_symbol;
  assign read_slot = block_slot;
  assign pop = take & ((symbol_in_word == 3'd4) | last_symbol);
  assign push = read_valid;
  assign read_enable = active & (read_word != 5'd25) & ({1'b0, queue_count} + {1'b0, in_flight} < 3'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      in_flight <= '0;
      queue_count <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (take & last_symbol) begin
        active <= 1'b0;
      end
      in_flight <= in_flight + {1'b0, read_enable} - {1'b0, push};
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // buffer read address
  logic read_word_clock;

  clock_gate u_read_word_gate (
    .clk      (clk),
    .enable   (start | read_enable),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(read_word_clock)
  );

  always_ff @(posedge read_word_clock) begin
    if (reset | start) begin
      read_word <= '0;
    end else begin
      read_word <= read_word + 5'd1;
    end
  end

  // symbol position, stepped by each symbol taken
  logic symbol_clock;

  clock_gate u_symbol_gate (
    .clk      (clk),
    .enable   (start | take),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    if (reset | start) begin
      symbol_index <= '0;
      symbol_in_word <= '0;
    end else begin
      symbol_index <= symbol_index + 7'd1;
      symbol_in_word <= (symbol_in_word == 3'd4) ? 3'd0 : (symbol_in_word + 3'd1);
    end
  end

  // block details
  logic block_clock;

  clock_gate u_block_gate (
    .clk      (clk),
    .enable   (start),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(block_clock)
  );

  always_ff @(posedge block_clock) begin
    block_slot <= slot;
    block_channel <= channel;
    block_failed <= failed;
  end

  // queue entries
  logic queue_head_load;
  logic queue_tail_load;
  logic queue_head_clock;
  logic queue_tail_clock;

  assign queue_head_load = pop | (push & (queue_count == 2'd0));
  assign queue_tail_load = (push & (queue_count == 2'd1) & ~pop) | (push & (queue_count == 2'd2));

  clock_gate u_queue_head_gate (
    .clk      (clk),
    .enable   (queue_head_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(queue_head_clock)
  );

  clock_gate u_queue_tail_gate (
    .clk      (clk),
    .enable   (queue_tail_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(queue_tail_clock)
  );

  always_ff @(posedge queue_head_clock) begin
    if (pop) begin
      queue[0] <= (push & (queue_count == 2'd1)) ? read_data : queue[1];
    end else begin
      queue[0] <= read_data;
    end
  end

  always_ff @(posedge queue_tail_clock) begin
    queue[1] <= read_data;
  end

  // correction of the current symbol
  logic [6:0] symbol;
  logic [6:0] correction;

  always_comb begin
    symbol = queue[0][6:0];
    for (int k = 1; k < 5; k++) begin
      if (symbol_in_word == 3'(k)) begin
        symbol = queue[0][7 * k +: 7];
      end
    end
  end

  always_comb begin
    correction = '0;
    for (int i = 0; i < 3; i++) begin
      if (error_valid[i] & (error_position[i] == symbol_index)) begin
        correction = correction ^ error_value[i];
      end
    end
    if (block_failed) begin
      correction = '0;
    end
  end

  // output register
  logic output_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      rs_valid <= 1'b0;
    end else if (take) begin
      rs_valid <= 1'b1;
    end else if (rs_ready) begin
      rs_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (take),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      rs_channel <= '0;
      rs_data <= '0;
      rs_block_first <= 1'b0;
      rs_block_failed <= 1'b0;
    end else begin
      rs_channel <= block_channel;
      rs_data <= symbol ^ correction;
      rs_block_first <= (symbol_index == 7'd0);
      rs_block_failed <= block_failed;
    end
  end

endmodule
