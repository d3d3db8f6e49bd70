// Four-entry pair queue between the transform unit and the broadcast
module ele_pair_queue #(
  parameter WIDTH = 163
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data
);

  wire [4*WIDTH-1:0] entries;
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       count;

  // pointers and count
  wire clk_control;

  ele_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (push | pop | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always @(posedge clk_control) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // entries
  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_entry
      wire clk_entry;

      ele_clock_gate u_gate_entry (
        .clk       (clk),
        .enable    ((push & write_pointer == index) | rst),
        .scan_en   (scan_en),
        .gated_clk (clk_entry)
      );

      reg [WIDTH-1:0] entry;

      always @(posedge clk_entry) begin
        entry <= push_data;
      end

      assign entries[WIDTH*index +: WIDTH] = entry;
    end
  endgenerate

  assign head_valid = count != 3'd0;
  assign head_data  = entries[WIDTH*read_pointer +: WIDTH];

endmodule
