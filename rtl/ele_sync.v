// Two-flop synchroniser
module ele_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] async_in,
  output wire [WIDTH-1:0] sync_out
);

  reg [WIDTH-1:0] sync_q1;
  reg [WIDTH-1:0] sync_q2;

  always @(posedge clk) begin
    sync_q1 <= async_in;
    sync_q2 <= sync_q1;
  end

  assign sync_out = sync_q2;

endmodule
