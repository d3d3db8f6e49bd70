// Integrated clock gate of the ASAP7 kit, one module per cell name
// The latch is open while CLK is low, so GCLK is CLK & latched (ENA | SE).
module @CELL@ (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
