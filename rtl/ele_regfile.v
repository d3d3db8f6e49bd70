// Configuration, status and frame control registers
module ele_regfile (
  input  wire        clk,
  input  wire        rst,
  input  wire        reg_request,
  input  wire        reg_write,
  input  wire [7:0]  reg_address,
  input  wire [15:0] reg_write_data,
  output reg  [15:0] reg_read_data,
  input  wire        frame_done,
  input  wire        quiet,
  input  wire        record_open,
  input  wire        tile_beat,
  input  wire        tile_error,
  input  wire        load_error,
  output wire        start,
  output wire        busy,
  output wire [5:0]  num_part,
  output wire [7:0]  num_seg,
  output wire [15:0] z_near,
  output wire [15:0] r2_max,
  output wire [15:0] k1,
  output wire [15:0] k2,
  output wire [15:0] fx,
  output wire [15:0] fy,
  output wire [15:0] cx,
  output wire [15:0] cy,
  output wire [15:0] clip,
  output wire [15:0] penalty,
  output wire [4:0]  conf_min,
  input  wire        scan_en
);

  localparam [7:0]  ADDRESS_CTRL        = 8'h00;
  localparam [7:0]  ADDRESS_STATUS      = 8'h01;
  localparam [7:0]  ADDRESS_FRAME_COUNT = 8'h02;
  localparam [7:0]  ADDRESS_ID          = 8'h03;
  localparam [7:0]  ADDRESS_CONFIG      = 8'h04;
  localparam [15:0] BLOCK_ID            = 16'h0E1E;
  localparam        CONFIG_COUNT        = 13;

  // Configuration reset values and writable bits, NUM_PART in the lowest 16 bits
  localparam [16*CONFIG_COUNT-1:0] CONFIG_RESET = {
    16'd8,     // CONF_MIN
    16'd100,   // PENALTY
    16'd400,   // CLIP
    16'd2048,  // CY
    16'd4096,  // CX
    16'd6400,  // FY
    16'd6400,  // FX
    16'd0,     // K2
    16'd0,     // K1
    16'h4000,  // R2_MAX
    16'd10,    // Z_NEAR
    16'd255,   // NUM_SEG
    16'd63     // NUM_PART
  };

  localparam [16*CONFIG_COUNT-1:0] CONFIG_MASK = {
    16'h001F,
    {10{16'hFFFF}},
    16'h00FF,
    16'h003F
  };

  localparam CONFIG_Z_NEAR = 2;

  reg        start_pending_q;
  reg        start_q;
  reg        busy_q;
  reg        tile_in_frame_q;
  reg        tile_error_q;
  reg        load_error_q;
  reg        start_error_q;
  reg [15:0] frame_count_q;

  wire [15:0] config_value [0:CONFIG_COUNT-1];
  wire        frame_count_clock;

  wire register_write = reg_request & reg_write;
  wire status_write   = register_write & (reg_address == ADDRESS_STATUS);
  wire start_write    = register_write & (reg_address == ADDRESS_CTRL) & reg_write_data[0];
  wire start_now      = start_pending_q & quiet;
  wire [4:1] clear    = status_write ? reg_write_data[4:1] : 4'd0;

  // Frame control
  // A start written in the cycle that a pending start leaves joins that frame.
  always @(posedge clk) begin
    if (rst) begin
      start_pending_q <= 1'b0;
      start_q         <= 1'b0;
      busy_q          <= 1'b0;
    end else begin
      start_pending_q <= ~start_now & (start_pending_q | (start_write & ~busy_q));
      start_q         <= start_now;
      busy_q          <= start_now | (busy_q & ~frame_done);
    end
  end

  ele_clock_gate u_frame_count_gate (
    .clk       (clk),
    .enable    (frame_done | rst),
    .scan_en   (scan_en),
    .gated_clk (frame_count_clock)
  );

  always @(posedge frame_count_clock) begin
    if (rst) begin
      frame_count_q <= 16'd0;
    end else begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // Sticky status bits
  always @(posedge clk) begin
    if (rst) begin
      tile_in_frame_q <= 1'b0;
      tile_error_q    <= 1'b0;
      load_error_q    <= 1'b0;
      start_error_q   <= 1'b0;
    end else begin
      tile_in_frame_q <= (tile_in_frame_q & ~clear[1]) | (tile_beat & busy_q);
      tile_error_q    <= (tile_error_q & ~clear[2]) | tile_error;
      load_error_q    <= (load_error_q & ~clear[3]) | load_error;
      start_error_q   <= (start_error_q & ~clear[4]) | (start_write & busy_q);
    end
  end

  // Configuration registers
  genvar index;
  generate
    for (index = 0; index < CONFIG_COUNT; index = index + 1) begin : config_register
      localparam [7:0] ADDRESS = ADDRESS_CONFIG + index;

      reg  [15:0] value_q;
      wire        select = register_write & (reg_address == ADDRESS);
      wire [15:0] write_value;
      wire        config_clock;

      // A zero Z_NEAR is stored as 1 so that every scored depth has a leading one
      if (index == CONFIG_Z_NEAR) begin : nonzero
        assign write_value = (reg_write_data == 16'd0) ? 16'd1 : reg_write_data;
      end else begin : plain
        assign write_value = reg_write_data;
      end

      ele_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (select | rst),
        .scan_en   (scan_en),
        .gated_clk (config_clock)
      );

      always @(posedge config_clock) begin
        if (rst) begin
          value_q <= CONFIG_RESET[16*index +: 16];
        end else begin
          value_q <= write_value & CONFIG_MASK[16*index +: 16];
        end
      end

      assign config_value[index] = value_q;
    end
  endgenerate

  // Read
  always @(*) begin
    case (reg_address)
      ADDRESS_STATUS:      reg_read_data = {10'd0, record_open, start_error_q, load_error_q, tile_error_q, tile_in_frame_q, busy_q};
      ADDRESS_FRAME_COUNT: reg_read_data = frame_count_q;
      ADDRESS_ID:          reg_read_data = BLOCK_ID;
      8'h04:               reg_read_data = config_value[0];
      8'h05:               reg_read_data = config_value[1];
      8'h06:               reg_read_data = config_value[2];
      8'h07:               reg_read_data = config_value[3];
      8'h08:               reg_read_data = config_value[4];
      8'h09:               reg_read_data = config_value[5];
      8'h0A:               reg_read_data = config_value[6];
      8'h0B:               reg_read_data = config_value[7];
      8'h0C:               reg_read_data = config_value[8];
      8'h0D:               reg_read_data = config_value[9];
      8'h0E:               reg_read_data = config_value[10];
      8'h0F:               reg_read_data = config_value[11];
      8'h10:               reg_read_data = config_value[12];
      default:             reg_read_data = 16'd0;
    endcase
  end

  assign start    = start_q;
  assign busy     = busy_q;
  assign num_part = config_value[0][5:0];
  assign num_seg  = config_value[1][7:0];
  assign z_near   = config_value[2];
  assign r2_max   = config_value[3];
  assign k1       = config_value[4];
  assign k2       = config_value[5];
  assign fx       = config_value[6];
  assign fy       = config_value[7];
  assign cx       = config_value[8];
  assign cy       = config_value[9];
  assign clip     = config_value[10];
  assign penalty  = config_value[11];
  assign conf_min = config_value[12][4:0];

endmodule
