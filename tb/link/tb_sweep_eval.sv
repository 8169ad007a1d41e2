`timescale 1ps/1ps
// Eye sweep at word level: random pass maps against the run rules, published results, and resets in every phase
module tb_sweep_eval;
  import link_tb_pkg::*;

  localparam int WINDOW_WORDS = 24;
  localparam int TAPS         = 128;

  logic            clk_link = 1'b0;
  logic            rst_link = 1'b1;
  logic            fixed = 1'b0;
  logic            sweep_first = 1'b1;
  logic [7:0][6:0] lane_word;
  logic            aligned = 1'b0;
  logic            realign = 1'b0;
  logic            align_hold;
  logic            delay_loadn;
  logic [7:0]      delay_move;
  logic            result_toggle;
  logic            result_failed;
  logic            failed;
  logic [7:0][6:0] result_tap;
  logic [7:0][7:0] result_width;

  link_sweep #(
    .WINDOW_WORDS (WINDOW_WORDS)
  ) dut (
    .clk_link      (clk_link),
    .rst_link      (rst_link),
    .fixed         (fixed),
    .sweep_first   (sweep_first),
    .lane_word     (lane_word),
    .aligned       (aligned),
    .realign       (realign),
    .align_hold    (align_hold),
    .delay_loadn   (delay_loadn),
    .delay_move    (delay_move),
    .result_toggle (result_toggle),
    .result_failed (result_failed),
    .failed        (failed),
    .result_tap    (result_tap),
    .result_width  (result_width)
  );

  // 85.7 MHz
  always #5833 clk_link = !clk_link;

  // pass map of the sweep in progress, one bit per lane and tap
  bit pass_map [8][TAPS];

  // DELAYF taps as the outputs set them: LOADN clears, a rising MOVE adds one
  int         tap [8];
  logic [7:0] move_last;

  always @(posedge clk_link) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!delay_loadn)
        tap[lane] = 0;
      else if (delay_move[lane] && !move_last[lane])
        tap[lane] = tap[lane] + 1;
    end
    move_last <= delay_move;
  end

  // A passing tap gives the idle windows of one bit position in turn, in
  // either bit order. A failing tap gives random words, which are almost
  // never 16 clean words in a row.
  int         phase [8];
  bit         reversed [8];
  logic [7:0] toggle;

  function automatic logic [6:0] rotate(input logic [6:0] value, input int by);
    logic [13:0] twice = {value, value};
    return twice[by +: 7];
  endfunction

  function automatic logic [6:0] reverse(input logic [6:0] value);
    return {<<{value}};
  endfunction

  always @(posedge clk_link)
    for (int lane = 0; lane < 8; lane++) begin
      automatic logic [6:0] idle_word = rotate(toggle[lane] ? LANE_B : LANE_A, phase[lane]);
      toggle[lane] <= !toggle[lane];
      if (tap[lane] >= 0 && tap[lane] < TAPS && pass_map[lane][tap[lane]])
        lane_word[lane] <= reversed[lane] ? reverse(idle_word) : idle_word;
      else
        lane_word[lane] <= 7'($urandom);
    end

  // run rules of the sweep on one lane's map
  typedef struct {
    bit ok;
    int first;
    int last;
  } run_t;

  function automatic run_t select_run(input int lane);
    run_t run = '{1'b0, 0, 0};
    int   first_fail = -1;
    bit   any_pass = 1'b0;
    for (int t = 0; t < TAPS; t++) begin
      any_pass |= pass_map[lane][t];
      if (!pass_map[lane][t] && first_fail < 0)
        first_fail = t;
    end
    if (first_fail < 0 || !any_pass)
      return run;
    run.ok = 1'b1;
    run.first = -1;
    for (int t = first_fail + 1; t < TAPS; t++)
      if (pass_map[lane][t]) begin
        run.first = t;
        break;
      end
    if (run.first < 0) begin
      run.first = 0;
      run.last = first_fail - 1;
    end else begin
      run.last = run.first;
      while (run.last < TAPS - 1 && pass_map[lane][run.last + 1])
        run.last++;
    end
    return run;
  endfunction

  // Map shapes: eyes as alternating runs, random taps, and the edge cases
  // of the rules (no failing tap, no passing tap, a run of one tap at either
  // end, a first failure at tap 0, a run up to tap 127). Shape -1 mixes them
  // all, and shape -2 leaves out the two that fail the sweep.
  function automatic void new_map(input int shape);
    for (int lane = 0; lane < 8; lane++) begin
      int kind = shape >= 0 ? shape : shape == -3 ? $urandom_range(0, 3) : $urandom_range(0, 9);
      bit value = 1'($urandom);
      int length = 0;
      while (shape == -2 && kind inside {5, 6})
        kind = $urandom_range(0, 9);
      phase[lane] = $urandom_range(0, 6);
      reversed[lane] = 1'($urandom);
      for (int t = 0; t < TAPS; t++) begin
        case (kind)
          0, 1, 2, 3: begin
            if (length == 0) begin
              value = !value;
              length = $urandom_range(1, kind == 0 ? 6 : 70);
            end
            length--;
            pass_map[lane][t] = value;
          end
          4:       pass_map[lane][t] = 1'($urandom);
          5:       pass_map[lane][t] = 1'b1;
          6:       pass_map[lane][t] = 1'b0;
          7:       pass_map[lane][t] = t == 127 || t < 5;
          8:       pass_map[lane][t] = t != 0 && t < 100;
          default: pass_map[lane][t] = t == 0 || t >= 60;
        endcase
      end
    end
  endfunction

  // no lane passes tap 0, so the idle check runs, and none passes tap 32
  // either when asked
  function automatic void no_idle_at_0(input bit none_at_32);
    for (int lane = 0; lane < 8; lane++) begin
      pass_map[lane][0] = 1'b0;
      if (none_at_32)
        pass_map[lane][32] = 1'b0;
    end
  endfunction

  function automatic bit map_fails();
    for (int lane = 0; lane < 8; lane++)
      if (!select_run(lane).ok)
        return 1'b1;
    return 1'b0;
  endfunction

  // The idle check looks at tap 32 and tap 0 when no lane passes tap 0, and
  // a map without idle words at either fails there, after 128 windows.
  function automatic bit idle_seen();
    for (int lane = 0; lane < 8; lane++)
      if (pass_map[lane][0] || pass_map[lane][32])
        return 1'b1;
    return 1'b0;
  endfunction

  // Published results, checked against the map of the sweep that ended.
  // The clocks from the end of the last window to the centring's LOADN are
  // counted for the link-up times.
  int  published;
  bit  stale_map;
  int  evaluation_clocks;
  int  evaluation_longest;
  int  idle_restarts;
  int  idle_failures;

  always @(posedge clk_link) begin
    if (dut.state.name() == "CHECK_DECIDE" && dut.count == 7 && !rst_link)
      if (dut.check_seen)
        idle_restarts++;
      else if (dut.check_fail)
        idle_failures++;
    if (dut.state.name() inside {"EVALUATE", "SCAN", "RESULT"})
      evaluation_clocks++;
    else if (evaluation_clocks != 0) begin
      if (evaluation_clocks > evaluation_longest)
        evaluation_longest = evaluation_clocks;
      evaluation_clocks = 0;
    end
  end

  always @(result_toggle) begin
    #1;
    if ($time > 1000)
      check_published();
  end

  task automatic check_published();
    published++;
    check(!stale_map, "publish_from_complete_sweep", "a toggle came from a sweep cut short");
    check(result_failed == (map_fails() || !idle_seen()), "result_failed",
          $sformatf("failed %b, map fails %b, idle seen %b", result_failed, map_fails(), idle_seen()));
    if (!result_failed)
      for (int lane = 0; lane < 8; lane++) begin
        automatic run_t run = select_run(lane);
        check(int'(result_tap[lane]) == (run.first + run.last) >> 1, "result_tap",
              $sformatf("lane %0d: tap %0d, run %0d to %0d", lane, result_tap[lane], run.first, run.last));
        check(int'(result_width[lane]) == run.last - run.first + 1, "result_width",
              $sformatf("lane %0d: width %0d, run %0d to %0d", lane, result_width[lane], run.first, run.last));
        check(tap[lane] == int'(result_tap[lane]), "centred",
              $sformatf("lane %0d: delay at %0d, centre %0d", lane, tap[lane], result_tap[lane]));
      end
  endtask

  task automatic wait_state(input string state, input int limit);
    repeat (limit) begin
      @(posedge clk_link);
      #1;
      if (dut.state.name() == state)
        return;
    end
    check(1'b0, "state_reached", $sformatf("%s not reached in %0d clocks", state, limit));
  endtask

  // One sweep from a link reset, cut short by another reset when cut >= 0,
  // that many clocks into the given state. A map for a cut has idle words at
  // tap 0 and lanes that pass unless the cut is in RESULT, where a failed
  // result would be published.
  task automatic sweep(input int shape, input string cut_state, input int cut);
    int toggles_before = published;
    new_map(shape);
    if (shape == -3)
      no_idle_at_0($urandom_range(0, 3) == 0);
    if (cut >= 0)
      while (!pass_map[0][0] || map_fails() != (cut_state == "RESULT"))
        new_map(shape);
    stale_map = 1'b0;
    repeat (3) @(negedge clk_link);
    rst_link = 1'b0;
    if (cut >= 0) begin
      wait_state(cut_state, 100_000);
      repeat (cut) @(posedge clk_link);
      @(negedge clk_link);
      rst_link = 1'b1;
      stale_map = 1'b1;
      repeat (4) @(posedge clk_link);
      check(published == toggles_before, "no_publish_when_cut", $sformatf("%0d toggles", published - toggles_before));
      return;
    end
    for (int clocks = 0; clocks < 100_000 && published == toggles_before; clocks++)
      @(posedge clk_link);
    check(published == toggles_before + 1, "one_publish", $sformatf("%0d toggles", published - toggles_before));
    if (!result_failed) begin
      repeat (20) @(posedge clk_link);
      check(dut.state.name() == "TRAIN" && !align_hold, "trains_after_centring",
            $sformatf("state %s", dut.state.name()));
    end else begin
      repeat (20) @(posedge clk_link);
      check(failed, "failed_level", "no failure level after a failed sweep");
    end
    @(negedge clk_link);
    rst_link = 1'b1;
  endtask

  initial begin
    automatic int sweeps = 1000;
    void'($value$plusargs("sweeps=%d", sweeps));
    move_last = '0;
    toggle = '0;
    for (int lane = 0; lane < 8; lane++)
      tap[lane] = 0;
    repeat (4) @(posedge clk_link);

    // every map shape on all lanes at once, then mixed maps
    for (int shape = 0; shape < 10; shape++)
      sweep(shape, "", -1);
    for (int i = 0; i < sweeps; i++)
      sweep(i % 8 == 7 ? -3 : i % 2 == 0 ? -1 : -2, "", -1);
    $display("%0t %0d sweeps published, at most %0d clocks from the end of the last window to the centring",
             $time, published, evaluation_longest);
    check(evaluation_longest == 1163, "evaluation_clocks",
          $sformatf("%0d clocks, the specification gives 1,163", evaluation_longest));
    $display("%0d sweeps started again from the idle check, %0d failed in it", idle_restarts, idle_failures);
    check(idle_restarts > 0 && idle_failures > 0, "idle_check_covered",
          $sformatf("%0d restarts, %0d failures", idle_restarts, idle_failures));

    // resets in the evaluation, the centring and the sweep
    for (int i = 0; i < 80; i++) begin
      case (i % 4)
        0: sweep(-1, "SCAN", $urandom_range(0, 1160));
        1: sweep(-1, "RESULT", 0);
        2: sweep(-1, "CENTRE_STEP", $urandom_range(0, 500));
        default: sweep(-1, "SWEEP", $urandom_range(0, 3000));
      endcase
      sweep(-1, "", -1);
    end

    report();
    $finish;
  end

  initial begin
    #200_000_000_000;
    check(1'b0, "timeout", "simulation did not finish");
    report();
    $finish;
  end

endmodule
