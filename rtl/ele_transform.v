// Transform unit: R * P + t for both endpoints, then the step and the first sample.
// Nine multipliers take one endpoint a cycle over two stages, and a third
// stage sums each row. The translation enters the first product of a row as
// t << 14, which the truncation by 2^10 leaves exact. The first endpoint waits
// for the second, and S = D >> lg and A = C0 + (S >> 1) go to the pair queue.
module ele_transform (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         stall,

  // endpoint from the sequencer
  input  wire         endpoint_valid,
  input  wire         endpoint_second,
  input  wire [47:0]  endpoint,
  input  wire [191:0] pose,
  input  wire [1:0]   pair_code,
  input  wire         pair_last,
  input  wire         pair_frame_last,
  input  wire [5:0]   pair_particle,

  // pair into the queue
  output wire         out_valid,
  output wire [77:0]  out_start,
  output wire [74:0]  out_step,
  output wire [1:0]   out_code,
  output wire         out_last,
  output wire         out_frame_last,
  output wire [5:0]   out_particle
);

  wire advance = ~stall;

  // control bits
  reg  valid_1;
  reg  valid_2;
  reg  valid_3;
  reg  valid_4;
  reg  second_1;
  reg  second_2;
  reg  second_3;
  wire clk_control;

  ele_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always @(posedge clk_control) begin
    if (rst) begin
      valid_1  <= 1'b0;
      valid_2  <= 1'b0;
      valid_3  <= 1'b0;
      valid_4  <= 1'b0;
      second_1 <= 1'b0;
      second_2 <= 1'b0;
      second_3 <= 1'b0;
    end else begin
      valid_1  <= endpoint_valid;
      valid_2  <= valid_1;
      valid_3  <= valid_2;
      valid_4  <= valid_3 & second_3;
      second_1 <= endpoint_second;
      second_2 <= second_1;
      second_3 <= second_2;
    end
  end

  // pair tag, carried with the second endpoint
  reg [9:0]  tag_1;
  reg [9:0]  tag_2;
  reg [9:0]  tag_3;
  reg [9:0]  tag_4;
  wire [3:0] clk_tag;

  ele_clock_gate u_gate_tag_1 (
    .clk       (clk),
    .enable    ((advance & endpoint_second) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_tag[0])
  );

  ele_clock_gate u_gate_tag_2 (
    .clk       (clk),
    .enable    ((advance & second_1) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_tag[1])
  );

  ele_clock_gate u_gate_tag_3 (
    .clk       (clk),
    .enable    ((advance & second_2) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_tag[2])
  );

  ele_clock_gate u_gate_tag_4 (
    .clk       (clk),
    .enable    ((advance & valid_3 & second_3) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_tag[3])
  );

  always @(posedge clk_tag[0]) begin
    tag_1 <= {pair_code, pair_last, pair_frame_last, pair_particle};
  end

  always @(posedge clk_tag[1]) begin
    tag_2 <= tag_1;
  end

  always @(posedge clk_tag[2]) begin
    tag_3 <= tag_2;
  end

  always @(posedge clk_tag[3]) begin
    tag_4 <= tag_3;
  end

  // stage 1: nine products, carry-save
  wire clk_1;

  ele_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    ((advance & endpoint_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  wire clk_2;

  ele_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    ((advance & valid_1) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_2)
  );

  wire [3*22*3-1:0] product_2;

  genvar row;
  genvar column;

  generate
    for (row = 0; row < 3; row = row + 1) begin : gen_row
      for (column = 0; column < 3; column = column + 1) begin : gen_column
        wire [31:0] translation;
        wire [31:0] product_sum;
        wire [31:0] product_carry;

        if (column == 0) begin : gen_translation
          assign translation = {{2{pose[144+16*row+15]}}, pose[144+16*row +: 16], 14'd0};
        end else begin : gen_plain
          assign translation = 32'd0;
        end

        ele_mult #(
          .A_WIDTH  (16),
          .A_SIGNED (1),
          .B_WIDTH  (16),
          .B_SIGNED (1),
          .P_WIDTH  (32),
          .ADDEND   ((column == 0) ? 1 : 0)
        ) u_product (
          .a      (pose[16*(3*row+column) +: 16]),
          .b      (endpoint[16*column +: 16]),
          .addend (translation),
          .sum    (product_sum),
          .carry  (product_carry)
        );

        reg [31:0] product_sum_1;
        reg [31:0] product_carry_1;

        always @(posedge clk_1) begin
          product_sum_1   <= product_sum;
          product_carry_1 <= product_carry;
        end

        // stage 2: final add, truncated by 2^10
        /* verilator lint_off UNUSEDSIGNAL */
        wire [31:0] product = product_sum_1 + product_carry_1;
        /* verilator lint_on UNUSEDSIGNAL */
        reg  [21:0] product_high;

        always @(posedge clk_2) begin
          product_high <= product[31:10];
        end

        assign product_2[22*(3*row+column) +: 22] = product_high;
      end
    end
  endgenerate

  // stage 3: camera point C, Q4 centimetres
  reg [71:0] camera_3;
  wire       clk_3;

  ele_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    ((advance & valid_2) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_3)
  );

  integer axis;

  always @(posedge clk_3) begin
    for (axis = 0; axis < 3; axis = axis + 1)
      camera_3[24*axis +: 24] <= {{2{product_2[22*(3*axis) + 21]}}, product_2[22*(3*axis) +: 22]}
                               + {{2{product_2[22*(3*axis+1) + 21]}}, product_2[22*(3*axis+1) +: 22]}
                               + {{2{product_2[22*(3*axis+2) + 21]}}, product_2[22*(3*axis+2) +: 22]};
  end

  // first endpoint waits for the second
  reg [71:0] first_camera;
  wire       clk_first;

  ele_clock_gate u_gate_first (
    .clk       (clk),
    .enable    ((advance & valid_3 & ~second_3) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_first)
  );

  always @(posedge clk_first) begin
    first_camera <= camera_3;
  end

  // stage 4: step S = (C1 - C0) >> lg, the lowest bit of the difference always shifted out
  reg [74:0] step_4;
  reg [71:0] first_4;

  genvar component;

  generate
    for (component = 0; component < 3; component = component + 1) begin : gen_step
      /* verilator lint_off UNUSEDSIGNAL */
      wire [24:0] difference = {camera_3[24*component + 23], camera_3[24*component +: 24]} - {first_camera[24*component + 23], first_camera[24*component +: 24]};
      /* verilator lint_on UNUSEDSIGNAL */
      reg  [24:0] step;

      always @* begin
        case (tag_3[9:8])
          2'd0:    step = {{1{difference[24]}}, difference[24:1]};
          2'd1:    step = {{2{difference[24]}}, difference[24:2]};
          2'd2:    step = {{3{difference[24]}}, difference[24:3]};
          default: step = {{4{difference[24]}}, difference[24:4]};
        endcase
      end

      always @(posedge clk_tag[3]) begin
        step_4[25*component +: 25] <= step;
      end
    end
  endgenerate

  always @(posedge clk_tag[3]) begin
    first_4 <= first_camera;
  end

  // stage 5: first sample A = C0 + (S >> 1), into the queue
  reg [77:0] start_point;

  always @* begin
    for (axis = 0; axis < 3; axis = axis + 1)
      start_point[26*axis +: 26] = {{2{first_4[24*axis + 23]}}, first_4[24*axis +: 24]} + {{2{step_4[25*axis + 24]}}, step_4[25*axis + 1 +: 24]};
  end

  assign out_valid      = valid_4;
  assign out_start      = start_point;
  assign out_step       = step_4;
  assign out_code       = tag_4[9:8];
  assign out_last       = tag_4[7];
  assign out_frame_last = tag_4[6];
  assign out_particle   = tag_4[5:0];

endmodule
