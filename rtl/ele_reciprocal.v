// Reciprocal depth for one lane: Y1 = 2^31 / M in six stages.
// We shift the depth left until its leading one sits at bit 24 and keep the
// top 16 bits as the mantissa M, read a seed from a 64-entry table and refine
// it with one Newton step of two multiplies. The side bus carries the lane's
// other values alongside, and the shift count goes out for the final scaling.
module ele_reciprocal #(
  parameter SIDE_WIDTH = 1
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire                  advance,
  input  wire [19:0]           depth_limit,
  input  wire                  in_valid,
  input  wire [25:0]           depth,
  input  wire [SIDE_WIDTH-1:0] side_in,
  output wire                  out_valid,
  output wire                  out_behind,
  output wire [4:0]            out_shift,
  output wire [16:0]           out_reciprocal,
  output wire [SIDE_WIDTH-1:0] side_out
);

  // seed table, floor(2^23 / (129 + 2 * index))
  function [1023:0] seed_table;
    input integer unused_argument;
    integer index;
    // every quotient is below 2^16
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] seed;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      for (index = 0; index < 64; index = index + 1) begin
        seed = (32'd1 << 23) / (129 + 2 * index);
        seed_table[16*index +: 16] = seed[15:0];
      end
    end
  endfunction

  localparam [1023:0] SEED = seed_table(0);

  reg                  valid_1;
  reg                  valid_2;
  reg                  valid_3;
  reg                  valid_4;
  reg                  valid_5;
  reg                  valid_6;
  reg                  behind_1;
  reg                  behind_2;
  reg                  behind_3;
  reg                  behind_4;
  reg                  behind_5;
  reg                  behind_6;
  reg [4:0]            shift_1;
  reg [4:0]            shift_2;
  reg [4:0]            shift_3;
  reg [4:0]            shift_4;
  reg [4:0]            shift_5;
  reg [4:0]            shift_6;
  reg [SIDE_WIDTH-1:0] side_1;
  reg [SIDE_WIDTH-1:0] side_2;
  reg [SIDE_WIDTH-1:0] side_3;
  reg [SIDE_WIDTH-1:0] side_4;
  reg [SIDE_WIDTH-1:0] side_5;
  reg [SIDE_WIDTH-1:0] side_6;
  reg [15:0]           mantissa_1;
  reg [15:0]           mantissa_2;
  reg [15:0]           seed_2;
  reg [15:0]           seed_3;
  reg [15:0]           seed_4;
  reg [31:0]           estimate_sum_3;
  reg [31:0]           estimate_carry_3;
  reg [16:0]           error_4;
  reg [32:0]           refined_sum_5;
  reg [32:0]           refined_carry_5;
  reg [16:0]           reciprocal_6;

  // control bits
  wire clk_control;

  ele_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always @(posedge clk_control) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  // stage 1: behind test and normalisation
  wire        behind   = $signed(depth) < $signed({6'd0, depth_limit});
  wire        zero_16  = ~|depth[24:9];
  wire [24:0] level_8  = zero_16 ? {depth[8:0], 16'd0} : depth[24:0];
  wire        zero_8   = ~|level_8[24:17];
  wire [22:0] level_4  = zero_8 ? {level_8[16:0], 6'd0} : level_8[24:2];
  wire        zero_4   = ~|level_4[22:19];
  wire [18:0] level_2  = zero_4 ? level_4[18:0] : level_4[22:4];
  wire        zero_2   = ~|level_2[18:17];
  wire [16:0] level_1  = zero_2 ? level_2[16:0] : level_2[18:2];
  wire        zero_1   = ~level_1[16];
  wire [15:0] mantissa = zero_1 ? level_1[15:0] : level_1[16:1];
  wire        clk_1;

  ele_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    ((advance & in_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  always @(posedge clk_1) begin
    behind_1   <= behind;
    shift_1    <= {zero_16, zero_8, zero_4, zero_2, zero_1};
    mantissa_1 <= mantissa;
    side_1     <= side_in;
  end

  // stage 2: seed lookup
  wire clk_2;

  ele_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    ((advance & valid_1) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_2)
  );

  always @(posedge clk_2) begin
    behind_2   <= behind_1;
    shift_2    <= shift_1;
    mantissa_2 <= mantissa_1;
    seed_2     <= SEED[16*mantissa_1[14:9] +: 16];
    side_2     <= side_1;
  end

  // stage 3: M * Y0, carry-save
  wire [31:0] estimate_sum;
  wire [31:0] estimate_carry;
  wire        clk_3;

  ele_mult #(
    .A_WIDTH  (16),
    .A_SIGNED (0),
    .B_WIDTH  (16),
    .B_SIGNED (0),
    .P_WIDTH  (32),
    .ADDEND   (0)
  ) u_estimate (
    .a      (seed_2),
    .b      (mantissa_2),
    .addend (32'd0),
    .sum    (estimate_sum),
    .carry  (estimate_carry)
  );

  ele_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    ((advance & valid_2) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_3)
  );

  always @(posedge clk_3) begin
    behind_3         <= behind_2;
    shift_3          <= shift_2;
    seed_3           <= seed_2;
    estimate_sum_3   <= estimate_sum;
    estimate_carry_3 <= estimate_carry;
    side_3           <= side_2;
  end

  // stage 4: T = (M * Y0) >> 15, kept inverted
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] estimate = estimate_sum_3 + estimate_carry_3;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        clk_4;

  ele_clock_gate u_gate_4 (
    .clk       (clk),
    .enable    ((advance & valid_3) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_4)
  );

  always @(posedge clk_4) begin
    behind_4 <= behind_3;
    shift_4  <= shift_3;
    seed_4   <= seed_3;
    error_4  <= ~estimate[31:15];
    side_4   <= side_3;
  end

  // stage 5: Y0 * (2^17 - T) as Y0 * ~T + Y0, carry-save
  wire [32:0] refined_sum;
  wire [32:0] refined_carry;
  wire        clk_5;

  ele_mult #(
    .A_WIDTH  (17),
    .A_SIGNED (0),
    .B_WIDTH  (16),
    .B_SIGNED (0),
    .P_WIDTH  (33),
    .ADDEND   (1)
  ) u_refined (
    .a      (error_4),
    .b      (seed_4),
    .addend ({17'd0, seed_4}),
    .sum    (refined_sum),
    .carry  (refined_carry)
  );

  ele_clock_gate u_gate_5 (
    .clk       (clk),
    .enable    ((advance & valid_4) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_5)
  );

  always @(posedge clk_5) begin
    behind_5        <= behind_4;
    shift_5         <= shift_4;
    refined_sum_5   <= refined_sum;
    refined_carry_5 <= refined_carry;
    side_5          <= side_4;
  end

  // stage 6: Y1
  /* verilator lint_off UNUSEDSIGNAL */
  wire [32:0] refined = refined_sum_5 + refined_carry_5;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        clk_6;

  ele_clock_gate u_gate_6 (
    .clk       (clk),
    .enable    ((advance & valid_5) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_6)
  );

  always @(posedge clk_6) begin
    behind_6     <= behind_5;
    shift_6      <= shift_5;
    reciprocal_6 <= refined[32:16];
    side_6       <= side_5;
  end

  assign out_valid      = valid_6;
  assign out_behind     = behind_6;
  assign out_shift      = shift_6;
  assign out_reciprocal = reciprocal_6;
  assign side_out       = side_6;

endmodule
