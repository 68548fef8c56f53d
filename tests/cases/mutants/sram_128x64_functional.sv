module sram_128x64_functional (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic        rdata_valid,
  output logic [63:0] rdata
);

  sram_128x64 u_sram (.clk, .scan_en(1'b0), .ce, .we, .addr, .wdata, .rdata_valid, .rdata);

endmodule
