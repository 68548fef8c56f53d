// chain 0 leaves u_block0 on a net that leads nowhere, and chain 1 runs from the clk flops of u_block1 on to an hclk flop
module scan_block (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input scan_in;
 output scan_out;

 wire gated;
 wire net1;

 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(data),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R first (.CLK(gated),
    .D(data),
    .QN(net1),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R second (.CLK(gated),
    .D(net1),
    .QN(scan_out),
    .SE(scan_en),
    .SI(net1));
endmodule

module scan_blocks (clk,
    hclk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire link0;
 wire hclk_buffered;

 SDFHx1_ASAP7_75t_R head0 (.CLK(clk),
    .D(data),
    .QN(net1),
    .SE(scan_en),
    .SI(scan_in[0]));
 scan_block u_block0 (.clk(clk),
    .scan_en(scan_en),
    .data(data),
    .scan_in(net1),
    .scan_out(link0));
 TIELOx1_ASAP7_75t_R tie0 (.L(scan_out[0]));
 scan_block u_block1 (.clk(clk),
    .scan_en(scan_en),
    .data(data),
    .scan_in(scan_in[1]),
    .scan_out(net2));
 BUFx2_ASAP7_75t_R hclk_buffer (.A(hclk),
    .Y(hclk_buffered));
 SDFHx1_ASAP7_75t_R tail1 (.CLK(hclk_buffered),
    .D(data),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(net2));
endmodule
