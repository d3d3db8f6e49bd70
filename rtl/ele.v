// Wismar-ELE edge likelihood engine
module ele #(
  parameter       LANES     = 2,
  parameter [3:0] RING_NODE = 4'd5
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_ring,
  input  wire         rst_ring_n,

  // tile stream
  input  wire         tile_valid,
  input  wire         tile_last,
  input  wire [127:0] tile_data,
  output wire         tile_ready,

  // pose and segment stream
  input  wire         load_valid,
  input  wire         load_last,
  input  wire [63:0]  load_data,
  output wire         load_ready,

  // score stream
  output wire         score_valid,
  output wire [31:0]  score_data,
  input  wire         score_ready,

  // register ring
  input  wire         ring_in_valid,
  input  wire [15:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [15:0]  ring_out_data,

  // test, chains stitched in the layout
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // resets
  wire rst_core;
  wire rst_ring;

  ele_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  ele_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst       (rst_ring)
  );

  // register ring and register file
  wire        reg_request;
  wire        reg_write;
  wire [7:0]  reg_address;
  wire [15:0] reg_write_data;
  wire [15:0] reg_read_data;

  ele_ring #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .scan_en        (scan_en)
  );

  wire        frame_done;
  wire        load_quiet;
  wire        load_record_open;
  wire        load_error;
  wire        tile_beat;
  wire        tile_error;
  wire        start;
  wire        busy;
  wire [5:0]  num_part;
  wire [7:0]  num_seg;
  wire [15:0] z_near;
  wire [15:0] r2_max;
  wire [15:0] k1;
  wire [15:0] k2;
  wire [15:0] fx;
  wire [15:0] fy;
  wire [15:0] cx;
  wire [15:0] cy;
  wire [15:0] clip;
  wire [15:0] penalty;
  wire [4:0]  conf_min;

  ele_regfile u_regfile (
    .clk            (clk_core),
    .rst            (rst_core),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .frame_done     (frame_done),
    .quiet          (load_quiet),
    .record_open    (load_record_open),
    .tile_beat      (tile_beat),
    .tile_error     (tile_error),
    .load_error     (load_error),
    .start          (start),
    .busy           (busy),
    .num_part       (num_part),
    .num_seg        (num_seg),
    .z_near         (z_near),
    .r2_max         (r2_max),
    .k1             (k1),
    .k2             (k2),
    .fx             (fx),
    .fy             (fy),
    .cx             (cx),
    .cy             (cy),
    .clip           (clip),
    .penalty        (penalty),
    .conf_min       (conf_min),
    .scan_en        (scan_en)
  );

  // tile port
  wire         write_valid;
  wire [1:0]   write_bank;
  wire [7:0]   write_address;
  wire [127:0] write_data;

  ele_tile_port u_tile_port (
    .clk         (clk_core),
    .rst         (rst_core),
    .tile_valid  (tile_valid),
    .tile_last   (tile_last),
    .tile_data   (tile_data),
    .tile_ready  (tile_ready),
    .wr_valid    (write_valid),
    .wr_bank     (write_bank),
    .wr_address  (write_address),
    .wr_data     (write_data),
    .beat_pulse  (tile_beat),
    .error_pulse (tile_error),
    .scan_en     (scan_en)
  );

  // load port
  wire         pose_write;
  wire [5:0]   pose_write_address;
  wire [255:0] pose_write_data;
  wire         segment_write;
  wire [7:0]   segment_write_address;
  wire [127:0] segment_write_data;

  ele_load_port u_load_port (
    .clk          (clk_core),
    .rst          (rst_core),
    .busy         (busy),
    .load_valid   (load_valid),
    .load_last    (load_last),
    .load_data    (load_data),
    .load_ready   (load_ready),
    .pose_write   (pose_write),
    .pose_address (pose_write_address),
    .pose_data    (pose_write_data),
    .seg_write    (segment_write),
    .seg_address  (segment_write_address),
    .seg_data     (segment_write_data),
    .quiet        (load_quiet),
    .record_open  (load_record_open),
    .error_pulse  (load_error),
    .scan_en      (scan_en)
  );

  // pose and segment buffers, written by the load port while idle and read by the sequencer while busy
  wire         pose_read;
  wire [5:0]   pose_read_address;
  wire [255:0] pose_read_data;
  wire         segment_read;
  wire [7:0]   segment_read_address;
  wire [127:0] segment_read_data;

  ele_sram_64x256 u_pose_ram (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chip_enable  (pose_write | pose_read),
    .write_enable (pose_write),
    .address      (pose_write ? pose_write_address : pose_read_address),
    .write_data   (pose_write_data),
    .read_data    (pose_read_data)
  );

  ele_sram_256x128 u_seg_ram (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chip_enable  (segment_write | segment_read),
    .write_enable (segment_write),
    .address      (segment_write ? segment_write_address : segment_read_address),
    .write_data   (segment_write_data),
    .read_data    (segment_read_data)
  );

  // stall inputs, all from flops
  wire [LANES-1:0]   request_valid;
  wire [2*LANES-1:0] request_bank;
  wire [8*LANES-1:0] request_address;
  wire [3*LANES-1:0] request_slot;
  wire [LANES-1:0]   served;
  wire               last_group;
  wire               fifo_full;

  // sequencer, transform, pair queue and broadcast
  wire         front_stall;
  wire         pop;
  wire         endpoint_valid;
  wire         endpoint_second;
  wire [47:0]  endpoint;
  wire [191:0] pose;
  wire [1:0]   pair_code;
  wire         pair_last;
  wire         pair_frame_last;
  wire [5:0]   pair_particle;

  ele_stall_copy #(
    .LANES (LANES)
  ) u_stall_front (
    .rst             (rst_core),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .served          (served),
    .write_valid     (write_valid),
    .last_group      (last_group),
    .fifo_full       (fifo_full),
    .stall           (front_stall)
  );

  ele_sequencer u_sequencer (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .stall                (front_stall),
    .start                (start),
    .num_part             (num_part),
    .num_seg              (num_seg),
    .pose_read            (pose_read),
    .pose_read_address    (pose_read_address),
    .pose_read_data       (pose_read_data),
    .segment_read         (segment_read),
    .segment_read_address (segment_read_address),
    .segment_read_data    (segment_read_data),
    .pop                  (pop),
    .endpoint_valid       (endpoint_valid),
    .endpoint_second      (endpoint_second),
    .endpoint             (endpoint),
    .pose                 (pose),
    .pair_code            (pair_code),
    .pair_last            (pair_last),
    .pair_frame_last      (pair_frame_last),
    .pair_particle        (pair_particle)
  );

  wire        pair_valid;
  wire [77:0] pair_start;
  wire [74:0] pair_step;
  wire [1:0]  pair_out_code;
  wire        pair_out_last;
  wire        pair_out_frame_last;
  wire [5:0]  pair_out_particle;

  ele_transform u_transform (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .stall           (front_stall),
    .endpoint_valid  (endpoint_valid),
    .endpoint_second (endpoint_second),
    .endpoint        (endpoint),
    .pose            (pose),
    .pair_code       (pair_code),
    .pair_last       (pair_last),
    .pair_frame_last (pair_frame_last),
    .pair_particle   (pair_particle),
    .out_valid       (pair_valid),
    .out_start       (pair_start),
    .out_step        (pair_step),
    .out_code        (pair_out_code),
    .out_last        (pair_out_last),
    .out_frame_last  (pair_out_frame_last),
    .out_particle    (pair_out_particle)
  );

  wire         head_valid;
  wire [162:0] head;

  ele_pair_queue #(
    .WIDTH (163)
  ) u_pair_queue (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .push       (pair_valid & ~front_stall),
    .push_data  ({pair_out_particle, pair_out_frame_last, pair_out_last, pair_out_code, pair_step, pair_start}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head)
  );

  wire [LANES-1:0] group_valid;
  wire [77:0]      group_point;
  wire [74:0]      group_step;
  wire             group_first;
  wire             group_particle_last;
  wire             group_frame_last;
  wire [5:0]       group_particle;

  ele_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .stall               (front_stall),
    .head_valid          (head_valid),
    .head_start          (head[77:0]),
    .head_step           (head[152:78]),
    .head_code           (head[154:153]),
    .head_last           (head[155]),
    .head_frame_last     (head[156]),
    .head_particle       (head[162:157]),
    .pop                 (pop),
    .group_valid         (group_valid),
    .group_point         (group_point),
    .group_step          (group_step),
    .group_first         (group_first),
    .group_particle_last (group_particle_last),
    .group_frame_last    (group_frame_last),
    .group_particle      (group_particle)
  );

  // read stage
  wire         read_stall;
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [31:0]  bank_address;
  wire [127:0] bank_write_data;
  wire [511:0] bank_read_data;
  wire [LANES-1:0]   return_valid;
  wire [2*LANES-1:0] return_bank;
  wire [3*LANES-1:0] return_slot;

  ele_stall_copy #(
    .LANES (LANES)
  ) u_stall_read (
    .rst             (rst_core),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .served          (served),
    .write_valid     (write_valid),
    .last_group      (last_group),
    .fifo_full       (fifo_full),
    .stall           (read_stall)
  );

  ele_bank_arbiter #(
    .LANES (LANES)
  ) u_bank_arbiter (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .stall           (read_stall),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_slot    (request_slot),
    .served          (served),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .last_group      (last_group),
    .fifo_full       (fifo_full),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .return_valid    (return_valid),
    .return_bank     (return_bank),
    .return_slot     (return_slot)
  );

  ele_sram_256x128 u_tile_bank0 (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[7:0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[127:0])
  );

  ele_sram_256x128 u_tile_bank1 (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[15:8]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[255:128])
  );

  ele_sram_256x128 u_tile_bank2 (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[23:16]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[383:256])
  );

  ele_sram_256x128 u_tile_bank3 (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[31:24]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[511:384])
  );

  // lanes with their stall copies and read buffers
  wire [LANES-1:0]    sample_valid;
  wire [LANES-1:0]    sample_on_tile;
  wire [7*LANES-1:0]  sample_column;
  wire [6*LANES-1:0]  sample_row;
  wire [8:0]          sample_tag;
  wire [LANES-1:0]    needs_read;
  wire [16*LANES-1:0] pixel;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      // lane 0 carries the group tag
      localparam TAG_WIDTH = (lane == 0) ? 9 : 1;

      wire                 lane_stall;
      wire [TAG_WIDTH-1:0] lane_in_tag;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [TAG_WIDTH-1:0] lane_tag;
      /* verilator lint_on UNUSEDSIGNAL */

      if (lane == 0) begin : gen_tag
        assign lane_in_tag = {group_frame_last, group_particle_last, group_particle, group_first};
        assign sample_tag  = lane_tag;
      end else begin : gen_no_tag
        assign lane_in_tag = 1'b0;
      end

      ele_stall_copy #(
        .LANES (LANES)
      ) u_stall_lane (
        .rst             (rst_core),
        .request_valid   (request_valid),
        .request_bank    (request_bank),
        .request_address (request_address),
        .served          (served),
        .write_valid     (write_valid),
        .last_group      (last_group),
        .fifo_full       (fifo_full),
        .stall           (lane_stall)
      );

      ele_lane #(
        .LANE      (lane),
        .TAG_WIDTH (TAG_WIDTH)
      ) u_lane (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .stall           (lane_stall),
        .start           (start),
        .z_near          (z_near),
        .r2_max          (r2_max),
        .k1              (k1),
        .k2              (k2),
        .fx              (fx),
        .fy              (fy),
        .cx              (cx),
        .cy              (cy),
        .in_valid        (group_valid[lane]),
        .in_point        (group_point),
        .in_step         (group_step),
        .in_tag          (lane_in_tag),
        .request_valid   (request_valid[lane]),
        .request_bank    (request_bank[2*lane +: 2]),
        .request_address (request_address[8*lane +: 8]),
        .request_slot    (request_slot[3*lane +: 3]),
        .sample_valid    (sample_valid[lane]),
        .sample_on_tile  (sample_on_tile[lane]),
        .sample_column   (sample_column[7*lane +: 7]),
        .sample_row      (sample_row[6*lane +: 6]),
        .sample_tag      (lane_tag)
      );

      ele_read_buffer u_read_buffer (
        .clk            (clk_core),
        .rst            (rst_core),
        .scan_en        (scan_en),
        .stall          (read_stall),
        .bank_read_data (bank_read_data),
        .return_valid   (return_valid[lane]),
        .return_bank    (return_bank[2*lane +: 2]),
        .return_slot    (return_slot[3*lane +: 3]),
        .needs_read     (needs_read[lane]),
        .pixel          (pixel[16*lane +: 16])
      );
    end
  endgenerate

  // scoring and accumulator
  wire                score_stall;
  wire                term_valid;
  wire [17*LANES-1:0] term;
  wire                term_particle_last;
  wire                term_frame_last;
  wire [5:0]          term_particle;
  wire                push;
  wire [31:0]         push_data;

  ele_stall_copy #(
    .LANES (LANES)
  ) u_stall_score (
    .rst             (rst_core),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .served          (served),
    .write_valid     (write_valid),
    .last_group      (last_group),
    .fifo_full       (fifo_full),
    .stall           (score_stall)
  );

  ele_scoring #(
    .LANES (LANES)
  ) u_scoring (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .stall                (score_stall),
    .start                (start),
    .clip                 (clip),
    .penalty              (penalty),
    .conf_min             (conf_min),
    .sample_valid         (sample_valid),
    .sample_on_tile       (sample_on_tile),
    .sample_column        (sample_column),
    .sample_row           (sample_row),
    .sample_first         (sample_tag[0]),
    .sample_particle      (sample_tag[6:1]),
    .sample_particle_last (sample_tag[7]),
    .sample_frame_last    (sample_tag[8]),
    .needs_read           (needs_read),
    .pixel                (pixel),
    .term_valid           (term_valid),
    .term                 (term),
    .term_particle_last   (term_particle_last),
    .term_frame_last      (term_frame_last),
    .term_particle        (term_particle)
  );

  ele_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .stall              (score_stall),
    .term_valid         (term_valid),
    .term               (term),
    .term_particle_last (term_particle_last),
    .term_frame_last    (term_frame_last),
    .term_particle      (term_particle),
    .last_group         (last_group),
    .push               (push),
    .push_data          (push_data),
    .frame_done         (frame_done)
  );

  ele_score_fifo u_score_fifo (
    .clk         (clk_core),
    .rst         (rst_core),
    .push        (push),
    .push_data   (push_data),
    .full_q      (fifo_full),
    .score_valid (score_valid),
    .score_data  (score_data),
    .score_ready (score_ready),
    .scan_en     (scan_en)
  );

endmodule
