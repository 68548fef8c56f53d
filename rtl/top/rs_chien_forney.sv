module rs_chien_forney (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            start,
  input  logic [3:0][6:0] locator,
  input  logic [2:0][6:0] evaluator,
  input  logic [2:0]      locator_length,
  input  logic            release_errors,
  output logic            busy,
  output logic            result_valid,
  output logic            result_failed,
  output logic [1:0]      result_count,
  output logic [2:0]      error_valid,
  output logic [2:0][6:0] error_position,
  output logic [2:0][6:0] error_value
);

  // locator degree and register length checks
  logic [1:0] degree;
  logic       length_failed;

  always_comb begin
    degree = '0;
    for (int k = 1; k < 4; k++) begin
      if (locator[k] != '0) begin
        degree = 2'(k);
      end
    end
  end

  // the length may exceed the degree by one, for an error in the extension symbol
  assign length_failed = (locator_length > 3'd3) | ((locator_length - {1'b0, degree}) > 3'd1);

  // search state
  logic [7:0]      position;
  logic [1:0]      search_degree;
  logic [1:0]      root_count;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][6:0] term;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0][6:0] evaluator_term;
  logic            forney;
  logic [2:0]      forney_step;

  // Position counts the stream slots down from 129 while the evaluation point
  // alpha^(129 - position) steps up. Points for slots 127 to 129 repeat those of
  // slots 0 to 2, so roots there are not taken.
  logic       root;
  logic [6:0] numerator_sum;
  logic [6:0] denominator_sum;
  logic       advance;
  logic       search_end;
  logic [1:0] count_next;

  assign root = ((term[0] ^ term[1] ^ term[2] ^ term[3]) == '0) & (position < 8'd127);
  assign numerator_sum = evaluator_term[0] ^ evaluator_term[1] ^ evaluator_term[2];
  assign denominator_sum = term[1] ^ term[3];
  assign advance = busy & (forney ? (forney_step == 3'd6) : ~root);
  assign search_end = advance & (position == 8'd0);
  assign count_next = root_count + {1'b0, forney};

  // constant steps of the search terms
  logic [3:1][6:0] term_next;
  logic [2:0][6:0] evaluator_term_next;

  for (genvar k = 1; k < 4; k++) begin : g_locator_step
    gf128_power_multiply #(
      .POWER(k)
    ) u_step (
      .value  (term[k]),
      .product(term_next[k])
    );
  end

  // evaluator terms also step by alpha^-6, which folds the factor x^-6 of the error value into them
  for (genvar k = 0; k < 3; k++) begin : g_evaluator_step
    gf128_power_multiply #(
      .POWER(121 + k)
    ) u_step (
      .value  (evaluator_term[k]),
      .product(evaluator_term_next[k])
    );
  end

  // the constant term is loaded only at the start, the others also at each step
  logic constant_clock;
  logic term_clock;

  clock_gate u_constant_gate (
    .clk      (clk),
    .enable   (start),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(constant_clock)
  );

  clock_gate u_term_gate (
    .clk      (clk),
    .enable   (start | advance),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(term_clock)
  );

  always_ff @(posedge constant_clock) begin
    term[0] <= locator[0];
  end

  always_ff @(posedge term_clock) begin
    if (start) begin
      term[3:1] <= locator[3:1];
      evaluator_term <= evaluator;
    end else begin
      term[3:1] <= term_next[3:1];
      evaluator_term <= evaluator_term_next;
    end
  end

  // position, stepped with the terms
  logic position_clock;

  clock_gate u_position_gate (
    .clk      (clk),
    .enable   (start | advance),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (reset) begin
      position <= '0;
    end else if (start) begin
      position <= 8'd129;
    end else begin
      position <= position - 8'd1;
    end
  end

  // degree and count, taken at the start
  logic start_clock;

  clock_gate u_start_gate (
    .clk      (clk),
    .enable   (start),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(start_clock)
  );

  always_ff @(posedge start_clock) begin
    if (reset) begin
      result_count <= '0;
      search_degree <= '0;
    end else begin
      result_count <= locator_length[1:0];
      search_degree <= degree;
    end
  end

  // search control
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      result_valid <= 1'b0;
      result_failed <= 1'b0;
      forney <= 1'b0;
      forney_step <= '0;
      root_count <= '0;
    end else if (start) begin
      busy <= ~length_failed & (degree != 2'd0);
      result_valid <= length_failed | (degree == 2'd0);
      result_failed <= length_failed;
      forney <= 1'b0;
      forney_step <= '0;
      root_count <= '0;
    end else if (busy) begin
      if (forney) begin
        forney_step <= forney_step + 3'd1;
        if (advance) begin
          forney <= 1'b0;
          root_count <= count_next;
        end
      end else if (root) begin
        // a root beyond the degree, a repeated root or a zero value is a failure
        if ((root_count == search_degree) | (denominator_sum == '0) | (numerator_sum == '0)) begin
          busy <= 1'b0;
          result_valid <= 1'b1;
          result_failed <= 1'b1;
        end else begin
          forney <= 1'b1;
          forney_step <= '0;
        end
      end
      if (search_end) begin
        busy <= 1'b0;
        result_valid <= 1'b1;
        result_failed <= (count_next != search_degree);
      end
    end else if (release_errors) begin
      result_valid <= 1'b0;
    end
  end

  // forney: the inverse of the denominator as its 126th power, then the value
  logic [6:0] square;
  logic [6:0] square_next;
  logic [6:0] inverse;
  logic [6:0] numerator;
  logic [6:0] multiply_b;
  logic [6:0] product;
  logic [12:0] square_wide;

  always_comb begin
    square_wide = '0;
    for (int i = 0; i < 7; i++) begin
      square_wide[2 * i] = square[i];
    end
    for (int m = 12; m >= 7; m--) begin
      square_wide[m - 4] = square_wide[m - 4] ^ square_wide[m];
      square_wide[m - 7] = square_wide[m - 7] ^ square_wide[m];
    end
    square_next = square_wide[6:0];
  end

  assign multiply_b = (forney_step == 3'd6) ? numerator : square_next;

  gf128_multiply u_multiply (
    .a      (inverse),
    .b      (multiply_b),
    .product(product)
  );

  logic numerator_clock;

  always_ff @(posedge clk) begin
    if (~forney) begin
      square <= denominator_sum;
      inverse <= 7'd1;
    end else begin
      square <= square_next;
      inverse <= product;
    end
  end

  clock_gate u_numerator_gate (
    .clk      (clk),
    .enable   (~forney),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(numerator_clock)
  );

  always_ff @(posedge numerator_clock) begin
    numerator <= numerator_sum;
  end

  // error list, clocked only at a search start and at each value
  logic error_clock;
  logic error_write;

  assign error_write = forney & (forney_step == 3'd6);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (start | error_write),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (reset | start) begin
      error_valid <= '0;
    end else begin
      error_valid[root_count] <= 1'b1;
      error_position[root_count] <= position[6:0];
      error_value[root_count] <= product;
    end
  end

endmodule
