// Register bridge between the ring node and the register file
// The ring half takes one access at a time from the ring node, holds its address and write data and
// raises request. The core half sees request through a synchroniser, performs the access (or answers
// it with status core in reset), holds the read data and status and raises acknowledge. The ring half
// then captures the response, drops request and is free again once acknowledge has fallen and the
// ring node has sent the response.
module ele_reg_bridge #(
  parameter [3:0] RING_NODE = 4'd5
) (
  input  wire        clk_ring,
  input  wire        rst_ring,
  input  wire        clk_core,
  input  wire        rst_core,
  input  wire        access_header,
  input  wire        access_data,
  input  wire [15:0] access_beat,
  output wire        idle,
  output wire        response_pending,
  output wire [15:0] response_header,
  output wire [15:0] response_data,
  input  wire        response_sent,
  output wire        reg_request,
  output wire        reg_write,
  output wire [7:0]  reg_address,
  output wire [15:0] reg_write_data,
  input  wire [15:0] reg_read_data,
  input  wire        scan_en
);

  localparam [1:0] PHASE_IDLE    = 2'd0;
  localparam [1:0] PHASE_HEADER  = 2'd1;
  localparam [1:0] PHASE_REQUEST = 2'd2;
  localparam [1:0] PHASE_RELEASE = 2'd3;

  localparam [1:0] STATUS_DONE       = 2'd0;
  localparam [1:0] STATUS_CORE_RESET = 2'd2;

  // Ring half
  reg [1:0]  phase_q;
  reg [1:0]  phase_next;
  reg        request_q;
  reg        pending_q;
  reg        held_write;
  reg [7:0]  held_address;
  reg [15:0] held_write_data;
  reg [1:0]  response_status_q;
  reg [15:0] response_data_q;

  // Core half
  reg        acknowledge_q;
  reg [1:0]  held_status;
  reg [15:0] held_read_data;

  wire acknowledge_sync;
  wire request_sync;
  wire ring_reset_sync;
  wire access_header_clock;
  wire access_data_clock;
  wire response_clock;
  wire answer_clock;

  ele_sync u_acknowledge_sync (
    .clk      (clk_ring),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  wire acknowledged = (phase_q == PHASE_REQUEST) & acknowledge_sync;

  // Handshake
  always @(*) begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_IDLE: begin
        if (access_header) begin
          phase_next = PHASE_HEADER;
        end
      end
      PHASE_HEADER: begin
        if (access_data) begin
          phase_next = PHASE_REQUEST;
        end
      end
      PHASE_REQUEST: begin
        if (acknowledge_sync) begin
          phase_next = PHASE_RELEASE;
        end
      end
      default: begin
        if (~acknowledge_sync) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  // After a ring reset the core half may still raise or hold acknowledge for the access
  // that was in flight, so the ring half waits for it to fall before it takes another.
  always @(posedge clk_ring) begin
    if (rst_ring) begin
      phase_q   <= PHASE_RELEASE;
      request_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      phase_q   <= phase_next;
      request_q <= phase_next == PHASE_REQUEST;
      pending_q <= acknowledged | (pending_q & ~response_sent);
    end
  end

  // Held access
  // These registers have no reset, because the core half may still be taking the access
  // that was in flight when the ring reset arrived. They load only while the bridge is idle.
  ele_clock_gate u_access_header_gate (
    .clk       (clk_ring),
    .enable    (access_header),
    .scan_en   (scan_en),
    .gated_clk (access_header_clock)
  );

  always @(posedge access_header_clock) begin
    held_write   <= access_beat[11];
    held_address <= access_beat[7:0];
  end

  ele_clock_gate u_access_data_gate (
    .clk       (clk_ring),
    .enable    (access_data),
    .scan_en   (scan_en),
    .gated_clk (access_data_clock)
  );

  always @(posedge access_data_clock) begin
    held_write_data <= access_beat;
  end

  // Response capture
  ele_clock_gate u_response_gate (
    .clk       (clk_ring),
    .enable    (acknowledged | rst_ring),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always @(posedge response_clock) begin
    if (rst_ring) begin
      response_status_q <= STATUS_DONE;
      response_data_q   <= 16'd0;
    end else begin
      response_status_q <= held_status;
      response_data_q   <= held_write ? 16'd0 : held_read_data;
    end
  end

  assign idle             = (phase_q == PHASE_IDLE) & ~pending_q;
  assign response_pending = pending_q;
  assign response_header  = {RING_NODE, held_write, 1'b1, response_status_q, held_address};
  assign response_data    = response_data_q;

  // Core half
  ele_sync u_request_sync (
    .clk      (clk_core),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  ele_sync u_ring_reset_sync (
    .clk      (clk_core),
    .async_in (rst_ring),
    .sync_out (ring_reset_sync)
  );

  // The core half is cleared only while both domains are in reset. Clearing it on the core reset
  // alone could drop acknowledge or the read data while the ring half is sampling them.
  wire clear  = rst_core & ring_reset_sync;
  wire answer = request_sync & ~acknowledge_q;

  always @(posedge clk_core) begin
    if (clear) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  ele_clock_gate u_answer_gate (
    .clk       (clk_core),
    .enable    (answer | clear),
    .scan_en   (scan_en),
    .gated_clk (answer_clock)
  );

  always @(posedge answer_clock) begin
    if (clear) begin
      held_status    <= STATUS_DONE;
      held_read_data <= 16'd0;
    end else begin
      held_status    <= rst_core ? STATUS_CORE_RESET : STATUS_DONE;
      held_read_data <= rst_core ? 16'd0 : reg_read_data;
    end
  end

  assign reg_request    = answer & ~rst_core;
  assign reg_write      = held_write;
  assign reg_address    = held_address;
  assign reg_write_data = held_write_data;

endmodule
