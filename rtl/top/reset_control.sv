module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic settings_loaded,
  input  logic hold_request,
  output logic core_reset,
  output logic quad_rst_n,
  output logic ahb_reset,
  output logic port_open,
  output logic in_hold
);

  // core reset. It lasts 13 cycles longer than the synchronized input, at least 16 cycles for the shortest pulse
  // of rst_n, six hclk cycles at 400 MHz, so that every edge that the settings and status handshakes have in flight
  // when it begins reaches its side while it lasts
  localparam logic [3:0] STRETCH = 4'd13;

  logic       rst_n_sync;
  logic [3:0] stretch_count;
  logic [2:0] open_count;

  sync_2ff u_core_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stretch_count <= STRETCH;
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end
    core_reset <= ~rst_n_sync | (stretch_count != 4'd0);
    quad_rst_n <= ~core_reset;
  end

  // ports open four cycles after the core reset ends
  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_count <= '0;
      port_open <= 1'b0;
    end else begin
      if (open_count != 3'd4) begin
        open_count <= open_count + 3'd1;
      end
      port_open <= (open_count >= 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_hold <= 1'b1;
    end else begin
      in_hold <= hold_request | ~settings_loaded | ~port_open;
    end
  end

  // ahb reset
  logic hresetn_sync;

  sync_2ff u_ahb_sync (
    .clk     (hclk),
    .async_in(hresetn),
    .sync_out(hresetn_sync)
  );

  always_ff @(posedge hclk) begin
    ahb_reset <= ~hresetn_sync;
  end

endmodule
