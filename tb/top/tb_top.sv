`timescale 1ns/1ps
// Top-level testbench: four nodes at bit level, six HyperRAM devices, a QSPI
// host, and the video output compared with the model's frames
module tb_top;

  // register map, byte addresses
  localparam logic [15:0] REG_CONTROL  = 16'h0008;
  localparam logic [15:0] REG_STATUS   = 16'h000C;
  localparam logic [15:0] REG_GRID     = 16'h0034;
  localparam logic [15:0] REG_H_TOTAL  = 16'h0040;
  localparam logic [15:0] REG_H_ACTIVE = 16'h0044;
  localparam logic [15:0] REG_H_SYNC   = 16'h0048;
  localparam logic [15:0] REG_V_TOTAL  = 16'h004C;
  localparam logic [15:0] REG_V_ACTIVE = 16'h0050;
  localparam logic [15:0] REG_V_SYNC   = 16'h0054;
  localparam logic [15:0] REG_DEADLINE = 16'h0058;
  localparam logic [15:0] REG_CRC_STATUS = 16'h0068;
  localparam logic [15:0] REG_FRAME_CRC  = 16'h006C;

  // Words per tap of the links' eye sweep. A short window is legitimate only
  // where the nodes send idle words during every sweep, which the sweep
  // monitor checks.
`ifdef TB_SWEEP_WINDOW_WORDS
  localparam int SWEEP_WINDOW = `TB_SWEEP_WINDOW_WORDS;
`else
  localparam int SWEEP_WINDOW = 1152;
`endif

  // node bit times
  localparam int NODE_BIT_PS [4] = '{1667, 1666, 1668, 1667};

  // case
  string  case_dir;
  int     h_total, h_active, hsync_start, hsync_end;
  int     v_total, v_active, vsync_start, vsync_end;
  int     grid_cols, grid_rows, deadline_line, frame_count;
  longint house_period_ps, first_edge_ps;
  int     case_window = 0;
  bit     config_loaded = 0;
  int     failures = 0;
  int     checks = 0;
  bit     reset_blanking = 0;
  realtime reset_blanking_time = 0;

  // board
  logic osc_25m = 0;
  logic reset_n = 1;
  logic house_sync = 0;
  logic qspi_sck, qspi_cs_n;
  wire  [3:0] qspi_io;
  logic host_irq_n;
  logic vid_clk, vid_de, vid_hs, vid_vs;
  logic [9:0] vid_red, vid_green, vid_blue;
  logic [15:0] vid_depth;
  logic       link_clk [4];
  logic [7:0] link_data [4];
  logic [1:0] hr0_ck, hr1_ck, hr2_ck, hr2_ck_n;
  logic [1:0] hr0_cs_n, hr1_cs_n, hr2_cs_n;
  wire  [1:0] hr0_rwds, hr1_rwds, hr2_rwds;
  wire  [15:0] hr0_dq, hr1_dq, hr2_dq;
  logic       hr0_reset_n, hr1_reset_n, hr2_reset_n;
  logic       cfg_flash_cs_n;

  always #20 osc_25m = ~osc_25m;

  daloa_top #(
    .MEMORY_POWER_UP_CLOCKS(300)
`ifdef TB_SWEEP_WINDOW_WORDS
    , .SWEEP_WINDOW_WORDS(SWEEP_WINDOW)
