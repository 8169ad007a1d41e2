// Checks read from the case's checks.txt, included in tb_top

  // checks.txt
  typedef struct {
    int          edge_number;
    longint      delay_ps;
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    string       name;
    byte         kind;          // "r" read, "t" taps, "s" taps again unchanged
    int          link;
    logic [15:0][15:0] model;   // centre and width of lanes 0 to 7 from the model
  } read_check_t;

  read_check_t read_checks [$];
  read_check_t final_checks [$];
  int          resume_links [$];
  int          resume_frames [$];
  bit          latency_on = 0;
  int          phase_from = 0;
  int          phase_tolerance = 0;
  bit          phase_skip [int];
  int          period_from = 0;
  int          period_clocks = 0;
  int          house_gap_from = 0;
  int          house_gap_to = 0;
  longint      house_shift_ps [int];
  bit          house_none = 0;
  int          replay_links [$];

  localparam real PIXEL_NS = 1000.0 / 108.0;

  task automatic load_checks();
    int file, a, b, c;
    string line, kind, name;
    longint p;
    read_check_t check;
    file = $fopen({case_dir, "/checks.txt"}, "r");
    if (file == 0) return;
    forever begin
      line = next_line(file);
      if (line == "") break;
      void'($sscanf(line, "%s", kind));
      case (kind)
        "read", "final": begin
          if (kind == "read") begin
            if ($sscanf(line, "read %d %d %h %h %h %s", check.edge_number, check.delay_ps, a, b, c,
                        check.name) != 6)
              $fatal(1, "bad checks line: %s", line);
          end else if ($sscanf(line, "final %h %h %h %s", a, b, c, check.name) != 4) begin
            $fatal(1, "bad checks line: %s", line);
          end
          check.address = a[15:0];
          check.mask = b;
          check.value = c;
          check.kind = "r";
          if (kind == "read") read_checks.push_back(check);
          else final_checks.push_back(check);
        end
        "resume": begin
          if ($sscanf(line, "resume %d %d", a, b) != 2) $fatal(1, "bad checks line: %s", line);
          resume_links.push_back(a);
          resume_frames.push_back(b);
        end
        "latency": latency_on = 1;
        "phase":
          if ($sscanf(line, "phase %d %d", phase_from, phase_tolerance) != 2)
            $fatal(1, "bad checks line: %s", line);
        "phase_skip": begin
          int number = -1;
          for (int i = 10; i <= line.len(); i++) begin
            byte character = i < line.len() ? line[i] : 8'd32;
            if (character >= 8'd48 && character <= 8'd57) begin
              number = (number < 0 ? 0 : 10 * number) + int'(character - 8'd48);
            end else if (number >= 0) begin
              phase_skip[number] = 1;
              number = -1;
            end
          end
        end
        "period":
          if ($sscanf(line, "period %d %d", period_from, period_clocks) != 2)
            $fatal(1, "bad checks line: %s", line);
        "house_gap":
          if ($sscanf(line, "house_gap %d %d", house_gap_from, house_gap_to) != 2)
            $fatal(1, "bad checks line: %s", line);
        "house_shift": begin
          if ($sscanf(line, "house_shift %d %d", a, p) != 2 || p < 0)
            $fatal(1, "bad checks line: %s", line);
          house_shift_ps[a] = p;
        end
        "house_none": house_none = 1;
        "skew": begin
          if ($sscanf(line, "skew %d %d %d", a, b, c) != 3) $fatal(1, "bad checks line: %s", line);
          case (a)
            0: node0.set_skew(b, c);
            1: node1.set_skew(b, c);
            2: node2.set_skew(b, c);
            default: node3.set_skew(b, c);
          endcase
        end
        "replay_at_loss": begin
          if ($sscanf(line, "replay_at_loss %d", a) != 1) $fatal(1, "bad checks line: %s", line);
          replay_links.push_back(a);
        end
        "taps", "taps_same": begin
          int v [16];
          check = '{default: '0};
          check.kind = kind == "taps" ? "t" : "s";
          if (kind == "taps") begin
            if ($sscanf(line, "taps %d %d %d %s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                        check.edge_number, check.delay_ps, check.link, check.name, v[0], v[1], v[2], v[3],
                        v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11], v[12], v[13], v[14], v[15]) != 20)
              $fatal(1, "bad checks line: %s", line);
            for (int i = 0; i < 16; i++) check.model[i] = 16'(v[i]);
          end else if ($sscanf(line, "taps_same %d %d %d %s", check.edge_number, check.delay_ps, check.link,
                               check.name) != 4) begin
            $fatal(1, "bad checks line: %s", line);
          end
          read_checks.push_back(check);
        end
        "reskew": begin
          if ($sscanf(line, "reskew %d %d %d", a, b, c) != 3) $fatal(1, "bad checks line: %s", line);
          reskew_link.push_back(a);
          reskew_lane.push_back(b);
          reskew_ps.push_back(c);
        end
        "crc_frames": crc_frames_on = 1;
        "up_within": begin
          longint low, high;
          if ($sscanf(line, "up_within %d %d %d", a, low, high) != 3) $fatal(1, "bad checks line: %s", line);
          up_within_low[a] = low;
          up_within_high[a] = high;
        end
        "sweeps": begin
          if ($sscanf(line, "sweeps %d %d", a, b) != 2) $fatal(1, "bad checks line: %s", line);
          sweeps_expected[a] = b;
        end
        "memory_down_at": begin
          if ($sscanf(line, "memory_down_at %d %d %d", a, b, c) != 3) $fatal(1, "bad checks line: %s", line);
          memory_down_line.push_back(a);
          memory_down_first.push_back(b);
          memory_down_last.push_back(c);
          memory_down_on = 1;
        end
        default: $fatal(1, "unknown checks line: %s", line);
      endcase
    end
    $fclose(file);
    $display("checks.txt: %0d reads, %0d final reads, %0d resume checks, latency %0d, phase from %0d",
             read_checks.size(), final_checks.size(), resume_links.size(), latency_on, phase_from);
    fork
      run_read_checks();
      run_resume_checks();
      run_reskews();
    join_none
    foreach (up_within_low[link]) begin
      automatic int n = link;
      fork
        watch_link_up(n);
      join_none
    end
    if (crc_frames_on)
      fork
        read_every_frame_crc();
      join_none
    if (memory_down_on)
      fork
        watch_memory_down();
      join_none
    foreach (replay_links[i]) begin
      automatic int link = replay_links[i];
      fork
        watch_replay(link);
      join_none
    end
  endtask

  // Where a memory reset meets the raster: each fall of the video unit's
  // memory_up after it first rose must find the raster in the line and
  // pixels given for it in order, the first pixel it blanks. Falls past the
  // list take its last entry.
  bit memory_down_on = 0;
  int memory_down_line [$];
  int memory_down_first [$];
  int memory_down_last [$];
  int memory_down_seen = 0;

  task automatic watch_memory_down();
