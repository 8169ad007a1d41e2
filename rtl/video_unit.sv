// Video unit: raster timing, genlock, line reader and the pixel side of the
// frame handover.
//
// The raster runs on the pixel clock and reads each line from the three
// controllers' line buffers, which the memory-clock fetch logic fills two
// lines ahead. The core-clock part carries registers in, and buffer handover,
// releases, holds reports, status and events across, all through handshakes
// that restart together when either side is reset. A line that is not in the
// buffers in time blanks the rest of its frame, so a frame is shown whole or
// not at all.

module video_unit
  import video_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_pixel,
  input  logic        rst_pixel,
  input  logic        clk_mem,
  input  logic        rst_mem,
  input  logic        rst_mem_port [3],

  // registers, core clock
  input  logic [11:0] cfg_h_total,
  input  logic [11:0] cfg_h_active,
  input  logic [11:0] cfg_hsync_start,
  input  logic [11:0] cfg_hsync_end,
  input  logic [11:0] cfg_v_total,
  input  logic [11:0] cfg_v_active,
  input  logic [11:0] cfg_vsync_start,
  input  logic [11:0] cfg_vsync_end,
  input  logic [11:0] cfg_deadline,
  input  logic        cfg_genlock_enable,
  input  logic        cfg_genlock_polarity,
  input  logic [23:0] cfg_genlock_offset,
  input  logic [11:0] cfg_genlock_step,
  input  logic        cfg_pattern,

  // frame manager, core clock
  input  logic        handover_valid,
  output logic        handover_ready,
  input  logic [1:0]  handover_store,
  input  logic [7:0]  handover_frame,
  output logic        release_valid,
  output logic [1:0]  release_store,
  output logic        release_skipped,
  output logic        holds_valid,
  output logic [3:0]  holds,
  input  logic        holds_request,
  output logic        deadline,
  output logic        switch_point,

  // status and events, core clock
  output logic        genlock_locked,
  output logic        house_sync_present,
  output logic        repeating,
  output logic        displaying,
  output logic [7:0]  displayed_frame,
  output logic        ev_frame_repeated,
  output logic        ev_line_late,

  // frame CRC, core clock
  output logic [31:0] frame_crc,
  output logic [7:0]  frame_crc_number,
  output logic        frame_crc_displayed,
  output logic        frame_crc_pattern,
  output logic        frame_crc_valid,
  output logic [15:0] frame_crc_sequence,

  // controller read ports, memory clock
  output logic        rd_valid [3],
  input  logic        rd_ready [3],
  output logic [21:0] rd_addr [3],
  output logic [9:0]  rd_len [3],
  input  logic        rd_data_valid [3],
  input  logic [31:0] rd_data [3],
  input  logic        calibrated [3],

  // pins
  input  logic        house_sync,
  output logic        vid_clk,
  output logic        vid_de,
  output logic        vid_hs,
  output logic        vid_vs,
  output logic [9:0]  vid_red,
  output logic [9:0]  vid_green,
  output logic [9:0]  vid_blue,
  output logic [15:0] vid_depth
);
  // clocks from a frame start in the raster to line 0 at the pins, plus the
  // house sync synchronizer: the line reader's three clocks, the two stages of
  // the pixel register, the output register, the output ODDR and the
  // synchronizer's two
  localparam int PIPELINE_LEAD = 9;

  // crossing resets
  logic rst_core_link;
  logic rst_pixel_link;
  logic rst_pixel_fetch;

  video_reset_bridge u_core_bridge (
    .clk (clk_core), .rst_local (rst_core), .rst_remote (rst_pixel), .rst (rst_core_link));
  video_reset_bridge u_pixel_bridge (
    .clk (clk_pixel), .rst_local (rst_pixel), .rst_remote (rst_core), .rst (rst_pixel_link));
  video_reset_bridge u_pixel_fetch_bridge (
    .clk (clk_pixel), .rst_local (rst_pixel), .rst_remote (rst_mem), .rst (rst_pixel_fetch));

  // pixel flops that outlive a pixel reset
  logic rst_pixel_keep;

  video_reset_bridge u_pixel_keep_bridge (
    .clk (clk_pixel), .rst_local (1'b0), .rst_remote (rst_core), .rst (rst_pixel_keep));

  // registers in
  video_config_t config_core;
  video_config_t config_sent;
  video_config_t config_received;
  video_config_t shadow;
  logic          config_ready;
  logic          config_send;
  logic          config_primed;
  logic          config_pending;
  logic          shadow_valid;

  // in the field order of video_config_t
  assign config_core = {
    cfg_h_total, cfg_h_active, cfg_hsync_start, cfg_hsync_end, cfg_v_total, cfg_v_active,
    cfg_vsync_start, cfg_vsync_end, cfg_deadline, cfg_genlock_enable, cfg_genlock_polarity,
    cfg_genlock_offset, cfg_genlock_step
  };

  // The comparison of some 150 bits is registered, so send drives the held
  // register's enables straight from flops. Ready stays low for the whole
  // handshake after a send, so the stale comparison never sends twice.
  logic config_changed;

  always_ff @(posedge clk_core)
    config_changed <= config_core != config_sent;

  assign config_send = config_ready && (!config_primed || config_changed);

  always_ff @(posedge clk_core or posedge rst_core_link)
    if (rst_core_link) begin
      config_sent   <= CONFIG_DEFAULT;
      config_primed <= 1'b0;
    end else if (config_send) begin
      config_sent   <= config_core;
      config_primed <= 1'b1;
    end

  video_handshake #(.WIDTH(CONFIG_BITS)) u_config_link (
    .clk_source      (clk_core),
    .rst_source      (rst_core_link),
    .ready           (config_ready),
    .send            (config_send),
    .data_in         (config_core),
    .clk_destination (clk_pixel),
    .rst_destination (rst_pixel_link),
    .pending         (config_pending),
    .data_out        (config_received),
    .take            (config_pending)
  );

  // the shadow copy outlives a core reset
  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      shadow       <= CONFIG_DEFAULT;
      shadow_valid <= 1'b0;
    end else if (config_pending) begin
      shadow       <= config_received;
      shadow_valid <= 1'b1;
    end

  // handover
  logic       handover_link_ready;
  logic       handover_pending;
  logic [9:0] handover_data;
  logic       handover_take;
  logic       awaiting_holds;

  logic       in_flight;
  logic [1:0] in_flight_store;

  // After either reset no buffer crosses until the pixel side has reported
  // its holds, so a handover can never race the report that frees it.
  assign handover_ready = handover_link_ready && !awaiting_holds;

  always_ff @(posedge clk_core or posedge rst_core_link)
    if (rst_core_link) begin
      in_flight       <= 1'b0;
      in_flight_store <= '0;
    end else if (handover_valid && handover_ready) begin
      in_flight       <= 1'b1;
      in_flight_store <= handover_store;
    end else if (handover_link_ready) begin
      in_flight <= 1'b0;
    end

  video_handshake #(.WIDTH(10)) u_handover_link (
    .clk_source      (clk_core),
    .rst_source      (rst_core_link),
    .ready           (handover_link_ready),
    .send            (handover_valid && handover_ready),
    .data_in         ({handover_store, handover_frame}),
    .clk_destination (clk_pixel),
    .rst_destination (rst_pixel_link),
    .pending         (handover_pending),
    .data_out        (handover_data),
    .take            (handover_take)
  );

  // releases and holds
  logic       message_ready;
  logic       message_send;
  logic [7:0] message_data;
  logic       message_pending;
  logic [7:0] message_received;
  logic       message_take;

  video_handshake #(.WIDTH(8)) u_message_link (
    .clk_source      (clk_pixel),
    .rst_source      (rst_pixel_link),
    .ready           (message_ready),
    .send            (message_send),
    .data_in         (message_data),
    .clk_destination (clk_core),
    .rst_destination (rst_core_link),
    .pending         (message_pending),
    .data_out        (message_received),
    .take            (message_take)
  );

  // A release is {0, store, skipped, sequence bit, 000} and a holds report
  // {1, 00, handover count bit, holds}. The pixel side sends a release again
  // after a reset of the crossing until one got through, so a release whose
  // sequence bit we have already seen is a copy and is dropped.
  logic       report_arrived;
  logic       release_arrived;
  logic       release_new;
  logic       release_expected;
  logic       handover_lost;
  logic       offered;
  logic       sent_parity;
  logic [1:0] sent_store;
  logic       sent_released;

  assign report_arrived  = message_pending && message_received[7];
  assign release_arrived = message_pending && !message_received[7];
  assign release_new     = release_arrived && message_received[3] == release_expected;

  // The first report after a reset of the crossing carries the count bit of
  // handovers the pixel side has taken. If it differs from ours, the last
  // handover was lost in the crossing and never shown, so we release it as
  // skipped ahead of the report, unless the pixel side has released it.
  assign handover_lost = report_arrived && awaiting_holds && message_received[4] != sent_parity &&
                         !sent_released;
  assign message_take  = message_pending && !handover_lost;

  // Kept through a pixel reset. A handover counts as sent once the frame
  // manager has dropped its valid, so both sides agree on it even when the
  // reset cuts the handshake in that clock.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      offered          <= 1'b0;
      sent_parity      <= 1'b0;
      sent_store       <= '0;
      release_expected <= 1'b0;
      release_valid    <= 1'b0;
      release_store    <= '0;
      release_skipped  <= 1'b0;
    end else begin
      offered <= handover_valid;
      if (report_arrived && awaiting_holds) begin
        sent_parity <= message_received[4];
      end else if (offered && !handover_valid) begin
        sent_parity <= !sent_parity;
        sent_store  <= handover_store;
      end

      if (release_new) release_expected <= !release_expected;

      release_valid <= release_new || handover_lost;
      if (handover_lost) begin
        release_store   <= sent_store;
        release_skipped <= 1'b1;
      end else if (release_new) begin
        release_store   <= message_received[6:5];
        release_skipped <= message_received[4];
      end
    end

  always_ff @(posedge clk_core or posedge rst_core_link)
    if (rst_core_link) begin
      holds_valid    <= 1'b0;
      holds          <= '0;
      awaiting_holds <= 1'b1;
      sent_released  <= 1'b0;
    end else begin
      holds_valid <= report_arrived && !handover_lost;
      // handovers resume only after the frame manager has seen the report
      if (holds_valid) awaiting_holds <= 1'b0;
      // A report can leave the pixel side before a handover in flight
      // arrives there. That buffer will be held, so we add it.
      if (report_arrived)
        holds <= message_received[3:0] | (in_flight ? 4'b0001 << in_flight_store : 4'b0000);
      if (release_new && message_received[6:5] == sent_store) sent_released <= 1'b1;
    end

  // pixel side
  logic               memory_up;
  logic               calibrated_synced [3];
  logic               holds_request_synced;
  // verilator lint_off UNUSEDSIGNAL
  // sync and deadline fields are used inside the timing only
  video_config_t      active;
  // verilator lint_on UNUSEDSIGNAL
  logic               running;
  logic signed [12:0] correction;
  logic               crash;
  logic [11:0]        crash_line;
  logic [11:0]        crash_pixel;
  logic               locked;
  logic               present;
  logic [11:0]        h;
  logic [11:0]        v;
  logic               raster_de;
  logic               raster_last_pixel;
  logic               raster_hs;
  logic               raster_vs;
  logic               line_start;
  logic               active_line;
  logic               frame_start;
  logic               raster_switch;
  logic               raster_deadline;

  for (genvar c = 0; c < 3; c++) begin : g_calibrated
    video_sync u_calibrated_sync (
      .clk (clk_pixel), .rst (rst_pixel_fetch), .in (calibrated[c]), .out (calibrated_synced[c]));
  end

  always_ff @(posedge clk_pixel or posedge rst_pixel_fetch)
    if (rst_pixel_fetch) memory_up <= 1'b0;
    else                 memory_up <= calibrated_synced[0] && calibrated_synced[1] && calibrated_synced[2];

  video_sync u_holds_request_sync (
    .clk (clk_pixel), .rst (rst_pixel_link), .in (holds_request), .out (holds_request_synced));

  video_timing u_timing (
    .clk_pixel    (clk_pixel),
    .rst_pixel    (rst_pixel),
    .shadow       (shadow),
    .shadow_valid (shadow_valid),
    .active       (active),
    .running      (running),
    .correction   (correction),
    .crash        (crash),
    .crash_line   (crash_line),
    .crash_pixel  (crash_pixel),
    .h            (h),
    .v            (v),
    .de           (raster_de),
    .last_pixel   (raster_last_pixel),
    .hs           (raster_hs),
    .vs           (raster_vs),
    .line_start   (line_start),
    .active_line  (active_line),
    .frame_start  (frame_start),
    .switch_point (raster_switch),
    .deadline     (raster_deadline)
  );

  video_genlock #(.PIPELINE_LEAD(PIPELINE_LEAD)) u_genlock (
    .clk_pixel   (clk_pixel),
    .rst_pixel   (rst_pixel),
    .house_sync  (house_sync),
    .h_total     (active.h_total),
    .v_total     (active.v_total),
    .enable      (active.genlock_enable),
    .polarity    (active.genlock_polarity),
    .offset      (active.genlock_offset),
    .step        (active.genlock_step),
    .running     (running),
    .frame_start (frame_start),
    .correction  (correction),
    .crash       (crash),
    .crash_line  (crash_line),
    .crash_pixel (crash_pixel),
    .locked      (locked),
    .present     (present)
  );

  // buffers on display
  logic       displayed_valid;
  logic [1:0] displayed_store;
  logic [7:0] displayed_number;
  logic       displayed_fresh;
  logic       repeating_pixel;
  logic       repeated_pixel;

  video_ownership u_ownership (
    .clk_pixel        (clk_pixel),
    .rst_pixel        (rst_pixel),
    .rst_link         (rst_pixel_link),
    .rst_keep         (rst_pixel_keep),
    .handover_pending (handover_pending),
    .handover_data    (handover_data),
    .handover_take    (handover_take),
    .message_ready    (message_ready),
    .message_send     (message_send),
    .message_data     (message_data),
    .holds_request    (holds_request_synced),
    .switch_point     (raster_switch),
    .memory_ok        (memory_up),
    .displayed_valid  (displayed_valid),
    .displayed_store  (displayed_store),
    .displayed_frame  (displayed_number),
    .displayed_fresh  (displayed_fresh),
    .repeating        (repeating_pixel),
    .frame_repeated   (repeated_pixel)
  );

  // line fetch
  logic        request_write;
  logic [32:0] request_data [3];
  logic        request_full [3];
  logic [4:0]  lines_done_gray [3];
  logic [8:0]  read_address;
  logic [95:0] read_data [3];
  logic        line_ready;
  // verilator lint_off UNUSEDSIGNAL
  // bits 47:46 of a resolved pixel are zero
  logic [47:0] pixel;
  // verilator lint_on UNUSEDSIGNAL

  video_line_reader u_line_reader (
    .clk_pixel       (clk_pixel),
    .rst_pixel       (rst_pixel_fetch),
    .rst_read        (rst_pixel),
    .h               (h),
    .v               (v),
    .line_start      (line_start),
    .switch_point    (raster_switch),
    .h_active        (active.h_active),
    .v_active        (active.v_active),
    .fetch_enable    (displayed_valid && memory_up),
    .fetch_store     (displayed_store),
    .request_write   (request_write),
    .request_data    (request_data),
    .request_full    (request_full),
    .lines_done_gray (lines_done_gray),
    .read_address    (read_address),
    .read_data       (read_data),
    .line_ready      (line_ready),
    .pixel           (pixel)
  );

  for (genvar c = 0; c < 3; c++) begin : g_controller
    logic        request_empty;
    logic [32:0] request;
    logic        request_read;
    logic [2:0]  write_lane;
    logic [8:0]  write_address;
    logic [31:0] write_data;

    // Each controller's side of the crossing takes its own reset copies,
    // because the three controllers sit at three edges of the die.
    logic rst_pixel_request;
    logic rst_mem_request;
    logic rst_mem_local;
    logic rst_pixel_local;

    reset_branch u_mem_reset (.clk (clk_mem), .rst_root (rst_mem_port[c]), .rst (rst_mem_local));
    reset_branch u_pixel_reset (.clk (clk_pixel), .rst_root (rst_pixel), .rst (rst_pixel_local));

    video_reset_bridge u_pixel_request_bridge (
      .clk (clk_pixel), .rst_local (rst_pixel_local), .rst_remote (rst_mem_local),
      .rst (rst_pixel_request));
    video_reset_bridge u_mem_request_bridge (
      .clk (clk_mem), .rst_local (rst_mem_local), .rst_remote (rst_pixel_local),
      .rst (rst_mem_request));

    video_request_fifo #(.WIDTH(33), .DEPTH_BITS(2)) u_request_fifo (
      .clk_write  (clk_pixel),
      .rst_write  (rst_pixel_request),
      .write      (request_write),
      .write_data (request_data[c]),
      .full       (request_full[c]),
      .clk_read   (clk_mem),
      .rst_read   (rst_mem_request),
      .read       (request_read),
      .read_data  (request),
      .empty      (request_empty)
    );

    video_line_fetch u_fetch (
      .clk_mem         (clk_mem),
      .rst_mem         (rst_mem_local),
      .rst_fetch       (rst_mem_request),
      .request_empty   (request_empty),
      .request         (request),
      .request_read    (request_read),
      .rd_valid        (rd_valid[c]),
      .rd_ready        (rd_ready[c]),
      .rd_addr         (rd_addr[c]),
      .rd_len          (rd_len[c]),
      .rd_data_valid   (rd_data_valid[c]),
      .rd_data         (rd_data[c]),
      .write_lane      (write_lane),
      .write_address   (write_address),
      .write_data      (write_data),
      .lines_done_gray (lines_done_gray[c])
    );

    video_line_buffer u_buffer (
      .clk_mem       (clk_mem),
      .write_lane    (write_lane),
      .write_address (write_address),
      .write_data    (write_data),
      .clk_pixel     (clk_pixel),
      .read_address  (read_address),
      .read_data     (read_data[c])
    );
  end

  // Whole frames only: a frame is shown when its lines 0 and 1 were fetched
  // from a buffer written since the last memory reset, and the first line
  // that misses its fetch blanks the rest of the frame. A pattern frame
  // needs no memory and is blanked only by a crash lock.
  logic        pattern_on;
  logic [29:0] pattern_color;
  logic        fetch_ok;
  logic        crash_blank;
  logic        show;
  logic        show_now;
  logic        line_miss;
  logic        show_raster;
  logic        pattern_show;
  logic        pattern_now;

  always_comb begin
    show_now    = frame_start ? !pattern_on && displayed_valid && displayed_fresh && fetch_ok && !crash_blank
                              : show;
    line_miss   = line_start && active_line && show_now && memory_up && !line_ready;
    show_raster = show_now && !line_miss && memory_up;
    pattern_now = frame_start ? pattern_on && !crash_blank : pattern_show;
  end

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      fetch_ok     <= 1'b0;
      crash_blank  <= 1'b0;
      show         <= 1'b0;
      pattern_show <= 1'b0;
    end else begin
      if (raster_switch)  fetch_ok <= memory_up;
      else if (!memory_up) fetch_ok <= 1'b0;

      if (crash)              crash_blank <= 1'b1;
      else if (raster_switch) crash_blank <= 1'b0;

      show         <= show_raster && !crash;
      pattern_show <= pattern_now && !crash;
    end

  // Raster signals follow the line reader's three-clock pipeline and then the
  // two stages of the pixel register with the picked pixel and the pattern
  // colour. The blanking and the pattern's OR come after it, so one LUT is
  // left between its last stage and the output and CRC registers.
  logic [7:0]  raster_delay [3];
  // {last_pixel, pattern_on, active_line, show, vs, hs, de}, the pattern's visible flag stays behind
  logic [6:0]  raster_out;
  logic [45:0] pixel_q;
  logic [29:0] pattern_q;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      for (int i = 0; i < 3; i++) raster_delay[i] <= '0;
    end else begin
      raster_delay[0] <= {raster_last_pixel, pattern_on, raster_de && pattern_now, active_line, show_raster,
                          raster_vs, raster_hs, raster_de};
      raster_delay[1] <= raster_delay[0];
      raster_delay[2] <= raster_delay[1];
    end

  video_pixel_register u_pixel_register (
    .clk_pixel  (clk_pixel),
    .rst_pixel  (rst_pixel),
    .flags_in   ({raster_delay[2][7:6], raster_delay[2][4:0]}),
    .pixel_in   (pixel[45:0]),
    .pattern_in (pattern_color),
    .flags      (raster_out),
    .pixel      (pixel_q),
    .pattern    (pattern_q)
  );

  video_pattern u_pattern (
    .clk_pixel       (clk_pixel),
    .rst_pixel       (rst_pixel),
    .pattern_request (cfg_pattern),
    .switch_point    (raster_switch),
    .h_active        (active.h_active),
    .v_active        (active.v_active),
    .h               (h),
    .v               (v),
    .visible         (raster_delay[1][5]),
    .pattern_on      (pattern_on),
    .color           (pattern_color)
  );

  video_output u_output (
    .clk_pixel (clk_pixel),
    .rst_pixel (rst_pixel),
    .de        (raster_out[0]),
    .hs        (raster_out[1]),
    .vs        (raster_out[2]),
    .show      (raster_out[3]),
    .pixel     (pixel_q),
    .pattern   (pattern_q),
    .vid_clk   (vid_clk),
    .vid_de    (vid_de),
    .vid_hs    (vid_hs),
    .vid_vs    (vid_vs),
    .vid_red   (vid_red),
    .vid_green (vid_green),
    .vid_blue  (vid_blue),
    .vid_depth (vid_depth)
  );

  video_frame_crc u_frame_crc (
    .clk_pixel      (clk_pixel),
    .rst_pixel      (rst_pixel),
    .rst_pixel_link (rst_pixel_link),
    .de             (raster_out[0]),
    .show           (raster_out[3]),
    .active_line    (raster_out[4]),
    .color          (pixel_q[29:0]),
    .pattern_color  (pattern_q),
    .pattern        (raster_out[5]),
    .last_pixel     (raster_out[6]),
    .frame          (displayed_number),
    .clk_core       (clk_core),
    .rst_core_link  (rst_core_link),
    .crc            (frame_crc),
    .crc_frame      (frame_crc_number),
    .crc_displayed  (frame_crc_displayed),
    .crc_pattern    (frame_crc_pattern),
    .crc_valid      (frame_crc_valid),
    .crc_sequence   (frame_crc_sequence)
  );

  // status and events out
  logic [11:0] status_pixel;
  logic [11:0] status_sent;
  logic [11:0] status_received;
  logic        status_ready;
  logic        status_send;
  logic        status_primed;
  logic        status_pending;

  assign status_pixel = {locked, present, repeating_pixel, show, displayed_number};
  assign status_send  = status_ready && (!status_primed || status_pixel != status_sent);

  always_ff @(posedge clk_pixel or posedge rst_pixel_link)
    if (rst_pixel_link) begin
      status_sent   <= '0;
      status_primed <= 1'b0;
    end else if (status_send) begin
      status_sent   <= status_pixel;
      status_primed <= 1'b1;
    end

  video_handshake #(.WIDTH(12)) u_status_link (
    .clk_source      (clk_pixel),
    .rst_source      (rst_pixel_link),
    .ready           (status_ready),
    .send            (status_send),
    .data_in         (status_pixel),
    .clk_destination (clk_core),
    .rst_destination (rst_core_link),
    .pending         (status_pending),
    .data_out        (status_received),
    .take            (status_pending)
  );

  always_ff @(posedge clk_core or posedge rst_core_link)
    if (rst_core_link) begin
      genlock_locked     <= 1'b0;
      house_sync_present <= 1'b0;
      repeating          <= 1'b0;
      displaying         <= 1'b0;
      displayed_frame    <= '0;
    end else if (status_pending) begin
      {genlock_locked, house_sync_present, repeating, displaying, displayed_frame} <= status_received;
    end

  video_toggle_pulse u_deadline_pulse (
    .clk_source (clk_pixel), .rst_source (rst_pixel_link), .pulse_in (raster_deadline),
    .clk_destination (clk_core), .rst_destination (rst_core_link), .pulse_out (deadline));
  video_toggle_pulse u_switch_pulse (
    .clk_source (clk_pixel), .rst_source (rst_pixel_link), .pulse_in (raster_switch),
    .clk_destination (clk_core), .rst_destination (rst_core_link), .pulse_out (switch_point));
  video_toggle_pulse u_repeat_pulse (
    .clk_source (clk_pixel), .rst_source (rst_pixel_link), .pulse_in (repeated_pixel),
    .clk_destination (clk_core), .rst_destination (rst_core_link), .pulse_out (ev_frame_repeated));
  video_toggle_pulse u_late_pulse (
    .clk_source (clk_pixel), .rst_source (rst_pixel_link), .pulse_in (line_miss),
    .clk_destination (clk_core), .rst_destination (rst_core_link), .pulse_out (ev_line_late));
endmodule
