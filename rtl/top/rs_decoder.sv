module rs_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] block_ready,
  output logic        block_read_start,
  output logic [3:0]  block_read_channel,
  input  logic        block_word_valid,
  input  logic [34:0] block_word,
  input  logic        block_word_last,
  output logic        rs_valid,
  input  logic        rs_ready,
  output logic [3:0]  rs_channel,
  output logic [6:0]  rs_data,
  output logic        rs_block_first,
  output logic        rs_block_failed,
  output logic        stat_corrected_valid,
  output logic [3:0]  stat_corrected_channel,
  output logic [1:0]  stat_corrected_count,
  output logic        stat_failed_valid,
  output logic [3:0]  stat_failed_channel
);

  // input register
  logic        word_valid;
  logic        word_last;
  logic [34:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= block_word_valid;
      word_last <= block_word_valid & block_word_last;
    end
  end

  always_ff @(posedge clk) begin
    word <= block_word;
  end

  // block flow between the stages
  logic       reading;
  logic       syndrome_ready;
  logic [1:0] blocks_held;
  logic       write_slot;
  logic [4:0] write_word;
  logic [3:0] read_channel;
  logic [3:0] key_channel;
  logic [3:0] search_channel;
  logic       output_slot;
  logic       read_enable;
  logic       solver_start;
  logic       search_start;
  logic       output_start;
  logic       solver_busy;
  logic       key_valid;
  logic       search_busy;
  logic       search_valid;
  logic       output_active;
  logic       output_done;

  // A read starts only when a buffer slot is free and the syndrome registers
  // are no longer needed by the solver.
  assign read_enable = ~reading & ~syndrome_ready & ~solver_busy & (blocks_held != 2'd2);
  assign solver_start = syndrome_ready & ~solver_busy & ~key_valid;
  assign search_start = key_valid & ~search_busy & ~search_valid;
  assign output_start = search_valid & ~output_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      syndrome_ready <= 1'b0;
      blocks_held <= '0;
      write_slot <= 1'b0;
      output_slot <= 1'b0;
    end else begin
      if (block_read_start) begin
        reading <= 1'b1;
      end
      if (word_last) begin
        reading <= 1'b0;
        syndrome_ready <= 1'b1;
        write_slot <= ~write_slot;
      end else if (solver_start) begin
        syndrome_ready <= 1'b0;
      end
      blocks_held <= blocks_held + {1'b0, block_read_start} - {1'b0, output_done};
      if (output_done) begin
        output_slot <= ~output_slot;
      end
    end
  end

  // buffer write address
  logic write_word_clock;

  clock_gate u_write_word_gate (
    .clk      (clk),
    .enable   (block_read_start | word_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(write_word_clock)
  );

  always_ff @(posedge write_word_clock) begin
    if (reset | block_read_start) begin
      write_word <= '0;
    end else begin
      write_word <= write_word + 5'd1;
    end
  end

  // channel of the block in each stage
  logic read_channel_clock;
  logic key_channel_clock;
  logic search_channel_clock;

  clock_gate u_read_channel_gate (
    .clk      (clk),
    .enable   (block_read_start),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(read_channel_clock)
  );

  clock_gate u_key_channel_gate (
    .clk      (clk),
    .enable   (solver_start),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(key_channel_clock)
  );

  clock_gate u_search_channel_gate (
    .clk      (clk),
    .enable   (search_start),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(search_channel_clock)
  );

  always_ff @(posedge read_channel_clock) begin
    read_channel <= block_read_channel;
  end

  always_ff @(posedge key_channel_clock) begin
    key_channel <= read_channel;
  end

  always_ff @(posedge search_channel_clock) begin
    search_channel <= key_channel;
  end

  // arbitration
  rs_arbiter u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .block_ready       (block_ready),
    .enable            (read_enable),
    .block_read_start  (block_read_start),
    .block_read_channel(block_read_channel)
  );

  // syndromes
  logic [5:0][6:0] syndrome;

  rs_syndrome u_syndrome (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .clear     (block_read_start),
    .word_valid(word_valid),
    .word      (word),
    .word_last (word_last),
    .syndrome  (syndrome)
  );

  // block buffer
  logic        buffer_read_enable;
  logic        buffer_read_slot;
  logic [4:0]  buffer_read_word;
  logic        buffer_read_valid;
  logic [34:0] buffer_read_data;

  rs_block_buffer u_block_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(word_valid),
    .write_slot  (write_slot),
    .write_word  (write_word),
    .write_data  (word),
    .read_enable (buffer_read_enable),
    .read_slot   (buffer_read_slot),
    .read_word   (buffer_read_word),
    .read_valid  (buffer_read_valid),
    .read_data   (buffer_read_data)
  );

  // locator and evaluator
  logic [3:0][6:0] locator;
  logic [2:0][6:0] evaluator;
  logic [2:0]      locator_length;

  rs_berlekamp u_berlekamp (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (solver_start),
    .take          (search_start),
    .syndrome      (syndrome),
    .busy          (solver_busy),
    .result_valid  (key_valid),
    .locator       (locator),
    .evaluator     (evaluator),
    .locator_length(locator_length)
  );

  // error positions and values
  logic            search_failed;
  logic [1:0]      search_count;
  logic [2:0]      error_valid;
  logic [2:0][6:0] error_position;
  logic [2:0][6:0] error_value;

  rs_chien_forney u_chien_forney (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (search_start),
    .locator       (locator),
    .evaluator     (evaluator),
    .locator_length(locator_length),
    .release_errors(output_done),
    .busy          (search_busy),
    .result_valid  (search_valid),
    .result_failed (search_failed),
    .result_count  (search_count),
    .error_valid   (error_valid),
    .error_position(error_position),
    .error_value   (error_value)
  );

  // corrected output
  rs_output u_output (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start          (output_start),
    .slot           (output_slot),
    .channel        (search_channel),
    .failed         (search_failed),
    .error_valid    (error_valid),
    .error_position (error_position),
    .error_value    (error_value),
    .read_enable    (buffer_read_enable),
    .read_slot      (buffer_read_slot),
    .read_word      (buffer_read_word),
    .read_valid     (buffer_read_valid),
    .read_data      (buffer_read_data),
    .active         (output_active),
    .done           (output_done),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .rs_channel     (rs_channel),
    .rs_data        (rs_data),
    .rs_block_first (rs_block_first),
    .rs_block_failed(rs_block_failed)
  );

  // block statistics, counted as each block goes to the output
  logic stat_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_corrected_valid <= 1'b0;
      stat_failed_valid <= 1'b0;
    end else begin
      stat_corrected_valid <= output_start & ~search_failed;
      stat_failed_valid <= output_start & search_failed;
    end
  end

  clock_gate u_stat_gate (
    .clk      (clk),
    .enable   (output_start),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(stat_clock)
  );

  always_ff @(posedge stat_clock) begin
    if (reset) begin
      stat_corrected_channel <= '0;
      stat_corrected_count <= '0;
      stat_failed_channel <= '0;
    end else begin
      stat_corrected_channel <= search_channel;
      stat_corrected_count <= search_failed ? 2'd0 : search_count;
      stat_failed_channel <= search_channel;
    end
  end

  // synthesis translate_off
  bit checks_armed;

  arm_checks u_arm_checks (.clk, .reset, .armed(checks_armed));

  // words arrive only between a read start and the last word
  assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) word_valid |-> reading);
  // synthesis translate_on

endmodule
