module regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // read data returns two cycles after the request, from a register beside the macro;
  // a read of the word written in the same cycle returns the old word
  logic [63:0] macro_rdata;
  logic        read_pending;

  // each port's clock runs only in cycles that access that port, so that its clock pin draws no power in
  // the others; scan shift holds both gates open, as at every other clock gate
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(read_clk)
  );

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(macro_rdata),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    read_valid <= read_pending;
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
    read_data <= macro_rdata;
  end

endmodule
