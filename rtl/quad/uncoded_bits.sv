module uncoded_bits
  import gunnel_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  restart,
  input  logic [3:0]  channel_qam256,
  input  logic        metric_valid,
  input  logic [1:0]  metric_channel,
  input  logic [6:0]  metric_index,
  input  logic [15:0] metric_levels,
  input  logic        block_valid,
  input  logic [1:0]  block_channel,
  input  logic [23:0] block_group,
  output logic        group_taken,
  output logic [3:0]  release_block,
  output logic        group_valid,
  input  logic        group_ready,
  output logic [1:0]  group_channel,
  output logic [3:0]  group_a,
  output logic [3:0]  group_b,
  output logic [29:0] group_uncoded
);

  localparam int BLOCK_GROUPS = DECODE_BLOCK / 4;
  localparam int BLOCK_WORDS = DECODE_BLOCK * 5 / 8;

  // delay memory writes, two symbols a word, even symbol in the low half
  logic [3:0][15:0] even_levels;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  for (genvar k = 0; k < 4; k++) begin : g_even
    logic even_clock;

    clock_gate u_even_gate (
      .clk      (clk),
      .enable   (metric_valid && !metric_index[0] && metric_channel == 2'(k)),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(even_clock)
    );

    always_ff @(posedge even_clock) begin
      even_levels[k] <= metric_levels;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= metric_valid & metric_index[0] & ~restart[metric_channel];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {metric_channel, metric_index[6:1]};
    write_data <= {metric_levels, even_levels[metric_channel]};
  end

  // group reads: the five symbols of a group always lie in three consecutive words
  logic        group_held;
  logic [2:0]  group_index;
  logic [1:0]  reads_issued;
  logic [1:0]  words_returned;
  logic [1:0]  read_pipe;
  logic [4:0][15:0] symbol;   // {q coset 1, q coset 0, i coset 1, i coset 0}
  logic [3:0][5:0]  block_base;
  logic [5:0]  first_word;
  logic        read_request;
  logic        read_grant;
  logic        block_abort;
  logic [7:0]  read_address;
  logic        rdata_valid;
  logic [31:0] rdata;

  assign block_abort = block_valid & restart[block_channel];
  assign read_request = block_valid & (reads_issued != 2'd3) & ~block_abort;
  assign read_grant = read_request & ~write_valid;
  assign first_word = 6'((5 * group_index) >> 1);
  assign read_address = {block_channel, block_base[block_channel] + first_word + {4'd0, reads_issued}};

  sram_256x32 u_delay (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (write_valid | read_grant),
    .we         (write_valid),
    .addr       (write_valid ? write_address : read_address),
    .wdata      (write_data),
    .rdata_valid(rdata_valid),
    .rdata      (rdata)
  );

  assign group_taken = block_valid & ~block_abort & (words_returned == 2'd3) & (~group_held | group_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_index <= '0;
      reads_issued <= '0;
      words_returned <= '0;
      read_pipe <= '0;
    end else if (block_abort) begin
      group_index <= '0;
      reads_issued <= '0;
      words_returned <= '0;
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], read_grant};
      if (group_taken) begin
        group_index <= group_index + 3'd1;
        reads_issued <= '0;
        words_returned <= '0;
      end else begin
        if (read_grant) begin
          reads_issued <= reads_issued + 2'd1;
        end
        if (read_pipe[1] && rdata_valid) begin
          words_returned <= words_returned + 2'd1;
        end
      end
    end
  end

  // returned words are sorted into the five symbol slots by the parity of the group's first symbol
  logic [2:0] slot_select;
  logic [4:0] slot_load;
  logic [4:0] slot_clock;

  assign slot_select = {group_index[0], words_returned};

  always_comb begin
    case (slot_select)
      3'b000:  slot_load = 5'b00011;
      3'b001:  slot_load = 5'b01100;
      3'b010:  slot_load = 5'b10000;
      3'b100:  slot_load = 5'b00001;
      3'b101:  slot_load = 5'b00110;
      default: slot_load = 5'b11000;
    endcase
  end

  for (genvar j = 0; j < 5; j++) begin : g_slot
    clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (read_pipe[1] & slot_load[j]),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(slot_clock[j])
    );
  end

  always_ff @(posedge slot_clock[0]) begin
    symbol[0] <= (slot_select == 3'b100) ? rdata[31:16] : rdata[15:0];
  end

  always_ff @(posedge slot_clock[1]) begin
    symbol[1] <= (slot_select == 3'b101) ? rdata[15:0] : rdata[31:16];
  end

  always_ff @(posedge slot_clock[2]) begin
    symbol[2] <= (slot_select == 3'b101) ? rdata[31:16] : rdata[15:0];
  end

  always_ff @(posedge slot_clock[3]) begin
    symbol[3] <= (slot_select == 3'b001) ? rdata[31:16] : rdata[15:0];
  end

  always_ff @(posedge slot_clock[4]) begin
    symbol[4] <= (slot_select == 3'b010) ? rdata[15:0] : rdata[31:16];
  end

  for (genvar k = 0; k < 4; k++) begin : g_base
    logic base_clock;

    clock_gate u_base_gate (
      .clk      (clk),
      .enable   (restart[k] | (group_taken && group_index == 3'(BLOCK_GROUPS - 1) && block_channel == 2'(k))),
      .reset    (reset),
      .scan_en  (scan_en),
      .clk_gated(base_clock)
    );

    always_ff @(posedge base_clock) begin
      if (reset || restart[k]) begin
        block_base[k] <= '0;
      end else begin
        block_base[k] <= block_base[k] + 6'(BLOCK_WORDS);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset) begin
        release_block[k] <= 1'b0;
      end else begin
        release_block[k] <= group_taken && group_index == 3'(BLOCK_GROUPS - 1) && block_channel == 2'(k);
      end
    end
  end

  // Symbols 0 to 2 carry G2 of steps 0 to 2, symbol 3 carries G1 and symbol 4 G2 of step 3. Each step of the
  // block is {input, G1, G2} of rail B, then the same of rail A.
  logic [4:0] coded_a;
  logic [4:0] coded_b;
  logic [3:0] decoded_x;
  logic [3:0] decoded_y;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      decoded_x[k] = block_group[6 * k + 2];
      decoded_y[k] = block_group[6 * k + 5];
    end
    for (int j = 0; j < 3; j++) begin
      coded_a[j] = block_group[6 * j];
      coded_b[j] = block_group[6 * j + 3];
    end
    coded_a[3] = block_group[19];
    coded_b[3] = block_group[22];
    coded_a[4] = block_group[18];
    coded_b[4] = block_group[21];
  end

  logic [2:0]  uncoded_a [5];
  logic [2:0]  uncoded_b [5];
  logic        qam256;
  logic [29:0] packed_uncoded;

  assign qam256 = channel_qam256[block_channel];

  for (genvar j = 0; j < 5; j++) begin : g_symbol
    uncoded_label u_label (
      .qam256   (qam256),
      .level_i  (coded_a[j] ? symbol[j][7:4] : symbol[j][3:0]),
      .level_q  (coded_b[j] ? symbol[j][15:12] : symbol[j][11:8]),
      .uncoded_a(uncoded_a[j]),
      .uncoded_b(uncoded_b[j])
    );
  end

  always_comb begin
    packed_uncoded = '0;
    for (int j = 0; j < 5; j++) begin
      if (qam256) begin
        packed_uncoded[6 * j +: 6] = {uncoded_a[j], uncoded_b[j]};
      end else begin
        packed_uncoded[4 * j +: 4] = {uncoded_a[j][1:0], uncoded_b[j][1:0]};
      end
    end
  end

  // differential decoding runs on across groups and blocks of a channel
  logic [3:0] previous_x;
  logic [3:0] previous_y;
  logic [3:0] rail_a;
  logic [3:0] rail_b;

  differential_decoder u_differential (
    .decoded_x (decoded_x),
    .decoded_y (decoded_y),
    .previous_x(previous_x[block_channel]),
    .previous_y(previous_y[block_channel]),
    .rail_a    (rail_a),
    .rail_b    (rail_b)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset || restart[k]) begin
        previous_x[k] <= 1'b0;
        previous_y[k] <= 1'b0;
      end else if (group_taken && block_channel == 2'(k)) begin
        previous_x[k] <= decoded_x[3];
        previous_y[k] <= decoded_y[3];
      end
    end
  end

  // group output, withdrawn in the cycle its channel restarts
  always_ff @(posedge clk) begin
    if (reset) begin
      group_held <= 1'b0;
    end else if (group_taken) begin
      group_held <= 1'b1;
    end else if (group_ready || restart[group_channel]) begin
      group_held <= 1'b0;
    end
  end

  assign group_valid = group_held & ~restart[group_channel];

  logic group_clock;

  clock_gate u_group_gate (
    .clk      (clk),
    .enable   (group_taken),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (reset) begin
      group_channel <= '0;
    end else begin
      group_channel <= block_channel;
    end
    group_a <= rail_a;
    group_b <= rail_b;
    group_uncoded <= packed_uncoded;
  end

endmodule
