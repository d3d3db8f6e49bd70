// Bank arbiter: tile bank reads for the read stage, tile writes and the served mask.
// Each bank reads the word of its lowest unserved requesting lane, and every
// lane on that word shares the read. Lanes served during a stall are marked in
// the served mask, so the next cycle serves the rest. A tile write always
// takes its bank, and no read issues in a cycle stalled by a write or the FIFO.
module ele_bank_arbiter #(
  parameter LANES = 2
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire               stall,

  // requests of the read stage
  input  wire [LANES-1:0]   request_valid,
  input  wire [2*LANES-1:0] request_bank,
  input  wire [8*LANES-1:0] request_address,
  input  wire [3*LANES-1:0] request_slot,
  output wire [LANES-1:0]   served,

  // tile write and FIFO hold, both registered
  input  wire               write_valid,
  input  wire [1:0]         write_bank,
  input  wire [7:0]         write_address,
  input  wire [127:0]       write_data,
  input  wire               last_group,
  input  wire               fifo_full,

  // tile banks
  output reg  [3:0]         bank_enable,
  output reg  [3:0]         bank_write,
  output reg  [31:0]        bank_address,
  output wire [127:0]       bank_write_data,

  // read data returning in the next cycle
  output reg  [LANES-1:0]   return_valid,
  output reg  [2*LANES-1:0] return_bank,
  output reg  [3*LANES-1:0] return_slot
);

  reg  [LANES-1:0] served_mask;
  wire [LANES-1:0] pending = request_valid & ~served_mask;
  wire             issue   = ~write_valid & ~(last_group & fifo_full);

  // lowest pending lane of each bank picks the word
  reg [31:0]      winner_address;
  reg [3:0]       winner_valid;
  reg [LANES-1:0] grant;
  integer         bank;
  integer         lane;

  always @* begin
    winner_address = 32'd0;
    winner_valid   = 4'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
        if (pending[lane] && request_bank[2*lane +: 2] == bank[1:0]) begin
          winner_address[8*bank +: 8] = request_address[8*lane +: 8];
          winner_valid[bank]          = 1'b1;
        end
      end
    end

    for (lane = 0; lane < LANES; lane = lane + 1)
      grant[lane] = pending[lane] && request_address[8*lane +: 8] == winner_address[8*request_bank[2*lane +: 2] +: 8];
  end

  // bank ports, the write wins
  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      bank_write[bank]           = write_valid && write_bank == bank[1:0];
      bank_enable[bank]          = bank_write[bank] | (issue & winner_valid[bank]);
      bank_address[8*bank +: 8]  = bank_write[bank] ? write_address : winner_address[8*bank +: 8];
    end
  end

  assign bank_write_data = write_data;

  // served mask clears when the group leaves the read stage
  wire clk_served;

  ele_clock_gate u_gate_served (
    .clk       (clk),
    .enable    (issue | ~stall | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_served)
  );

  always @(posedge clk_served) begin
    if (rst | ~stall)
      served_mask <= {LANES{1'b0}};
    else
      served_mask <= served_mask | grant;
  end

  // returning reads
  always @(posedge clk) begin
    if (rst)
      return_valid <= {LANES{1'b0}};
    else
      return_valid <= issue ? grant : {LANES{1'b0}};
  end

  always @(posedge clk) begin
    return_bank <= request_bank;
    return_slot <= request_slot;
  end

  assign served = served_mask;

endmodule
