// Self-checking testbench of the edge likelihood engine
`timescale 1ns/1ps

module ele_tb;

  localparam logic [3:0] RING_NODE = 4'd5;

  localparam logic [7:0] REG_CTRL        = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h01;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h02;
  localparam logic [7:0] REG_ID          = 8'h03;
  localparam logic [7:0] REG_NUM_PART    = 8'h04;
  localparam logic [7:0] REG_NUM_SEG     = 8'h05;
  localparam logic [7:0] REG_Z_NEAR      = 8'h06;
  localparam logic [7:0] REG_R2_MAX      = 8'h07;
  localparam logic [7:0] REG_FX          = 8'h0A;
  localparam logic [7:0] REG_CLIP        = 8'h0E;
  localparam logic [7:0] REG_PENALTY     = 8'h0F;
  localparam logic [7:0] REG_CONF_MIN    = 8'h10;

  localparam logic [15:0] BUSY          = 16'h0001;
  localparam logic [15:0] TILE_IN_FRAME = 16'h0002;
  localparam logic [15:0] TILE_ERR      = 16'h0004;
  localparam logic [15:0] LOAD_ERR      = 16'h0008;
  localparam logic [15:0] START_ERR     = 16'h0010;
  localparam logic [15:0] LOAD_OPEN     = 16'h0020;

  // register map: reset value and readable bits
  logic [15:0] reset_value [0:16] = '{16'h0000, 16'h0000, 16'h0000, 16'h0E1E, 16'd63, 16'd255, 16'd10, 16'h4000,
                                      16'h0000, 16'h0000, 16'd6400, 16'd6400, 16'd4096, 16'd2048, 16'd400, 16'd100, 16'd8};
  logic [15:0] stored_bits [0:16] = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h003F, 16'h00FF, 16'hFFFF, 16'hFFFF,
                                      16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h001F};

  // device under test
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         tile_valid;
  logic         tile_last;
  logic [127:0] tile_data;
  wire          tile_ready;
  logic         load_valid;
  logic         load_last;
  logic [63:0]  load_data;
  wire          load_ready;
  wire          score_valid;
  wire  [31:0]  score_data;
  logic         score_ready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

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

  // run settings
  string       test_name;
  int          seed;
  real         period_ns;
  real         core_half_ns;
  real         core_drive_ns;
  real         ring_half_ns;
  real         ring_drive_ns;
  real         ring_phase_ns;
  bit          failed;
  bit          clocks_on;
  bit          scan_window;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0.3f ns in %s: %s", $realtime, test_name, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // random streams
  localparam int RANDOM_FLOW  = 0;
  localparam int RANDOM_TILE  = 1;
  localparam int RANDOM_LOAD  = 2;
  localparam int RANDOM_SINK  = 3;
  localparam int RANDOM_RING  = 4;
  localparam int RANDOM_NOISE = 5;

  logic [31:0] random_state [0:5];

  function automatic logic [31:0] draw(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int draw_below(input int stream, input int limit);
    return int'(draw(stream) % limit);
  endfunction

  function automatic logic [127:0] noise128();
    return {draw(RANDOM_NOISE), draw(RANDOM_NOISE), draw(RANDOM_NOISE), draw(RANDOM_NOISE)};
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
    wait (clocks_on);
    fork
      forever #(core_half_ns) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(ring_half_ns) clk_ring = ~clk_ring;
      end
    join_none
  end

  real core_edge_time;

  task automatic core_step();
    @(posedge clk_core);
    #(core_drive_ns);
  endtask

  // a stream beat must be driven just after a clk_core edge, never from the ring side
  task automatic core_align();
    if ($realtime < core_edge_time + core_drive_ns - 0.0005 || $realtime > core_edge_time + core_drive_ns + 0.0005)
      core_step();
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic ring_step();
    @(posedge clk_ring);
    #(ring_drive_ns);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) ring_step();
  endtask

  // edge counts and reset history, bit i set when the reset was low at the edge i edges ago
  int       core_edges;
  int       ring_edges;
  logic [7:0] core_low;
  logic [7:0] ring_low;
  bit       core_judged;
  bit       ring_judged;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_edges = core_edges + 1;
    core_low = {core_low[6:0], !rst_core_n};
    if (core_low[3:0] == 4'hF)
      core_judged = 1'b1;
  end

  always @(posedge clk_ring) begin
    ring_edges = ring_edges + 1;
    ring_low = {ring_low[6:0], !rst_ring_n};
    if (ring_low[3:0] == 4'hF)
      ring_judged = 1'b1;
  end

  // case files
  localparam int SLOTS      = 2;
  localparam int LOAD_LINES = 4096;
  localparam logic [127:0] MISSING_WORD = {4{32'hDEADBEEF}};

  logic [67:0]  file_load   [0:LOAD_LINES-1];
  logic [23:0]  file_regs   [0:63];
  logic [127:0] file_tile   [0:1023];
  logic [31:0]  file_score  [0:63];
  logic [31:0]  file_counts [0:4];

  string        case_name      [SLOTS];
  logic [67:0]  case_load      [SLOTS][LOAD_LINES];
  logic [23:0]  case_regs      [SLOTS][64];
  logic [127:0] case_tile      [SLOTS][1024];
  logic [31:0]  case_score     [SLOTS][64];
  int           case_beats     [SLOTS];
  int           case_writes    [SLOTS];
  int           case_particles [SLOTS];
  int           case_segments  [SLOTS];
  int           case_samples   [SLOTS];
  int           pose_line      [SLOTS][64];
  int           segment_line   [SLOTS][256];

  task automatic load_case(input int slot, input string name);
    string folder;
    int    line;
    int    kind;
    int    length;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++)
      file_counts[i] = 32'hFFFF_FFFF;
    file_tile[1023] = MISSING_WORD;
    $readmemh({folder, "counts.hex"}, file_counts);
    $readmemh({folder, "regs.hex"}, file_regs);
    $readmemh({folder, "load.hex"}, file_load);
    $readmemh({folder, "tile.hex"}, file_tile);
    $readmemh({folder, "score.hex"}, file_score);
    if (file_counts[4] == 32'hFFFF_FFFF || file_tile[1023] == MISSING_WORD)
      fail($sformatf("case %s is incomplete", name));
    if (file_counts[0] > LOAD_LINES || file_counts[1] > 64 || file_counts[2] < 1 || file_counts[2] > 64
        || file_counts[3] < 1 || file_counts[3] > 256)
      fail($sformatf("case %s has counts out of range", name));

    case_name[slot]      = name;
    case_beats[slot]     = int'(file_counts[0]);
    case_writes[slot]    = int'(file_counts[1]);
    case_particles[slot] = int'(file_counts[2]);
    case_segments[slot]  = int'(file_counts[3]);
    case_samples[slot]   = int'(file_counts[4]);
    for (int i = 0; i < LOAD_LINES; i++)
      case_load[slot][i] = i < case_beats[slot] ? file_load[i] : '0;
    for (int i = 0; i < 64; i++) begin
      case_regs[slot][i]  = i < case_writes[slot] ? file_regs[i] : '0;
      case_score[slot][i] = i < case_particles[slot] ? file_score[i] : '0;
      pose_line[slot][i]  = -1;
    end
    for (int i = 0; i < 1024; i++)
      case_tile[slot][i] = file_tile[i];
    for (int i = 0; i < 256; i++)
      segment_line[slot][i] = -1;

    // record index
    line = 0;
    while (line < case_beats[slot]) begin
      kind = int'(case_load[slot][line][63:56]);
      length = kind == 1 ? 4 : kind == 2 ? 2 : 0;
      if (length == 0 || line + length >= case_beats[slot] || case_load[slot][line][64])
        fail($sformatf("case %s: malformed load record at line %0d", name, line + 1));
      for (int k = 1; k <= length; k++)
        if (case_load[slot][line + k][64] != (k == length))
          fail($sformatf("case %s: load_last misplaced at line %0d", name, line + k + 1));
      if (kind == 1)
        pose_line[slot][case_load[slot][line][5:0]] = line;
      else
        segment_line[slot][case_load[slot][line][7:0]] = line;
      line = line + length + 1;
    end
    for (int i = 0; i < case_particles[slot]; i++)
      if (pose_line[slot][i] < 0)
        fail($sformatf("case %s has no pose for particle %0d", name, i));
    for (int i = 0; i < case_segments[slot]; i++)
      if (segment_line[slot][i] < 0)
        fail($sformatf("case %s has no segment %0d", name, i));
  endtask

  // core domain monitor state
  logic [31:0] expected_score   [$];
  bit          expected_compare [$];
  bit          tile_taken;
  bit          load_taken;
  int          tile_beats;
  int          load_beats;
  int          scores_seen;
  int          first_tile_edge;
  int          last_score_edge;
  int          first_score_edge;
  int          first_valid_edge;
  int          score_edge [0:63];
  int          frame_scores;
  bit          frame_busy;
  bit          sink_steady;
  bit          previous_hold;
  logic [31:0] previous_score;
  int          aborted_frames;

  // port rules and transfers of the core domain
  always @(negedge clk_core) begin
    tile_taken = 1'b0;
    load_taken = 1'b0;
    if (core_judged && !failed && !scan_window) begin
      if ($isunknown({tile_ready, load_ready, score_valid, score_data}))
        fail("unknown value on a core output");

      // reset window
      if (core_low[2]) begin
        if (tile_ready || load_ready || score_valid)
          fail($sformatf("core outputs not low in reset: tile_ready %b load_ready %b score_valid %b",
                         tile_ready, load_ready, score_valid));
        if (expected_score.size() > 0)
          aborted_frames = aborted_frames + 1;
        expected_score.delete();
        expected_compare.delete();
        frame_busy = 1'b0;
      end
      if (core_low[3:0] == 4'h0 && !tile_ready)
        fail("tile_ready is low out of reset");
      if (load_ready && frame_busy && (expected_score.size() >= 10 || (sink_steady && frame_scores == 0)))
        fail("load_ready is high while a frame runs");

      // score stream
      if (score_valid && score_data[31:30] != 2'b00)
        fail($sformatf("score_data %h has bits 31:30 set", score_data));
      if (previous_hold && core_low[3:0] == 4'h0 && (!score_valid || score_data != previous_score))
        fail($sformatf("score %h withdrawn before it was accepted (now valid %b data %h)",
                       previous_score, score_valid, score_data));
      if (score_valid && first_valid_edge < 0)
        first_valid_edge = core_edges;
      if (score_valid && score_ready)
        take_score();
      previous_hold = score_valid && !score_ready;
      previous_score = score_data;

      // stream transfers at the coming edge
      tile_taken = tile_valid && tile_ready;
      load_taken = load_valid && load_ready;
      if (tile_taken) begin
        tile_beats = tile_beats + 1;
        if (first_tile_edge < 0)
          first_tile_edge = core_edges + 1;
      end
      if (load_taken)
        load_beats = load_beats + 1;
    end
  end

  task automatic take_score();
    logic [31:0] expected;
    bit          compare;
    if (expected_score.size() == 0)
      fail($sformatf("score %h arrived with none expected", score_data));
    expected = expected_score.pop_front();
    compare = expected_compare.pop_front();
    if (score_data[31:24] != expected[31:24])
      fail($sformatf("score of particle %0d arrived where particle %0d was expected", score_data[29:24], expected[29:24]));
    if (compare && score_data != expected)
      fail($sformatf("particle %0d scored %0d, expected %0d", expected[29:24], score_data[23:0], expected[23:0]));
    if (frame_scores < 64)
      score_edge[frame_scores] = core_edges + 1;
    if (frame_scores == 0)
      first_score_edge = core_edges + 1;
    frame_scores = frame_scores + 1;
    scores_seen = scores_seen + 1;
    last_score_edge = core_edges + 1;
    if (expected_score.size() == 0)
      frame_busy = 1'b0;
  endtask

  // ring master
  localparam int ACCESS_SLOTS = 64;
  localparam int QUEUED   = 1;
  localparam int SENT     = 2;
  localparam int TAKEN    = 3;
  localparam int ANSWERED = 4;
  localparam int REFUSED  = 5;
  localparam int LOST     = 6;

  logic [31:0] send_message [$];
  int          send_access  [$];
  logic [31:0] pending_message [$];
  int          pending_access  [$];
  int          taken_access    [$];

  int          access_next;
  int          accesses_in_flight;
  logic        access_write     [ACCESS_SLOTS];
  logic [7:0]  access_address   [ACCESS_SLOTS];
  int          access_state     [ACCESS_SLOTS];
  logic [1:0]  access_status    [ACCESS_SLOTS];
  logic [15:0] access_read_data [ACCESS_SLOTS];
  int          access_header_edge [ACCESS_SLOTS];

  bit          data_beat_due;
  logic [15:0] data_beat;
  int          busy_run;
  int          idle_run;
  int          last_response_edge;
  int          forwarded;
  bit          ring_lock;
  bit          out_have_header;
  logic [15:0] out_header;

  // ring driver
  // A header waits three cycles after the ring reset ends, and at most 28 beats run back to back, so the
  // node always finds the two idle beats in 32 that it needs to place a response.
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait (clocks_on);
    forever begin
      logic [31:0] message;
      int          id;
      ring_step();
      if (data_beat_due) begin
        ring_in_valid = 1'b1;
        ring_in_data = data_beat;
        data_beat_due = 1'b0;
        busy_run = busy_run + 1;
        idle_run = 0;
      end else if (send_message.size() > 0 && rst_ring_n && ring_low[2:0] == 3'b000 && busy_run <= 26) begin
        message = send_message.pop_front();
        id = send_access.pop_front();
        ring_in_valid = 1'b1;
        ring_in_data = message[31:16];
        data_beat = message[15:0];
        data_beat_due = 1'b1;
        pending_message.push_back(message);
        pending_access.push_back(id);
        if (id >= 0) begin
          access_state[id] = SENT;
          access_header_edge[id] = ring_edges;
          accesses_in_flight = accesses_in_flight + 1;
        end
        busy_run = busy_run + 1;
        idle_run = 0;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = draw(RANDOM_NOISE);
        idle_run = idle_run + 1;
        if (idle_run >= 2)
          busy_run = 0;
      end
    end
  end

  // ring output: whole messages only, forwarded ones in order, responses matched to accesses
  // At the third edge after rst_ring_n falls, the node may still send the data beat of a message whose
  // header left at the second edge. From the fourth edge on, ring_out_valid stays low.
  always @(negedge clk_ring) begin
    if (ring_judged && !failed && !scan_window) begin
      if ($isunknown({ring_out_valid, ring_out_data}))
        fail("unknown value on a ring output");
      if (ring_low[3:2] == 2'b11 && ring_out_valid)
        fail("ring_out_valid is high in the ring reset");
      if (ring_low[2] && ring_out_valid && !out_have_header)
        fail($sformatf("ring header %h leaves in the ring reset", ring_out_data));

      if (ring_out_valid) begin
        if (!out_have_header) begin
          out_header = ring_out_data;
          out_have_header = 1'b1;
        end else begin
          out_have_header = 1'b0;
          ring_message_out({out_header, ring_out_data}, ring_low[0] != 1'b0);
        end
      end else if (out_have_header) begin
        fail($sformatf("ring message %h has no data beat", out_header));
      end

      if (ring_low[2])
        drop_ring_messages();
    end
  end

  task automatic drop_ring_messages();
    for (int i = 0; i < pending_access.size(); i++)
      if (pending_access[i] >= 0)
        access_state[pending_access[i]] = LOST;
    foreach (taken_access[i])
      access_state[taken_access[i]] = LOST;
    pending_message.delete();
    pending_access.delete();
    taken_access.delete();
    accesses_in_flight = 0;
  endtask

  task automatic ring_message_out(input logic [31:0] message, input bit lossy);
    logic [15:0] header;
    bit          for_us;
    int          id;
    header = message[31:16];
    for_us = header[15:12] == RING_NODE && header[10] && header[9:8] != 2'd3 && accesses_in_flight > 0;

    // bridge response
    if (for_us && header[9:8] != 2'd1) begin
      if (taken_access.size() > 0)
        id = taken_access.pop_front();
      else if (pending_access.size() > 0 && pending_access[0] >= 0) begin
        id = pending_access.pop_front();
        void'(pending_message.pop_front());
      end else begin
        fail($sformatf("response %h came ahead of messages sent before its access", message));
        return;
      end
      check_response(id, message, 1'b0);
      last_response_edge = ring_edges;
      return;
    end

    // busy answer in the slot of its access, or a forwarded message
    while (pending_message.size() > 0) begin
      id = pending_access[0];
      if (id >= 0 && for_us && header[11] == access_write[id] && header[7:0] == access_address[id]) begin
        void'(pending_message.pop_front());
        void'(pending_access.pop_front());
        check_response(id, message, 1'b1);
        return;
      end
      if (id >= 0) begin
        void'(pending_message.pop_front());
        void'(pending_access.pop_front());
        access_state[id] = TAKEN;
        taken_access.push_back(id);
      end else if (pending_message[0] == message) begin
        void'(pending_message.pop_front());
        void'(pending_access.pop_front());
        forwarded = forwarded + 1;
        return;
      end else if (lossy) begin
        void'(pending_message.pop_front());
        void'(pending_access.pop_front());
      end else begin
        fail($sformatf("ring message %h came out where %h was expected", message, pending_message[0]));
        return;
      end
    end
    fail($sformatf("ring message %h came out with nothing sent", message));
  endtask

  task automatic check_response(input int id, input logic [31:0] message, input bit in_slot);
    logic [15:0] header;
    header = message[31:16];
    if (header[15:12] != RING_NODE || header[11] != access_write[id] || !header[10] || header[7:0] != access_address[id])
      fail($sformatf("response %h does not match the %s of address %h", message,
                     access_write[id] ? "write" : "read", access_address[id]));
    if (access_write[id] && message[15:0] != 16'h0000)
      fail($sformatf("write response %h carries data", message));
    access_status[id] = header[9:8];
    access_read_data[id] = message[15:0];
    access_state[id] = in_slot ? REFUSED : ANSWERED;
    accesses_in_flight = accesses_in_flight - 1;
  endtask

  task automatic queue_access(input logic write, input logic [7:0] address, input logic [15:0] data, output int id);
    id = access_next;
    access_next = (access_next + 1) % ACCESS_SLOTS;
    access_write[id] = write;
    access_address[id] = address;
    access_state[id] = QUEUED;
    send_message.push_back({RING_NODE, write, 1'b0, 2'b00, address, write ? data : 16'h0000});
    send_access.push_back(id);
  endtask

  // waits until the access is answered, refused or lost
  task automatic wait_access(input int id);
    int waited;
    waited = 0;
    while (access_state[id] == QUEUED || access_state[id] == SENT || access_state[id] == TAKEN) begin
      ring_step();
      if (access_state[id] != QUEUED)
        waited = waited + 1;
      if (waited > 120)
        fail($sformatf("no response to the %s of address %h", access_write[id] ? "write" : "read", access_address[id]));
    end
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                             output int state, output logic [1:0] status, output logic [15:0] read_data);
    int id;
    while (ring_lock)
      ring_step();
    ring_lock = 1'b1;
    while (ring_edges < last_response_edge + 8)
      ring_step();
    queue_access(write, address, data, id);
    wait_access(id);
    state = access_state[id];
    status = access_status[id];
    read_data = access_read_data[id];
    ring_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    int          state;
    logic [1:0]  status;
    logic [15:0] read_data;
    ring_access(1'b1, address, data, state, status, read_data);
    if (state != ANSWERED || status != 2'd0)
      fail($sformatf("write of %h to address %h got status %0d", data, address, state == ANSWERED ? status : 2'd1));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    int          state;
    logic [1:0]  status;
    ring_access(1'b0, address, 16'h0000, state, status, data);
    if (state != ANSWERED || status != 2'd0)
      fail($sformatf("read of address %h got status %0d", address, state == ANSWERED ? status : 2'd1));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("address %h reads %h, expected %h", address, data & mask, expected & mask));
  endtask

  task automatic status_expect(input logic [15:0] expected);
    reg_expect(REG_STATUS, expected, 16'h003F);
  endtask

  // retried while the bridge is busy after a ring reset
  task automatic reg_read_retry(input logic [7:0] address, output logic [15:0] data);
    int          state;
    logic [1:0]  status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b0, address, 16'h0000, state, status, data);
      if (state == ANSWERED && status == 2'd0)
        return;
      if (state != REFUSED)
        fail($sformatf("read of address %h after a reset got state %0d status %0d", address, state, status));
    end
    fail($sformatf("read of address %h stays busy", address));
  endtask

  // background traffic for other nodes
  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_SPARSE = 1;
  localparam int TRAFFIC_STREAM = 2;

  int traffic_mode;
  bit traffic_any_status;

  function automatic logic [31:0] other_message();
    logic [31:0] message;
    message = draw(RANDOM_RING);
    if (message[31:28] == RING_NODE) begin
      message[26] = 1'b1;
      if (!traffic_any_status || accesses_in_flight > 0 || ring_lock)
        message[25:24] = 2'd3;
    end
    return message;
  endfunction

  initial begin
    wait (clocks_on);
    forever begin
      ring_step();
      if (traffic_mode == TRAFFIC_SPARSE && send_message.size() == 0 && draw_below(RANDOM_RING, 12) == 0) begin
        send_message.push_back(other_message());
        send_access.push_back(-1);
      end else if (traffic_mode == TRAFFIC_STREAM && send_message.size() < 2) begin
        send_message.push_back(other_message());
        send_access.push_back(-1);
      end
    end
  end

  task automatic ring_drain();
    int waited;
    waited = 0;
    while (send_message.size() > 0 || pending_message.size() > 0 || taken_access.size() > 0 || data_beat_due) begin
      ring_step();
      waited = waited + 1;
      if (waited > 400)
        fail($sformatf("%0d ring messages never came back", pending_message.size()));
    end
  endtask

  // score sink
  localparam int SINK_READY   = 0;
  localparam int SINK_HOLD    = 1;
  localparam int SINK_RANDOM  = 2;
  localparam int SINK_STRETCH = 3;

  int sink_mode;
  int sink_left;

  initial begin
    score_ready = 1'b0;
    wait (clocks_on);
    forever begin
      core_step();
      case (sink_mode)
        SINK_READY:  score_ready = 1'b1;
        SINK_HOLD:   score_ready = 1'b0;
        SINK_RANDOM: score_ready = draw(RANDOM_SINK) % 3 != 0;
        default: begin
          if (sink_left > 0)
            sink_left = sink_left - 1;
          else if (score_ready) begin
            score_ready = 1'b0;
            sink_left = 100 + draw_below(RANDOM_SINK, 300);
          end else begin
            score_ready = 1'b1;
            sink_left = draw_below(RANDOM_SINK, 6);
          end
        end
      endcase
      if (sink_mode != SINK_READY)
        sink_steady = 1'b0;
    end
  end

  task automatic set_sink(input int mode);
    sink_mode = mode;
    sink_left = 0;
  endtask

  // tile and load streams
  localparam int GAPS_NONE   = 0;
  localparam int GAPS_RANDOM = 1;
  localparam int GAPS_BURSTS = 2;

  int tile_gaps;
  int load_gaps;
  bit tile_abort;
  bit load_abort;

  task automatic tile_beat(input logic [127:0] data, input logic last);
    if (tile_abort)
      return;
    core_align();
    tile_valid = 1'b1;
    tile_data = data;
    tile_last = last;
    do
      core_step();
    while (!tile_taken && !tile_abort);
    tile_valid = 1'b0;
    tile_data = noise128();
    tile_last = draw(RANDOM_NOISE) % 2;
  endtask

  task automatic tile_pause();
    int gap;
    gap = 0;
    if (tile_gaps == GAPS_RANDOM && draw_below(RANDOM_TILE, 4) == 0)
      gap = 1 + draw_below(RANDOM_TILE, 3);
    else if (tile_gaps == GAPS_BURSTS && draw_below(RANDOM_TILE, 6) == 0)
      gap = draw_below(RANDOM_TILE, 24);
    repeat (gap)
      if (!tile_abort)
        core_step();
  endtask

  // the first count beats of a tile, tile_last on beat last_beat
  task automatic send_tile_part(input int slot, input int count, input int last_beat, input logic [127:0] flip);
    core_step();
    for (int beat = 0; beat < count && !tile_abort; beat++) begin
      tile_beat(case_tile[slot][beat % 1024] ^ flip, beat == last_beat);
      if (beat < count - 1)
        tile_pause();
    end
  endtask

  task automatic send_tile(input int slot);
    send_tile_part(slot, 1024, 1023, '0);
  endtask

  task automatic load_beat(input logic last, input logic [63:0] data);
    if (load_abort)
      return;
    core_align();
    load_valid = 1'b1;
    load_data = data;
    load_last = last;
    do
      core_step();
    while (!load_taken && !load_abort);
    load_valid = 1'b0;
    load_data = {draw(RANDOM_NOISE), draw(RANDOM_NOISE)};
    load_last = draw(RANDOM_NOISE) % 2;
  endtask

  task automatic load_pause();
    int gap;
    gap = 0;
    if (load_gaps == GAPS_RANDOM && draw_below(RANDOM_LOAD, 4) == 0)
      gap = 1 + draw_below(RANDOM_LOAD, 3);
    repeat (gap)
      if (!load_abort)
        core_step();
  endtask

  // one record of a case, under another index if asked
  task automatic send_record(input int slot, input int line, input int index);
    logic [63:0] header;
    int          length;
    header = case_load[slot][line][63:0];
    length = header[63:56] == 8'h01 ? 4 : 2;
    if (index >= 0)
      header[7:0] = index[7:0];
    load_beat(1'b0, header);
    for (int k = 1; k <= length; k++) begin
      load_pause();
      load_beat(k == length, case_load[slot][line + k][63:0]);
    end
    load_pause();
  endtask

  task automatic send_records(input int slot);
    core_step();
    for (int p = 0; p < case_particles[slot]; p++)
      send_record(slot, pose_line[slot][p], -1);
    for (int s = 0; s < case_segments[slot]; s++)
      send_record(slot, segment_line[slot][s], -1);
  endtask

  // copies of the case's poses and segments fill up to particles and segments
  task automatic send_copies(input int slot, input int particles, input int segments);
    core_step();
    for (int p = case_particles[slot]; p < particles; p++)
      send_record(slot, pose_line[slot][p % case_particles[slot]], p);
    for (int s = case_segments[slot]; s < segments; s++)
      send_record(slot, segment_line[slot][s % case_segments[slot]], s);
  endtask

  // pose records in turn, idle cycles between records, until a score of the running frame shows
  task automatic stream_poses(input int slot, input int idle);
    int particle;
    int from_edge;
    int longest;
    particle = 0;
    longest = 0;
    core_step();
    while (first_valid_edge < 0) begin
      from_edge = core_edges;
      send_record(slot, pose_line[slot][particle], -1);
      if (core_edges - from_edge > longest)
        longest = core_edges - from_edge;
      core_wait(idle);
      particle = (particle + 1) % case_particles[slot];
    end
    if (longest < 20)
      fail("the start found no record in flight");
  endtask

  task automatic write_regs(input int slot);
    for (int i = 0; i < case_writes[slot]; i++)
      reg_write(case_regs[slot][i][23:16], case_regs[slot][i][15:0]);
  endtask

  function automatic logic [15:0] case_register(input int slot, input logic [7:0] address);
    logic [15:0] value;
    value = reset_value[address];
    for (int i = 0; i < case_writes[slot]; i++)
      if (case_regs[slot][i][23:16] == address)
        value = case_regs[slot][i][15:0];
    return value;
  endfunction

  // frames
  int frames_done;
  int start_edge;

  // a frame of the case's particles repeated up to particles, its segments repeat times over
  task automatic expect_frame(input int slot, input int particles, input int repeat_count, input bit compare);
    logic [31:0] score;
    logic [31:0] total;
    if (expected_score.size() != 0)
      fail("a frame was expected before the last one ended");
    for (int p = 0; p < particles; p++) begin
      score = case_score[slot][p % case_particles[slot]];
      if (score[29:24] != p % case_particles[slot])
        fail($sformatf("case %s: score.hex line %0d is for particle %0d", case_name[slot], p + 1, score[29:24]));
      total = score[23:0] * repeat_count;
      if (total > 32'h00FF_FFFF)
        total = 32'h00FF_FFFF;
      expected_score.push_back({2'b00, p[5:0], total[23:0]});
      expected_compare.push_back(compare);
    end
    frame_scores = 0;
    first_valid_edge = -1;
    first_score_edge = -1;
    sink_steady = sink_mode == SINK_READY;
  endtask

  task automatic start_frame(input bit known_busy);
    reg_write(REG_CTRL, 16'h0001);
    start_edge = core_edges;
    frame_busy = known_busy;
  endtask

  task automatic finish_frame(input int limit);
    int waited;
    waited = 0;
    while (expected_score.size() > 0) begin
      core_step();
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("frame stalled: %0d of %0d scores arrived in %0d cycles", frame_scores,
                       frame_scores + expected_score.size(), limit));
    end
    frames_done = frames_done + 1;
  endtask

  // resets at their minimum lengths
  task automatic pulse_core_reset();
    int core_from;
    int ring_from;
    core_step();
    rst_core_n = 1'b0;
    core_from = core_edges;
    ring_from = ring_edges;
    while (core_edges < core_from + 8 || ring_edges < ring_from + 2)
      core_step();
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    int core_from;
    int ring_from;
    ring_step();
    rst_ring_n = 1'b0;
    core_from = core_edges;
    ring_from = ring_edges;
    while (core_edges < core_from + 32 || ring_edges < ring_from + 8)
      ring_step();
    rst_ring_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    int core_from;
    int ring_from;
    core_step();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_from = core_edges;
    ring_from = ring_edges;
    while (core_edges < core_from + 32 || ring_edges < ring_from + 8)
      core_step();
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  // state that the core reset clears, as the bench sees it
  task automatic forget_core_state();
    frames_done = 0;
    frame_busy = 1'b0;
  endtask

  // runs
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    while (ring_edges < 10 || core_edges < 40)
      core_step();
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    core_wait(8);
  endtask

  task automatic wrap_up();
    traffic_mode = TRAFFIC_OFF;
    core_wait(300);
    if (expected_score.size() != 0)
      fail($sformatf("%0d scores never arrived", expected_score.size()));
    ring_drain();
    if (accesses_in_flight != 0)
      fail("a ring access is still unanswered");
    $display("%0d scores, %0d tile beats, %0d load beats, %0d ring messages forwarded", scores_seen, tile_beats,
             load_beats, forwarded);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int run_limit_cycles(input string name);
    case (name)
      "workload":     return 600000;
      "backpressure": return 150000;
      "conflicts":    return 150000;
      "tile":         return 100000;
      "edges":        return 60000;
      "reset_core":   return 150000;
      "reset_ring":   return 100000;
      "reset_both":   return 150000;
      "ring":         return 150000;
      "frame":        return 60000;
      "small":        return 30000;
      default:        return 0;
    endcase
  endfunction

  // a case's tile, records and registers, with particles and segments filled up by copies
  task automatic prepare(input int slot, input int particles, input int repeat_count);
    fork
      send_tile(slot);
      begin
        send_records(slot);
        send_copies(slot, particles, case_segments[slot] * repeat_count);
      end
      write_size(slot, particles, repeat_count);
    join
  endtask

  task automatic write_size(input int slot, input int particles, input int repeat_count);
    write_regs(slot);
    if (particles != case_particles[slot])
      reg_write(REG_NUM_PART, 16'(particles - 1));
    if (repeat_count != 1)
      reg_write(REG_NUM_SEG, 16'(case_segments[slot] * repeat_count - 1));
  endtask

  task automatic score_frame(input int slot, input int particles, input int repeat_count);
    expect_frame(slot, particles, repeat_count, 1'b1);
    start_frame(1'b1);
    finish_frame(200000);
  endtask

  task automatic frame_count_expect();
    reg_expect(REG_FRAME_COUNT, 16'(frames_done), 16'hFFFF);
  endtask

  // workload: two full frames back to back
  task automatic run_workload();
    int  first_edge [0:1];
    int  last_edge [0:1];
    int  cycles [0:1];
    real rate;
    load_case(0, "workload_a");
    load_case(1, "workload_b");
    set_sink(SINK_READY);
    traffic_mode = TRAFFIC_SPARSE;

    first_tile_edge = -1;
    fork
      send_tile(0);
      send_records(0);
      write_regs(0);
    join
    first_edge[0] = first_tile_edge;
    expect_frame(0, 64, 1, 1'b1);
    start_frame(1'b1);

    // records of b wait on load_ready, its tile follows the last score of a
    fork
      begin
        while (frame_scores == 0)
          core_step();
        send_records(1);
      end
      write_regs(1);
      begin
        finish_frame(300000);
        last_edge[0] = last_score_edge;
        first_tile_edge = -1;
        send_tile(1);
      end
    join
    first_edge[1] = first_tile_edge;
    expect_frame(1, 64, 1, 1'b1);
    start_frame(1'b1);
    finish_frame(300000);
    last_edge[1] = last_score_edge;
    status_expect(16'h0000);
    frame_count_expect();

    for (int f = 0; f < 2; f++) begin
      cycles[f] = last_edge[f] - first_edge[f] + 1;
      $display("%s: %0d samples in %0d cycles, %0.3f samples per cycle", case_name[f], case_samples[f], cycles[f],
               real'(case_samples[f]) / cycles[f]);
    end
    rate = real'(case_samples[0] + case_samples[1]) / (cycles[0] + cycles[1]);
    $display("FIGURE samples_per_cycle %0.3f", rate);
  endtask

  task automatic load_error_expect();
    status_expect(LOAD_ERR);
    reg_write(REG_STATUS, LOAD_ERR);
    status_expect(16'h0000);
  endtask

  // the case's records among records with length errors, each error flagged on its own
  task automatic send_records_with_errors(input int slot);
    int line;
    core_step();
    load_beat(1'b0, {8'h03, 48'h0, 8'h01});
    load_error_expect();
    for (int p = 0; p < case_particles[slot]; p++)
      send_record(slot, pose_line[slot][p], -1);
    load_beat(1'b1, {8'hFF, 56'h0});
    load_error_expect();
    for (int s = 0; s < case_segments[slot]; s++)
      if (s == 7) begin
        line = segment_line[slot][s];
        load_beat(1'b0, case_load[slot][line][63:0]);
        load_beat(1'b0, case_load[slot][line + 1][63:0]);
        load_beat(1'b0, case_load[slot][line + 2][63:0]);
      end else
        send_record(slot, segment_line[slot][s], -1);
    load_error_expect();

    // short records after good ones write nothing
    line = pose_line[slot][2];
    load_beat(1'b0, case_load[slot][line][63:0]);
    load_beat(1'b0, ~case_load[slot][line + 1][63:0]);
    load_beat(1'b1, ~case_load[slot][line + 2][63:0]);
    load_error_expect();
    line = segment_line[slot][5];
    load_beat(1'b1, case_load[slot][line][63:0]);
    load_error_expect();
    load_beat(1'b0, case_load[slot][line][63:0]);
    load_beat(1'b1, ~case_load[slot][line + 1][63:0]);
    load_error_expect();
  endtask

  task automatic run_backpressure();
    int base [0:63];
    int base_length;
    int slow_length;
    int release_edge;
    load_case(0, "small");
    traffic_mode = TRAFFIC_SPARSE;
    tile_gaps = GAPS_RANDOM;
    load_gaps = GAPS_RANDOM;
    fork
      send_tile(0);
      send_records_with_errors(0);
      write_regs(0);
    join
    status_expect(16'h0000);
    set_sink(SINK_RANDOM);
    score_frame(0, 4, 1);

    // a sink that holds off for nine scores costs nothing
    send_copies(0, 12, 32);
    reg_write(REG_NUM_PART, 16'd11);
    reg_write(REG_NUM_SEG, 16'd31);
    set_sink(SINK_READY);
    score_frame(0, 12, 2);
    for (int k = 0; k < 12; k++)
      base[k] = score_edge[k] - first_valid_edge;
    base_length = last_score_edge - first_valid_edge;
    set_sink(SINK_HOLD);
    expect_frame(0, 12, 2, 1'b1);
    start_frame(1'b1);
    while (first_valid_edge < 0)
      core_step();

    // Released halfway between the ninth and tenth scores of the ready run, when the output register and the
    // eight FIFO entries are full but the tenth particle has not reached the accumulator.
    release_edge = first_valid_edge + (base[8] + base[9]) / 2;
    while (core_edges < release_edge)
      core_step();
    set_sink(SINK_READY);
    finish_frame(200000);
    slow_length = last_score_edge - first_valid_edge;
    $display("twelve particles: %0d cycles with the sink ready, %0d with the sink held for nine scores",
             base_length, slow_length);
    if (slow_length > base_length + 4)
      fail($sformatf("a sink held for nine scores slowed the frame by %0d cycles", slow_length - base_length));

    // long stretches without score_ready fill the FIFO
    set_sink(SINK_STRETCH);
    score_frame(0, 12, 2);
    set_sink(SINK_RANDOM);
    score_frame(0, 12, 2);
    status_expect(16'h0000);
    frame_count_expect();
  endtask

  task automatic run_conflicts();
    load_case(0, "conflict2");
    load_case(1, "conflict3");
    traffic_mode = TRAFFIC_SPARSE;
    for (int slot = 0; slot < 2; slot++) begin
      set_sink(SINK_READY);
      prepare(slot, case_particles[slot], 1);
      score_frame(slot, case_particles[slot], 1);
      status_expect(16'h0000);
    end

    // conflicts among tile-write stalls and FIFO-full stalls
    for (int slot = 0; slot < 2; slot++) begin
      prepare(slot, 32, 1);
      set_sink(SINK_STRETCH);
      expect_frame(slot, 32, 1, 1'b1);
      start_frame(1'b1);
      core_wait(50 + draw_below(RANDOM_FLOW, 200));
      tile_gaps = GAPS_BURSTS;
      send_tile(slot);
      tile_gaps = GAPS_NONE;
      finish_frame(200000);
      status_expect(TILE_IN_FRAME);
      reg_write(REG_STATUS, TILE_IN_FRAME);
      status_expect(16'h0000);
    end
    frame_count_expect();
  endtask

  task automatic run_tile();
    int base_length;
    int length;
    int beats;
    load_case(0, "small");
    traffic_mode = TRAFFIC_SPARSE;
    set_sink(SINK_READY);
    prepare(0, 4, 1);
    score_frame(0, 4, 1);
    base_length = last_score_edge - first_score_edge;

    // the same tile during scoring: every write stalls, scores stay exact
    expect_frame(0, 4, 1, 1'b1);
    start_frame(1'b1);
    while (frame_scores == 0)
      core_step();
    beats = tile_beats;
    send_tile(0);
    beats = tile_beats - beats;
    finish_frame(200000);
    length = last_score_edge - first_score_edge;
    $display("small frame: %0d cycles from first to last score, %0d with %0d tile beats in between",
             base_length, length, beats);
    if (length < base_length + beats / 2)
      fail($sformatf("%0d tile writes during the frame stalled it for only %0d cycles", beats, length - base_length));
    status_expect(TILE_IN_FRAME);
    reg_write(REG_STATUS, TILE_IN_FRAME);
    status_expect(16'h0000);

    // a single idle beat with tile_last rewrites word 0
    send_tile_part(0, 1, 0, '0);
    status_expect(TILE_ERR);
    reg_write(REG_STATUS, TILE_ERR);
    status_expect(16'h0000);
    score_frame(0, 4, 1);

    // another tile during the frame: one score a particle, values not compared
    expect_frame(0, 4, 1, 1'b0);
    start_frame(1'b1);
    while (frame_scores == 0)
      core_step();
    send_tile_part(0, 1024, 1023, {128{1'b1}});
    finish_frame(200000);
    status_expect(TILE_IN_FRAME);
    reg_write(REG_STATUS, TILE_IN_FRAME);
    send_tile(0);
    status_expect(16'h0000);
    score_frame(0, 4, 1);

    // tile_last early, then late
    send_tile_part(0, 300, 299, '0);
    status_expect(TILE_ERR);
    reg_write(REG_STATUS, TILE_ERR);
    send_tile(0);
    status_expect(16'h0000);
    score_frame(0, 4, 1);
    send_tile_part(0, 1024, -1, '0);
    status_expect(TILE_ERR);
    reg_write(REG_STATUS, TILE_ERR);
    status_expect(16'h0000);
    send_tile_part(0, 1, 0, '0);
    status_expect(TILE_ERR);
    reg_write(REG_STATUS, TILE_ERR);
    status_expect(16'h0000);
    score_frame(0, 4, 1);
    send_tile(0);
    status_expect(16'h0000);
    score_frame(0, 4, 1);
    frame_count_expect();
  endtask

  task automatic run_edges();
    load_case(0, "edges");
    load_case(1, "twosample");
    traffic_mode = TRAFFIC_SPARSE;
    set_sink(SINK_READY);
    prepare(0, case_particles[0], 1);
    score_frame(0, case_particles[0], 1);
    set_sink(SINK_RANDOM);
    prepare(1, case_particles[1], 1);
    score_frame(1, case_particles[1], 1);

    load_case(0, "lens");
    set_sink(SINK_READY);
    prepare(0, case_particles[0], 1);
    score_frame(0, case_particles[0], 1);
    status_expect(16'h0000);
    frame_count_expect();
  endtask

  // holds rst_core_n low from the given edges for its minimum length
  task automatic end_core_reset(input int core_from, input int ring_from);
    while (core_edges < core_from + 8 || ring_edges < ring_from + 2)
      core_step();
    rst_core_n = 1'b1;
  endtask

  task automatic expect_reset_registers();
    status_expect(16'h0000);
    reg_expect(REG_FRAME_COUNT, 16'h0000, 16'hFFFF);
    reg_expect(REG_NUM_SEG, reset_value[REG_NUM_SEG], 16'hFFFF);
    reg_expect(REG_R2_MAX, reset_value[REG_R2_MAX], 16'hFFFF);
  endtask

  task automatic run_reset_core();
    int          particle_cycles;
    int          core_from;
    int          ring_from;
    int          state;
    logic [1:0]  status;
    logic [15:0] data;
    int          line;
    load_case(0, "conflict3");
    traffic_mode = TRAFFIC_SPARSE;
    prepare(0, 64, 1);

    // FIFO full, stall up, conflicts pending, then scores and tile beats moving
    set_sink(SINK_HOLD);
    expect_frame(0, 64, 1, 1'b1);
    start_frame(1'b1);
    while (first_valid_edge < 0)
      core_step();
    particle_cycles = first_valid_edge - start_edge;
    core_wait(12 * particle_cycles);
    set_sink(SINK_RANDOM);
    tile_gaps = GAPS_RANDOM;
    fork
      send_tile(0);
      load_beat(1'b0, case_load[0][pose_line[0][0]][63:0]);
      begin
        core_wait(20 + draw_below(RANDOM_FLOW, 40));
        tile_abort = 1'b1;
        load_abort = 1'b1;
        rst_core_n = 1'b0;
        core_from = core_edges;
        ring_from = ring_edges;
      end
    join
    forget_core_state();
    tile_abort = 1'b0;
    load_abort = 1'b0;
    tile_gaps = GAPS_NONE;
    set_sink(SINK_READY);

    // A beat taken in the two cycles before the reset acts is discarded, so new beats are offered once ready is low.
    core_wait(3);

    // each stream and the ring offered in the first cycle after the reset
    fork
      send_tile(0);
      send_records(0);
      begin
        end_core_reset(core_from, ring_from);
        reg_expect(REG_R2_MAX, reset_value[REG_R2_MAX], 16'hFFFF);
      end
    join
    send_copies(0, 64, 16);
    if (scores_seen == 0 || aborted_frames != 1)
      fail("the reset did not meet a running frame with scores moving");
    expect_reset_registers();
    write_size(0, 64, 1);
    score_frame(0, 64, 1);
    frame_count_expect();

    // a long core reset answers accesses with status core in reset and performs nothing
    core_step();
    rst_core_n = 1'b0;
    core_wait(40);
    ring_access(1'b1, REG_CLIP, 16'h1234, state, status, data);
    if (state != ANSWERED || status != 2'd2)
      fail($sformatf("a write in the core reset got state %0d status %0d", state, status));
    ring_access(1'b0, REG_CLIP, 16'h0000, state, status, data);
    if (state != ANSWERED || status != 2'd2)
      fail($sformatf("a read in the core reset got state %0d status %0d", state, status));
    core_step();
    rst_core_n = 1'b1;
    forget_core_state();
    core_wait(10);
    reg_expect(REG_CLIP, reset_value[REG_CLIP], 16'hFFFF);

    // idle, with a record open and the tile half sent
    line = pose_line[0][1];
    fork
      send_tile(0);
      begin
        core_step();
        load_beat(1'b0, case_load[0][line][63:0]);
        load_beat(1'b0, ~case_load[0][line + 1][63:0]);
        load_beat(1'b0, ~case_load[0][line + 2][63:0]);
        core_wait(200 + draw_below(RANDOM_FLOW, 300));
        tile_abort = 1'b1;
        rst_core_n = 1'b0;
        core_from = core_edges;
        ring_from = ring_edges;
      end
    join
    forget_core_state();
    tile_abort = 1'b0;
    core_wait(3);
    fork
      send_tile(0);
      send_record(0, pose_line[0][0], -1);
      end_core_reset(core_from, ring_from);
    join
    expect_reset_registers();
    write_size(0, 64, 1);
    score_frame(0, 64, 1);

    // mid-frame with scores moving
    write_size(0, 64, 1);
    set_sink(SINK_RANDOM);
    expect_frame(0, 64, 1, 1'b1);
    start_frame(1'b1);
    while (frame_scores < 3)
      core_step();
    core_wait(draw_below(RANDOM_FLOW, 200));
    pulse_core_reset();
    forget_core_state();
    if (aborted_frames != 2)
      fail("the last reset did not meet a running frame");
    core_wait(300);
    expect_reset_registers();
    set_sink(SINK_READY);
    write_size(0, 64, 1);
    score_frame(0, 64, 1);
    frame_count_expect();
  endtask

  // an access with a ring reset at a chosen number of ring cycles after its header
  task automatic access_under_ring_reset(input logic write, input logic [15:0] data, input int offset,
                                         output int state, output logic [1:0] status, output logic [15:0] read_data);
    int id;
    while (ring_lock)
      ring_step();
    ring_lock = 1'b1;
    while (ring_edges < last_response_edge + 8)
      ring_step();
    queue_access(write, REG_CLIP, data, id);
    while (access_state[id] == QUEUED)
      ring_step();
    ring_wait(offset);
    pulse_ring_reset();
    ring_wait(4);
    while (access_state[id] == QUEUED)
      ring_step();
    if (access_state[id] == SENT || access_state[id] == TAKEN)
      wait_access(id);
    state = access_state[id];
    status = access_status[id];
    read_data = access_read_data[id];
    ring_lock = 1'b0;
  endtask

  // A read of ID alone on the ring, with rst_ring_n falling a chosen number of ring cycles after the edge that
  // samples its data beat. The response leaves whole or not at all, which the ring monitor checks.
  task automatic read_before_ring_reset(input int spacing, output int state);
    int          id;
    logic [15:0] data;
    while (ring_lock)
      ring_step();
    ring_lock = 1'b1;
    while (ring_edges < last_response_edge + 8)
      ring_step();
    queue_access(1'b0, REG_ID, 16'h0000, id);
    while (access_state[id] == QUEUED)
      ring_step();
    while (ring_edges < access_header_edge[id] + 1 + spacing)
      ring_step();
    pulse_ring_reset();
    ring_wait(4);
    state = access_state[id];
    if (state == ANSWERED && (access_status[id] != 2'd0 || access_read_data[id] != reset_value[REG_ID]))
      fail($sformatf("a read of ID met by a ring reset got status %0d data %h", access_status[id],
                     access_read_data[id]));
    if (state != ANSWERED && state != LOST)
      fail($sformatf("a read of ID met by a ring reset ended in state %0d", state));
    ring_lock = 1'b0;
    reg_read_retry(REG_ID, data);
    if (data != reset_value[REG_ID])
      fail($sformatf("ID reads %h after a ring reset", data));
  endtask

  task automatic run_reset_ring();
    logic [15:0] clip;
    logic [15:0] pattern;
    logic [15:0] data;
    logic [15:0] value;
    int          state;
    logic [1:0]  status;
    string       outcome;

    // the fall 3 to 8 ring cycles after a read's data beat
    outcome = "";
    for (int spacing = 3; spacing <= 8; spacing++) begin
      read_before_ring_reset(spacing, state);
      if (spacing == 8 && state != ANSWERED)
        fail("a read whose response left before the ring reset fell was lost");
      if (state == ANSWERED)
        outcome = {outcome, $sformatf(" %0d answered", spacing)};
      else
        outcome = {outcome, $sformatf(" %0d lost", spacing)};
    end
    $display("read of ID, ring reset cycles after its data beat:%s", outcome);

    load_case(0, "small");
    traffic_mode = TRAFFIC_SPARSE;
    prepare(0, 64, 2);
    set_sink(SINK_RANDOM);
    expect_frame(0, 64, 2, 1'b1);
    start_frame(1'b1);

    // alone in mid-traffic
    ring_wait(5 + draw_below(RANDOM_FLOW, 20));
    pulse_ring_reset();
    clip = case_register(0, REG_CLIP);
    reg_read_retry(REG_CLIP, value);
    if (value != clip)
      fail($sformatf("CLIP reads %h after a ring reset, expected %h", value, clip));

    // in each ring cycle of a write and of a read
    for (int offset = 0; offset < 20; offset++)
      for (int write = 1; write >= 0; write--) begin
        pattern = 16'h5A00 + 16'(offset * 2 + write);
        access_under_ring_reset(write[0], pattern, offset, state, status, data);
        if (state == REFUSED)
          fail("an access to an idle bridge was refused");
        reg_read_retry(REG_CLIP, value);
        if (state == ANSWERED && status != 2'd0)
          fail($sformatf("an access before the ring reset got status %0d", status));
        if (write && state == ANSWERED && value != pattern)
          fail($sformatf("a write answered done before the ring reset left CLIP at %h", value));
        if (write && value != pattern && value != clip)
          fail($sformatf("CLIP reads %h after a write of %h from %h met a ring reset", value, pattern, clip));
        if (!write && value != clip)
          fail($sformatf("CLIP reads %h after a read met a ring reset, expected %h", value, clip));
        if (!write && state == ANSWERED && data != clip)
          fail($sformatf("a read answered before the ring reset returned %h, expected %h", data, clip));
        clip = value;
      end
    finish_frame(200000);
    reg_write(REG_CLIP, case_register(0, REG_CLIP));
    score_frame(0, 64, 2);
    status_expect(16'h0000);
    frame_count_expect();
  endtask

  // an access with a core reset at a chosen number of core cycles after its header
  task automatic access_under_core_reset(input logic write, input logic [7:0] address, input logic [15:0] data,
                                         input int offset, output logic [1:0] status, output logic [15:0] read_data);
    int id;
    while (ring_lock)
      ring_step();
    ring_lock = 1'b1;
    while (ring_edges < last_response_edge + 8)
      ring_step();
    queue_access(write, address, data, id);
    while (access_state[id] == QUEUED)
      core_step();
    core_wait(offset);
    pulse_core_reset();
    forget_core_state();
    wait_access(id);
    if (access_state[id] != ANSWERED || access_status[id] == 2'd1 || access_status[id] == 2'd3)
      fail($sformatf("an access met by a core reset got state %0d status %0d", access_state[id], access_status[id]));
    status = access_status[id];
    read_data = access_read_data[id];
    ring_lock = 1'b0;
  endtask

  // A segment record ends just before a scan shift, so its word falls due in test mode and must never reach the
  // buffer. The memories' chip enables are held off while test_mode is high, so neither the shift nor the capture
  // cycles after it, which start from shifted write enables, write them. Both resets are asserted in test mode
  // before scan_en falls, so that every register is reset before test_mode falls.
  task automatic scan_after_record(input int slot, input int index);
    int line;
    int core_from;
    int ring_from;
    line = segment_line[slot][(index + 1) % case_segments[slot]];
    core_step();
    load_beat(1'b0, {case_load[slot][line][63:8], 8'(index)});
    load_beat(1'b0, case_load[slot][line + 1][63:0]);
    load_beat(1'b1, case_load[slot][line + 2][63:0]);
    scan_window = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_wait(8);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_wait(8);
    scan_en = 1'b0;
    ring_wait(3);
    test_mode = 1'b0;

    core_from = core_edges;
    ring_from = ring_edges;
    while (core_edges < core_from + 32 || ring_edges < ring_from + 8)
      core_step();
    scan_window = 1'b0;
    previous_hold = 1'b0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    forget_core_state();
  endtask

  task automatic run_reset_both();
    logic [15:0] data;
    logic [1:0]  status;
    logic [15:0] pattern;
    int          id;
    load_case(0, seed % 2 == 1 ? "small" : "conflict2");
    traffic_mode = TRAFFIC_SPARSE;

    // rst_core_n in each core cycle of a read and of a write
    for (int offset = 0; offset < 64; offset++) begin
      pattern = 16'hC300 + 16'(offset);
      reg_write(REG_FX, pattern);
      access_under_core_reset(1'b0, REG_FX, 16'h0000, offset, status, data);
      if (status == 2'd0 && data != pattern && data != reset_value[REG_FX])
        fail($sformatf("a read met by a core reset returned %h with status done", data));
    end
    for (int offset = 0; offset < 64; offset++) begin
      pattern = 16'h3C00 + 16'(offset);
      access_under_core_reset(1'b1, REG_FX, pattern, offset, status, data);
      reg_read(REG_FX, data);
      if (status == 2'd2 && data != reset_value[REG_FX])
        fail($sformatf("a write answered core in reset was performed (FX reads %h)", data));
      if (data != pattern && data != reset_value[REG_FX])
        fail($sformatf("FX reads %h after a write of %h met a core reset", data, pattern));
    end

    // both resets from a random point in a frame with ring traffic
    prepare(0, 64, 1);
    set_sink(SINK_RANDOM);
    expect_frame(0, 64, 1, 1'b1);
    start_frame(1'b1);
    core_wait(draw_below(RANDOM_FLOW, 4000));
    queue_access(1'b0, REG_ID, 16'h0000, id);
    ring_wait(draw_below(RANDOM_FLOW, 12));
    pulse_both_resets();
    forget_core_state();
    ring_wait(4);
    while (access_state[id] == QUEUED)
      ring_step();
    wait_access(id);
    core_wait(100);
    expect_reset_registers();
    set_sink(SINK_READY);
    write_size(0, 64, 1);
    score_frame(0, 64, 1);
    frame_count_expect();

    // every segment word in use, so a write leaked by the scan shift shows in the scores
    traffic_mode = TRAFFIC_OFF;
    ring_drain();
    send_copies(0, case_particles[0], 256);
    scan_after_record(0, 9);
    traffic_mode = TRAFFIC_SPARSE;
    core_wait(10);
    expect_reset_registers();
    write_size(0, case_particles[0], 16);
    score_frame(0, case_particles[0], 16);
    frame_count_expect();
  endtask

  task automatic run_ring();
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] expected;
    logic [7:0]  unlisted [0:4] = '{8'h11, 8'h1F, 8'h40, 8'h80, 8'hFF};
    int          first;
    int          second;
    int          line;

    // reset values
    reg_expect(REG_CTRL, 16'h0000, 16'h0001);
    status_expect(16'h0000);
    for (int address = 2; address <= 16; address++)
      reg_expect(8'(address), reset_value[address], 16'hFFFF);
    foreach (unlisted[i])
      reg_expect(unlisted[i], 16'h0000, 16'hFFFF);

    // every register written and read back
    for (int address = 4; address <= 16; address++)
      for (int round = 0; round < 4; round++) begin
        value = round == 0 ? 16'hFFFF : round == 1 ? 16'h0000 : round == 2 ? 16'hA5C3 : 16'(draw(RANDOM_FLOW));
        reg_write(8'(address), value);
        expected = value & stored_bits[address];
        if (address == REG_Z_NEAR && expected == 16'h0000)
          expected = 16'h0001;
        reg_expect(8'(address), expected, 16'hFFFF);
      end
    reg_write(REG_FRAME_COUNT, 16'hFFFF);
    reg_write(REG_ID, 16'h0000);
    reg_write(REG_STATUS, 16'hFFFF);
    foreach (unlisted[i])
      reg_write(unlisted[i], 16'hFFFF);
    status_expect(16'h0000);
    reg_expect(REG_FRAME_COUNT, 16'h0000, 16'hFFFF);
    reg_expect(REG_ID, reset_value[REG_ID], 16'hFFFF);
    foreach (unlisted[i])
      reg_expect(unlisted[i], 16'h0000, 16'hFFFF);
    for (int address = 4; address <= 16; address++)
      reg_write(8'(address), reset_value[address]);

    // CTRL without START starts nothing
    reg_write(REG_CTRL, 16'hFFFE);
    reg_expect(REG_CTRL, 16'h0000, 16'h0001);
    core_wait(200);
    status_expect(16'h0000);
    frame_count_expect();

    // an open record shows in STATUS
    load_case(0, "small");
    line = segment_line[0][3];
    load_beat(1'b0, case_load[0][line][63:0]);
    status_expect(LOAD_OPEN);
    load_beat(1'b0, case_load[0][line + 1][63:0]);
    status_expect(LOAD_OPEN);
    load_beat(1'b1, case_load[0][line + 2][63:0]);
    status_expect(16'h0000);

    // back-to-back accesses: the second is refused and not performed
    for (int pair = 0; pair < 3; pair++) begin
      while (ring_edges < last_response_edge + 8)
        ring_step();
      ring_lock = 1'b1;
      case (pair)
        0: begin
          queue_access(1'b1, REG_CLIP, 16'h0123, first);
          queue_access(1'b1, REG_PENALTY, 16'h0456, second);
        end
        1: begin
          queue_access(1'b0, REG_ID, 16'h0000, first);
          queue_access(1'b1, REG_CONF_MIN, 16'h0011, second);
        end
        default: begin
          queue_access(1'b1, REG_R2_MAX, 16'h2345, first);
          queue_access(1'b0, REG_CLIP, 16'h0000, second);
        end
      endcase
      wait_access(first);
      wait_access(second);
      ring_lock = 1'b0;
      if (access_state[first] != ANSWERED || access_status[first] != 2'd0)
        fail($sformatf("the first of two back-to-back accesses got state %0d status %0d", access_state[first],
                       access_status[first]));
      if (access_state[second] != REFUSED)
        fail("the second of two back-to-back accesses was not refused");
      if (pair == 1 && access_read_data[first] != 16'h0E1E)
        fail($sformatf("ID reads %h", access_read_data[first]));
    end
    reg_expect(REG_CLIP, 16'h0123, 16'hFFFF);
    reg_expect(REG_PENALTY, reset_value[REG_PENALTY], 16'hFFFF);
    reg_expect(REG_CONF_MIN, reset_value[REG_CONF_MIN], 16'hFFFF);
    reg_expect(REG_R2_MAX, 16'h2345, 16'hFFFF);

    // reads among back-to-back traffic for other nodes
    traffic_mode = TRAFFIC_STREAM;
    for (int i = 0; i < 8; i++) begin
      reg_expect(i % 2 ? REG_ID : REG_CLIP, i % 2 ? 16'h0E1E : 16'h0123, 16'hFFFF);
      ring_wait(draw_below(RANDOM_FLOW, 30));
    end
    traffic_any_status = 1'b1;
    ring_wait(300);
    traffic_mode = TRAFFIC_OFF;
    ring_drain();
    traffic_any_status = 1'b0;
    traffic_mode = TRAFFIC_SPARSE;

    // START while busy is ignored and flagged, as is a tile beat
    prepare(0, 16, 1);
    expect_frame(0, 16, 1, 1'b1);
    start_frame(1'b1);
    while (frame_scores == 0)
      core_step();
    reg_write(REG_CTRL, 16'h0001);
    reg_read(REG_STATUS, data);
    if (data[5:0] != 6'(BUSY | START_ERR))
      fail($sformatf("STATUS reads %h after a start while busy", data));
    send_tile_part(0, 1, 0, '0);
    finish_frame(200000);
    core_wait(2000);
    frame_count_expect();

    // each sticky bit clears on its own written 1
    core_step();
    load_beat(1'b0, 64'h0700_0000_0000_0000);
    expected = TILE_IN_FRAME | TILE_ERR | LOAD_ERR | START_ERR;
    status_expect(expected);
    reg_write(REG_STATUS, BUSY | LOAD_OPEN);
    status_expect(expected);
    for (int bit_index = 1; bit_index <= 4; bit_index++) begin
      reg_write(REG_STATUS, 16'(1 << bit_index));
      expected = expected & ~16'(1 << bit_index);
      status_expect(expected);
    end

    // a start in each cycle around the last beat of the last record
    reg_write(REG_NUM_PART, 16'd3);
    line = segment_line[0][15];
    for (int delay = 0; delay < 40; delay++) begin
      send_record(0, segment_line[0][0], 15);
      core_step();
      load_beat(1'b0, case_load[0][line][63:0]);
      load_beat(1'b0, case_load[0][line + 1][63:0]);
      expect_frame(0, 4, 1, 1'b1);
      fork
        start_frame(1'b0);
        begin
          core_wait(delay);
          load_beat(1'b1, case_load[0][line + 2][63:0]);
        end
      join
      finish_frame(200000);
    end

    // A start among streaming records leaves the beats taken at the start in the load port until the frame ends.
    // One and two idle cycles between records place the start at different beats of a record.
    for (int idle = 1; idle <= 2; idle++) begin
      expect_frame(0, 4, 1, 1'b1);
      fork
        start_frame(1'b1);
        stream_poses(0, idle);
      join
      finish_frame(200000);
    end
    score_frame(0, 4, 1);
    status_expect(16'h0000);
    frame_count_expect();
  endtask

  // the first poses and segments of one case are those of another, on the same tile
  task automatic head_expect(input int slot, input int head);
    bit same;
    same = 1'b1;
    for (int i = 0; i < 1024; i++)
      same = same && case_tile[head][i] == case_tile[slot][i];
    for (int p = 0; p < case_particles[head]; p++)
      for (int k = 0; k < 5; k++)
        same = same && case_load[head][pose_line[head][p] + k] == case_load[slot][pose_line[slot][p] + k];
    for (int s = 0; s < case_segments[head]; s++)
      for (int k = 0; k < 3; k++)
        same = same && case_load[head][segment_line[head][s] + k] == case_load[slot][segment_line[slot][s] + k];
    if (!same)
      fail($sformatf("case %s does not begin like case %s", case_name[head], case_name[slot]));
  endtask

  task automatic frame_end_expect();
    logic [15:0] data;
    reg_read(REG_STATUS, data);
    if (data[0])
      fail($sformatf("STATUS.BUSY is still high after %0d scores", frame_scores));
    if (data[5:0] != 6'h00)
      fail($sformatf("STATUS reads %h after the frame", data));
  endtask

  // registers written during a frame take effect at the next start
  task automatic run_frame();
    logic [15:0] changed [6:16] = '{16'd3000, 16'd2048, 16'd1638, 16'hF99A, 16'd3200, 16'd9600, 16'd2048,
                                    16'd4096, 16'd100, 16'd900, 16'd31};
    load_case(0, "workload_a");
    load_case(1, "workload_a_head");
    head_expect(0, 1);
    traffic_mode = TRAFFIC_SPARSE;
    set_sink(SINK_READY);
    prepare(0, 64, 1);

    // Every one of these values alone changes the score of each of the eight particles.
    reg_write(REG_NUM_PART, 16'd7);
    expect_frame(0, 8, 1, 1'b1);
    start_frame(1'b1);
    while (frame_scores < 1)
      core_step();
    for (int address = 6; address <= 16; address++)
      reg_write(8'(address), changed[address]);
    if (frame_scores >= 7)
      fail("the frame ended before the register writes");
    finish_frame(100000);
    frame_end_expect();
    for (int address = 6; address <= 16; address++)
      reg_expect(8'(address), changed[address] & stored_bits[address], 16'hFFFF);
    $display("eleven registers written during a frame left its eight scores unchanged");
    write_regs(0);

    // particle and segment counts written after the third score
    reg_write(REG_NUM_PART, 16'd7);
    reg_write(REG_NUM_SEG, 16'd255);
    expect_frame(0, 8, 1, 1'b1);
    start_frame(1'b1);
    while (frame_scores < 3)
      core_step();
    reg_write(REG_NUM_PART, 16'd1);
    reg_write(REG_NUM_SEG, 16'd9);
    if (frame_scores >= 7)
      fail("the frame ended before the register writes");
    finish_frame(100000);
    frame_end_expect();
    score_frame(1, 2, 1);

    // the particle count alone, on shorter pairs
    load_case(0, "twosample");
    fork
      send_tile(0);
      begin
        send_records(0);
        send_copies(0, 64, 256);
      end
      write_regs(0);
    join
    expect_frame(0, 8, 1, 1'b1);
    start_frame(1'b1);
    while (frame_scores < 3)
      core_step();
    reg_write(REG_NUM_PART, 16'd1);
    if (frame_scores >= 7)
      fail("the frame ended before the register write");
    finish_frame(100000);
    frame_end_expect();
    score_frame(0, 2, 1);
    status_expect(16'h0000);
    frame_count_expect();
  endtask

  task automatic run_small();
    load_case(0, "small");
    set_sink(SINK_READY);
    prepare(0, case_particles[0], 1);
    score_frame(0, case_particles[0], 1);
    status_expect(16'h0000);
    frame_count_expect();
  endtask

  initial begin
    int  limit_cycles;
    real ring_period_ns;

    failed = 1'b0;
    clocks_on = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    tile_valid = 1'b0;
    tile_last = 1'b0;
    tile_data = '0;
    load_valid = 1'b0;
    load_last = 1'b0;
    load_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    scan_window = 1'b0;
    core_edges = 0;
    core_edge_time = 0.0;
    ring_edges = 0;
    core_low = '0;
    ring_low = '0;
    core_judged = 1'b0;
    ring_judged = 1'b0;
    tile_beats = 0;
    load_beats = 0;
    scores_seen = 0;
    first_tile_edge = -1;
    last_score_edge = -1;
    first_score_edge = -1;
    first_valid_edge = -1;
    frame_scores = 0;
    frame_busy = 1'b0;
    sink_steady = 1'b0;
    previous_hold = 1'b0;
    previous_score = '0;
    aborted_frames = 0;
    access_next = 0;
    accesses_in_flight = 0;
    for (int i = 0; i < ACCESS_SLOTS; i++)
      access_state[i] = 0;
    data_beat_due = 1'b0;
    data_beat = '0;
    busy_run = 0;
    idle_run = 0;
    last_response_edge = -100;
    forwarded = 0;
    ring_lock = 1'b0;
    out_have_header = 1'b0;
    out_header = '0;
    traffic_mode = TRAFFIC_OFF;
    traffic_any_status = 1'b0;
    sink_mode = SINK_READY;
    sink_left = 0;
    tile_gaps = GAPS_NONE;
    load_gaps = GAPS_NONE;
    tile_abort = 1'b0;
    load_abort = 1'b0;
    frames_done = 0;
    start_edge = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "small";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    for (int i = 0; i < 6; i++)
      random_state[i] = (32'h9E37_79B9 * (i + 1) ^ (32'(seed) * 32'h85EB_CA6B)) | 32'h1;
    for (int i = 0; i < test_name.len(); i++)
      random_state[RANDOM_FLOW] = random_state[RANDOM_FLOW] * 31 + 32'(test_name[i]);
    for (int i = 0; i < 6; i++)
      void'(draw(i));

    // clk_ring runs 0.1% slow and starts on an odd picosecond, so its edges never meet those of clk_core
    core_half_ns = $rtoi(period_ns * 500.0) / 1000.0;
    core_drive_ns = 2 * $rtoi(period_ns * 50.0) / 1000.0;
    ring_period_ns = 4.004;
    ring_half_ns = ring_period_ns / 2.0;
    ring_drive_ns = 0.4;
    ring_phase_ns = (137 + 2 * ((seed * 389 + 211) % 1900)) / 1000.0;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_ring %0.3f ns from %0.3f ns", test_name, seed,
             2 * core_half_ns, ring_period_ns, ring_phase_ns);
    clocks_on = 1'b1;

    limit_cycles = run_limit_cycles(test_name);
    if (limit_cycles == 0)
      fail($sformatf("no run is called %s", test_name));
    fork
      begin
        #(limit_cycles * period_ns);
        fail($sformatf("watchdog: the run did not end within %0d cycles", limit_cycles));
      end
    join_none

    power_up();
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "conflicts":    run_conflicts();
      "tile":         run_tile();
      "edges":        run_edges();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      "ring":         run_ring();
      "frame":        run_frame();
      "small":        run_small();
      default:        fail($sformatf("no run is called %s", test_name));
    endcase
    wrap_up();
  end

endmodule
