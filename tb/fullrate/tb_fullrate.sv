`timescale 1ns/1ps
// Full-rate testbench: four nodes, six HyperRAM devices, a QSPI host, and a
// CRC-32 of every displayed frame against the model's. The nodes are the
// word-level stand-ins inside link_rx, or with FULLRATE_BIT_LINKS bit-level
// nodes on the pins of the RTL receivers.
module tb_fullrate;

  localparam logic [15:0] REG_CONTROL  = 16'h0008;
  localparam logic [15:0] REG_GRID     = 16'h0034;
  localparam logic [15:0] REG_H_TOTAL  = 16'h0040;
  localparam logic [15:0] REG_H_ACTIVE = 16'h0044;
  localparam logic [15:0] REG_H_SYNC   = 16'h0048;
  localparam logic [15:0] REG_V_TOTAL  = 16'h004C;
  localparam logic [15:0] REG_V_ACTIVE = 16'h0050;
  localparam logic [15:0] REG_V_SYNC   = 16'h0054;
  localparam logic [15:0] REG_DEADLINE = 16'h0058;
  localparam logic [15:0] REG_LINK_TAP = 16'h0300;

  // A waiting resolve path sees at most three grants to other paths, and
  // four clocks while a buffer is free (Interface specification, section
  // Where requests meet). A pass buffer holds three packets. The plusargs
  // +pool_other_grants=, +pool_free_clocks= and +pass_buffer_packets= set
  // tighter bounds, to see the checks fail.
  int other_grants_bound  = 3;
  int free_clocks_bound   = 4;
  int pass_buffer_packets = 3;

  initial begin
    void'($value$plusargs("pool_other_grants=%d", other_grants_bound));
    void'($value$plusargs("pool_free_clocks=%d", free_clocks_bound));
    void'($value$plusargs("pass_buffer_packets=%d", pass_buffer_packets));
  end

  // A link whose held taps still lock is up well inside one sweep (1.72 ms).
  // +return_up_us= sets another bound.
  real return_up_us = 100.0;

  initial void'($value$plusargs("return_up_us=%f", return_up_us));

  // Bounds for the worst alignment of the pool derivation, given by make:
  // the longest pool wait in core clocks, the packets held in a pass buffer
  // at a tile header, the longest lane-slot wait in core clocks, and the
  // window for the switch point after the aimed packet, in us. Each is
  // checked when given, and a case that aims its switch point fails without
  // them.
  int  pool_wait_bound = -1;
  int  fill_bound      = -1;
  int  slot_wait_bound = -1;
  real switch_low_us   = -1.0;
  real switch_high_us  = -1.0;

  initial begin
    void'($value$plusargs("pool_wait_bound=%d", pool_wait_bound));
    void'($value$plusargs("fill_bound=%d", fill_bound));
    void'($value$plusargs("slot_wait_bound=%d", slot_wait_bound));
    void'($value$plusargs("switch_low_us=%f", switch_low_us));
    void'($value$plusargs("switch_high_us=%f", switch_high_us));
  end

  // a quarter of 1280 x 1024 x 4 samples, and 1280 x 1024 x 6 bytes, 60 times a second
  localparam real SAMPLES_REQUIRED = 78.6432e6;
  localparam real BYTES_REQUIRED   = 471.8592e6;

  // case
  string  case_dir;
  int     h_total, h_active, hsync_start, hsync_end;
  int     v_total, v_active, vsync_start, vsync_end;
  int     grid_cols, grid_rows, deadline_line, frame_count;
  int     first_frame, traffic_frames;
  int     traffic_edge = 2;
  longint house_period_ps, first_edge_ps;
  int     node_bit_ps [4], node_lead [4], node_skew [4][8], node_offset_ps [4][8];
  int     withhold_frame [$], withhold_link [$], withhold_start [$], withhold_kept [$];
  int     lose_link = -1, lose_frame = 0;
  int     order_frame [$], order_link [$], order_col [$], order_row [$], order_slot [$],
          order_pass [$];
  int     aim_packet = -1, aim_ns = 0;
  longint lose_ps = 0;
  int     expected_repeats = 0;
  bit     config_loaded = 0;
  int     failures = 0;
  int     checks = 0;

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
  logic [1:0] hr0_ck, hr1_ck, hr2_ck, hr2_ck_n;
  logic [1:0] hr0_cs_n, hr1_cs_n, hr2_cs_n;
  wire  [1:0] hr0_rwds, hr1_rwds, hr2_rwds;
  wire  [15:0] hr0_dq, hr1_dq, hr2_dq;
  logic       hr0_reset_n, hr1_reset_n, hr2_reset_n;
  logic       cfg_flash_cs_n;

  always #20 osc_25m = ~osc_25m;

  // Bit-level nodes drive the link pins. With the word-level stand-ins the
  // pins stay still.
`ifdef FULLRATE_BIT_LINKS
  logic       link_clk [4];
  logic [7:0] link_data [4];

  fullrate_node node0 (.link_clk(link_clk[0]), .link_data(link_data[0]));
  fullrate_node node1 (.link_clk(link_clk[1]), .link_data(link_data[1]));
  fullrate_node node2 (.link_clk(link_clk[2]), .link_data(link_data[2]));
  fullrate_node node3 (.link_clk(link_clk[3]), .link_data(link_data[3]));
`define LINK_PINS(n) .link``n``_clk(link_clk[n]), .link``n``_data(link_data[n])
`else
`define LINK_PINS(n) .link``n``_clk(1'b0), .link``n``_data(8'h00)
`endif

  daloa_top #(.MEMORY_POWER_UP_CLOCKS(300)) dut (
    .osc_25m, .reset_n, .house_sync,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n,
    .vid_clk, .vid_de, .vid_hs, .vid_vs, .vid_red, .vid_green, .vid_blue, .vid_depth,
    `LINK_PINS(0), `LINK_PINS(1), `LINK_PINS(2), `LINK_PINS(3),
    .hr0_ck, .hr0_cs_n, .hr0_rwds, .hr0_dq, .hr0_reset_n,
    .hr1_ck, .hr1_cs_n, .hr1_rwds, .hr1_dq, .hr1_reset_n,
    .hr2_ck, .hr2_ck_n, .hr2_cs_n, .hr2_rwds, .hr2_dq, .hr2_reset_n,
    .cfg_flash_cs_n
  );

  // PLL B's CLKOP only closes the loop, which the model closes inside, so
  // its 270 MHz edges are left out.
  initial dut.clocks.pll_b.still_outputs = 4'b0001;

  // Frame store devices. They share one output delay, so their edges and the
  // calibrated input delays fall at the same instants, which roughly halves
  // the simulation time of a frame; tb_top keeps a delay per device.
