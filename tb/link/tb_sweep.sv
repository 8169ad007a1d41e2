`timescale 1ps/1ps
// Eye sweep of the link receiver at bit level: pair offsets, tap sizes, eye widths, restarts, modes and losses
module tb_sweep;
  import daloa_pkg::*;
  import link_tb_pkg::*;

  localparam int     UI           = 1667;
  localparam longint WORD_PS      = 7 * UI;
  localparam int     WINDOW_WORDS = 1152;
  localparam int     HELD_WORDS   = 4 * WINDOW_WORDS;

  localparam int FILL_IDLE     = 0;
  localparam int FILL_CONSTANT = 1;
  localparam int FILL_RANDOM   = 2;

  // where tap 0 sits in a lane's eye
  localparam real START   = 0.0;
  localparam real MIDDLE  = 0.5;
  localparam real END     = 1.0;
  localparam real BETWEEN = -1.0;

  logic            clk_core = 1'b0;
  logic            rst_core = 1'b1;
  logic            soft_reset = 1'b0;
  logic [6:0]      delay_value = 7'd20;
  logic            link_fixed = 1'b0;
  logic            link_clk;
  logic [7:0]      link_data;
  logic            desc_valid;
  logic            desc_ready;
  descriptor_t     desc;
  logic [11:0]     pb_addr;
  logic [47:0]     pb_data;
  logic            pb_free;
  logic            link_up;
  logic            ev_crc_error;
  logic            ev_framing_error;
  logic            ev_overflow;
  logic            ev_realign;
  logic            ev_lost;
  logic            ev_eye_fail;
  logic [7:0][6:0] lane_tap;
  logic [7:0][7:0] lane_width;

  // The node starts on random words, so a scenario that wants the forwarded
  // clock before any idle word gets it from the first bit.
  link_node_tx #(
    .BIT_PS (UI),
    .FILL   (FILL_RANDOM)
  ) node (
    .link_clk  (link_clk),
    .link_data (link_data)
  );

  link_rx dut (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .soft_reset       (soft_reset),
    .delay_value      (delay_value),
    .link_fixed       (link_fixed),
    .link_clk         (link_clk),
    .link_data        (link_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .pb_addr          (pb_addr),
    .pb_data          (pb_data),
    .pb_free          (pb_free),
    .link_up          (link_up),
    .ev_crc_error     (ev_crc_error),
    .ev_framing_error (ev_framing_error),
    .ev_overflow      (ev_overflow),
    .ev_realign       (ev_realign),
    .ev_lost          (ev_lost),
    .ev_eye_fail      (ev_eye_fail),
    .lane_tap         (lane_tap),
    .lane_width       (lane_width)
  );

  link_core_bfm bfm (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc       (desc),
    .pb_addr    (pb_addr),
    .pb_data    (pb_data),
    .pb_free    (pb_free)
  );

  // 90 MHz core clock
  always #5556 clk_core = !clk_core;

  // scenario settings; tap size and sampling window are the models' plusargs
  string scenario;
  int    tap_ps = 25;
  int    setup_ps = 100;
  int    hold_ps = 100;
  int    jitter_ps = 0;
  int    clock_ps = 0;
  int    skew [8];

  // event counters
  int crc_count;
  int framing_count;
  int overflow_count;
  int realign_count;
  int lost_count;
  int eye_fail_count;

  always @(posedge clk_core) begin
    crc_count      += int'(ev_crc_error);
    framing_count  += int'(ev_framing_error);
    overflow_count += int'(ev_overflow);
    realign_count  += int'(ev_realign);
    lost_count     += int'(ev_lost);
    eye_fail_count += int'(ev_eye_fail);
  end

  // A sweep or an idle check fails only after 128 windows, so eye failures
  // come at least that far apart.
  longint eye_fail_time = -1;

  always @(posedge clk_core)
    if (ev_eye_fail) begin
      $display("%0t eye failure", $time);
      if (eye_fail_time >= 0)
        check($time - eye_fail_time >= 128 * WINDOW_WORDS * WORD_PS, "eye_fail_interval",
              $sformatf("eye failure %0d ns after the one before", ($time - eye_fail_time) / 1000));
      eye_fail_time = $time;
    end

  int     up_count;
  int     down_count;
  longint up_time;

  always @(posedge link_up) begin
    up_count++;
    up_time = $time;
  end

  always @(negedge link_up)
    down_count++;

  always @(link_up)
    $display("%0t link_up %b", $time, link_up);

  // a link restart takes the pass buffers back to slot 0
  always @(negedge link_up)
    restart_seen = 1'b1;

  // Sweep steps, seen on the delay models: a MOVE of lane 0 with more than
  // 2 us before and after it without a LOADN or MOVE is a step of the sweep,
  // since the restart sequence, the idle check and the centring step every
  // few clocks. The largest tap between two LOADNs shows the idle check.
  int     sweep_steps;
  int     sweeps_full;
  longint last_delay_event;
  longint last_loadn;
  longint sweep_loadn;
  bit     loaded;
  int     segment_max;
  int     check_max;
  int     sweep_check_max;

  always @(negedge dut.lanes[0].delay.LOADN) begin
    last_delay_event = $time;
    last_loadn       = $time;
    loaded           = 1'b1;
    check_max        = segment_max;
    segment_max      = 0;
  end

  always @(posedge dut.lanes[0].delay.MOVE) begin
    automatic longint gap = $time - last_delay_event;
    last_delay_event = $time;
    #1;
    if (model_tap(0) > segment_max)
      segment_max = model_tap(0);
    if (gap > 2_000_000)
      fork
        confirm_step($time);
      join_none
  end

  task automatic confirm_step(input longint step_time);
    #2_000_000;
    if (last_delay_event != step_time - 1)
      return;
    sweep_steps++;
    if (loaded) begin
      sweep_loadn = last_loadn;
      sweep_check_max = check_max;
      check(taps_are(1), "sweep_from_tap_0", $sformatf("first step of a sweep reached taps %s", taps_text()));
    end
    check(taps_are(model_tap(0)), "lanes_step_together", $sformatf("taps %s during a sweep", taps_text()));
    loaded = 1'b0;
    if (model_tap(0) == 127) begin
      sweeps_full++;
      $display("%0t sweep reached tap 127", $time);
    end
  endtask

  // time the edge clock last restarted, which is where the link side is released
  longint clock_started;

  always @(negedge dut.edge_sync.STOP)
    clock_started = $time;

  function automatic bit taps_are(input int value);
    for (int lane = 0; lane < 8; lane++)
      if (model_tap(lane) != value)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int model_tap(input int lane);
    case (lane)
      0: return dut.lanes[0].delay.tap;
      1: return dut.lanes[1].delay.tap;
      2: return dut.lanes[2].delay.tap;
      3: return dut.lanes[3].delay.tap;
      4: return dut.lanes[4].delay.tap;
      5: return dut.lanes[5].delay.tap;
      6: return dut.lanes[6].delay.tap;
      default: return dut.lanes[7].delay.tap;
    endcase
  endfunction

  function automatic string taps_text();
    string text = "";
    for (int lane = 0; lane < 8; lane++)
      text = {text, $sformatf("%0d ", model_tap(lane))};
    return text;
  endfunction

  // Eye model. The node launches data at the start of each bit and the clock
  // edge half a bit later plus clock_ps, and each data edge comes jitter_ps
  // late on average. The IDDR71B model misses a sample when a data edge falls
  // less than setup_ps before or hold_ps after a clock edge, so a tap fails
  // when the edge lands in that band, widened here by margin on each side.
  function automatic int edge_phase(input int lane, input int tap);
    int edge_ps = skew[lane] + jitter_ps - clock_ps - UI / 2 + tap * tap_ps;
    return ((edge_ps % UI) + UI) % UI;
  endfunction

  function automatic bit fails(input int lane, input int tap, input int margin);
    int r = edge_phase(lane, tap);
    return r < hold_ps + margin || r > UI - setup_ps - margin;
  endfunction

  // the smallest change of a lane's offset that puts its data edge at a tap
  // in the middle of the band
  function automatic int to_band(input int lane, input int tap);
    int shift = (UI + (hold_ps - setup_ps) / 2 - edge_phase(lane, tap) + UI) % UI;
    return shift > UI / 2 ? shift - UI : shift;
  endfunction

  typedef struct {
    bit ok;
    int first;
    int last;
  } run_t;

  // selection rule of the sweep on a pass map in tap order
  function automatic run_t select_run(input bit pass [128]);
    run_t run = '{1'b0, 0, 0};
    int   first_fail = -1;
    bit   any_pass = 1'b0;
    for (int t = 0; t < 128; t++) begin
      any_pass |= pass[t];
      if (!pass[t] && first_fail < 0)
        first_fail = t;
    end
    if (first_fail < 0 || !any_pass)
      return run;
    run.ok = 1'b1;
    run.first = -1;
    for (int t = first_fail + 1; t < 128; t++)
      if (pass[t]) begin
        run.first = t;
        break;
      end
    if (run.first < 0) begin
      run.first = 0;
      run.last = first_fail - 1;
    end else begin
      run.last = run.first;
      while (run.last < 127 && pass[run.last + 1])
        run.last++;
    end
    return run;
  endfunction

  function automatic run_t predict(input int lane, input int margin);
    bit pass [128];
    for (int t = 0; t < 128; t++)
      pass[t] = !fails(lane, t, margin);
    return select_run(pass);
  endfunction

  typedef struct {
    bit    ok;
    int    tap_low;
    int    tap_high;
    int    width_low;
    int    width_high;
    string text;
  } expect_t;

  // The expected result of one lane. Jitter moves each data edge by up to
  // jitter_ps either way, so a tap near an edge of the band may pass in one
  // window and fail in the next. Each edge of the chosen run therefore lies
  // between the run of the eye narrowed by the jitter and that of the eye
  // widened by it. With jitter one tap more is allowed at each edge, for a
  // tap whose edge sits within a few ps of the band, where the 16-word run
  // depends on how the jitter falls in that window. Without jitter every tap
  // is decided exactly and the run must match exactly. The narrowed and the
  // widened run must be the same run, or the scenario itself is ambiguous.
  function automatic expect_t expected(input int lane);
    expect_t result;
    run_t    narrow = predict(lane, jitter_ps);
    run_t    wide = predict(lane, -jitter_ps);
    int      slack = jitter_ps > 0 ? 1 : 0;
    int      first_low, first_high, last_low, last_high;
    result.ok = narrow.ok && wide.ok && narrow.first <= wide.last && wide.first <= narrow.last;
    first_low  = (narrow.first < wide.first ? narrow.first : wide.first) - slack;
    first_high = (narrow.first > wide.first ? narrow.first : wide.first) + slack;
    last_low   = (narrow.last < wide.last ? narrow.last : wide.last) - slack;
    last_high  = (narrow.last > wide.last ? narrow.last : wide.last) + slack;
    if (first_low < 0) first_low = 0;
    if (last_high > 127) last_high = 127;
    result.tap_low    = (first_low + last_low) >> 1;
    result.tap_high   = (first_high + last_high) >> 1;
    result.width_low  = last_low - first_high + 1;
    result.width_high = last_high - first_low + 1;
    result.text = $sformatf("run %0d..%0d to %0d..%0d, tap %0d..%0d, width %0d..%0d", narrow.first, narrow.last,
                            wide.first, wide.last, result.tap_low, result.tap_high, result.width_low,
                            result.width_high);
    return result;
  endfunction

  function automatic bit lane_matches(input int lane, input expect_t want);
    return want.ok && int'(lane_tap[lane]) >= want.tap_low && int'(lane_tap[lane]) <= want.tap_high &&
           int'(lane_width[lane]) >= want.width_low && int'(lane_width[lane]) <= want.width_high;
  endfunction

  // results read back once the link is up, against the eye model
  task automatic check_centred(input string name);
    expect_t want;
    #1_000_000;
    check(link_up, {name, "_up"}, "link down when its results were read");
    for (int lane = 0; lane < 8; lane++) begin
      want = expected(lane);
      $display("%0t %s lane %0d skew %0d: %s; read tap %0d width %0d, delay model at %0d", $time, name, lane,
               skew[lane], want.text, lane_tap[lane], lane_width[lane], model_tap(lane));
      check(want.ok, "scenario_unambiguous", $sformatf("%s lane %0d: %s", name, lane, want.text));
      check(lane_matches(lane, want) || !want.ok, "lane_centred",
            $sformatf("%s lane %0d: tap %0d width %0d, expected %s", name, lane, lane_tap[lane], lane_width[lane],
                      want.text));
      check(model_tap(lane) == int'(lane_tap[lane]), "tap_in_use",
            $sformatf("%s lane %0d: delay model at tap %0d, read back %0d", name, lane, model_tap(lane),
                      lane_tap[lane]));
    end
  endtask

  task automatic check_fixed(input int value, input string name);
    #1_000_000;
    check(link_up, {name, "_up"}, "link down when its results were read");
    for (int lane = 0; lane < 8; lane++) begin
      check(int'(lane_tap[lane]) == value && lane_width[lane] == 8'd0, "fixed_read_back",
            $sformatf("%s lane %0d: tap %0d width %0d, expected %0d and 0", name, lane, lane_tap[lane],
                      lane_width[lane], value));
      check(model_tap(lane) == value, "fixed_tap_in_use",
            $sformatf("%s lane %0d: delay model at tap %0d, expected %0d", name, lane, model_tap(lane), value));
    end
  endtask

  // Offset of a lane for a place of tap 0 in its eye: 0 puts it two taps
  // and the jitter inside the start, 1 as far inside the end, -1 in the
  // middle of the band between two eyes.
  function automatic int place(input int whole_bits, input real position);
    int low = hold_ps + jitter_ps + 2 * tap_ps;
    int high = UI - setup_ps - jitter_ps - 2 * tap_ps;
    int first_edge = position < 0.0 ? (UI + (hold_ps - setup_ps) / 2) % UI : low + int'($floor(position * (high - low)));
    return whole_bits * UI + (first_edge + UI / 2 + clock_ps - jitter_ps) % UI;
  endfunction

  task automatic apply_skews();
    int low = skew[0];
    int high = skew[0];
    node.set_jitter(jitter_ps);
    node.set_clock_delay(clock_ps);
    for (int lane = 0; lane < 8; lane++) begin
      node.set_skew(lane, skew[lane]);
      if (skew[lane] < low) low = skew[lane];
      if (skew[lane] > high) high = skew[lane];
    end
    check(high - low <= 6 * UI, "scenario_skew_within_six_bits",
          $sformatf("pair offsets span %0d ps", high - low));
  endtask

  // no delay value serves every lane, even with the jitter at its kindest
  function automatic bit one_delay_serves();
    for (int tap = 0; tap < 128; tap++) begin
      bit all_pass = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        if (fails(lane, tap, -jitter_ps))
          all_pass = 1'b0;
      if (all_pass)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // traffic
  int unsigned next_id = 1;
  int          expected_framing;
  int          expected_realign;
  int          expected_lost;
  int          expected_eye_fail;

  task automatic send_words(ref link_word_t words[$]);
    foreach (words[i])
      if (words[i].ctrl == CTRL_IDLE)
        node.send_idle(1);
      else
        node.send_word(words[i].ctrl, words[i].data);
  endtask

  task automatic wait_delivered(input int us, input string name);
    longint limit = $time + longint'(us) * 1_000_000;
    node.flush();
    while ($time < limit && !(cursor == sent.size() && !bfm.replaying && !desc_valid))
      #100_000;
    check(cursor == sent.size(), name, $sformatf("%0d of %0d entries seen", cursor, sent.size()));
  endtask

  task automatic check_counts(input string name);
    #2_000_000;
    check(crc_count == 0, "no_crc_error", $sformatf("%s: %0d CRC errors", name, crc_count));
    check(framing_count == expected_framing, "framing_error_count",
          $sformatf("%s: %0d framing errors, expected %0d", name, framing_count, expected_framing));
    check(overflow_count == 0, "overflow_count", $sformatf("%s: %0d overflows", name, overflow_count));
    check(realign_count == expected_realign, "realign_count",
          $sformatf("%s: %0d realigns, expected %0d", name, realign_count, expected_realign));
    check(lost_count == expected_lost, "lost_count",
          $sformatf("%s: %0d losses, expected %0d", name, lost_count, expected_lost));
    check(eye_fail_count == expected_eye_fail, "eye_fail_count",
          $sformatf("%s: %0d eye failures, expected %0d", name, eye_fail_count, expected_eye_fail));
    check(missing_count == 0, "nothing_missing", $sformatf("%s: %0d good packets missing", name, missing_count));
  endtask

  // packets with idle runs between them, as a node sends them
  task automatic traffic(input int packets, input string name);
    link_word_t words[$];
    for (int i = 0; i < packets; i++) begin
      packet_words(next_id, words);
      void'(add_entry(next_id++, GOOD, 8'h0));
      send_words(words);
      node.send_idle(80);
    end
    wait_delivered(40 * packets, {name, "_delivered"});
    check_counts(name);
  endtask

  task automatic wait_up(input int us, input string name);
    fork : wait_for_link
      wait (link_up);
      #(longint'(us) * 1_000_000);
    join_any
    disable wait_for_link;
    #1;
    check(link_up, name, $sformatf("link not up within %0d us", us));
  endtask

  task automatic pulse_soft_reset();
    @(negedge clk_core) soft_reset = 1'b1;
    @(negedge clk_core) soft_reset = 1'b0;
    #100_000;
  endtask

  // four words that are neither idle nor data, which the link takes as lost alignment
  task automatic bad_words();
    for (int i = 0; i < 4; i++)
      node.send_word(8'hA5, 48'h5A5A_5A5A_5A5A);
    node.send_idle(2);
    node.flush();
    expected_framing += 1;
    expected_realign += 1;
  endtask

  task automatic lose_link(input int us);
    node.stop_link(us * 1000);
    expected_lost += 1;
  endtask

  function automatic bit widths_zero();
    for (int lane = 0; lane < 8; lane++)
      if (lane_width[lane] != 8'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Pair offsets of more than a bit across the lanes, whole-bit skews up to
  // six bits and a clock path 600 ps late. Then a return with the held taps,
  // a loss of alignment, and a return with new offsets that the held taps
  // no longer lock to.
  task automatic run_skew();
    int     steps;
    int     full;
    int     whole [8] = '{6, 0, 5, 1, 5, 2, 4, 0};
    int     held [8];
    int     held_width [8];
    int     broken;
    int     downs;
    longint returned;

    jitter_ps = 20;
    clock_ps  = 600;
    for (int lane = 0; lane < 8; lane++)
      skew[lane] = whole[lane] * UI + 240 * lane;
    apply_skews();
    check(!one_delay_serves(), "scenario_needs_centring", "one delay value serves every lane");

    release_reset();
    wait_up(2500, "link_up_power");
    check(sweeps_full == 1, "one_sweep", $sformatf("%0d full sweeps at power-up", sweeps_full));
    check_centred("power");
    traffic(4, "power");

    // return with the held taps
    for (int lane = 0; lane < 8; lane++) begin
      held[lane] = int'(lane_tap[lane]);
      held_width[lane] = int'(lane_width[lane]);
    end
    steps = sweep_steps;
    lose_link(40);
    returned = $time;
    wait_up(100, "link_up_held");
    $display("%0t up %0d ns after the clock returned, with the held taps", $time, (up_time - returned) / 1000);
    check(up_time - returned < 25_000_000, "held_taps_fast",
          $sformatf("up %0d ns after the clock returned", (up_time - returned) / 1000));
    check(sweep_steps == steps, "no_sweep_held", $sformatf("%0d sweep steps", sweep_steps - steps));
    #1_000_000;
    for (int lane = 0; lane < 8; lane++)
      check(int'(lane_tap[lane]) == held[lane] && int'(lane_width[lane]) == held_width[lane] &&
            model_tap(lane) == held[lane], "held_taps_kept",
            $sformatf("lane %0d: tap %0d width %0d model %0d, held %0d width %0d", lane, lane_tap[lane],
                      lane_width[lane], model_tap(lane), held[lane], held_width[lane]));
    traffic(2, "held");

    // loss of alignment while up
    full = sweeps_full;
    downs = down_count;
    bad_words();
    #1_000_000;
    check(down_count == downs + 1, "down_on_realign", "link did not go down after four bad words");
    wait_up(2500, "link_up_realign");
    check(sweeps_full == full + 1, "sweep_on_realign", $sformatf("%0d full sweeps", sweeps_full - full));
    check_centred("realign");
    traffic(2, "realign");

    // Return with new offsets: lane 2 moves so that its held tap falls in the
    // middle of the band between eyes, and two more lanes move.
    for (int lane = 0; lane < 8; lane++)
      held[lane] = int'(lane_tap[lane]);
    full = sweeps_full;
    fork
      lose_link(40);
      begin
        wait (node.stopped);
        skew[2] += to_band(2, held[2]);
        skew[5] -= 300;
        skew[7] += 500;
        apply_skews();
      end
    join
    returned = $time;
    broken = 0;
    for (int lane = 0; lane < 8; lane++)
      if (fails(lane, held[lane], -jitter_ps))
        broken++;
    check(broken > 0, "scenario_held_taps_broken", "every held tap still locks");
    wait_up(2500, "link_up_new_offsets");
    $display("%0t sweep LOADN %0d ns after the edge clock restarted", $time, (sweep_loadn - clock_started) / 1000);
    check(sweeps_full == full + 1, "sweep_after_held_timeout", $sformatf("%0d full sweeps", sweeps_full - full));
    check(sweep_loadn - clock_started >= HELD_WORDS * WORD_PS &&
          sweep_loadn - clock_started <= HELD_WORDS * WORD_PS + 2_000_000, "held_timeout",
          $sformatf("sweep began %0d ns after the edge clock restarted, expected %0d ns and up to 2 us more",
                    (sweep_loadn - clock_started) / 1000, HELD_WORDS * WORD_PS / 1000));
    check_centred("new_offsets");
    traffic(2, "new_offsets");
  endtask

  // tap 0 at the start, middle and end of an eye and between eyes
  task automatic place_lanes(input int whole [8], input real position [8]);
    for (int lane = 0; lane < 8; lane++)
      skew[lane] = place(whole[lane], position[lane]);
    apply_skews();
  endtask

  // 22 ps taps, a soft reset in mid-sweep
  task automatic run_tap22();
    jitter_ps = 15;
    clock_ps  = 300;
    place_lanes('{0, 2, 4, 1, 5, 3, 5, 0}, '{START, MIDDLE, END, BETWEEN, START, 0.25, END, 0.75});
    release_reset();
    wait (sweep_steps == 60);
    $display("%0t soft reset at tap 60", $time);
    pulse_soft_reset();
    wait_up(2500, "link_up_after_soft_reset");
    check(sweeps_full == 1, "one_full_sweep", $sformatf("%0d full sweeps", sweeps_full));
    check_centred("tap22");
    traffic(4, "tap22");
  endtask

  // 30 ps taps without jitter, the forwarded clock lost in mid-sweep
  task automatic run_tap30();
    jitter_ps = 0;
    clock_ps  = 1200;
    place_lanes('{3, 0, 6, 2, 1, 5, 4, 0}, '{END, START, BETWEEN, MIDDLE, END, START, 0.3, 0.8});
    release_reset();
    wait (sweep_steps == 70);
    $display("%0t clock stopped at tap 70", $time);
    lose_link(40);
    wait_up(2500, "link_up_after_loss");
    check(sweeps_full == 1, "one_full_sweep", $sformatf("%0d full sweeps", sweeps_full));
    check_centred("tap30");
    traffic(4, "tap30");
  endtask

  // a 900 ps sampling window leaves a 767 ps eye, with 80 ps of jitter
  task automatic run_narrow();
    jitter_ps = 40;
    clock_ps  = 0;
    place_lanes('{1, 0, 5, 2, 6, 3, 4, 0}, '{START, MIDDLE, END, BETWEEN, START, MIDDLE, END, 0.3});
    check(!one_delay_serves(), "scenario_needs_centring", "one delay value serves every lane");
    release_reset();
    wait_up(2500, "link_up_power");
    check(sweeps_full == 1, "one_sweep", $sformatf("%0d full sweeps", sweeps_full));
    check_centred("narrow");
    traffic(6, "narrow");
  endtask

  // lane 6 never toggles
  task automatic run_stuck();
    int full;
    jitter_ps = 10;
    clock_ps  = 200;
    place_lanes('{0, 1, 2, 3, 4, 5, 2, 0}, '{MIDDLE, START, END, BETWEEN, 0.3, 0.7, MIDDLE, START});
    node.set_stuck(8'h40);
    release_reset();
    #4_000_000_000;
    $display("%0t %0d eye failures in %0d full sweeps", $time, eye_fail_count, sweeps_full);
    check(up_count == 0, "stuck_stays_down", $sformatf("link came up %0d times", up_count));
    check(eye_fail_count >= 2, "stuck_eye_fail_repeats", $sformatf("%0d eye failures", eye_fail_count));
    check(eye_fail_count == sweeps_full || eye_fail_count == sweeps_full - 1, "one_eye_fail_per_sweep",
          $sformatf("%0d eye failures in %0d full sweeps", eye_fail_count, sweeps_full));

    // the lane comes back between two sweeps
    full = eye_fail_count;
    wait (eye_fail_count != full);
    node.set_stuck(8'h00);
    expected_eye_fail = eye_fail_count;
    full = sweeps_full;
    wait_up(2500, "link_up_after_stuck");
    check(sweeps_full == full + 1, "one_sweep", $sformatf("%0d full sweeps", sweeps_full - full));
    check_centred("stuck");
    traffic(4, "stuck");
  endtask

  // The forwarded clock runs 5 ms before the first idle word: random words,
  // then one constant word. No sweep may run without idle words, so each
  // eye failure before them comes from the idle check.
  task automatic run_clock_first();
    jitter_ps = 10;
    clock_ps  = 900;
    place_lanes('{2, 0, 6, 1, 3, 4, 5, 0}, '{START, END, BETWEEN, MIDDLE, 0.2, 0.8, MIDDLE, START});
    release_reset();
    #2_500_000_000;
    node.set_fill(FILL_CONSTANT);
    #2_500_000_000;
    node.set_fill(FILL_IDLE);
    $display("%0t idle words begin, delay at tap %0d, %0d eye failures, %0d full sweeps", $time, model_tap(0),
             eye_fail_count, sweeps_full);
    check(up_count == 0, "no_link_without_idle", $sformatf("link came up %0d times", up_count));
    check(eye_fail_count >= 2, "eye_fail_retries", $sformatf("%0d eye failures", eye_fail_count));
    check(sweeps_full == 0, "no_sweep_without_idle", $sformatf("%0d sweeps reached tap 127", sweeps_full));
    wait_up(4000, "link_up_after_idle");
    expected_eye_fail = eye_fail_count;
    check(sweeps_full == 1, "one_sweep", $sformatf("%0d full sweeps", sweeps_full));
    check_centred("clock_first");
    traffic(4, "clock_first");
  endtask

  // Every lane has tap 0 between two eyes, so the idle check finds the idle
  // words only at tap 32, and the sweep starts again from tap 0.
  task automatic run_in_band();
    jitter_ps = 10;
    clock_ps  = 400;
    place_lanes('{0, 3, 1, 6, 2, 5, 4, 0}, '{BETWEEN, BETWEEN, BETWEEN, BETWEEN, BETWEEN, BETWEEN, BETWEEN,
                                             BETWEEN});
    release_reset();
    wait_up(2500, "link_up_power");
    check(sweeps_full == 1, "one_sweep", $sformatf("%0d full sweeps", sweeps_full));
    check(sweep_check_max == 32, "idle_check_at_32",
          $sformatf("taps reached %0d in the idle check before the sweep", sweep_check_max));
    check_centred("in_band");
    traffic(4, "in_band");
  endtask

  // Fixed mode with LINK_DELAY, then mode and delay writes during restarts.
  // One delay value serves every lane here.
  task automatic run_fixed();
    int     steps;
    int     full;
    int     up;
    int     downs;
    int     shift;
    longint returned;
    jitter_ps = 10;
    clock_ps  = 0;
    for (int lane = 0; lane < 8; lane++)
      skew[lane] = ((lane * 3) % 7) * UI + (283 + UI / 2 - jitter_ps) + 30 * ((lane + 6) % 8) - 100;
    apply_skews();
    for (int tap = 20; tap <= 24; tap += 4)
      for (int lane = 0; lane < 8; lane++)
        check(!fails(lane, tap, jitter_ps + tap_ps), "scenario_delay_serves",
              $sformatf("lane %0d fails at tap %0d", lane, tap));

    link_fixed  = 1'b1;
    delay_value = 7'd20;
    release_reset();
    wait_up(100, "link_up_fixed");
    check_fixed(20, "fixed_power");
    traffic(2, "fixed_power");

    // loss of alignment and a lost link train at once, without a sweep
    steps = sweep_steps;
    downs = down_count;
    bad_words();
    #1_000_000;
    check(down_count == downs + 1, "fixed_down_on_realign", "link did not go down after four bad words");
    wait_up(100, "link_up_fixed_realign");
    lose_link(40);
    returned = $time;
    wait_up(100, "link_up_fixed_lost");
    check(up_time - returned < 25_000_000, "fixed_return_fast",
          $sformatf("up %0d ns after the clock returned", (up_time - returned) / 1000));
    traffic(2, "fixed_return");

    // A lane that cannot lock keeps the link down, with no time-out and no
    // sweep. Its errors end the alignment, and may count a framing error.
    shift = to_band(3, 20);
    downs = down_count;
    skew[3] += shift;
    apply_skews();
    expected_realign += 1;
    #2_000_000;
    up = up_count;
    check(down_count == downs + 1 && !link_up, "fixed_down_on_lane_off", "link still up with lane 3 between eyes");
    #300_000_000;
    check(!link_up && up_count == up, "fixed_lane_off_stays_down", "link came up with lane 3 between eyes");
    skew[3] -= shift;
    apply_skews();
    wait_up(100, "link_up_fixed_restored");
    expected_framing = framing_count;
    check(sweep_steps == steps, "fixed_never_sweeps", $sformatf("%0d sweep steps", sweep_steps - steps));
    check_fixed(20, "fixed_restored");
    traffic(1, "fixed_restored");

    // LINK_DELAY written once the sequence has begun
    fork
      pulse_soft_reset();
      begin
        @(posedge dut.edge_sync.STOP);
        @(negedge clk_core) delay_value = 7'd24;
      end
    join
    wait_up(100, "link_up_delay_written");
    check_fixed(20, "delay_in_sequence");
    pulse_soft_reset();
    wait_up(100, "link_up_new_delay");
    check_fixed(24, "delay_next_restart");

    // automatic mode written once the sequence has begun
    fork
      pulse_soft_reset();
      begin
        @(posedge dut.edge_sync.STOP);
        @(negedge clk_core) link_fixed = 1'b0;
      end
    join
    wait_up(100, "link_up_auto_written");
    check(sweep_steps == steps, "fixed_sequence_no_sweep", $sformatf("%0d sweep steps", sweep_steps - steps));
    check_fixed(24, "auto_in_sequence");
    traffic(1, "auto_in_sequence");
    full = sweeps_full;
    pulse_soft_reset();
    wait_up(2500, "link_up_auto");
    check(sweeps_full == full + 1, "auto_next_restart_sweeps", $sformatf("%0d full sweeps", sweeps_full - full));
    check(!widths_zero(), "auto_widths", "every width reads 0 after a sweep");
    check_centred("auto_next_restart");
    traffic(2, "auto_next_restart");

    // fixed mode written once the sequence has begun, and held through the sweep
    full = sweeps_full;
    fork
      pulse_soft_reset();
      begin
        @(posedge dut.edge_sync.STOP);
        @(negedge clk_core) link_fixed = 1'b1;
      end
    join
    wait_up(2500, "link_up_fixed_written");
    check(sweeps_full == full + 1, "auto_sequence_sweeps", $sformatf("%0d full sweeps", sweeps_full - full));
    check(!widths_zero(), "auto_widths", "every width reads 0 after a sweep");
    check_centred("fixed_in_sequence");
    steps = sweep_steps;
    pulse_soft_reset();
    wait_up(100, "link_up_fixed_again");
    check(sweep_steps == steps, "fixed_never_sweeps", $sformatf("%0d sweep steps", sweep_steps - steps));
    check_fixed(24, "fixed_next_restart");
    traffic(2, "fixed_next_restart");
  endtask

  // Read-back of every lane's tap and width as one value, taps above widths
  typedef logic [119:0] read_back_t;

  function automatic string read_back_text(input read_back_t value);
    logic [7:0][6:0] taps = value[119:64];
    logic [7:0][7:0] widths = value[63:0];
    string           text = "taps";
    for (int lane = 0; lane < 8; lane++)
      text = {text, $sformatf(" %0d", taps[lane])};
    text = {text, ", widths"};
    for (int lane = 0; lane < 8; lane++)
      text = {text, $sformatf(" %0d", widths[lane])};
    return text;
  endfunction

  // the result the eye model expects for the offsets in skew
  function automatic read_back_t model_read_back();
    logic [7:0][6:0] taps;
    logic [7:0][7:0] widths;
    expect_t         want;
    for (int lane = 0; lane < 8; lane++) begin
      want = expected(lane);
      taps[lane]   = 7'(want.tap_low);
      widths[lane] = 8'(want.width_low);
    end
    return {taps, widths};
  endfunction

  // Every clock must read either the result before the sweep or the one it
  // publishes, never some lanes of each.
  bit         watching;
  read_back_t result_before;
  read_back_t result_after;
  read_back_t read_back_last;
  int         watched_clocks;
  int         mixed_clocks;
  int         read_back_changes;

  always @(negedge clk_core)
    if (watching) begin
      automatic read_back_t now = {lane_tap, lane_width};
      watched_clocks++;
      if (now != result_before && now != result_after) begin
        mixed_clocks++;
        if (mixed_clocks <= 5)
          $display("%0t read back %s; before %s; after %s", $time, read_back_text(now),
                   read_back_text(result_before), read_back_text(result_after));
      end
      if (now != read_back_last) begin
        read_back_changes++;
        $display("%0t read back changes to %s", $time, read_back_text(now));
      end
      read_back_last = now;
    end

  task automatic start_watch(input read_back_t old_result, input read_back_t new_result);
    result_before     = old_result;
    result_after      = new_result;
    read_back_last    = {lane_tap, lane_width};
    watched_clocks    = 0;
    mixed_clocks      = 0;
    read_back_changes = 0;
    watching          = 1'b1;
  endtask

  task automatic end_watch(input string name);
    check({lane_tap, lane_width} == result_after, "read_back_final",
          $sformatf("%s: read back %s, expected %s", name, read_back_text({lane_tap, lane_width}),
                    read_back_text(result_after)));
    check(mixed_clocks == 0, "read_back_whole",
          $sformatf("%s: %0d of %0d clocks read neither result", name, mixed_clocks, watched_clocks));
    check(read_back_changes == 1, "read_back_changes_once",
          $sformatf("%s: read back changed %0d times", name, read_back_changes));
    $display("%0t %s: read back watched for %0d clocks, %0d changes, %0d mixed", $time, name, watched_clocks,
             read_back_changes, mixed_clocks);
  endtask

  // The evaluation, as the DELAYF controls show it: from the end of tap
  // 127's window (the sweep step that takes lane 0 to tap 127, plus one
  // window) to the centring LOADN, the first LOADN after that step.
  longint delay_event_at;
  longint tap127_at = -1;
  longint centring_at = -1;
  longint evaluation_ps;
  event   tap127_seen;

  always @(negedge dut.lanes[0].delay.LOADN) begin
    delay_event_at = $time;
    if (tap127_at >= 0 && centring_at < tap127_at)
      centring_at = $time;
  end

  always @(posedge dut.lanes[0].delay.MOVE) begin
    automatic longint gap = $time - delay_event_at;
    delay_event_at = $time;
    #1;
    if (gap > 2_000_000 && model_tap(0) == 127) begin
      tap127_at = $time - 1;
      ->tap127_seen;
    end
  end

  function automatic longint last_evaluation();
    return centring_at > tap127_at && tap127_at >= 0 ? centring_at - tap127_at - WINDOW_WORDS * WORD_PS : -1;
  endfunction

  // two sets of pair offsets and the result of each
  int         offsets [2][8];
  read_back_t results [2];
  int         offsets_in_use;
  longint     returned_at;
  int         full_at_restart;
  int         steps_at_restart;

  task automatic use_offsets(input int set);
    for (int lane = 0; lane < 8; lane++)
      skew[lane] = offsets[set][lane];
    apply_skews();
    offsets_in_use = set;
  endtask

  // Loses the link at one point of the sweep that has just stepped to tap
  // 127, and checks the restart that follows. The clock stops for 40 us at
  // before_end (8 words before tap 127's window ends), early, middle and
  // late (a tenth, half and nine tenths of the evaluation, at most two words
  // before its end) and published (once the new result reads back). Reset
  // is a soft reset in the middle of the evaluation.
  task automatic lose_at(input string point, input int from, input int to);
    longint          window_end;
    longint          target;
    longint          late;
    longint          lost_at;
    read_back_t      held;
    logic [7:0][6:0] held_taps;

    window_end = tap127_at + WINDOW_WORDS * WORD_PS;
    late = evaluation_ps * 9 / 10;
    if (late > evaluation_ps - 2 * WORD_PS)
      late = evaluation_ps - 2 * WORD_PS;
    case (point)
      "before_end":      target = window_end - 8 * WORD_PS;
      "early":           target = window_end + evaluation_ps / 10;
      "middle", "reset": target = window_end + evaluation_ps / 2;
      "late":            target = window_end + late;
      default:           target = $time;
    endcase

    if (point == "published")
      wait ({lane_tap, lane_width} == results[to]);
    else
      #(target - $time);

    if (point == "reset") begin
      lost_at = $time;
      pulse_soft_reset();
      returned_at = lost_at;
    end else begin
      fork
        lose_link(40);
        begin
          wait (node.stopped);
          lost_at = $time;
        end
      join
      returned_at = $time;
    end
    held = {lane_tap, lane_width};
    held_taps = lane_tap;
    $display("%0t %s: link lost %0d ns after the end of tap 127's window, evaluation %0d ns", $time, point,
             (lost_at - window_end) / 1000, evaluation_ps / 1000);

    if (point == "before_end")
      check(lost_at < window_end && lost_at >= window_end - 9 * WORD_PS, "loss_placed",
            $sformatf("%s: lost %0d ps from the end of the window", point, lost_at - window_end));
    else if (point != "published")
      check(lost_at >= window_end && lost_at < window_end + evaluation_ps, "loss_placed",
            $sformatf("%s: lost %0d ps after the window, evaluation %0d ps", point, lost_at - window_end,
                      evaluation_ps));

    if (point == "published")
      check(held == results[to], "published_result_kept",
            $sformatf("%s: read back %s at the loss", point, read_back_text(held)));
    else
      check(held == results[from], "no_result_before_publication",
            $sformatf("%s: read back %s at the loss", point, read_back_text(held)));

    // the restart loads the held taps, or tap 0 for the sweep of a soft reset
    @(negedge dut.edge_sync.STOP);
    #1;
    for (int lane = 0; lane < 8; lane++)
      check(model_tap(lane) == (point == "reset" ? 0 : int'(held_taps[lane])), "restart_load",
            $sformatf("%s lane %0d: delay model at tap %0d after the restart, read back %0d", point, lane,
                      model_tap(lane), held_taps[lane]));
    full_at_restart = sweeps_full;
    steps_at_restart = sweep_steps;
  endtask

  // The held taps of the other set fail, so after a loss on them the link
  // sweeps once the held-tap time-out has passed.
  task automatic check_held_timeout(input string point);
    check(sweep_loadn - clock_started >= HELD_WORDS * WORD_PS &&
          sweep_loadn - clock_started <= HELD_WORDS * WORD_PS + 2_000_000, "held_timeout",
          $sformatf("%s: sweep began %0d ns after the edge clock restarted, expected %0d ns and up to 2 us more",
                    point, (sweep_loadn - clock_started) / 1000, HELD_WORDS * WORD_PS / 1000));
  endtask

  // One round: the link is up on one set's result, the offsets change to
  // the other set, a sweep starts after a soft reset or a loss of alignment,
  // and the link is lost at each point in turn. Each loss before publication
  // brings the link back on the held taps, which fail, so the sweep after
  // the time-out is where the next point is taken. The last sweep runs to
  // the end and its result must be read back.
  task automatic eval_round(input string name, input string points [$], input bit by_realign);
    int     from = offsets_in_use;
    int     to = 1 - offsets_in_use;
    string  last = points[points.size() - 1];
    longint evaluation;
    int     downs;

    start_watch(results[from], results[to]);
    if (by_realign) begin
      // the held taps now sit between eyes, which ends the alignment
      downs = down_count;
      use_offsets(to);
      expected_realign += 1;
      #2_000_000;
      check(down_count == downs + 1, "down_on_realign", $sformatf("%s: link still up on new offsets", name));
      $display("%0t %s: %0d framing errors as the alignment was lost", $time, name,
               framing_count - expected_framing);
      expected_framing = framing_count;
    end else begin
      pulse_soft_reset();
      use_offsets(to);
    end

    foreach (points[i]) begin
      @(tap127_seen);
      if (i > 0) begin
        #2_100_000;
        check(sweeps_full == full_at_restart + 1, "one_sweep_after_loss",
              $sformatf("%s: %0d full sweeps after the restart", points[i - 1], sweeps_full - full_at_restart));
        if (points[i - 1] != "reset")
          check_held_timeout(points[i - 1]);
      end
      lose_at(points[i], from, to);
    end

    wait_up(2500, {"link_up_", name});
    if (last == "published") begin
      check(sweep_steps == steps_at_restart, "no_sweep_held",
            $sformatf("%s: %0d sweep steps", name, sweep_steps - steps_at_restart));
      check(up_time - returned_at < 25_000_000, "held_taps_fast",
            $sformatf("%s: up %0d ns after the clock returned", name, (up_time - returned_at) / 1000));
    end else begin
      check(sweeps_full == full_at_restart + 1, "one_sweep_after_loss",
            $sformatf("%s: %0d full sweeps after the restart", last, sweeps_full - full_at_restart));
      if (last != "reset")
        check_held_timeout(last);
      evaluation = last_evaluation();
      check(evaluation >= evaluation_ps - 2 * WORD_PS && evaluation <= evaluation_ps + 2 * WORD_PS,
            "evaluation_steady", $sformatf("%s: evaluation %0d ps, first sweep %0d ps", name, evaluation,
                                           evaluation_ps));
    end

    check_centred(name);
    traffic(2, name);
    end_watch(name);
  endtask

  // Without jitter the run must not change when the band grows or shrinks
  // by 5 ps, or the model and the receiver may round one tap apart.
  function automatic bit clear_of_band(input int lane);
    run_t nominal = predict(lane, 0);
    run_t narrowed = predict(lane, 5);
    run_t widened = predict(lane, -5);
    return nominal.ok && narrowed == nominal && widened == nominal;
  endfunction

  // Move a lane's offset by the fewest ps, up to two taps, that keeps its
  // taps clear of the band and, if a tap is given, keeps that tap failing.
  task automatic nudge(input int lane, input int held);
    int start = skew[lane];
    for (int shift = 0; shift <= 2 * tap_ps; shift = shift > 0 ? -shift : 1 - shift) begin
      skew[lane] = start + shift;
      if (clear_of_band(lane) && (held < 0 || fails(lane, held, -tap_ps)))
        return;
    end
    skew[lane] = start;
  endtask

  // Two sets of pair offsets, the second moving each lane's data edge into
  // the band at the tap that the first finds, so the sweeps of the two sets
  // find different taps on every lane and each set's taps fail on the other.
  // Lanes move a few ps more where needed to keep every tap clear of the
  // band's edges, and a whole bit later where the offset would be negative.
  task automatic run_eval_loss();
    int taps [2][8];
    jitter_ps = 0;
    clock_ps  = 700;
    place_lanes('{1, 4, 0, 5, 2, 3, 0, 5}, '{START, 0.2, 0.4, START, 0.1, 0.3, 0.15, 0.05});
    for (int lane = 0; lane < 8; lane++) begin
      nudge(lane, -1);
      offsets[0][lane] = skew[lane];
      taps[0][lane] = expected(lane).tap_low;
    end
    for (int lane = 0; lane < 8; lane++) begin
      skew[lane] = offsets[0][lane] + to_band(lane, taps[0][lane]);
      if (skew[lane] < 0)
        skew[lane] += UI;
      nudge(lane, taps[0][lane]);
      offsets[1][lane] = skew[lane];
    end
    for (int set = 1; set >= 0; set--) begin
      for (int lane = 0; lane < 8; lane++)
        skew[lane] = offsets[set][lane];
      results[set] = model_read_back();
      for (int lane = 0; lane < 8; lane++) begin
        taps[set][lane] = expected(lane).tap_low;
        check(clear_of_band(lane), "scenario_clear_of_band",
              $sformatf("set %0d lane %0d: a tap within 5 ps of the band", set, lane));
      end
      $display("offsets %0d: %s", set, read_back_text(results[set]));
    end
    for (int lane = 0; lane < 8; lane++) begin
      check(taps[0][lane] != taps[1][lane], "scenario_taps_differ",
            $sformatf("lane %0d finds tap %0d on both sets", lane, taps[0][lane]));
      for (int set = 0; set < 2; set++) begin
        for (int i = 0; i < 8; i++)
          skew[i] = offsets[1 - set][i];
        check(fails(lane, taps[set][lane], -tap_ps), "scenario_held_taps_fail",
              $sformatf("lane %0d: tap %0d of set %0d not in the band of set %0d", lane, taps[set][lane], set,
                        1 - set));
      end
    end
    use_offsets(0);

    start_watch('0, results[0]);
    release_reset();
    wait_up(2500, "link_up_power");
    evaluation_ps = last_evaluation();
    $display("%0t evaluation %0d ns, from %0d ns after tap 127's step to the centring LOADN", $time,
             evaluation_ps / 1000, (centring_at - tap127_at) / 1000);
    check(evaluation_ps >= 4 * WORD_PS && evaluation_ps < 100_000_000, "scenario_evaluation_seen",
          $sformatf("evaluation %0d ps", evaluation_ps));
    check(sweeps_full == 1, "one_sweep", $sformatf("%0d full sweeps", sweeps_full));
    check_centred("power");
    traffic(2, "power");
    end_watch("power");

    eval_round("soft_reset", '{"before_end", "early", "middle"}, 1'b0);
    eval_round("realign", '{"reset", "late"}, 1'b1);
    eval_round("published", '{"published"}, 1'b0);
  endtask

  task automatic release_reset();
    repeat (20) @(negedge clk_core);
    rst_core = 1'b0;
  endtask

  initial begin
    #1;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "";
    if (!$value$plusargs("DELAYF_TAP_PS=%d", tap_ps))
      tap_ps = 25;
    if (!$value$plusargs("IDDR71B_SETUP_PS=%d", setup_ps))
      setup_ps = 100;
    if (!$value$plusargs("IDDR71B_HOLD_PS=%d", hold_ps))
      hold_ps = 100;
    check(dut.lanes[5].delay.tap_ps == tap_ps && dut.lanes[2].gearbox.setup_ps == setup_ps &&
          dut.lanes[2].gearbox.hold_ps == hold_ps, "model_settings",
          $sformatf("models at %0d ps per tap, window %0d + %0d ps", dut.lanes[5].delay.tap_ps,
                    dut.lanes[2].gearbox.setup_ps, dut.lanes[2].gearbox.hold_ps));
    $display("scenario %s: %0d ps per tap, sampling window %0d + %0d ps", scenario, tap_ps, setup_ps, hold_ps);
    if (scenario != "clock_first")
      node.set_fill(FILL_IDLE);

    case (scenario)
      "skew":        run_skew();
      "tap22":       run_tap22();
      "tap30":       run_tap30();
      "narrow":      run_narrow();
      "stuck":       run_stuck();
      "clock_first": run_clock_first();
      "in_band":     run_in_band();
      "fixed":       run_fixed();
      "eval_loss":   run_eval_loss();
      default:       check(1'b0, "scenario", $sformatf("unknown scenario '%s'", scenario));
    endcase

    close_entries();
    check(missing_count == 0, "nothing_missing", $sformatf("end: %0d good packets missing", missing_count));
    $display("%0t %s: %0d entries sent, %0d delivered, %0d full sweeps, %0d eye failures", $time, scenario,
             sent.size(), delivered_count, sweeps_full, eye_fail_count);
    report();
    $finish;
  end

  // eval_loss runs nine sweeps, the others at most four
  initial begin
    string name;
    if (!$value$plusargs("scenario=%s", name))
      name = "";
    #(name == "eval_loss" ? 40_000_000_000 : 20_000_000_000);
    check(1'b0, "timeout", "simulation did not finish");
    report();
    $finish;
  end

endmodule
