// 64x256 single-port SRAM wrapper
module ele_sram_64x256 (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  // The macro's clock pin draws its energy on every edge, whether or not it
  // is enabled, so its clock runs only in cycles that read or write it.
  wire macro_clk;

  ele_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // chip enable held off for the whole scan test: no shift cycle, and no capture
  // cycle from a shifted state, writes the memory
  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable & ~test_mode),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
