module sram_128x64 (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            ce,
  input  logic            we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic            rdata_valid,
  output logic [63:0] rdata
);

  // read data returns two cycles after the request, from a register beside the macro
  logic [63:0] macro_rdata;
  logic        read_pending;

  // the macro's clock runs only in cycles that access it, so that its clock pin draws no power in the
  // others; scan shift holds the gate open, as at every other clock gate
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk      (clk),
    .enable   (ce),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
    rdata_valid <= read_pending;
  end

  // read data capture
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (read_pending),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

endmodule
