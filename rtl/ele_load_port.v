// Load stream port and record unpacker
// Beats pass from the input register through a two-entry skid buffer into the record unpacker,
// which stops while a frame runs. Because load_ready is registered, up to two beats still arrive
// after a frame starts, and the skid buffer holds them until the frame ends. The payload is
// collected in the write data register, and the word is written whole in the cycle after its last beat.
module ele_load_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         busy,
  input  wire         load_valid,
  input  wire         load_last,
  input  wire [63:0]  load_data,
  output wire         load_ready,
  output wire         pose_write,
  output wire [5:0]   pose_address,
  output wire [255:0] pose_data,
  output wire         seg_write,
  output wire [7:0]   seg_address,
  output wire [127:0] seg_data,
  output wire         quiet,
  output wire         record_open,
  output wire         error_pulse,
  input  wire         scan_en
);

  localparam [7:0] KIND_POSE    = 8'h01;
  localparam [7:0] KIND_SEGMENT = 8'h02;

  reg        port_reset_q;
  reg        ready_q;
  reg        input_valid_q;
  reg        input_ready_q;
  reg        input_last_q;
  reg [63:0] input_data_q;
  reg [1:0]  skid_count_q;
  reg [64:0] skid_head_q;
  reg [64:0] skid_tail_q;
  reg        open_q;
  reg [1:0]  payload_q;
  reg        segment_q;
  reg [7:0]  index_q;
  reg        pose_write_q;
  reg        segment_write_q;
  reg        error_q;
  reg        quiet_q;

  wire [255:0] word_data;
  wire         skid_head_clock;
  wire         skid_tail_clock;
  wire         record_clock;
  wire         header_clock;

  // Ready and port reset
  // The port logic takes the reset one cycle after the domain, so that load_ready is low
  // in exactly the cycles in which the port is cleared.
  always @(posedge clk) begin
    port_reset_q <= rst;
  end

  // Input register
  always @(posedge clk) begin
    input_valid_q <= load_valid;
    input_ready_q <= ready_q;
    input_last_q  <= load_last;
    input_data_q  <= load_data;
  end

  // Skid buffer
  wire        incoming     = input_valid_q & input_ready_q;
  wire        skid_empty   = skid_count_q == 2'd0;
  wire        source_valid = incoming | ~skid_empty;
  wire        source_last  = skid_empty ? input_last_q : skid_head_q[64];
  wire [63:0] source_data  = skid_empty ? input_data_q : skid_head_q[63:0];
  wire        consume      = source_valid & ~busy;
  wire        pop          = consume & ~skid_empty;
  wire        append       = incoming & (busy | ~skid_empty);
  wire [1:0]  skid_count_next = skid_count_q + {1'b0, append} - {1'b0, pop};

  wire head_load = (skid_count_q == 2'd0 & append) | (skid_count_q == 2'd1 & pop & append) | (skid_count_q == 2'd2 & pop);
  wire tail_load = (skid_count_q == 2'd1 & append & ~pop) | (skid_count_q == 2'd2 & append);

  always @(posedge clk) begin
    if (port_reset_q) begin
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_next;
    end
  end

  ele_clock_gate u_skid_head_gate (
    .clk       (clk),
    .enable    (head_load | port_reset_q),
    .scan_en   (scan_en),
    .gated_clk (skid_head_clock)
  );

  always @(posedge skid_head_clock) begin
    if (port_reset_q) begin
      skid_head_q <= 65'd0;
    end else begin
      skid_head_q <= (skid_count_q == 2'd2) ? skid_tail_q : {input_last_q, input_data_q};
    end
  end

  ele_clock_gate u_skid_tail_gate (
    .clk       (clk),
    .enable    (tail_load | port_reset_q),
    .scan_en   (scan_en),
    .gated_clk (skid_tail_clock)
  );

  always @(posedge skid_tail_clock) begin
    if (port_reset_q) begin
      skid_tail_q <= 65'd0;
    end else begin
      skid_tail_q <= {input_last_q, input_data_q};
    end
  end

  // Ready only with an empty skid buffer, since a frame can start with two beats in flight
  always @(posedge clk) begin
    ready_q <= ~rst & ~busy & (skid_count_next == 2'd0);
  end

  // Record decode
  wire [7:0] kind          = source_data[63:56];
  wire       known_kind    = (kind == KIND_POSE) | (kind == KIND_SEGMENT);
  wire       header        = consume & ~open_q;
  wire       payload       = consume & open_q;
  wire       final_payload = segment_q ? (payload_q == 2'd1) : (payload_q == 2'd3);
  wire       open_record   = header & known_kind & ~source_last;
  wire       close_record  = payload & (final_payload | source_last);
  wire       write_word    = payload & final_payload;
  wire       length_error  = (header & (~known_kind | source_last)) | (payload & (final_payload ^ source_last));
  wire       open_next     = open_q ? ~close_record : open_record;

  // Record state
  ele_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (consume | port_reset_q),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always @(posedge record_clock) begin
    if (port_reset_q) begin
      open_q    <= 1'b0;
      payload_q <= 2'd0;
    end else begin
      open_q    <= open_next;
      payload_q <= header ? 2'd0 : payload_q + 2'd1;
    end
  end

  ele_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header | port_reset_q),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always @(posedge header_clock) begin
    if (port_reset_q) begin
      segment_q <= 1'b0;
      index_q   <= 8'd0;
    end else begin
      segment_q <= kind == KIND_SEGMENT;
      index_q   <= source_data[7:0];
    end
  end

  // Payload slots
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : payload_slot
      localparam [1:0] SLOT_INDEX = slot;

      reg [63:0] value_q;
      wire       slot_clock;

      ele_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    ((payload & (payload_q == SLOT_INDEX)) | port_reset_q),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always @(posedge slot_clock) begin
        if (port_reset_q) begin
          value_q <= 64'd0;
        end else begin
          value_q <= source_data;
        end
      end

      assign word_data[64*slot +: 64] = value_q;
    end
  endgenerate

  // Memory write and status
  always @(posedge clk) begin
    if (port_reset_q) begin
      pose_write_q    <= 1'b0;
      segment_write_q <= 1'b0;
      error_q         <= 1'b0;
      quiet_q         <= 1'b1;
    end else begin
      pose_write_q    <= write_word & ~segment_q;
      segment_write_q <= write_word & segment_q;
      error_q         <= length_error;
      quiet_q         <= ~open_next & ~write_word;
    end
  end

  assign load_ready   = ready_q;
  assign pose_write   = pose_write_q;
  assign pose_address = index_q[5:0];
  assign pose_data    = word_data;
  assign seg_write    = segment_write_q;
  assign seg_address  = index_q;
  assign seg_data     = word_data[127:0];
  assign quiet        = quiet_q;
  assign record_open  = open_q;
  assign error_pulse  = error_q;

endmodule
