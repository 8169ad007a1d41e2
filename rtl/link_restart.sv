// Restart sequencer of one link, on the core clock.
// We watch the divided link clock through a toggle that the link side turns
// over every four divided clocks. When it stays still for 64 core clocks the
// link is lost and held in reset. Once it has moved steadily for 256 core
// clocks we stop ECLKSYNCB, reset CLKDIVF and the IDDR71Bs, load the DELAYF
// setting, restart the edge clock and only then release the link logic.
// The DELAYF setting is LINK_DELAY in fixed mode, the taps of the last sweep
// in automatic mode, or tap 0 when the link side is to sweep. The mode, the
// setting and the sweep decision are taken when the clock is stopped and
// stay until the next restart.
module link_restart (
  input  logic            clk_core,
  input  logic            rst_core,
  input  logic            soft_reset,
  input  logic [6:0]      delay_value,
  input  logic            link_fixed,
  input  logic            beat,
  input  logic            realign,
  input  logic            result_seen,
  input  logic            result_failed,
  input  logic            link_failed,
  input  logic [7:0][6:0] result_tap,
  input  logic [7:0][7:0] result_width,
  output logic            hold,
  output logic            hold_link,
  output logic            mode_fixed,
  output logic            mode_sweep,
  output logic            eclk_stop,
  output logic            divider_reset,
  output logic            delay_loadn,
  output logic [7:0]      delay_move,
  output logic            lost,
  output logic            realign_report,
  output logic            eye_fail,
  output logic [7:0][6:0] lane_tap,
  output logic [7:0][7:0] lane_width
);

  localparam int LOST_CLOCKS   = 64;
  localparam int ALIVE_CLOCKS  = 256;
  localparam int STEP_CLOCKS   = 16;
  localparam int REPORT_CLOCKS = 128;

  // The beat turns over every 47 ns, under six core clocks at 120 MHz, so a
  // longer gap than this means the divided clock is not running steadily.
  localparam int GAP_CLOCKS   = 16;

  typedef enum logic [2:0] {
    WATCH,
    WAIT_CLOCK,
    STOP_CLOCK,
    RESET_DIVIDER,
    STEP_DELAY,
    START_CLOCK
  } state_t;

  state_t          state;
  logic            beat_last;
  logic [6:0]      quiet;
  logic [8:0]      alive;
  logic [3:0]      timer;
  logic [6:0]      steps;
  logic [7:0]      lane_below;
  logic            hold_set;
  logic            hold_clear;
  logic [1:0]      realign_pending;
  logic [6:0]      realign_wait;
  logic            soft_started;
  logic            capture;
  logic            sweep;
  logic            held_valid;
  logic            sweep_needed;
  logic            result_last;
  logic [1:0]      result_settle;
  logic [1:0]      result_wait;
  logic            result_take;
  logic [7:0][6:0] taken_tap;
  logic [7:0][7:0] taken_width;
  logic            taken_failed;
  logic            result_accept;
  logic            eye_restart;

  // clock watchdog
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      beat_last <= 1'b0;
      quiet     <= '0;
      alive     <= '0;
    end else begin
      beat_last <= beat;

      if (beat != beat_last || state == STOP_CLOCK || state == RESET_DIVIDER ||
          state == STEP_DELAY || state == START_CLOCK)
        quiet <= '0;
      else if (quiet != '1)
        quiet <= quiet + 7'd1;

      if (quiet >= 7'(GAP_CLOCKS))
        alive <= '0;
      else if (alive != 9'(ALIVE_CLOCKS))
        alive <= alive + 9'd1;
    end

  // The settings are taken when the link is already held in reset, so that
  // the values passed to the link side never change while it runs.
  assign capture = state == WAIT_CLOCK && alive == 9'(ALIVE_CLOCKS) && hold_link;
  assign sweep   = !link_fixed && (!held_valid || sweep_needed || soft_started || soft_reset);

  // Lanes still below their tap. The compare is registered to keep it off
  // the sequence paths, and steps only change on the last clock of a step.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      lane_below <= '0;
    else
      for (int lane = 0; lane < 8; lane++)
        lane_below[lane] <= !mode_sweep && steps < lane_tap[lane];

  // sequence
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state         <= WATCH;
      timer         <= '0;
      steps         <= '0;
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b0;
      delay_loadn   <= 1'b1;
      delay_move    <= '0;
      lost          <= 1'b0;
      soft_started  <= 1'b0;
    end else begin
      lost  <= 1'b0;
      timer <= timer + 4'd1;

      if (capture)
        soft_started <= 1'b0;
      else if ((state == WATCH || state == WAIT_CLOCK) && soft_reset)
        soft_started <= 1'b1;

      case (state)
        WATCH:
          if (hold || soft_reset || eye_restart) begin
            state <= WAIT_CLOCK;
          end else if (quiet == 7'(LOST_CLOCKS)) begin
            state <= WAIT_CLOCK;
            lost  <= 1'b1;
          end

        WAIT_CLOCK:
          if (capture) begin
            state     <= STOP_CLOCK;
            eclk_stop <= 1'b1;
            timer     <= '0;
          end

        STOP_CLOCK:
          if (timer == 4'(STEP_CLOCKS - 1)) begin
            state         <= RESET_DIVIDER;
            divider_reset <= 1'b1;
            delay_loadn   <= 1'b0;
          end

        RESET_DIVIDER:
          if (timer == 4'(STEP_CLOCKS - 1)) begin
            state         <= STEP_DELAY;
            divider_reset <= 1'b0;
            delay_loadn   <= 1'b1;
            steps         <= '0;
          end

        // one DELAYF tap per four clocks on every lane below its tap
        STEP_DELAY: begin
          for (int lane = 0; lane < 8; lane++)
            delay_move[lane] <= lane_below[lane] && timer[1] == 1'b1;
          if (timer[1:0] == 2'd3) begin
            if (lane_below == '0) begin
              state     <= START_CLOCK;
              eclk_stop <= 1'b0;
              timer     <= '0;
            end else begin
              steps <= steps + 7'd1;
            end
          end
        end

        START_CLOCK:
          if (timer == 4'(STEP_CLOCKS - 1))
            state <= WATCH;

        default:
          state <= WATCH;
      endcase
    end

  // A dying clock can garble a few words before it stops, and a lost link
  // counts as lost, not as a realignment. So we report a realignment only
  // when no loss is declared within the detection time after it.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      realign_pending <= '0;
      realign_wait    <= '0;
      realign_report  <= 1'b0;
    end else begin
      realign_report <= 1'b0;
      if (lost) begin
        realign_pending <= '0;
        realign_wait    <= '0;
      end else if (realign_pending != '0 && realign_wait == 7'(REPORT_CLOCKS - 1)) begin
        realign_report  <= 1'b1;
        realign_pending <= realign_pending - 2'd1 + 2'(realign);
        realign_wait    <= '0;
      end else begin
        if (realign && realign_pending != '1)
          realign_pending <= realign_pending + 2'd1;
        if (realign_pending != '0)
          realign_wait <= realign_wait + 7'd1;
      end
    end

  // Sweep results come as held data behind a toggle. The link side writes
  // them once per sweep and then turns the toggle, and we read them three
  // clocks after we see it turn. As in the toggle crossing, the first value
  // after a core reset is the reference and not a result.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      result_last   <= 1'b0;
      result_settle <= '0;
      result_wait   <= '0;
      eye_fail      <= 1'b0;
    end else begin
      result_last <= result_seen;
      eye_fail    <= result_take && taken_failed;
      if (result_settle != 2'd3)
        result_settle <= result_settle + 2'd1;
      if (result_wait != '0)
        result_wait <= result_wait + 2'd1;
      else if (result_settle == 2'd3 && result_seen != result_last)
        result_wait <= 2'd1;
    end

  assign result_take = result_wait == 2'd3;

  // The held results are copied by flops of this clock alone in the clock
  // before they are used, so no logic sits on the crossing.
  always_ff @(posedge clk_core)
    if (result_wait == 2'd2) begin
      taken_tap    <= result_tap;
      taken_width  <= result_width;
      taken_failed <= result_failed;
    end

  // A failed sweep asks for a full restart when the link is running. Good
  // taps are taken only before the settings of a restart are captured, so
  // that a late result cannot change the taps that are being loaded.
  // The link side also shows a failed sweep as a level while it waits, so a
  // failure whose toggle fell in a core reset still restarts the link. It
  // is counted only through the toggle.
  assign eye_restart   = state == WATCH && ((result_take && taken_failed) || (link_failed && !hold));
  assign result_accept = result_take && !taken_failed && !capture
                      && (state == WATCH || state == WAIT_CLOCK);

  // Mode, sweep decision and held taps have no reset: a core reset alone
  // leaves the link running on them. held_valid is clear after
  // configuration and after every restart in fixed mode, so the first
  // restart in automatic mode always sweeps.
  initial begin
    mode_fixed   = 1'b0;
    mode_sweep   = 1'b1;
    held_valid   = 1'b0;
    sweep_needed = 1'b0;
    lane_tap     = '0;
    lane_width   = '0;
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      mode_fixed <= link_fixed;
      mode_sweep <= sweep;
    end

    if (capture && link_fixed) begin
      lane_tap   <= {8{delay_value}};
      lane_width <= '0;
      held_valid <= 1'b0;
    end else if (result_accept) begin
      lane_tap   <= taken_tap;
      lane_width <= taken_width;
      held_valid <= 1'b1;
    end

    if (result_take && taken_failed)
      sweep_needed <= 1'b1;
    else if (result_accept)
      sweep_needed <= 1'b0;
  end

  // Hold has no reset and powers up set. A core reset alone must leave an
  // aligned link running, while after configuration the link still needs one
  // restart. During a core reset the state above sits in WATCH, so hold keeps
  // its value.
  assign hold_set   = state == WATCH && !hold && (soft_reset || eye_restart || quiet == 7'(LOST_CLOCKS));
  assign hold_clear = state == START_CLOCK && timer == 4'(STEP_CLOCKS - 1);

  initial hold = 1'b1;

  always_ff @(posedge clk_core)
    if (hold_set)
      hold <= 1'b1;
    else if (hold_clear)
      hold <= 1'b0;

  // The link side goes into reset one clock after hold, so that the core side
  // has frozen its view of the link pointers before they move.
  initial hold_link = 1'b1;

  always_ff @(posedge clk_core)
    hold_link <= hold;

endmodule
