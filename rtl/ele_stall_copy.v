// One copy of the stall decision, kept as its own instance in every region
(* keep_hierarchy *)
module ele_stall_copy #(
  parameter LANES = 2
) (
  input  wire               rst,
  input  wire [LANES-1:0]   request_valid,
  input  wire [2*LANES-1:0] request_bank,
  input  wire [8*LANES-1:0] request_address,
  input  wire [LANES-1:0]   served,
  input  wire               write_valid,
  input  wire               last_group,
  input  wire               fifo_full,
  output wire               stall
);

  wire [LANES-1:0] pending = request_valid & ~served;

  // two pending lanes on different words of one bank
  reg     conflict;
  integer first;
  integer second;

  always @* begin
    conflict = 1'b0;
    for (second = 1; second < LANES; second = second + 1) begin
      for (first = 0; first < second; first = first + 1) begin
        if (pending[first] && pending[second] && request_bank[2*first +: 2] == request_bank[2*second +: 2] && request_address[8*first +: 8] != request_address[8*second +: 8])
          conflict = 1'b1;
      end
    end
  end

  assign stall = ~rst & (conflict | write_valid | (last_group & fifo_full));

endmodule
