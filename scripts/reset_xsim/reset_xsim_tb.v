// Four-state reset testbench of ele: quiet inputs, both resets low from time 0, outputs sampled between clock edges
`timescale 1ps/1ps

module reset_xsim_tb;

  parameter integer CORE_HALF_PS    = 500;
  parameter integer RING_HALF_PS    = 2000;
  parameter integer RING_PHASE_PS   = 1370;
  parameter integer RELEASE_PS      = 48130;
  parameter integer CORE_FALL_EDGES = 3;
  parameter integer CORE_RISE_EDGES = 3;
  parameter integer RING_FALL_EDGES = 3;
  parameter integer RING_RISE_EDGES = 3;
  parameter integer CHECK_CYCLES    = 256;
  parameter integer TIMEOUT_PS      = 2000000;

  localparam integer OUTPUTS = 7;

  // device under test
  reg          clk_core;
  reg          rst_core_n;
  reg          clk_ring;
  reg          rst_ring_n;
  reg          tile_valid;
  reg          tile_last;
  reg  [127:0] tile_data;
  wire         tile_ready;
  reg          load_valid;
  reg          load_last;
  reg  [63:0]  load_data;
  wire         load_ready;
  wire         score_valid;
  wire [31:0]  score_data;
  reg          score_ready;
  reg          ring_in_valid;
  reg  [15:0]  ring_in_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  reg          scan_en;
  reg          test_mode;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  ele dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .tile_valid     (tile_valid),
    .tile_last      (tile_last),
    .tile_data      (tile_data),
    .tile_ready     (tile_ready),
    .load_valid     (load_valid),
    .load_last      (load_last),
    .load_data      (load_data),
    .load_ready     (load_ready),
    .score_valid    (score_valid),
    .score_data     (score_data),
    .score_ready    (score_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // quiet inputs
  initial begin
    tile_valid    = 1'b0;
    tile_last     = 1'b0;
    tile_data     = 128'd0;
    load_valid    = 1'b0;
    load_last     = 1'b0;
    load_data     = 64'd0;
    score_ready   = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'd0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 16'd0;
  end

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_PS) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_PHASE_PS);
    forever begin
      clk_ring = 1'b1;
      #(RING_HALF_PS);
      clk_ring = 1'b0;
      #(RING_HALF_PS);
    end
  end

  // resets
  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RELEASE_PS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  // Outputs count as defined from the given edge after the reset falls, and the checked
  // cycles are counted from the given edge after it rises.
  integer core_edges_low;
  integer core_edges_high;
  integer ring_edges_low;
  integer ring_edges_high;
  integer checked_cycles;
  reg     core_defined;
  reg     ring_defined;

  initial begin
    core_edges_low  = 0;
    core_edges_high = 0;
    ring_edges_low  = 0;
    ring_edges_high = 0;
    checked_cycles  = 0;
    core_defined    = 1'b0;
    ring_defined    = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n)
      core_edges_high = core_edges_high + 1;
    else
      core_edges_low = core_edges_low + 1;
    if (core_edges_low >= CORE_FALL_EDGES)
      core_defined = 1'b1;
    if (core_edges_high > CORE_RISE_EDGES)
      checked_cycles = checked_cycles + 1;
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n)
      ring_edges_high = ring_edges_high + 1;
    else
      ring_edges_low = ring_edges_low + 1;
    if (ring_edges_low >= RING_FALL_EDGES)
      ring_defined = 1'b1;
  end

  // unknown samples per output
  string         output_name [0:OUTPUTS-1];
  integer        unknown_count [0:OUTPUTS-1];
  real           first_unknown_ns [0:OUTPUTS-1];
  real           last_unknown_ns [0:OUTPUTS-1];
  integer        samples;
  integer        index;

  initial begin
    output_name[0] = "tile_ready";
    output_name[1] = "load_ready";
    output_name[2] = "score_valid";
    output_name[3] = "score_data";
    output_name[4] = "ring_out_valid";
    output_name[5] = "ring_out_data";
    output_name[6] = "score_data while score_valid low";
    for (index = 0; index < OUTPUTS; index = index + 1)
      unknown_count[index] = 0;
    samples = 0;
  end

  task note_unknown(input integer output_index, input string value);
    begin
      if (unknown_count[output_index] == 0) begin
        first_unknown_ns[output_index] = $realtime / 1000.0;
        $display("RESET XSIM X %0s at %0.3f ns value %0s", output_name[output_index], $realtime / 1000.0, value);
      end
      unknown_count[output_index] = unknown_count[output_index] + 1;
      last_unknown_ns[output_index] = $realtime / 1000.0;
    end
  endtask

  // Sample a quarter core period after every core edge, clear of both clocks' edges
  always @(clk_core) begin
    #(CORE_HALF_PS / 2);
    samples = samples + 1;
    if (core_defined && ^tile_ready === 1'bx)
      note_unknown(0, $sformatf("%b", tile_ready));
    if (core_defined && ^load_ready === 1'bx)
      note_unknown(1, $sformatf("%b", load_ready));
    if (core_defined && ^score_valid === 1'bx)
      note_unknown(2, $sformatf("%b", score_valid));
    if (core_defined && score_valid === 1'b1 && ^score_data === 1'bx)
      note_unknown(3, $sformatf("%b", score_data));
    if (ring_defined && ^ring_out_valid === 1'bx)
      note_unknown(4, $sformatf("%b", ring_out_valid));
    if (ring_defined && ^ring_out_data === 1'bx)
      note_unknown(5, $sformatf("%b", ring_out_data));
    if (core_defined && score_valid === 1'b0 && ^score_data === 1'bx)
      note_unknown(6, $sformatf("%b", score_data));
  end

  // summary
  always @(posedge clk_core) begin
    if (checked_cycles >= CHECK_CYCLES && ring_edges_high > RING_RISE_EDGES) begin
      #(CORE_HALF_PS / 2 + 1);
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (unknown_count[index] > 0)
          $display("RESET XSIM UNKNOWN %0s first %0.3f ns last %0.3f ns samples %0d",
                   output_name[index], first_unknown_ns[index], last_unknown_ns[index], unknown_count[index]);
      $display("RESET XSIM DONE samples %0d cycles %0d release %0.3f ns end %0.3f ns",
               samples, checked_cycles, RELEASE_PS / 1000.0, $realtime / 1000.0);
      $finish;
    end
  end

  initial begin
    #(TIMEOUT_PS);
    $display("RESET XSIM TIMEOUT at %0.3f ns", $realtime / 1000.0);
    $finish;
  end

endmodule