`define HYPERRAM(port, device) \
  hyperram_model #(.NAME(`"hr``port``device`"), .T_CKD_NS(3.3), .T_CKDI_NS(2.9), .T_VCS_NS(1000.0)) \
    hr``port``device ( \
      .ck(hr``port``_ck[device]), .ck_n(~hr``port``_ck[device]), \
      .cs_n(hr``port``_cs_n[device]), .reset_n(hr``port``_reset_n), \
      .rwds(hr``port``_rwds[device]), .dq(hr``port``_dq[8*device +: 8]));

  `HYPERRAM(0, 0)
  `HYPERRAM(0, 1)
  `HYPERRAM(1, 0)
  `HYPERRAM(1, 1)
  `HYPERRAM(2, 0)
  `HYPERRAM(2, 1)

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

  logic [15:0] setup_address [$];
  logic [31:0] setup_value [$];

  task automatic load_config();
    int file, link, a, b;
    int s [8];
    string line, kind;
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
        "Q": if ($sscanf(line, "Q %d %d %d", first_frame, traffic_frames, traffic_edge) < 2)
               $fatal(1, "bad config line: %s", line);
        "K": begin
          if ($sscanf(line, "K %d %d %d %d %d %d %d %d %d %d %d", link, a, b, s[0], s[1], s[2],
                      s[3], s[4], s[5], s[6], s[7]) != 11 || link < 0 || link > 3)
            $fatal(1, "bad config line: %s", line);
          node_bit_ps[link] = a;
          node_lead[link] = b;
          node_skew[link] = s;
        end
        "O": begin
          if ($sscanf(line, "O %d %d %d %d %d %d %d %d %d", link, s[0], s[1], s[2], s[3], s[4],
                      s[5], s[6], s[7]) != 9 || link < 0 || link > 3)
            $fatal(1, "bad config line: %s", line);
          node_offset_ps[link] = s;
        end
        "W": begin
          int first, kept;
          if ($sscanf(line, "W %d %d %d %d", a, link, first, kept) != 4 || link < 0 || link > 3)
            $fatal(1, "bad config line: %s", line);
          withhold_frame.push_back(a);
          withhold_link.push_back(link);
          withhold_start.push_back(first);
          withhold_kept.push_back(kept);
        end
        "L": begin
          longint ps;
          if ($sscanf(line, "L %d %d %d", link, a, ps) != 3 || link < 0 || link > 3 || lose_link >= 0)
            $fatal(1, "bad config line: %s", line);
          lose_link = link;
          lose_frame = a;
          lose_ps = ps;
        end
        "X": begin
          int col, row, slot, pass;
          if ($sscanf(line, "X %d %d %d %d %d %d", a, link, col, row, slot, pass) != 6
              || link < 0 || link > 3)
            $fatal(1, "bad config line: %s", line);
          order_frame.push_back(a);
          order_link.push_back(link);
          order_col.push_back(col);
          order_row.push_back(row);
          order_slot.push_back(slot);
          order_pass.push_back(pass);
        end
        "V": if ($sscanf(line, "V %d %d", aim_packet, aim_ns) != 2)
               $fatal(1, "bad config line: %s", line);
        "R": begin
          if ($sscanf(line, "R %h %h", a, b) != 2) $fatal(1, "bad config line: %s", line);
          setup_address.push_back(a[15:0]);
          setup_value.push_back(b);
        end
        default: $fatal(1, "unknown config line: %s", line);
      endcase
    end
    $fclose(file);
    if (h_total == 0 || grid_cols == 0 || house_period_ps == 0 || frame_count == 0
        || traffic_frames == 0 || node_bit_ps[3] == 0)
      $fatal(1, "config.txt is missing T, G, P, N, Q or K");
