// Checks read from the case's checks.txt, included in tb_top

  // checks.txt
  typedef struct {
    int          edge_number;
    longint      delay_ps;
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    string       name;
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
        default: $fatal(1, "unknown checks line: %s", line);
      endcase
    end
    $fclose(file);
    $display("checks.txt: %0d reads, %0d final reads, %0d resume checks, latency %0d, phase from %0d",
             read_checks.size(), final_checks.size(), resume_links.size(), latency_on, phase_from);
    fork
      run_read_checks();
      run_resume_checks();
    join_none
    foreach (replay_links[i]) begin
      automatic int link = replay_links[i];
      fork
        watch_replay(link);
      join_none
    end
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
      host.reg_read(check.address, value);
      $display("[%0t] %s: register %04h reads %08h", $time, check.name, check.address, value);
      judge((value & check.mask) === check.value,
            $sformatf("%s: register %04h & %08h reads %08h, expected %08h", check.name, check.address,
                      check.mask, value & check.mask, check.value));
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
      host.reg_read(final_checks[i].address, value);
      $display("%s: register %04h reads %08h", final_checks[i].name, final_checks[i].address, value);
      judge((value & final_checks[i].mask) === final_checks[i].value,
            $sformatf("%s: register %04h & %08h reads %08h, expected %08h", final_checks[i].name,
                      final_checks[i].address, final_checks[i].mask, value & final_checks[i].mask,
                      final_checks[i].value));
    end
    if (resume_links.size() != 0)
      judge(resume_pending == 0, $sformatf("%0d link returns without a new frame shown", resume_pending));
    if (latency_on)
      $display("latency: %0d frames, worst %0.4f frame periods", latency_seen, latency_worst);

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
