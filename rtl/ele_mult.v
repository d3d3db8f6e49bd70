// Carry-save multiplier that returns a * b + addend as a sum and a carry row.
// The partial products use the inverted sign bit form, so no row needs sign
// extension, and a tree of 3:2 compressors reduces them to two rows. We
// register the pair and add it in the next stage, so a multiply takes two.
module ele_mult #(
  parameter A_WIDTH  = 16,
  // an unsigned a with a signed b is not supported, so pass a with a zero bit on top
  parameter A_SIGNED = 1,
  parameter B_WIDTH  = 16,
  parameter B_SIGNED = 1,
  // results wrap modulo 2^P_WIDTH, so P_WIDTH must hold the true value
  parameter P_WIDTH  = 32,
  parameter ADDEND   = 0
) (
  input  wire [A_WIDTH-1:0] a,
  input  wire [B_WIDTH-1:0] b,
  input  wire [P_WIDTH-1:0] addend,
  output wire [P_WIDTH-1:0] sum,
  output wire [P_WIDTH-1:0] carry
);

  // row counts
  localparam FIX_ROW = (A_SIGNED != 0) ? 1 : 0;
  localparam ROWS    = B_WIDTH + FIX_ROW + ((ADDEND != 0) ? 1 : 0);
  localparam DEPTH   = tree_depth(ROWS);
  localparam FIX     = (FIX_ROW != 0) ? B_WIDTH : 0;

  function integer reduced_rows;
    input integer rows;
    begin
      reduced_rows = (rows / 3) * 2 + rows % 3;
    end
  endfunction

  function integer tree_depth;
    input integer rows;
    integer count;
    integer level;
    begin
      count = rows;
      tree_depth = 0;
      for (level = 0; level < 32; level = level + 1) begin
        if (count > 2) begin
          count = reduced_rows(count);
          tree_depth = tree_depth + 1;
        end
      end
    end
  endfunction

  function integer rows_at;
    input integer rows;
    input integer level;
    integer index;
    begin
      rows_at = rows;
      for (index = 0; index < level; index = index + 1)
        rows_at = reduced_rows(rows_at);
    end
  endfunction

  // -2^(A-1) * (2^B - 1), the sum of the sign bit offsets of all rows
  function [P_WIDTH-1:0] sign_offset;
    input integer unused_argument;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < P_WIDTH; bit_index = bit_index + 1)
        sign_offset[bit_index] = (bit_index >= A_WIDTH - 1) && (bit_index <= A_WIDTH + B_WIDTH - 2);
      sign_offset = ~sign_offset + 1'b1;
    end
  endfunction

  localparam [P_WIDTH-1:0] SIGN_OFFSET = sign_offset(0);

  reg [P_WIDTH*ROWS-1:0] rows;
  reg [P_WIDTH*ROWS-1:0] reduced;
  reg [A_WIDTH-1:0]      selected;
  // the bits above P_WIDTH wrap away
  /* verilator lint_off UNUSEDSIGNAL */
  reg [P_WIDTH+A_WIDTH-1:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  reg [P_WIDTH-1:0]      x;
  reg [P_WIDTH-1:0]      y;
  reg [P_WIDTH-1:0]      z;
  integer                row;
  integer                level;
  integer                group;

  always @* begin
    rows = {(P_WIDTH*ROWS){1'b0}};

    // partial products, the sign bit inverted when a is signed
    for (row = 0; row < B_WIDTH; row = row + 1) begin
      if (B_SIGNED != 0 && row == B_WIDTH - 1)
        selected = b[row] ? ~a : {A_WIDTH{1'b0}};
      else
        selected = b[row] ? a : {A_WIDTH{1'b0}};
      if (A_SIGNED != 0)
        selected[A_WIDTH-1] = ~selected[A_WIDTH-1];
      shifted = {{P_WIDTH{1'b0}}, selected} << row;
      rows[P_WIDTH*row +: P_WIDTH] = shifted[P_WIDTH-1:0];
    end

    // sign offsets, plus one for a negated last row
    if (A_SIGNED != 0) begin
      rows[P_WIDTH*FIX +: P_WIDTH] = SIGN_OFFSET;
      if (B_SIGNED != 0)
        rows[P_WIDTH*FIX +: P_WIDTH] = SIGN_OFFSET + ({{(P_WIDTH-1){1'b0}}, b[B_WIDTH-1]} << (B_WIDTH - 1));
    end

    if (ADDEND != 0)
      rows[P_WIDTH*(ROWS-1) +: P_WIDTH] = addend;

    // 3:2 compressor tree
    for (level = 0; level < DEPTH; level = level + 1) begin
      reduced = {(P_WIDTH*ROWS){1'b0}};
      for (group = 0; group < rows_at(ROWS, level) / 3; group = group + 1) begin
        x = rows[P_WIDTH*(3*group)   +: P_WIDTH];
        y = rows[P_WIDTH*(3*group+1) +: P_WIDTH];
        z = rows[P_WIDTH*(3*group+2) +: P_WIDTH];
        reduced[P_WIDTH*(2*group)   +: P_WIDTH] = x ^ y ^ z;
        reduced[P_WIDTH*(2*group+1) +: P_WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (group = 0; group < rows_at(ROWS, level) % 3; group = group + 1)
        reduced[P_WIDTH*(2*(rows_at(ROWS, level)/3)+group) +: P_WIDTH] = rows[P_WIDTH*(3*(rows_at(ROWS, level)/3)+group) +: P_WIDTH];
      rows = reduced;
    end
  end

  assign sum   = rows[0 +: P_WIDTH];
  assign carry = rows[P_WIDTH +: P_WIDTH];

endmodule