`endif
  ) dut (
    .osc_25m, .reset_n, .house_sync,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n,
    .vid_clk, .vid_de, .vid_hs, .vid_vs, .vid_red, .vid_green, .vid_blue, .vid_depth,
    .link0_clk(link_clk[0]), .link0_data(link_data[0]),
    .link1_clk(link_clk[1]), .link1_data(link_data[1]),
    .link2_clk(link_clk[2]), .link2_data(link_data[2]),
    .link3_clk(link_clk[3]), .link3_data(link_data[3]),
    .hr0_ck, .hr0_cs_n, .hr0_rwds, .hr0_dq, .hr0_reset_n,
    .hr1_ck, .hr1_cs_n, .hr1_rwds, .hr1_dq, .hr1_reset_n,
    .hr2_ck, .hr2_ck_n, .hr2_cs_n, .hr2_rwds, .hr2_dq, .hr2_reset_n,
    .cfg_flash_cs_n
  );

  // frame store devices, each with its own output delay
`define HYPERRAM(port, device, ckd) \
  hyperram_model #(.NAME(`"hr``port``device`"), .T_CKD_NS(ckd), .T_CKDI_NS(ckd - 0.4), .T_VCS_NS(1000.0)) \
    hr``port``device ( \
      .ck(hr``port``_ck[device]), .ck_n(~hr``port``_ck[device]), \
      .cs_n(hr``port``_cs_n[device]), .reset_n(hr``port``_reset_n), \
      .rwds(hr``port``_rwds[device]), .dq(hr``port``_dq[8*device +: 8]));

  `HYPERRAM(0, 0, 2.5)
  `HYPERRAM(0, 1, 2.9)
  `HYPERRAM(1, 0, 3.3)
  `HYPERRAM(1, 1, 3.7)
  `HYPERRAM(2, 0, 4.1)
  `HYPERRAM(2, 1, 4.5)

  // nodes, lanes skewed by up to a bit on links 1 and 3
  link_node_tx #(.BIT_PS(NODE_BIT_PS[0])) node0 (.link_clk(link_clk[0]), .link_data(link_data[0]));
  link_node_tx #(.BIT_PS(NODE_BIT_PS[1]), .SKEW_PS('{0, 300, 0, 1967, 0, 0, 3634, 0})) node1 (
    .link_clk(link_clk[1]), .link_data(link_data[1]));
  link_node_tx #(.BIT_PS(NODE_BIT_PS[2])) node2 (.link_clk(link_clk[2]), .link_data(link_data[2]));
  link_node_tx #(.BIT_PS(NODE_BIT_PS[3]), .SKEW_PS('{1500, 0, 0, 0, 200, 0, 0, 0})) node3 (
    .link_clk(link_clk[3]), .link_data(link_data[3]));

  qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  // case files
  function automatic string next_line(int file);
    string line;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line[0] != "#" && line[0] != "\n")
        return line;
    end
    return "";
  endfunction

  typedef struct {
    int          edge_number;
    logic [15:0] address;
    logic [31:0] value;
  } timed_write_t;

  logic [15:0]  setup_address [$];
  logic [31:0]  setup_value [$];
  timed_write_t timed_writes [$];

  task automatic load_config();
    int file;
    string line, kind;
    int a, b, c, d, e, f, g, h;
    longint p, q;
    file = $fopen({case_dir, "/config.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/config.txt", case_dir);
    forever begin
      line = next_line(file);
      if (line == "") break;
      void'($sscanf(line, "%s", kind));
      case (kind)
        "T": void'($sscanf(line, "T %d %d %d %d %d %d %d %d", h_total, h_active,
                          hsync_start, hsync_end, v_total, v_active, vsync_start, vsync_end));
        "G": void'($sscanf(line, "G %d %d", grid_cols, grid_rows));
        "D": void'($sscanf(line, "D %d", deadline_line));
        "P": void'($sscanf(line, "P %d %d", house_period_ps, first_edge_ps));
        "N": void'($sscanf(line, "N %d", frame_count));
        "W": void'($sscanf(line, "W %d", case_window));
        "R": begin
          if ($sscanf(line, "R %h %h", a, b) != 2) $fatal(1, "bad config line: %s", line);
          setup_address.push_back(a[15:0]);
          setup_value.push_back(b);
        end
        "A": begin
          timed_write_t write;
          if ($sscanf(line, "A %d %h %h", c, a, b) != 3) $fatal(1, "bad config line: %s", line);
          write.edge_number = c;
          write.address = a[15:0];
          write.value = b;
          timed_writes.push_back(write);
        end
        default: $fatal(1, "unknown config line: %s", line);
      endcase
    end
    $fclose(file);
    if (h_total == 0 || grid_cols == 0 || house_period_ps == 0 || frame_count == 0)
      $fatal(1, "config.txt is missing T, G, P or N");
    // the case's start-up and link-up times assume the sweep window it was made for
    if (case_window != SWEEP_WINDOW)
      $fatal(1, "case made for %0d words per sweep tap, this build has %0d", case_window, SWEEP_WINDOW);
    config_loaded = 1;
  endtask

  // expected frames, flattened
  logic [47:0] expected_pixels [$];
  int          expected_start [int];
  int          expected_order [int];
  logic [31:0] expected_crc [int];
  int          must_show [$];
  logic [15:0] counter_address [$];
  logic [31:0] counter_value [$];

  // test pattern frames by block position, and what each output frame shows,
  // by the house-sync edge that starts it
  logic [47:0] pattern_pixels [$];
  int          pattern_start [int];
  logic [31:0] pattern_crc [int];
  byte         plan_kind [int];
  int          plan_x0 [int];
  int          plan_frame [int];
  bit          plan_checked [int];

  task automatic load_expected();
    int file, number, a, b, c;
    string line, kind;
    bit in_pattern = 0;
    logic [47:0] pixel;
    file = $fopen({case_dir, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/expected.txt", case_dir);
    forever begin
      line = next_line(file);
      if (line == "") break;
      void'($sscanf(line, "%s", kind));
      if (kind == "F") begin
        if ($sscanf(line, "F %d %h", number, a) != 2) $fatal(1, "bad expected line: %s", line);
        expected_crc[number] = a;
        expected_start[number] = expected_pixels.size();
        expected_order[number] = expected_order.num();
        in_pattern = 0;
      end else if (kind == "P") begin
        if ($sscanf(line, "P %d %h", number, a) != 2) $fatal(1, "bad expected line: %s", line);
        pattern_crc[number] = a;
        pattern_start[number] = pattern_pixels.size();
        in_pattern = 1;
      end else if (kind == "O") begin
        string what;
        if ($sscanf(line, "O %d %s %d %d", number, what, b, c) != 4) $fatal(1, "bad expected line: %s", line);
        plan_kind[number] = what[0];
        plan_x0[number] = b;
        plan_frame[number] = c;
      end else if (kind == "S") begin
        void'($sscanf(line, "S %d", number));
        must_show.push_back(number);
      end else if (kind == "C") begin
        if ($sscanf(line, "C %h %h", a, b) != 2) $fatal(1, "bad expected line: %s", line);
        counter_address.push_back(a[15:0]);
        counter_value.push_back(b);
      end else begin
        if ($sscanf(line, "%h", pixel) != 1) $fatal(1, "bad expected line: %s", line);
        if (in_pattern) pattern_pixels.push_back(pixel);
        else expected_pixels.push_back(pixel);
      end
    end
    $fclose(file);
  endtask

  // house sync, locked to the nodes' frame starts
  int   house_edges = 0;
  event house_edge;

  initial begin
    wait (config_loaded);
    #(first_edge_ps * 1ps);
    if (house_free_run()) count_frame_starts();
    forever begin
      house_edges++;
      drive_house_pulse(house_edges);
      -> house_edge;
      $display("[%0t] house sync edge %0d", $time, house_edges);
      $fflush();
      #(house_period_ps * 1ps);
    end
  end

  // link streams
  bit link_finished [4];

  task automatic play_link(input int link);
    int file, count, seen;
    string line, kind;
    logic [7:0] ctrl;
    logic [47:0] data;
    file = $fopen($sformatf("%s/link%0d.txt", case_dir, link), "r");
    if (file == 0) $fatal(1, "cannot open link%0d.txt", link);
    seen = 0;
    forever begin
      line = next_line(file);
      if (line == "") $fatal(1, "link%0d.txt ends without E", link);
      void'($sscanf(line, "%s", kind));
      case (kind)
        "W": begin
          if ($sscanf(line, "W %h %h", ctrl, data) != 2) $fatal(1, "bad link line: %s", line);
          case (link)
            0: node0.send_word(ctrl, data);
            1: node1.send_word(ctrl, data);
            2: node2.send_word(ctrl, data);
            default: node3.send_word(ctrl, data);
          endcase
        end
        "I": begin
          void'($sscanf(line, "I %d", count));
          case (link)
            0: node0.send_idle(count);
            1: node1.send_idle(count);
            2: node2.send_idle(count);
            default: node3.send_idle(count);
          endcase
        end
        "H": begin
          // the next edge after everything queued so far has gone out
          seen++;
          wait (house_edges >= seen);
        end
        "L": begin
          void'($sscanf(line, "L %d", count));
          case (link)
            0: node0.stop_link(count);
            1: node1.stop_link(count);
            2: node2.stop_link(count);
            default: node3.stop_link(count);
          endcase
        end
        "E": break;
        default: $fatal(1, "unknown link line: %s", line);
      endcase
    end
    $fclose(file);
    link_finished[link] = 1;
  endtask

  // video capture and comparison
  logic [47:0] captured [$];
  int          line_pixels;
  int          shown [$];
  int          last_shown = -1;
  int          frames_captured = 0;
  int          blank_frames = 0;
  bit          in_frame = 0;

  function automatic int match_frame();
    foreach (expected_start[number]) begin
      int start = expected_start[number];
      bit same = 1;
      for (int i = 0; i < captured.size() && same; i++)
        if (expected_pixels[start + i] !== captured[i]) same = 0;
      if (same) return number;
    end
    return -1;
  endfunction

  task automatic report_mismatch();
    int best = -1, best_count = -1;
    foreach (expected_start[number]) begin
      int start = expected_start[number], count = 0;
      for (int i = 0; i < captured.size(); i++)
        if (expected_pixels[start + i] === captured[i]) count++;
      if (count > best_count) begin best = number; best_count = count; end
    end
    $display("FAIL: displayed frame %0d matches no complete frame; closest is %0d with %0d of %0d pixels",
             frames_captured, best, best_count, captured.size());
    if (best >= 0)
      for (int i = 0, n = 0; i < captured.size() && n < 5; i++)
        if (expected_pixels[expected_start[best] + i] !== captured[i]) begin
          $display("  pixel (%0d, %0d): got %012h, frame %0d has %012h", i % h_active,
                   i / h_active, captured[i], best, expected_pixels[expected_start[best] + i]);
          n++;
        end
  endtask

  // CRC of the colors at the pins, as the video unit's frame CRC
  logic [31:0] pin_crc = '1;
  logic [31:0] closed_crc;
  int          closed_number = -1;
  int          closed_pattern = -1;
  // frame shown up to a memory reset's cut, and the first pixel index that
  // the cut blanks in the frame being captured
  int          closed_cut = -1;
  int          memory_cut_index = -1;
  int          closed_edge = 0;
  int          pattern_frames = 0;

  function automatic logic [31:0] crc_color(input logic [31:0] crc, input logic [29:0] color);
    for (int b = 0; b < 30; b++)
      crc = (crc[0] ^ color[b]) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic int match_pattern();
    foreach (pattern_start[x0]) begin
      int start = pattern_start[x0];
      bit same = 1;
      for (int i = 0; i < captured.size() && same; i++)
        if (pattern_pixels[start + i] !== captured[i]) same = 0;
      if (same) return x0;
    end
    return -1;
  endfunction

  // Line y of the test pattern, with its block at any position: bars in the
  // upper half, a gray ramp below, and a red block of 32 x 32 pixels on the
  // first lines of the lower half.
  localparam logic [29:0] PATTERN_RED = 30'h3FF;
  localparam logic [2:0] BAR_RGB [8] = '{3'b111, 3'b011, 3'b110, 3'b010, 3'b101, 3'b001, 3'b100, 3'b000};

  function automatic bit pattern_line(input int y);
    int half = v_active >> 1;
    int width = (h_active >> 3) == 0 ? 1 : h_active >> 3;
    int x0 = -1;
    for (int x = 0; x < h_active; x++) begin
      logic [47:0] got = captured[y * h_active + x];
      logic [9:0]  level = 10'(x);
      logic [29:0] want;
      if (y < half) begin
        logic [2:0] rgb = BAR_RGB[x / width > 7 ? 7 : x / width];
        want = {{10{rgb[2]}}, {10{rgb[1]}}, {10{rgb[0]}}};
      end else begin
        want = {level, level, level};
        if (y < half + 32) begin
          if (x0 < 0 && got[29:0] == PATTERN_RED) x0 = x;
          if (x0 >= 0 && x < x0 + 32) want = PATTERN_RED;
        end
      end
      if (got !== {18'h0, want}) return 0;
    end
    return 1;
  endfunction

  // A frame is never part pattern and part image: either every line of a
  // frame is a pattern line or none is.
  task automatic check_mixed();
    int pattern_lines = 0, image_lines = 0;
    if (pattern_start.num() == 0 || captured.size() != h_active * v_active) return;
    for (int y = 0; y < v_active; y++) begin
      bit is_image = 0;
      foreach (expected_start[number]) begin
        bit same = 1;
        for (int x = 0; x < h_active && same; x++)
          if (expected_pixels[expected_start[number] + y * h_active + x] !== captured[y * h_active + x]) same = 0;
        if (same) is_image = 1;
      end
      pattern_lines += pattern_line(y);
      image_lines += is_image;
    end
    checks++;
    if (pattern_lines != 0 && pattern_lines != v_active) begin
      $display("FAIL: displayed frame %0d is part pattern and part image: %0d pattern lines, %0d frame-store lines",
               frames_captured, pattern_lines, image_lines);
      failures++;
    end
  endtask

  task automatic close_frame();
    bit blank = 1;
    int number, cut;
    cut = memory_cut_index;
    memory_cut_index = -1;
    closed_crc = ~pin_crc;
    closed_number = -1;
    closed_pattern = -1;
    closed_cut = -1;
    closed_edge = frame_edge();
    foreach (captured[i]) if (captured[i] !== 48'h0) blank = 0;
    check_mixed();
    if (plan_kind.exists(closed_edge) && captured.size() == h_active * v_active) begin
      // the model's plan for this output frame
      checks++;
      plan_checked[closed_edge] = 1;
      if (plan_kind[closed_edge] == "P") begin
        closed_pattern = match_pattern();
        if (closed_pattern != plan_x0[closed_edge]) begin
          $display("FAIL: frame at edge %0d should be the test pattern at x0 = %0d, matches %0d",
                   closed_edge, plan_x0[closed_edge], closed_pattern);
          failures++;
        end else begin
          pattern_frames++;
          $display("[%0t] displayed the test pattern at x0 = %0d (edge %0d)", $time, closed_pattern, closed_edge);
        end
        return;
      end else if (plan_kind[closed_edge] == "B") begin
        if (!blank) begin
          $display("FAIL: frame at edge %0d should be blank", closed_edge);
          failures++;
        end
        blank_frames++;
        return;
      end else begin
        number = match_frame();
        if (number != plan_frame[closed_edge]) begin
          $display("FAIL: frame at edge %0d should be frame %0d, matches %0d", closed_edge,
                   plan_frame[closed_edge], number);
          failures++;
          if (number < 0) report_mismatch();
          return;
        end
      end
    end
    // frames cut by the raster restart or a crash lock come before any image,
    // and a pixel or memory reset blanks the output until the next frame
    if (blank && (last_shown < 0 || reset_blanking)) begin
      blank_frames++;
      return;
    end
    begin
      bit handled;
      check_memory_cut(cut, handled);
      if (handled) return;
    end
    checks++;
    if (captured.size() != h_active * v_active) begin
      $display("FAIL: displayed frame %0d has %0d pixels, expected %0d", frames_captured,
               captured.size(), h_active * v_active);
      failures++;
      return;
    end
    number = match_frame();
    if (number < 0 && pattern_start.num() != 0 && !plan_kind.exists(closed_edge)) begin
      // after the model's plan ends the pattern may be on
      closed_pattern = match_pattern();
      if (closed_pattern >= 0) return;
    end
    if (number < 0) begin
      report_mismatch();
      failures++;
    end else begin
      // frames come in the model's order, which survives a restart of the count
      if (last_shown >= 0 && expected_order[number] < expected_order[last_shown]) begin
        $display("FAIL: frame %0d shown after frame %0d", number, last_shown);
        failures++;
      end
      closed_number = number;
      if (number != last_shown) shown.push_back(number);
      last_shown = number;
      // a frame that began before the reset and still went out whole leaves the blanking on
      if (first_line_time > reset_blanking_time) reset_blanking = 0;
      $display("[%0t] displayed frame %0d", $time, number);
    end
  endtask

  always @(posedge vid_clk) begin
    if (vid_vs && in_frame) begin
      if (captured.size() != 0) close_frame();
      frames_captured++;
      captured.delete();
      pin_crc = '1;
      in_frame = 0;
    end else if (!vid_vs) begin
      in_frame = 1;
    end
    if (vid_de) begin
      captured.push_back({2'b00, vid_depth, vid_blue, vid_green, vid_red});
      pin_crc = crc_color(pin_crc, {vid_blue, vid_green, vid_red});
    end
  end

  // registers
  task automatic program_registers();
    logic [31:0] id;
    // the core domain leaves reset after the PLLs lock
    do begin
      #(1us);
      host.reg_read(16'h0000, id);
    end while (id !== 32'h4441_4C4F && $time < 200us);
    if (id !== 32'h4441_4C4F) $fatal(1, "ID register reads %h", id);
    host.reg_write(REG_GRID, {18'h0, grid_rows[5:0], 2'b00, grid_cols[5:0]});
    host.reg_write(REG_H_TOTAL, h_total);
    host.reg_write(REG_H_ACTIVE, h_active);
    host.reg_write(REG_H_SYNC, {4'h0, hsync_end[11:0], 4'h0, hsync_start[11:0]});
    host.reg_write(REG_V_TOTAL, v_total);
    host.reg_write(REG_V_ACTIVE, v_active);
    host.reg_write(REG_V_SYNC, {4'h0, vsync_end[11:0], 4'h0, vsync_start[11:0]});
    host.reg_write(REG_DEADLINE, deadline_line);
    // restart the raster so it starts from the new timing at once
    host.reg_write(REG_CONTROL, 32'h0000_0040);
    foreach (setup_address[i]) host.reg_write(setup_address[i], setup_value[i]);
  endtask

  initial begin
    timed_write_t write;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR");
    load_config();
    load_expected();
    load_script();
    load_checks();
    $display("case %s: %0d expected frames, %0d frames to run", case_dir,
             expected_start.num(), frame_count);

    // a falling edge, so every asynchronous reset sees its event
    #(10ns);
    reset_n = 0;
    #(200ns);
    reset_n = 1;
    #(2us);
    program_registers();

    fork
      run_script();
      play_link(0);
      play_link(1);
      play_link(2);
      play_link(3);
      foreach (timed_writes[i]) begin
        wait (house_edges >= timed_writes[i].edge_number);
        host_lock();
        host.reg_write(timed_writes[i].address, timed_writes[i].value);
        host_unlock();
      end
    join_none

    wait (house_edges >= frame_count + 1);
    repeat (2) @(posedge vid_vs);
    wrap_up();
  end

  task automatic wrap_up();
    logic [31:0] value;
    wait (script_done);
    crc_frames_stop = 1;
    wait (!crc_frames_busy);
    if (crc_frames_on) begin
      $display("frame CRC reports read during the run: %0d, test pattern frames at the pins: %0d",
               crc_frames_read, pattern_frames);
      judge(crc_frames_read > 0, "no frame CRC report was read during the run");
    end
    foreach (plan_kind[edge_number])
      judge(plan_checked.exists(edge_number),
            $sformatf("the output frame at edge %0d was never compared with the model's plan", edge_number));
    foreach (must_show[i]) begin
      bit found = 0;
      foreach (shown[j]) if (shown[j] == must_show[i]) found = 1;
      checks++;
      if (!found) begin
        $display("FAIL: frame %0d was never shown", must_show[i]);
        failures++;
      end
    end
    foreach (counter_address[i]) begin
      host_lock();
      host.reg_read(counter_address[i], value);
      host_unlock();
      checks++;
      if (value !== counter_value[i]) begin
        $display("FAIL: counter at %04h reads %0d, expected %0d", counter_address[i], value,
                 counter_value[i]);
        failures++;
      end
    end
    finish_checks();
    report_sweeps();
    // after the counters, because it lets two more frames go by
    check_frame_crc();
    checks++;
    if (shown.size() == 0) begin
      $display("FAIL: no frame was shown");
      failures++;
    end
    script_final_checks();
    $display("shown frames: %p, blank frames before the first: %0d", shown, blank_frames);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "top-level testbench failed");
    $finish;
  endtask

  // Frame CRC over QSPI, read as a host would: CRC_STATUS, FRAME_CRC and
  // CRC_STATUS again, just after a frame ends. At the end of every run this
  // is done twice, and the last frame of a run repeats, so the second report
  // names it again. Cases with crc_frames in their checks read every report.
  task automatic read_frame_crc(output logic [31:0] status, output logic [31:0] crc);
    logic [31:0] again;
    int          edge_number, pattern, number, cut;
    logic [31:0] pins;
    @(posedge vid_vs);
    repeat (8) @(posedge vid_clk);
    // the frame just closed at the pins
    edge_number = closed_edge;
    pattern = closed_pattern;
    number = closed_number;
    cut = closed_cut;
    pins = closed_crc;
    host_lock();
    host.reg_read(REG_CRC_STATUS, status);
    host.reg_read(REG_FRAME_CRC, crc);
    host.reg_read(REG_CRC_STATUS, again);
    host_unlock();
    $display("[%0t] CRC_STATUS %08h, FRAME_CRC %08h; pins %08h, frame %0d, pattern %0d", $time, status, crc,
             pins, number, pattern);
    judge(again === status, $sformatf("CRC_STATUS changed between reads, %08h then %08h", status, again));
    judge(status[9] === 1'b1, "CRC_STATUS not valid");
    judge(crc === pins, $sformatf("FRAME_CRC %08h, the colors at the pins give %08h", crc, pins));
    judge(status[8] === (number >= 0),
          $sformatf("CRC_STATUS displayed bit %b for frame %0d at the pins", status[8], number));
    judge(status[10] === (pattern >= 0),
          $sformatf("CRC_STATUS pattern bit %b, test pattern %s at the pins", status[10],
                    pattern >= 0 ? "shown" : "not shown"));
    if (number >= 0) begin
      judge(status[7:0] === 8'(number),
            $sformatf("CRC_STATUS names frame %0d, the pins showed %0d", status[7:0], number));
      judge(crc === expected_crc[number],
            $sformatf("FRAME_CRC %08h, the model gives %08h for frame %0d", crc, expected_crc[number], number));
    end
    if (cut >= 0)
      judge(status[7:0] === 8'(cut),
            $sformatf("CRC_STATUS names frame %0d, the pins showed %0d up to a memory reset", status[7:0], cut));
    if (pattern >= 0)
      judge(crc === pattern_crc[pattern],
            $sformatf("FRAME_CRC %08h, the model gives %08h for the pattern at x0 = %0d", crc,
                      pattern_crc[pattern], pattern));
    // under the pattern the report names the frame-store frame on display
    if (plan_kind.exists(edge_number) && plan_frame[edge_number] >= 0)
      judge(status[7:0] === 8'(plan_frame[edge_number]),
            $sformatf("CRC_STATUS names frame %0d for the output at edge %0d, the model has %0d", status[7:0],
                      edge_number, plan_frame[edge_number]));
  endtask

  task automatic check_frame_crc();
    logic [31:0] status, crc, next_status, next_crc;
    read_frame_crc(status, crc);
    read_frame_crc(next_status, next_crc);
    judge(next_status[31:16] == status[31:16] + 16'd1,
          $sformatf("CRC_STATUS sequence %0d after %0d", next_status[31:16], status[31:16]));
    if (status[8] && next_status[8] && status[7:0] == next_status[7:0])
      judge(next_crc === crc, $sformatf("repeated frame %0d has CRC %08h, first %08h", status[7:0],
                                        next_crc, crc));
  endtask

  // every report, from the first output frame the model plans
  bit crc_frames_on = 0;
  bit crc_frames_stop = 0;
  bit crc_frames_busy = 0;
  int crc_frames_read = 0;

  task automatic read_every_frame_crc();
    logic [31:0] status, crc;
    logic [31:0] last_status = '0;
    int          first = 1 << 30;
    foreach (plan_kind[edge_number]) if (edge_number < first) first = edge_number;
    wait (house_edges >= first);
    crc_frames_busy = 1;
    while (!crc_frames_stop) begin
      read_frame_crc(status, crc);
      if (crc_frames_read > 0)
        judge(status[31:16] == last_status[31:16] + 16'd1,
              $sformatf("CRC_STATUS sequence %0d after %0d", status[31:16], last_status[31:16]));
      last_status = status;
      crc_frames_read++;
    end
    crc_frames_busy = 0;
  endtask

  // one QSPI access at a time between the script, the register checks and
  // the frame CRC reads
  bit host_held = 0;

  task automatic host_lock();
    while (host_held) @(host_held);
    host_held = 1;
  endtask

  task automatic host_unlock();
    host_held = 0;
  endtask

`include "tb_top_checks.svh"

  // watchdog
  initial begin
    wait (config_loaded);
    #((first_edge_ps + (frame_count + 6) * house_period_ps + 10000000) * 1ps);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "watchdog");
  end

`ifdef NETLIST
`include "reset_checks_netlist.svh"
`else
`include "reset_checks.svh"
`endif

endmodule
