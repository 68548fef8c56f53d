module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 4;
  parameter int CLOCKS = 1;
  parameter int CYCLES = 1024;

  logic              clk = 1'b0;
  logic [CLOCKS-1:0] clock_select = '0;
  logic [CLOCKS-1:0] clocks;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // one clock runs at a time, so a chain that strays onto another clock stops moving
  assign clocks = clock_select & {CLOCKS{clk}};

  scan_dut u_dut (.clocks, .scan_en, .scan_in, .scan_out);

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // length, inversion and clock of each chain, from the trace
  logic [31:0]       chain_table [3 * CHAINS];
  logic [CHAINS-1:0] pushed [CYCLES];
  logic [31:0]       pattern [CHAINS];
  string             chain_file;
  int                compared = 0;
  int                mismatches = 0;

  // the last rising edge of clock was edge number cycle
  task automatic compare(int clock, int cycle);
    for (int k = 0; k < CHAINS; k++) begin
      int first;
      logic expected;
      if (int'(chain_table[3 * k + 2]) != clock) continue;
      first = cycle - int'(chain_table[3 * k]) + 1;
      if (first < 0) continue;
      expected = pushed[first][k] ^ chain_table[3 * k + 1][0];
      compared++;
      if (scan_out[k] !== expected) begin
        if (mismatches < 10) $display("chain %0d, edge %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
        mismatches++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "scan_shift: no +chains file");
    $readmemh(chain_file, chain_table);
    for (int k = 0; k < CHAINS; k++) pattern[k] = 32'h1234_5679 + 32'h9e37_79b9 * k;

    for (int clock = 0; clock < CLOCKS; clock++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge clk);
        if (cycle == 0) clock_select = CLOCKS'(1) << clock;
        if (cycle > 0) compare(clock, cycle - 1);
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = pattern[k][0];
          pushed[cycle][k] = pattern[k][0];
          pattern[k] = {1'b0, pattern[k][31:1]} ^ (pattern[k][0] ? 32'ha300_0000 : 32'h0);
        end
      end
      @(negedge clk);
      compare(clock, CYCLES - 1);
      clock_select = '0;
    end

    $display("scan_shift: %0d bits compared, %0d mismatches", compared, mismatches);
    $finish;
  end

endmodule
