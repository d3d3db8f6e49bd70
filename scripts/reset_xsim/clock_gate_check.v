// Four-state behaviour of the clock gate model
`timescale 1ns/1ns

module reset_xsim_clock_gate_check;

  reg     clk;
  reg     enable;
  reg     scan_enable;
  wire    gated_clk;
  integer errors;

  reset_xsim_clock_gate dut (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

  task expect_gate(input expected, input [8*48-1:0] condition);
    begin
      if (gated_clk !== expected) begin
        $display("CLOCK GATE ERROR %0s: GCLK %b, expected %b", condition, gated_clk, expected);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    errors = 0;

    // latch never opened
    clk         = 1'b1;
    enable      = 1'b1;
    scan_enable = 1'b0;
    #10 expect_gate(1'bx, "CLK high before the latch ever opened");

    // unknown enable
    clk    = 1'b0;
    enable = 1'bx;
    #10 expect_gate(1'b0, "CLK low, enable unknown");
    clk = 1'b1;
    #10 expect_gate(1'bx, "CLK high, enable unknown");
    enable = 1'b1;
    #10 expect_gate(1'bx, "enable known only after the latch closed");

    // known enable
    clk = 1'b0;
    #10 expect_gate(1'b0, "CLK low, enable high");
    clk = 1'b1;
    #10 expect_gate(1'b1, "CLK high, enable high");
    clk    = 1'b0;
    enable = 1'b0;
    #10 clk = 1'b1;
    #10 expect_gate(1'b0, "CLK high, enable low");
    enable = 1'b1;
    #10 expect_gate(1'b0, "enable rising while the latch is closed");

    // scan enable over an unknown enable
    clk         = 1'b0;
    enable      = 1'bx;
    scan_enable = 1'b1;
    #10 clk = 1'b1;
    #10 expect_gate(1'b1, "scan enable high, enable unknown");

    // unknown clock
    clk         = 1'b0;
    enable      = 1'b0;
    scan_enable = 1'b0;
    #10 clk = 1'bx;
    #10 expect_gate(1'b0, "CLK unknown, latch and input low");
    enable = 1'b1;
    #10 expect_gate(1'bx, "CLK unknown, latch input changed");

    $display("CLOCK GATE CHECK %0s", errors == 0 ? "PASS" : "FAIL");
  end

endmodule
