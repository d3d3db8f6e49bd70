// Projection lane: one sample a cycle from the group's base point to a tile request.
// Lane LANE adds LANE steps to the group's base point, takes the reciprocal
// depth, applies the radial lens and the intrinsics and rounds the pixel half
// up. The last stage holds the bank request that the arbiter serves. Every
// multiply takes two stages, and values after a failed on-tile test are not used.
module ele_lane #(
  parameter LANE      = 0,
  parameter TAG_WIDTH = 1
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,
  input  wire                 stall,

  // frame constants, copied at start
  input  wire                 start,
  input  wire [15:0]          z_near,
  input  wire [15:0]          r2_max,
  input  wire [15:0]          k1,
  input  wire [15:0]          k2,
  input  wire [15:0]          fx,
  input  wire [15:0]          fy,
  input  wire [15:0]          cx,
  input  wire [15:0]          cy,

  // group from the broadcast, lane 0 needs no step
  input  wire                 in_valid,
  input  wire [77:0]          in_point,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [74:0]          in_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [TAG_WIDTH-1:0] in_tag,

  // bank request and sample, read stage
  output wire                 request_valid,
  output wire [1:0]           request_bank,
  output wire [7:0]           request_address,
  output wire [2:0]           request_slot,
  output wire                 sample_valid,
  output wire                 sample_on_tile,
  output wire [6:0]           sample_column,
  output wire [5:0]           sample_row,
  output wire [TAG_WIDTH-1:0] sample_tag
);

  wire advance = ~stall;

  // frame constants
  reg [19:0] depth_limit;
  reg [15:0] radius_limit;
  reg [15:0] lens_k1;
  reg [15:0] lens_k2;
  reg [15:0] focal_x;
  reg [15:0] focal_y;
  reg [16:0] centre_x;
  reg [16:0] centre_y;
  wire       clk_constants;

  ele_clock_gate u_gate_constants (
    .clk       (clk),
    .enable    (start | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_constants)
  );

  // the rounding half of 64ths of a pixel is folded into the principal point
  always @(posedge clk_constants) begin
    depth_limit  <= {z_near, 4'd0};
    radius_limit <= r2_max;
    lens_k1      <= k1;
    lens_k2      <= k2;
    focal_x      <= fx;
    focal_y      <= fy;
    centre_x     <= {cx[15], cx} + 17'd32;
    centre_y     <= {cy[15], cy} + 17'd32;
  end

  // control bits
  reg  valid_0;
  reg  valid_1;
  reg  valid_8;
  reg  valid_9;
  reg  valid_10;
  reg  valid_11;
  reg  valid_12;
  reg  valid_13;
  reg  valid_14;
  reg  valid_15;
  reg  valid_16;
  reg  valid_17;
  reg  valid_18;
  reg  valid_19;
  reg  valid_20;
  reg  valid_21;
  reg  request_21;
  wire valid_7;
  wire on_tile;
  wire clk_control;

  ele_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always @(posedge clk_control) begin
    if (rst) begin
      valid_0    <= 1'b0;
      valid_1    <= 1'b0;
      valid_8    <= 1'b0;
      valid_9    <= 1'b0;
      valid_10   <= 1'b0;
      valid_11   <= 1'b0;
      valid_12   <= 1'b0;
      valid_13   <= 1'b0;
      valid_14   <= 1'b0;
      valid_15   <= 1'b0;
      valid_16   <= 1'b0;
      valid_17   <= 1'b0;
      valid_18   <= 1'b0;
      valid_19   <= 1'b0;
      valid_20   <= 1'b0;
      valid_21   <= 1'b0;
      request_21 <= 1'b0;
    end else begin
      valid_0    <= in_valid;
      valid_1    <= valid_0;
      valid_8    <= valid_7;
      valid_9    <= valid_8;
      valid_10   <= valid_9;
      valid_11   <= valid_10;
      valid_12   <= valid_11;
      valid_13   <= valid_12;
      valid_14   <= valid_13;
      valid_15   <= valid_14;
      valid_16   <= valid_15;
      valid_17   <= valid_16;
      valid_18   <= valid_17;
      valid_19   <= valid_18;
      valid_20   <= valid_19;
      valid_21   <= valid_20;
      request_21 <= valid_20 & on_tile;
    end
  end

  // stage 0: local copy of the group
  reg [77:0]          point_0;
  reg [TAG_WIDTH-1:0] tag_0;
  wire [25:0]         offset_x;
  wire [25:0]         offset_y;
  wire [25:0]         offset_z;
  wire                clk_0;

  ele_clock_gate u_gate_0 (
    .clk       (clk),
    .enable    ((advance & in_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_0)
  );

  always @(posedge clk_0) begin
    point_0 <= in_point;
    tag_0   <= in_tag;
  end

  // LANE steps past the base point
  generate
    if (LANE == 0) begin : gen_offset_none
      assign offset_x = 26'd0;
      assign offset_y = 26'd0;
      assign offset_z = 26'd0;
    end else begin : gen_offset
      reg [74:0] step_0;

      always @(posedge clk_0) begin
        step_0 <= in_step;
      end

      if (LANE == 1) begin : gen_one
        assign offset_x = {step_0[24], step_0[24:0]};
        assign offset_y = {step_0[49], step_0[49:25]};
        assign offset_z = {step_0[74], step_0[74:50]};
      end else begin : gen_two
        assign offset_x = {step_0[24:0], 1'b0};
        assign offset_y = {step_0[49:25], 1'b0};
        assign offset_z = {step_0[74:50], 1'b0};
      end
    end
  endgenerate

  // stage 1: sample point
  // X and Y of a sample between its endpoints fit 24 bits, as C does
  /* verilator lint_off UNUSEDSIGNAL */
  reg [25:0]          x_1;
  reg [25:0]          y_1;
  /* verilator lint_on UNUSEDSIGNAL */
  reg [25:0]          z_1;
  reg [TAG_WIDTH-1:0] tag_1;
  wire                clk_1;

  ele_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    ((advance & valid_0) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  always @(posedge clk_1) begin
    x_1   <= point_0[25:0] + offset_x;
    y_1   <= point_0[51:26] + offset_y;
    z_1   <= point_0[77:52] + offset_z;
    tag_1 <= tag_0;
  end

  // stages 2 to 7: reciprocal depth
  wire                behind_7;
  wire [4:0]          shift_7;
  wire [16:0]         reciprocal_7;
  wire [23:0]         x_7;
  wire [23:0]         y_7;
  wire [TAG_WIDTH-1:0] tag_7;

  ele_reciprocal #(
    .SIDE_WIDTH (48 + TAG_WIDTH)
  ) u_reciprocal (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (advance),
    .depth_limit    (depth_limit),
    .in_valid       (valid_1),
    .depth          (z_1),
    .side_in        ({tag_1, y_1[23:0], x_1[23:0]}),
    .out_valid      (valid_7),
    .out_behind     (behind_7),
    .out_shift      (shift_7),
    .out_reciprocal (reciprocal_7),
    .side_out       ({tag_7, y_7, x_7})
  );

  // stage 8: X * Y1 and Y * Y1, carry-save
  wire [39:0] ratio_x_sum;
  wire [39:0] ratio_x_carry;
  wire [39:0] ratio_y_sum;
  wire [39:0] ratio_y_carry;

  ele_mult #(
    .A_WIDTH  (24),
    .A_SIGNED (1),
    .B_WIDTH  (17),
    .B_SIGNED (0),
    .P_WIDTH  (40),
    .ADDEND   (0)
  ) u_ratio_x (
    .a      (x_7),
    .b      (reciprocal_7),
    .addend (40'd0),
    .sum    (ratio_x_sum),
    .carry  (ratio_x_carry)
  );

  ele_mult #(
    .A_WIDTH  (24),
    .A_SIGNED (1),
    .B_WIDTH  (17),
    .B_SIGNED (0),
    .P_WIDTH  (40),
    .ADDEND   (0)
  ) u_ratio_y (
    .a      (y_7),
    .b      (reciprocal_7),
    .addend (40'd0),
    .sum    (ratio_y_sum),
    .carry  (ratio_y_carry)
  );

  reg                 behind_8;
  reg [4:0]           scale_8;
  reg [39:0]          ratio_x_sum_8;
  reg [39:0]          ratio_x_carry_8;
  reg [39:0]          ratio_y_sum_8;
  reg [39:0]          ratio_y_carry_8;
  reg [TAG_WIDTH-1:0] tag_8;
  wire                clk_8;

  ele_clock_gate u_gate_8 (
    .clk       (clk),
    .enable    ((advance & valid_7) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_8)
  );

  // the product is shifted right by lz + 2 = 26 - shift, 6 of them fixed
  always @(posedge clk_8) begin
    behind_8        <= behind_7;
    scale_8         <= 5'd20 - shift_7;
    ratio_x_sum_8   <= ratio_x_sum;
    ratio_x_carry_8 <= ratio_x_carry;
    ratio_y_sum_8   <= ratio_y_sum;
    ratio_y_carry_8 <= ratio_y_carry;
    tag_8           <= tag_7;
  end

  // stage 9: final adds
  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] ratio_x = ratio_x_sum_8 + ratio_x_carry_8;
  wire [39:0] ratio_y = ratio_y_sum_8 + ratio_y_carry_8;
  /* verilator lint_on UNUSEDSIGNAL */

  reg                 behind_9;
  reg [4:0]           scale_9;
  reg [33:0]          ratio_x_9;
  reg [33:0]          ratio_y_9;
  reg [TAG_WIDTH-1:0] tag_9;
  wire                clk_9;

  ele_clock_gate u_gate_9 (
    .clk       (clk),
    .enable    ((advance & valid_8) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_9)
  );

  always @(posedge clk_9) begin
    behind_9  <= behind_8;
    scale_9   <= scale_8;
    ratio_x_9 <= ratio_x[39:6];
    ratio_y_9 <= ratio_y[39:6];
    tag_9     <= tag_8;
  end

  // stage 10: x / z and y / z, saturated to Q2.14
  wire [33:0] scaled_x = $signed(ratio_x_9) >>> scale_9;
  wire [33:0] scaled_y = $signed(ratio_y_9) >>> scale_9;
  wire        fits_x   = scaled_x[33:15] == {19{scaled_x[15]}};
  wire        fits_y   = scaled_y[33:15] == {19{scaled_y[15]}};
  wire [15:0] limit_x  = scaled_x[33] ? 16'h8000 : 16'h7fff;
  wire [15:0] limit_y  = scaled_y[33] ? 16'h8000 : 16'h7fff;

  reg                 behind_10;
  reg [15:0]          normal_x_10;
  reg [15:0]          normal_y_10;
  reg [TAG_WIDTH-1:0] tag_10;
  wire                clk_10;

  ele_clock_gate u_gate_10 (
    .clk       (clk),
    .enable    ((advance & valid_9) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_10)
  );

  always @(posedge clk_10) begin
    behind_10   <= behind_9;
    normal_x_10 <= fits_x ? scaled_x[15:0] : limit_x;
    normal_y_10 <= fits_y ? scaled_y[15:0] : limit_y;
    tag_10      <= tag_9;
  end

  // stage 11: XN^2 + YN^2, carry-save
  wire [31:0] square_x_sum;
  wire [31:0] square_x_carry;
  wire [31:0] square_y_sum;
  wire [31:0] square_y_carry;

  ele_mult #(
    .A_WIDTH  (16),
    .A_SIGNED (1),
    .B_WIDTH  (16),
    .B_SIGNED (1),
    .P_WIDTH  (32),
    .ADDEND   (0)
  ) u_square_x (
    .a      (normal_x_10),
    .b      (normal_x_10),
    .addend (32'd0),
    .sum    (square_x_sum),
    .carry  (square_x_carry)
  );

  ele_mult #(
    .A_WIDTH  (16),
    .A_SIGNED (1),
    .B_WIDTH  (16),
    .B_SIGNED (1),
    .P_WIDTH  (32),
    .ADDEND   (0)
  ) u_square_y (
    .a      (normal_y_10),
    .b      (normal_y_10),
    .addend (32'd0),
    .sum    (square_y_sum),
    .carry  (square_y_carry)
  );

  reg                 behind_11;
  reg [15:0]          normal_x_11;
  reg [15:0]          normal_y_11;
  reg [31:0]          square_x_sum_11;
  reg [31:0]          square_x_carry_11;
  reg [31:0]          square_y_sum_11;
  reg [31:0]          square_y_carry_11;
  reg [TAG_WIDTH-1:0] tag_11;
  wire                clk_11;

  ele_clock_gate u_gate_11 (
    .clk       (clk),
    .enable    ((advance & valid_10) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_11)
  );

  always @(posedge clk_11) begin
    behind_11         <= behind_10;
    normal_x_11       <= normal_x_10;
    normal_y_11       <= normal_y_10;
    square_x_sum_11   <= square_x_sum;
    square_x_carry_11 <= square_x_carry;
    square_y_sum_11   <= square_y_sum;
    square_y_carry_11 <= square_y_carry;
    tag_11            <= tag_10;
  end

  // stage 12: R2, four rows to two and the final add
  wire [31:0] merge_sum       = square_x_sum_11 ^ square_x_carry_11 ^ square_y_sum_11;
  wire [30:0] merge_majority  = (square_x_sum_11[30:0] & square_x_carry_11[30:0]) | (square_x_sum_11[30:0] & square_y_sum_11[30:0]) | (square_x_carry_11[30:0] & square_y_sum_11[30:0]);
  wire [31:0] merge_carry     = {merge_majority, 1'b0};
  wire [31:0] radius_sum      = merge_sum ^ merge_carry ^ square_y_carry_11;
  wire [30:0] radius_majority = (merge_sum[30:0] & merge_carry[30:0]) | (merge_sum[30:0] & square_y_carry_11[30:0]) | (merge_carry[30:0] & square_y_carry_11[30:0]);

  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] radius = radius_sum + {radius_majority, 1'b0};
  /* verilator lint_on UNUSEDSIGNAL */

  reg                 behind_12;
  reg [15:0]          normal_x_12;
  reg [15:0]          normal_y_12;
  reg [17:0]          radius_12;
  reg [TAG_WIDTH-1:0] tag_12;
  wire                clk_12;

  ele_clock_gate u_gate_12 (
    .clk       (clk),
    .enable    ((advance & valid_11) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_12)
  );

  always @(posedge clk_12) begin
    behind_12   <= behind_11;
    normal_x_12 <= normal_x_11;
    normal_y_12 <= normal_y_11;
    radius_12   <= radius[31:14];
    tag_12      <= tag_11;
  end

  // stage 13: wide test, R2^2 and K1 * R2 + 2^28, carry-save
  // A sample with R2 above 16 bits is wide, so the products use the low 16 bits.
  wire [31:0] radius_square_sum;
  wire [31:0] radius_square_carry;
  wire [32:0] linear_sum;
  wire [32:0] linear_carry;

  ele_mult #(
    .A_WIDTH  (16),
    .A_SIGNED (0),
    .B_WIDTH  (16),
    .B_SIGNED (0),
    .P_WIDTH  (32),
    .ADDEND   (0)
  ) u_radius_square (
    .a      (radius_12[15:0]),
    .b      (radius_12[15:0]),
    .addend (32'd0),
    .sum    (radius_square_sum),
    .carry  (radius_square_carry)
  );

  ele_mult #(
    .A_WIDTH  (16),
    .A_SIGNED (1),
    .B_WIDTH  (16),
    .B_SIGNED (0),
    .P_WIDTH  (33),
    .ADDEND   (1)
  ) u_linear (
    .a      (lens_k1),
    .b      (radius_12[15:0]),
    .addend (33'h010000000),
    .sum    (linear_sum),
    .carry  (linear_carry)
  );

  reg                 behind_13;
  reg                 wide_13;
  reg [15:0]          normal_x_13;
  reg [15:0]          normal_y_13;
  reg [31:0]          radius_square_sum_13;
  reg [31:0]          radius_square_carry_13;
  reg [32:0]          linear_sum_13;
  reg [32:0]          linear_carry_13;
  reg [TAG_WIDTH-1:0] tag_13;
  wire                clk_13;

  ele_clock_gate u_gate_13 (
    .clk       (clk),
    .enable    ((advance & valid_12) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_13)
  );

  always @(posedge clk_13) begin
    behind_13              <= behind_12;
    wide_13                <= radius_12 > {2'd0, radius_limit};
    normal_x_13            <= normal_x_12;
    normal_y_13            <= normal_y_12;
    radius_square_sum_13   <= radius_square_sum;
    radius_square_carry_13 <= radius_square_carry;
    linear_sum_13          <= linear_sum;
    linear_carry_13        <= linear_carry;
    tag_13                 <= tag_12;
  end

  // stage 14: R4 and 2^14 + ((K1 * R2) >> 14)
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] radius_square = radius_square_sum_13 + radius_square_carry_13;
  wire [32:0] linear        = linear_sum_13 + linear_carry_13;
  /* verilator lint_on UNUSEDSIGNAL */

  reg                 behind_14;
  reg                 wide_14;
  reg [15:0]          normal_x_14;
  reg [15:0]          normal_y_14;
  reg [17:0]          radius_fourth_14;
  reg [18:0]          linear_14;
  reg [TAG_WIDTH-1:0] tag_14;
  wire                clk_14;

  ele_clock_gate u_gate_14 (
    .clk       (clk),
    .enable    ((advance & valid_13) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_14)
  );

  always @(posedge clk_14) begin
    behind_14        <= behind_13;
    wide_14          <= wide_13;
    normal_x_14      <= normal_x_13;
    normal_y_14      <= normal_y_13;
    radius_fourth_14 <= radius_square[31:14];
    linear_14        <= linear[32:14];
    tag_14           <= tag_13;
  end

  // stage 15: K2 * R4 + (linear << 14), carry-save
  wire [34:0] lens_sum;
  wire [34:0] lens_carry;

  ele_mult #(
    .A_WIDTH  (19),
    .A_SIGNED (1),
    .B_WIDTH  (16),
    .B_SIGNED (1),
    .P_WIDTH  (35),
    .ADDEND   (1)
  ) u_lens (
    .a      ({1'b0, radius_fourth_14}),
    .b      (lens_k2),
    .addend ({{2{linear_14[18]}}, linear_14, 14'd0}),
    .sum    (lens_sum),
    .carry  (lens_carry)
  );

  reg                 behind_15;
  reg                 wide_15;
  reg [15:0]          normal_x_15;
  reg [15:0]          normal_y_15;
  reg [34:0]          lens_sum_15;
  reg [34:0]          lens_carry_15;
  reg [TAG_WIDTH-1:0] tag_15;
  wire                clk_15;

  ele_clock_gate u_gate_15 (
    .clk       (clk),
    .enable    ((advance & valid_14) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_15)
  );

  always @(posedge clk_15) begin
    behind_15     <= behind_14;
    wide_15       <= wide_14;
    normal_x_15   <= normal_x_14;
    normal_y_15   <= normal_y_14;
    lens_sum_15   <= lens_sum;
    lens_carry_15 <= lens_carry;
    tag_15        <= tag_14;
  end

  // stage 16: lens factor L
  /* verilator lint_off UNUSEDSIGNAL */
  wire [34:0] lens = lens_sum_15 + lens_carry_15;
  /* verilator lint_on UNUSEDSIGNAL */

  reg                 behind_16;
  reg                 wide_16;
  reg [15:0]          normal_x_16;
  reg [15:0]          normal_y_16;
  reg [20:0]          lens_16;
  reg [TAG_WIDTH-1:0] tag_16;
  wire                clk_16;

  ele_clock_gate u_gate_16 (
    .clk       (clk),
    .enable    ((advance & valid_15) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_16)
  );

  always @(posedge clk_16) begin
    behind_16   <= behind_15;
    wide_16     <= wide_15;
    normal_x_16 <= normal_x_15;
    normal_y_16 <= normal_y_15;
    lens_16     <= lens[34:14];
    tag_16      <= tag_15;
  end

  // stage 17: XN * L and YN * L, carry-save
  wire [35:0] distorted_x_sum;
  wire [35:0] distorted_x_carry;
  wire [35:0] distorted_y_sum;
  wire [35:0] distorted_y_carry;

  ele_mult #(
    .A_WIDTH  (21),
    .A_SIGNED (1),
    .B_WIDTH  (16),
    .B_SIGNED (1),
    .P_WIDTH  (36),
    .ADDEND   (0)
  ) u_distorted_x (
    .a      (lens_16),
    .b      (normal_x_16),
    .addend (36'd0),
    .sum    (distorted_x_sum),
    .carry  (distorted_x_carry)
  );

  ele_mult #(
    .A_WIDTH  (21),
    .A_SIGNED (1),
    .B_WIDTH  (16),
    .B_SIGNED (1),
    .P_WIDTH  (36),
    .ADDEND   (0)
  ) u_distorted_y (
    .a      (lens_16),
    .b      (normal_y_16),
    .addend (36'd0),
    .sum    (distorted_y_sum),
    .carry  (distorted_y_carry)
  );

  reg                 behind_17;
  reg                 wide_17;
  reg [35:0]          distorted_x_sum_17;
  reg [35:0]          distorted_x_carry_17;
  reg [35:0]          distorted_y_sum_17;
  reg [35:0]          distorted_y_carry_17;
  reg [TAG_WIDTH-1:0] tag_17;
  wire                clk_17;

  ele_clock_gate u_gate_17 (
    .clk       (clk),
    .enable    ((advance & valid_16) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_17)
  );

  always @(posedge clk_17) begin
    behind_17            <= behind_16;
    wide_17              <= wide_16;
    distorted_x_sum_17   <= distorted_x_sum;
    distorted_x_carry_17 <= distorted_x_carry;
    distorted_y_sum_17   <= distorted_y_sum;
    distorted_y_carry_17 <= distorted_y_carry;
    tag_17               <= tag_16;
  end

  // stage 18: XD and YD
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] distorted_x = distorted_x_sum_17 + distorted_x_carry_17;
  wire [35:0] distorted_y = distorted_y_sum_17 + distorted_y_carry_17;
  /* verilator lint_on UNUSEDSIGNAL */

  reg                 behind_18;
  reg                 wide_18;
  reg [21:0]          distorted_x_18;
  reg [21:0]          distorted_y_18;
  reg [TAG_WIDTH-1:0] tag_18;
  wire                clk_18;

  ele_clock_gate u_gate_18 (
    .clk       (clk),
    .enable    ((advance & valid_17) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_18)
  );

  always @(posedge clk_18) begin
    behind_18      <= behind_17;
    wide_18        <= wide_17;
    distorted_x_18 <= distorted_x[35:14];
    distorted_y_18 <= distorted_y[35:14];
    tag_18         <= tag_17;
  end

  // stage 19: FX * XD + ((CX + 32) << 14), carry-save
  wire [38:0] pixel_x_sum;
  wire [38:0] pixel_x_carry;
  wire [38:0] pixel_y_sum;
  wire [38:0] pixel_y_carry;

  ele_mult #(
    .A_WIDTH  (22),
    .A_SIGNED (1),
    .B_WIDTH  (16),
    .B_SIGNED (0),
    .P_WIDTH  (39),
    .ADDEND   (1)
  ) u_pixel_x (
    .a      (distorted_x_18),
    .b      (focal_x),
    .addend ({{8{centre_x[16]}}, centre_x, 14'd0}),
    .sum    (pixel_x_sum),
    .carry  (pixel_x_carry)
  );

  ele_mult #(
    .A_WIDTH  (22),
    .A_SIGNED (1),
    .B_WIDTH  (16),
    .B_SIGNED (0),
    .P_WIDTH  (39),
    .ADDEND   (1)
  ) u_pixel_y (
    .a      (distorted_y_18),
    .b      (focal_y),
    .addend ({{8{centre_y[16]}}, centre_y, 14'd0}),
    .sum    (pixel_y_sum),
    .carry  (pixel_y_carry)
  );

  reg                 behind_19;
  reg                 wide_19;
  reg [38:0]          pixel_x_sum_19;
  reg [38:0]          pixel_x_carry_19;
  reg [38:0]          pixel_y_sum_19;
  reg [38:0]          pixel_y_carry_19;
  reg [TAG_WIDTH-1:0] tag_19;
  wire                clk_19;

  ele_clock_gate u_gate_19 (
    .clk       (clk),
    .enable    ((advance & valid_18) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_19)
  );

  always @(posedge clk_19) begin
    behind_19        <= behind_18;
    wide_19          <= wide_18;
    pixel_x_sum_19   <= pixel_x_sum;
    pixel_x_carry_19 <= pixel_x_carry;
    pixel_y_sum_19   <= pixel_y_sum;
    pixel_y_carry_19 <= pixel_y_carry;
    tag_19           <= tag_18;
  end

  // stage 20: rounded pixel, (U + 32) >> 6 with U in 64ths
  /* verilator lint_off UNUSEDSIGNAL */
  wire [38:0] pixel_x = pixel_x_sum_19 + pixel_x_carry_19;
  wire [38:0] pixel_y = pixel_y_sum_19 + pixel_y_carry_19;
  /* verilator lint_on UNUSEDSIGNAL */

  reg                 behind_20;
  reg                 wide_20;
  reg [18:0]          column_20;
  reg [18:0]          row_20;
  reg [TAG_WIDTH-1:0] tag_20;
  wire                clk_20;

  ele_clock_gate u_gate_20 (
    .clk       (clk),
    .enable    ((advance & valid_19) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_20)
  );

  always @(posedge clk_20) begin
    behind_20 <= behind_19;
    wide_20   <= wide_19;
    column_20 <= pixel_x[38:20];
    row_20    <= pixel_y[38:20];
    tag_20    <= tag_19;
  end

  // stage 21: on-tile test and bank request
  wire [1:0] bank;
  wire [7:0] bank_address;

  assign on_tile = ~behind_20 & ~wide_20 & ~|column_20[18:7] & ~|row_20[18:6];

  ele_bank_hash u_bank_hash (
    .word_column  (column_20[6:3]),
    .row          (row_20[5:0]),
    .bank         (bank),
    .bank_address (bank_address)
  );

  reg                 on_tile_21;
  reg [1:0]           bank_21;
  reg [7:0]           address_21;
  reg [6:0]           column_21;
  reg [5:0]           row_21;
  reg [TAG_WIDTH-1:0] tag_21;
  wire                clk_21;

  ele_clock_gate u_gate_21 (
    .clk       (clk),
    .enable    ((advance & valid_20) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_21)
  );

  always @(posedge clk_21) begin
    on_tile_21 <= on_tile;
    bank_21    <= bank;
    address_21 <= bank_address;
    column_21  <= column_20[6:0];
    row_21     <= row_20[5:0];
    tag_21     <= tag_20;
  end

  assign request_valid   = request_21;
  assign request_bank    = bank_21;
  assign request_address = address_21;
  assign request_slot    = column_21[2:0];
  assign sample_valid    = valid_21;
  assign sample_on_tile  = on_tile_21;
  assign sample_column   = column_21;
  assign sample_row      = row_21;
  assign sample_tag      = tag_21;

endmodule
