// Test cases of the video testbench, included inside video_tb

// expected content of every frame recorded from index first on
task automatic check_shown(input int first, input string where);
  for (int i = first; i < frames.size(); i++) begin
    int expected;
    expected = -1;
    if (frames[i].lines == 0) continue;
    for (int k = 0; k < switch_times.size(); k++)
      if (switch_times[k] < frames[i].first_line_time) expected = switch_expected[k];
    if (frames[i].shown != expected)
      fail($sformatf("%s: frame %0d shows %0d, expected %0d", where, i, frames[i].shown, expected));
    if (frames[i].shown >= 0 && frames[i].data_lines != int'(cfg_v_active))
      fail($sformatf("%s: frame %0d has %0d data lines", where, i, frames[i].data_lines));
  end
endtask

task automatic check_releases(input string where);
  if (release_log.size() != expected_releases.size()) begin
    fail($sformatf("%s: %0d releases, expected %0d", where, release_log.size(), expected_releases.size()));
  end else begin
    for (int i = 0; i < release_log.size(); i++)
      if (release_log[i] != expected_releases[i])
        fail($sformatf("%s: release %0d is buffer %0d skipped %0d, expected buffer %0d skipped %0d",
                       where, i, release_log[i] / 2, release_log[i] % 2,
                       expected_releases[i] / 2, expected_releases[i] % 2));
  end
endtask

// wait a little after a switch point so a handover lands well before the next one
task automatic after_switch();
  wait_switch();
  repeat (20) @(posedge clk_core);
endtask

// ------------------------------------------------------------------ raster timing and events
task automatic test_raster();
  int first;
  realtime gap;
  house_on = 1'b0;
  start_all();
  frames_wait(2);
  first = frames.size();
  deadline_count = 0;
  switch_count = 0;
  bad_line_length = 0;
  bad_sync = 0;
  frames_wait(5);
  for (int i = first + 1; i < frames.size(); i++) begin
    if (frames[i].lines != 16) fail($sformatf("frame %0d has %0d active lines", i, frames[i].lines));
    if (frames[i].clocks != 4800) fail($sformatf("frame %0d lasts %0d clocks", i, frames[i].clocks));
    if (frames[i].vs_lines != 3) fail($sformatf("frame %0d has %0d vsync lines", i, frames[i].vs_lines));
    if (frames[i].shown != -1) fail($sformatf("frame %0d shows data before any handover", i));
    if (frames[i].blank_lines != 16) fail($sformatf("frame %0d has %0d blank lines", i, frames[i].blank_lines));
  end
  if (bad_line_length != 0) fail($sformatf("%0d lines with a wrong length", bad_line_length));
  if (bad_sync != 0) fail($sformatf("%0d wrong DE or HS edges", bad_sync));
  if (deadline_count < 4 || deadline_count > 6 || switch_count != 5)
    fail($sformatf("%0d deadlines and %0d switch points in five frames", deadline_count, switch_count));

  // the deadline line 18 comes five lines before the switch point line 23
  gap = switch_time - deadline_time;
  if (gap < 1000.0 * pixel_period - 3.0 * CORE_PERIOD || gap > 1000.0 * pixel_period + 3.0 * CORE_PERIOD)
    fail($sformatf("deadline to switch point %0.1f ns", gap));
endtask

// ------------------------------------------------------------------ register changes at vertical blanking
logic config_watch = 1'b0;
video_pkg::video_config_t config_last;

always @(posedge clk_pixel) begin
  if (config_watch && u_dut.u_timing.active != config_last) begin
    if (u_dut.u_timing.h != 0 || u_dut.u_timing.v != u_dut.u_timing.active.v_active)
      fail($sformatf("configuration changed at line %0d pixel %0d", u_dut.u_timing.v, u_dut.u_timing.h));
  end
  config_last = u_dut.u_timing.active;
end

task automatic test_config();
  int first;
  house_on = 1'b0;
  start_all();
  frames_wait(2);
  config_watch = 1'b1;

  // change in the middle of active video
  wait (u_dut.u_timing.v == 12'd7);
  @(posedge clk_core);
  cfg_h_total     <= 12'd220;
  cfg_v_total     <= 12'd26;
  cfg_vsync_start <= 12'd18;
  cfg_vsync_end   <= 12'd22;
  expected_line = 0;
  if (u_dut.u_timing.active.h_total != 12'd200) fail("new line length before vertical blanking");
  frames_wait(2);
  first = frames.size();
  bad_line_length = 0;
  expected_line = 220;
  frames_wait(3);
  for (int i = first + 1; i < frames.size(); i++) begin
    if (frames[i].clocks != 220 * 26) fail($sformatf("frame %0d lasts %0d clocks", i, frames[i].clocks));
    if (frames[i].vs_lines != 4) fail($sformatf("frame %0d has %0d vsync lines", i, frames[i].vs_lines));
  end
  if (bad_line_length != 0) fail($sformatf("%0d lines with a wrong length", bad_line_length));

  // a change during vertical blanking waits a whole frame
  wait (u_dut.u_timing.v == 12'd20);
  @(posedge clk_core);
  cfg_h_total <= 12'd200;
  repeat (200) @(posedge clk_pixel);
  if (u_dut.u_timing.active.h_total != 12'd220) fail("change applied inside vertical blanking");
  frames_wait(2);
  if (u_dut.u_timing.active.h_total != 12'd200) fail("change not applied at the next vertical blanking");
endtask

// ------------------------------------------------------------------ handover, release, skip and repeat
// Every frame's CRC report matches the colors at the pins, names the frame
// shown, and follows the last report by one.
task automatic check_frame_crc(input int first, input string name);
  int checked = 0;
  for (int i = first + 1; i < frames.size(); i++) begin
    crc_seen_t seen = crc_seen[i];
    bit        displayed = frames[i].shown >= 0 && frames[i].blank_y < 0;
    checked++;
    if (!seen.valid || seen.crc !== seen.pins || seen.displayed != displayed ||
        seen.pattern != frames[i].pattern ||
        (displayed && seen.number != frames[i].shown) || seen.count != crc_seen[i - 1].count + 1)
      fail($sformatf("%s: frame %0d report CRC %h valid %b displayed %b pattern %b frame %0d count %0d; pins %h, shown %0d, pattern %b, count before %0d",
                     name, i, seen.crc, seen.valid, seen.displayed, seen.pattern, seen.number, seen.count,
                     seen.pins, frames[i].shown, frames[i].pattern, crc_seen[i - 1].count));
  end
  if (checked < 5) fail($sformatf("%s: only %0d frame CRC reports checked", name, checked));
  $display("%s: %0d frame CRC reports match the pins", name, checked);
endtask

task automatic test_display();
  int first, store, repeats_before;
  house_on = 1'b0;
  start_all();
  frames_wait(1);
  first = frames.size();
  repeats_before = model_repeats;

  // one frame, shown and then repeated
  after_switch();
  hand_over(1, store);
  frames_wait(4);

  // two frames in one period: the newer wins, the older is skipped
  after_switch();
  hand_over(2, store);
  repeat (100) @(posedge clk_core);
  hand_over(3, store);
  frames_wait(2);

  // one frame per period
  for (int f = 4; f < 10; f++) begin
    after_switch();
    hand_over(f, store);
  end
  frames_wait(3);
  repeat (50) @(posedge clk_core);

  check_shown(first, "display");
  check_releases("display");
  if (repeat_count != model_repeats)
    fail($sformatf("%0d repeats counted, expected %0d", repeat_count, model_repeats));
  if (model_repeats - repeats_before < 4) fail("too few repeats in the sequence");
  if (!repeating) fail("repeating not set while the last frame repeats");
  if (!displaying || displayed_frame != 8'd9) fail($sformatf("status shows frame %0d", displayed_frame));
  if (late_count != 0) fail($sformatf("%0d late lines", late_count));
  check_frame_crc(first, "display");
  $display("display: shown%s", shown_list(first));
endtask

// ------------------------------------------------------------------ full-width lines
task automatic test_wide();
  int first, store;
  house_on = 1'b0;
  cfg_h_total     = 12'd1688;
  cfg_h_active    = 12'd1280;
  cfg_hsync_start = 12'd1328;
  cfg_hsync_end   = 12'd1440;
  cfg_v_total     = 12'd12;
  cfg_v_active    = 12'd8;
  cfg_vsync_start = 12'd9;
  cfg_vsync_end   = 12'd10;
  cfg_deadline    = 12'd10;
  expected_line   = 1688;
  start_all();
  frames_wait(1);
  first = frames.size();
  for (int f = 1; f < 5; f++) begin
    after_switch();
    hand_over(f, store);
  end
  frames_wait(2);
  check_shown(first, "wide");
  check_releases("wide");
  if (bad_line_length != 0) fail($sformatf("%0d lines with a wrong length", bad_line_length));
  if (share_errors != 0) fail($sformatf("%0d line shares split wrongly", share_errors));
  if (late_count != 0) fail($sformatf("%0d late lines", late_count));
  $display("wide: shown%s, %0d bursts", shown_list(first), bursts_seen);
endtask

// ------------------------------------------------------------------ genlock
int    lock_drops = 0;
int    crash_count = 0;

always @(posedge clk_pixel) if (u_dut.u_genlock.crash) crash_count++;
logic  lock_watch = 1'b0;

// per-frame trace of the loop at its decision, with +genlock_trace
logic genlock_trace = 1'b0;
initial genlock_trace = $test$plusargs("genlock_trace");

always @(posedge clk_pixel)
  if (genlock_trace && u_dut.u_genlock.measuring && u_dut.u_genlock.measure_step == 4'd8) begin
    $display("%t trace phase %0d corrected %0d frequency %0d/16 clocks %0d beyond %0b within %0d good %0d locked %0b held %0b armed %0b usable %0b crashes %0d edges %0d",
             $realtime, u_dut.u_genlock.phase, u_dut.u_genlock.phase_corrected,
             u_dut.u_genlock.frequency, u_dut.u_genlock.frequency_clocks,
             u_dut.u_genlock.beyond_reach, u_dut.u_genlock.within_two, u_dut.u_genlock.good_frames,
             u_dut.u_genlock.locked, u_dut.u_genlock.held, u_dut.u_genlock.armed,
             u_dut.u_genlock.usable, crash_count, house_edges);
    $fflush();
  end

always @(posedge clk_pixel)
  if (genlock_trace && u_dut.u_genlock.crash)
    $display("%t trace crash to line %0d pixel %0d", $realtime, u_dut.u_genlock.crash_line,
             u_dut.u_genlock.crash_pixel);

always @(negedge genlock_locked) if (lock_watch) lock_drops++;

task automatic wait_lock(input int limit, output int frames_taken);
  frames_taken = 0;
  while (!genlock_locked && frames_taken < limit) begin
    wait_switch();
    frames_taken++;
  end
  if (!genlock_locked) fail($sformatf("no lock within %0d frames", limit));
endtask

// The pixel clock's half period is rounded to 1 ps here, so it runs 80 ppm
// slow. House sync is set ppm off the clock as it runs, not the nominal one.
real clock_ratio = 1.0;

task automatic house_against_clock(input real ppm);
  realtime start;
  @(posedge clk_pixel) start = $realtime;
  repeat (1000) @(posedge clk_pixel);
  clock_ratio = ($realtime - start) / 1000.0 / pixel_period;
  house_ppm   = ((1.0 + ppm * 1.0e-6) * clock_ratio - 1.0) * 1.0e6;
endtask

// first line time of each frame against the most recent house edge
real     phase_min;
real     phase_max;

task automatic measure_phase(input int count);
  phase_min = 1.0e9;
  phase_max = -1.0e9;
  repeat (count) begin
    int index;
    index = frames.size();
    wait (frames.size() > index);
    begin
      real error;
      error = (frames[index].first_line_time - house_edge_time) / pixel_period - real'(cfg_genlock_offset);
      if (error > frame_period() / pixel_period / 2.0) error = error - frame_period() / pixel_period;
      if (error < phase_min) phase_min = error;
      if (error > phase_max) phase_max = error;
    end
  end
endtask

task automatic test_genlock(input real ppm, input int step);
  int taken;
  int crashes;
  house_on = 1'b0;
  cfg_genlock_step   = 12'(step);
  cfg_genlock_offset = 24'd37;
  start_all();
  frames_wait(2);
  crashes = crash_count;

  // start far from our phase, so the first edges end in a crash lock
  house_against_clock(ppm);
  house_phase = 0.41 * frame_period();
  house_on    = 1'b1;
  wait_lock(30, taken);
  if (crash_count == crashes) fail("lock without a crash from a phase error of 0.41 frame");
  $display("genlock %0.0f ppm: locked after %0d frames", ppm, taken);

  lock_watch = 1'b1;
  lock_drops = 0;
  measure_phase(40);
  if (lock_drops != 0 || !genlock_locked) fail($sformatf("lock dropped %0d times", lock_drops));
  if (!house_sync_present) fail("house sync not present");
  if (phase_min < -2.0 || phase_max > 2.0)
    fail($sformatf("phase at the pins %0.2f to %0.2f clocks", phase_min, phase_max));
  $display("genlock %0.0f ppm: phase %0.2f to %0.2f clocks over 40 frames", ppm, phase_min, phase_max);
  lock_watch = 1'b0;
endtask

// the full 1280x1024 raster at 140 ppm, near the 142 ppm that a step of 256 tracks
task automatic test_genlock_full();
  int taken;
  house_on = 1'b0;
  cfg_h_total        = 12'd1688;
  cfg_h_active       = 12'd1280;
  cfg_hsync_start    = 12'd1328;
  cfg_hsync_end      = 12'd1440;
  cfg_v_total        = 12'd1066;
  cfg_v_active       = 12'd1024;
  cfg_vsync_start    = 12'd1025;
  cfg_vsync_end      = 12'd1028;
  cfg_deadline       = 12'd1030;
  cfg_genlock_step   = 12'd256;
  cfg_genlock_offset = 24'd1000;
  expected_line      = 0;
  start_all();
  house_against_clock(140.0);
  house_phase = 20.0 * frame_period() / 1066.0;
  house_on    = 1'b1;
  wait_lock(20, taken);
  lock_watch = 1'b1;
  lock_drops = 0;
  measure_phase(5);
  if (lock_drops != 0 || !genlock_locked) fail($sformatf("lock dropped %0d times", lock_drops));
  if (phase_min < -2.0 || phase_max > 2.0)
    fail($sformatf("phase at the pins %0.2f to %0.2f clocks", phase_min, phase_max));
  $display("genlock full raster at 140 ppm: locked after %0d frames, phase %0.2f to %0.2f clocks",
           taken, phase_min, phase_max);
endtask

// Cold start at the full raster with the reset values of GENLOCK_STEP: the
// first house edge comes phase clocks after the raster starts, and house sync
// runs ppm off the pixel clock (negative is a shorter period). Lock must come
// within the bound of the specification's Genlock section, in frame periods
// from the first edge, and the first pixel must then sit within two clocks of
// the edge plus the offset.
localparam real FULL_LOCK_FRAMES = 10.0;

task automatic test_genlock_start(input real ppm, input real phase, input int offset);
  realtime first_edge;
  real taken;
  house_on = 1'b0;
  cfg_h_total        = 12'd1688;
  cfg_h_active       = 12'd1280;
  cfg_hsync_start    = 12'd1328;
  cfg_hsync_end      = 12'd1440;
  cfg_v_total        = 12'd1066;
  cfg_v_active       = 12'd1024;
  cfg_vsync_start    = 12'd1025;
  cfg_vsync_end      = 12'd1028;
  cfg_deadline       = 12'd1030;
  cfg_genlock_step   = 12'd256;
  cfg_genlock_offset = 24'(offset);
  expected_line      = 0;
  house_against_clock(ppm);
  house_phase = phase * pixel_period * clock_ratio;
  fork
    start_all();
    begin
      wait (u_dut.u_timing.running);
      house_on = 1'b1;
    end
  join
  wait (house_edges != 0);
  first_edge = house_edge_time;
  fork
    wait (genlock_locked);
    #(FULL_LOCK_FRAMES * frame_period() * clock_ratio);
  join_any
  disable fork;
  taken = ($realtime - first_edge) / (frame_period() * clock_ratio);
  if (!genlock_locked) fail($sformatf("no lock within %0.0f frames of the first edge", FULL_LOCK_FRAMES));

  lock_watch = 1'b1;
  lock_drops = 0;
  measure_phase(5);
  if (lock_drops != 0 || !genlock_locked) fail($sformatf("lock dropped %0d times", lock_drops));
  if (phase_min < -2.0 || phase_max > 2.0)
    fail($sformatf("phase at the pins %0.2f to %0.2f clocks", phase_min, phase_max));
  $display("genlock start %0.0f ppm, first edge %0.0f clocks in, offset %0d: locked %0.2f frames after it, phase %0.2f to %0.2f clocks, %0d crash locks",
           ppm, phase, offset, taken, phase_min, phase_max, crash_count);
  lock_watch = 1'b0;
endtask

task automatic test_genlock_loss();
  int taken, first;
  realtime last_edge, lost_at;
  house_on = 1'b0;
  start_all();
  house_ppm   = 300.0;
  house_phase = 0.2 * frame_period();
  house_on    = 1'b1;
  wait_lock(30, taken);
  frames_wait(3);

  // stop house sync just after an edge
  @(posedge house_sync);
  last_edge = house_edge_time;
  house_on  = 1'b0;
  wait (!house_sync_present);
  lost_at = $realtime;
  if (lost_at - last_edge < 3.0 * frame_period() ||
      lost_at - last_edge > 3.0 * frame_period() + 20.0 * pixel_period)
    fail($sformatf("house sync absent after %0.3f frames", (lost_at - last_edge) / frame_period()));
  frames_wait(1);
  if (genlock_locked) fail("still locked without house sync");

  // free run at the nominal frame length
  frames_wait(1);
  first = frames.size();
  frames_wait(4);
  for (int i = first + 1; i < frames.size(); i++)
    if (frames[i].clocks != 4800) fail($sformatf("free-running frame %0d lasts %0d clocks", i, frames[i].clocks));
  $display("genlock loss: absent after %0.3f frames", (lost_at - last_edge) / frame_period());
endtask

// The short top-level raster with the step scaled to the full raster's
// tracking limit (7 clocks of 49152, 142.4 ppm), and house sync 142 ppm off
// the pixel clock as it runs here (its half period is rounded to 1 ps).
task automatic test_genlock_limit(input real ppm);
  int taken;
  house_on = 1'b0;
  cfg_h_total        = 12'd512;
  cfg_h_active       = 12'd128;
  cfg_hsync_start    = 12'd144;
  cfg_hsync_end      = 12'd176;
  cfg_v_total        = 12'd96;
  cfg_v_active       = 12'd64;
  cfg_vsync_start    = 12'd65;
  cfg_vsync_end      = 12'd68;
  cfg_deadline       = 12'd40;
  cfg_genlock_step   = 12'd7;
  cfg_genlock_offset = 24'd0;
  expected_line      = 512;
  start_all();
  house_against_clock(ppm);
  house_phase = 0.3 * frame_period();
  house_on    = 1'b1;
  wait_lock(12, taken);
  $display("genlock limit %0.0f ppm: locked after %0d frames", ppm, taken);
  lock_watch = 1'b1;
  lock_drops = 0;
  measure_phase(20);
  if (lock_drops != 0 || !genlock_locked) fail($sformatf("lock dropped %0d times", lock_drops));
  if (!house_sync_present) fail("house sync not present");
  if (phase_min < -2.0 || phase_max > 2.0)
    fail($sformatf("phase at the pins %0.2f to %0.2f clocks", phase_min, phase_max));
  $display("genlock limit %0.0f ppm: phase %0.2f to %0.2f clocks over 20 frames", ppm, phase_min, phase_max);
  lock_watch = 1'b0;
endtask

// Single disturbed edges while locked: one edge 40 clocks late, one 40
// clocks early, one extra edge in mid-frame and one edge left out. None of
// them may drop lock or move the raster.
task automatic test_genlock_glitch();
  int taken, crashes;
  house_on = 1'b0;
  cfg_genlock_step   = 12'd16;
  cfg_genlock_offset = 24'd37;
  start_all();
  frames_wait(2);
  house_against_clock(100.0);
  house_phase = 0.1 * frame_period();
  house_on    = 1'b1;
  wait_lock(30, taken);
  frames_wait(6);
  crashes    = crash_count;
  lock_watch = 1'b1;
  lock_drops = 0;

  // late edge, then back in place
  @(posedge house_sync);
  house_shift = 40.0 * pixel_period;
  @(posedge house_sync);
  house_shift = -40.0 * pixel_period;
  frames_wait(3);

  // early edge
  @(posedge house_sync);
  house_shift = -40.0 * pixel_period;
  @(posedge house_sync);
  house_shift = 40.0 * pixel_period;
  frames_wait(3);

  // extra edge half a frame after a good one
  @(posedge house_sync);
  #(frame_period() / 2.0);
  house_sync = 1'b1;
  #(500.0);
  house_sync = 1'b0;
  frames_wait(3);

  // missing edge
  @(posedge house_sync);
  house_skip = 1'b1;
  frames_wait(3);

  measure_phase(10);
  if (lock_drops != 0 || !genlock_locked) fail($sformatf("lock dropped %0d times", lock_drops));
  if (crash_count != crashes) fail($sformatf("%0d crash locks", crash_count - crashes));
  if (phase_min < -2.0 || phase_max > 2.0)
    fail($sformatf("phase at the pins %0.2f to %0.2f clocks", phase_min, phase_max));
  $display("genlock glitch: lock held, phase %0.2f to %0.2f clocks after", phase_min, phase_max);
  lock_watch = 1'b0;
endtask

// a phase jump of the house sync while a frame is on display
task automatic test_crash();
  int taken, crashes, store, first;
  house_on = 1'b0;
  start_all();
  house_ppm   = 0.0;
  house_phase = 0.1 * frame_period();
  house_on    = 1'b1;
  wait_lock(30, taken);
  after_switch();
  hand_over(1, store);
  frames_wait(3);
  first = frames.size();
  crashes = crash_count;

  // move the house sync by a third of a frame
  @(posedge house_sync);
  house_shift = 0.33 * frame_period();
  fork
    wait (!genlock_locked);
    frames_wait(4);
  join_any
  disable fork;
  if (genlock_locked) fail("still locked after a phase jump of a third of a frame");
  wait_lock(30, taken);
  if (crash_count != crashes + 1) fail($sformatf("%0d crash locks after the jump", crash_count - crashes));
  frames_wait(3);
  for (int i = first; i < frames.size(); i++)
    if (frames[i].shown != 1 && frames[i].shown != -1) fail($sformatf("frame %0d shows %0d", i, frames[i].shown));
  if (frames[frames.size() - 1].shown != 1) fail("display does not resume after the crash lock");
  if (late_count != 0) fail($sformatf("%0d late lines counted", late_count));
  $display("crash: relocked after %0d frames, shown%s", taken, shown_list(first));
endtask

// ------------------------------------------------------------------ resets
logic    handover_gate = 1'b0;   // handover must not be accepted
int      early_handovers = 0;

always @(posedge clk_core)
  if (handover_gate && handover_valid && handover_ready) early_handovers++;

always @(posedge clk_core)
  if (holds_valid) handover_gate <= 1'b0;

int reset_output_errors = 0;
always @(posedge clk_pixel)
  if (rst_pixel && u_dut.u_output.outputs != '0) reset_output_errors++;

task automatic test_pixel_reset();
  int first, store, frame_reports, waiting_store, releases;
  house_on = 1'b0;
  start_all();
  after_switch();
  hand_over(1, store);
  frames_wait(2);
  after_switch();
  hand_over(2, waiting_store);

  // reset in the middle of active video, off the clock edge, with frame 2 waiting
  wait (u_dut.u_timing.v == 12'd8);
  #(3.3);
  frame_reports = holds_log.size();
  releases      = release_log.size();
  rst_pixel     = 1'b1;
  handover_gate = 1'b1;
  monitor_on    = 1'b0;
  model_forget();

  // a handover waits from before the release until the holds report
  fork
    hand_over(3, store);
    release_reset_pixel();
  join
  if (early_handovers != 0) fail("handover accepted before the holds report");
  if (holds_log.size() != frame_reports + 1 || holds_log[holds_log.size() - 1] != 0)
    fail("no empty holds report after the pixel reset");
  if (release_log.size() != releases + 1 || release_log[releases] != waiting_store * 2 + 1)
    fail("the waiting frame was not released as skipped after the pixel reset");
  if (reset_output_errors != 0) fail("outputs not low during the pixel reset");

  // raster restarts at line 0: the first frame after the reset has every line
  frames.delete();
  current = empty_record();
  y = -1;
  monitor_on = 1'b1;
  frames_wait(3);
  if (frames.size() < 2 || frames[0].lines != 16)
    fail($sformatf("first frame after reset has %0d lines", frames.size() ? frames[0].lines : 0));
  first = 0;
  for (int f = 4; f < 7; f++) begin
    after_switch();
    hand_over(f, store);
  end
  frames_wait(2);
  check_shown(1, "after pixel reset");
  if (frames[frames.size() - 1].shown != 6) fail("display does not resume after the pixel reset");
  $display("pixel reset: shown%s", shown_list(first));
endtask

task automatic test_core_reset();
  int first, store;
  logic [3:0] expected_holds;
  house_on = 1'b0;
  start_all();
  after_switch();
  hand_over(1, store);
  frames_wait(2);
  first = frames.size();
  after_switch();
  hand_over(2, store);
  repeat (300) @(posedge clk_core);

  // core reset with the frame manager state lost
  expected_holds = 4'(1 << model_displayed_store) | 4'(1 << model_waiting_store);
  rst_core = 1'b1;
  handover_gate = 1'b1;
  for (int b = 0; b < 4; b++) owner[b] = VIDEO;
  release_reset_core();
  holds_request <= 1'b1;
  fork
    begin
      int free_store;
      free_store = 0;
      while (expected_holds[free_store]) free_store++;
      hand_over_to(3, free_store);
    end
    begin
      wait (!handover_gate);
      @(posedge clk_core);
      holds_request <= 1'b0;
    end
  join
  if (early_handovers != 0) fail("handover accepted before the holds report");
  if (holds_log[holds_log.size() - 1] != int'(expected_holds))
    fail($sformatf("holds report %b, expected %b", holds_log[holds_log.size() - 1], expected_holds));
  frames_wait(3);
  for (int f = 4; f < 6; f++) begin
    after_switch();
    hand_over(f, store);
  end
  frames_wait(2);
  check_shown(first, "core reset");
  for (int i = first; i < frames.size(); i++)
    if (frames[i].shown < 0) fail($sformatf("frame %0d blank across a core reset", i));
  $display("core reset: shown%s", shown_list(first));
endtask

task automatic test_line_late();
  int first, store, index;
  house_on = 1'b0;
  start_all();
  after_switch();
  hand_over(1, store);
  frames_wait(2);

  // hold controller 1 for three lines from line 5
  wait (u_dut.u_timing.v == 12'd5 && u_dut.u_timing.h == 12'd0);
  index = frames.size();
  stall[1] = 1'b1;
  repeat (600) @(posedge clk_pixel);
  stall[1] = 1'b0;
  frames_wait(3);
  repeat (20) @(posedge clk_core);
  if (frames[index].data_lines == 0 || frames[index].data_lines >= 16 ||
      frames[index].blank_lines != 16 - frames[index].data_lines)
    fail($sformatf("late frame has %0d data and %0d blank lines",
                   frames[index].data_lines, frames[index].blank_lines));
  if (late_count != 1) fail($sformatf("%0d late lines counted, expected 1", late_count));
  for (int i = index + 1; i < frames.size(); i++)
    if (frames[i].shown != 1 || frames[i].data_lines != 16) fail($sformatf("frame %0d not whole after the late line", i));
  $display("line late: %0d lines shown before the miss", frames[index].data_lines);
endtask

task automatic test_memory_reset();
  int store, index;
  house_on = 1'b0;
  start_all();
  after_switch();
  hand_over(1, store);
  frames_wait(2);

  // a short memory reset while frame 2 waits for its switch point
  after_switch();
  hand_over(2, store);
  wait (u_dut.u_timing.v == 12'd2);
  index = frames.size();
  rst_mem = 1'b1;
  memory_calibrated = 1'b0;
  release_reset_mem();
  repeat (1000) @(posedge clk_pixel);
  memory_calibrated = 1'b1;
  frames_wait(2);

  // a long one with frame 3 handed over before calibration returns
  wait (u_dut.u_timing.v == 12'd6);
  rst_mem = 1'b1;
  memory_calibrated = 1'b0;
  release_reset_mem();
  frames_wait(1);
  after_switch();
  hand_over(3, store);
  frames_wait(1);
  memory_calibrated = 1'b1;
  frames_wait(2);
  for (int i = index + 1; i < frames.size(); i++)
    if (frames[i].shown != -1) fail($sformatf("frame %0d shows %0d after the memory reset", i, frames[i].shown));

  // the next frame written after calibration is shown
  after_switch();
  hand_over(4, store);
  frames_wait(2);
  repeat (20) @(posedge clk_core);
  if (frames[frames.size() - 1].shown != 4) fail("no display of a new frame after the memory reset");
  if (late_count != 0) fail($sformatf("%0d late lines counted", late_count));
  check_releases("memory reset");
  $display("memory reset: shown%s", shown_list(index));
endtask

// ------------------------------------------------------------------ test pattern
function automatic int count_pattern_frames(input int first);
  int count = 0;
  for (int i = first; i < frames.size(); i++) if (frames[i].pattern) count++;
  return count;
endfunction

// Pattern on and off in the middle of frames and a few clocks either side of
// a switch point, with the frame store going on behind it and a memory reset
// while it is shown. The monitor checks every pattern pixel.
task automatic test_pattern();
  int first, store, index, earlier;
  house_on = 1'b0;
  start_all();
  after_switch();
  hand_over(1, store);
  frames_wait(2);
  first = frames.size();

  wait (u_dut.u_timing.v == 12'd8);
  cfg_pattern = 1'b1;
  frames_wait(3);
  if (displaying) fail("displaying set while the pattern is shown");
  if (!frames[frames.size() - 1].pattern) fail("no pattern one frame after it was switched on");

  // handovers go on: frame 2 replaces nothing, frame 3 replaces frame 2
  after_switch();
  hand_over(2, store);
  frames_wait(2);
  after_switch();
  hand_over(3, store);
  repeat (100) @(posedge clk_core);
  hand_over(4, store);

  // the memory goes down across a frame start, which the pattern does not notice
  wait (u_dut.u_timing.v == 12'd3);
  index = frames.size();
  rst_mem = 1'b1;
  memory_calibrated = 1'b0;
  release_reset_mem();
  repeat (6000) @(posedge clk_pixel);
  memory_calibrated = 1'b1;
  frames_wait(2);
  after_switch();
  hand_over(5, store);
  frames_wait(2);
  for (int i = index; i < frames.size(); i++)
    if (!frames[i].pattern || frames[i].data_lines != 16)
      fail($sformatf("frame %0d around the memory reset is not the whole pattern", i));

  // off in the middle of a frame: the next one shows frame 5
  wait (u_dut.u_timing.v == 12'd8);
  cfg_pattern = 1'b0;
  frames_wait(2);
  repeat (300) @(posedge clk_core);
  if (frames[frames.size() - 1].pattern || frames[frames.size() - 1].shown != 5)
    fail($sformatf("frame %0d after the pattern, expected 5", frames[frames.size() - 1].shown));
  if (!displaying || displayed_frame != 8'd5) fail("status does not show frame 5 after the pattern");

  // 20 clocks before a switch point decides the next frame, 5 after it the one after
  wait (u_dut.u_timing.v == 12'd8);
  wait (u_dut.u_timing.v == cfg_v_total - 12'd2 && u_dut.u_timing.h == cfg_h_total - 12'd20);
  earlier = frames.size();
  cfg_pattern = 1'b1;
  wait (u_dut.u_timing.v == cfg_v_total - 12'd1 && u_dut.u_timing.h == 12'd5);
  cfg_pattern = 1'b0;
  wait (u_dut.u_timing.v == 12'd8);
  wait (u_dut.u_timing.v == cfg_v_total - 12'd1 && u_dut.u_timing.h == 12'd5);
  cfg_pattern = 1'b1;
  wait (u_dut.u_timing.v == 12'd8);
  wait (u_dut.u_timing.v == cfg_v_total - 12'd1 && u_dut.u_timing.h == 12'd100);
  wait (u_dut.u_timing.v == 12'd8);
  wait (u_dut.u_timing.v == cfg_v_total - 12'd2 && u_dut.u_timing.h == cfg_h_total - 12'd20);
  cfg_pattern = 1'b0;
  frames_wait(2);
  repeat (300) @(posedge clk_core);
  if (frames.size() < earlier + 4 || !frames[earlier].pattern || frames[earlier + 1].pattern ||
      !frames[earlier + 2].pattern || frames[earlier + 3].pattern)
    fail($sformatf("sources around the switch points, pattern frames%s", pattern_list(earlier)));

  check_releases("pattern");
  if (repeat_count != model_repeats)
    fail($sformatf("%0d repeats counted, expected %0d", repeat_count, model_repeats));
  if (late_count != 0) fail($sformatf("%0d late lines", late_count));
  check_frame_crc(first, "pattern");
  if (count_pattern_frames(first) < 12)
    fail($sformatf("only %0d pattern frames", count_pattern_frames(first)));
  $display("pattern: %0d pattern frames, shown%s, pattern%s", count_pattern_frames(first),
           shown_list(first), pattern_list(first));
endtask

// A raster with the whole block in view, odd sizes and a block that wraps
task automatic test_pattern_wrap();
  int first;
  house_on = 1'b0;
  cfg_h_total     = 12'd100;
  cfg_h_active    = 12'd45;
  cfg_hsync_start = 12'd60;
  cfg_hsync_end   = 12'd70;
  cfg_v_total     = 12'd76;
  cfg_v_active    = 12'd70;
  cfg_vsync_start = 12'd71;
  cfg_vsync_end   = 12'd73;
  cfg_deadline    = 12'd72;
  expected_line   = 100;
  start_all();
  frames_wait(2);
  first = frames.size();
  wait (u_dut.u_timing.v == 12'd30);
  cfg_pattern = 1'b1;
  frames_wait(32);
  repeat (100) @(posedge clk_core);
  if (pattern_wraps < 2) fail($sformatf("block wrapped %0d times", pattern_wraps));
  if (count_pattern_frames(first) < 30)
    fail($sformatf("only %0d pattern frames", count_pattern_frames(first)));
  check_frame_crc(first, "pattern wrap");
  $display("pattern wrap: %0d pattern frames, %0d wraps", count_pattern_frames(first), pattern_wraps);
endtask

// ------------------------------------------------------------------ pixel reset onto the handover crossing
int handover_takes = 0;
always @(posedge clk_pixel) if (u_dut.u_ownership.handover_take) handover_takes++;

task automatic reset_pixel_until_report();
  int reports;
  reports       = holds_log.size();
  rst_pixel     = 1'b1;
  handover_gate = 1'b1;
  release_reset_pixel();
  wait (holds_log.size() > reports);
  repeat (20) @(posedge clk_core);
endtask

task automatic check_messages(input int first, input int expected [$], input string where);
  string seen, wanted;
  seen   = "";
  wanted = "";
  for (int i = first; i < message_log.size(); i++) seen = {seen, $sformatf(" %0d", message_log[i])};
  foreach (expected[i]) wanted = {wanted, $sformatf(" %0d", expected[i])};
  if (seen != wanted) fail($sformatf("%s: messages%s, expected%s", where, seen, wanted));
endtask

// The pixel reset lands on a frame still in the handover crossing (with and
// without a frame waiting), on a skipped release that has not reached the
// core, and on the answer to one that has. Every frame that was never shown
// is released as skipped once, ahead of an empty holds report.
task automatic test_handover_reset();
  int shown, waiting, flying, index, takes;
  house_on = 1'b0;
  start_all();
  after_switch();
  hand_over(1, shown);
  frames_wait(2);
  monitor_on = 1'b0;

  // frame 2 in the crossing, nothing waiting
  after_switch();
  index = message_log.size();
  fork
    hand_over(2, flying);
    begin
      @(posedge clk_core iff (handover_valid && handover_ready));
      takes = handover_takes;
      #(1.0);
      rst_pixel = 1'b1;
    end
  join
  if (handover_takes != takes) fail("crossing: the handover was taken before the reset");
  reset_pixel_until_report();
  check_messages(index, '{flying * 2 + 1, 16}, "crossing");

  // frame 5 taken in place of waiting frame 4, whose release has not left
  frames_wait(1);
  hand_over(3, shown);
  frames_wait(2);
  after_switch();
  hand_over(4, waiting);
  repeat (100) @(posedge clk_core);
  index = message_log.size();
  fork
    hand_over(5, flying);
    begin
      @(posedge clk_pixel iff (u_dut.u_ownership.handover_take && u_dut.u_ownership.waiting_valid));
      #(1.0);
      rst_pixel = 1'b1;
    end
  join
  if (message_log.size() != index) fail("queued release: the release arrived before the reset");
  reset_pixel_until_report();
  check_messages(index, '{waiting * 2 + 1, flying * 2 + 1, 16}, "queued release");

  // the release of waiting frame 7 has arrived, its answer has not
  frames_wait(1);
  hand_over(6, shown);
  frames_wait(2);
  after_switch();
  hand_over(7, waiting);
  repeat (100) @(posedge clk_core);
  index = message_log.size();
  fork
    hand_over(8, flying);
    begin
      @(posedge clk_core iff (u_dut.release_new && u_dut.message_received[6:5] == 2'(waiting)));
      #(1.0);
      if (u_dut.u_ownership.head_sent !== 1'b1) fail("answered release: the answer came before the reset");
      rst_pixel = 1'b1;
    end
  join
  reset_pixel_until_report();
  check_messages(index, '{waiting * 2 + 1, flying * 2 + 1, 16}, "answered release");

  // frame 11 in the crossing while frame 10 waits
  frames_wait(1);
  hand_over(9, shown);
  frames_wait(2);
  after_switch();
  hand_over(10, waiting);
  repeat (100) @(posedge clk_core);
  index = message_log.size();
  fork
    hand_over(11, flying);
    begin
      @(posedge clk_core iff (handover_valid && handover_ready));
      takes = handover_takes;
      #(1.0);
      rst_pixel = 1'b1;
    end
  join
  if (handover_takes != takes) fail("crossing with a waiting frame: the handover was taken before the reset");
  reset_pixel_until_report();
  check_messages(index, '{waiting * 2 + 1, flying * 2 + 1, 16}, "crossing with a waiting frame");
  if (early_handovers != 0) fail("handover accepted before the holds report");

  // display resumes
  frames.delete();
  current = empty_record();
  y = -1;
  monitor_on = 1'b1;
  frames_wait(1);
  hand_over(12, shown);
  frames_wait(3);
  if (frames.size() < 2 || frames[frames.size() - 1].shown != 12 || frames[frames.size() - 1].data_lines != 16)
    fail("display does not resume after the resets");
  $display("handover reset: messages after the first reset%s", message_list(0));
endtask

// ------------------------------------------------------------------ pixel reset after a core reset
// A core reset with a frame waiting, and a pixel reset 1 ns after each of
// the first pixel clock edges from the core reset's assertion, then from its
// release. The waiting frame must come back counted as skipped exactly once,
// except when the pixel reset comes within two pixel clocks of the core
// reset, which counts as both at once and frees it uncounted.
task automatic test_core_pixel_reset();
  int shown, waiting, frame, index, skipped, others;
  bit during, expect_skip;
  int clocks;
  string outcome;
  house_on = 1'b0;
  start_all();
  monitor_on = 1'b0;
  frame = 1;
  outcome = "";
  for (int trial = 0; trial < 16; trial++) begin
    during = trial < 6;
    clocks = during ? trial : trial - 6;

    // frame on display, the next one waiting
    after_switch();
    hand_over(frame++, shown);
    after_switch();
    hand_over(frame++, waiting);
    repeat (20) @(posedge clk_pixel);
    if (!u_dut.u_ownership.waiting_valid) fail($sformatf("trial %0d: no frame waiting", trial));
    index = message_log.size();

    @(posedge clk_core);
    #(1.0);
    rst_core      = 1'b1;
    handover_gate = 1'b1;
    for (int b = 0; b < 4; b++) owner[b] = VIDEO;
    model_forget();
    fork
      release_reset_core();
      begin
        if (!during) @(negedge rst_core);
        repeat (clocks) @(posedge clk_pixel);
        #(1.0);
        rst_pixel = 1'b1;
      end
    join
    holds_request <= 1'b1;
    release_reset_pixel();
    repeat (400) @(posedge clk_core);
    holds_request <= 1'b0;

    skipped = 0;
    others  = 0;
    for (int i = index; i < message_log.size(); i++)
      if (message_log[i] == waiting * 2 + 1) skipped++;
      else if (message_log[i] < 16)          others++;
    expect_skip = !(during && clocks < 2);
    if (skipped != int'(expect_skip) || others != 0)
      fail($sformatf("pixel reset %0d clocks after the core reset %s: %0d skipped releases of the waiting frame and %0d other releases, expected %0d and 0",
                     clocks, during ? "asserts" : "is released", skipped, others, int'(expect_skip)));
    if (message_log.size() == index || message_log[message_log.size() - 1] != 16)
      fail($sformatf("trial %0d: the last message is not an empty holds report", trial));
    outcome = {outcome, $sformatf(" %s%0d:%0d", during ? "a" : "r", clocks, skipped)};
  end
  if (early_handovers != 0) fail("handover accepted before the holds report");
  $display("core and pixel reset: skipped releases by pixel clocks after assertion (a) or release (r)%s", outcome);
endtask

// ------------------------------------------------------------------ displayed bit at the end of the active area
// CRC of a stored frame as sent up to pixel last_x of line last_y
function automatic logic [31:0] stored_crc(input int store, input int last_y, input int last_x);
  logic [31:0] crc;
  crc = '1;
  for (int y = 0; y <= last_y; y++)
    for (int x = 0; x < int'(cfg_h_active) && (y < last_y || x <= last_x); x++) begin
      logic [47:0] pixel;
      pixel = stored_pixel(store, x, y);
      crc = crc_color(crc, pixel[29:0]);
    end
  return ~crc;
endfunction

// CRC of a stored frame sent with every pixel from blank_x of line blank_y on as zero
function automatic logic [31:0] blanked_crc(input int store, input int blank_y, input int blank_x);
  logic [31:0] crc;
  crc = '1;
  for (int y = 0; y < int'(cfg_v_active); y++)
    for (int x = 0; x < int'(cfg_h_active); x++) begin
      logic [47:0] pixel;
      pixel = y < blank_y || (y == blank_y && x < blank_x) ? stored_pixel(store, x, y) : 48'd0;
      crc = crc_color(crc, pixel[29:0]);
    end
  return ~crc;
endfunction

// the report of frame record index against the pins and the stored frame
task automatic check_tail_report(input int index, input int frame, input bit displayed, input logic [31:0] crc,
                                 input string where);
  crc_seen_t seen;
  if (index < 1 || crc_seen.size() <= index) begin
    fail($sformatf("%s: no frame CRC report for frame record %0d", where, index));
    return;
  end
  seen = crc_seen[index];
  if (!seen.valid || seen.crc !== seen.pins || seen.crc !== crc || seen.number != frame ||
      seen.displayed != displayed || seen.pattern || seen.count != crc_seen[index - 1].count + 1)
    fail($sformatf("%s: report CRC %h valid %b displayed %b pattern %b frame %0d count %0d; pins %h, expected CRC %h, displayed %b, frame %0d, count %0d",
                   where, seen.crc, seen.valid, seen.displayed, seen.pattern, seen.number, seen.count, seen.pins,
                   crc, displayed, frame, crc_seen[index - 1].count + 1));
  else
    $display("%s: frame %0d reported with CRC %h, displayed %b", where, frame, seen.crc, seen.displayed);
endtask

// first raster pixel without memory after memory_up falls
int memory_fall_line = -1;
int memory_fall_pixel = -1;
logic memory_up_last = 1'b0;

always @(posedge clk_pixel) begin
  if (memory_up_last && !u_dut.memory_up) begin
    memory_fall_line  = int'(u_dut.u_timing.v);
    memory_fall_pixel = int'(u_dut.u_timing.h);
  end
  memory_up_last = u_dut.memory_up;
end

// Memory resets whose memory_up fall first meets the raster d clocks after
// the last active pixel's clock, in the last active line. The pixels still
// in the line reader go out as stored, so from d = 0 on every pixel of the
// frame has gone out from the store and the report must say displayed. At
// d = -1 and -2 the last one or two pixels are zero and the report must not.
task automatic test_crc_memory_tail();
  int offsets [6] = '{-2, -1, 0, 3, 36, 71};
  int frame, store, index, cuts;
  house_on = 1'b0;
  start_all();
  frame = 0;
  foreach (offsets[i]) begin
    int d, last_line;
    logic [31:0] crc;
    string where;
    d         = offsets[i];
    last_line = int'(cfg_v_active) - 1;
    where     = $sformatf("memory reset %0d clocks after the last active pixel", d);
    frame++;
    after_switch();
    hand_over(frame, store);
    frames_wait(2);

    // on the clock edge that starts raster pixel h_active + d of the last line
    wait (int'(u_dut.u_timing.v) == last_line && int'(u_dut.u_timing.h) == int'(cfg_h_active) + d);
    if (!u_dut.show) fail($sformatf("%s: frame %0d not on display", where, frame));
    index = frames.size();
    cuts  = cut_lines;
    line_cut_allowed = d < 0;
    memory_fall_line = -1;
    rst_mem = 1'b1;
    memory_calibrated = 1'b0;
    release_reset_mem();
    wait (frames.size() > index + 1);
    line_cut_allowed = 1'b0;
    if (memory_fall_line != last_line || memory_fall_pixel != int'(cfg_h_active) + d)
      fail($sformatf("%s: memory_up fell at line %0d pixel %0d", where, memory_fall_line, memory_fall_pixel));
    if (frames[index].shown != frame || frames[index].data_lines != int'(cfg_v_active) ||
        cut_lines != cuts + int'(d < 0))
      fail($sformatf("%s: frame %0d shows %0d with %0d data lines, %0d lines cut", where, frame,
                     frames[index].shown, frames[index].data_lines, cut_lines - cuts));
    if (d < 0) crc = blanked_crc(store, last_line, int'(cfg_h_active) + d);
    else       crc = stored_crc(store, last_line, int'(cfg_h_active) - 1);
    check_tail_report(index, frame, d >= 0, crc, where);

    // the store is gone, so the next frame is blank
    if (frames[index + 1].shown != -1 || crc_seen[index + 1].displayed ||
        crc_seen[index + 1].crc !== crc_seen[index + 1].pins)
      fail($sformatf("%s: frame after it shows %0d, report displayed %b", where, frames[index + 1].shown,
                     crc_seen[index + 1].displayed));
    repeat (1000) @(posedge clk_pixel);
    memory_calibrated = 1'b1;
  end
  if (late_count != 0) fail($sformatf("%0d late lines", late_count));
endtask

// Memory resets on every raster pixel of lines 7 and 8, from four clocks
// before the line to four past its active part, then on the last active
// pixel of the frame and four clocks either side of it. Each reset goes to
// its own frame. The memory returns a hundred clocks later and the next
// frame is handed over at once, so it is on display from the next switch
// point. The pixels in the pipeline when memory_up falls must go out as
// stored, and every pixel from the fall's raster position on must be zero.
// Frame numbers wrap at 127, since the pixels carry seven bits of them.
task automatic test_memory_reset_pixels();
  int target_line [$];
  int target_pixel [$];
  int frame, store, next_store, index, cuts, whole;
  int h_total, h_active, v_active;
  house_on = 1'b0;
  start_all();
  h_total  = int'(cfg_h_total);
  h_active = int'(cfg_h_active);
  v_active = int'(cfg_v_active);

  // raster positions of the resets
  for (int line = 7; line <= 8; line++)
    for (int d = -4; d < h_active + 4; d++) begin
      target_line.push_back(d < 0 ? line - 1 : line);
      target_pixel.push_back(d < 0 ? h_total + d : d);
    end
  for (int k = -4; k <= 4; k++) begin
    target_line.push_back(v_active - 1);
    target_pixel.push_back(h_active - 1 + k);
  end

  frame = 1;
  after_switch();
  hand_over(frame, store);
  frames_wait(2);
  cuts  = cut_lines;
  whole = 0;
  foreach (target_line[i]) begin
    int line, pixel, blank_y, blank_x;
    logic [31:0] crc;
    string where;
    line  = target_line[i];
    pixel = target_pixel[i];
    where = $sformatf("memory reset at line %0d pixel %0d", line, pixel);

    // first pixel that the fall blanks, or none past the active area
    blank_y = pixel < h_active ? line : line + 1;
    blank_x = pixel < h_active ? pixel : 0;
    if (blank_y >= v_active) begin
      blank_y = -1;
      blank_x = -1;
    end

    wait (int'(u_dut.u_timing.v) == line && int'(u_dut.u_timing.h) == pixel);
    if (!u_dut.show) fail($sformatf("%s: frame %0d not on display", where, frame));
    index = frames.size();
    line_cut_allowed = 1'b1;
    memory_fall_line = -1;
    rst_mem = 1'b1;
    memory_calibrated = 1'b0;
    release_reset_mem();
    repeat (100) @(posedge clk_pixel);
    memory_calibrated = 1'b1;
    wait (u_dut.memory_up);
    hand_over(frame % 127 + 1, next_store);
    wait (frames.size() > index);
    line_cut_allowed = 1'b0;

    if (memory_fall_line != line || memory_fall_pixel != pixel)
      fail($sformatf("%s: memory_up fell at line %0d pixel %0d", where, memory_fall_line, memory_fall_pixel));
    if (frames[index].shown != frame || frames[index].lines != v_active ||
        frames[index].blank_y != blank_y || frames[index].blank_x != blank_x)
      fail($sformatf("%s: frame %0d shows %0d over %0d lines with its first zero pixel at %0d,%0d, expected %0d,%0d",
                     where, frame, frames[index].shown, frames[index].lines, frames[index].blank_x,
                     frames[index].blank_y, blank_x, blank_y));
    if (blank_y < 0) begin
      crc = stored_crc(store, v_active - 1, h_active - 1);
      whole++;
    end else begin
      crc = blanked_crc(store, blank_y, blank_x);
    end
    check_tail_report(index, frame, blank_y < 0, crc, where);

    frame = frame % 127 + 1;
    store = next_store;
  end

  // a reset after the first active pixel of a line and before its end cuts it
  if (cut_lines - cuts != 2 * h_active + 3 || whole != 4)
    fail($sformatf("%0d lines cut and %0d frames whole, expected %0d and 4", cut_lines - cuts, whole,
                   2 * h_active + 3));
  if (late_count != 0) fail($sformatf("%0d late lines", late_count));
  check_releases("memory reset pixels");
  $display("memory reset pixels: %0d resets, %0d lines cut, %0d frames whole", target_line.size(),
           cut_lines - cuts, whole);
endtask

// House sync counted in pixel clocks, one edge a frame length after the
// other from the call on, so every edge meets the free-running raster at
// the same place.
bit house_counted = 1'b0;

task automatic house_counted_start();
  house_counted = 1'b1;
  fork
    begin
      int length;
      length = int'(cfg_h_total) * int'(cfg_v_total);
      while (house_counted) begin
        #(1.0);
        house_sync = ~cfg_genlock_polarity;
        house_edges++;
        house_edge_time = $realtime;
        repeat (100) @(posedge clk_pixel);
        #(1.0);
        house_sync = cfg_genlock_polarity;
        for (int i = 100; i < length && house_counted; i++) @(posedge clk_pixel);
      end
    end
  join_none
endtask

// raster position as the crash lock loads the counters, and the frame at the pins then
int crash_line_seen = -1;
int crash_pixel_seen = -1;
int crash_load_line = -1;
int crash_index = -1;

always @(posedge clk_pixel)
  if (u_dut.u_genlock.crash) begin
    crash_line_seen  = int'(u_dut.u_timing.v);
    crash_pixel_seen = int'(u_dut.u_timing.h);
    crash_load_line  = int'(u_dut.u_genlock.crash_line);
    crash_index      = frames.size();
  end

// An edge driven just after the clock edge of raster pixel p crash locks
// with the raster at pixel p + 3: two synchronizer flops and the crash flop.
localparam int CRASH_LATENCY = 3;

// Crash locks with the raster at a chosen pixel: in mid-frame, on the last
// active pixel and its neighbour, and in the last active line's horizontal
// blanking. The raster goes on from the pixel where the crash lands and
// then jumps, so the crash on pixel h_active - 1 still sends every pixel.
// With the offset, the crash loads line V_ACTIVE, a hundred clocks ahead of
// vertical sync, so the frame closes at the pins behind its report.
task automatic test_crc_crash_tail();
  int lines [6] = '{8, 15, 15, 15, 15, 15};
  int pixels [6] = '{60, 126, 127, 128, 160, 199};
  int frame, store, index, crashes, limit;
  house_on = 1'b0;
  cfg_genlock_offset = 24'd1511;
  start_all();
  frame = 0;
  foreach (lines[i]) begin
    int target;
    string where;
    bit displayed;
    displayed = lines[i] == int'(cfg_v_active) - 1 && pixels[i] >= int'(cfg_h_active) - 1;
    where     = $sformatf("crash lock at line %0d pixel %0d", lines[i], pixels[i]);
    frame++;
    after_switch();
    hand_over(frame, store);
    frames_wait(2);

    // edges from a frame length before, with house sync absent for longer
    // than three frames since the last point, so the loop starts unlocked
    target = lines[i] * int'(cfg_h_total) + pixels[i] - CRASH_LATENCY;
    wait (int'(u_dut.u_timing.v) * int'(cfg_h_total) + int'(u_dut.u_timing.h) == target);
    crashes = crash_count;
    limit   = switch_count + 8;
    house_counted_start();
    wait (crash_count > crashes || switch_count >= limit);
    index = crash_index;
    house_counted = 1'b0;
    if (crash_count != crashes + 1) begin
      fail($sformatf("%s: %0d crash locks", where, crash_count - crashes));
      continue;
    end
    wait (frames.size() > index + 1);
    if (crash_line_seen != lines[i] || crash_pixel_seen != pixels[i] || crash_load_line != int'(cfg_v_active))
      fail($sformatf("%s: crashed at line %0d pixel %0d to line %0d", where, crash_line_seen, crash_pixel_seen,
                     crash_load_line));
    if (frames[index].shown != frame || frames[index].lines != lines[i] + 1)
      fail($sformatf("%s: frame %0d shows %0d with %0d lines", where, frame, frames[index].shown,
                     frames[index].lines));
    check_tail_report(index, frame, displayed,
                      stored_crc(store, lines[i], pixels[i] < int'(cfg_h_active) ? pixels[i] : int'(cfg_h_active) - 1),
                      where);

    // the frame after the crash is whole again
    check_tail_report(index + 1, frame, 1'b1,
                      stored_crc(store, int'(cfg_v_active) - 1, int'(cfg_h_active) - 1), {where, ", next frame"});
    frames_wait(5);
  end
  if (late_count != 0) fail($sformatf("%0d late lines", late_count));
endtask

task automatic run_test(input string name);
  case (name)
    "raster":        test_raster();
    "config":        test_config();
    "display":       test_display();
    "wide":          test_wide();
    "genlock_plus":  test_genlock(100.0, 16);
    "genlock_minus": test_genlock(-100.0, 16);
    "genlock_fast":  test_genlock(2500.0, 16);
    "genlock_full":  test_genlock_full();
    "genlock_loss":  test_genlock_loss();
    // the first edge as in the full-rate run, 290.02 us after the raster starts
    "genlock_start_fast_run":  test_genlock_start(-140.0, 31322.0, 0);
    "genlock_start_slow_run":  test_genlock_start(140.0, 31322.0, 0);
    // the first edge 100 clocks before a frame start, or after one
    "genlock_start_fast_near": test_genlock_start(-140.0, 1799308.0, 0);
    "genlock_start_slow_near": test_genlock_start(140.0, 100.0, 0);
    // the longest pull-in, 14 clocks the slow way and 1000 the fast way; the
    // first edge moves a clock later with every clock of PIPELINE_LEAD
    "genlock_start_fast_pull": test_genlock_start(-140.0, 753.0, 0);
    "genlock_start_slow_pull": test_genlock_start(140.0, 1798414.0, 0);
    "genlock_start":  begin
      real ppm, phase;
      int offset;
      if (!$value$plusargs("ppm=%f", ppm)) ppm = -140.0;
      if (!$value$plusargs("phase=%f", phase)) phase = 0.0;
      if (!$value$plusargs("offset=%d", offset)) offset = 0;
      test_genlock_start(ppm, phase, offset);
    end
    "genlock_glitch": test_genlock_glitch();
    "genlock_limit_slow": test_genlock_limit(142.0);
    "genlock_limit_fast": test_genlock_limit(-142.0);
    "crash":         test_crash();
    "pixel_reset":   test_pixel_reset();
    "core_reset":    test_core_reset();
    "line_late":     test_line_late();
    "memory_reset":  test_memory_reset();
    "pattern":       test_pattern();
    "pattern_wrap":  test_pattern_wrap();
    "handover_reset": test_handover_reset();
    "core_pixel_reset": test_core_pixel_reset();
    "crc_memory_tail": test_crc_memory_tail();
    "memory_reset_pixels": test_memory_reset_pixels();
    "crc_crash_tail": test_crc_crash_tail();
    default:         fail({"unknown test ", name});
  endcase
endtask
