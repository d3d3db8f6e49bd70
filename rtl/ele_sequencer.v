// Sequencer: walks particles and segments and feeds the transform one endpoint a cycle.
// A start reads the first pose, then segments in order, each into a holding
// register whose first endpoint enters the transform while the second waits a
// cycle, so a pair issues at most every two cycles. A pair issues only with a
// credit, counted over the transform and the pair queue, so the queue never
// overflows. The next pose is read once the transform input holds no pair. The particle and segment
// counts are copied at the start, so writes during a frame take effect at the next start.
module ele_sequencer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         stall,

  // frame
  input  wire         start,
  input  wire [5:0]   num_part,
  input  wire [7:0]   num_seg,

  // pose and segment buffers
  // the words' reserved bits are not read
  output wire         pose_read,
  output wire [5:0]   pose_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] pose_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         segment_read,
  output wire [7:0]   segment_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] segment_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // credit returned by the broadcast
  input  wire         pop,

  // endpoint into the transform
  output wire         endpoint_valid,
  output wire         endpoint_second,
  output wire [47:0]  endpoint,
  output wire [191:0] pose,
  output wire [1:0]   pair_code,
  output wire         pair_last,
  output wire         pair_frame_last,
  output wire [5:0]   pair_particle
);

  localparam CREDITS = 3'd4;

  wire advance = ~stall;

  reg        running;
  reg        pose_needed;
  reg [5:0]  particle;
  reg [7:0]  segment;
  reg [5:0]  frame_num_part;
  reg [7:0]  frame_num_seg;
  reg        pose_returning;
  reg        segment_returning;
  reg        fetched;
  reg        second_valid;
  reg [2:0]  in_flight;

  // endpoint 0 enters the transform
  wire consume = fetched & advance & ~second_valid & (in_flight != CREDITS);

  // reads, one pose per particle and one segment per pair
  wire last_segment  = segment == frame_num_seg;
  wire last_particle = particle == frame_num_part;

  reg  endpoint_valid_q;

  assign pose_read    = running & pose_needed & ~fetched & ~second_valid & ~endpoint_valid_q & ~segment_returning;
  assign segment_read = running & ~pose_needed & ~segment_returning & (~fetched | consume);

  assign pose_read_address    = particle;
  assign segment_read_address = segment;

  // frame size, copied at the start
  wire clk_frame;

  ele_clock_gate u_gate_frame (
    .clk       (clk),
    .enable    (start | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_frame)
  );

  always @(posedge clk_frame) begin
    frame_num_part <= num_part;
    frame_num_seg  <= num_seg;
  end

  // walk
  wire clk_walk;

  ele_clock_gate u_gate_walk (
    .clk       (clk),
    .enable    (start | pose_read | segment_read | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_walk)
  );

  always @(posedge clk_walk) begin
    if (rst) begin
      running     <= 1'b0;
      pose_needed <= 1'b0;
      particle    <= 6'd0;
      segment     <= 8'd0;
    end else if (start) begin
      running     <= 1'b1;
      pose_needed <= 1'b1;
      particle    <= 6'd0;
      segment     <= 8'd0;
    end else if (pose_read) begin
      pose_needed <= 1'b0;
    end else if (last_segment) begin
      running     <= ~last_particle;
      pose_needed <= 1'b1;
      particle    <= particle + 6'd1;
      segment     <= 8'd0;
    end else begin
      segment     <= segment + 8'd1;
    end
  end

  // read data is valid only in the cycle after the read
  always @(posedge clk) begin
    if (rst) begin
      pose_returning    <= 1'b0;
      segment_returning <= 1'b0;
    end else begin
      pose_returning    <= pose_read;
      segment_returning <= segment_read;
    end
  end

  // pose of the current particle
  reg [191:0] pose_word;
  wire        clk_pose;

  ele_clock_gate u_gate_pose (
    .clk       (clk),
    .enable    (pose_returning | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_pose)
  );

  always @(posedge clk_pose) begin
    pose_word <= pose_read_data[191:0];
  end

  // fetched segment, tagged when it is read
  reg [97:0] segment_word;
  reg        fetched_last;
  reg        fetched_frame_last;
  reg [5:0]  fetched_particle;
  wire       clk_fetch_tag;
  wire       clk_fetch;
  wire       clk_fetched;

  ele_clock_gate u_gate_fetch_tag (
    .clk       (clk),
    .enable    (segment_read | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_fetch_tag)
  );

  always @(posedge clk_fetch_tag) begin
    fetched_last       <= last_segment;
    fetched_frame_last <= last_segment & last_particle;
    fetched_particle   <= particle;
  end

  ele_clock_gate u_gate_fetch (
    .clk       (clk),
    .enable    (segment_returning | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_fetch)
  );

  always @(posedge clk_fetch) begin
    segment_word <= segment_read_data[97:0];
  end

  ele_clock_gate u_gate_fetched (
    .clk       (clk),
    .enable    (segment_returning | consume | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_fetched)
  );

  always @(posedge clk_fetched) begin
    if (rst)
      fetched <= 1'b0;
    else
      fetched <= segment_returning;
  end

  // endpoint 1 waits one cycle
  reg [47:0] second_point;
  reg [1:0]  second_code;
  reg        second_last;
  reg        second_frame_last;
  reg [5:0]  second_particle;
  wire       clk_control;
  wire       clk_second;

  ele_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always @(posedge clk_control) begin
    if (rst) begin
      second_valid <= 1'b0;
      in_flight    <= 3'd0;
    end else begin
      second_valid <= consume;
      in_flight    <= in_flight + {2'd0, consume} - {2'd0, pop};
    end
  end

  ele_clock_gate u_gate_second (
    .clk       (clk),
    .enable    (consume | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_second)
  );

  always @(posedge clk_second) begin
    second_point      <= segment_word[95:48];
    second_code       <= segment_word[97:96];
    second_last       <= fetched_last;
    second_frame_last <= fetched_frame_last;
    second_particle   <= fetched_particle;
  end

  // endpoint register, so the multipliers start from a flop
  reg        endpoint_second_q;
  reg [47:0] endpoint_q;
  reg [1:0]  code_q;
  reg        last_q;
  reg        frame_last_q;
  reg [5:0]  particle_q;
  wire       clk_endpoint;

  always @(posedge clk_control) begin
    if (rst) begin
      endpoint_valid_q  <= 1'b0;
      endpoint_second_q <= 1'b0;
    end else begin
      endpoint_valid_q  <= consume | second_valid;
      endpoint_second_q <= second_valid;
    end
  end

  ele_clock_gate u_gate_endpoint (
    .clk       (clk),
    .enable    ((advance & (consume | second_valid)) | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_endpoint)
  );

  always @(posedge clk_endpoint) begin
    endpoint_q   <= second_valid ? second_point : segment_word[47:0];
    code_q       <= second_code;
    last_q       <= second_last;
    frame_last_q <= second_frame_last;
    particle_q   <= second_particle;
  end

  assign endpoint_valid  = endpoint_valid_q;
  assign endpoint_second = endpoint_second_q;
  assign endpoint        = endpoint_q;
  assign pose            = pose_word;
  assign pair_code       = code_q;
  assign pair_last       = last_q;
  assign pair_frame_last = frame_last_q;
  assign pair_particle   = particle_q;

endmodule
