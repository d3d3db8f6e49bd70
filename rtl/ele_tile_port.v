// Tile stream port and tile bank write stage
module ele_tile_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         tile_valid,
  input  wire         tile_last,
  input  wire [127:0] tile_data,
  output wire         tile_ready,
  output wire         wr_valid,
  output wire [1:0]   wr_bank,
  output wire [7:0]   wr_address,
  output wire [127:0] wr_data,
  output wire         beat_pulse,
  output wire         error_pulse,
  input  wire         scan_en
);

  reg         port_reset_q;
  reg         ready_q;
  reg         input_valid_q;
  reg         input_ready_q;
  reg         input_last_q;
  reg [127:0] input_data_q;
  reg [9:0]   beat_count_q;
  reg         write_valid_q;
  reg [1:0]   write_bank_q;
  reg [7:0]   write_address_q;
  reg [127:0] write_data_q;
  reg         error_q;

  wire [1:0] bank;
  wire [7:0] bank_address;
  wire       beat_clock;

  // Ready and port reset
  // The port logic takes the reset one cycle after the domain, so that tile_ready is low
  // in exactly the cycles in which the port is cleared.
  always @(posedge clk) begin
    port_reset_q <= rst;
    ready_q      <= ~rst;
  end

  // Input register
  always @(posedge clk) begin
    input_valid_q <= tile_valid;
    input_ready_q <= ready_q;
    input_last_q  <= tile_last;
    input_data_q  <= tile_data;
  end

  wire beat       = input_valid_q & input_ready_q;
  wire final_beat = &beat_count_q;
  wire tile_end   = input_last_q | final_beat;

  // Word address
  ele_bank_hash u_bank_hash (
    .word_column  (beat_count_q[3:0]),
    .row          (beat_count_q[9:4]),
    .bank         (bank),
    .bank_address (bank_address)
  );

  // Beat counter and bank write
  ele_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat | port_reset_q),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always @(posedge beat_clock) begin
    if (port_reset_q) begin
      beat_count_q    <= 10'd0;
      write_bank_q    <= 2'd0;
      write_address_q <= 8'd0;
      write_data_q    <= 128'd0;
    end else begin
      beat_count_q    <= tile_end ? 10'd0 : beat_count_q + 10'd1;
      write_bank_q    <= bank;
      write_address_q <= bank_address;
      write_data_q    <= input_data_q;
    end
  end

  always @(posedge clk) begin
    if (port_reset_q) begin
      write_valid_q <= 1'b0;
      error_q       <= 1'b0;
    end else begin
      write_valid_q <= beat;
      error_q       <= beat & (input_last_q ^ final_beat);
    end
  end

  assign tile_ready  = ready_q;
  assign wr_valid    = write_valid_q;
  assign wr_bank     = write_bank_q;
  assign wr_address  = write_address_q;
  assign wr_data     = write_data_q;
  assign beat_pulse  = write_valid_q;
  assign error_pulse = error_q;

endmodule
