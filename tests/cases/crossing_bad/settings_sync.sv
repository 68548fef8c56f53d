// settings_sync.sv of release 2.1, unchanged, the bad input of the settings crossing check
module settings_sync (
  input  logic        hclk,
  input  logic        ahb_reset,
  input  logic        scan_en,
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

  logic        request_toggle;
  logic        acknowledge_toggle;

  // hclk side
  logic [15:0] hold_enable;
  logic [15:0] hold_qam256;
  logic        acknowledge_sync;
  logic        loaded_sync;
  logic        changed_unsent;
  logic        reload_sent;
  logic        idle;
  logic        launch;

  sync_2ff #(.WIDTH(2)) u_to_hclk (
    .clk     (hclk),
    .async_in({acknowledge_toggle, settings_loaded}),
    .sync_out({acknowledge_sync, loaded_sync})
  );

  // the holding register changes only while no handshake is outstanding
  assign idle = (request_toggle == acknowledge_sync);
  // after a core reset the core waits for one load, which is sent even when nothing was written
  assign launch = idle & (changed_unsent | master_changed | (~loaded_sync & ~reload_sent));

  // holding register and request
  logic hold_clock;

  clock_gate u_hold_gate (
    .clk      (hclk),
    .enable   (launch),
    .reset    (ahb_reset),
    .scan_en  (scan_en),
    .clk_gated(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (ahb_reset) begin
      hold_enable <= '0;
      hold_qam256 <= '1;
      request_toggle <= 1'b0;
    end else begin
      hold_enable <= master_enable;
      hold_qam256 <= master_qam256;
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      changed_unsent <= 1'b0;
      reload_sent <= 1'b0;
      settings_pending <= 1'b1;
    end else begin
      changed_unsent <= (changed_unsent | master_changed) & ~launch;
      if (loaded_sync) begin
        reload_sent <= 1'b0;
      end else if (launch) begin
        reload_sent <= 1'b1;
      end
      settings_pending <= ~idle | changed_unsent | master_changed | ~loaded_sync;
    end
  end

  // clk side
  logic request_sync;

  sync_2ff u_to_clk (
    .clk     (clk),
    .async_in(request_toggle),
    .sync_out(request_sync)
  );

  logic load_clock;

  clock_gate u_load_gate (
    .clk      (clk),
    .enable   (request_sync != acknowledge_toggle),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .clk_gated(load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (core_reset) begin
      cfg_enable <= '0;
      cfg_qam256 <= '1;
      acknowledge_toggle <= 1'b0;
      settings_loaded <= 1'b0;
    end else begin
      cfg_enable <= hold_enable;
      cfg_qam256 <= hold_qam256;
      acknowledge_toggle <= request_sync;
      settings_loaded <= 1'b1;
    end
  end

endmodule
