// Scan shift bench around a gate-level netlist, completed by scripts/scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int  CYCLES      = 100;
  parameter real CORE_PERIOD = 10.0;
  parameter real RING_PERIOD = 13.0;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic [14:0] core_in  = '0;
  logic        ring_in  = 1'b0;
  wire  [15:0] scan_in  = {ring_in, core_in};
  wire  [15:0] scan_out;

  logic [15:0] stimulus  [CYCLES];
  logic [14:0] core_seen [CYCLES];
  logic        ring_seen [CYCLES];

  @DESIGN@ dut (
@CONNECTIONS@
  );

  // Chains 0 to 14 on clk_core
  task automatic shift_core();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      core_in = stimulus[cycle][14:0];
      #(CORE_PERIOD / 2);
      core_seen[cycle] = scan_out[14:0];
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  endtask

  // Chain 15 on clk_ring
  task automatic shift_ring();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      ring_in = stimulus[cycle][15];
      #(RING_PERIOD / 2);
      ring_seen[cycle] = scan_out[15];
      clk_ring = 1'b1;
      #(RING_PERIOD / 2);
      clk_ring = 1'b0;
    end
  endtask

  initial begin
    $readmemb("stimulus.mem", stimulus);
    fork
      shift_core();
      shift_ring();
    join
    $writememb("core_seen.mem", core_seen);
    $writememb("ring_seen.mem", ring_seen);
    $display("scan shift bench finished after %0d cycles", CYCLES);
    $finish;
  end

endmodule
