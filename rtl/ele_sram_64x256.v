// 64x256 single-port SRAM wrapper
module ele_sram_64x256 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  // chip enable held off during scan shift
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
