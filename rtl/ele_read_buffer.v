// Read buffer of one lane: catches the lane's pixel across stalls.
// The returning word is written in the cycle it returns unless the scoring
// stage takes it directly, and the head drains when the scoring stage
// advances. Words return in group order, so two entries hold the group in the
// scoring stage and the next group, which can be served during a stall.
module ele_read_buffer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         stall,
  input  wire [511:0] bank_read_data,
  input  wire         return_valid,
  input  wire [1:0]   return_bank,
  input  wire [2:0]   return_slot,
  input  wire         needs_read,
  output wire [15:0]  pixel
);

  reg  [15:0] entry_0;
  reg  [15:0] entry_1;
  reg  [1:0]  entry_valid;
  reg         read_pointer;
  reg         write_pointer;

  // the lane's pixel of the returning word
  wire [127:0] returning_word  = bank_read_data[128*return_bank +: 128];
  wire [15:0]  returning_pixel = returning_word[16*return_slot +: 16];

  wire        empty = ~entry_valid[read_pointer];
  wire        take  = ~stall & needs_read;
  wire        push  = return_valid & ~(take & empty);
  wire        pop   = take & ~empty;
  wire [15:0] head  = read_pointer ? entry_1 : entry_0;

  assign pixel = empty ? returning_pixel : head;

  // valid bits
  wire [1:0] write_select = {write_pointer, ~write_pointer};
  wire [1:0] read_select  = {read_pointer, ~read_pointer};
  wire       clk_valid;

  ele_clock_gate u_gate_valid (
    .clk       (clk),
    .enable    (push | pop | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_valid)
  );

  always @(posedge clk_valid) begin
    if (rst)
      entry_valid <= 2'b00;
    else
      entry_valid <= (entry_valid & ~({2{pop}} & read_select)) | ({2{push}} & write_select);
  end

  // pointers
  wire clk_write;
  wire clk_read;

  ele_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (push | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  ele_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (pop | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  always @(posedge clk_write) begin
    if (rst)
      write_pointer <= 1'b0;
    else
      write_pointer <= ~write_pointer;
  end

  always @(posedge clk_read) begin
    if (rst)
      read_pointer <= 1'b0;
    else
      read_pointer <= ~read_pointer;
  end

  // entries
  wire clk_entry_0;
  wire clk_entry_1;

  ele_clock_gate u_gate_entry_0 (
    .clk       (clk),
    .enable    ((push & ~write_pointer) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_entry_0)
  );

  ele_clock_gate u_gate_entry_1 (
    .clk       (clk),
    .enable    ((push & write_pointer) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_entry_1)
  );

  always @(posedge clk_entry_0) begin
    entry_0 <= returning_pixel;
  end

  always @(posedge clk_entry_1) begin
    entry_1 <= returning_pixel;
  end

endmodule
