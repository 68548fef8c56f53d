module gunnel_fec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        in_valid,
  input  logic [9:0]  in_soft_i,
  input  logic [9:0]  in_soft_q,
  input  logic [3:0]  in_channel,
  output logic        in_ready,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [3:0]  out_channel,
  output logic        out_sop,
  input  logic        out_ready,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import gunnel_pkg::*;

  // resets and port gating
  logic core_reset;
  logic quad_rst_n;
  logic ahb_reset;
  logic port_open;
  logic in_hold;
  logic settings_loaded;
  logic hold_request;

  reset_control u_reset_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .settings_loaded(settings_loaded),
    .hold_request   (hold_request),
    .core_reset     (core_reset),
    .quad_rst_n     (quad_rst_n),
    .ahb_reset      (ahb_reset),
    .port_open      (port_open),
    .in_hold        (in_hold)
  );

  // settings
  logic [15:0] master_enable;
  logic [15:0] master_qam256;
  logic        master_changed;
  logic        settings_pending;
  logic [15:0] cfg_enable;
  logic [15:0] cfg_qam256;

  settings_sync u_settings_sync (
    .hclk           (hclk),
    .ahb_reset      (ahb_reset),
    .scan_en        (scan_en),
    .master_enable  (master_enable),
    .master_qam256  (master_qam256),
    .master_changed (master_changed),
    .settings_pending(settings_pending),
    .clk            (clk),
    .core_reset     (core_reset),
    .cfg_enable     (cfg_enable),
    .cfg_qam256     (cfg_qam256),
    .settings_loaded(settings_loaded)
  );

  logic [15:0] channel_run;

  constellation_restart u_constellation_restart (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .cfg_enable (cfg_enable),
    .cfg_qam256 (cfg_qam256),
    .channel_run(channel_run)
  );

  // partitions
  logic [3:0]       quad_ready;
  logic [3:0]       quad_room;
  logic [3:0]       quad_sym_valid;
  logic [3:0][1:0]  quad_sym_channel;
  logic [3:0][6:0]  quad_sym_data;
  logic [3:0]       quad_sym_frame_start;
  logic [3:0][3:0]  quad_sym_mode;
  logic [15:0]      stat_locked;
  logic [15:0]      stat_slip;
  logic [15:0]      stat_frame;

  fec_quad u_quad0 (
    .clk            (clk),
    .rst_n          (quad_rst_n),
    .quad_id        (2'd0),
    .in_valid       (in_valid),
    .in_soft_i      (in_soft_i),
    .in_soft_q      (in_soft_q),
    .in_channel     (in_channel),
    .in_ready       (quad_ready[0]),
    .in_room        (quad_room[0]),
    .in_peer_room   (quad_room),
    .in_hold        (in_hold),
    .sym_valid      (quad_sym_valid[0]),
    .sym_channel    (quad_sym_channel[0]),
    .sym_data       (quad_sym_data[0]),
    .sym_frame_start(quad_sym_frame_start[0]),
    .sym_mode       (quad_sym_mode[0]),
    .cfg_enable     (cfg_enable[3:0]),
    .cfg_qam256     (cfg_qam256[3:0]),
    .stat_locked    (stat_locked[3:0]),
    .stat_slip      (stat_slip[3:0]),
    .stat_frame     (stat_frame[3:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  fec_quad u_quad1 (
    .clk            (clk),
    .rst_n          (quad_rst_n),
    .quad_id        (2'd1),
    .in_valid       (in_valid),
    .in_soft_i      (in_soft_i),
    .in_soft_q      (in_soft_q),
    .in_channel     (in_channel),
    .in_ready       (quad_ready[1]),
    .in_room        (quad_room[1]),
    .in_peer_room   (quad_room),
    .in_hold        (in_hold),
    .sym_valid      (quad_sym_valid[1]),
    .sym_channel    (quad_sym_channel[1]),
    .sym_data       (quad_sym_data[1]),
    .sym_frame_start(quad_sym_frame_start[1]),
    .sym_mode       (quad_sym_mode[1]),
    .cfg_enable     (cfg_enable[7:4]),
    .cfg_qam256     (cfg_qam256[7:4]),
    .stat_locked    (stat_locked[7:4]),
    .stat_slip      (stat_slip[7:4]),
    .stat_frame     (stat_frame[7:4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  fec_quad u_quad2 (
    .clk            (clk),
    .rst_n          (quad_rst_n),
    .quad_id        (2'd2),
    .in_valid       (in_valid),
    .in_soft_i      (in_soft_i),
    .in_soft_q      (in_soft_q),
    .in_channel     (in_channel),
    .in_ready       (quad_ready[2]),
    .in_room        (quad_room[2]),
    .in_peer_room   (quad_room),
    .in_hold        (in_hold),
    .sym_valid      (quad_sym_valid[2]),
    .sym_channel    (quad_sym_channel[2]),
    .sym_data       (quad_sym_data[2]),
    .sym_frame_start(quad_sym_frame_start[2]),
    .sym_mode       (quad_sym_mode[2]),
    .cfg_enable     (cfg_enable[11:8]),
    .cfg_qam256     (cfg_qam256[11:8]),
    .stat_locked    (stat_locked[11:8]),
    .stat_slip      (stat_slip[11:8]),
    .stat_frame     (stat_frame[11:8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  fec_quad u_quad3 (
    .clk            (clk),
    .rst_n          (quad_rst_n),
    .quad_id        (2'd3),
    .in_valid       (in_valid),
    .in_soft_i      (in_soft_i),
    .in_soft_q      (in_soft_q),
    .in_channel     (in_channel),
    .in_ready       (quad_ready[3]),
    .in_room        (quad_room[3]),
    .in_peer_room   (quad_room),
    .in_hold        (in_hold),
    .sym_valid      (quad_sym_valid[3]),
    .sym_channel    (quad_sym_channel[3]),
    .sym_data       (quad_sym_data[3]),
    .sym_frame_start(quad_sym_frame_start[3]),
    .sym_mode       (quad_sym_mode[3]),
    .cfg_enable     (cfg_enable[15:12]),
    .cfg_qam256     (cfg_qam256[15:12]),
    .stat_locked    (stat_locked[15:12]),
    .stat_slip      (stat_slip[15:12]),
    .stat_frame     (stat_frame[15:12]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'b0000;

  // the port takes the copy of the partition next to it
  assign in_ready = quad_ready[0] & port_open;

  // symbol arrival registers
  logic [3:0]       arrival_valid;
  logic [3:0][1:0]  arrival_channel;
  logic [3:0][6:0]  arrival_data;
  logic [3:0]       arrival_frame_start;
  logic [3:0][3:0]  arrival_mode;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= quad_sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_channel <= quad_sym_channel;
    arrival_data <= quad_sym_data;
    arrival_frame_start <= quad_sym_frame_start;
    arrival_mode <= quad_sym_mode;
  end

  // deinterleaver
  logic [15:0]      block_ready;
  logic             block_read_start;
  logic [3:0]       block_read_channel;
  logic             block_word_valid;
  logic [34:0]      block_word;
  logic             block_word_last;
  logic             ring_request_valid;
  logic [3:0]       ring_request_channel;
  logic             ring_request_write;
  logic [5:0]       ring_request_addr;
  logic [34:0]      ring_request_data;
  logic             ring_request_ready;
  logic             ring_response_valid;
  logic [34:0]      ring_response_data;
  logic [15:0][3:0] channel_mode;
  logic [15:0]      bank_write_symbol;

  deinterleaver u_deinterleaver (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .sym_valid           (arrival_valid),
    .sym_channel         (arrival_channel),
    .sym_data            (arrival_data),
    .sym_frame_start     (arrival_frame_start),
    .sym_mode            (arrival_mode),
    .channel_enable      (channel_run),
    .block_ready         (block_ready),
    .block_read_start    (block_read_start),
    .block_read_channel  (block_read_channel),
    .block_word_valid    (block_word_valid),
    .block_word          (block_word),
    .block_word_last     (block_word_last),
    .ring_request_valid  (ring_request_valid),
    .ring_request_channel(ring_request_channel),
    .ring_request_write  (ring_request_write),
    .ring_request_addr   (ring_request_addr),
    .ring_request_data   (ring_request_data),
    .ring_request_ready  (ring_request_ready),
    .ring_response_valid (ring_response_valid),
    .ring_response_data  (ring_response_data),
    .hold_request        (hold_request),
    .channel_mode        (channel_mode),
    .bank_write_symbol   (bank_write_symbol)
  );

  // rs decoder
  logic       rs_valid;
  logic       rs_ready;
  logic [3:0] rs_channel;
  logic [6:0] rs_data;
  logic       rs_block_first;
  logic       rs_block_failed;
  logic       corrected_valid;
  logic [3:0] corrected_channel;
  logic [1:0] corrected_count;
  logic       failed_valid;
  logic [3:0] failed_channel;

  rs_decoder u_rs_decoder (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .block_ready           (block_ready),
    .block_read_start      (block_read_start),
    .block_read_channel    (block_read_channel),
    .block_word_valid      (block_word_valid),
    .block_word            (block_word),
    .block_word_last       (block_word_last),
    .rs_valid              (rs_valid),
    .rs_ready              (rs_ready),
    .rs_channel            (rs_channel),
    .rs_data               (rs_data),
    .rs_block_first        (rs_block_first),
    .rs_block_failed       (rs_block_failed),
    .stat_corrected_valid  (corrected_valid),
    .stat_corrected_channel(corrected_channel),
    .stat_corrected_count  (corrected_count),
    .stat_failed_valid     (failed_valid),
    .stat_failed_channel   (failed_channel)
  );

  // mpeg sync and egress
  logic        ts_valid;
  logic        ts_ready;
  logic [3:0]  ts_channel;
  logic [7:0]  ts_data;
  logic        ts_sop;
  logic [15:0] mpeg_locked;
  logic        packet_valid;
  logic [3:0]  packet_channel;
  logic        packet_error;

  mpeg_sync u_mpeg_sync (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .channel_enable      (channel_run),
    .rs_valid            (rs_valid),
    .rs_channel          (rs_channel),
    .rs_data             (rs_data),
    .rs_block_first      (rs_block_first),
    .rs_block_failed     (rs_block_failed),
    .rs_ready            (rs_ready),
    .ring_request_valid  (ring_request_valid),
    .ring_request_channel(ring_request_channel),
    .ring_request_write  (ring_request_write),
    .ring_request_addr   (ring_request_addr),
    .ring_request_data   (ring_request_data),
    .ring_request_ready  (ring_request_ready),
    .ring_response_valid (ring_response_valid),
    .ring_response_data  (ring_response_data),
    .ts_valid            (ts_valid),
    .ts_channel          (ts_channel),
    .ts_data             (ts_data),
    .ts_sop              (ts_sop),
    .ts_ready            (ts_ready),
    .mpeg_locked         (mpeg_locked),
    .packet_valid        (packet_valid),
    .packet_channel      (packet_channel),
    .packet_error        (packet_error)
  );

  logic fifo_valid;
  logic fifo_ready;

  egress_fifo u_egress_fifo (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .ts_valid    (ts_valid),
    .ts_channel  (ts_channel),
    .ts_data     (ts_data),
    .ts_sop      (ts_sop),
    .ts_ready    (ts_ready),
    .fifo_valid  (fifo_valid),
    .fifo_channel(out_channel),
    .fifo_data   (out_data),
    .fifo_sop    (out_sop),
    .fifo_ready  (fifo_ready)
  );

  assign out_valid = fifo_valid & port_open;
  assign fifo_ready = out_ready & port_open;

  // status
  logic [15:0][9:0]  count_increments;
  logic              status_take;
  logic [3:0]        status_take_channel;

  status_counters u_status_counters (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .frame_pulse      (stat_frame),
    .slip_pulse       (stat_slip),
    .corrected_valid  (corrected_valid),
    .corrected_channel(corrected_channel),
    .corrected_count  (corrected_count),
    .failed_valid     (failed_valid),
    .failed_channel   (failed_channel),
    .packet_valid     (packet_valid),
    .packet_channel   (packet_channel),
    .packet_error     (packet_error),
    .take             (status_take),
    .take_channel     (status_take_channel),
    .count_increments (count_increments)
  );

  logic [15:0]       status_frame_locked;
  logic [15:0]       status_mpeg_locked;
  logic [15:0][3:0]  status_mode;
  logic [15:0][15:0] count_frames;
  logic [15:0][15:0] count_slips;
  logic [15:0][15:0] count_corrected;
  logic [15:0][15:0] count_failed_blocks;
  logic [15:0][15:0] count_packets;
  logic [15:0][15:0] count_packet_errors;
  logic              status_valid;
  logic              status_core_reset;
  logic [15:0]       counter_clear;
  logic [15:0]       counter_clear_pending;

  status_sync u_status_sync (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .frame_locked_core  (stat_locked),
    .mpeg_locked_core   (mpeg_locked),
    .mode_core          (channel_mode),
    .count_increments   (count_increments),
    .take               (status_take),
    .take_channel       (status_take_channel),
    .hclk               (hclk),
    .ahb_reset          (ahb_reset),
    .status_frame_locked(status_frame_locked),
    .status_mpeg_locked (status_mpeg_locked),
    .status_mode        (status_mode),
    .count_frames       (count_frames),
    .count_slips        (count_slips),
    .count_corrected    (count_corrected),
    .count_failed_blocks(count_failed_blocks),
    .count_packets      (count_packets),
    .count_packet_errors(count_packet_errors),
    .status_valid       (status_valid),
    .status_core_reset  (status_core_reset),
    .counter_clear      (counter_clear),
    .clear_pending      (counter_clear_pending)
  );

  // register port
  ahb_registers u_ahb_registers (
    .hclk               (hclk),
    .ahb_reset          (ahb_reset),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .master_enable      (master_enable),
    .master_qam256      (master_qam256),
    .master_changed     (master_changed),
    .settings_pending   (settings_pending),
    .status_core_reset  (status_core_reset),
    .status_valid       (status_valid),
    .status_frame_locked(status_frame_locked),
    .status_mpeg_locked (status_mpeg_locked),
    .status_mode        (status_mode),
    .count_frames       (count_frames),
    .count_slips        (count_slips),
    .count_corrected    (count_corrected),
    .count_failed_blocks(count_failed_blocks),
    .count_packets      (count_packets),
    .count_packet_errors(count_packet_errors),
    .counter_clear      (counter_clear),
    .clear_pending      (counter_clear_pending)
  );

  // a partition symbol must reach its bank within six cycles, since the slot scheduler assumes fixed write slots
  logic [15:0] symbol_left;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      symbol_left[c] = quad_sym_valid[c / 4] && quad_sym_channel[c / 4] == 2'(c % 4);
    end
  end

  // synthesis translate_off
  bit checks_armed;

  arm_checks u_arm_checks (.clk, .reset(core_reset), .armed(checks_armed));

  // the restart after a constellation change holds the bank for 16 cycles and assumes that the
  // partition sends the old stream's last symbol within the first eight, so any later symbol of the
  // channel belongs to the new stream, which begins with a frame start
  logic [15:0] symbol_first;
  int          restart_age [NUM_CHANNELS];
  bit   [15:0] awaiting_frame;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      symbol_first[c] = symbol_left[c] && quad_sym_frame_start[c / 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (core_reset !== 1'b0 || !cfg_enable[c]) begin
        awaiting_frame[c] <= 1'b0;
      end else if (!channel_run[c] && !awaiting_frame[c]) begin
        awaiting_frame[c] <= 1'b1;
        restart_age[c] <= 0;
      end else if (awaiting_frame[c]) begin
        restart_age[c] <= restart_age[c] + 1;
        if (symbol_left[c] && restart_age[c] >= 8) begin
          awaiting_frame[c] <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_restart_bound
    assert property (@(posedge clk) disable iff (!checks_armed || core_reset !== 1'b0)
      awaiting_frame[c] && restart_age[c] >= 8 && symbol_left[c] |-> symbol_first[c])
      else $error("channel %0d: old stream's symbol %0d cycles after its constellation changed", c, restart_age[c]);
  end

  // a symbol that left its partition up to six cycles before a core reset is cleared with the bank
  bit [7:1] reset_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:1], core_reset !== 1'b0};
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_write_bound
    assert property (@(posedge clk) disable iff (!checks_armed || core_reset !== 1'b0 || reset_history != '0)
      $past(symbol_left[c], 6) |-> (bank_write_symbol[c] || $past(bank_write_symbol[c], 1)
        || $past(bank_write_symbol[c], 2) || $past(bank_write_symbol[c], 3) || $past(bank_write_symbol[c], 4)
        || $past(bank_write_symbol[c], 5)))
      else $error("channel %0d: symbol not written to its bank within six cycles", c);
  end
  // synthesis translate_on

endmodule
