// Host script, domain reset probes and port checks of the reset and host cases,
// included inside tb_top

  // host script
  typedef struct {
    byte         kind;
    int          edge_number;
    longint      offset_ns;
    int          bit_index;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } script_step_t;

  script_step_t script [$];
  bit           script_done = 1;
  // port checks that must meet a transfer: core, memory, pixel, a pixel
  // reset on a handover crossing into the video unit, and one just after a
  // core reset with a frame waiting
  bit           attempts_required [5] = '{0, 0, 0, 0, 0};
  int           attempts [5] = '{0, 0, 0, 0, 0};
  bit           board_reset_requested = 0;
  int           hidden_frames [$];

  task automatic script_fail(input string message);
    $display("[%0t] FAIL: %s", $time, message);
    failures++;
  endtask

  task automatic load_script();
    int file, a, b, c, d, e, f;
    string line, kind;
    script_step_t step;
    file = $fopen({case_dir, "/host.txt"}, "r");
    // only the reset and host cases have a script
    if (file == 0) return;
    forever begin
      line = next_line(file);
      if (line == "") break;
      void'($sscanf(line, "%s", kind));
      step = '{default: '0};
      step.kind = kind[0];
      case (kind)
        "W", "B":
          if ($sscanf(line, "%s %d %d %h %h", kind, a, b, c, d) != 5) $fatal(1, "bad script line: %s", line);
          else begin step.address = c[15:0]; step.value = d; end
        "R":
          if ($sscanf(line, "%s %d %d %h %h %h", kind, a, b, c, d, e) != 6) $fatal(1, "bad script line: %s", line);
          else begin step.address = c[15:0]; step.mask = d; step.value = e; end
        "X":
          if ($sscanf(line, "%s %d %d %d %h %h %h", kind, a, b, f, c, d, e) != 7) $fatal(1, "bad script line: %s", line);
          else begin step.bit_index = f; step.address = c[15:0]; step.mask = d; step.value = e; end
        "U":
          if ($sscanf(line, "%s %d %d %h", kind, a, b, c) != 4) $fatal(1, "bad script line: %s", line);
          else step.address = c[15:0];
        "Y", "M":
          if ($sscanf(line, "%s %d %d %d %d", kind, a, b, c, d) != 5) $fatal(1, "bad script line: %s", line);
          else begin step.value = c; step.mask = d; end
        "K":
          if ($sscanf(line, "%s %d %d", kind, a, b) != 3) $fatal(1, "bad script line: %s", line);
        "Q":
          if ($sscanf(line, "%s %d %d %d", kind, a, b, c) != 4) $fatal(1, "bad script line: %s", line);
          else step.value = c;
        "Z": begin
          board_reset_requested = 1;
          continue;
        end
        "H": begin
          if ($sscanf(line, "%s %d", kind, a) != 2) $fatal(1, "bad script line: %s", line);
          hidden_frames.push_back(a);
          continue;
        end
        "A": begin
          if ($sscanf(line, "%s %d", kind, a) != 2 || a < 0 || a > 4) $fatal(1, "bad script line: %s", line);
          attempts_required[a] = 1;
          continue;
        end
        default: $fatal(1, "unknown script line: %s", line);
      endcase
      step.edge_number = a;
      step.offset_ns = b;
      script.push_back(step);
    end
    $fclose(file);
    script_done = 0;
    $display("host script: %0d steps%s", script.size(), board_reset_requested ? ", board reset at the end" : "");
  endtask

  task automatic check_read(input string what, input logic [15:0] address, input logic [31:0] got,
                            input logic [31:0] mask, input logic [31:0] want);
    checks++;
    if ((got & mask) !== (want & mask))
      script_fail($sformatf("%s of %04h reads %08h, expected %08h under mask %08h", what, address, got,
                            want, mask));
  endtask

  task automatic run_script();
    logic [31:0] value;
    real target;
    foreach (script[i]) begin
      target = (real'(first_edge_ps) + real'(script[i].edge_number - 1) * real'(house_period_ps)
                + real'(script[i].offset_ns) * 1000.0) / 1000.0;
      if ($realtime < target) #(target - $realtime);
      // a frame CRC read in progress would move the step, so the case must
      // keep its steps clear of them
      if (host_held) begin
        script_fail($sformatf("script step %0d waits for another host access", i));
        host_lock();
      end else begin
        host_held = 1;
      end
      case (script[i].kind)
        "W": begin
          shadow_write(script[i].address, script[i].value);
          host.reg_write(script[i].address, script[i].value);
        end
        "R": begin
          host.reg_read(script[i].address, value);
          check_read("read", script[i].address, value, script[i].mask, script[i].value);
        end
        "X": begin
          $display("[%0t] reset of %s", $time, domain_name(script[i].bit_index));
          if (script[i].bit_index == 4) begin
            core_reset_probe(script[i].address, value);
            check_read("read in the first clock after the core reset", script[i].address, value,
                       script[i].mask, script[i].value);
          end else begin
            host.reg_write(REG_CONTROL, 32'(1) << script[i].bit_index);
          end
        end
        "B": abort_write(script[i].address, script[i].value);
        "U": abort_read(script[i].address);
        "Y": handover_pixel_reset(script[i].value, script[i].mask);
        "M": line_memory_reset(script[i].value, script[i].mask);
        "K": core_then_pixel_reset();
        "Q": begin
          checks++;
          if (host_irq_n !== script[i].value[0])
            script_fail($sformatf("host_irq_n is %b, expected %0d", host_irq_n, script[i].value));
        end
        default: ;
      endcase
      host_unlock();
    end
    script_done = 1;
  endtask

  // Pixel reset aimed at the handover of a frame while it crosses into the
  // video unit. The CONTROL write goes out up to its last SCK edge, and that
  // edge follows the writer's report of the frame's last tile by the given
  // delay, so the reset asserts between the core's send and the pixel side's
  // take. The tile count is that of the grid, which the case keeps to tiles
  // of the frame written once each.
  realtime last_tile_time = 0;
  realtime handover_send_time = 0;
  realtime handover_take_time = 0;
  realtime reset_edge_time = 0;
  int      aimed_frame = -1;

  task automatic handover_pixel_reset(input int frame, input int delay_ps);
    aimed_frame = frame;
    aimed_tiles = 0;
    last_tile_time = 0;
    $display("[%0t] pixel reset aimed at the handover of frame %0d, %0d ps after its last tile", $time, frame,
             delay_ps);
    host.start();
    host.send(32'h38, 2);
    host.send(32'(REG_CONTROL), 4);
    host.send(32'h0000_0004, 7);
    host.drive = 4'h0;
    fork
      wait (last_tile_time > 0);
      #(2 * house_period_ps * 1ps);
    join_any
    if (last_tile_time == 0) script_fail($sformatf("frame %0d never had its last tile written", frame));
    else if ($realtime > last_tile_time + real'(delay_ps) / 1000.0)
      script_fail("the pixel reset could not follow the last tile by its delay");
    else #(last_tile_time + real'(delay_ps) / 1000.0 - $realtime);
    reset_edge_time = $realtime;
    host.sck = 1'b1;
    #(host.sck_period / 2.0);
    host.sck = 1'b0;
    host.finish();
    aimed_frame = -1;
  endtask

  // the writer reports each tile written, one clock before it tells the
  // frame manager
  int aimed_tiles = 0;

  always @(posedge dut.clk_core)
    if (aimed_frame >= 0 && last_tile_time == 0 && dut.writer.sent_done
        && dut.writer.sent_next.tile.frame == 8'(aimed_frame)) begin
      aimed_tiles++;
      if (aimed_tiles == grid_cols * grid_rows) last_tile_time = $realtime;
    end

  // a handover is crossing from the core's send to the pixel side's take
  bit handover_crossing = 0;
  int crossing_frame = -1;

  always @(posedge dut.clk_core)
    if (dut.handover_valid && dut.handover_ready) begin
      handover_crossing = 1;
      crossing_frame = dut.frames.handover_frame;
      handover_send_time = $realtime;
    end

  always @(posedge dut.clk_pixel)
    if (dut.video.handover_take && handover_crossing) begin
      handover_crossing = 0;
      handover_take_time = $realtime;
    end

  always @(posedge dut.rst_pixel_video)
    if ($time > 0) begin
      if (handover_crossing) begin
        attempts[3]++;
        $display("[%0t] pixel reset while frame %0d crosses into the video unit, %0.1f ns after its send, %0.1f ns after the last SCK edge",
                 $time, crossing_frame, $realtime - handover_send_time, $realtime - reset_edge_time);
      end else if (reset_edge_time > 0) begin
        $display("[%0t] pixel reset %0.1f ns after the last SCK edge; last tile %0.1f ns before the edge, last handover sent %0.1f ns and taken %0.1f ns before the reset",
                 $time, $realtime - reset_edge_time, reset_edge_time - last_tile_time,
                 $realtime - handover_send_time, $realtime - handover_take_time);
      end
      handover_crossing = 0;
    end

  function automatic string domain_name(input int bit_index);
    case (bit_index)
      4: return "the core";
      5: return "the memory domain";
      6: return "the pixel domain";
      default: return $sformatf("link %0d", bit_index);
    endcase
  endfunction

  // Register read timed to reach the core in the first clock after a core
  // reset. The CONTROL write and the reset leave too little time for seven SCK
  // periods at 25 MHz, so the opcode and the address go at 50 MHz. The read
  // request toggles on the edge after the last address nibble, because the
  // nibble first passes the pin's input register, so the first dummy edge
  // waits for the release.
  logic probe_armed = 0;
  logic probe_write = 0;
  int   probe_hits = 0;

  task automatic core_reset_probe(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] sampled;
    real        period;
    host.reg_write(REG_CONTROL, 32'h0000_0010);
    period = host.sck_period;
    host.set_frequency(50.0);
    host.start();
    host.send(32'hEB, 2);
    host.send(32'(address), 4);
    host.sck_period = period;
    host.driving = 1'b0;
    // the request must cross two flops before the clock in which rst_core falls
    if (dut.resets.core_chain[15] !== 1'b1 || dut.resets.core_chain[12] !== 1'b1)
      script_fail($sformatf("probe read ready too late, reset chain at %04h", dut.resets.core_chain));
    else
      do @(negedge dut.clk_core); while (dut.resets.core_chain !== 16'hE000);
    probe_armed = 1;
    host.sck = 1'b1;
    #(host.sck_period / 2.0);
    host.sck = 1'b0;
    repeat (7) host.clock_cycle(sampled);
    for (int i = 7; i >= 0; i--) begin
      host.clock_cycle(sampled);
      data[4*i +: 4] = sampled;
    end
    host.finish();
    checks++;
    if (probe_hits != 1) script_fail("the probe read did not reach the core in the first clock after the reset");
    probe_armed = 0;
    probe_hits = 0;
  endtask

  // first core clock after a reset: the registers must see the probe's access
  logic core_reset_last = 0;

  always @(negedge dut.clk_core) begin
    if (core_reset_last && !dut.rst_core_frames && probe_armed) begin
      if (dut.regs.access && dut.regs.request_write == probe_write) probe_hits++;
      $display("[%0t] core reset released, access %b in the first clock", $time, dut.regs.access);
    end
    core_reset_last <= dut.rst_core_frames;
  end

  // Core reset, then a pixel reset written to reach the core in the first
  // clock after the core reset's release, so that it asserts three core
  // clocks later while the video unit's core reset still crosses into the
  // pixel clock. A host at 25 MHz cannot follow a core reset that closely,
  // so the pixel reset write runs at 100 MHz up to its last SCK edge. Core
  // and pixel clocks come from one oscillator and meet in the same phase
  // every five core clocks, so the last edge of the core reset write waits
  // for a core clock edge LAUNCH_PHASE_NS after a pixel clock edge. That puts
  // the first pixel clock edge 7.41 ns after the release of the video unit's
  // core reset, and the pixel reset 1.85 ns before the fourth.
  localparam real LAUNCH_PHASE_NS = 5.56;
  localparam real CORE_PERIOD_NS = 1000.0 / 90.0;
  localparam real PIXEL_PERIOD_NS = 1000.0 / 108.0;

  realtime last_pixel_edge = 0;

  always @(posedge dut.clk_pixel) last_pixel_edge = $realtime;

  task automatic core_then_pixel_reset();
    real period, launch_phase, release_time, next_pixel;
    $display("[%0t] core reset, then a pixel reset in its first clock after the release", $time);
    host.start();
    host.send(32'h38, 2);
    host.send(32'(REG_CONTROL), 4);
    host.send(32'h0000_0001, 7);
    host.drive = 4'h0;
    do @(posedge dut.clk_core);
    while ($realtime - last_pixel_edge < LAUNCH_PHASE_NS - 0.5 || $realtime - last_pixel_edge > LAUNCH_PHASE_NS + 0.5);
    launch_phase = $realtime - last_pixel_edge;
    #(1.0);
    host.sck = 1'b1;
    #(host.sck_period / 2.0);
    host.sck = 1'b0;
    host.finish();

    period = host.sck_period;
    host.set_frequency(100.0);
    host.start();
    host.send(32'h38, 2);
    host.send(32'(REG_CONTROL), 4);
    host.send(32'h0000_0004, 7);
    host.drive = 4'h0;
    host.sck_period = period;
    if (dut.resets.core_chain[15] !== 1'b1 || dut.resets.core_chain[12] !== 1'b1)
      script_fail($sformatf("pixel reset write ready too late, reset chain at %04h", dut.resets.core_chain));
    else
      do @(negedge dut.clk_core); while (dut.resets.core_chain !== 16'hE000);
    release_time = $realtime + 2.5 * CORE_PERIOD_NS;
    next_pixel = last_pixel_edge;
    while (next_pixel <= release_time + 0.01) next_pixel += PIXEL_PERIOD_NS;
    $display("[%0t] launch phase %0.2f ns, first pixel clock edge %0.2f ns after the release of the core reset",
             $time, launch_phase, next_pixel - release_time);
    probe_armed = 1;
    probe_write = 1;
    host.sck = 1'b1;
    #(host.sck_period / 2.0);
    host.sck = 1'b0;
    host.finish();
    checks++;
    if (probe_hits != 1) script_fail("the pixel reset write did not reach the core in the first clock after the reset");
    probe_armed = 0;
    probe_write = 0;
    probe_hits = 0;
  endtask

  // A pixel reset with a frame waiting, from a core reset until the first
  // pixel clock edge after the video unit's core reset has left its bridge
  // into the pixel clock. The copy of the waiting frame of release 1.1 was
  // empty all that time, so such a frame went uncounted.
  realtime keep_release_time = 0;
  bit      keep_followed = 1;
  bit      waiting_seen = 0;
  realtime gap_reset_time = 0;
  realtime core_video_release_time = 0;

  always @(negedge dut.rst_core_video)
    if ($time > 0) core_video_release_time = $realtime;

  always @(negedge dut.clk_pixel) waiting_seen = dut.video.u_ownership.waiting_valid;

  always @(posedge dut.video.rst_pixel_keep)
    if ($time > 0) keep_followed = 0;

  always @(negedge dut.video.rst_pixel_keep)
    if ($time > 0) keep_release_time = $realtime;

  always @(posedge dut.clk_pixel)
    if (!keep_followed && !dut.video.rst_pixel_keep && keep_release_time > 0 && $realtime > keep_release_time) begin
      keep_followed = 1;
      if (gap_reset_time > 0) begin
        attempts[4]++;
        $display("[%0t] pixel reset with a frame waiting %0.2f ns after the video unit's core reset was released and %0.2f ns before the first pixel clock edge after its bridge",
                 $time, gap_reset_time - core_video_release_time, $realtime - gap_reset_time);
      end
      gap_reset_time = 0;
    end

  always @(posedge dut.rst_pixel_video)
    if ($time > 0 && !keep_followed && waiting_seen) gap_reset_time = $realtime;

  // Memory reset aimed at a line. The CONTROL write goes out up to its last
  // SCK edge, and that edge follows the line's first active pixel at the
  // pins, the vid_clk edge that takes it, by the given delay.
  int      line_resets = 0;
  realtime line_sck_time = 0;
  int      pin_line = -1;
  realtime pin_line_time = 0;
  logic    pin_de_last = 0;
  event    pin_line_start;

  always @(posedge vid_clk) begin
    if (vid_vs) begin
      pin_line = -1;
    end else if (vid_de && !pin_de_last) begin
      pin_line++;
      pin_line_time = $realtime;
      -> pin_line_start;
    end
    pin_de_last = vid_de;
  end

  task automatic line_memory_reset(input int line, input int delay_ps);
    int lines;
    realtime start;
    $display("[%0t] memory reset aimed %0d ps after the first active pixel of line %0d", $time, delay_ps, line);
    host.start();
    host.send(32'h38, 2);
    host.send(32'(REG_CONTROL), 4);
    host.send(32'h0000_0002, 7);
    host.drive = 4'h0;
    lines = 0;
    do begin
      @(pin_line_start);
      lines++;
    end while (pin_line != line && lines <= v_total);
    start = pin_line_time;
    if (pin_line != line) script_fail($sformatf("line %0d never reached the pins", line));
    else if ($realtime > start + real'(delay_ps) / 1000.0)
      script_fail($sformatf("the memory reset could not follow line %0d by its delay", line));
    else #(start + real'(delay_ps) / 1000.0 - $realtime);
    line_sck_time = $realtime;
    line_resets++;
    host.sck = 1'b1;
    #(host.sck_period / 2.0);
    host.sck = 1'b0;
    host.finish();

    // the cut frame's report, once the frame has closed at the pins
    fork
      begin
        logic [31:0] status, crc;
        read_frame_crc(status, crc);
      end
    join_none
  endtask

  // Where memory_up falls in the active area, the frame at the pins is zero
  // from that raster pixel on. The raster is a few clocks ahead of the pins,
  // so the frame it is in is still being captured. A pixel reset drops
  // memory_up too, but it also drops the capture.
  always @(negedge dut.video.memory_up)
    if ($time > 0 && dut.rst_pixel_video !== 1'b1 && dut.video.u_timing.active_line) begin
      int v, h;
      v = int'(dut.video.u_timing.v);
      h = int'(dut.video.u_timing.h);
      memory_cut_index = h < h_active ? v * h_active + h : (v + 1) * h_active;
      if (memory_cut_index >= h_active * v_active) memory_cut_index = -1;
      if (line_resets != 0)
        $display("[%0t] memory_up falls at raster line %0d pixel %0d, %0.2f pixel clocks after the last SCK edge",
                 $time, v, h, ($realtime - line_sck_time) / PIXEL_PERIOD_NS);
    end

  // A frame that memory_up's fall cuts: the pixels before the cut are those
  // of the frame on display, which may be one whose first showing the reset
  // blanks, and every pixel from the cut on is zero.
  int cut_frames = 0;

  task automatic check_memory_cut(input int cut, output bit handled);
    int number, zeros_broken, best, best_count;
    handled = 0;
    if (cut < 0 || captured.size() != h_active * v_active) return;
    handled = 1;
    checks++;
    zeros_broken = -1;
    for (int i = captured.size() - 1; i >= cut; i--)
      if (captured[i] !== 48'h0) zeros_broken = i;
    if (zeros_broken >= 0) begin
      script_fail($sformatf("frame %0d cut at pixel (%0d, %0d) has %012h at (%0d, %0d)", frames_captured,
                            cut % h_active, cut / h_active, captured[zeros_broken], zeros_broken % h_active,
                            zeros_broken / h_active));
      return;
    end
    number = -1;
    best = -1;
    best_count = -1;
    foreach (expected_start[n]) begin
      int same = 0;
      bit allowed = n == last_shown;
      foreach (hidden_frames[i]) if (hidden_frames[i] == n) allowed = 1;
      for (int i = 0; i < cut; i++)
        if (expected_pixels[expected_start[n] + i] === captured[i]) same++;
      if (same == cut && allowed) number = n;
      if (same > best_count) begin best = n; best_count = same; end
    end
    if (number < 0) begin
      script_fail($sformatf("frame %0d cut at pixel (%0d, %0d) matches no frame on display before the cut; closest is %0d with %0d of %0d pixels",
                            frames_captured, cut % h_active, cut / h_active, best, best_count, cut));
      for (int i = 0, n = 0; i < cut && n < 5 && best >= 0; i++)
        if (expected_pixels[expected_start[best] + i] !== captured[i]) begin
          $display("  pixel (%0d, %0d): got %012h, frame %0d has %012h", i % h_active, i / h_active, captured[i],
                   best, expected_pixels[expected_start[best] + i]);
          n++;
        end
      return;
    end
    closed_cut = number;
    cut_frames++;
    $display("[%0t] displayed frame %0d up to pixel (%0d, %0d), zero from there", $time, number,
             cut % h_active, cut / h_active);
  endtask

  // transfers cut short by chip select
  task automatic abort_write(input logic [15:0] address, input logic [31:0] value);
    host.start();
    host.send(32'h38, 2);
    host.send(32'(address), 4);
    host.send(value >> 16, 4);
    host.finish();
  endtask

  task automatic abort_read(input logic [15:0] address);
    logic [3:0] sampled;
    host.start();
    host.send(32'hEB, 2);
    host.send(32'(address), 4);
    host.driving = 1'b0;
    repeat (4) host.clock_cycle(sampled);
    host.finish();
  endtask

  // Frames that went on display after a memory reset must show zero, so
  // they are never captured whole. Then the board reset, if asked for.
  localparam string ATTEMPT_NAMES [5] = '{
    "packet committed during a core reset", "line request during a memory reset",
    "handover during a pixel reset", "pixel reset on a handover crossing into the video unit",
    "pixel reset with a frame waiting before the video unit has left a core reset"};

  task automatic script_final_checks();
    for (int k = 0; k < 5; k++) begin
      if (attempts[k] != 0 || attempts_required[k])
        $display("port check \"%s\": %0d transfers met", ATTEMPT_NAMES[k], attempts[k]);
      if (attempts_required[k]) begin
        checks++;
        if (attempts[k] == 0) script_fail($sformatf("the check \"%s\" met no transfer", ATTEMPT_NAMES[k]));
      end
    end
    if (line_resets != 0) begin
      checks++;
      if (cut_frames != line_resets)
        script_fail($sformatf("%0d frames cut by %0d memory resets aimed at lines", cut_frames, line_resets));
    end
    foreach (hidden_frames[i]) begin
      checks++;
      foreach (shown[j])
        if (shown[j] == hidden_frames[i])
          script_fail($sformatf("frame %0d was shown, but it was written before a memory reset", hidden_frames[i]));
    end
    checks++;
    $display("memory reset tree: %0d releases, %0d units each", memory_releases, MEMORY_UNITS);
    if (memory_releases == 0) script_fail("no release of the memory reset was seen");
    if (board_reset_requested) board_reset_check();
  endtask

  // Board reset after the final checks, with reads of reset values. The
  // request handshake is itself reset, so the earliest read reaches the
  // core in the third clock after the release, and we time it for that.
  task automatic board_reset_check();
    logic [31:0] value;
    logic [3:0]  sampled;
    int          clocks;
    host.start();
    host.send(32'hEB, 2);
    host.send(32'h0000_0000, 4);
    host.driving = 1'b0;
    repeat (3) host.clock_cycle(sampled);
    reset_n = 0;
    $display("[%0t] board reset in the dummy cycles of a read", $time);
    repeat (5) host.clock_cycle(sampled);
    for (int i = 7; i >= 0; i--) begin
      host.clock_cycle(sampled);
      value[4*i +: 4] = sampled;
    end
    host.finish();
    check_read("read cut by the board reset", 16'h0000, value, 32'hFFFF_FFFF, 32'hFFFF_FFFF);

    host.start();
    host.send(32'hEB, 2);
    host.send(32'h0000_0000, 4);
    host.driving = 1'b0;
    reset_n = 1;
    do @(negedge dut.clk_core); while (dut.rst_board !== 1'b0);
    #(1ns);
    host.sck = 1'b1;
    clocks = 0;
    fork
      while (!dut.regs.access) begin
        @(negedge dut.clk_core);
        clocks++;
      end
    join_none
    #(host.sck_period / 2.0);
    host.sck = 1'b0;
    repeat (7) host.clock_cycle(sampled);
    for (int i = 7; i >= 0; i--) begin
      host.clock_cycle(sampled);
      value[4*i +: 4] = sampled;
    end
    host.finish();
    check_read("read right after the board reset", 16'h0000, value, 32'hFFFF_FFFF, 32'h4441_4C4F);
    checks++;
    if (clocks != 3)
      script_fail($sformatf("the read after the board reset reached the core in clock %0d after the release", clocks));
    else
      $display("[%0t] read after the board reset reached the core in the third clock", $time);

    foreach (BOARD_RESET_VALUES[i]) begin
      host.reg_read(BOARD_RESET_VALUES[i][47:32], value);
      check_read("reset value", BOARD_RESET_VALUES[i][47:32], value, 32'hFFFF_FFFF, BOARD_RESET_VALUES[i][31:0]);
    end
  endtask

  localparam logic [47:0] BOARD_RESET_VALUES [25] = '{
    {16'h0004, 32'h0001_0100}, {16'h0008, 32'h0000_0000}, {16'h0010, 32'h0000_0000},
    {16'h0014, 32'h0000_0000}, {16'h0020, 32'h3E80_0000}, {16'h0024, 32'h3E80_0000},
    {16'h0028, 32'h3E80_0000}, {16'h002C, 32'h3E80_0000}, {16'h0030, 32'h0000_0000},
    {16'h0034, 32'h0000_2028}, {16'h0040, 32'd1688}, {16'h0044, 32'd1280},
    {16'h0048, 32'h05A0_0530}, {16'h004C, 32'd1066}, {16'h0050, 32'd1024},
    {16'h0054, 32'h0404_0401}, {16'h0058, 32'd1030}, {16'h005C, 32'h0000_0001},
    {16'h0060, 32'd256}, {16'h0064, 32'h0000_0000}, {16'h0114, 32'h0000_0000},
    {16'h0200, 32'h0000_0000}, {16'h0214, 32'h0000_0000}, {16'h0070, 32'h0000_0000},
    {16'h0074, 32'h0000_0000}
  };

  // Raster registers load at the start of vertical blanking: after a write
  // the active value must stay the old one until the raster enters line
  // V_ACTIVE, and change exactly there.
  task automatic shadow_write(input logic [15:0] address, input logic [31:0] value);
    case (address)
      REG_H_SYNC:   fork shadow_check("H_SYNC", 0, value[11:0]); join_none
      REG_V_SYNC:   fork shadow_check("V_SYNC", 1, value[11:0]); join_none
      REG_DEADLINE: fork shadow_check("DEADLINE", 2, value[11:0]); join_none
      default: ;
    endcase
  endtask

  function automatic logic [11:0] active_field(input int field);
    case (field)
      0: return dut.video.u_timing.active.hsync_start;
      1: return dut.video.u_timing.active.vsync_start;
      default: return dut.video.u_timing.active.deadline;
    endcase
  endfunction

  int pixel_resets_seen = 0;

  always @(posedge dut.rst_pixel_video) pixel_resets_seen++;

  task automatic shadow_check(input string name, input int field, input logic [11:0] value);
    logic [11:0] old_value;
    int          resets;
    old_value = active_field(field);
    // a write of the value in use changes nothing
    if (old_value == value) return;
    resets = pixel_resets_seen;
    // the write reaches the core at its last SCK edge, and crosses in a few clocks
    #(1200ns);
    checks++;
    if (active_field(field) != old_value && pixel_resets_seen == resets) begin
      script_fail($sformatf("%s took effect before vertical blanking", name));
      return;
    end
    // a pixel reset restarts the raster at line 0 with the new value
    do @(negedge dut.clk_pixel);
    while (active_field(field) == old_value || (pixel_resets_seen != resets && active_field(field) != value));
    checks++;
    if (pixel_resets_seen != resets) begin
      if (dut.video.u_timing.v != 0 || dut.video.u_timing.h != 0)
        script_fail($sformatf("%s changed to %0d at line %0d pixel %0d after a pixel reset, expected at the restart",
                              name, active_field(field), dut.video.u_timing.v, dut.video.u_timing.h));
      else
        $display("[%0t] %s took %0d at the restart after a pixel reset", $time, name, value);
    end else if (active_field(field) != value || dut.video.u_timing.v != dut.video.u_timing.active.v_active
        || dut.video.u_timing.h != 0)
      script_fail($sformatf("%s changed to %0d at line %0d pixel %0d, expected %0d at the start of line %0d",
                            name, active_field(field), dut.video.u_timing.v, dut.video.u_timing.h, value,
                            dut.video.u_timing.active.v_active));
    else
      $display("[%0t] %s took %0d at the start of vertical blanking", $time, name, value);
  endtask

  // video after a pixel or memory reset: the frame being captured is cut, and
  // frames stay blank until the next frame is shown
  always @(posedge dut.rst_pixel_video) begin
    captured.delete();
    memory_cut_index = -1;
    in_frame = 0;
    reset_blanking = 1;
    reset_blanking_time = $realtime;
  end

  // A crash lock after a pixel reset lands a few clocks into line 0 and
  // blanks the output until the next switch point, so the frame it starts
  // is short and blank.
  always @(posedge dut.clk_pixel)
    if (dut.video.crash && last_shown >= 0) begin
      reset_blanking = 1;
      reset_blanking_time = $realtime;
      $display("[%0t] crash lock to line %0d pixel %0d", $time, dut.video.crash_line, dut.video.crash_pixel);
    end

  always @(posedge dut.memory0.rst_control) begin
    reset_blanking = 1;
    reset_blanking_time = $realtime;
    if ($time > 0)
      $display("[%0t] memory reset with chip selects %b, writer %s", $time, {hr2_cs_n, hr1_cs_n, hr0_cs_n},
               dut.writer.tile_valid ? "in a tile" : "idle");
  end

  // Ports facing a domain in reset accept nothing. Each check samples on the
  // falling edge of the clock of the side that would accept the transfer.
  int port_failures = 0;

  task automatic port_fail(input string message);
    if (port_failures < 20) $display("[%0t] FAIL: %s", $time, message);
    port_failures++;
    failures++;
  endtask

  // Host: no drive on IO while chip select is high. The tristate registers
  // in the I/O cells are set by chip select, which is high from time zero, so
  // the simulator sees no set event before the first transfer and the check
  // begins there. Their state at power-up is not simulated.
  bit qspi_started = 0;

  always @(negedge qspi_cs_n) qspi_started = 1;

  always @(qspi_cs_n, dut.qspi_io_oe)
    if (qspi_started && qspi_cs_n === 1'b1 && dut.qspi_io_oe === 1'b1)
      port_fail("QSPI IO driven with chip select high");

  // Memory: chip select high and RESET# low, write FIFOs full and line
  // requests refused. The pin registers carry no reset, so the pins are
  // checked from the second falling edge of the reset on.
  logic mem_reset_seen = 0;

  always @(negedge dut.clk_mem) begin
    if (mem_reset_seen && dut.memory0.rst_control === 1'b1
        && ({hr0_cs_n, hr1_cs_n, hr2_cs_n} !== 6'b111111 || hr0_reset_n || hr1_reset_n || hr2_reset_n))
      port_fail("HyperRAM chip select low or RESET# high during a memory reset");
    mem_reset_seen <= dut.memory0.rst_control === 1'b1;
  end

  always @(negedge dut.clk_core)
    if (dut.memory0.rst_control === 1'b1)
      for (int c = 0; c < 3; c++)
        if (dut.writer.push[c] && !dut.writer.fifo_full[c])
          port_fail($sformatf("write FIFO %0d took a word during a memory reset", c));

  always @(negedge dut.clk_pixel)
    if (dut.memory0.rst_control === 1'b1 && dut.video.request_write && !dut.video.request_full[0])
      port_fail("line request taken during a memory reset");

  // A line request is due at the switch point and where a line leaves active
  // video, whenever a frame is held for display. The line reader is itself
  // reset by the memory reset, so a request due then is counted here.
  always @(negedge dut.clk_pixel)
    if (dut.memory0.rst_control === 1'b1 && dut.video.u_ownership.displayed_valid
        && (dut.video.raster_switch
            || (dut.video.u_timing.h == dut.video.active.h_active
                && 13'(dut.video.u_timing.v) + 13'd2 < 13'(dut.video.active.v_active)))) begin
      attempts[1]++;
      $display("[%0t] line request due at line %0d during a memory reset, written %b, FIFO full %b",
               $time, dut.video.u_timing.v, dut.video.request_write, dut.video.request_full[0]);
    end

  always @(posedge dut.memory0.rst_control)
    if ($time > 0)
      $display("[%0t] memory reset at line %0d pixel %0d, frame held for display %b", $time,
               dut.video.u_timing.v, dut.video.u_timing.h, dut.video.u_ownership.displayed_valid);

  // Memory reset tree: the reset of every clk_mem unit, behind its port's
  // stage and its own branch, must fall on the edge on which the end of the
  // reset controller's chain falls, the 16th memory clock of the release.
  localparam int MEMORY_UNITS = 27;

  wire [MEMORY_UNITS-1:0] memory_unit_resets = {
    dut.memory0.rst_burst, dut.memory0.rst_write, dut.memory0.rst_read, dut.memory0.rst_calibration,
    dut.memory0.rst_control, dut.memory0.g_device[0].rst_capture, dut.memory0.g_device[1].rst_capture,
    dut.memory1.rst_burst, dut.memory1.rst_write, dut.memory1.rst_read, dut.memory1.rst_calibration,
    dut.memory1.rst_control, dut.memory1.g_device[0].rst_capture, dut.memory1.g_device[1].rst_capture,
    dut.memory2.rst_burst, dut.memory2.rst_write, dut.memory2.rst_read, dut.memory2.rst_calibration,
    dut.memory2.rst_control, dut.memory2.g_device[0].rst_capture, dut.memory2.g_device[1].rst_capture,
    dut.writer.g_fifo[0].rst_read, dut.writer.g_fifo[1].rst_read, dut.writer.g_fifo[2].rst_read,
    dut.video.g_controller[0].rst_mem_local, dut.video.g_controller[1].rst_mem_local,
    dut.video.g_controller[2].rst_mem_local
  };

  int   memory_releases = 0;
  logic memory_chain_last = 1'b1;

  always @(negedge dut.clk_mem) begin
    if (memory_unit_resets !== {MEMORY_UNITS{dut.resets.mem_chain[15]}})
      port_fail($sformatf("memory unit resets %b beside the end of the reset chain %b", memory_unit_resets,
                          dut.resets.mem_chain[15]));
    if (memory_chain_last && !dut.resets.mem_chain[15]) memory_releases++;
    memory_chain_last <= dut.resets.mem_chain[15];
  end

  // memory, first clock after the release: every controller reports not
  // ready until it has calibrated again
  logic mem_reset_last = 0;
  bit   mem_recovering = 0;

  always @(negedge dut.clk_mem) begin
    if (mem_reset_last && !dut.memory0.rst_control) begin
      mem_recovering = 1;
      $display("[%0t] memory reset released, %0d tiles waiting in the writer", $time, dut.writer.done_count);
    end
    if (mem_recovering) begin
      for (int c = 0; c < 3; c++)
        if (!dut.calibrated[c] && (dut.wr_ready[c] || dut.rd_ready[c] || dut.rd_data_valid[c]))
          port_fail($sformatf("controller %0d ready before it has calibrated", c));
      if (dut.calibrated[0] && dut.calibrated[1] && dut.calibrated[2]) begin
        mem_recovering = 0;
        $display("[%0t] memory calibrated again", $time);
      end
    end
    mem_reset_last <= dut.memory0.rst_control;
  end

  // pixel: outputs low, and the frame manager side takes no handover
  always @(negedge dut.clk_pixel)
    if (dut.rst_pixel_video === 1'b1 && (vid_de || vid_hs || vid_vs || vid_red || vid_green || vid_blue || vid_depth))
      port_fail("video outputs not low during a pixel reset");

  always @(negedge dut.clk_core)
    if (dut.rst_pixel_video === 1'b1 && dut.handover_valid && dut.handover_ready)
      port_fail("handover taken during a pixel reset");

  // A frame completes and is offered to the video unit while the reset is
  // asserted. Each offer is counted once.
  logic handover_offered = 0;

  always @(negedge dut.clk_core) begin
    if (dut.rst_pixel_video === 1'b1 && dut.handover_valid && !handover_offered) begin
      attempts[2]++;
      $display("[%0t] frame %0d offered to the video unit during a pixel reset, ready %b", $time,
               dut.frames.handover_frame, dut.handover_ready);
    end
    handover_offered <= dut.handover_valid && dut.rst_pixel_video === 1'b1;
  end

  always @(posedge dut.handover_valid)
    if (script.size() != 0 || !script_done)
      $display("[%0t] frame %0d offered to the video unit", $time, dut.frames.handover_frame);

  always @(posedge dut.rst_pixel_video)
    if ($time > 0)
      $display("[%0t] pixel reset, frame waiting %b", $time, dut.video.u_ownership.waiting_valid);

  // pixel, first clock after the release: the raster restarts at line 0,
  // so the first frame after it has every active line
  logic pixel_reset_last = 0;
  int   pixel_release_lines = -1;

  always @(negedge dut.clk_pixel) begin
    if (pixel_reset_last && !dut.rst_pixel_video) begin
      pixel_release_lines = 0;
      $display("[%0t] pixel reset released, raster running %b", $time, dut.video.u_timing.running);
    end
    pixel_reset_last <= dut.rst_pixel_video;
  end

  always @(posedge vid_de)
    if (pixel_release_lines >= 0) pixel_release_lines++;

  always @(posedge vid_vs)
    if (pixel_release_lines >= 0) begin
      checks++;
      if (pixel_release_lines != v_active)
        port_fail($sformatf("first frame after the pixel reset has %0d lines", pixel_release_lines));
      pixel_release_lines = -1;
    end

  // core: the links stop committing packets and the video side stops taking
  // handovers, each once the reset has crossed
  int     core_reset_age = 0;
  longint packet_end_time [4] = '{0, 0, 0, 0};
  bit     packet_end_report [4] = '{0, 0, 0, 0};

  always @(negedge dut.clk_core)
    core_reset_age <= dut.rst_core_frames ? core_reset_age + 1 : 0;

  always @(posedge dut.rst_core_frames)
    if ($time > 0) begin
      $display("[%0t] core reset, last packet ends on the links at %0d %0d %0d %0d", $time,
               packet_end_time[0], packet_end_time[1], packet_end_time[2], packet_end_time[3]);
      packet_end_report = '{1, 1, 1, 1};
    end

  for (genvar n = 0; n < 4; n++) begin : link_ports
    always @(negedge dut.receiver[n].rx.clk_link)
      if (core_reset_age > 4 && dut.receiver[n].rx.fabric.desc_push)
        port_fail($sformatf("link %0d committed a packet during a core reset", n));

    // A packet with a good CRC word, or an end of frame, reaches the point
    // where it would be committed. The word is counted once.
    always @(negedge dut.receiver[n].rx.clk_link)
      if (dut.receiver[n].rx.fabric.packet.in_valid
          && ((dut.receiver[n].rx.fabric.packet.state == 3'd4 && dut.receiver[n].rx.fabric.packet.is_crc
               && dut.receiver[n].rx.fabric.packet.crc_match)
              || (dut.receiver[n].rx.fabric.packet.state == 3'd0 && dut.receiver[n].rx.fabric.packet.is_eof))
          && $time != packet_end_time[n]) begin
        packet_end_time[n] = $time;
        if (packet_end_report[n] && core_reset_age == 0) begin
          $display("[%0t] link %0d ends its first packet after the core reset", $time, n);
          packet_end_report[n] = 0;
        end
        if (core_reset_age > 4) begin
          attempts[0]++;
          $display("[%0t] link %0d ended a packet during a core reset, committed %b", $time, n,
                   dut.receiver[n].rx.fabric.desc_push);
        end
      end

    // link in reset: the core sees it down
    always @(negedge dut.clk_core)
      if (dut.receiver[n].rx.fabric.rst_link && dut.link_up[n])
        port_fail($sformatf("link %0d up while its logic is in reset", n));
  end

  always @(negedge dut.clk_pixel)
    if (core_reset_age > 4 && dut.video.handover_take)
      port_fail("video took a handover during a core reset");

  // After a core reset no frame opens before the video unit's holds report,
  // and no word is ever written into the image of the buffer on display.
  // The spare region above the image takes tiles of frames a jump discarded.
  logic [1:0] frame_valid_last = '0;

  always @(negedge dut.clk_core) begin
    if (!dut.rst_core_frames && dut.frames.waiting_holds
        && ((dut.frames.frame_valid[0] && !frame_valid_last[0])
            || (dut.frames.frame_valid[1] && !frame_valid_last[1])))
      port_fail("a frame opened before the video unit reported its buffers");
    frame_valid_last <= {dut.frames.frame_valid[1], dut.frames.frame_valid[0]};
  end

  always @(negedge dut.clk_core)
    for (int c = 0; c < 3; c++)
      if (dut.writer.push[c] && dut.writer.push_word[c][32] && dut.video.u_ownership.displayed_valid
          && dut.writer.push_word[c][21:20] == dut.video.u_ownership.displayed_store
          && dut.writer.push_word[c][19:0] < 20'(1024 * 672))
        port_fail($sformatf("tile row written into buffer %0d, which is on display",
                            dut.writer.push_word[c][21:20]));
