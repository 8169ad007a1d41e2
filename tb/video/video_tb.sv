`timescale 1ns / 1ps
// Video unit testbench: fake controllers, a frame manager model and a video monitor
module video_tb;

  // clocks and resets
  real pixel_period = 9.259259;
  localparam real MEM_PERIOD  = 6.666667;
  localparam real CORE_PERIOD = 11.111111;

  logic clk_pixel = 1'b0;
  logic clk_mem   = 1'b0;
  logic clk_core  = 1'b0;

  always #(pixel_period / 2.0) clk_pixel = ~clk_pixel;
  always #(MEM_PERIOD / 2.0)   clk_mem   = ~clk_mem;
  always #(CORE_PERIOD / 2.0)  clk_core  = ~clk_core;

  logic rst_core  = 1'b1;
  logic rst_pixel = 1'b1;
  logic rst_mem   = 1'b1;

  // the port stages of the memory reset, here without their clock of delay
  logic rst_mem_port [3];

  assign rst_mem_port = '{rst_mem, rst_mem, rst_mem};

  // registers
  logic [11:0] cfg_h_total     = 12'd200;
  logic [11:0] cfg_h_active    = 12'd128;
  logic [11:0] cfg_hsync_start = 12'd140;
  logic [11:0] cfg_hsync_end   = 12'd160;
  logic [11:0] cfg_v_total     = 12'd24;
  logic [11:0] cfg_v_active    = 12'd16;
  logic [11:0] cfg_vsync_start = 12'd17;
  logic [11:0] cfg_vsync_end   = 12'd20;
  logic [11:0] cfg_deadline    = 12'd18;
  logic        cfg_genlock_enable   = 1'b1;
  logic        cfg_genlock_polarity = 1'b0;
  logic [23:0] cfg_genlock_offset   = 24'd0;
  logic [11:0] cfg_genlock_step     = 12'd16;
  logic        cfg_pattern          = 1'b0;

  // frame manager side
  logic       handover_valid = 1'b0;
  logic       handover_ready;
  logic [1:0] handover_store = '0;
  logic [7:0] handover_frame = '0;
  logic       release_valid;
  logic [1:0] release_store;
  logic       release_skipped;
  logic       holds_valid;
  logic [3:0] holds;
  logic       holds_request = 1'b0;
  logic       deadline;
  logic       switch_point;
  logic       genlock_locked;
  logic       house_sync_present;
  logic       repeating;
  logic       displaying;
  logic [7:0] displayed_frame;
  logic       ev_frame_repeated;
  logic       ev_line_late;
  logic [31:0] frame_crc;
  logic [7:0]  frame_crc_number;
  logic        frame_crc_displayed;
  logic        frame_crc_pattern;
  logic        frame_crc_valid;
  logic [15:0] frame_crc_sequence;

  // controllers
  logic        rd_valid [3];
  logic        rd_ready [3];
  logic [21:0] rd_addr [3];
  logic [9:0]  rd_len [3];
  logic        rd_data_valid [3];
  logic [31:0] rd_data [3];
  logic        calibrated [3];

  // pins
  logic        house_sync = 1'b0;
  logic        vid_clk;
  logic        vid_de;
  logic        vid_hs;
  logic        vid_vs;
  logic [9:0]  vid_red;
  logic [9:0]  vid_green;
  logic [9:0]  vid_blue;
  logic [15:0] vid_depth;

  video_unit u_dut (.*);

  // ------------------------------------------------------------------ results
  int    errors = 0;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------ frame store contents
  int store_frame [4] = '{0, 0, 0, 0};

  function automatic logic [47:0] stored_pixel(input int store, input int x, input int y);
    logic [9:0]  blue;
    logic [15:0] depth;
    blue  = {1'b1, 7'(store_frame[store]), 2'(store)};
    depth = 16'(x * 7 + y * 13 + store_frame[store] * 101);
    return {2'b00, depth, blue, 10'(y), 10'(x)};
  endfunction

  function automatic logic [31:0] stored_word(input int controller, input int address);
    int store, line, offset, segment, word, pair, part, column, x;
    logic [47:0] p0, p1;
    store   = address >> 20;
    line    = (address & 32'hFFFFF) / 672;
    offset  = (address & 32'hFFFFF) % 672;
    segment = offset / 48;
    word    = offset % 48;
    pair    = word / 3;
    part    = word % 3;
    column  = (controller - line % 3 + 3) % 3 + 3 * segment;
    x       = column * 32 + 2 * pair;
    p0 = stored_pixel(store, x, line);
    p1 = stored_pixel(store, x + 1, line);
    case (part)
      0:       return p0[31:0];
      1:       return {p1[15:0], p0[47:32]};
      default: return p1[47:16];
    endcase
  endfunction

  // ------------------------------------------------------------------ controllers
  logic memory_calibrated = 1'b0;
  logic stall [3] = '{1'b0, 1'b0, 1'b0};
  int   bursts_seen = 0;
  int   share_errors = 0;

  // words of line y held by a controller
  function automatic int share_words(input int controller, input int line);
    int columns, first_column;
    columns      = (int'(cfg_h_active) + 31) / 32;
    first_column = (controller - line % 3 + 3) % 3;
    return ((columns + 2 - first_column) / 3) * 48;
  endfunction

  for (genvar c = 0; c < 3; c++) begin : g_controller
    int queue_address [$];
    int queue_length [$];
    int sent;
    int wait_clocks;
    int next_address;
    int remaining;

    assign calibrated[c] = memory_calibrated;

    always @(posedge clk_mem or posedge rst_mem)
      if (rst_mem) begin
        queue_address.delete();
        queue_length.delete();
        sent             <= 0;
        wait_clocks      <= 0;
        rd_ready[c]      <= 1'b0;
        rd_data_valid[c] <= 1'b0;
        rd_data[c]       <= '0;
      end else begin
        if (rd_valid[c] && rd_ready[c]) begin
          if (rd_len[c] == 0 || rd_len[c] > 336) fail($sformatf("controller %0d burst of %0d words", c, rd_len[c]));
          // a line share is one burst, or two with the first at 336 words
          if ((rd_addr[c] & 22'hFFFFF) % 672 == 0) begin
            int total;
            total = share_words(c, int'(rd_addr[c] & 22'hFFFFF) / 672);
            if (int'(rd_len[c]) != (total > 336 ? 336 : total)) share_errors++;
            next_address = int'(rd_addr[c]) + int'(rd_len[c]);
            remaining    = total - int'(rd_len[c]);
          end else begin
            if (int'(rd_addr[c]) != next_address || int'(rd_len[c]) != remaining) share_errors++;
            remaining = 0;
          end
          queue_address.push_back(int'(rd_addr[c]));
          queue_length.push_back(int'(rd_len[c]));
          bursts_seen++;
          if (queue_address.size() == 1) wait_clocks <= 15;
        end
        rd_ready[c] <= memory_calibrated && queue_address.size() < 2 && ($urandom % 5 != 0);

        rd_data_valid[c] <= 1'b0;
        if (queue_address.size() != 0 && !stall[c]) begin
          if (wait_clocks != 0) begin
            wait_clocks <= wait_clocks - 1;
          end else if ($urandom % 5 != 0) begin
            rd_data_valid[c] <= 1'b1;
            rd_data[c]       <= stored_word(c, queue_address[0] + sent);
            if (sent + 1 == queue_length[0]) begin
              void'(queue_address.pop_front());
              void'(queue_length.pop_front());
              sent        <= 0;
              wait_clocks <= 15;
            end else begin
              sent <= sent + 1;
            end
          end
        end
      end
  end

  // ------------------------------------------------------------------ frame manager model
  typedef enum logic {FREE, VIDEO} owner_t;
  owner_t owner [4] = '{FREE, FREE, FREE, FREE};
  int     release_log [$];
  int     holds_log [$];
  int     repeat_count = 0;
  int     late_count = 0;
  int     deadline_count = 0;
  int     switch_count = 0;
  int     handover_count = 0;
  realtime switch_time = 0;
  realtime deadline_time = 0;

  // releases as store * 2 + skipped, and holds reports as 16 + holds, in order
  int message_log [$];

  always @(posedge clk_core) begin
    if (release_valid) begin
      if (owner[release_store] != VIDEO)
        fail($sformatf("release of buffer %0d that video does not hold", release_store));
      owner[release_store] = FREE;
      release_log.push_back(int'(release_store) * 2 + int'(release_skipped));
      message_log.push_back(int'(release_store) * 2 + int'(release_skipped));
    end
    if (holds_valid) begin
      for (int b = 0; b < 4; b++) begin
        if (holds[b] && owner[b] != VIDEO) fail($sformatf("holds report names buffer %0d", b));
        if (!holds[b]) owner[b] = FREE;
      end
      holds_log.push_back(int'(holds));
      message_log.push_back(16 + int'(holds));
    end
    if (ev_frame_repeated) repeat_count++;
    if (ev_line_late)      late_count++;
    if (deadline) begin
      deadline_count++;
      deadline_time = $realtime;
    end
    if (switch_point) begin
      switch_count++;
      switch_time = $realtime;
    end
  end

  // reference of what the video unit should do, updated on the core clock
  int model_displayed = -1;
  int model_displayed_store = -1;
  int model_waiting = -1;
  int model_waiting_store = -1;
  int model_repeats = 0;
  int expected_releases [$];
  realtime switch_times [$];
  int      switch_expected [$];

  always @(posedge clk_core) if (switch_point) begin
    if (model_waiting >= 0) begin
      if (model_displayed >= 0) expected_releases.push_back(model_displayed_store * 2);
      model_displayed       = model_waiting;
      model_displayed_store = model_waiting_store;
      model_waiting         = -1;
    end else if (model_displayed >= 0) begin
      model_repeats++;
    end
    switch_times.push_back($realtime);
    switch_expected.push_back(model_displayed);
  end

  function automatic void model_forget();
    model_displayed = -1;
    model_displayed_store = -1;
    model_waiting = -1;
    model_waiting_store = -1;
  endfunction

  // Hand a complete frame to video in a free buffer. Inputs change on the
  // falling edge, where handover_ready is stable until the next rising edge.
  task automatic hand_over_to(input int frame, input int store);
    store_frame[store] = frame;
    @(negedge clk_core);
    handover_valid = 1'b1;
    handover_store = 2'(store);
    handover_frame = 8'(frame);
    while (!handover_ready) @(negedge clk_core);
    @(negedge clk_core);
    handover_valid = 1'b0;
    owner[store] = VIDEO;
    handover_count++;
    if (model_waiting >= 0) expected_releases.push_back(model_waiting_store * 2 + 1);
    model_waiting       = frame;
    model_waiting_store = store;
  endtask

  task automatic hand_over(input int frame, output int store);
    store = -1;
    for (int b = 0; b < 4 && store < 0; b++)
      if (owner[b] == FREE) store = b;
    if (store < 0) fail("no free buffer for a handover");
    else           hand_over_to(frame, store);
  endtask

  task automatic wait_switch();
    int count;
    count = switch_count;
    while (switch_count == count) @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------ test pattern reference
  // Source and block position of the next frame, taken at each switch point
  // of the raster from the register as the testbench set it.
  bit pattern_model_on = 1'b0;
  int pattern_model_x0 = 0;
  int pattern_wraps = 0;

  always @(posedge clk_pixel)
    if (rst_pixel) begin
      pattern_model_on = 1'b0;
      pattern_model_x0 = 0;
    end else if (u_dut.raster_switch) begin
      if (cfg_pattern && !pattern_model_on) begin
        pattern_model_x0 = 0;
      end else if (cfg_pattern) begin
        if (pattern_model_x0 == int'(cfg_h_active) - 32) begin
          pattern_model_x0 = 0;
          pattern_wraps++;
        end else begin
          pattern_model_x0++;
        end
      end
      pattern_model_on = cfg_pattern;
    end

  function automatic logic [47:0] pattern_pixel(input int x, input int y, input int x0);
    int   width, middle, bar;
    logic red, green, blue;
    width  = int'(cfg_h_active) / 8;
    middle = int'(cfg_v_active) / 2;
    if (y >= middle && y < middle + 32 && x >= x0 && x < x0 + 32)
      return {38'd0, 10'd1023};
    if (y < middle) begin
      bar = x / width > 7 ? 7 : x / width;
      case (bar)
        0:       {red, green, blue} = 3'b111;   // white
        1:       {red, green, blue} = 3'b110;   // yellow
        2:       {red, green, blue} = 3'b011;   // cyan
        3:       {red, green, blue} = 3'b010;   // green
        4:       {red, green, blue} = 3'b101;   // magenta
        5:       {red, green, blue} = 3'b100;   // red
        6:       {red, green, blue} = 3'b001;   // blue
        default: {red, green, blue} = 3'b000;   // black
      endcase
      return {18'd0, {10{blue}}, {10{green}}, {10{red}}};
    end
    return {18'd0, 10'(x % 1024), 10'(x % 1024), 10'(x % 1024)};
  endfunction

  // ------------------------------------------------------------------ video monitor
  // Frames are counted from VS rising. Every active pixel is the stored pixel
  // of one frame or zero, and after the first zero pixel of a frame every
  // later one is zero. A line goes from data to zero only where a test aims a
  // memory reset. A frame that the reference gives to the pattern must match
  // it pixel for pixel.
  typedef struct {
    int      shown;        // -1 blank, else stored frame number
    int      store;
    int      data_lines;
    int      blank_lines;
    int      lines;
    int      clocks;
    int      vs_lines;
    realtime first_line_time;
    bit      pattern;
    int      x0;
    int      pattern_errors;
    int      blank_x;      // first zero pixel, -1 if none
    int      blank_y;
  } frame_record_t;

  function automatic frame_record_t empty_record();
    return '{shown: -1, store: -1, data_lines: 0, blank_lines: 0, lines: 0, clocks: 0, vs_lines: 0,
             first_line_time: 0, pattern: 0, x0: 0, pattern_errors: 0, blank_x: -1, blank_y: -1};
  endfunction

  frame_record_t frames [$];
  frame_record_t current;
  int      x = 0;
  int      y = -1;
  int      line_clocks = 0;
  int      line_data = 0;
  int      line_blank = 0;
  int      hs_clocks = 0;
  int      hs_width = 0;
  int      de_width = 0;
  int      bad_line_length = 0;
  int      bad_sync = 0;
  int      expected_line = 200;
  int      line_phase = 0;
  int      vs_lines = 0;
  logic    active_line = 1'b0;
  logic    hs_seen = 1'b0;
  logic    last_de = 1'b0;
  logic    last_hs = 1'b0;
  logic    last_vs = 1'b0;
  logic    monitor_on = 1'b0;

  // frame CRC at the pins, and the unit's report as each frame ends
  typedef struct {
    logic [31:0] pins;
    logic [31:0] crc;
    int          number;
    bit          displayed;
    bit          valid;
    bit          pattern;
    int          count;
  } crc_seen_t;

  logic [31:0] pin_crc = '1;
  crc_seen_t   crc_seen [$];

  function automatic logic [31:0] crc_color(input logic [31:0] crc, input logic [29:0] color);
    for (int b = 0; b < 30; b++)
      crc = (crc[0] ^ color[b]) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // A memory reset inside an active line blanks the rest of that line. Tests
  // that aim one there count such lines instead of failing on them.
  bit line_cut_allowed = 1'b0;
  int cut_lines = 0;

  function automatic void close_line();
    if (current.pattern) begin
      current.data_lines++;
      line_data  = 0;
      line_blank = 0;
      return;
    end
    if (line_data != 0 && line_blank != 0) begin
      if (line_cut_allowed) cut_lines++;
      else fail($sformatf("line %0d mixes data and blank", y));
    end
    if (line_data != 0) begin
      if (current.blank_lines != 0) fail($sformatf("line %0d shows data after a blank line", y));
      current.data_lines++;
    end else if (line_blank != 0) begin
      current.blank_lines++;
    end
    line_data  = 0;
    line_blank = 0;
  endfunction

  always @(posedge vid_clk) if (monitor_on) begin
    // the forwarded clock rises in the middle of the data, on the falling pixel clock edge
    if (clk_pixel !== 1'b0) fail("vid_clk rises away from the middle of the data");
    current.clocks++;
    line_clocks++;

    // horizontal timing, checked on active lines
    line_phase++;
    if (vid_de && !last_de) begin
      line_phase  = 0;
      active_line = 1'b1;
    end
    if (!vid_de && last_de && line_phase != int'(cfg_h_active)) bad_sync++;
    if (vid_hs && !last_hs) begin
      if (hs_seen && expected_line != 0 && hs_clocks != expected_line) bad_line_length++;
      hs_seen = 1'b1;
      if (active_line && line_phase != int'(cfg_hsync_start)) bad_sync++;
      if (vid_vs) vs_lines++;
      hs_clocks = 0;
      hs_width  = 0;
    end
    if (!vid_hs && last_hs) begin
      if (active_line && hs_width != int'(cfg_hsync_end - cfg_hsync_start)) bad_sync++;
      active_line = 1'b0;
    end
    hs_clocks++;
    if (vid_hs) hs_width++;

    if (vid_vs && !last_vs) begin
      current.vs_lines = vs_lines;
      if (x != 0 || y >= 0) begin
        frames.push_back(current);
        crc_seen.push_back('{~pin_crc, frame_crc, int'(frame_crc_number), frame_crc_displayed,
                             frame_crc_valid, frame_crc_pattern, int'(frame_crc_sequence)});
      end
      pin_crc = '1;
      current = empty_record();
      vs_lines = 0;
      y = -1;
    end

    if (vid_de && !last_de) begin
      y++;
      x = 0;
      current.lines++;
      if (y == 0) begin
        current.first_line_time = $realtime;
        current.pattern         = pattern_model_on;
        current.x0              = pattern_model_x0;
      end
    end

    if (vid_de) begin
      logic [47:0] seen;
      seen = {2'b00, vid_depth, vid_blue, vid_green, vid_red};
      pin_crc = crc_color(pin_crc, {vid_blue, vid_green, vid_red});
      if (current.pattern) begin
        if (seen != pattern_pixel(x, y, current.x0)) begin
          current.pattern_errors++;
          if (current.pattern_errors <= 3)
            fail($sformatf("pattern pixel %0d,%0d with x0 %0d is %h, expected %h", x, y, current.x0,
                           seen, pattern_pixel(x, y, current.x0)));
        end
      end else if (seen == '0) begin
        line_blank++;
        if (current.blank_y < 0) begin
          current.blank_x = x;
          current.blank_y = y;
        end
      end else begin
        int frame_number, store;
        frame_number = int'(vid_blue[8:2]);
        store        = int'(vid_blue[1:0]);
        line_data++;
        if (current.blank_y >= 0)
          fail($sformatf("pixel %0d,%0d shows data after the zero pixel %0d,%0d", x, y, current.blank_x,
                         current.blank_y));
        if (!vid_blue[9]) fail($sformatf("pixel %0d,%0d has no frame mark", x, y));
        if (current.shown < 0) begin
          current.shown = frame_number;
          current.store = store;
        end else if (current.shown != frame_number || current.store != store) begin
          fail($sformatf("pixel %0d,%0d of frame %0d shows frame %0d", x, y, current.shown, frame_number));
        end
        if (seen != stored_pixel(store, x, y) && store_frame[store] == frame_number)
          fail($sformatf("pixel %0d,%0d is %h, stored %h", x, y, seen, stored_pixel(store, x, y)));
        if (store_frame[store] != frame_number)
          fail($sformatf("pixel %0d,%0d from buffer %0d shows frame %0d after it was rewritten", x, y, store, frame_number));
      end
      x++;
    end else if ({vid_depth, vid_blue, vid_green, vid_red} != '0) begin
      fail("data outputs not zero outside active video");
    end

    if (!vid_de && last_de) close_line();

    last_de = vid_de;
    last_hs = vid_hs;
    last_vs = vid_vs;
  end

  function automatic string pattern_list(input int first);
    string text;
    text = "";
    for (int i = first; i < frames.size(); i++)
      text = {text, $sformatf(" %0d", frames[i].pattern)};
    return text;
  endfunction

  function automatic string message_list(input int first);
    string text;
    text = "";
    for (int i = first; i < message_log.size(); i++)
      text = {text, $sformatf(" %0d", message_log[i])};
    return text;
  endfunction

  function automatic string shown_list(input int first);
    string text;
    text = "";
    for (int i = first; i < frames.size(); i++)
      text = {text, $sformatf(" %0d", frames[i].shown)};
    return text;
  endfunction

  // ------------------------------------------------------------------ house sync
  real house_ppm = 0.0;
  logic house_on = 1'b0;
  real house_phase = 0.0;    // ns from house_on to the first edge
  real house_shift = 0.0;    // ns added once to the next period
  logic house_skip = 1'b0;   // the next edge is left out
  int  house_edges = 0;
  realtime house_edge_time = 0;

  function automatic real frame_period();
    return pixel_period * real'(cfg_h_total) * real'(cfg_v_total);
  endfunction

  initial begin
    forever begin
      if (!house_on) begin
        @(posedge house_on);
        #(house_phase);
      end
      if (house_skip) begin
        house_skip = 1'b0;
        #(500.0);
      end else begin
        house_edge_time = $realtime;
        house_edges++;
        house_sync = ~cfg_genlock_polarity;
        #(500.0);
        house_sync = cfg_genlock_polarity;
      end
      #(frame_period() * (1.0 + house_ppm * 1.0e-6) - 500.0 + house_shift);
      house_shift = 0.0;
    end
  end

  // ------------------------------------------------------------------ helpers
  task automatic release_reset_pixel();
    repeat (16) @(posedge clk_pixel);
    #(0.1);
    rst_pixel = 1'b0;
  endtask

  task automatic release_reset_core();
    repeat (16) @(posedge clk_core);
    #(0.1);
    rst_core = 1'b0;
  endtask

  task automatic release_reset_mem();
    repeat (16) @(posedge clk_mem);
    #(0.1);
    rst_mem = 1'b0;
  endtask

  task automatic frames_wait(input int count);
    repeat (count) wait_switch();
  endtask

  task automatic start_all();
    fork
      release_reset_core();
      release_reset_pixel();
      release_reset_mem();
    join
    memory_calibrated = 1'b1;
    // holds report after reset
    holds_request <= 1'b1;
    wait (holds_log.size() != 0);
    @(posedge clk_core);
    holds_request <= 1'b0;
    monitor_on = 1'b1;
  endtask

  // ------------------------------------------------------------------ tests
  `include "video_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "raster";
    run_test(test_name);
    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    string name;
    int limit_ms;
    if (!$value$plusargs("test=%s", name)) name = "raster";
    // the full raster takes 16.7 ms a frame
    if (!$value$plusargs("timeout_ms=%d", limit_ms))
      limit_ms = name == "genlock_full" || name.substr(0, 12) == "genlock_start" ? 600 : 20;
    #(limit_ms * 1ms);
    $display("FAIL %s (timeout)", test_name);
    $finish;
  end
endmodule