`ifndef FULLRATE_BIT_LINKS
    if (lose_link >= 0) $fatal(1, "a link can be stopped only with the bit-level nodes");
`endif
    config_loaded = 1;
  endtask

  // expected frame checksums, the order of frames shown, counters
  logic [31:0] expected_crc [int];
  logic [31:0] expected_color_crc [int];
  int          must_show [$];
  logic [15:0] counter_address [$];
  logic [31:0] counter_value [$];

  task automatic load_expected();
    int file, number, a, b;
    string line, kind;
    file = $fopen({case_dir, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/expected.txt", case_dir);
    forever begin
      line = next_line(file);
      if (line == "") break;
      void'($sscanf(line, "%s", kind));
      case (kind)
        "F": begin
          if ($sscanf(line, "F %d %h %h", number, a, b) != 3) $fatal(1, "bad expected line: %s", line);
          expected_crc[number] = a;
          expected_color_crc[number] = b;
        end
        "S": begin
          void'($sscanf(line, "S %d", number));
          must_show.push_back(number);
        end
        "C": begin
          if ($sscanf(line, "C %h %h", a, b) != 2) $fatal(1, "bad expected line: %s", line);
          counter_address.push_back(a[15:0]);
          counter_value.push_back(b);
        end
        "Y": void'($sscanf(line, "Y %d", expected_repeats));
        default: $fatal(1, "unknown expected line: %s", line);
      endcase
    end
    $fclose(file);
  endtask

  // nodes
`ifdef FULLRATE_BIT_LINKS
`define NODE_OF(n) node``n
`define NODE_EXTRA(n) \
    for (int lane = 0; lane < 8; lane++) node``n.lane_offset_ps[lane] = node_offset_ps[n][lane]; \
    `BOARD_OFFSETS(n) \
    if (lose_link == n) begin \
      node``n.lose_frame = lose_frame - 1; \
      node``n.lose_ps = lose_ps; \
    end
`ifdef FULLRATE_BOARD_OFFSETS
`define BOARD_OFFSETS(n) \
    node``n.offsets_at_receiver = 1; \
    `BOARD(n, 0) `BOARD(n, 1) `BOARD(n, 2) `BOARD(n, 3) \
    `BOARD(n, 4) `BOARD(n, 5) `BOARD(n, 6) `BOARD(n, 7)
`define BOARD(n, lane) \
    dut.receiver[n].rx.lanes[lane].delay.board_ps = node``n.receiver_delay_ps(lane);
`else
`define BOARD_OFFSETS(n)
`endif
`else
`define NODE_OF(n) dut.receiver[n].rx
`define NODE_EXTRA(n)
`endif

  task automatic configure_nodes();
`define NODE(n) \
    `NODE_OF(n).link = n; \
    `NODE_OF(n).bit_ps = node_bit_ps[n]; \
    `NODE_OF(n).lead_words = node_lead[n]; \
    `NODE_OF(n).cols = grid_cols; \
    `NODE_OF(n).rows = grid_rows; \
    `NODE_OF(n).first_frame = first_frame; \
    `NODE_OF(n).frames = traffic_frames; \
    `NODE_OF(n).first_edge = traffic_edge; \
    foreach (order_link[i]) \
      if (order_link[i] == n) begin \
        `NODE_OF(n).order_frame.push_back(order_frame[i]); \
        `NODE_OF(n).order_col.push_back(order_col[i]); \
        `NODE_OF(n).order_row.push_back(order_row[i]); \
        `NODE_OF(n).order_slot.push_back(order_slot[i]); \
        `NODE_OF(n).order_pass.push_back(order_pass[i]); \
      end \
    for (int lane = 0; lane < 8; lane++) `NODE_OF(n).lane_skew[lane] = node_skew[n][lane]; \
    `NODE_EXTRA(n) \
    `NODE_OF(n).configured = 1;
    `NODE(0)
    `NODE(1)
    `NODE(2)
    `NODE(3)
  endtask

  // A node withholds the rest of a frame, end-of-frame word included, by
  // going back to wait for the next edge as soon as it has sent the packet
  // before the first one left out.
  int withheld [4] = '{0, 0, 0, 0};

`define WITHHOLD(n) \
  initial begin \
    wait (config_loaded); \
    foreach (withhold_link[i]) \
      if (withhold_link[i] == n) begin \
        wait (`NODE_OF(n).frame_index == withhold_frame[i] - 1 && `NODE_OF(n).state == 2'd2 \
              && `NODE_OF(n).packet == withhold_start[i] && `NODE_OF(n).word == 0); \
        `NODE_OF(n).frame_index++; \
        `NODE_OF(n).state = `NODE_OF(n).frame_index == `NODE_OF(n).frames \
                            ? `NODE_OF(n).state.last() : `NODE_OF(n).state.first(); \
        withheld[n]++; \
        $display("[%0t] link %0d withholds frame %0d from packet %0d: the first %0d passes of its last tiles sent, no end of frame", \
                 $time, n, (first_frame + withhold_frame[i] - 1) % 256, withhold_start[i], \
                 withhold_kept[i]); \
      end \
  end

  `WITHHOLD(0)
  `WITHHOLD(1)
  `WITHHOLD(2)
  `WITHHOLD(3)

  // CRC-32 of the displayed pixels, six bytes each, low byte first
  logic [31:0] crc_table [256];

  initial
    for (int b = 0; b < 256; b++) begin
      logic [31:0] c;
      c = 32'(b);
      for (int k = 0; k < 8; k++)
        c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
      crc_table[b] = c;
    end

  function automatic logic [31:0] crc_pixel(input logic [31:0] crc, input logic [47:0] pixel);
    for (int b = 0; b < 6; b++)
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ pixel[8*b +: 8])];
    return crc;
  endfunction

  // the frame CRC of the video unit: the 30 color bits, bit 0 first
  function automatic logic [31:0] crc_color(input logic [31:0] crc, input logic [29:0] color);
    for (int b = 0; b < 30; b++)
      crc = (crc[0] ^ color[b]) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // video capture
  logic [31:0] frame_crc = '1;
  logic [31:0] color_crc = '1;
  int          report_checks = 0;
  int          last_report = -1;
  int          frame_pixels = 0;
  bit          frame_blank = 1;
  int          shown [$];
  int          displays [$];
  int          last_shown = -1;
  int          frames_captured = 0;
  int          blank_frames = 0;
  int          repeats_in_run = 0;
  bit          in_frame = 0;
  real         first_display_ns = -1.0;
  longint      first_display_reads = 0;
  real         last_boundary_ns = 0.0;
  longint      last_boundary_reads = 0;

  // The video unit's report of the frame that just ended, read inside the
  // design: it must match the colors at the pins, and the model's CRC of the
  // frame it names when that frame was displayed.
  task automatic check_report(input int number);
    logic [31:0] pins = ~color_crc;
    int          count = int'(dut.video.frame_crc_sequence);
    checks++;
    report_checks++;
    if (!dut.video.frame_crc_valid || dut.video.frame_crc !== pins ||
        (last_report >= 0 && count != last_report + 1) ||
        dut.video.frame_crc_displayed !== (number >= 0) ||
        (number >= 0 && (dut.video.frame_crc_number !== 8'(number) ||
                         dut.video.frame_crc !== expected_color_crc[number]))) begin
      $display("FAIL: frame CRC report %0d: valid %b, CRC %08h, frame %0d, displayed %b, count %0d; pins %08h, frame %0d, model %08h, last count %0d",
               frames_captured, dut.video.frame_crc_valid, dut.video.frame_crc,
               dut.video.frame_crc_number, dut.video.frame_crc_displayed, count, pins, number,
               number >= 0 ? expected_color_crc[number] : 32'h0, last_report);
      failures++;
    end
    last_report = count;
  endtask

  task automatic close_frame();
    logic [31:0] crc = ~frame_crc;
    int number = -1;
    // A blank frame cut short by the genlock's first lock is reported too,
    // so its count is taken without a check.
    if (frame_blank && last_shown < 0) begin
      blank_frames++;
      if (frame_pixels == h_active * v_active) check_report(-1);
      else if (dut.video.frame_crc_valid) last_report = int'(dut.video.frame_crc_sequence);
      return;
    end
    checks++;
    if (frame_pixels != h_active * v_active) begin
      $display("FAIL: displayed frame %0d has %0d pixels, expected %0d", frames_captured,
               frame_pixels, h_active * v_active);
      failures++;
      return;
    end
    foreach (expected_crc[n]) if (expected_crc[n] == crc) number = n;
    if (number < 0) begin
      $display("FAIL: displayed frame %0d has CRC %08h, which no complete frame of the model has",
               frames_captured, crc);
      failures++;
      return;
    end
    check_report(number);
    if (displays.size() == 0) begin
      first_display_ns = last_boundary_ns;
      first_display_reads = last_boundary_reads;
    end
    displays.push_back(number);
    if (number == last_shown) begin
      $display("[%0t] frame %0d displayed again", $time, number);
    end else begin
      shown.push_back(number);
      $display("[%0t] displayed frame %0d, CRC %08h", $time, number, crc);
    end
    last_shown = number;
  endtask

  always @(posedge vid_clk) begin
    if (vid_vs && in_frame) begin
      if (frame_pixels != 0) close_frame();
      frames_captured++;
      last_boundary_ns = $realtime;
      last_boundary_reads = read_words_total();
      frame_crc = '1;
      color_crc = '1;
      frame_pixels = 0;
      frame_blank = 1;
      in_frame = 0;
    end else if (!vid_vs) begin
      in_frame = 1;
    end
    if (vid_de) begin
      logic [47:0] pixel;
      pixel = {2'b00, vid_depth, vid_blue, vid_green, vid_red};
      frame_crc = crc_pixel(frame_crc, pixel);
      color_crc = crc_color(color_crc, pixel[29:0]);
      frame_pixels++;
      if (pixel != 48'h0) frame_blank = 0;
    end
  end

  // figures: accepted passes, frame-store words, chip-select time
  longint accepted [4];
  longint write_words [3], read_words [3], busy_clocks [3];
  longint memory_clocks = 0;
  longint resolve_waits [4];

  initial begin
    foreach (accepted[i]) accepted[i] = 0;
    foreach (resolve_waits[i]) resolve_waits[i] = 0;
    foreach (write_words[i]) begin
      write_words[i] = 0;
      read_words[i] = 0;
      busy_clocks[i] = 0;
    end
  end

  int frames_complete = 0, frames_late = 0, crc_errors = 0, framing_errors = 0, overflows = 0;

  always @(posedge dut.clk_core) begin
    if (dut.ev_frame_complete) frames_complete++;
    if (dut.ev_frame_late) frames_late++;
    crc_errors += $countones(dut.ev_crc_error);
    framing_errors += $countones(dut.ev_framing_error);
    overflows += $countones(dut.ev_overflow);
  end

  always @(posedge dut.clk_core)
    for (int link = 0; link < 4; link++) begin
      if (dut.ev_accepted[link]) accepted[link]++;
      if (dut.alloc_request[link] && !dut.alloc_grant[link]) resolve_waits[link]++;
    end

  // Pool wait of each resolve path, from its request to its grant: the
  // clocks, the grants to other paths after the first clock, and the clocks
  // in which a buffer was free. The free map is read inside the writer.
  bit     pool_waiting [4];
  int     period_pool_most [4], period_fill [4], period_slot_most [4];
  int     pool_clocks [4], pool_others [4], pool_free [4];
  int     pool_most_clocks [4], pool_most_others [4], pool_most_free [4];
  longint pool_empty_clocks [4];
  longint pool_period [4], pool_most_period [4];
  int     pool_breaks = 0;

  initial
    for (int path = 0; path < 4; path++) begin
      pool_waiting[path] = 0;
      pool_most_clocks[path] = 0;
      pool_most_others[path] = 0;
      pool_most_free[path] = 0;
      pool_empty_clocks[path] = 0;
      pool_period[path] = 0;
      pool_most_period[path] = 0;
    end

  always @(posedge dut.clk_core)
    for (int path = 0; path < 4; path++) begin
      int others;
      others = 0;
      for (int other = 0; other < 4; other++)
        if (other != path && dut.alloc_grant[other]) others++;
      if (dut.alloc_request[path] && !dut.alloc_grant[path]) begin
        if (!pool_waiting[path]) begin
          pool_waiting[path] = 1;
          pool_clocks[path] = 0;
          pool_others[path] = 0;
          pool_free[path] = 0;
        end else begin
          pool_others[path] += others;
        end
        pool_clocks[path]++;
        pool_period[path]++;
        if (dut.writer.buffer_free != '0) pool_free[path]++;
        else pool_empty_clocks[path]++;
      end else if (pool_waiting[path]) begin
        pool_waiting[path] = 0;
        pool_others[path] += others;
        if (pool_clocks[path] > pool_most_clocks[path]) pool_most_clocks[path] = pool_clocks[path];
        if (pool_clocks[path] > period_pool_most[path]) period_pool_most[path] = pool_clocks[path];
        if (pool_others[path] > pool_most_others[path]) pool_most_others[path] = pool_others[path];
        if (pool_free[path] > pool_most_free[path]) pool_most_free[path] = pool_free[path];
        if (pool_others[path] > other_grants_bound || pool_free[path] > free_clocks_bound) begin
          pool_breaks++;
          if (pool_breaks <= 10)
            $display("[%0t] FAIL: resolve path %0d waited %0d clocks for the pool, %0d of them with a buffer free, past %0d grants to other paths",
                     $time, path, pool_clocks[path], pool_free[path], pool_others[path]);
        end
      end
    end

  // Lane stalls of each link, as clocks and the longest run: a new tile
  // waiting for a lane slot, a closed tile waiting for its resolve path, and
  // an accepted pass waiting for the lane. The scheduler's state is read
  // inside it (6 is SLOT_WAIT).
  longint stall_total [4][3];
  int     stall_run [4][3], stall_most [4][3];

  initial
    for (int link = 0; link < 4; link++)
      for (int kind = 0; kind < 3; kind++) begin
        stall_total[link][kind] = 0;
        stall_run[link][kind] = 0;
        stall_most[link][kind] = 0;
      end

`define STALLS(n) \
  always @(posedge dut.clk_core) begin \
    bit stalled [3]; \
    stalled[0] = dut.lane_path[n].sched.state == 4'd6 && !dut.lane_path[n].sched.free_slot_found; \
    stalled[1] = dut.resolve_valid[n] && !dut.resolve_ready[n]; \
    stalled[2] = dut.lane_cmd_valid[n] && !dut.lane_cmd_ready[n]; \
    for (int kind = 0; kind < 3; kind++) \
      if (stalled[kind]) begin \
        stall_total[n][kind]++; \
        stall_run[n][kind]++; \
        if (stall_run[n][kind] > stall_most[n][kind]) stall_most[n][kind] = stall_run[n][kind]; \
        if (kind == 0 && stall_run[n][0] > period_slot_most[n]) period_slot_most[n] = stall_run[n][0]; \
      end else begin \
        stall_run[n][kind] = 0; \
      end \
  end

  `STALLS(0)
  `STALLS(1)
  `STALLS(2)
  `STALLS(3)

  // Pass-buffer fill: packets handed to the core and not yet freed
  int packets_pushed [4] = '{0, 0, 0, 0};
  int header_fill [4] = '{0, 0, 0, 0};
  int link_overflows [4] = '{0, 0, 0, 0};
  int packets_freed [4] = '{0, 0, 0, 0};
  int most_waiting [4] = '{0, 0, 0, 0};

`define FILL(n) \
  always @(posedge dut.receiver[n].rx.clk_link) \
    if (dut.receiver[n].rx.fabric.desc_push && dut.receiver[n].rx.fabric.desc_space \
        && !dut.receiver[n].rx.fabric.desc_data.eof) begin \
      packets_pushed[n]++; \
      if (packets_pushed[n] - packets_freed[n] > most_waiting[n]) \
        most_waiting[n] = packets_pushed[n] - packets_freed[n]; \
    end \
  always @(posedge dut.clk_core) \
    if (dut.receiver[n].rx.fabric.pass_control.free_taken) packets_freed[n]++; \
  always @(posedge dut.receiver[n].rx.clk_link) \
    if (dut.receiver[n].rx.fabric.packet.is_tile) begin \
      int held; \
      held = int'(dut.receiver[n].rx.fabric.packet.in_use); \
      if (held > header_fill[n]) header_fill[n] = held; \
      if (held > period_fill[n]) period_fill[n] = held; \
    end

  `FILL(0)
  `FILL(1)
  `FILL(2)
  `FILL(3)

  always @(posedge dut.clk_core)
    for (int link = 0; link < 4; link++)
      if (dut.ev_overflow[link]) link_overflows[link]++;

  // Switch point of each frame period of the traffic, against the start of
  // the first pass-3 packet of link 0's latest burst in the same frame
  int  switch_frame [$], switch_packet [$];
  real switch_offset_ns [$];

  always @(posedge dut.clk_pixel)
    if (dut.video.raster_switch && house_edges >= traffic_edge
        && house_edges < traffic_edge + traffic_frames) begin
      int  frame, packet;
      real offset;
      frame = house_edges - traffic_edge + 1;
      packet = `NODE_OF(0).burst_pass3_frame == frame - 1 ? `NODE_OF(0).burst_pass3_packet : -1;
      offset = $realtime - `NODE_OF(0).burst_pass3_ps / 1000.0;
      switch_frame.push_back(frame);
      switch_packet.push_back(packet);
      switch_offset_ns.push_back(offset);
      if (aim_packet >= 0)
        $display("[%0t] switch point of frame %0d of the run: %.3f us after the start of packet %0d of link 0",
                 $time, frame, offset / 1000.0, packet);
    end

  task automatic clear_period();
    for (int i = 0; i < 4; i++) begin
      period_pool_most[i] = 0;
      period_fill[i] = 0;
      period_slot_most[i] = 0;
    end
  endtask

  initial clear_period();

  task automatic show_period(input int frame);
    string where = "no switch point";
    foreach (switch_frame[i])
      if (switch_frame[i] == frame)
        where = $sformatf("switch point %.3f us after packet %0d of link 0", switch_offset_ns[i] / 1000.0,
                          switch_packet[i]);
    $display("[%0t] frame %0d of the run: %s; longest pool wait %0d %0d %0d %0d clocks; at most %0d %0d %0d %0d packets held at a tile header; longest lane-slot wait %0d %0d %0d %0d clocks",
             $time, frame, where, period_pool_most[0], period_pool_most[1], period_pool_most[2],
             period_pool_most[3], period_fill[0], period_fill[1], period_fill[2], period_fill[3],
             period_slot_most[0], period_slot_most[1], period_slot_most[2], period_slot_most[3]);
  endtask

  always @(posedge dut.clk_mem) begin
    memory_clocks++;
    for (int port = 0; port < 3; port++) begin
      if (dut.wr_valid[port] && dut.wr_ready[port] && !dut.wr_word[port][32]) write_words[port]++;
      if (dut.rd_data_valid[port]) read_words[port]++;
    end
    if (hr0_cs_n != 2'b11) busy_clocks[0]++;
    if (hr1_cs_n != 2'b11) busy_clocks[1]++;
    if (hr2_cs_n != 2'b11) busy_clocks[2]++;
  end

  function automatic longint read_words_total();
    return read_words[0] + read_words[1] + read_words[2];
  endfunction

  // snapshots at the first and last edge of the traffic
  real    window_ns [2];
  longint window_accepted [2][4];
  longint window_sent [2][4];
  longint window_written [2][3];
  longint window_busy [2][3];
  longint window_clocks [2];

  task automatic snapshot(input int which);
    window_ns[which] = $realtime;
    window_clocks[which] = memory_clocks;
    for (int link = 0; link < 4; link++) window_accepted[which][link] = accepted[link];
    window_sent[which][0] = `NODE_OF(0).samples_sent;
    window_sent[which][1] = `NODE_OF(1).samples_sent;
    window_sent[which][2] = `NODE_OF(2).samples_sent;
    window_sent[which][3] = `NODE_OF(3).samples_sent;
    for (int port = 0; port < 3; port++) begin
      window_written[which][port] = write_words[port];
      window_busy[which][port] = busy_clocks[port];
    end
  endtask

  // genlock state at each decision and crash, with +genlock_trace
  bit genlock_trace = 0;
  initial genlock_trace = $test$plusargs("genlock_trace");

  always @(posedge dut.video.u_timing.running)
    if (genlock_trace) $display("[%0t] genlock trace: raster running", $time);

  always @(posedge dut.clk_pixel)
    if (genlock_trace && dut.video.u_genlock.measuring && dut.video.u_genlock.measure_step == 4'd8)
      $display("[%0t] genlock trace: phase %0d corrected %0d frequency %0d/16 beyond %0b within %0b good %0d locked %0b held %0b armed %0b usable %0b",
               $time, dut.video.u_genlock.phase, dut.video.u_genlock.phase_corrected,
               dut.video.u_genlock.frequency, dut.video.u_genlock.beyond_reach,
               dut.video.u_genlock.within_two, dut.video.u_genlock.good_frames,
               dut.video.u_genlock.locked, dut.video.u_genlock.held, dut.video.u_genlock.armed,
               dut.video.u_genlock.usable);

  always @(posedge dut.clk_pixel)
    if (genlock_trace && dut.video.u_genlock.crash)
      $display("[%0t] genlock trace: crash to line %0d pixel %0d", $time,
               dut.video.u_genlock.crash_line, dut.video.u_genlock.crash_pixel);

  // house sync, locked to the nodes' frame starts
  int   house_edges = 0;
  real  edge_ns [$];

  // genlock lock, sampled at every edge
  int   lock_edge_bound = 12;
  initial void'($value$plusargs("lock_edge_bound=%d", lock_edge_bound));
  int   lock_edge = 0;
  int   lock_drops = 0;
  bit   lock_before = 0;

  initial begin
    wait (config_loaded);
    #(first_edge_ps * 1ps);
    forever begin
      house_sync = 1;
      house_edges++;
      edge_ns.push_back($realtime);
      `NODE_OF(0).edges = house_edges;
      `NODE_OF(1).edges = house_edges;
      `NODE_OF(2).edges = house_edges;
      `NODE_OF(3).edges = house_edges;
      $display("[%0t] house sync edge %0d: passes accepted %0d %0d %0d %0d, links up %b, frames complete %0d, late %0d, crc errors %0d, framing errors %0d, overflows %0d, genlock %b, displaying %b frame %0d",
               $time, house_edges, accepted[0], accepted[1], accepted[2], accepted[3], dut.link_up,
               frames_complete, frames_late, crc_errors, framing_errors, overflows,
               dut.genlock_locked, dut.displaying, dut.displayed_frame);
      if (house_edges > traffic_edge && house_edges <= traffic_frames + traffic_edge)
        $display("[%0t] since edge %0d: %.3f %.3f %.3f %.3f Msamples/s, %.1f MB/s written, chip select low %.1f%% %.1f%% %.1f%%, packets waiting at most %0d %0d %0d %0d",
                 $time, traffic_edge,
                 (accepted[0] - window_accepted[0][0]) * 1024.0 / (($realtime - window_ns[0]) * 1e-3),
                 (accepted[1] - window_accepted[0][1]) * 1024.0 / (($realtime - window_ns[0]) * 1e-3),
                 (accepted[2] - window_accepted[0][2]) * 1024.0 / (($realtime - window_ns[0]) * 1e-3),
                 (accepted[3] - window_accepted[0][3]) * 1024.0 / (($realtime - window_ns[0]) * 1e-3),
                 (write_words[0] + write_words[1] + write_words[2] - window_written[0][0]
                  - window_written[0][1] - window_written[0][2]) * 4.0e3 / ($realtime - window_ns[0]),
                 100.0 * (busy_clocks[0] - window_busy[0][0]) / real'(memory_clocks - window_clocks[0]),
                 100.0 * (busy_clocks[1] - window_busy[0][1]) / real'(memory_clocks - window_clocks[0]),
                 100.0 * (busy_clocks[2] - window_busy[0][2]) / real'(memory_clocks - window_clocks[0]),
                 most_waiting[0], most_waiting[1], most_waiting[2], most_waiting[3]);
      if (house_edges > traffic_edge && house_edges <= traffic_frames + traffic_edge) begin
        $display("[%0t] pool wait in the period before edge %0d: %0d %0d %0d %0d clocks, at most %0d %0d %0d %0d clocks per tile",
                 $time, house_edges, pool_period[0], pool_period[1], pool_period[2], pool_period[3],
                 pool_most_clocks[0], pool_most_clocks[1], pool_most_clocks[2], pool_most_clocks[3]);
        show_period(house_edges - traffic_edge);
      end
      clear_period();
      for (int path = 0; path < 4; path++) begin
        if (house_edges > traffic_edge && house_edges <= traffic_frames + traffic_edge
            && pool_period[path] > pool_most_period[path])
          pool_most_period[path] = pool_period[path];
        pool_period[path] = 0;
      end
      if (dut.genlock_locked && lock_edge == 0) lock_edge = house_edges;
      if (!dut.genlock_locked && lock_before) lock_drops++;
      lock_before = dut.genlock_locked;
      if (house_edges == traffic_edge) snapshot(0);
      if (house_edges == traffic_frames + traffic_edge) snapshot(1);
      $fflush();
      #(1us);
      house_sync = 0;
      #((house_period_ps - 1000000) * 1ps);
    end
  end

  // registers
  task automatic program_registers();
    logic [31:0] id;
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
    host.reg_write(REG_CONTROL, 32'h0000_0040);
    foreach (setup_address[i]) host.reg_write(setup_address[i], setup_value[i]);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR");
    load_config();
    // a short house-sync period starts the traffic early in the profiling run
    void'($value$plusargs("house_period_ps=%d", house_period_ps));
    load_expected();
    configure_nodes();
    $display("case %s: %0d expected frames, %0d frames of traffic, %0d edges", case_dir,
             expected_crc.num(), traffic_frames, frame_count);

    #(10ns);
    reset_n = 0;
    #(200ns);
    reset_n = 1;
    #(2us);
    program_registers();
`ifdef FULLRATE_BIT_LINKS
    wait (dut.link_up == 4'hF);
    #(20us);
    read_taps(taps_first);
    show_taps("after the first training", taps_first);
`endif

    // the frame that ends at a VS is closed on the pixel clock after it
    wait (house_edges >= frame_count + 1);
    repeat (2) @(posedge vid_vs);
    repeat (2) @(posedge vid_clk);
    wrap_up();
  end

  // link state: every change of link_up, and the taps read over QSPI once all
  // links are first up and again at the end
  realtime     link_changes [4][$];
  logic [3:0]  link_up_before = 4'h0;
  logic [31:0] taps_first [4][8], taps_last [4][8];

  always @(dut.link_up)
    for (int link = 0; link < 4; link++)
      if (dut.link_up[link] !== link_up_before[link]) begin
        link_changes[link].push_back($realtime);
        if (dut.link_up[link]) $display("[%0t] link %0d up", $time, link);
        else $display("[%0t] link %0d down", $time, link);
        link_up_before[link] = dut.link_up[link];
      end

  task automatic read_taps(output logic [31:0] taps [4][8]);
    for (int link = 0; link < 4; link++)
      for (int lane = 0; lane < 8; lane++)
        host.reg_read(REG_LINK_TAP + 16'(32 * link + 4 * lane), taps[link][lane]);
  endtask

  task automatic show_taps(input string when, input logic [31:0] taps [4][8]);
    for (int link = 0; link < 4; link++)
      $display("LINK_TAP %s, link %0d: taps %0d %0d %0d %0d %0d %0d %0d %0d, widths %0d %0d %0d %0d %0d %0d %0d %0d",
               when, link, taps[link][0][6:0], taps[link][1][6:0], taps[link][2][6:0],
               taps[link][3][6:0], taps[link][4][6:0], taps[link][5][6:0], taps[link][6][6:0],
               taps[link][7][6:0], taps[link][0][15:8], taps[link][1][15:8], taps[link][2][15:8],
               taps[link][3][15:8], taps[link][4][15:8], taps[link][5][15:8], taps[link][6][15:8],
               taps[link][7][15:8]);
  endtask

  // The stopped link must go down, and come back with its held taps: up
  // within return_up_us of its clock, which a sweep could not do, and with
  // the taps it had before.
  task automatic check_links();
`ifdef FULLRATE_BIT_LINKS
    bit swept = 0;
    for (int link = 0; link < 4; link++) begin
      check(link_changes[link].size() != 0, $sformatf("link %0d never came up", link));
      if (link_changes[link].size() != 0)
        $display("link %0d first up at %.1f us", link, link_changes[link][0] / 1000.0);
    end
    read_taps(taps_last);
    show_taps("at the end", taps_last);
    for (int link = 0; link < 4; link++)
      for (int lane = 0; lane < 8; lane++)
        if (taps_last[link][lane][15:8] != 0) swept = 1;
    if (swept)
      check(taps_first == taps_last, "LINK_TAP changed between the first training and the end");
    else
      $display("LINK_TAP reports no sweep (fixed delay), so the held taps are not compared");
    if (lose_link >= 0) begin
      realtime stopped, restarted, down = -1, up = -1;
      case (lose_link)
        0: begin stopped = node0.stopped_ps; restarted = node0.restarted_ps; end
        1: begin stopped = node1.stopped_ps; restarted = node1.restarted_ps; end
        2: begin stopped = node2.stopped_ps; restarted = node2.restarted_ps; end
        default: begin stopped = node3.stopped_ps; restarted = node3.restarted_ps; end
      endcase
      stopped /= 1000.0;
      restarted /= 1000.0;
      foreach (link_changes[lose_link][i]) begin
        if (i % 2 == 1 && down < 0 && link_changes[lose_link][i] > stopped)
          down = link_changes[lose_link][i];
        if (i % 2 == 0 && i > 0 && up < 0 && link_changes[lose_link][i] > restarted)
          up = link_changes[lose_link][i];
      end
      $display("link %0d stopped at %.1f us for %.1f us, down at %.1f us, clock back at %.1f us, up at %.1f us (%.1f us after its clock)",
               lose_link, stopped / 1000.0, lose_ps / 1.0e6, down / 1000.0, restarted / 1000.0,
               up / 1000.0, (up - restarted) / 1000.0);
      check(restarted > stopped && stopped > 0, $sformatf("link %0d never stopped", lose_link));
      check(down > 0 && down < restarted, $sformatf("link %0d did not go down while stopped", lose_link));
      check(up > 0 && up - restarted <= return_up_us * 1000.0,
            $sformatf("link %0d up %.1f us after its clock returned, bound %.0f us", lose_link,
                      (up - restarted) / 1000.0, return_up_us));
    end
`endif
  endtask

  // results
  task automatic check(input bit good, input string what);
    checks++;
    if (!good) begin
      $display("FAIL: %s", what);
      failures++;
    end
  endtask

  task automatic report_figures();
    real seconds = (window_ns[1] - window_ns[0]) * 1e-9;
    real read_seconds = (last_boundary_ns - first_display_ns) * 1e-9;
    real rate, sent_rate, written, read, busy;
    longint all_written = 0, all_read = 0;
    longint words_sent [4];
    words_sent[0] = `NODE_OF(0).words_sent;
    words_sent[1] = `NODE_OF(1).words_sent;
    words_sent[2] = `NODE_OF(2).words_sent;
    words_sent[3] = `NODE_OF(3).words_sent;
    $display("window: house-sync edges %0d to %0d, %.6f s", traffic_edge,
             traffic_frames + traffic_edge, seconds);
    for (int link = 0; link < 4; link++) begin
      // Passes a node leaves out, and a stopped node's frame, lower its target
      int  tiles = 0, planned;
      real required;
      for (int t = link; t < grid_cols * grid_rows; t += 4) tiles++;
      planned = 4 * tiles * traffic_frames;
      foreach (withhold_link[i]) if (withhold_link[i] == link) planned -= 4 * tiles - withhold_start[i];
      foreach (order_link[i])
        if (order_link[i] == link) begin
          planned++;
          if (i == 0 || order_link[i - 1] != link || order_frame[i - 1] != order_frame[i])
            planned -= 4 * tiles;
        end
      if (lose_link == link) planned -= 4 * tiles;
      required = SAMPLES_REQUIRED * planned / (4.0 * tiles * traffic_frames);
      if (planned != 4 * tiles * traffic_frames)
        $display("link %0d: %0d of %0d passes sent as planned, target %.3f Msamples/s", link,
                 planned, 4 * tiles * traffic_frames, required / 1e6);
      rate = (window_accepted[1][link] - window_accepted[0][link]) * 1024.0 / seconds;
      sent_rate = (window_sent[1][link] - window_sent[0][link]) / seconds;
      $display("link %0d: %.3f Msamples/s accepted, %.3f Msamples/s sent, %0d passes, %0d words sent, at most %0d packets waiting, %0d resolve clocks waiting for the pool",
               link, rate / 1e6, sent_rate / 1e6,
               window_accepted[1][link] - window_accepted[0][link], words_sent[link],
               most_waiting[link], resolve_waits[link]);
      check(rate >= required, $sformatf("link %0d accepts %.3f Msamples/s, below %.3f",
                                        link, rate / 1e6, required / 1e6));
      check(most_waiting[link] < pass_buffer_packets,
            $sformatf("link %0d had %0d packets waiting, the pass buffer holds %0d", link,
                      most_waiting[link], pass_buffer_packets));
    end

    // pool waits against the bound, and the lane stalls
    for (int path = 0; path < 4; path++) begin
      $display("pool, path %0d: at most %0d clocks per tile (%0d with a buffer free, %0d grants to other paths), at most %0d clocks in a frame period, %0d in all, %0d clocks with no buffer free",
               path, pool_most_clocks[path], pool_most_free[path], pool_most_others[path],
               pool_most_period[path], resolve_waits[path], pool_empty_clocks[path]);
      check(pool_most_others[path] <= other_grants_bound && pool_most_free[path] <= free_clocks_bound,
            $sformatf("resolve path %0d saw %0d grants to other paths and waited %0d clocks with a buffer free",
                      path, pool_most_others[path], pool_most_free[path]));
    end
    for (int link = 0; link < 4; link++)
      $display("lane %0d stalls: waiting for a lane slot %0d clocks (longest %0d), closed tile waiting for its resolve path %0d (longest %0d), pass waiting for the lane %0d (longest %0d), pass buffer at most %0d of %0d packets",
               link, stall_total[link][0], stall_most[link][0], stall_total[link][1],
               stall_most[link][1], stall_total[link][2], stall_most[link][2], most_waiting[link],
               pass_buffer_packets);
    check_bounds();
    for (int port = 0; port < 3; port++) begin
      written = (window_written[1][port] - window_written[0][port]) * 4.0 / seconds;
      busy = real'(window_busy[1][port] - window_busy[0][port])
             / real'(window_clocks[1] - window_clocks[0]);
      all_written += window_written[1][port] - window_written[0][port];
      $display("port %0d: %.1f MB/s written, %.1f%% of memory clocks with chip select low",
               port, written / 1e6, 100.0 * busy);
    end
    written = all_written * 4.0 / seconds;
    read = (last_boundary_reads - first_display_reads) * 4.0 / read_seconds;
    $display("frame store: %.3f MB/s written, %.3f MB/s read over %.6f s of display",
             written / 1e6, read / 1e6, read_seconds);
    // the tiles of a stopped node's frame are never written
    begin
      int  tiles = 0;
      real required = BYTES_REQUIRED;
      if (lose_link >= 0) begin
        for (int t = lose_link; t < grid_cols * grid_rows; t += 4) tiles++;
        required *= 1.0 - real'(tiles) / (grid_cols * grid_rows * traffic_frames);
        $display("frame store: %0d tiles of the stopped link not sent, target %.3f MB/s written",
                 tiles, required / 1e6);
      end
      check(written >= required, $sformatf("frame store writes %.3f MB/s, below %.3f",
                                           written / 1e6, required / 1e6));
    end
    check(read >= BYTES_REQUIRED, $sformatf("frame store reads %.3f MB/s, below 471.859", read / 1e6));
  endtask

  // The worst alignment's bounds. A bound that was not given is reported as
  // such, and fails a case that aims its switch point.
  task automatic bounded(input string what, input int value, input int bound);
    if (bound >= 0) begin
      $display("%s: %0d, bound %0d", what, value, bound);
      check(value <= bound, $sformatf("%s: %0d, above the bound of %0d", what, value, bound));
    end else if (aim_packet >= 0) begin
      check(0, $sformatf("%s: %0d, no bound given", what, value));
    end
  endtask

  task automatic check_bounds();
    int  in_window = 0, measured = 0;
    real low = 1.0e9, high = -1.0e9;
    real window_low = switch_low_us * 1000.0, window_high = switch_high_us * 1000.0;
    for (int path = 0; path < 4; path++)
      bounded($sformatf("pool, path %0d: longest wait in clocks", path), pool_most_clocks[path],
              pool_wait_bound);
    for (int link = 0; link < 4; link++) begin
      bounded($sformatf("link %0d: packets held at a tile header, at most", link), header_fill[link],
              fill_bound);
      bounded($sformatf("lane %0d: longest lane-slot wait in clocks", link), stall_most[link][0],
              slot_wait_bound);
      if (fill_bound >= 0 || aim_packet >= 0)
        check(link_overflows[link] == 0, $sformatf("link %0d dropped %0d packets", link,
                                                   link_overflows[link]));
    end
    if (aim_packet < 0) return;
    check(switch_low_us >= 0.0 && switch_high_us >= switch_low_us,
          $sformatf("switch point window %.3f to %.3f us", switch_low_us, switch_high_us));
    for (int frame = 1; frame <= traffic_frames; frame++) begin
      int  found = 0;
      real offset = 0.0;
      int  packet = -1;
      foreach (switch_frame[i])
        if (switch_frame[i] == frame) begin
          found++;
          offset = switch_offset_ns[i];
          packet = switch_packet[i];
        end
      if (found == 1 && packet == aim_packet) begin
        measured++;
        if (offset < low) low = offset;
        if (offset > high) high = offset;
        if (offset >= window_low && offset <= window_high) in_window++;
      end
      check(found == 1 && packet == aim_packet && offset >= window_low && offset <= window_high,
            $sformatf("frame %0d of the run: %0d switch points, the last %.3f us after the start of packet %0d of link 0, aimed %.3f us after packet %0d within %.3f to %.3f us",
                      frame, found, offset / 1000.0, packet, aim_ns / 1000.0, aim_packet,
                      switch_low_us, switch_high_us));
    end
    $display("switch point: %0d of %0d frames within %.3f to %.3f us after the start of packet %0d of link 0 (aimed at %.3f us), measured %.3f to %.3f us",
             in_window, traffic_frames, switch_low_us, switch_high_us, aim_packet,
             aim_ns / 1000.0, measured > 0 ? low / 1000.0 : 0.0, measured > 0 ? high / 1000.0 : 0.0);
  endtask

  task automatic wrap_up();
    logic [31:0] value;
    int memory_errors;
    int first_repeat = -1;

    // every frame of the model shown, in order, each for one period
    check(shown.size() != 0, "no frame was shown");
    check(shown == must_show, $sformatf("frames shown %p, the model shows %p", shown, must_show));
    for (int i = 1; i < displays.size(); i++)
      if (displays[i] == displays[i - 1] && (must_show.size() == 0 || displays[i] != must_show[$])) begin
        repeats_in_run++;
        if (first_repeat < 0) first_repeat = displays[i];
      end
    check(repeats_in_run == expected_repeats,
          $sformatf("%0d frames repeated before the last frame, the first %0d; the model repeats %0d",
                    repeats_in_run, first_repeat, expected_repeats));
    for (int link = 0; link < 4; link++) begin
      int planned = 0;
      foreach (withhold_link[i]) if (withhold_link[i] == link) planned++;
      if (planned != 0)
        check(withheld[link] == planned, $sformatf("link %0d withheld %0d frames of %0d planned",
                                                   link, withheld[link], planned));
    end
    check_links();

    foreach (counter_address[i]) begin
      host.reg_read(counter_address[i], value);
      check(value === counter_value[i], $sformatf("counter at %04h reads %0d, expected %0d",
                                                  counter_address[i], value, counter_value[i]));
    end

    check(report_checks >= displays.size() && displays.size() > 0,
          $sformatf("%0d frame CRC reports checked for %0d displayed frames", report_checks, displays.size()));

    // Lock is due ten frames after the first edge. A run shorter than that
    // cannot show the bound, and says so.
    if (house_edges >= lock_edge_bound)
      check(lock_edge != 0 && lock_edge <= lock_edge_bound,
            $sformatf("genlock locked at edge %0d, due by edge %0d", lock_edge, lock_edge_bound));
    else
      $display("genlock lock bound not checked: the run ends at edge %0d, before edge %0d",
               house_edges, lock_edge_bound);
    check(lock_drops == 0, $sformatf("genlock lost lock %0d times after edge %0d", lock_drops, lock_edge));

    memory_errors = hr00.errors + hr01.errors + hr10.errors + hr11.errors + hr20.errors + hr21.errors;
    check(memory_errors == 0, $sformatf("%0d HyperRAM protocol errors", memory_errors));

    report_figures();
    $display("displayed frames: %0d, blank before the first: %0d, shown: %p", displays.size(),
             blank_frames, shown);
    $display("frame CRC reports checked: %0d", report_checks);
    $display("genlock locked at edge %0d, lost %0d times", lock_edge, lock_drops);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "full-rate testbench failed");
    $finish;
  endtask

  // progress, and an early stop for timing the simulator (+stop_ms)
  initial begin
    int stop_ms = 0;
    void'($value$plusargs("stop_ms=%d", stop_ms));
    for (int ms = 1; ; ms++) begin
      #(1ms);
      $display("[%0t] %0d ms simulated", $time, ms);
      $fflush();
      if (ms == stop_ms) $finish;
    end
  end

  // watchdog
  initial begin
    wait (config_loaded);
    #((first_edge_ps + (frame_count + 6) * house_period_ps + 10000000) * 1ps);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "watchdog");
  end

endmodule
