// Score FIFO and score stream output register
// Scores from the accumulator enter an eight-entry FIFO, whose head moves into the output register
// whenever that register is empty or its score is taken. score_ready is used in the cycle it arrives,
// on the output register's clock gate enable and the read pointer, so the next score follows the
// accepted one at once and no score is sent twice.
module ele_score_fifo (
  input  wire        clk,
  input  wire        rst,
  input  wire        push,
  input  wire [31:0] push_data,
  output wire        full_q,
  output wire        score_valid,
  output wire [31:0] score_data,
  input  wire        score_ready,
  input  wire        scan_en
);

  reg [2:0]  write_pointer_q;
  reg [2:0]  read_pointer_q;
  reg [3:0]  count_q;
  reg        full_flag_q;
  reg        output_valid_q;
  reg [31:0] output_data_q;

  wire [31:0] entry_value [0:7];
  wire        write_clock;
  wire        read_clock;

  // Pointers and count
  wire       write     = push & ~full_flag_q;
  wire       empty     = count_q == 4'd0;
  wire       advance   = ~output_valid_q | score_ready;
  wire       read      = advance & ~empty;
  wire [3:0] count_next = count_q + {3'd0, write} - {3'd0, read};

  ele_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write | rst),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always @(posedge write_clock) begin
    if (rst) begin
      write_pointer_q <= 3'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 3'd1;
    end
  end

  ele_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always @(posedge read_clock) begin
    if (rst) begin
      read_pointer_q <= 3'd0;
      output_data_q  <= 32'd0;
    end else begin
      read_pointer_q <= read_pointer_q + 3'd1;
      output_data_q  <= entry_value[read_pointer_q];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      count_q        <= 4'd0;
      full_flag_q    <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      count_q        <= count_next;
      full_flag_q    <= count_next == 4'd8;
      output_valid_q <= ~advance | ~empty;
    end
  end

  // Entries
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : storage
      localparam [2:0] ENTRY_INDEX = entry;

      reg [31:0] value_q;
      wire       entry_clock;

      ele_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    ((write & (write_pointer_q == ENTRY_INDEX)) | rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        if (rst) begin
          value_q <= 32'd0;
        end else begin
          value_q <= push_data;
        end
      end

      assign entry_value[entry] = value_q;
    end
  endgenerate

  assign full_q      = full_flag_q;
  assign score_valid = output_valid_q;
  assign score_data  = output_data_q;

endmodule
