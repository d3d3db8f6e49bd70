// Tile word to bank and bank address
module ele_bank_hash (
  input  wire [3:0] word_column,
  input  wire [5:0] row,
  output wire [1:0] bank,
  output wire [7:0] bank_address
);

  // neighbouring columns and rows land in other banks
  assign bank         = word_column[1:0] ^ row[1:0];
  assign bank_address = {row, word_column[3:2]};

endmodule
