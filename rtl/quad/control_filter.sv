module control_filter
  import gunnel_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       acquired,
  input  logic       checked,
  input  logic       found,
  input  logic [3:0] control,
  output logic [3:0] mode
);

  logic       supported;
  logic [3:0] word_mode;
  logic [3:0] candidate;
  logic [1:0] repeats;

  // control word table
  always_comb begin
    supported = 1'b1;
    case (control)
      4'b0000, 4'b0001: word_mode = MODE_128_1;
      4'b0011: word_mode = MODE_64_2;
      4'b0101: word_mode = MODE_32_4;
      4'b0111: word_mode = MODE_16_8;
      4'b1001: word_mode = MODE_8_16;
      default: begin
        supported = 1'b0;
        word_mode = MODE_128_1;
      end
    endcase
  end

  // a new mode must arrive in three consecutive trailers
  logic new_word;
  logic repeated;

  assign new_word = found & supported & (word_mode != mode);
  assign repeated = (repeats != 2'd0) & (word_mode == candidate);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      repeats <= 2'd0;
    end else if (acquired) begin
      repeats <= 2'd0;
    end else if (checked) begin
      if (new_word) begin
        if (repeated) begin
          if (repeats == 2'd2) begin
            repeats <= 2'd0;
          end else begin
            repeats <= repeats + 2'd1;
          end
        end else begin
          repeats <= 2'd1;
        end
      end else begin
        repeats <= 2'd0;
      end
    end
  end

  // mode and candidate
  logic mode_clock;
  logic candidate_clock;

  clock_gate u_mode_gate (
    .clk      (clk),
    .enable   (clear | (acquired ? supported : (checked & new_word & repeated & (repeats == 2'd2)))),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(mode_clock)
  );

  always_ff @(posedge mode_clock) begin
    if (reset | clear) begin
      mode <= MODE_128_1;
    end else if (acquired) begin
      mode <= word_mode;
    end else begin
      mode <= candidate;
    end
  end

  clock_gate u_candidate_gate (
    .clk      (clk),
    .enable   (clear | (~acquired & checked & new_word & ~repeated)),
    .reset    (reset),
    .scan_en  (scan_en),
    .clk_gated(candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (reset | clear) begin
      candidate <= MODE_128_1;
    end else begin
      candidate <= word_mode;
    end
  end

endmodule
