// Link-side control of the DELAYF eye sweep, on the divided link clock.
// After the link reset we either train at once or first sweep the 128 DELAYF
// taps of all eight lanes together, one window of idle traffic per tap, then
// find each lane's run from the stored pass flags, one lane at a time, and
// load every lane with the centre of its passing run. The results go to the
// core as held data behind a toggle once all eight lanes are evaluated. In
// automatic mode a loss of alignment, or held taps that do not align in time,
// start a new sweep. A lane without an eye stops the link until the core
// restarts it.
// A sweep counts only while the node sends idle words. If no lane passes
// tap 0, the lanes look for idle words at tap 32 and tap 0 in turn, and the
// sweep starts again from tap 0 once a lane passes one of them, so idle
// words that start during a sweep cannot cut a run short.
module link_sweep #(
  parameter int WINDOW_WORDS = 1152
) (
  input  logic            clk_link,
  input  logic            rst_link,
  input  logic            fixed,
  input  logic            sweep_first,
  input  logic [7:0][6:0] lane_word,
  input  logic            aligned,
  input  logic            realign,
  output logic            align_hold,
  output logic            delay_loadn,
  output logic [7:0]      delay_move,
  output logic            result_toggle,
  output logic            result_failed,
  output logic            failed,
  output logic [7:0][6:0] result_tap,
  output logic [7:0][7:0] result_width
);

  localparam int SETTLE_WORDS = 4;
  localparam int LOAD_CLOCKS  = 4;
  localparam int COUNT_BITS   = $clog2(WINDOW_WORDS) > 4 ? $clog2(WINDOW_WORDS) : 4;

  localparam logic [COUNT_BITS-1:0] WINDOW_LAST = COUNT_BITS'(WINDOW_WORDS - 1);
  localparam logic [COUNT_BITS-1:0] SETTLE_LAST = COUNT_BITS'(SETTLE_WORDS - 1);
  localparam logic [COUNT_BITS-1:0] LOAD_LAST   = COUNT_BITS'(LOAD_CLOCKS - 1);

  // The last tap is recorded three clocks after its window, once its words
  // have passed the lane pipeline, so the results are taken, and the
  // evaluation started, a little later.
  localparam logic [COUNT_BITS-1:0] RESULT_CLOCK = COUNT_BITS'(7);

  // tap of the second idle check, about half a unit interval from tap 0
  localparam logic [6:0] CHECK_TAP = 7'd32;

  // room for the settling words and a run of 16 clean words
  if (WINDOW_WORDS < 24) begin : window_check
    $error("link_sweep: a window needs at least 24 words");
  end

  // The tests for counts below four look at the upper count bits alone,
  // which keeps carry chains out of them.
  if (SETTLE_WORDS != 4 || LOAD_CLOCKS != 4) begin : four_check
    $error("link_sweep: the count tests assume four settling words and four LOADN clocks");
  end

  typedef enum logic [3:0] {
    START,
    SWEEP,
    EVALUATE,
    SCAN,
    RESULT,
    CENTRE_LOAD,
    CENTRE_STEP,
    CENTRE_SETTLE,
    TRAIN,
    FAILED,
    CHECK_LOAD,
    CHECK_STEP,
    CHECK_WINDOW,
    CHECK_DECIDE
  } state_t;

  state_t                state;
  logic [COUNT_BITS-1:0] count;
  logic [6:0]            tap;
  logic                  timeout_on;
  logic                  observe;
  logic [2:0]            observe_delay;
  logic                  record;
  logic                  evaluate;
  logic                  publish;
  logic                  sweep_start;
  logic [7:0]            passed;
  logic [7:0]            below;
  logic                  lane_done;
  logic [7:0]            lane_result;
  logic                  lane_last;
  logic                  lane_found;
  logic [6:0]            lane_centre;
  logic [7:0]            lane_width;
  logic                  all_found;
  logic                  presence_pending;
  logic                  check_far;
  logic                  check_seen;
  logic [6:0]            check_count;
  logic                  check_fail;

  assign evaluate   = state == EVALUATE && count == RESULT_CLOCK;
  assign check_fail = state == CHECK_DECIDE && count == RESULT_CLOCK && !check_seen
                   && check_count == 7'd126;
  assign publish    = (state == RESULT && result_failed)
                   || (state == CENTRE_SETTLE && count == SETTLE_LAST) || check_fail;

  // loss of alignment, or held taps that did not align within four windows
  assign sweep_start = state == TRAIN && !fixed
                    && (realign || (timeout_on && !aligned && count == WINDOW_LAST && tap[1:0] == 2'd3));

  // sequence
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      state       <= START;
      count       <= '0;
      tap         <= '0;
      timeout_on  <= 1'b0;
      presence_pending <= 1'b0;
      check_far   <= 1'b0;
      check_seen  <= 1'b0;
      check_count <= '0;
      align_hold  <= 1'b1;
      delay_loadn <= 1'b1;
      delay_move  <= '0;
      observe     <= 1'b0;
    end else begin
      count       <= count + 1'b1;
      delay_loadn <= 1'b1;
      delay_move  <= '0;
      observe     <= 1'b0;

      case (state)
        START: begin
          count <= '0;
          tap   <= '0;
          if (fixed) begin
            state       <= TRAIN;
            align_hold  <= 1'b0;
          end else if (sweep_first) begin
            state            <= SWEEP;
            presence_pending <= 1'b1;
          end else begin
            state       <= TRAIN;
            align_hold  <= 1'b0;
            timeout_on  <= 1'b1;
          end
        end

        // LOADN for tap 0, one MOVE for every later tap, then observe the rest of the window
        SWEEP: begin
          delay_loadn <= !(tap == '0 && count[COUNT_BITS-1:2] == '0);
          delay_move  <= {8{tap != '0 && count[COUNT_BITS-1:1] == '0}};
          observe     <= count[COUNT_BITS-1:2] != '0;
          if (count == WINDOW_LAST) begin
            count <= '0;
            tap   <= tap + 7'd1;
            if (tap == 7'd127)
              state <= EVALUATE;
          end
          // tap 0 is recorded early in the window of tap 1
          if (presence_pending && record) begin
            presence_pending <= 1'b0;
            if (passed == '0) begin
              state       <= CHECK_LOAD;
              count       <= '0;
              check_far   <= 1'b1;
              check_count <= '0;
            end
          end
        end

        // idle check: tap 0 by LOADN, or tap 32 by LOADN and 32 MOVE pulses
        CHECK_LOAD: begin
          delay_loadn <= count[COUNT_BITS-1:2] != '0;
          if (count == LOAD_LAST) begin
            state <= CHECK_STEP;
            count <= '0;
            tap   <= '0;
          end
        end

        CHECK_STEP: begin
          delay_move <= {8{count[1] && check_far && tap != CHECK_TAP}};
          if (count[1:0] == 2'd3) begin
            if (!check_far || tap == CHECK_TAP) begin
              state      <= CHECK_WINDOW;
              count      <= '0;
              check_seen <= 1'b0;
            end else begin
              tap <= tap + 7'd1;
            end
          end
        end

        CHECK_WINDOW: begin
          observe <= count[COUNT_BITS-1:2] != '0;
          if (count == WINDOW_LAST) begin
            state <= CHECK_DECIDE;
            count <= '0;
          end
        end

        // idle words seen: sweep from tap 0; none: try the other tap, and
        // after 128 windows without any the sweep fails
        CHECK_DECIDE: begin
          if (record && passed != '0)
            check_seen <= 1'b1;
          if (count == RESULT_CLOCK) begin
            count <= '0;
            if (check_seen) begin
              state <= SWEEP;
              tap   <= '0;
            end else if (check_count == 7'd126) begin
              state <= FAILED;
            end else begin
              state       <= CHECK_LOAD;
              check_far   <= !check_far;
              check_count <= check_count + 7'd1;
            end
          end
        end

        EVALUATE:
          if (evaluate) begin
            state <= SCAN;
            tap   <= 7'd1;
          end

        // the evaluator reads the store one address per clock
        SCAN: begin
          tap <= tap + 7'd1;
          if (lane_last)
            state <= RESULT;
        end

        RESULT: begin
          count <= '0;
          if (result_failed)
            state <= FAILED;
          else
            state <= CENTRE_LOAD;
        end

        CENTRE_LOAD: begin
          delay_loadn <= 1'b0;
          if (count == LOAD_LAST) begin
            state <= CENTRE_STEP;
            count <= '0;
            tap   <= 7'd1;
          end
        end

        // Step s = 0 to 126 reads address s + 1, whose bits say which lanes
        // have their centre above s. MOVE is high in the second half of the
        // step for those lanes.
        CENTRE_STEP: begin
          delay_move <= {8{count[1]}} & below;
          if (count[1:0] == 2'd3) begin
            if (tap == 7'd127) begin
              state <= CENTRE_SETTLE;
              count <= '0;
            end else begin
              tap <= tap + 7'd1;
            end
          end
        end

        CENTRE_SETTLE:
          if (count == SETTLE_LAST) begin
            state       <= TRAIN;
            count       <= '0;
            tap         <= '0;
            align_hold  <= 1'b0;
          end

        TRAIN:
          if (aligned) begin
            timeout_on <= 1'b0;
          end

        default: ;
      endcase

      // the held-tap timeout counts windows in the low bits of tap
      if (state == TRAIN && count == WINDOW_LAST) begin
        count <= '0;
        tap   <= tap + 7'd1;
      end

      if (sweep_start) begin
        state            <= SWEEP;
        count            <= '0;
        tap              <= '0;
        timeout_on       <= 1'b0;
        align_hold       <= 1'b1;
        presence_pending <= 1'b1;
      end
    end

  // The observation gate follows the words through the fabric register in
  // front of us and the lane stage, so that each tap is judged on words that
  // crossed the DELAYF at that tap.
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link)
      observe_delay <= '0;
    else
      observe_delay <= {observe_delay[1:0], observe};

  assign record = observe_delay[2] && !observe_delay[1];

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    link_sweep_lane sweep_lane (
      .clk_link (clk_link),
      .word     (lane_word[lane]),
      .observe  (observe_delay[1]),
      .passed   (passed[lane])
    );
  end

  link_sweep_eval evaluator (
    .clk_link  (clk_link),
    .rst_link  (rst_link),
    .address   (tap),
    .record    (record),
    .passed    (passed),
    .start     (evaluate),
    .word      (below),
    .lane_done (lane_done),
    .lane      (lane_result),
    .last      (lane_last),
    .found     (lane_found),
    .centre    (lane_centre),
    .width     (lane_width)
  );

  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link)
      all_found <= 1'b0;
    else if (evaluate)
      all_found <= 1'b1;
    else if (lane_done && !lane_found)
      all_found <= 1'b0;

  // Results have no reset. They are held while the core reads them, which a
  // link reset must not disturb. The lanes are written one at a time, so a
  // sweep cut short in its evaluation leaves a mix of two sweeps here, but
  // the toggle turns only once every lane is written, and the core copies
  // the results only when it sees the toggle turn.
  initial begin
    result_toggle = 1'b0;
    result_failed = 1'b0;
    result_tap    = '0;
    result_width  = '0;
  end

  always_ff @(posedge clk_link) begin
    if (check_fail)
      result_failed <= 1'b1;
    for (int lane = 0; lane < 8; lane++)
      if (lane_done && lane_result[lane]) begin
        result_tap[lane]   <= lane_centre;
        result_width[lane] <= lane_width;
      end
    if (lane_last)
      result_failed <= !all_found;
    if (publish)
      result_toggle <= !result_toggle;
  end

  // the core restarts a link that waits here, even if it missed the toggle
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) failed <= 1'b0;
    else          failed <= state == FAILED;

endmodule
