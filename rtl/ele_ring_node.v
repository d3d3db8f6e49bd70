// Register ring node
// Incoming beats are framed into two-beat messages. An access to RING_NODE is taken off the ring for
// the register bridge, or, while the bridge is busy, turned into a busy response in its own slot.
// Every other beat is forwarded through a two-beat buffer. The bridge response goes out between two
// messages while the buffer is empty, and the beats arriving meanwhile wait in the buffer, which
// drains again in idle input cycles and in the slots of taken accesses. A ring reset lets the message
// whose header has just left finish with its data beat, so no message leaves cut.
module ele_ring_node #(
  parameter [3:0] RING_NODE = 4'd5
) (
  input  wire        clk_ring,
  input  wire        rst_ring,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [15:0] ring_out_data,
  output wire        access_header,
  output wire        access_data,
  output wire [15:0] access_beat,
  input  wire        bridge_idle,
  input  wire        response_pending,
  input  wire [15:0] response_header,
  input  wire [15:0] response_data,
  output wire        response_sent,
  input  wire        scan_en
);

  reg        input_valid_q;
  reg [15:0] input_data_q;
  reg        expect_data_q;
  reg        data_taken_q;
  reg        data_busy_q;
  reg        response_tail_q;
  reg [1:0]  buffer_count_q;
  reg [15:0] buffer_head_q;
  reg [15:0] buffer_tail_q;
  reg        output_valid_q;
  reg [15:0] output_data_q;
  reg        output_open_q;

  wire buffer_head_clock;
  wire buffer_tail_clock;
  wire output_clock;

  // Input register
  always @(posedge clk_ring) begin
    input_valid_q <= ring_in_valid;
    input_data_q  <= ring_in_data;
  end

  // Framing and decode
  // Nothing is taken in reset, so the held registers in the bridge keep the access in flight. The
  // one beat let through in reset is the data beat of a message whose header has left the node.
  wire beat        = input_valid_q & (~rst_ring | (output_open_q & expect_data_q));
  wire header      = beat & ~expect_data_q;
  wire data        = beat & expect_data_q;
  wire addressed   = (input_data_q[15:12] == RING_NODE) & ~input_data_q[10];
  wire take_header = header & addressed & bridge_idle;
  wire busy_header = header & addressed & ~bridge_idle;
  wire take_data   = data & data_taken_q;
  wire busy_data   = data & data_busy_q;
  wire forward     = beat & ~take_header & ~take_data;

  // A busy response keeps node, write bit and address, sets the response bit and status 1, and carries no data
  wire [15:0] forward_beat = busy_header ? {input_data_q[15:11], 3'b101, input_data_q[7:0]} : (busy_data ? 16'd0 : input_data_q);

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      expect_data_q <= 1'b0;
      data_taken_q  <= 1'b0;
      data_busy_q   <= 1'b0;
    end else begin
      expect_data_q <= expect_data_q ^ beat;
      data_taken_q  <= take_header | (data_taken_q & ~beat);
      data_busy_q   <= busy_header | (data_busy_q & ~beat);
    end
  end

  // Output selection
  wire       buffer_empty    = buffer_count_q == 2'd0;
  wire       response_start  = response_pending & ~response_tail_q & buffer_empty & ~expect_data_q;
  wire       response_beat   = response_start | response_tail_q;
  wire       pop             = ~response_beat & ~buffer_empty;
  wire       push            = forward & (response_beat | ~buffer_empty);
  wire       output_valid    = response_beat | ~buffer_empty | forward;
  wire [1:0] buffer_count_next = buffer_count_q + {1'b0, push} - {1'b0, pop};

  wire [15:0] output_beat = response_start  ? response_header :
                            response_tail_q ? response_data :
                            ~buffer_empty   ? buffer_head_q :
                                              forward_beat;

  // A header has left and its data beat is due in this cycle. The reset then waits a cycle for the
  // output register, and the data beat leaves from the response tail, the buffer head or the input.
  wire output_reset = rst_ring & ~output_open_q;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      response_tail_q <= 1'b0;
      buffer_count_q  <= 2'd0;
      output_open_q   <= 1'b0;
    end else begin
      response_tail_q <= response_start;
      buffer_count_q  <= buffer_count_next;
      output_open_q   <= output_valid & ~output_open_q;
    end
  end

  always @(posedge clk_ring) begin
    if (output_reset) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= output_valid;
    end
  end

  // Forward buffer
  wire head_load = (buffer_count_q == 2'd0 & push) | (buffer_count_q == 2'd1 & pop & push) | (buffer_count_q == 2'd2 & pop);
  wire tail_load = (buffer_count_q == 2'd1 & push & ~pop) | (buffer_count_q == 2'd2 & push);

  ele_clock_gate u_buffer_head_gate (
    .clk       (clk_ring),
    .enable    (head_load | rst_ring),
    .scan_en   (scan_en),
    .gated_clk (buffer_head_clock)
  );

  always @(posedge buffer_head_clock) begin
    if (rst_ring) begin
      buffer_head_q <= 16'd0;
    end else begin
      buffer_head_q <= (buffer_count_q == 2'd2) ? buffer_tail_q : forward_beat;
    end
  end

  ele_clock_gate u_buffer_tail_gate (
    .clk       (clk_ring),
    .enable    (tail_load | rst_ring),
    .scan_en   (scan_en),
    .gated_clk (buffer_tail_clock)
  );

  always @(posedge buffer_tail_clock) begin
    if (rst_ring) begin
      buffer_tail_q <= 16'd0;
    end else begin
      buffer_tail_q <= forward_beat;
    end
  end

  // Output register
  ele_clock_gate u_output_gate (
    .clk       (clk_ring),
    .enable    (output_valid | rst_ring),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always @(posedge output_clock) begin
    if (output_reset) begin
      output_data_q <= 16'd0;
    end else begin
      output_data_q <= output_beat;
    end
  end

  assign ring_out_valid = output_valid_q;
  assign ring_out_data  = output_data_q;
  assign access_header  = take_header;
  assign access_data    = take_data;
  assign access_beat    = input_data_q;
  assign response_sent  = response_tail_q;

endmodule
