module settings_sync_enabled (
  input  logic        hclk,
  input  logic        ahb_reset,
  input  logic [15:0] master_enable,
  input  logic [15:0] master_qam256,
  input  logic        master_changed,
  output logic        settings_pending,
  input  logic        clk,
  input  logic        core_reset,
  output logic [15:0] cfg_enable,
  output logic [15:0] cfg_qam256,
  output logic        settings_loaded
);

  logic [15:0] qam256;

  settings_sync u_settings_sync (
    .hclk            (hclk),
    .ahb_reset       (ahb_reset),
    .master_enable   (master_enable),
    .master_qam256   (master_qam256),
    .master_changed  (master_changed),
    .settings_pending(settings_pending),
    .clk             (clk),
    .core_reset      (core_reset),
    .cfg_enable      (cfg_enable),
    .cfg_qam256      (qam256),
    .settings_loaded (settings_loaded)
  );

  assign cfg_qam256 = qam256 & cfg_enable;

endmodule
