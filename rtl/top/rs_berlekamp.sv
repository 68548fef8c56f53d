module rs_berlekamp (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            start,
  input  logic            take,
  input  logic [5:0][6:0] syndrome,
  output logic            busy,
  output logic            result_valid,
  // each coefficient is clocked by its own gate
  /* verilator lint_off MULTIDRIVEN */
  output logic [3:0][6:0] locator,
  output logic [2:0][6:0] evaluator,
  /* verilator lint_on MULTIDRIVEN */
  output logic [2:0]      locator_length
);

  // sequence: six iterations of twelve steps, then three evaluator terms of six
  logic       evaluating;
  logic [2:0] iteration;
  logic [3:0] step;
  logic       last_step;
  logic       last_iteration;

  assign last_step = evaluating ? (step == 4'd5) : (step == 4'd11);
  assign last_iteration = evaluating ? (iteration == 3'd2) : (iteration == 3'd5);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      result_valid <= 1'b0;
      evaluating <= 1'b0;
      iteration <= '0;
    end else if (start) begin
      busy <= 1'b1;
      evaluating <= 1'b0;
      iteration <= '0;
    end else if (busy) begin
      if (last_step) begin
        if (last_iteration) begin
          iteration <= '0;
          evaluating <= 1'b1;
          if (evaluating) begin
            busy <= 1'b0;
            result_valid <= 1'b1;
          end
        end else begin
          iteration <= iteration + 3'd1;
        end
      end
    end else if (take) begin
      result_valid <= 1'b0;
    end
  end

  // step counter, clocked while the solver runs
  logic step_clock;

  clock_gate u_step_gate (
    .clk      (clk),
    .enable   (start | busy),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (reset | start) begin
      step <= '0;
    end else if (last_step) begin
      step <= '0;
    end else begin
      step <= step + 4'd1;
    end
  end

  // Syndromes are taken in reverse order (syndrome 6 first), which moves the
  // extension symbol to the locator zero. An extension error then shows as a
  // locator of lower degree than the register length.
  logic [3:0] window_index;
  logic [6:0] window;

  // a negative index wraps above 5 and selects zero
  assign window_index = {1'b0, iteration} - {2'b00, step[1:0]};

  always_comb begin
    window = '0;
    for (int m = 0; m < 6; m++) begin
      if (window_index == 4'(m)) begin
        window = syndrome[5 - m];
      end
    end
  end

  // Each step loads the operands of the next one, so the general multiplier
  // runs from registers to registers.
  logic [6:0]      gamma;
  logic [6:0]      delta;
  logic [6:0]      partial;
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0][6:0] previous;
  /* verilator lint_on MULTIDRIVEN */
  logic [6:0]      operand_a;
  logic [6:0]      operand_b;
  logic [6:0]      next_a;
  logic [6:0]      next_b;
  logic [6:0]      product;

  always_comb begin
    next_a = gamma;
    next_b = locator[0];
    case (step)
      4'd0, 4'd1, 4'd2, 4'd3: begin
        next_a = locator[step[1:0]];
        next_b = window;
      end
      4'd4: begin
        next_b = locator[3];
      end
      4'd5: begin
        next_a = delta;
        next_b = previous[2];
      end
      4'd6: begin
        next_b = locator[2];
      end
      4'd7: begin
        next_a = delta;
        next_b = previous[1];
      end
      4'd8: begin
        next_b = locator[1];
      end
      4'd9: begin
        next_a = delta;
        next_b = previous[0];
      end
      default: begin
        next_b = locator[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
  end

  gf128_multiply u_multiply (
    .a      (operand_a),
    .b      (operand_b),
    .product(product)
  );

  // discrepancy and evaluator terms
  logic delta_clock;

  clock_gate u_delta_gate (
    .clk      (clk),
    .enable   (busy & (step != 4'd0) & (step < 4'd5)),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(delta_clock)
  );

  always_ff @(posedge delta_clock) begin
    delta <= (step == 4'd1) ? product : (delta ^ product);
  end

  for (genvar k = 0; k < 3; k++) begin : g_evaluator
    logic evaluator_clock;

    clock_gate u_evaluator_gate (
      .clk      (clk),
      .enable   (busy & evaluating & (step == 4'd5) & (iteration[1:0] == 2'(k))),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .clk_gated(evaluator_clock)
    );

    always_ff @(posedge evaluator_clock) begin
      evaluator[k] <= delta;
    end
  end

  // locator update, highest coefficient first so that the old values are
  // still in place when the previous polynomial takes them
  logic       swap;
  logic       updating;
  logic       partial_clock;
  logic [3:0] coefficient_clock;
  logic       gamma_clock;

  assign updating = busy & ~evaluating;

  always_ff @(posedge clk) begin
    if (~start & updating & (step == 4'd5)) begin
      swap <= (delta != '0) & ({locator_length, 1'b0} <= {1'b0, iteration});
    end
  end

  clock_gate u_partial_gate (
    .clk      (clk),
    .enable   (~start & updating & ((step == 4'd5) | (step == 4'd7) | (step == 4'd9))),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= product;
  end

  // coefficient 3 at step 6, 2 at step 8, 1 at step 10 and 0 at step 11
  clock_gate u_coefficient3_gate (
    .clk      (clk),
    .enable   (start | (updating & (step == 4'd6))),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(coefficient_clock[3])
  );

  clock_gate u_coefficient2_gate (
    .clk      (clk),
    .enable   (start | (updating & (step == 4'd8))),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(coefficient_clock[2])
  );

  clock_gate u_coefficient1_gate (
    .clk      (clk),
    .enable   (start | (updating & (step == 4'd10))),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(coefficient_clock[1])
  );

  clock_gate u_coefficient0_gate (
    .clk      (clk),
    .enable   (start | (updating & (step == 4'd11))),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(coefficient_clock[0])
  );

  always_ff @(posedge coefficient_clock[3]) begin
    if (start) begin
      locator[3] <= 7'd0;
    end else begin
      locator[3] <= partial ^ product;
    end
  end

  always_ff @(posedge coefficient_clock[2]) begin
    if (start) begin
      locator[2] <= 7'd0;
      previous[2] <= 7'd0;
    end else begin
      locator[2] <= partial ^ product;
      previous[2] <= swap ? locator[2] : previous[1];
    end
  end

  always_ff @(posedge coefficient_clock[1]) begin
    if (start) begin
      locator[1] <= 7'd0;
      previous[1] <= 7'd0;
    end else begin
      locator[1] <= partial ^ product;
      previous[1] <= swap ? locator[1] : previous[0];
    end
  end

  always_ff @(posedge coefficient_clock[0]) begin
    if (start) begin
      locator[0] <= 7'd1;
      previous[0] <= 7'd1;
    end else begin
      locator[0] <= product;
      previous[0] <= swap ? locator[0] : '0;
    end
  end

  // register length and last discrepancy, on a change of length
  clock_gate u_gamma_gate (
    .clk      (clk),
    .enable   (start | (updating & (step == 4'd11) & swap)),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .clk_gated(gamma_clock)
  );

  always_ff @(posedge gamma_clock) begin
    if (start) begin
      gamma <= 7'd1;
      locator_length <= '0;
    end else begin
      locator_length <= iteration + 3'd1 - locator_length;
      gamma <= delta;
    end
  end

endmodule
