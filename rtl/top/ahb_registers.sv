module ahb_registers (
  input  logic              hclk,
  input  logic              ahb_reset,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,
  output logic [15:0]       master_enable,
  output logic [15:0]       master_qam256,
  output logic              master_changed,
  input  logic              settings_pending,
  input  logic              status_core_reset,
  input  logic              status_valid,
  input  logic [15:0]       status_frame_locked,
  input  logic [15:0]       status_mpeg_locked,
  input  logic [15:0][3:0]  status_mode,
  input  logic [15:0][15:0] count_frames,
  input  logic [15:0][15:0] count_slips,
  input  logic [15:0][15:0] count_corrected,
  input  logic [15:0][15:0] count_failed_blocks,
  input  logic [15:0][15:0] count_packets,
  input  logic [15:0][15:0] count_packet_errors,
  output logic [15:0]       counter_clear,
  input  logic [15:0]       clear_pending
);

  localparam logic [31:0] ID_VALUE = 32'h4746_4543;

  // address map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CHANNEL_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_CHANNEL_QAM256 = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_LOCKED = 12'h010;
  localparam logic [11:0] ADDR_MPEG_LOCKED = 12'h014;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h018;
  localparam logic [2:0]  CHANNEL_BLOCK = 3'b001;

  // address phase decode
  logic request;
  logic address_global;
  logic address_channel;
  logic address_error;
  logic address_read_only;

  assign request = ahb_hsel & ahb_htrans[1];
  assign address_global = (ahb_haddr[11:5] == '0) & (ahb_haddr[4:2] <= 3'd6);
  assign address_channel = (ahb_haddr[11:9] == CHANNEL_BLOCK);

  // registers that a write cannot change: ID, STATUS, FRAME_LOCKED and MPEG_LOCKED, and each channel's
  // CHANNEL_STATUS and six counters; a write to one of them answers ERROR (release 1.3)
  assign address_read_only = address_channel ? (ahb_haddr[4:2] != 3'd0)
                                             : (ahb_haddr[4:2] == ADDR_ID[4:2]) | (ahb_haddr[4:2] == ADDR_STATUS[4:2])
                                               | (ahb_haddr[4:2] == ADDR_FRAME_LOCKED[4:2])
                                               | (ahb_haddr[4:2] == ADDR_MPEG_LOCKED[4:2]);
  assign address_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(address_global | address_channel)
                         | (ahb_hwrite & address_read_only);

  // address phase registers, without reset so that a transfer taken in the last reset cycles completes
  logic        phase_valid;
  logic        phase_write;
  logic        phase_error;
  logic [11:0] phase_addr;
  logic [2:0]  recent_request;
  logic        error_second;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_write <= ahb_hwrite;
      phase_error <= address_error;
      phase_addr <= ahb_haddr;
    end
  end

  // a transfer still held in reset with no request in the last three cycles is stale power-up state
  always_ff @(posedge hclk) begin
    recent_request <= {recent_request[1:0], request};
    if (ahb_hready) begin
      phase_valid <= request;
    end else begin
      phase_valid <= phase_valid & (~ahb_reset | (|recent_request));
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      error_second <= 1'b0;
    end else begin
      error_second <= phase_valid & phase_error & ~ahb_reset & ~error_second;
    end
  end

  assign ahb_hreadyout = ~phase_valid | (~ahb_reset & ~(phase_error & ~error_second));
  assign ahb_hresp = phase_valid & phase_error & ~ahb_reset;

  // data phase
  logic       write_done;
  logic       read_active;
  logic       phase_global;
  logic [3:0] phase_channel;
  logic [2:0] phase_register;

  assign write_done = phase_valid & phase_write & ~phase_error & ~ahb_reset;
  assign read_active = phase_valid & ~phase_write & ~phase_error;
  assign phase_global = (phase_addr[11:9] != CHANNEL_BLOCK);
  assign phase_channel = phase_addr[8:5];
  assign phase_register = phase_addr[4:2];

  // settings
  logic [15:0] next_enable;
  logic [15:0] next_qam256;
  logic        reset_delay;

  always_comb begin
    next_enable = master_enable;
    next_qam256 = master_qam256;
    if (write_done) begin
      if (phase_addr == ADDR_CHANNEL_ENABLE) begin
        next_enable = ahb_hwdata[15:0];
      end
      if (phase_addr == ADDR_CHANNEL_QAM256) begin
        next_qam256 = ahb_hwdata[15:0];
      end
      if (!phase_global && phase_register == 3'd0) begin
        next_enable[phase_channel] = ahb_hwdata[0];
        next_qam256[phase_channel] = ahb_hwdata[1];
      end
    end
  end

  always_ff @(posedge hclk) begin
    reset_delay <= ahb_reset;
  end

  // counter clear, one pulse a write
  assign counter_clear = (write_done && phase_addr == ADDR_COUNTER_CLEAR) ? ahb_hwdata[15:0] : 16'd0;

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      master_enable <= '0;
      master_qam256 <= '1;
      master_changed <= 1'b0;
    end else begin
      master_enable <= next_enable;
      master_qam256 <= next_qam256;
      master_changed <= reset_delay | (next_enable != master_enable) | (next_qam256 != master_qam256);
    end
  end

  // read data
  logic [31:0] global_data;
  logic [31:0] channel_data;

  always_comb begin
    global_data = '0;
    case (phase_addr)
      ADDR_ID: global_data = ID_VALUE;
      ADDR_STATUS: global_data = {29'd0, status_valid, status_core_reset, settings_pending | master_changed};
      ADDR_CHANNEL_ENABLE: global_data = {16'd0, master_enable};
      ADDR_CHANNEL_QAM256: global_data = {16'd0, master_qam256};
      ADDR_FRAME_LOCKED: global_data = {16'd0, status_frame_locked & {16{status_valid}}};
      ADDR_MPEG_LOCKED: global_data = {16'd0, status_mpeg_locked & {16{status_valid}}};
      default: global_data = '0;
    endcase
  end

  always_comb begin
    channel_data = '0;
    case (phase_register)
      3'd0: channel_data = {30'd0, master_qam256[phase_channel], master_enable[phase_channel]};
      3'd1: channel_data = {24'd0, status_mode[phase_channel], 2'd0, status_mpeg_locked[phase_channel],
                            status_frame_locked[phase_channel]};
      3'd2: channel_data = {16'd0, count_frames[phase_channel]};
      3'd3: channel_data = {16'd0, count_slips[phase_channel]};
      3'd4: channel_data = {16'd0, count_corrected[phase_channel]};
      3'd5: channel_data = {16'd0, count_failed_blocks[phase_channel]};
      3'd6: channel_data = {16'd0, count_packets[phase_channel]};
      default: channel_data = {16'd0, count_packet_errors[phase_channel]};
    endcase
    if (phase_register != 3'd0 && !status_valid) begin
      channel_data = '0;
    end
    if (phase_register >= 3'd2 && clear_pending[phase_channel]) begin
      channel_data = '0;
    end
  end

  assign ahb_hrdata = read_active ? (phase_global ? global_data : channel_data) : '0;

endmodule
