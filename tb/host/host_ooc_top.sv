// Host port and register file together, for out-of-context timing
module host_ooc_top (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rst_board,
  input  logic         qspi_sck,
  input  logic         qspi_cs_n,
  input  logic [3:0]   qspi_io_in,
  output logic [3:0]   qspi_io_out,
  output logic [3:0]   qspi_io_release,
  output logic         host_irq_n,
  output logic [6:0]   soft_reset,
  input  logic [6:0]   reset_active,
  output logic [5:0]   grid_cols,
  output logic [5:0]   grid_rows,
  output logic [6:0]   delay_value,
  output logic         link_fixed,
  output logic         video_pattern,
  output logic [127:0] weights_staged,
  output logic         commit_valid,
  output logic [7:0]   commit_frame,
  input  logic         commit_refused,
  output logic [166:0] video_config,
  input  logic [3:0]   link_up,
  input  logic [11:0]  video_status,
  input  logic [8:0]   frame_status,
  input  logic [2:0]   mem_calibrated,
  input  logic [2:0]   mem_cal_fail,
  input  logic [58:0]  crc_report,
  input  logic [223:0] lane_taps,
  input  logic [255:0] lane_widths,
  input  logic [51:0]  link_events,
  input  logic [6:0]   global_events
);
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rdata;
  logic        calibrated [3];
  logic        cal_fail [3];
  logic        ev_link [13][4];
  logic [7:0][6:0] lane_tap [4];
  logic [7:0][7:0] lane_width [4];
  logic [2:0]      tap_lane;
  logic [14:0]     tap_pick [4];

  // the lane pick that daloa_top places beside each link
  for (genvar n = 0; n < 4; n++) begin : g_tap_pick
    logic [2:0] lane;

    always_ff @(posedge clk_core) begin
      lane        <= tap_lane;
      tap_pick[n] <= {lane_width[n][lane], lane_tap[n][lane]};
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      calibrated[c] = mem_calibrated[c];
      cal_fail[c]   = mem_cal_fail[c];
    end
    for (int k = 0; k < 13; k++)
      for (int n = 0; n < 4; n++) ev_link[k][n] = link_events[13 * n + k];
    for (int n = 0; n < 4; n++) begin
      lane_tap[n]   = lane_taps[56 * n +: 56];
      lane_width[n] = lane_widths[64 * n +: 64];
    end
  end

  host_qspi u_qspi (
    .rst_board, .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_release,
    .req, .req_write, .req_addr, .req_wdata, .ack, .rdata
  );

  registers u_registers (
    .clk_core, .rst_core, .rst_board,
    .req, .req_write, .req_addr, .req_wdata, .ack, .rdata, .host_irq_n,
    .soft_reset, .reset_active, .grid_cols, .grid_rows, .delay_value, .link_fixed, .video_pattern,
    .weights_staged, .commit_valid, .commit_frame, .commit_refused,
    .cfg_h_total          (video_config[11:0]),
    .cfg_h_active         (video_config[23:12]),
    .cfg_hsync_start      (video_config[35:24]),
    .cfg_hsync_end        (video_config[47:36]),
    .cfg_v_total          (video_config[59:48]),
    .cfg_v_active         (video_config[71:60]),
    .cfg_vsync_start      (video_config[83:72]),
    .cfg_vsync_end        (video_config[95:84]),
    .cfg_deadline         (video_config[107:96]),
    .cfg_genlock_enable   (video_config[108]),
    .cfg_genlock_polarity (video_config[109]),
    .cfg_genlock_offset   (video_config[133:110]),
    .cfg_genlock_step     (video_config[145:134]),
    .link_up,
    .genlock_locked       (video_status[11]),
    .house_sync_present   (video_status[10]),
    .repeating            (video_status[9]),
    .displaying           (video_status[8]),
    .displayed_frame      (video_status[7:0]),
    .last_closed          (frame_status[7:0]),
    .last_closed_valid    (frame_status[8]),
    .mem_calibrated       (calibrated),
    .mem_cal_fail         (cal_fail),
    .frame_crc            (crc_report[31:0]),
    .frame_crc_number     (crc_report[39:32]),
    .frame_crc_displayed  (crc_report[40]),
    .frame_crc_valid      (crc_report[41]),
    .frame_crc_pattern    (crc_report[58]),
    .frame_crc_sequence   (crc_report[57:42]),
    .tap_lane             (tap_lane),
    .tap_pick             (tap_pick),
    .ev_crc_error         (ev_link[0]),
    .ev_framing_error     (ev_link[1]),
    .ev_overflow          (ev_link[2]),
    .ev_realign           (ev_link[3]),
    .ev_lost              (ev_link[4]),
    .ev_accepted          (ev_link[5]),
    .ev_bad_header        (ev_link[6]),
    .ev_out_of_order      (ev_link[7]),
    .ev_stale_frame       (ev_link[8]),
    .ev_frame_full        (ev_link[9]),
    .ev_duplicate_tile    (ev_link[10]),
    .ev_closed_short      (ev_link[11]),
    .ev_eye_fail          (ev_link[12]),
    .ev_frame_complete    (global_events[0]),
    .ev_frame_discarded   (global_events[1]),
    .ev_frame_skipped     (global_events[2]),
    .ev_frame_repeated    (global_events[3]),
    .ev_frame_late        (global_events[4]),
    .ev_weight_refused    (global_events[5]),
    .ev_line_late         (global_events[6])
  );

  assign video_config[166:146] = '0;
endmodule
