// Broadcast: cuts each pair into groups of LANES samples for the lanes.
// A group holds samples g * LANES to g * LANES + LANES - 1 of one segment, so
// a segment's last group can be partial and no group mixes segments. The base
// point moves on by LANES steps a group, and the next pair is taken from the
// queue when the current one ends.
module ele_broadcast #(
  parameter LANES = 2
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,
  input  wire             stall,

  // pair queue
  input  wire             head_valid,
  input  wire [77:0]      head_start,
  input  wire [74:0]      head_step,
  input  wire [1:0]       head_code,
  input  wire             head_last,
  input  wire             head_frame_last,
  input  wire [5:0]       head_particle,
  output wire             pop,

  // group for the lanes
  output wire [LANES-1:0] group_valid,
  output wire [77:0]      group_point,
  output wire [74:0]      group_step,
  output wire             group_first,
  output wire             group_particle_last,
  output wire             group_frame_last,
  output wire [5:0]       group_particle
);

  localparam [4:0]  GROUP_SIZE = LANES[4:0];
  localparam [25:0] GROUP_STEPS = {21'd0, GROUP_SIZE};

  wire advance = ~stall;

  reg        valid;
  reg        first;
  reg [4:0]  remaining;
  reg [77:0] point;
  reg [74:0] step;
  reg        pair_last;
  reg        frame_last;
  reg [5:0]  particle;

  wire continuing = valid & (remaining > GROUP_SIZE);
  wire load       = ~continuing & head_valid;

  assign pop = advance & load;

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
      valid     <= 1'b0;
      first     <= 1'b0;
      remaining <= 5'd0;
    end else begin
      valid     <= continuing | load;
      first     <= load;
      remaining <= load ? (5'd2 << head_code) : remaining - GROUP_SIZE;
    end
  end

  // base point, LANES steps on for the next group
  reg [77:0] next_point;
  integer    axis;

  always @* begin
    for (axis = 0; axis < 3; axis = axis + 1)
      next_point[26*axis +: 26] = point[26*axis +: 26] + GROUP_STEPS * {step[25*axis + 24], step[25*axis +: 25]};
  end

  wire clk_point;

  ele_clock_gate u_gate_point (
    .clk       (clk),
    .enable    ((advance & (continuing | load)) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_point)
  );

  always @(posedge clk_point) begin
    point <= load ? head_start : next_point;
  end

  // pair fields
  wire clk_pair;

  ele_clock_gate u_gate_pair (
    .clk       (clk),
    .enable    (pop | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_pair)
  );

  always @(posedge clk_pair) begin
    step       <= head_step;
    pair_last  <= head_last;
    frame_last <= head_frame_last;
    particle   <= head_particle;
  end

  // lane k holds a sample while k is below the remaining count
  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_valid
      localparam [4:0] INDEX = lane;

      assign group_valid[lane] = valid & (remaining > INDEX);
    end
  endgenerate

  assign group_point         = point;
  assign group_step          = step;
  assign group_first         = first;
  assign group_particle_last = pair_last & (remaining <= GROUP_SIZE);
  assign group_frame_last    = frame_last & (remaining <= GROUP_SIZE);
  assign group_particle      = particle;

endmodule
