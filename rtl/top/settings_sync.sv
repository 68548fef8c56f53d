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
  logic        load_wanted;

  // hclk side
  logic [15:0] hold_enable;
  logic [15:0] hold_qam256;
  logic        hold_reload;
  logic        acknowledge_sync;
  logic        wanted_sync;
  logic        loaded_sync;
  logic        changed_unsent;
  logic        idle;
  logic        idle_previous;
  logic        reload;
  logic        launch;

  sync_2ff #(.WIDTH(3)) u_to_hclk (
    .clk     (hclk),
    .async_in({acknowledge_toggle, load_wanted, settings_loaded}),
    .sync_out({acknowledge_sync, wanted_sync, loaded_sync})
  );

  // the holding register changes only while no handshake is outstanding
  assign idle = (request_toggle == acknowledge_sync);

  // the core asks for its settings once its reset has ended. Its request falls with the
  // acknowledge of the reload, and the two bits can reach hclk a cycle apart, so a reload is
  // sent only after the acknowledge has been seen for a cycle
  assign reload = wanted_sync & idle & idle_previous;
  assign launch = (idle & (changed_unsent | master_changed)) | reload;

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
      hold_reload <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      hold_enable <= master_enable;
      hold_qam256 <= master_qam256;
      hold_reload <= wanted_sync;
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      changed_unsent <= 1'b0;
      idle_previous <= 1'b0;
      settings_pending <= 1'b1;
    end else begin
      changed_unsent <= (changed_unsent | master_changed) & ~launch;
      idle_previous <= idle;
      settings_pending <= ~idle | changed_unsent | master_changed | ~loaded_sync;
    end
  end

  // clk side
  logic request_sync;
  logic load_now;

  sync_2ff u_to_clk (
    .clk     (clk),
    .async_in(request_toggle),
    .sync_out(request_sync)
  );

  assign load_now = request_sync != acknowledge_toggle;

  // in reset each request is acknowledged without a load, so that the core starts from the
  // values sent after its reset ends. Only a load sent as the reload marks the settings loaded
  logic load_clock;

  clock_gate u_load_gate (
    .clk      (clk),
    .enable   (load_now),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .clk_gated(load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (core_reset) begin
      cfg_enable <= '0;
      cfg_qam256 <= '1;
      acknowledge_toggle <= request_sync;
      settings_loaded <= 1'b0;
    end else begin
      cfg_enable <= hold_enable;
      cfg_qam256 <= hold_qam256;
      acknowledge_toggle <= request_sync;
      settings_loaded <= settings_loaded | hold_reload;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_wanted <= 1'b0;
    end else begin
      load_wanted <= ~settings_loaded & ~(load_now & hold_reload);
    end
  end

endmodule
