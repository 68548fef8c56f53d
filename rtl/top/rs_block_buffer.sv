module rs_block_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic        write_slot,
  input  logic [4:0]  write_word,
  input  logic [34:0] write_data,
  input  logic        read_enable,
  input  logic        read_slot,
  input  logic [4:0]  read_word,
  output logic        read_valid,
  output logic [34:0] read_data
);

  // two slots of 32 words, 26 used by a block
  logic [63:0] stored_word;
  logic [28:0] unused_upper;

  regfile_64x64 u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(write_enable),
    .write_addr  ({write_slot, write_word}),
    .write_data  ({29'd0, write_data}),
    .read_enable (read_enable),
    .read_addr   ({read_slot, read_word}),
    .read_valid  (read_valid),
    .read_data   (stored_word)
  );

  assign read_data = stored_word[34:0];
  assign unused_upper = stored_word[63:35];

endmodule
