module quad_framer_functional (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  cfg_enable,
  input  logic [3:0]  cfg_qam256,
  input  logic        group_valid,
  output logic        group_ready,
  input  logic [1:0]  group_channel,
  input  logic [3:0]  group_a,
  input  logic [3:0]  group_b,
  input  logic [29:0] group_uncoded,
  output logic [3:0]  slip_request,
  output logic        sym_valid,
  output logic [1:0]  sym_channel,
  output logic [6:0]  sym_data,
  output logic        sym_frame_start,
  output logic [3:0]  sym_mode,
  output logic [3:0]  stat_locked,
  output logic [3:0]  stat_slip,
  output logic [3:0]  stat_frame
);

  quad_framer u_framer (.clk, .reset, .scan_en(1'b0), .cfg_enable, .cfg_qam256, .group_valid, .group_ready,
                        .group_channel, .group_a, .group_b, .group_uncoded, .slip_request, .sym_valid, .sym_channel,
                        .sym_data, .sym_frame_start, .sym_mode, .stat_locked, .stat_slip, .stat_frame);

endmodule
