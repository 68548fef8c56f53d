// the kit's clock gate by its cell name, for proofs of units that instantiate it
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  icg_model u_model (.GCLK, .ENA, .SE, .CLK);

endmodule
