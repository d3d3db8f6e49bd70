// Particle accumulator: sums each group's terms into a saturating 24-bit score
module ele_accumulator #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,
  input  wire                stall,

  // terms of one group
  input  wire                term_valid,
  input  wire [17*LANES-1:0] term,
  input  wire                term_particle_last,
  input  wire                term_frame_last,
  input  wire [5:0]          term_particle,

  // score FIFO
  output wire                last_group,
  output wire                push,
  output wire [31:0]         push_data,
  output wire                frame_done
);

  wire advance = ~stall;

  // group sum
  reg [18:0] group_sum;
  integer    lane;

  always @* begin
    group_sum = 19'd0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      group_sum = group_sum + {2'd0, term[17*lane +: 17]};
  end

  // control bits
  reg  valid_1;
  reg  last_group_1;
  wire clk_control;

  ele_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always @(posedge clk_control) begin
    if (rst) begin
      valid_1      <= 1'b0;
      last_group_1 <= 1'b0;
    end else begin
      valid_1      <= term_valid;
      last_group_1 <= term_valid & term_particle_last;
    end
  end

  // stage 1: group sum
  reg [18:0] group_sum_1;
  reg        frame_last_1;
  reg [5:0]  particle_1;
  wire       clk_1;

  ele_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    ((advance & term_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  always @(posedge clk_1) begin
    group_sum_1  <= group_sum;
    frame_last_1 <= term_frame_last;
    particle_1   <= term_particle;
  end

  // stage 2: saturating score, pushed and cleared at the particle's last group
  reg  [23:0] score;
  wire [24:0] total     = {1'b0, score} + {6'd0, group_sum_1};
  wire [23:0] saturated = total[24] ? 24'hffffff : total[23:0];
  wire        clk_score;

  ele_clock_gate u_gate_score (
    .clk       (clk),
    .enable    ((advance & valid_1) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_score)
  );

  always @(posedge clk_score) begin
    if (rst | last_group_1)
      score <= 24'd0;
    else
      score <= saturated;
  end

  assign last_group = last_group_1;
  assign push       = last_group_1 & advance;
  assign push_data  = {2'b00, particle_1, saturated};
  assign frame_done = push & frame_last_1;

endmodule
