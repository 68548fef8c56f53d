module bank_slice (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  slot,
  input  logic        sweeping,
  input  logic [10:0] sweep_addr,
  input  logic        symbol_valid,
  input  logic [6:0]  symbol_data,
  input  logic        symbol_frame_start,
  input  logic [3:0]  symbol_mode,
  input  logic [10:0] stage_address,
  input  logic [2:0]  stage_lane,
  input  logic [6:0]  stage_next_pointer,
  input  logic        stage_last,
  input  logic        stage_filled,
  input  logic        start,
  input  logic        halt,
  input  logic        accept,
  input  logic        write_symbol,
  input  logic        next_running,
  input  logic [1:0]  next_pass,
  input  logic [2:0]  next_mode,
  input  logic [6:0]  next_branch,
  input  logic [4:0]  next_group,
  input  logic [2:0]  next_group_lane,
  input  logic        block_read,
  input  logic [4:0]  block_word_index,
  input  logic        ring_write,
  input  logic        ring_read,
  input  logic [5:0]  ring_addr,
  input  logic [34:0] ring_data,
  output logic        symbol_pending,
  output logic        symbol_first,
  output logic [3:0]  symbol_code,
  output logic        running,
  output logic [1:0]  pass,
  output logic [2:0]  mode_code,
  output logic [6:0]  branch,
  output logic [4:0]  group,
  output logic [2:0]  group_lane,
  output logic        last,
  output logic        filled,
  output logic [6:0]  lane_value,
  output logic        ring_write_busy,
  output logic        read_slot_busy,
  output logic [34:0] read_data,
  output logic        block_ready,
  output logic        block_backlog,
  output logic        write_strobe
);

  localparam logic [1:0] PASS_FIRST = 2'd0;

  logic slot_symbol;
  logic slot_prefetch;
  logic slot_update;
  logic slot_read;

  assign slot_symbol = slot[0];
  assign slot_prefetch = slot[1];
  assign slot_update = slot[2];
  assign slot_read = slot[3];

  // symbol register
  logic       symbol_clock;
  logic [6:0] symbol;
  logic       take;

  clock_gate u_symbol_gate (
    .clk      (clk),
    .enable   (symbol_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    symbol <= symbol_data;
    symbol_first <= symbol_frame_start;
    symbol_code <= symbol_mode;
  end

  assign take = slot_symbol & symbol_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_pending <= 1'b0;
    end else if (symbol_valid) begin
      symbol_pending <= 1'b1;
    end else if (take) begin
      symbol_pending <= 1'b0;
    end
  end

  assign write_strobe = take;

  // the planner decides in this bank's symbol slot; start, halt and accept apply only here
  logic bank_start;
  logic bank_clear;
  logic bank_accept;

  assign bank_start = slot_symbol & start;
  assign bank_clear = slot_symbol & (start | halt);
  assign bank_accept = slot_symbol & accept;

  // commutator, loaded in every symbol slot
  logic commutator_clock;

  clock_gate u_commutator_gate (
    .clk      (clk),
    .enable   (slot_symbol),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(commutator_clock)
  );

  always_ff @(posedge commutator_clock) begin
    running <= next_running;
    pass <= next_pass;
    mode_code <= next_mode;
    branch <= next_branch;
    group <= next_group;
    group_lane <= next_group_lane;
  end

  // visit schedule after each accepted symbol
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 3'd0;
    end else if (bank_accept) begin
      step <= 3'd1;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  // the four spare bits of each word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // one lane mux serves the pointer in the read slot and the old symbol in the symbol slot
  logic [2:0] lane;
  logic [2:0] read_lane;

  assign read_lane = slot_read ? group_lane : lane;

  always_comb begin
    case (read_lane)
      3'd0:    lane_value = sram_rdata[6:0];
      3'd1:    lane_value = sram_rdata[13:7];
      3'd2:    lane_value = sram_rdata[20:14];
      3'd3:    lane_value = sram_rdata[27:21];
      default: lane_value = sram_rdata[34:28];
    endcase
  end

  // stage a results for the next branch, from the planner at step 4
  logic        stage_clock;
  logic [10:0] fifo_address;

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (step == 3'd4),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    fifo_address <= stage_address;
    lane <= stage_lane;
    last <= stage_last;
    filled <= stage_filled;
  end

  // old symbol, held for the output word update at step 6
  logic       old_clock;
  logic [6:0] old_symbol;

  clock_gate u_old_gate (
    .clk      (clk),
    .enable   (bank_accept),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(old_clock)
  );

  always_ff @(posedge old_clock) begin
    old_symbol <= last ? symbol : lane_value;
  end

  // output position and blocks
  logic       output_clock;
  logic [4:0] output_word;
  logic [2:0] output_lane;
  logic       block_counted;
  logic       reading;
  logic [2:0] unread;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic       block_end;
  logic       block_done;
  logic       release_block;
  logic       first_read;
  logic [2:0] unread_after;
  logic       final_position;

  assign block_end = (step == 3'd6) & final_position;
  assign block_done = block_end & block_counted;
  assign release_block = block_read & (block_word_index == 5'd25) & reading;
  assign first_read = block_read & (block_word_index == 5'd0) & (unread != 3'd0);
  assign unread_after = unread + {2'd0, block_done};

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (bank_start | (step == 3'd6)),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (bank_start | block_end) begin
      output_word <= 5'd0;
      output_lane <= 3'd0;
    end else if (output_lane == 3'd4) begin
      output_word <= output_word + 5'd1;
      output_lane <= 3'd0;
    end else begin
      output_lane <= output_lane + 3'd1;
    end
  end

  // the position changes only at step 6, so the flag is ready long before the next step 6
  always_ff @(posedge clk) begin
    final_position <= (output_word == 5'd25) & (output_lane == 3'd2);
  end

  always_ff @(posedge clk) begin
    if (reset | bank_clear) begin
      block_counted <= 1'b0;
    end else if (block_end) begin
      block_counted <= filled & (unread_after != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unread <= 3'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      reading <= 1'b0;
    end else if (bank_clear) begin
      unread <= 3'd0;
      write_slot <= read_slot;
      reading <= 1'b0;
    end else begin
      if (block_done) begin
        unread <= unread_after;
        write_slot <= write_slot + 2'd1;
      end else if (release_block) begin
        unread <= unread - 3'd1;
      end
      if (release_block) begin
        read_slot <= read_slot + 2'd1;
        reading <= 1'b0;
      end else if (first_read) begin
        reading <= 1'b1;
      end
    end
  end

  assign block_ready = unread != 3'd0;
  assign block_backlog = unread >= 3'd3;

  // the branch word stays in the read register until the symbol slot unless a later read replaced it
  logic word_stale;

  // memory operations by step
  logic pointer_read;
  logic output_read;
  logic pointer_write;
  logic prefetch;
  logic output_write;
  logic symbol_write;

  assign pointer_read = (step == 3'd1) & (pass != PASS_FIRST);
  assign output_read = (step == 3'd3) & block_counted & (output_lane != 3'd0);
  assign pointer_write = (step == 3'd4) & (pass != PASS_FIRST);
  assign prefetch = slot_prefetch & running & (pass != PASS_FIRST) & ~last
                  & ((step == 3'd5) | ((step == 3'd0) & word_stale));
  assign output_write = (step == 3'd6) & block_counted;
  assign symbol_write = slot_symbol & write_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_stale <= 1'b0;
    end else if (prefetch) begin
      word_stale <= 1'b0;
    end else if (output_read | block_read | ring_read) begin
      word_stale <= 1'b1;
    end
  end

  // slots the top must leave to this bank next cycle
  assign read_slot_busy = (step == 3'd2) & block_counted & (output_lane != 3'd0);
  assign ring_write_busy = sweeping | ((step == 3'd5) & block_counted);

  // addresses: 64 rows of 32 words; branch pairs in columns 0 to 26, the rest in columns 27 to 31
  logic [10:0] pointer_addr;
  logic [10:0] output_addr;
  logic [10:0] block_addr;
  logic [10:0] ring_word_addr;

  assign pointer_addr = {1'b0, group, 5'd27};
  assign output_addr = {1'b1, write_slot, output_word[4:2], 3'b111, output_word[1:0]};
  assign block_addr = {1'b1, read_slot, block_word_index[4:2], 3'b111, block_word_index[1:0]};
  assign ring_word_addr = {2'b00, ring_addr[5:2], 3'b111, ring_addr[1:0]};

  // every write merges one symbol into the word in the read register, except ring writes
  logic [2:0]  merge_lane;
  logic [6:0]  merge_value;
  logic        merge_clear;
  logic [34:0] merged;

  always_comb begin
    if (sweeping) begin
      merge_lane = 3'd7;
      merge_value = symbol;
    end else if (slot_symbol & ~step[2]) begin
      merge_lane = start ? 3'd0 : lane;
      merge_value = symbol;
    end else if (slot_symbol) begin
      merge_lane = group_lane;
      merge_value = stage_next_pointer;
    end else begin
      merge_lane = output_lane;
      merge_value = old_symbol;
    end
  end

  // the other lanes hold nothing yet in the first pass and in a fresh output word
  assign merge_clear = sweeping | (slot_symbol & ~step[2] & (start | (pass == PASS_FIRST)))
                     | (slot_update & (output_lane == 3'd0));

  for (genvar k = 0; k < 5; k++) begin : g_merge
    assign merged[7*k +: 7] = (merge_lane == 3'(k)) ? merge_value
                            : (sram_rdata[7*k +: 7] & {7{~merge_clear}});
  end

  logic        sram_ce;
  logic        sram_we;
  logic [10:0] sram_addr;
  logic [34:0] sram_wdata;
  logic        sram_rdata_valid;

  assign sram_ce = sweeping | symbol_write | pointer_write | pointer_read | prefetch | output_write
                 | ring_write | output_read | block_read | ring_read;
  assign sram_we = sweeping | symbol_write | pointer_write | output_write | ring_write;

  always_comb begin
    if (sweeping) begin
      sram_addr = sweep_addr;
    end else if (slot_symbol) begin
      sram_addr = step[2] ? pointer_addr : (start ? 11'd0 : fifo_address);
    end else if (slot_prefetch) begin
      sram_addr = (step == 3'd1) ? pointer_addr : fifo_address;
    end else if (slot_update) begin
      sram_addr = output_write ? output_addr : ring_word_addr;
    end else if (block_read) begin
      sram_addr = block_addr;
    end else if (output_read) begin
      sram_addr = output_addr;
    end else begin
      sram_addr = ring_word_addr;
    end
  end

  assign sram_wdata = (slot_update & ~output_write & ~sweeping) ? ring_data : merged;

  sram_2048x39 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (sram_ce),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      ({4'd0, sram_wdata}),
    .rdata_valid(sram_rdata_valid),
    .rdata      (sram_rdata)
  );

  assign read_data = sram_rdata[34:0];

  // synthesis translate_off
  bit checks_armed;

  arm_checks u_arm_checks (.clk, .reset, .armed(checks_armed));

  // schedule checks
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(take && step != 3'd0))
        else $error("symbol slot reached before the visit schedule finished");
      assert (!(symbol_valid && symbol_pending && !take))
        else $error("symbol arrived while the previous one is still waiting");
      assert (!(ring_write && (output_write || !slot_update)))
        else $error("ring write outside a free update slot");
      assert (!((block_read || ring_read) && (output_read || (block_read && ring_read))))
        else $error("two reads in one read slot");
      assert (!(step == 3'd3 && pass != PASS_FIRST && !sram_rdata_valid))
        else $error("pointer word missing in the read slot");
    end
  end
  // synthesis translate_on

endmodule
