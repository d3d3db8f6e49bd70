// Scan capture bench around a gate-level netlist, completed by scripts/scan_capture.py
`timescale 1ns / 1ps

module scan_capture_tb;

  parameter int  LENGTH   = 100;
  parameter int  PATTERNS = 1;
  parameter int  SITES    = 1;
  parameter real PERIOD   = 10.0;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_en  = 1'b1;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  logic [15:0]      stimulus  [PATTERNS * LENGTH];
  logic [15:0]      unloaded  [PATTERNS * LENGTH];
  logic [SITES-1:0] site_seen [PATTERNS];

  int    fault = 0;
  string stimulus_file = "stimulus.mem";

  @DESIGN@ dut (
@CONNECTIONS@
  );

  // Shift with both clocks, so that chain 15 moves with the others
  task automatic shift(int load, int unload);
    for (int cycle = 0; cycle < LENGTH; cycle++) begin
      scan_in = (load >= 0) ? stimulus[load * LENGTH + cycle] : '0;
      #(PERIOD / 2);
      if (unload >= 0)
        unloaded[unload * LENGTH + cycle] = scan_out;
      clk_core = 1'b1;
      clk_ring = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_ring = 1'b0;
    end
  endtask

  // Capture
  // Only clk_core pulses. The clocks are asynchronous, so a clk_ring pulse in the same
  // cycle would have no defined order against it at the register bridge.
  task automatic capture(int pattern);
    scan_en = 1'b0;
    #(PERIOD / 2);
    site_seen[pattern] = {@SITES@};
    clk_core = 1'b1;
    #(PERIOD / 2);
    clk_core = 1'b0;
    scan_en = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("stimulus=%s", stimulus_file));

    // Stuck-at faults, held from time zero
    case (fault)
@FORCES@
      default: ;
    endcase

    $readmemb(stimulus_file, stimulus);
    shift(0, -1);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture(pattern);
      shift((pattern + 1 < PATTERNS) ? pattern + 1 : -1, pattern);
    end
    $writememb("unloaded.mem", unloaded);
    $writememb("site_seen.mem", site_seen);
    $display("scan capture bench finished after %0d patterns, fault %0d", PATTERNS, fault);
    $finish;
  end

endmodule
