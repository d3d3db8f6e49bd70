// Scoring of one group: pixel, direction bin, distance term and penalty per lane.
// Lane k takes its neighbour from lane k - 1 of the same group. Lane 0 takes
// the last lane of the previous group of the segment from a register, and in
// the first group of a segment lane 1, so a segment's first sample looks
// ahead. Off-tile samples add CLIP + PENALTY and invalid lanes add nothing.
module ele_scoring #(
  parameter LANES = 2
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire               stall,

  // frame constants, copied at start
  input  wire               start,
  input  wire [15:0]        clip,
  input  wire [15:0]        penalty,
  input  wire [4:0]         conf_min,

  // samples of the read stage, tag from lane 0
  input  wire [LANES-1:0]   sample_valid,
  input  wire [LANES-1:0]   sample_on_tile,
  input  wire [7*LANES-1:0] sample_column,
  input  wire [6*LANES-1:0] sample_row,
  input  wire               sample_first,
  input  wire               sample_particle_last,
  input  wire               sample_frame_last,
  input  wire [5:0]         sample_particle,

  // read buffers
  output wire [LANES-1:0]    needs_read,
  input  wire [16*LANES-1:0] pixel,

  // terms for the accumulator
  output wire                 term_valid,
  output wire [17*LANES-1:0]  term,
  output wire                 term_particle_last,
  output wire                 term_frame_last,
  output wire [5:0]           term_particle
);

  wire advance = ~stall;

  // control bits
  reg  [LANES-1:0] valid_0;
  reg  [LANES-1:0] valid_1;
  reg  [LANES-1:0] valid_2;
  reg  [LANES-1:0] valid_3;
  reg  [LANES-1:0] valid_4;
  reg              valid_5;
  wire             clk_control;

  ele_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always @(posedge clk_control) begin
    if (rst) begin
      valid_0 <= {LANES{1'b0}};
      valid_1 <= {LANES{1'b0}};
      valid_2 <= {LANES{1'b0}};
      valid_3 <= {LANES{1'b0}};
      valid_4 <= {LANES{1'b0}};
      valid_5 <= 1'b0;
    end else begin
      valid_0 <= sample_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4[0];
    end
  end

  // group tag, stages 0 to 5
  reg        first_0;
  reg        first_1;
  reg [7:0]  tag_0;
  reg [7:0]  tag_1;
  reg [7:0]  tag_2;
  reg [7:0]  tag_3;
  reg [7:0]  tag_4;
  reg [7:0]  tag_5;
  wire [5:0] clk_tag;

  wire [5:0] group_valid = {valid_4[0], valid_3[0], valid_2[0], valid_1[0], valid_0[0], sample_valid[0]};

  genvar stage;

  generate
    for (stage = 0; stage < 6; stage = stage + 1) begin : gen_tag_gate
      ele_clock_gate u_gate_tag (
        .clk       (clk),
        .enable    ((advance & group_valid[stage]) | rst),
        .scan_en   (scan_en),
        .gated_clk (clk_tag[stage])
      );
    end
  endgenerate

  always @(posedge clk_tag[0]) begin
    first_0 <= sample_first;
    tag_0   <= {sample_frame_last, sample_particle_last, sample_particle};
  end

  always @(posedge clk_tag[1]) begin
    first_1 <= first_0;
    tag_1   <= tag_0;
  end

  always @(posedge clk_tag[2]) begin
    tag_2 <= tag_1;
  end

  always @(posedge clk_tag[3]) begin
    tag_3 <= tag_2;
  end

  always @(posedge clk_tag[4]) begin
    tag_4 <= tag_3;
  end

  always @(posedge clk_tag[5]) begin
    tag_5 <= tag_4;
  end

  // stage 0, the scoring stage, takes the pixel from the read buffer
  reg  [LANES-1:0]   on_tile_0;
  reg  [7*LANES-1:0] column_0;
  reg  [6*LANES-1:0] row_0;

  always @(posedge clk_tag[0]) begin
    on_tile_0 <= sample_on_tile;
    column_0  <= sample_column;
    row_0     <= sample_row;
  end

  assign needs_read = valid_0 & on_tile_0;

  // stage 1 holds the pixel and the positions of every lane
  reg  [LANES-1:0]    on_tile_1;
  reg  [7*LANES-1:0]  column_1;
  reg  [6*LANES-1:0]  row_1;
  reg  [16*LANES-1:0] pixel_1;

  always @(posedge clk_tag[1]) begin
    on_tile_1 <= on_tile_0;
    column_1  <= column_0;
    row_1     <= row_0;
    pixel_1   <= pixel;
  end

  // last lane of the previous group of the segment
  reg        previous_on_tile;
  reg [6:0]  previous_column;
  reg [5:0]  previous_row;
  wire       clk_previous;

  ele_clock_gate u_gate_previous (
    .clk       (clk),
    .enable    ((advance & valid_1[0]) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_previous)
  );

  always @(posedge clk_previous) begin
    previous_on_tile <= on_tile_1[LANES-1];
    previous_column  <= column_1[7*(LANES-1) +: 7];
    previous_row     <= row_1[6*(LANES-1) +: 6];
  end

  // lanes
  wire [LANES-1:0] clk_lane_2;
  wire [LANES-1:0] clk_lane_3;
  wire [LANES-1:0] clk_lane_4;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane

      // frame constants
      reg  [15:0] lane_clip;
      reg  [15:0] lane_penalty;
      reg  [4:0]  lane_conf_min;
      reg  [16:0] off_tile_term;
      wire        clk_constants;

      ele_clock_gate u_gate_constants (
        .clk       (clk),
        .enable    (start | rst),
        .scan_en   (scan_en),
        .gated_clk (clk_constants)
      );

      always @(posedge clk_constants) begin
        lane_clip     <= clip;
        lane_penalty  <= penalty;
        lane_conf_min <= conf_min;
        off_tile_term <= {1'b0, clip} + {1'b0, penalty};
      end

      // stage 1: neighbour, direction, d * d carry-save
      wire        on_tile   = on_tile_1[lane];
      wire [6:0]  column    = column_1[7*lane +: 7];
      wire [5:0]  row       = row_1[6*lane +: 6];
      wire [15:0] sample    = pixel_1[16*lane +: 16];
      wire        neighbour_on_tile;
      wire [6:0]  neighbour_column;
      wire [5:0]  neighbour_row;

      if (lane == 0) begin : gen_first_lane
        assign neighbour_on_tile = first_1 ? on_tile_1[1] : previous_on_tile;
        assign neighbour_column  = first_1 ? column_1[13:7] : previous_column;
        assign neighbour_row     = first_1 ? row_1[11:6] : previous_row;
      end else begin : gen_other_lane
        assign neighbour_on_tile = on_tile_1[lane-1];
        assign neighbour_column  = column_1[7*(lane-1) +: 7];
        assign neighbour_row     = row_1[6*(lane-1) +: 6];
      end

      wire [15:0] square_sum;
      wire [15:0] square_carry;

      ele_mult #(
        .A_WIDTH  (8),
        .A_SIGNED (0),
        .B_WIDTH  (8),
        .B_SIGNED (0),
        .P_WIDTH  (16),
        .ADDEND   (0)
      ) u_square (
        .a      (sample[15:8]),
        .b      (sample[15:8]),
        .addend (16'd0),
        .sum    (square_sum),
        .carry  (square_carry)
      );

      reg        on_tile_2;
      reg        both_on_tile_2;
      reg        confident_2;
      reg [2:0]  tile_bin_2;
      reg [7:0]  delta_column_2;
      reg [6:0]  delta_row_2;
      reg [15:0] square_sum_2;
      reg [15:0] square_carry_2;

      ele_clock_gate u_gate_2 (
        .clk       (clk),
        .enable    ((advance & valid_1[lane]) | rst),
        .scan_en   (scan_en),
        .gated_clk (clk_lane_2[lane])
      );

      always @(posedge clk_lane_2[lane]) begin
        on_tile_2      <= on_tile;
        both_on_tile_2 <= on_tile & neighbour_on_tile;
        confident_2    <= sample[4:0] >= lane_conf_min;
        tile_bin_2     <= sample[7:5];
        delta_column_2 <= {1'b0, column} - {1'b0, neighbour_column};
        delta_row_2    <= {1'b0, row} - {1'b0, neighbour_row};
        square_sum_2   <= square_sum;
        square_carry_2 <= square_carry;
      end

      // stage 2: folded direction |du|, |dv| and d * d
      wire       row_negative    = delta_row_2[6];
      wire       column_negative = delta_column_2[7];
      wire       row_zero        = delta_row_2 == 7'd0;
      wire       column_zero     = delta_column_2 == 8'd0;
      wire       flip            = row_negative | (row_zero & column_negative);
      wire [6:0] column_size     = column_negative ? -delta_column_2[6:0] : delta_column_2[6:0];
      wire [5:0] row_size        = row_negative ? -delta_row_2[5:0] : delta_row_2[5:0];

      reg        on_tile_3;
      reg        known_3;
      reg        confident_3;
      reg [2:0]  tile_bin_3;
      reg        rightward_3;
      reg [6:0]  column_size_3;
      reg [5:0]  row_size_3;
      reg [15:0] square_3;

      ele_clock_gate u_gate_3 (
        .clk       (clk),
        .enable    ((advance & valid_2[lane]) | rst),
        .scan_en   (scan_en),
        .gated_clk (clk_lane_3[lane])
      );

      // after the fold du >= 0 unless it was flipped from a positive du
      always @(posedge clk_lane_3[lane]) begin
        on_tile_3     <= on_tile_2;
        known_3       <= both_on_tile_2 & ~(row_zero & column_zero);
        confident_3   <= confident_2;
        tile_bin_3    <= tile_bin_2;
        rightward_3   <= flip ? (column_negative | column_zero) : ~column_negative;
        column_size_3 <= column_size;
        row_size_3    <= row_size;
        square_3      <= square_sum_2 + square_carry_2;
      end

      // stage 3: direction bin and clipped distance
      wire [13:0] column_53  = {7'd0, column_size_3} * 14'd53;
      wire [13:0] row_53     = {8'd0, row_size_3} * 14'd53;
      wire [13:0] column_128 = {column_size_3, 7'd0};
      wire [13:0] row_128    = {1'b0, row_size_3, 7'd0};
      wire [1:0]  quadrant   = (row_128 < column_53) ? 2'd0 : ({1'b0, row_size_3} < column_size_3) ? 2'd1 : (row_53 < column_128) ? 2'd2 : 2'd3;

      reg        on_tile_4;
      reg        known_4;
      reg        confident_4;
      reg [2:0]  tile_bin_4;
      reg [2:0]  bin_4;
      reg [15:0] distance_4;

      ele_clock_gate u_gate_4 (
        .clk       (clk),
        .enable    ((advance & valid_3[lane]) | rst),
        .scan_en   (scan_en),
        .gated_clk (clk_lane_4[lane])
      );

      always @(posedge clk_lane_4[lane]) begin
        on_tile_4   <= on_tile_3;
        known_4     <= known_3;
        confident_4 <= confident_3;
        tile_bin_4  <= tile_bin_3;
        bin_4       <= rightward_3 ? {1'b0, quadrant} : 3'd7 - {1'b0, quadrant};
        distance_4  <= (square_3 < lane_clip) ? square_3 : lane_clip;
      end

      // stage 4: mismatch and term
      wire [2:0]  bin_difference = bin_4 - tile_bin_4;
      wire        far            = bin_difference != 3'd0 && bin_difference != 3'd1 && bin_difference != 3'd7;
      wire        mismatch       = known_4 & confident_4 & far;
      wire [16:0] on_tile_term   = {1'b0, distance_4} + (mismatch ? {1'b0, lane_penalty} : 17'd0);

      reg  [16:0] term_5;

      always @(posedge clk_tag[5]) begin
        if (!valid_4[lane])
          term_5 <= 17'd0;
        else if (on_tile_4)
          term_5 <= on_tile_term;
        else
          term_5 <= off_tile_term;
      end

      assign term[17*lane +: 17] = term_5;
    end
  endgenerate

  assign term_valid         = valid_5;
  assign term_particle_last = tag_5[6];
  assign term_frame_last    = tag_5[7];
  assign term_particle      = tag_5[5:0];

endmodule