`ifdef NETLIST
    $fatal(1, "the memory_up check reaches inside the RTL and has no netlist form");
`else
    wait (dut.video.memory_up === 1'b1);
    forever begin
      int v, h, n;
      @(negedge dut.video.memory_up);
      v = int'(dut.video.u_timing.v);
      h = int'(dut.video.u_timing.h);
      n = memory_down_seen < memory_down_line.size() ? memory_down_seen : memory_down_line.size() - 1;
      memory_down_seen++;
      $display("[%0t] memory_up falls at raster line %0d pixel %0d", $time, v, h);
      judge(v == memory_down_line[n] && h >= memory_down_first[n] && h <= memory_down_last[n],
            $sformatf("memory_up fell at line %0d pixel %0d, expected line %0d pixels %0d to %0d", v, h,
                      memory_down_line[n], memory_down_first[n], memory_down_last[n]));
    end
`endif
  endtask

  // The lane must still be replaying a pass of the link when the link is
  // declared down, which shows as its done pulse after link_up falls.
  int replay_pending = 0;

  task automatic watch_replay(input int link);
`ifdef NETLIST
    $fatal(1, "the replay check reaches inside the RTL and has no netlist form");
`else
    forever begin
      realtime down;
      bit      finished = 0;
      @(negedge dut.link_up[link]);
      down = $realtime;
      replay_pending++;
      repeat (2000) begin
        @(posedge dut.clk_core);
        if (dut.lane_done[link]) begin
          finished = 1;
          break;
        end
      end
      replay_pending--;
      $display("[%0t] link %0d down, lane %s", $time, link,
               finished ? $sformatf("finished a pass %0.2f us later", ($realtime - down) / 1000.0)
                        : "finished no pass within 2000 core clocks");
      judge(finished, $sformatf("link %0d went down while its lane was idle", link));
    end
`endif
  endtask

  function automatic bit house_free_run();
    return house_none;
  endfunction

  // house sync pin, late or left out as the case asks
  realtime pulse_times [$];
  int      pulse_edges [$];
  realtime edge_times [int];

  task automatic drive_house_pulse(input int number);
    longint shift = house_shift_ps.exists(number) ? house_shift_ps[number] : 0;
    edge_times[number] = $realtime;
    if (number >= house_gap_from && number < house_gap_to) return;
    fork
      begin
        #(shift * 1ps);
        house_sync = 1;
        pulse_times.push_back($realtime);
        pulse_edges.push_back(number);
        #(1us);
        house_sync = 0;
      end
    join_none
  endtask

  // without house sync the nodes follow the first pixel of each output frame
  task automatic count_frame_starts();
    forever begin
      @(first_line);
      house_edges++;
      edge_times[house_edges] = $realtime;
      -> house_edge;
      $display("[%0t] frame start taken as edge %0d", $time, house_edges);
      $fflush();
    end
  endtask

  // first pixel of every output frame at the pins
  realtime first_line_time = 0;
  realtime first_line_times [$];
  bit      line_pending = 0;
  event    first_line;

  always @(posedge vid_clk) begin
    if (vid_vs) begin
      line_pending = 1;
    end else if (vid_de && line_pending) begin
      line_pending = 0;
      first_line_time = $realtime;
      first_line_times.push_back($realtime);
      -> first_line;
    end
  end

  // house-sync edge nearest to the first pixel of the frame, 0 when none is near
  function automatic int frame_edge();
    int best = 0;
    foreach (edge_times[k])
      if ((edge_times[k] - first_line_time) ** 2 < (0.25 * real'(house_period_ps) / 1000.0) ** 2)
        best = k;
    return best;
  endfunction

  realtime host_accesses [$];
  always @(negedge qspi_cs_n) host_accesses.push_back($realtime);

  function automatic bit node_stopped(input int link);
    case (link)
      0: return node0.stopped;
      1: return node1.stopped;
      2: return node2.stopped;
      default: return node3.stopped;
    endcase
  endfunction

  function automatic real eof_ps(input int link, input int frame);
    case (link)
      0: return node0.eof_ps[frame];
      1: return node1.eof_ps[frame];
      2: return node2.eof_ps[frame];
      default: return node3.eof_ps[frame];
    endcase
  endfunction

  function automatic void judge(input bit good, input string message);
    checks++;
    if (!good) begin
      $display("FAIL: %s", message);
      failures++;
    end
  endfunction

  // register reads during the run
  task automatic run_read_checks();
    foreach (read_checks[i]) begin
      read_check_t check = read_checks[i];
      logic [31:0] value;
      wait (house_edges >= check.edge_number);
      #(check.delay_ps * 1ps);
      wait (qspi_cs_n === 1'b1);
      if (check.kind != "r") begin
        check_taps(check);
        continue;
      end
      host_lock();
      host.reg_read(check.address, value);
      host_unlock();
      $display("[%0t] %s: register %04h reads %08h", $time, check.name, check.address, value);
      judge((value & check.mask) === check.value,
            $sformatf("%s: register %04h & %08h reads %08h, expected %08h", check.name, check.address,
                      check.mask, value & check.mask, check.value));
    end
  endtask

  // Eye of a lane as the testbench's models make it: the node changes data
  // at the start of a bit and its clock edge comes half a bit later, plus its
  // clock delay, the DELAYF model adds 25 ps per tap, and the IDDR71B model
  // samples wrong when data move within its setup or hold time of an edge.
  // The sweep takes the first passing run after the first failing tap.
  // defaults of the models, or the plusargs that change them in every instance
  int TAP_PS = 25;
  int IDDR_SETUP_PS = 100;
  int IDDR_HOLD_PS = 100;

  initial begin
    void'($value$plusargs("DELAYF_TAP_PS=%d", TAP_PS));
    void'($value$plusargs("IDDR71B_SETUP_PS=%d", IDDR_SETUP_PS));
    void'($value$plusargs("IDDR71B_HOLD_PS=%d", IDDR_HOLD_PS));
  end
  // a tap at either end of a run may go either way, as a data edge lands
  // exactly on the end of the setup or hold time
  localparam int CENTRE_TOLERANCE = 1;
  localparam int WIDTH_TOLERANCE = 2;

  function automatic void eye_centre(input int skew_ps, input int bit_ps, output int centre, output int width);
    bit passes [128];
    int first_fail = -1, start = -1, stop = 0;
    for (int t = 0; t < 128; t++) begin
      int phase = (skew_ps + t * TAP_PS - bit_ps / 2) % bit_ps;
      if (phase < 0) phase += bit_ps;
      passes[t] = phase >= IDDR_HOLD_PS && phase <= bit_ps - IDDR_SETUP_PS;
    end
    centre = -1;
    width = 0;
    for (int t = 0; t < 128 && first_fail < 0; t++) if (!passes[t]) first_fail = t;
    if (first_fail < 0) return;
    for (int t = first_fail + 1; t < 128 && start < 0; t++) if (passes[t]) start = t;
    if (start < 0) begin
      if (first_fail == 0) return;
      start = 0;
      stop = first_fail - 1;
    end else begin
      stop = start;
      while (stop + 1 < 128 && passes[stop + 1]) stop++;
    end
    centre = (start + stop) >> 1;
    width = stop - start + 1;
  endfunction

  // lane offset against the node's forwarded clock
  function automatic int node_skew(input int link, input int lane);
    case (link)
      0: return node0.skew_ps[lane] - node0.clock_ps;
      1: return node1.skew_ps[lane] - node1.clock_ps;
      2: return node2.skew_ps[lane] - node2.clock_ps;
      default: return node3.skew_ps[lane] - node3.clock_ps;
    endcase
  endfunction

  function automatic int distance(input int a, input int b);
    return a > b ? a - b : b - a;
  endfunction

  // LINK_TAP of every lane of a link against the eye of the node's offsets
  logic [31:0] taps_read [string][8];

  task automatic check_taps(input read_check_t check);
    logic [31:0] value;
    int          centre, width;
    for (int lane = 0; lane < 8; lane++) begin
      host_lock();
      host.reg_read(16'h0300 + 16'(32 * check.link + 4 * lane), value);
      host_unlock();
      eye_centre(node_skew(check.link, lane), NODE_BIT_PS[check.link], centre, width);
      $display("[%0t] %s: link %0d lane %0d skew %0d ps: LINK_TAP %08h, tap %0d width %0d, eye centre %0d width %0d",
               $time, check.name, check.link, lane, node_skew(check.link, lane), value, value[6:0], value[15:8],
               centre, width);
      judge(value[31:16] == 16'h0 && value[7] == 1'b0,
            $sformatf("%s: LINK_TAP of link %0d lane %0d reads %08h, bits that must be 0 are set", check.name,
                      check.link, lane, value));
      if (check.kind == "t") begin
        judge(centre == int'(check.model[2 * lane]) && width == int'(check.model[2 * lane + 1]),
              $sformatf("%s: link %0d lane %0d eye centre %0d width %0d, the model has %0d and %0d", check.name,
                        check.link, lane, centre, width, check.model[2 * lane], check.model[2 * lane + 1]));
        judge(centre >= 0 && distance(int'(value[6:0]), centre) <= CENTRE_TOLERANCE
              && distance(int'(value[15:8]), width) <= WIDTH_TOLERANCE,
              $sformatf("%s: link %0d lane %0d at tap %0d width %0d, eye centre %0d width %0d", check.name,
                        check.link, lane, value[6:0], value[15:8], centre, width));
        taps_read[check.name][lane] = value;
      end else begin
        judge(taps_read.exists(check.name) && taps_read[check.name][lane] === value,
              $sformatf("%s: link %0d lane %0d LINK_TAP %08h, earlier %08h", check.name, check.link, lane, value,
                        taps_read.exists(check.name) ? taps_read[check.name][lane] : 32'hx));
      end
    end
  endtask

  // Time from each return of a link's clock to its link_up, within bounds
  longint up_within_low [int];
  longint up_within_high [int];
  int     up_within_seen [int];
  int     sweeps_expected [int];

  task automatic watch_link_up(input int link);
`ifdef NETLIST
    $fatal(1, "the link-up check reaches inside the RTL and has no netlist form");
`else
    up_within_seen[link] = 0;
    forever begin
      realtime returned, up;
      wait (node_stopped(link));
      wait (!node_stopped(link));
      returned = $realtime;
      wait (dut.link_up[link] === 1'b1);
      up = $realtime - returned;
      up_within_seen[link]++;
      $display("[%0t] link %0d up %0.1f us after its clock returned", $time, link, up / 1000.0);
      judge(up * 1000.0 >= real'(up_within_low[link]) && up * 1000.0 <= real'(up_within_high[link]),
            $sformatf("link %0d up %0.1f us after its clock returned, bounds %0.1f to %0.1f us", link, up / 1000.0,
                      real'(up_within_low[link]) / 1.0e6, real'(up_within_high[link]) / 1.0e6));
    end
`endif
  endtask

  // lane offsets of a node change while its link is stopped
  int reskew_link [$];
  int reskew_lane [$];
  int reskew_ps [$];

  task automatic run_reskews();
    for (int link = 0; link < 4; link++) begin
      automatic int n = link;
      fork
        if (n inside {reskew_link}) begin
          wait (node_stopped(n));
          foreach (reskew_link[i])
            if (reskew_link[i] == n) begin
              case (n)
                0: node0.set_skew(reskew_lane[i], reskew_ps[i]);
                1: node1.set_skew(reskew_lane[i], reskew_ps[i]);
                2: node2.set_skew(reskew_lane[i], reskew_ps[i]);
                default: node3.set_skew(reskew_lane[i], reskew_ps[i]);
              endcase
            end
          $display("[%0t] link %0d stopped, lane offsets changed", $time, n);
        end
      join_none
    end
  endtask

  // Output resumes within the given frame periods of each return of a link,
  // with no host access in between.
  int resume_pending = 0;

  task automatic watch_link(input int link, input int frames);
    forever begin
      realtime returned;
      int      count, accesses;
      wait (node_stopped(link));
      wait (!node_stopped(link));
      returned = $realtime;
      resume_pending++;
      $display("[%0t] link %0d returns", $time, link);
      do @(posedge vid_clk); while (shown_lines.size() == 0 || shown_lines[$] < returned);
      count = shown_lines.size() - 1;
      while (count > 0 && shown_lines[count - 1] > returned) count--;
      resume_pending--;
      accesses = 0;
      foreach (host_accesses[i])
        if (host_accesses[i] > returned && host_accesses[i] < shown_lines[count]) accesses++;
      begin
        real periods = (shown_lines[count] - returned) * 1000.0 / real'(house_period_ps);
        $display("[%0t] link %0d: frame %0d reaches the pins %0.2f frame periods after the return, %0d host accesses",
                 $time, link, shown[count], periods, accesses);
        judge(periods <= real'(frames),
              $sformatf("link %0d: output resumes %0.2f frame periods after its return, limit %0d",
                        link, periods, frames));
        judge(accesses == 0, $sformatf("link %0d: %0d host accesses before output resumed", link, accesses));
      end
    end
  endtask

  task automatic run_resume_checks();
    foreach (resume_links[i]) begin
      automatic int link = resume_links[i], frames = resume_frames[i];
      fork
        watch_link(link, frames);
      join_none
    end
  endtask

  // Latency of every frame shown for the first time, from the end of the last
  // packet of that frame on any link (the start of its end-of-frame word) to
  // its first pixel at the pins.
  int      latency_seen = 0;
  real     latency_worst = 0.0;
  realtime shown_lines [$];

  always @(posedge vid_clk) begin
    while (shown_lines.size() < shown.size())
      shown_lines.push_back(first_line_time);
    while (latency_on && latency_seen < shown.size()) begin
      int  frame;
      real last, now_ps;
      frame  = shown[latency_seen];
      last   = -1.0;
      now_ps = shown_lines[latency_seen] * 1000.0;
      for (int link = 0; link < 4; link++) begin
        real sent;
        sent = eof_ps(link, frame);
        if (sent < now_ps && sent > now_ps - 4.0 * real'(house_period_ps) && sent > last) last = sent;
      end
      latency_seen++;
      if (last < 0.0) begin
        $display("latency of frame %0d: no end of frame was sent for it", frame);
        judge(0, $sformatf("latency of frame %0d cannot be measured", frame));
      end else begin
        real periods;
        periods = (now_ps - last) / real'(house_period_ps);
        if (periods > latency_worst) latency_worst = periods;
        $display("[%0t] latency of frame %0d: %0.1f us, %0.4f frame periods", $time, frame,
                 (now_ps - last) / 1.0e6, periods);
        judge(periods <= 1.0, $sformatf("frame %0d reaches the pins %0.4f frame periods after its last tile",
                                        frame, periods));
      end
    end
  end

  // checks at the end of the run
  task automatic finish_checks();
    logic [31:0] value;
    foreach (final_checks[i]) begin
      host_lock();
      host.reg_read(final_checks[i].address, value);
      host_unlock();
      $display("%s: register %04h reads %08h", final_checks[i].name, final_checks[i].address, value);
      judge((value & final_checks[i].mask) === final_checks[i].value,
            $sformatf("%s: register %04h & %08h reads %08h, expected %08h", final_checks[i].name,
                      final_checks[i].address, final_checks[i].mask, value & final_checks[i].mask,
                      final_checks[i].value));
    end
    if (resume_links.size() != 0)
      judge(resume_pending == 0, $sformatf("%0d link returns without a new frame shown", resume_pending));
    foreach (up_within_low[link])
      judge(up_within_seen[link] > 0, $sformatf("link %0d never came up after a return of its clock", link));
    if (latency_on)
      $display("latency: %0d frames, worst %0.4f frame periods", latency_seen, latency_worst);
    if (memory_down_on)
      judge(memory_down_seen >= memory_down_line.size(),
            $sformatf("memory_up fell %0d times, expected %0d", memory_down_seen, memory_down_line.size()));

    // first pixel of line 0 against the house-sync pulse nearest to it
    if (phase_from > 0) begin
      real low = 1.0e9, high = -1.0e9;
      int  count = 0;
      foreach (pulse_times[i]) begin
        real best = 1.0e18;
        if (pulse_edges[i] < phase_from || phase_skip.exists(pulse_edges[i])) continue;
        foreach (first_line_times[j])
          if ((first_line_times[j] - pulse_times[i]) ** 2 < best ** 2) best = first_line_times[j] - pulse_times[i];
        best = best / PIXEL_NS;
        if (best < low) low = best;
        if (best > high) high = best;
        count++;
      end
      $display("phase of line 0 at the pins from edge %0d: %0.2f to %0.2f pixel clocks over %0d edges",
               phase_from, low, high, count);
      judge(count > 0 && low >= -real'(phase_tolerance) && high <= real'(phase_tolerance),
            $sformatf("phase of line 0 %0.2f to %0.2f pixel clocks over %0d edges, limit %0d", low, high,
                      count, phase_tolerance));
    end

    // output frame length without house sync
    if (period_from > 0) begin
      int count = 0, wrong = 0;
      for (int i = 1; i < first_line_times.size(); i++) begin
        real clocks;
        if (!edge_times.exists(period_from) || first_line_times[i - 1] < edge_times[period_from]) continue;
        clocks = (first_line_times[i] - first_line_times[i - 1]) / PIXEL_NS;
        count++;
        if (clocks < real'(period_clocks) - 0.5 || clocks > real'(period_clocks) + 0.5) begin
          wrong++;
          $display("output frame %0d lasts %0.2f pixel clocks", i, clocks);
        end
      end
      $display("output frames from edge %0d: %0d measured, %0d not %0d pixel clocks", period_from, count,
               wrong, period_clocks);
      judge(count > 0 && wrong == 0, $sformatf("%0d of %0d output frames not %0d pixel clocks long", wrong,
                                               count, period_clocks));
    end
  endtask

  // Eye sweeps seen on each link, and what the node sent during them. A
  // sweep is only valid while the node sends idle words as one run of at
  // least 70 words in every packet period of 1,116 words; the build with a
  // short window needs idle words alone.
`ifdef TB_RTL_1_0
  `define TB_NO_SWEEP
`elsif NETLIST
  `define TB_NO_SWEEP
`endif
`ifndef TB_NO_SWEEP
  localparam int IDLE_RUN_WORDS = 70;
  localparam int PACKET_PERIOD_WORDS = 1116;

  bit      sweeping [4];
  int      sweeps [4] = '{0, 0, 0, 0};
  realtime sweep_start [4];
  realtime sweep_total [4] = '{0.0, 0.0, 0.0, 0.0};
  int      sweep_traffic [4] = '{0, 0, 0, 0};
  int      sweep_rule_breaks [4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : sweep_watch
    always @(posedge dut.receiver[n].rx.clk_link) begin
      string state_name;
      bit    now_sweeping;
      state_name = dut.receiver[n].rx.fabric.sweep.state.name();
      now_sweeping = state_name == "SWEEP" || state_name.substr(0, 4) == "CHECK";
      if (now_sweeping && !sweeping[n]) begin
        sweep_start[n] = $realtime;
        sweeps[n]++;
      end else if (!now_sweeping && sweeping[n]) begin
        sweep_total[n] += $realtime - sweep_start[n];
        $display("[%0t] link %0d: sweep %0d took %0.1f us, %0d words other than idle sent meanwhile", $time, n,
                 sweeps[n], ($realtime - sweep_start[n]) / 1000.0, sweep_traffic[n]);
      end
      sweeping[n] = now_sweeping;
    end
  end

  task automatic watch_node_words(input int link);
    longint idles, last_idles = 0;
    int     run = 0, since_run = 0;
    forever begin
      case (link)
        0: begin @(node0.words_sent); idles = node0.idles_sent; end
        1: begin @(node1.words_sent); idles = node1.idles_sent; end
        2: begin @(node2.words_sent); idles = node2.idles_sent; end
        default: begin @(node3.words_sent); idles = node3.idles_sent; end
      endcase
      run = idles != last_idles ? run + 1 : 0;
      since_run = run >= IDLE_RUN_WORDS ? 0 : since_run + 1;
      last_idles = idles;
      if (sweeping[link] && run == 0) begin
        sweep_traffic[link]++;
`ifdef TB_SWEEP_WINDOW_WORDS
        if (sweep_traffic[link] == 1)
          judge(0, $sformatf("link %0d: the node sent a word other than idle during a sweep, which the short sweep window does not allow",
                             link));
`endif
      end
      if (sweeping[link] && since_run > PACKET_PERIOD_WORDS) begin
        if (sweep_rule_breaks[link] == 0)
          judge(0, $sformatf("link %0d: %0d words without a run of %0d idle words during a sweep", link, since_run,
                             IDLE_RUN_WORDS));
        sweep_rule_breaks[link]++;
      end
    end
  endtask

  initial
    for (int link = 0; link < 4; link++) begin
      automatic int n = link;
      fork
        watch_node_words(n);
      join_none
    end

  task automatic report_sweeps();
    for (int n = 0; n < 4; n++) begin
      $display("link %0d: %0d sweeps, %0.1f us sweeping, %0d words other than idle during them", n, sweeps[n],
               sweep_total[n] / 1000.0, sweep_traffic[n]);
      judge(sweeps[n] > 0, $sformatf("link %0d never swept", n));
      if (sweeps_expected.exists(n))
        judge(sweeps[n] == sweeps_expected[n], $sformatf("link %0d swept %0d times, expected %0d", n, sweeps[n],
                                                          sweeps_expected[n]));
    end
  endtask
`else
  task automatic report_sweeps();
    if (sweeps_expected.num() != 0) $fatal(1, "this build cannot count the links' sweeps");
  endtask
`endif
