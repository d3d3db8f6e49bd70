// Register ring node and register bridge
module ele_ring #(
  parameter [3:0] RING_NODE = 4'd5
) (
  input  wire        clk_ring,
  input  wire        rst_ring,
  input  wire        clk_core,
  input  wire        rst_core,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [15:0] ring_out_data,
  output wire        reg_request,
  output wire        reg_write,
  output wire [7:0]  reg_address,
  output wire [15:0] reg_write_data,
  input  wire [15:0] reg_read_data,
  input  wire        scan_en
);

  wire        access_header;
  wire        access_data;
  wire [15:0] access_beat;
  wire        bridge_idle;
  wire        response_pending;
  wire [15:0] response_header;
  wire [15:0] response_data;
  wire        response_sent;

  ele_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_node (
    .clk_ring         (clk_ring),
    .rst_ring         (rst_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .access_header    (access_header),
    .access_data      (access_data),
    .access_beat      (access_beat),
    .bridge_idle      (bridge_idle),
    .response_pending (response_pending),
    .response_header  (response_header),
    .response_data    (response_data),
    .response_sent    (response_sent),
    .scan_en          (scan_en)
  );

  ele_reg_bridge #(
    .RING_NODE (RING_NODE)
  ) u_bridge (
    .clk_ring         (clk_ring),
    .rst_ring         (rst_ring),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .access_header    (access_header),
    .access_data      (access_data),
    .access_beat      (access_beat),
    .idle             (bridge_idle),
    .response_pending (response_pending),
    .response_header  (response_header),
    .response_data    (response_data),
    .response_sent    (response_sent),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .scan_en          (scan_en)
  );

endmodule
