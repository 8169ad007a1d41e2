// Accumulation and resolve unit, top level with the board's pins
//
// Four link receivers feed four schedulers and lanes, two resolve units drain
// the lanes into the pool, and the writer fills the three HyperRAM ports. The
// video unit reads the frame store back in raster order, and the host reaches
// the registers over QSPI. Every clock except the links comes from the 25 MHz
// oscillator through the two PLLs.
module daloa_top
  import daloa_pkg::*;
#(
  parameter int MEMORY_POWER_UP_CLOCKS = 22500,
  parameter int SWEEP_WINDOW_WORDS     = 1152
) (
  input  logic        osc_25m,
  input  logic        reset_n,
  input  logic        house_sync,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq_n,

  output logic        vid_clk,
  output logic        vid_de,
  output logic        vid_hs,
  output logic        vid_vs,
  output logic [9:0]  vid_red,
  output logic [9:0]  vid_green,
  output logic [9:0]  vid_blue,
  output logic [15:0] vid_depth,

  input  logic        link0_clk,
  input  logic [7:0]  link0_data,
  input  logic        link1_clk,
  input  logic [7:0]  link1_data,
  input  logic        link2_clk,
  input  logic [7:0]  link2_data,
  input  logic        link3_clk,
  input  logic [7:0]  link3_data,

  output logic [1:0]  hr0_ck,
  output logic [1:0]  hr0_cs_n,
  inout  wire  [1:0]  hr0_rwds,
  inout  wire  [15:0] hr0_dq,
  output logic        hr0_reset_n,
  output logic [1:0]  hr1_ck,
  output logic [1:0]  hr1_cs_n,
  inout  wire  [1:0]  hr1_rwds,
  inout  wire  [15:0] hr1_dq,
  output logic        hr1_reset_n,
  output logic [1:0]  hr2_ck,
  output logic [1:0]  hr2_ck_n,
  output logic [1:0]  hr2_cs_n,
  inout  wire  [1:0]  hr2_rwds,
  inout  wire  [15:0] hr2_dq,
  output logic        hr2_reset_n,

  output logic        cfg_flash_cs_n
);

  localparam int LINKS = 4;
  localparam int PORTS = 3;

  assign cfg_flash_cs_n = 1'b1;

  // clocks and resets
  logic clk_core, clk_mem, clk_mem90, clk_pixel;
  logic pll_a_locked, pll_b_locked;
  logic rst_board, rst_core, rst_mem, rst_mem_level, rst_pixel;
  logic in_reset_core, in_reset_mem, in_reset_pixel;
  logic soft_reset_core, soft_reset_mem, soft_reset_pixel;
  logic [LINKS-1:0] soft_reset_link;

  clock_gen clocks (
    .osc_25m,
    .clk_core, .clk_mem, .clk_mem90, .clk_pixel,
    .pll_a_locked, .pll_b_locked
  );

  reset_ctrl resets (
    .clk_core, .clk_mem, .clk_pixel,
    .reset_n, .pll_a_locked, .pll_b_locked,
    .soft_reset_core, .soft_reset_mem, .soft_reset_pixel,
    .rst_board, .rst_core, .rst_mem, .rst_mem_level, .rst_pixel,
    .in_reset_core, .in_reset_mem, .in_reset_pixel
  );

  // register values
  logic [5:0]   grid_cols, grid_rows;
  logic [6:0]   link_delay;
  logic         link_fixed, video_pattern;
  logic [127:0] weights_staged;
  logic         commit_valid;
  logic [7:0]   commit_frame;
  logic         commit_refused;
  logic [11:0]  cfg_h_total, cfg_h_active, cfg_hsync_start, cfg_hsync_end;
  logic [11:0]  cfg_v_total, cfg_v_active, cfg_vsync_start, cfg_vsync_end;
  logic [11:0]  cfg_deadline, cfg_genlock_step;
  logic         cfg_genlock_enable, cfg_genlock_polarity;
  logic [23:0]  cfg_genlock_offset;

  // link receivers
  logic             link_clk  [LINKS];
  logic [7:0]       link_data [LINKS];
  logic             desc_valid [LINKS], desc_ready [LINKS];
  descriptor_t      desc [LINKS];
  logic [11:0]      pb_addr [LINKS];
  logic [47:0]      pb_data [LINKS];
  logic             pb_free [LINKS];
  logic [LINKS-1:0] link_up;
  logic [LINKS-1:0] ev_crc_error, ev_framing_error, ev_overflow, ev_realign, ev_lost;
  logic             ev_eye_fail [LINKS];
  logic [7:0][6:0]  lane_tap [LINKS];
  logic [7:0][7:0]  lane_width [LINKS];
  logic [2:0]       tap_lane;
  logic [14:0]      tap_pick [LINKS];

  // LINK_TAP read: each link takes the lane number into a flop of its own and
  // picks the lane next to its restart logic, so the only wires across the
  // die are three bits out and fifteen back, each with a clock to itself.
  for (genvar link = 0; link < LINKS; link++) begin : tap_read_pick
    logic [2:0] lane;

    always_ff @(posedge clk_core) begin
      lane           <= tap_lane;
      tap_pick[link] <= {lane_width[link][lane], lane_tap[link][lane]};
    end
  end

  assign link_clk  = '{link0_clk, link1_clk, link2_clk, link3_clk};
  assign link_data = '{link0_data, link1_data, link2_data, link3_data};

  for (genvar link = 0; link < LINKS; link++) begin : receiver
    logic rst_core_local;

    reset_branch core_reset (.clk(clk_core), .rst_root(rst_core), .rst(rst_core_local));

    link_rx #(.SWEEP_WINDOW_WORDS(SWEEP_WINDOW_WORDS)) rx (
      .clk_core, .rst_core(rst_core_local),
      .soft_reset(soft_reset_link[link]),
      .delay_value(link_delay),
      .link_fixed,
      .link_clk(link_clk[link]),
      .link_data(link_data[link]),
      .desc_valid(desc_valid[link]), .desc_ready(desc_ready[link]), .desc(desc[link]),
      .pb_addr(pb_addr[link]), .pb_data(pb_data[link]), .pb_free(pb_free[link]),
      .link_up(link_up[link]),
      .ev_crc_error(ev_crc_error[link]),
      .ev_framing_error(ev_framing_error[link]),
      .ev_overflow(ev_overflow[link]),
      .ev_realign(ev_realign[link]),
      .ev_lost(ev_lost[link]),
      .ev_eye_fail(ev_eye_fail[link]),
      .lane_tap(lane_tap[link]),
      .lane_width(lane_width[link])
    );
  end

  // schedulers and lanes
  logic           claim_valid [LINKS], claim_ready [LINKS];
  tile_id_t       claim_tile [LINKS];
  logic           claim_done [LINKS];
  claim_status_t  claim_status;
  logic [1:0]     claim_store;
  logic [127:0]   claim_weights;
  logic           eof_valid [LINKS], eof_ready [LINKS];
  logic [7:0]     eof_frame [LINKS];
  logic           close_valid;
  logic [7:0]     close_frame;
  logic [LINKS-1:0] close_done;
  logic           lane_cmd_valid [LINKS], lane_cmd_ready [LINKS];
  lane_cmd_t      lane_cmd [LINKS];
  logic           lane_done [LINKS];
  logic           resolve_valid [LINKS], resolve_ready [LINKS];
  resolve_req_t   resolve_req [LINKS];
  logic           slot_free [LINKS];
  logic [1:0]     slot_free_id [LINKS];
  logic [1:0]     slot_rd_slot [LINKS];
  logic [9:0]     slot_rd_addr [LINKS];
  logic [111:0]   slot_rd_data [LINKS];
  logic [LINKS-1:0] ev_accepted, ev_bad_header, ev_out_of_order, ev_stale_frame;
  logic [LINKS-1:0] ev_frame_full, ev_duplicate_tile, ev_closed_short;

  for (genvar link = 0; link < LINKS; link++) begin : lane_path
    logic rst_core_local;

    reset_branch core_reset (.clk(clk_core), .rst_root(rst_core), .rst(rst_core_local));

    // Grid size changes only at vertical blanking, so a clock of delay is harmless.
    logic [5:0] grid_cols_local, grid_rows_local;

    pipeline_register #(.WIDTH(12)) grid_copy (
      .clk(clk_core), .d({grid_cols, grid_rows}), .q({grid_cols_local, grid_rows_local})
    );

    // The frame manager's answer to a claim is registered beside each
    // scheduler, so its weight table is filled from a local flop. Every field
    // is delayed by the same clock, so the answer stays whole.
    logic                        claim_done_local;
    logic [$bits(claim_status_t)-1:0] claim_status_local;
    logic [1:0]                  claim_store_local;
    logic [127:0]                claim_weights_local;

    pipeline_register #(.WIDTH(1 + $bits(claim_status_t) + 2 + 128)) claim_copy (
      .clk(clk_core),
      .d({claim_done[link], claim_status, claim_store, claim_weights}),
      .q({claim_done_local, claim_status_local, claim_store_local, claim_weights_local})
    );

    scheduler sched (
      .clk_core, .rst_core(rst_core_local),
      .grid_cols(grid_cols_local), .grid_rows(grid_rows_local),
      .desc_valid(desc_valid[link]), .desc_ready(desc_ready[link]), .desc(desc[link]),
      .pb_free(pb_free[link]),
      .claim_valid(claim_valid[link]), .claim_ready(claim_ready[link]),
      .claim_tile(claim_tile[link]), .claim_done(claim_done_local),
      .claim_status(claim_status_t'(claim_status_local)), .claim_store(claim_store_local),
      .claim_weights(claim_weights_local),
      .eof_valid(eof_valid[link]), .eof_ready(eof_ready[link]), .eof_frame(eof_frame[link]),
      .close_valid, .close_frame, .close_done(close_done[link]),
      .lane_cmd_valid(lane_cmd_valid[link]), .lane_cmd_ready(lane_cmd_ready[link]),
      .lane_cmd(lane_cmd[link]), .lane_done(lane_done[link]),
      .resolve_valid(resolve_valid[link]), .resolve_ready(resolve_ready[link]),
      .resolve_req(resolve_req[link]),
      .slot_free(slot_free[link]), .slot_free_id(slot_free_id[link]),
      .ev_accepted(ev_accepted[link]),
      .ev_bad_header(ev_bad_header[link]),
      .ev_out_of_order(ev_out_of_order[link]),
      .ev_stale_frame(ev_stale_frame[link]),
      .ev_frame_full(ev_frame_full[link]),
      .ev_duplicate_tile(ev_duplicate_tile[link]),
      .ev_closed_short(ev_closed_short[link])
    );

    lane accumulate (
      .clk_core, .rst_core(rst_core_local),
      .cmd_valid(lane_cmd_valid[link]), .cmd_ready(lane_cmd_ready[link]), .cmd(lane_cmd[link]),
      .pb_addr(pb_addr[link]), .pb_data(pb_data[link]),
      .done(lane_done[link]),
      .rd_slot(slot_rd_slot[link]), .rd_addr(slot_rd_addr[link]), .rd_data(slot_rd_data[link])
    );
  end

  // resolve, two lanes per side
  logic         alloc_request [LINKS], alloc_grant [LINKS];
  pool_index_t  alloc_buffer [LINKS];
  logic         pool_we [LINKS];
  pool_index_t  pool_buffer [LINKS];
  logic [8:0]   pool_addr [LINKS];
  logic [95:0]  pool_data [LINKS];
  logic         done_valid [LINKS], done_ready [LINKS];
  tile_id_t     done_tile [LINKS];
  pool_index_t  done_buffer [LINKS];

  // Each side gets its own two-entry arrays, because Icarus cannot connect a
  // slice of an unpacked array to a port.
  for (genvar side = 0; side < 2; side++) begin : resolve_side
    logic         rst_core_local;
    logic         req_valid [2], req_ready [2];
    resolve_req_t req [2];
    logic [1:0]   rd_slot [2];
    logic [9:0]   rd_addr [2];
    logic [111:0] rd_data [2];
    logic         free [2];
    logic [1:0]   free_id [2];
    logic         request [2], grant [2];
    pool_index_t  buffer [2];
    logic         we [2];
    pool_index_t  we_buffer [2];
    logic [8:0]   we_addr [2];
    logic [95:0]  we_data [2];
    logic         valid [2], ready [2];
    tile_id_t     tile [2];
    pool_index_t  tile_buffer [2];

    for (genvar n = 0; n < 2; n++) begin : path
      assign req_valid[n]              = resolve_valid[2*side + n];
      assign resolve_ready[2*side + n] = req_ready[n];
      assign req[n]                    = resolve_req[2*side + n];
      assign slot_rd_slot[2*side + n]  = rd_slot[n];
      assign slot_rd_addr[2*side + n]  = rd_addr[n];
      assign rd_data[n]                = slot_rd_data[2*side + n];
      assign slot_free[2*side + n]     = free[n];
      assign slot_free_id[2*side + n]  = free_id[n];
      assign alloc_request[2*side + n] = request[n];
      assign grant[n]                  = alloc_grant[2*side + n];
      assign buffer[n]                 = alloc_buffer[2*side + n];
      assign pool_we[2*side + n]       = we[n];
      assign pool_buffer[2*side + n]   = we_buffer[n];
      assign pool_addr[2*side + n]     = we_addr[n];
      assign pool_data[2*side + n]     = we_data[n];
      assign done_valid[2*side + n]    = valid[n];
      assign ready[n]                  = done_ready[2*side + n];
      assign done_tile[2*side + n]     = tile[n];
      assign done_buffer[2*side + n]   = tile_buffer[n];
    end

    reset_branch core_reset (.clk(clk_core), .rst_root(rst_core), .rst(rst_core_local));

    resolve_unit resolve (
      .clk_core, .rst_core(rst_core_local),
      .req_valid, .req_ready, .req,
      .rd_slot, .rd_addr, .rd_data,
      .slot_free(free), .slot_free_id(free_id),
      .alloc_request(request), .alloc_grant(grant), .alloc_buffer(buffer),
      .pool_we(we), .pool_buffer(we_buffer), .pool_addr(we_addr), .pool_data(we_data),
      .done_valid(valid), .done_ready(ready), .done_tile(tile), .done_buffer(tile_buffer)
    );
  end

  // writer and frame store
  logic         written_valid;
  tile_id_t     written_tile;
  logic [3:0]   store_live;
  logic [7:0]   store_frame [4];
  logic         wr_valid [PORTS], wr_ready [PORTS];
  logic [32:0]  wr_word [PORTS];
  logic         rd_valid [PORTS], rd_ready [PORTS];
  logic [21:0]  rd_addr [PORTS];
  logic [9:0]   rd_len [PORTS];
  logic         rd_data_valid [PORTS];
  logic [31:0]  rd_data [PORTS];
  logic         calibrated [PORTS], cal_fail [PORTS];

  // ports 0 and 1 drive CK# through a differential output standard
  logic [1:0]   hr0_ck_n_unused, hr1_ck_n_unused;

  // The memory reset reaches the three ports through one stage each,
  // which the floorplan places part-way out. Every clk_mem branch of a port
  // takes its root from that port's stage.
  logic rst_mem_port [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : memory_reset
    reset_branch #(.STAGES(1)) stage (.clk(clk_mem), .rst_root(rst_mem), .rst(rst_mem_port[port]));
  end

  // Reset branches of the units outside generate loops. The HyperRAM
  // controllers take their port's stage and branch it inside.
  logic rst_core_writer, rst_core_frames, rst_core_regs;
  logic rst_core_video, rst_pixel_video;

  reset_branch writer_core_reset (.clk(clk_core), .rst_root(rst_core), .rst(rst_core_writer));
  reset_branch frames_core_reset (.clk(clk_core), .rst_root(rst_core), .rst(rst_core_frames));
  reset_branch regs_core_reset (.clk(clk_core), .rst_root(rst_core), .rst(rst_core_regs));
  reset_branch video_core_reset (.clk(clk_core), .rst_root(rst_core), .rst(rst_core_video));
  reset_branch video_pixel_reset (.clk(clk_pixel), .rst_root(rst_pixel), .rst(rst_pixel_video));

  tile_writer writer (
    .clk_core, .rst_core(rst_core_writer), .clk_mem, .rst_mem(rst_mem_level), .rst_mem_port,
    .memory_reset_request(soft_reset_mem || in_reset_mem),
    .alloc_request, .alloc_grant, .alloc_buffer,
    .pool_we, .pool_buffer, .pool_addr, .pool_data,
    .done_valid, .done_ready, .done_tile, .done_buffer,
    .written_valid, .written_tile,
    .store_live, .store_frame,
    .wr_valid, .wr_ready, .wr_word
  );

  hyperram_ctrl #(.POWER_UP_CLOCKS(MEMORY_POWER_UP_CLOCKS)) memory0 (
    .clk_mem, .clk_mem90, .rst(rst_mem_port[0]),
    .wr_valid(wr_valid[0]), .wr_ready(wr_ready[0]), .wr_word(wr_word[0]),
    .rd_valid(rd_valid[0]), .rd_ready(rd_ready[0]), .rd_addr(rd_addr[0]), .rd_len(rd_len[0]),
    .rd_data_valid(rd_data_valid[0]), .rd_data(rd_data[0]),
    .calibrated(calibrated[0]), .cal_fail(cal_fail[0]),
    .hr_ck(hr0_ck), .hr_ck_n(hr0_ck_n_unused), .hr_cs_n(hr0_cs_n), .hr_rwds(hr0_rwds), .hr_dq(hr0_dq),
    .hr_reset_n(hr0_reset_n)
  );

  hyperram_ctrl #(.POWER_UP_CLOCKS(MEMORY_POWER_UP_CLOCKS)) memory1 (
    .clk_mem, .clk_mem90, .rst(rst_mem_port[1]),
    .wr_valid(wr_valid[1]), .wr_ready(wr_ready[1]), .wr_word(wr_word[1]),
    .rd_valid(rd_valid[1]), .rd_ready(rd_ready[1]), .rd_addr(rd_addr[1]), .rd_len(rd_len[1]),
    .rd_data_valid(rd_data_valid[1]), .rd_data(rd_data[1]),
    .calibrated(calibrated[1]), .cal_fail(cal_fail[1]),
    .hr_ck(hr1_ck), .hr_ck_n(hr1_ck_n_unused), .hr_cs_n(hr1_cs_n), .hr_rwds(hr1_rwds), .hr_dq(hr1_dq),
    .hr_reset_n(hr1_reset_n)
  );

  hyperram_ctrl #(.POWER_UP_CLOCKS(MEMORY_POWER_UP_CLOCKS)) memory2 (
    .clk_mem, .clk_mem90, .rst(rst_mem_port[2]),
    .wr_valid(wr_valid[2]), .wr_ready(wr_ready[2]), .wr_word(wr_word[2]),
    .rd_valid(rd_valid[2]), .rd_ready(rd_ready[2]), .rd_addr(rd_addr[2]), .rd_len(rd_len[2]),
    .rd_data_valid(rd_data_valid[2]), .rd_data(rd_data[2]),
    .calibrated(calibrated[2]), .cal_fail(cal_fail[2]),
    .hr_ck(hr2_ck), .hr_ck_n(hr2_ck_n), .hr_cs_n(hr2_cs_n), .hr_rwds(hr2_rwds), .hr_dq(hr2_dq),
    .hr_reset_n(hr2_reset_n)
  );

  // frames
  logic       handover_valid, handover_ready;
  logic [1:0] handover_store;
  logic [7:0] handover_frame;
  logic       release_valid, release_skipped;
  logic [1:0] release_store;
  logic       holds_valid, holds_request;
  logic [3:0] holds;
  logic       deadline, switch_point;
  logic [7:0] last_closed;
  logic       last_closed_valid;
  logic       ev_frame_complete, ev_frame_discarded, ev_frame_skipped;
  logic       ev_frame_late, ev_weight_refused;

  logic [5:0] grid_cols_frames, grid_rows_frames;

  pipeline_register #(.WIDTH(12)) frames_grid_copy (
    .clk(clk_core), .d({grid_cols, grid_rows}), .q({grid_cols_frames, grid_rows_frames})
  );

  frame_manager frames (
    .clk_core, .rst_core(rst_core_frames),
    .grid_cols(grid_cols_frames), .grid_rows(grid_rows_frames),
    .claim_valid, .claim_ready, .claim_tile, .claim_done,
    .claim_status, .claim_store, .claim_weights,
    .eof_valid, .eof_ready, .eof_frame,
    .close_valid, .close_frame, .close_done,
    .written_valid, .written_tile,
    .handover_valid, .handover_ready, .handover_store, .handover_frame,
    .release_valid, .release_store, .release_skipped,
    .holds_valid, .holds, .holds_request,
    .deadline, .switch_point,
    .link_up, .memory_reset(in_reset_mem),
    .weights_staged, .commit_valid, .commit_frame, .commit_refused,
    .last_closed, .last_closed_valid,
    .store_live, .store_frame,
    .ev_frame_complete, .ev_frame_discarded, .ev_frame_skipped,
    .ev_frame_late, .ev_weight_refused
  );

  // video
  logic       genlock_locked, house_sync_present, repeating, displaying;
  logic [7:0] displayed_frame;
  logic       ev_frame_repeated, ev_line_late;
  logic [31:0] frame_crc;
  logic [7:0]  frame_crc_number;
  logic        frame_crc_displayed, frame_crc_valid, frame_crc_pattern;
  logic [15:0] frame_crc_sequence;

  video_unit video (
    .clk_core, .rst_core(rst_core_video), .clk_pixel, .rst_pixel(rst_pixel_video),
    .clk_mem, .rst_mem(rst_mem_level), .rst_mem_port,
    .cfg_h_total, .cfg_h_active, .cfg_hsync_start, .cfg_hsync_end,
    .cfg_v_total, .cfg_v_active, .cfg_vsync_start, .cfg_vsync_end,
    .cfg_deadline, .cfg_genlock_enable, .cfg_genlock_polarity,
    .cfg_genlock_offset, .cfg_genlock_step,
    .cfg_pattern(video_pattern),
    .handover_valid, .handover_ready, .handover_store, .handover_frame,
    .release_valid, .release_store, .release_skipped,
    .holds_valid, .holds, .holds_request,
    .deadline, .switch_point,
    .genlock_locked, .house_sync_present, .repeating, .displaying, .displayed_frame,
    .ev_frame_repeated, .ev_line_late,
    .frame_crc, .frame_crc_number, .frame_crc_displayed, .frame_crc_valid, .frame_crc_sequence,
    .frame_crc_pattern,
    .rd_valid, .rd_ready, .rd_addr, .rd_len, .rd_data_valid, .rd_data, .calibrated,
    .house_sync,
    .vid_clk, .vid_de, .vid_hs, .vid_vs, .vid_red, .vid_green, .vid_blue, .vid_depth
  );

  // host port and registers
  logic        host_req, host_req_write, host_ack;
  logic [15:0] host_req_addr;
  logic [31:0] host_req_wdata, host_rdata;
  logic [3:0]  qspi_io_in, qspi_io_out, qspi_io_release;
  logic [6:0]  soft_reset, reset_active;

  // The pads are instantiated so that the tristate registers in host_qspi
  // drive T directly. Written as a conditional assignment, the tristate
  // reaches T through an inverter and nextpnr cannot put its register into
  // the I/O cell.
  for (genvar pin = 0; pin < 4; pin++) begin : qspi_pad
    BB pad (.I(qspi_io_out[pin]), .T(qspi_io_release[pin]), .O(qspi_io_in[pin]), .B(qspi_io[pin]));
  end

  // pins driven, watched by the top-level testbench only
  // verilator lint_off UNUSEDSIGNAL
  logic qspi_io_oe;
  // verilator lint_on UNUSEDSIGNAL

  assign qspi_io_oe = qspi_io_release != 4'b1111;

  host_qspi host (
    .rst_board,
    .qspi_sck, .qspi_cs_n,
    .qspi_io_in, .qspi_io_out, .qspi_io_release,
    .req(host_req), .req_write(host_req_write), .req_addr(host_req_addr),
    .req_wdata(host_req_wdata), .ack(host_ack), .rdata(host_rdata)
  );

  // soft reset bits: links 0 to 3, core, memory, pixel
  assign soft_reset_link  = soft_reset[3:0];
  assign soft_reset_core  = soft_reset[4];
  assign soft_reset_mem   = soft_reset[5];
  assign soft_reset_pixel = soft_reset[6];
  assign reset_active     = {in_reset_pixel, in_reset_mem, in_reset_core, ~link_up};

  logic ev_crc_error_a [LINKS], ev_framing_error_a [LINKS], ev_overflow_a [LINKS];
  logic ev_realign_a [LINKS], ev_lost_a [LINKS], ev_accepted_a [LINKS];
  logic ev_bad_header_a [LINKS], ev_out_of_order_a [LINKS], ev_stale_frame_a [LINKS];
  logic ev_frame_full_a [LINKS], ev_duplicate_tile_a [LINKS], ev_closed_short_a [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : link_events
    assign ev_crc_error_a[link]      = ev_crc_error[link];
    assign ev_framing_error_a[link]  = ev_framing_error[link];
    assign ev_overflow_a[link]       = ev_overflow[link];
    assign ev_realign_a[link]        = ev_realign[link];
    assign ev_lost_a[link]           = ev_lost[link];
    assign ev_accepted_a[link]       = ev_accepted[link];
    assign ev_bad_header_a[link]     = ev_bad_header[link];
    assign ev_out_of_order_a[link]   = ev_out_of_order[link];
    assign ev_stale_frame_a[link]    = ev_stale_frame[link];
    assign ev_frame_full_a[link]     = ev_frame_full[link];
    assign ev_duplicate_tile_a[link] = ev_duplicate_tile[link];
    assign ev_closed_short_a[link]   = ev_closed_short[link];
  end

  // Status reaches the register file from every corner of the die, so it is
  // registered beside the read multiplexer. A read is one clock older for it.
  logic [3:0] status_link_up;
  logic       status_locked, status_house_sync, status_repeating, status_displaying;
  logic [7:0] status_displayed_frame, status_last_closed;
  logic       status_last_closed_valid;

  pipeline_register #(.WIDTH(25)) status_copy (
    .clk(clk_core),
    .d({link_up, genlock_locked, house_sync_present, repeating, displaying,
        displayed_frame, last_closed, last_closed_valid}),
    .q({status_link_up, status_locked, status_house_sync, status_repeating, status_displaying,
        status_displayed_frame, status_last_closed, status_last_closed_valid})
  );

  // The frame CRC report changes once a frame, all fields in one clock.
  logic [31:0] report_crc;
  logic [7:0]  report_number;
  logic        report_displayed, report_valid, report_pattern;
  logic [15:0] report_sequence;

  pipeline_register #(.WIDTH(59)) frame_crc_copy (
    .clk(clk_core),
    .d({frame_crc_sequence, frame_crc_pattern, frame_crc_valid, frame_crc_displayed, frame_crc_number,
        frame_crc}),
    .q({report_sequence, report_pattern, report_valid, report_displayed, report_number, report_crc})
  );

  registers regs (
    .clk_core, .rst_core(rst_core_regs), .rst_board,
    .req(host_req), .req_write(host_req_write), .req_addr(host_req_addr),
    .req_wdata(host_req_wdata), .ack(host_ack), .rdata(host_rdata),
    .host_irq_n,
    .soft_reset, .reset_active,
    .grid_cols, .grid_rows, .delay_value(link_delay), .link_fixed, .video_pattern,
    .weights_staged, .commit_valid, .commit_frame, .commit_refused,
    .cfg_h_total, .cfg_h_active, .cfg_hsync_start, .cfg_hsync_end,
    .cfg_v_total, .cfg_v_active, .cfg_vsync_start, .cfg_vsync_end,
    .cfg_deadline, .cfg_genlock_enable, .cfg_genlock_polarity,
    .cfg_genlock_offset, .cfg_genlock_step,
    .link_up(status_link_up), .genlock_locked(status_locked),
    .house_sync_present(status_house_sync), .repeating(status_repeating),
    .displaying(status_displaying), .displayed_frame(status_displayed_frame),
    .last_closed(status_last_closed), .last_closed_valid(status_last_closed_valid),
    .mem_calibrated(calibrated), .mem_cal_fail(cal_fail),
    .frame_crc(report_crc), .frame_crc_number(report_number),
    .frame_crc_displayed(report_displayed), .frame_crc_valid(report_valid),
    .frame_crc_pattern(report_pattern), .frame_crc_sequence(report_sequence),
    .tap_lane, .tap_pick,
    .ev_crc_error(ev_crc_error_a), .ev_framing_error(ev_framing_error_a),
    .ev_overflow(ev_overflow_a), .ev_realign(ev_realign_a), .ev_lost(ev_lost_a),
    .ev_accepted(ev_accepted_a), .ev_bad_header(ev_bad_header_a),
    .ev_out_of_order(ev_out_of_order_a), .ev_stale_frame(ev_stale_frame_a),
    .ev_frame_full(ev_frame_full_a), .ev_duplicate_tile(ev_duplicate_tile_a),
    .ev_closed_short(ev_closed_short_a), .ev_eye_fail,
    .ev_frame_complete, .ev_frame_discarded, .ev_frame_skipped, .ev_frame_repeated,
    .ev_frame_late, .ev_weight_refused, .ev_line_late
  );

endmodule
