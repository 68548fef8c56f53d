module mpeg_sync
  import gunnel_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] channel_enable,
  input  logic        rs_valid,
  input  logic [3:0]  rs_channel,
  input  logic [6:0]  rs_data,
  input  logic        rs_block_first,
  input  logic        rs_block_failed,
  output logic        rs_ready,
  output logic        ring_request_valid,
  output logic [3:0]  ring_request_channel,
  output logic        ring_request_write,
  output logic [5:0]  ring_request_addr,
  output logic [34:0] ring_request_data,
  input  logic        ring_request_ready,
  input  logic        ring_response_valid,
  input  logic [34:0] ring_response_data,
  output logic        ts_valid,
  output logic [3:0]  ts_channel,
  output logic [7:0]  ts_data,
  output logic        ts_sop,
  input  logic        ts_ready,
  output logic [15:0] mpeg_locked,
  output logic        packet_valid,
  output logic [3:0]  packet_channel,
  output logic        packet_error
);

  localparam logic [7:0]  COSET = 8'h67;
  localparam logic [7:0]  SYNC_BYTE = 8'h47;
  localparam logic [10:0] LAST_POSITION = 11'd1503;
  localparam int          LOSS_LIMIT = 3;
  localparam int          FETCH_WORDS = 3;
  localparam int          CANDIDATES = 4;
  localparam logic [5:0]  DELAY_LAST_WORD = 6'd44;
  localparam logic [5:0]  CONTEXT_WORD = 6'd45;

  // per-channel state, kept in the last three words of the channel's ring between blocks
  typedef struct packed {
    logic [7:0]                  syndrome;
    logic [5:0]                  ring_word;
    logic [2:0]                  ring_slot;
    logic                        wrapped;
    logic [10:0]                 position;
    logic                        locked;
    logic [1:0]                  failures;
    logic [7:0]                  since_failed;
    logic                        tei_pending;
    logic [CANDIDATES-1:0]       candidate_valid;
    logic [CANDIDATES-1:0]       candidate_second;
    logic [CANDIDATES-1:0][10:0] candidate_position;
  } context_t;

  localparam int CONTEXT_WIDTH = $bits(context_t);
  localparam context_t CONTEXT_INITIAL = '{since_failed: 8'hFF, default: '0};

  typedef enum logic [3:0] {
    IDLE,
    CONTEXT_READ,
    SETUP,
    PRIME,
    STEP_A,
    STEP_B,
    FLUSH,
    STORE,
    DRAIN
  } state_t;

  state_t           state;
  context_t         work;
  context_t         next_work;
  logic [3:0]       channel;
  logic [6:0]       block_count;
  logic [104:0]     context_buffer;
  logic [1:0]       context_requested;
  logic [1:0]       context_received;
  logic [1:0]       context_written;

  // a fresh channel has no context in its ring yet
  logic [15:0] enable_previous;
  logic [15:0] fresh;
  logic [15:0] locked_flags;
  logic        restarted;
  logic        stored;

  logic flags_clock;

  clock_gate u_flags_gate (
    .clk      (clk),
    .enable   ((|(channel_enable & ~enable_previous)) | (stored & ~restarted)),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(flags_clock)
  );

  always_ff @(posedge flags_clock) begin
    if (reset) begin
      fresh <= '1;
      locked_flags <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (channel_enable[c] && !enable_previous[c]) begin
          fresh[c] <= 1'b1;
          locked_flags[c] <= 1'b0;
        end else if (stored && channel == 4'(c) && !restarted) begin
          fresh[c] <= 1'b0;
          locked_flags[c] <= work.locked;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_previous <= '0;
      restarted <= 1'b0;
    end else begin
      enable_previous <= channel_enable;
      if (state == IDLE) begin
        restarted <= 1'b0;
      end else if (channel_enable[channel] && !enable_previous[channel]) begin
        restarted <= 1'b1;
      end
    end
  end

  assign mpeg_locked = locked_flags & channel_enable;

  // delayed-symbol cursor and fetch queue
  logic [5:0]       cursor_word;
  logic [2:0]       cursor_slot;
  logic             cursor_real;
  logic [5:0]       fetch_word;
  logic [5:0]       fetch_lead;
  logic [2:0][34:0] fetch_queue;
  logic [1:0]       queue_count;
  logic [2:0]       outstanding;
  logic [1:0]       prime_count;
  logic [2:0][6:0]  delayed;
  logic             restore_needed;
  logic             restore_issued;
  logic             restore_done;
  logic [34:0]      write_word;
  logic             write_pending;
  logic [3:0]       write_channel;
  logic [5:0]       write_addr;
  logic [34:0]      write_data;
  logic             symbol_available;
  logic [6:0]       delayed_newest;
  logic             consume;
  logic             pop;

  assign stored = (state == STORE) & (context_written == 2'd2) & ~write_pending;
  assign symbol_available = ~cursor_real | (queue_count != 2'd0);
  always_comb begin
    case (cursor_slot)
      3'd0: delayed_newest = fetch_queue[0][6:0];
      3'd1: delayed_newest = fetch_queue[0][13:7];
      3'd2: delayed_newest = fetch_queue[0][20:14];
      3'd3: delayed_newest = fetch_queue[0][27:21];
      default: delayed_newest = fetch_queue[0][34:28];
    endcase
    if (!cursor_real) begin
      delayed_newest = 7'd0;
    end
  end
  assign consume = ((state == PRIME) & (prime_count != 2'd3) & symbol_available)
                 | ((state == STEP_A) & rs_valid & symbol_available);
  assign pop = consume & cursor_real & (cursor_slot == 3'd4);
  assign rs_ready = ((state == STEP_A) & symbol_available) | ((state == IDLE) & ~rs_block_first);

  // ring requests, writes first so that no read passes a write before it
  logic       context_request;
  logic       restore_request;
  logic       fetch_active;
  logic       fetch_request;
  logic       request_take;
  logic       read_take;
  logic       fetch_taken;
  logic       word_passed;
  logic       response_context;
  logic       response_restore;
  logic       response_fetch;

  assign context_request = (state == CONTEXT_READ) & (context_requested != 2'd3);
  assign restore_request = (state == PRIME) & restore_needed & ~restore_issued;
  assign fetch_active = (state == PRIME) | (state == STEP_A) | (state == STEP_B);
  assign fetch_request = fetch_active & ~(restore_needed & ~restore_issued)
                       & (3'(queue_count) + outstanding < 3'(FETCH_WORDS))
                       & (fetch_lead < 6'(FETCH_WORDS));

  assign ring_request_valid = write_pending | context_request | restore_request | fetch_request;
  assign ring_request_write = write_pending;
  assign ring_request_channel = write_pending ? write_channel : channel;
  assign ring_request_data = write_data;

  always_comb begin
    if (write_pending) begin
      ring_request_addr = write_addr;
    end else if (context_request) begin
      ring_request_addr = CONTEXT_WORD + 6'(context_requested);
    end else if (restore_request) begin
      ring_request_addr = work.ring_word;
    end else begin
      ring_request_addr = fetch_word;
    end
  end

  assign request_take = ring_request_valid & ring_request_ready;
  assign read_take = request_take & ~write_pending;
  assign fetch_taken = read_take & ~context_request & ~restore_request;
  assign word_passed = consume & (cursor_slot == 3'd4);
  assign response_context = ring_response_valid & (state == CONTEXT_READ);
  assign response_restore = ring_response_valid & restore_issued & ~restore_done;
  assign response_fetch = ring_response_valid & fetch_active & ~response_restore;

  // stage a, seven bits of the sliding checksum and the bit positions
  logic [27:0]      delayed_bits;
  logic [7:0]       syndrome_next;
  logic [6:0]       match;
  logic [6:0]       boundary;
  logic [6:0]       byte_end;
  logic [6:0]       first_byte;
  logic [7:0]       completed_byte;
  logic [11:0]      head_distance;
  logic [11:0]      position_sum;
  logic             head_due;
  logic             window_valid;
  logic [7:0]       match_padded;

  assign window_valid = work.wrapped | (work.ring_word >= 6'd43);
  assign match_padded = {1'b0, match};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 7; b++) begin
        delayed_bits[7 * k + b] = delayed[k][6 - b];
      end
    end
    for (int b = 0; b < 7; b++) begin
      delayed_bits[21 + b] = delayed_newest[6 - b];
    end
  end

  // seven steps of the sliding sum, written as sums of constant columns so that each bit is one xor tree
  function automatic logic [7:0] step_back(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h8D);
  endfunction

  function automatic logic [7:0] power_column(input int steps, input int bit_index);
    logic [7:0] value;
    value = 8'(1) << bit_index;
    for (int n = 0; n < steps; n++) begin
      value = step_back(value);
    end
    return value;
  endfunction

  // delayed taps at 1,504, 1,500, 1,498 and 1,497 bits before the entering bit
  always_comb begin
    logic [6:0] tap;
    for (int i = 0; i < 7; i++) begin
      tap[i] = rs_data[6 - i] ^ delayed_bits[8 + i] ^ delayed_bits[12 + i] ^ delayed_bits[14 + i]
             ^ delayed_bits[15 + i];
    end
    for (int i = 1; i <= 7; i++) begin
      logic [7:0] sum;
      sum = '0;
      for (int k = 0; k < 8; k++) begin
        sum = sum ^ ({8{work.syndrome[k]}} & power_column(i, k));
      end
      for (int j = 0; j < i; j++) begin
        sum = sum ^ ({8{tap[j]}} & power_column(i - 1 - j, 0));
      end
      match[i - 1] = (sum == COSET);
      if (i == 7) begin
        syndrome_next = sum;
      end
    end
  end

  always_comb begin
    completed_byte = '0;
    for (int i = 0; i < 7; i++) begin
      logic [11:0] bit_position;
      bit_position = {1'b0, work.position} + 12'(i);
      boundary[i] = (work.position == LAST_POSITION - 11'(i));
      byte_end[i] = (bit_position[2:0] == 3'd7) & (bit_position != 12'(LAST_POSITION));
      first_byte[i] = (bit_position == 12'd7) | (bit_position == 12'd1511);
      for (int k = 0; k < 8; k++) begin
        completed_byte[7 - k] = completed_byte[7 - k] | (byte_end[i] & delayed_bits[1 + i + k]);
      end
    end
  end

  // candidates keep positions up to 1,510 unwrapped, so the head is due at bit d of this step when
  // its position less ours is d, d - 1,504 or d + 1,504
  assign head_distance = {1'b0, work.candidate_position[0]} - {1'b0, work.position};
  assign head_due = (head_distance < 12'd7) | ((head_distance >= 12'(-1504)) & (head_distance <= 12'(-1498)))
                  | ((head_distance >= 12'd1504) & (head_distance <= 12'd1510));
  assign position_sum = {1'b0, work.position} + 12'd7;

  // stage a registers
  logic [6:0]  a_symbol;
  logic        a_failed;
  logic [7:0]  a_syndrome;
  logic [6:0]  a_match;
  logic [7:0]  a_match_padded;
  logic        a_window_valid;
  logic        a_boundary_found;
  logic [2:0]  a_boundary_index;
  logic        a_byte_done;
  logic        a_first_byte;
  logic [7:0]  a_byte;
  logic        a_verify_found;
  logic        a_verify_pass;
  logic [2:0]  a_verify_index;
  logic [10:0] a_position_next;

  logic stage_clock;

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (state == STEP_A),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    a_symbol <= rs_data;
    a_failed <= rs_block_failed;
    a_syndrome <= syndrome_next;
    a_match <= match;
    a_window_valid <= window_valid;
    a_boundary_found <= |boundary;
    a_boundary_index <= 3'(LAST_POSITION - work.position);
    a_byte_done <= |byte_end;
    a_first_byte <= |(first_byte & byte_end);
    a_byte <= completed_byte;
    a_verify_found <= work.candidate_valid[0] & head_due;
    a_verify_pass <= work.candidate_valid[0] & head_due & match_padded[head_distance[2:0]] & window_valid;
    a_verify_index <= head_distance[2:0];
    a_position_next <= (position_sum >= 12'd1504) ? 11'(position_sum - 12'd1504) : position_sum[10:0];
  end

  // stage b, lock decisions, candidates and output
  logic [7:0]  since;
  logic        emit_sync;
  logic        emit_body;
  logic        emit;
  logic [7:0]  emit_data;
  logic        emit_error;
  logic        word_complete;
  logic        commit;
  logic [6:0]  verify_mask;
  logic        verify_pass;
  logic [6:0]  new_matches;
  logic [2:0]  new_index;
  logic [10:0] new_candidate;

  function automatic logic overlaps(input logic [7:0] distance, input logic [2:0] index);
    // the last failed symbol still has bits inside the 1,504-bit window that ends at this bit
    return distance <= ((index <= 3'd4) ? 8'd215 : 8'd214);
  endfunction

  always_comb begin
    new_index = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (new_matches[i]) begin
        new_index = 3'(i);
      end
    end
  end

  assign verify_mask = 7'(1) << a_verify_index;
  assign verify_pass = a_verify_pass;
  assign a_match_padded = {1'b0, a_match};
  assign new_matches = a_match & {7{a_window_valid}} & ~(verify_pass ? verify_mask : 7'd0);
  assign new_candidate = work.position + 11'(new_index);

  always_comb begin
    logic pass;
    logic overlap;
    logic unexplained;
    logic [CANDIDATES:0] occupied;

    next_work = work;
    emit_sync = 1'b0;
    emit_body = 1'b0;
    emit_error = 1'b0;
    pass = 1'b0;
    overlap = 1'b0;
    unexplained = 1'b0;
    occupied = '0;

    since = a_failed ? 8'd0 : ((work.since_failed == 8'hFF) ? 8'hFF : work.since_failed + 8'd1);
    next_work.since_failed = since;
    next_work.syndrome = a_syndrome;
    next_work.position = a_position_next;

    if (work.locked) begin
      if (a_boundary_found) begin
        pass = a_match_padded[a_boundary_index];
        overlap = overlaps(since, a_boundary_index);
        unexplained = ~pass & ~overlap;
        if (unexplained && work.failures == 2'(LOSS_LIMIT - 1)) begin
          next_work.locked = 1'b0;
          next_work.failures = '0;
        end else begin
          if (pass) begin
            next_work.failures = '0;
          end else if (unexplained) begin
            next_work.failures = work.failures + 2'd1;
          end
          emit_sync = 1'b1;
          emit_error = ~pass | overlap;
          next_work.tei_pending = ~pass | overlap;
        end
      end else if (a_byte_done) begin
        emit_body = 1'b1;
      end
    end else begin
      if (verify_pass && work.candidate_second[0]) begin
        // third match in a row
        overlap = overlaps(since, a_verify_index);
        next_work.locked = 1'b1;
        next_work.failures = '0;
        next_work.position = 11'd6 - 11'(a_verify_index);
        next_work.candidate_valid = '0;
        emit_sync = 1'b1;
        emit_error = overlap;
        next_work.tei_pending = overlap;
      end else begin
        // candidates stay packed from entry 0 in the order of their next check
        if (a_verify_found) begin
          next_work.candidate_valid = work.candidate_valid >> 1;
          next_work.candidate_second = work.candidate_second >> 1;
          next_work.candidate_position = work.candidate_position >> 11;
        end
        occupied = {next_work.candidate_valid, 1'b1};
        for (int k = 0; k < CANDIDATES; k++) begin
          if (!occupied[k + 1] && occupied[k]) begin
            if (verify_pass) begin
              next_work.candidate_valid[k] = 1'b1;
              next_work.candidate_second[k] = 1'b1;
              next_work.candidate_position[k] = work.candidate_position[0];
            end else if (|new_matches) begin
              next_work.candidate_valid[k] = 1'b1;
              next_work.candidate_second[k] = 1'b0;
              next_work.candidate_position[k] = new_candidate;
            end
          end
        end
      end
    end

    // ring position of the next symbol
    if (work.ring_slot == 3'd4) begin
      next_work.ring_slot = 3'd0;
      if (work.ring_word == DELAY_LAST_WORD) begin
        next_work.ring_word = 6'd0;
        next_work.wrapped = 1'b1;
      end else begin
        next_work.ring_word = work.ring_word + 6'd1;
      end
    end else begin
      next_work.ring_slot = work.ring_slot + 3'd1;
    end
  end

  assign emit = emit_sync | emit_body;
  assign emit_data = emit_sync ? SYNC_BYTE : (a_byte | {a_first_byte & work.tei_pending, 7'd0});
  assign word_complete = (work.ring_slot == 3'd4);
  assign commit = (state == STEP_B) & (~emit | ~ts_valid | ts_ready) & (~word_complete | ~write_pending);

  // control
  logic state_load;
  logic state_clock;

  always_comb begin
    case (state)
      IDLE: state_load = rs_valid & rs_block_first;
      CONTEXT_READ: state_load = (context_received == 2'd3);
      SETUP: state_load = 1'b1;
      PRIME: state_load = (prime_count == 2'd3) & (~restore_needed | restore_done);
      STEP_A: state_load = rs_valid & symbol_available;
      STEP_B: state_load = commit;
      FLUSH: state_load = ~write_pending;
      STORE: state_load = ~write_pending & (context_written == 2'd2);
      default: state_load = (outstanding == 3'd0);
    endcase
  end

  clock_gate u_state_gate (
    .clk      (clk),
    .enable   (state_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: state <= fresh[rs_channel] ? SETUP : CONTEXT_READ;
        CONTEXT_READ: state <= SETUP;
        SETUP: state <= PRIME;
        PRIME: state <= STEP_A;
        STEP_A: state <= STEP_B;
        STEP_B: state <= (block_count == 7'(RS_DATA_SYMBOLS - 1)) ? FLUSH : STEP_A;
        FLUSH: state <= STORE;
        STORE: state <= DRAIN;
        default: state <= IDLE;
      endcase
    end
  end

  logic channel_clock;

  clock_gate u_channel_gate (
    .clk      (clk),
    .enable   ((state == IDLE) & rs_valid & rs_block_first),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(channel_clock)
  );

  always_ff @(posedge channel_clock) begin
    if (reset) begin
      channel <= '0;
    end else begin
      channel <= rs_channel;
    end
  end

  logic count_clock;

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   ((state == SETUP) | commit),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      block_count <= '0;
    end else if (state == SETUP) begin
      block_count <= '0;
    end else begin
      block_count <= block_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prime_count <= '0;
      context_requested <= '0;
      context_received <= '0;
      context_written <= '0;
      restore_needed <= 1'b0;
      restore_issued <= 1'b0;
      restore_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          context_requested <= '0;
          context_received <= '0;
          context_written <= '0;
        end
        CONTEXT_READ: begin
          if (read_take) begin
            context_requested <= context_requested + 2'd1;
          end
          if (response_context) begin
            context_received <= context_received + 2'd1;
          end
        end
        SETUP: begin
          prime_count <= '0;
          restore_needed <= (work.ring_slot != 3'd0);
          restore_issued <= 1'b0;
          restore_done <= 1'b0;
        end
        PRIME: begin
          if (consume) begin
            prime_count <= prime_count + 2'd1;
          end
          if (read_take && restore_request) begin
            restore_issued <= 1'b1;
          end
          if (response_restore) begin
            restore_done <= 1'b1;
          end
        end
        STORE: begin
          if (!write_pending) begin
            context_written <= context_written + 2'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // working context
  logic buffer_clock;
  logic work_clock;

  clock_gate u_buffer_gate (
    .clk      (clk),
    .enable   (response_context),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    context_buffer <= {ring_response_data, context_buffer[104:35]};
  end

  clock_gate u_work_gate (
    .clk      (clk),
    .enable   ((state == IDLE) | ((state == CONTEXT_READ) & (context_received == 2'd3)) | commit),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(work_clock)
  );

  always_ff @(posedge work_clock) begin
    if (reset) begin
      work <= CONTEXT_INITIAL;
    end else if (state == IDLE) begin
      work <= CONTEXT_INITIAL;
    end else if (state == CONTEXT_READ && context_received == 2'd3) begin
      work <= context_buffer[CONTEXT_WIDTH-1:0];
    end else begin
      work <= next_work;
    end
  end

  // cursor, fetch pointer and queue
  logic [6:0] word_back;
  logic       real_back;

  // the oldest delayed symbol is 216 symbols back, which is 9 ahead in a ring of 225
  always_comb begin
    word_back = 7'(work.ring_word) + 7'd1 + 7'(work.ring_slot != 3'd0);
    if (word_back > 7'(DELAY_LAST_WORD)) begin
      word_back = word_back - 7'(DELAY_LAST_WORD) - 7'd1;
    end
    real_back = work.wrapped | (work.ring_word > 6'd43) | ((work.ring_word == 6'd43) & (work.ring_slot != 3'd0));
  end

  logic cursor_clock;

  clock_gate u_cursor_gate (
    .clk      (clk),
    .enable   ((state == SETUP) | word_passed),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(cursor_clock)
  );

  always_ff @(posedge cursor_clock) begin
    if (reset) begin
      cursor_word <= '0;
    end else if (state == SETUP) begin
      cursor_word <= 6'(word_back);
    end else if (cursor_word == DELAY_LAST_WORD) begin
      cursor_word <= 6'd0;
    end else begin
      cursor_word <= cursor_word + 6'd1;
    end
  end

  logic fetch_clock;

  clock_gate u_fetch_gate (
    .clk      (clk),
    .enable   ((state == SETUP) | fetch_taken),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    if (reset) begin
      fetch_word <= '0;
    end else if (state == SETUP) begin
      fetch_word <= real_back ? 6'(word_back) : 6'd0;
    end else begin
      fetch_word <= (fetch_word == DELAY_LAST_WORD) ? 6'd0 : fetch_word + 6'd1;
    end
  end

  logic lead_clock;

  clock_gate u_lead_gate (
    .clk      (clk),
    .enable   ((state == SETUP) | fetch_taken | word_passed),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(lead_clock)
  );

  // words fetched ahead of the cursor, or the distance to word 0 before the delay line is real
  always_ff @(posedge lead_clock) begin
    if (reset) begin
      fetch_lead <= '0;
    end else if (state == SETUP) begin
      fetch_lead <= real_back ? 6'd0 : 6'(7'(DELAY_LAST_WORD) + 7'd1 - word_back);
    end else begin
      fetch_lead <= fetch_lead + 6'(fetch_taken) - 6'(word_passed);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_slot <= '0;
      cursor_real <= 1'b0;
      queue_count <= '0;
      outstanding <= '0;
    end else begin
      if (state == SETUP) begin
        cursor_slot <= (work.ring_slot == 3'd0) ? 3'd4 : work.ring_slot - 3'd1;
        cursor_real <= real_back;
        queue_count <= '0;
      end else begin
        if (consume) begin
          if (cursor_slot == 3'd4) begin
            cursor_slot <= 3'd0;
            if (cursor_word == DELAY_LAST_WORD) begin
              cursor_real <= 1'b1;
            end
          end else begin
            cursor_slot <= cursor_slot + 3'd1;
          end
        end
        queue_count <= queue_count + 2'(response_fetch) - 2'(pop);
      end
      outstanding <= outstanding + 3'(read_take) - 3'(ring_response_valid);
    end
  end

  // one gate a queue entry
  logic [1:0]             fetch_slot;
  logic [FETCH_WORDS-1:0] queue_load;

  assign fetch_slot = 2'(queue_count) - 2'(pop);

  for (genvar e = 0; e < FETCH_WORDS; e++) begin : g_queue
    logic queue_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (queue_load[e]),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(queue_clock)
    );

    if (e < FETCH_WORDS - 1) begin : g_shift
      assign queue_load[e] = pop | (response_fetch & (fetch_slot == 2'(e)));

      always_ff @(posedge queue_clock) begin
        if (response_fetch && fetch_slot == 2'(e)) begin
          fetch_queue[e] <= ring_response_data;
        end else begin
          fetch_queue[e] <= fetch_queue[e + 1];
        end
      end
    end else begin : g_last
      assign queue_load[e] = response_fetch & (fetch_slot == 2'(e));

      always_ff @(posedge queue_clock) begin
        fetch_queue[e] <= ring_response_data;
      end
    end
  end

  logic delayed_clock;

  clock_gate u_delayed_gate (
    .clk      (clk),
    .enable   (consume),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(delayed_clock)
  );

  always_ff @(posedge delayed_clock) begin
    delayed <= {delayed_newest, delayed[2], delayed[1]};
  end

  // ring write word and the one pending write
  logic [2:0][34:0] context_out;

  assign context_out = (3 * 35)'(work);

  // one gate a symbol slot of the write word
  for (genvar k = 0; k < 5; k++) begin : g_slot
    logic slot_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (response_restore | (commit & (work.ring_slot == 3'(k)))),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (response_restore) begin
        write_word[7 * k +: 7] <= ring_response_data[7 * k +: 7];
      end else begin
        write_word[7 * k +: 7] <= a_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (commit && word_complete) begin
      write_pending <= 1'b1;
    end else if (state == FLUSH && !write_pending && work.ring_slot != 3'd0) begin
      write_pending <= 1'b1;
    end else if (state == STORE && !write_pending) begin
      write_pending <= 1'b1;
    end else if (request_take && write_pending) begin
      write_pending <= 1'b0;
    end
  end

  logic request_clock;

  clock_gate u_request_gate (
    .clk      (clk),
    .enable   ((commit & word_complete) | ((state == FLUSH) & ~write_pending) | ((state == STORE) & ~write_pending)),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (commit && word_complete) begin
      write_channel <= channel;
      write_addr <= work.ring_word;
      write_data <= {a_symbol, write_word[27:0]};
    end else if (state == FLUSH && !write_pending) begin
      write_channel <= channel;
      write_addr <= work.ring_word;
      write_data <= write_word;
    end else begin
      write_channel <= channel;
      write_addr <= CONTEXT_WORD + 6'(context_written);
      write_data <= (context_written == 2'd0) ? context_out[0]
                  : (context_written == 2'd1) ? context_out[1] : context_out[2];
    end
  end

  // transport stream output
  logic output_clock;
  logic packet_clock;

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (commit & emit),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      ts_channel <= '0;
      ts_data <= '0;
      ts_sop <= 1'b0;
    end else begin
      ts_channel <= channel;
      ts_data <= emit_data;
      ts_sop <= emit_sync;
    end
  end

  clock_gate u_packet_gate (
    .clk      (clk),
    .enable   (commit & emit_sync),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    if (reset) begin
      packet_channel <= '0;
      packet_error <= 1'b0;
    end else begin
      packet_channel <= channel;
      packet_error <= emit_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ts_valid <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      if (commit && emit) begin
        ts_valid <= 1'b1;
      end else if (ts_ready) begin
        ts_valid <= 1'b0;
      end
      packet_valid <= commit & emit_sync;
    end
  end

endmodule
