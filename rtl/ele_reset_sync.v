// Reset input synchroniser for one clock domain
module ele_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst
);

  wire reset_sync;

  ele_sync u_sync (
    .clk      (clk),
    .async_in (~rst_n),
    .sync_out (reset_sync)
  );

  // In test mode the reset pin bypasses the synchroniser, so the tester controls the reset
  assign rst = test_mode ? ~rst_n : reset_sync;

endmodule
