// Four-state model of the kit's integrated clock gate (latch_posedge_precontrol)
module reset_xsim_clock_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // The latch has no initial value, so it stays unknown until it is open with a known input.
  // An unknown CLK makes it unknown unless its input already equals the stored value.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))
      enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;

endmodule
