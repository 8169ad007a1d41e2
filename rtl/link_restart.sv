// Restart sequencer of one link, on the core clock.
// We watch the divided link clock through a toggle that the link side turns
// over every four divided clocks. When it stays still for 64 core clocks the
// link is lost and held in reset. Once it has moved steadily for 256 core
// clocks we stop ECLKSYNCB, reset CLKDIVF and the IDDR71Bs, load the DELAYF
// setting, restart the edge clock and only then release the link logic.
module link_restart (
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       soft_reset,
  input  logic [6:0] delay_value,
  input  logic       beat,
  input  logic       realign,
  output logic       hold,
  output logic       hold_link,
  output logic       eclk_stop,
  output logic       divider_reset,
  output logic       delay_loadn,
  output logic       delay_move,
  output logic       lost,
  output logic       realign_report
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

  state_t     state;
  logic       beat_last;
  logic [6:0] quiet;
  logic [8:0] alive;
  logic [3:0] timer;
  logic [6:0] steps;
  logic       hold_set;
  logic       hold_clear;
  logic [1:0] realign_pending;
  logic [6:0] realign_wait;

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

  // sequence
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state         <= WATCH;
      timer         <= '0;
      steps         <= '0;
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b0;
      delay_loadn   <= 1'b1;
      delay_move    <= 1'b0;
      lost          <= 1'b0;
    end else begin
      lost  <= 1'b0;
      timer <= timer + 4'd1;

      case (state)
        WATCH:
          if (hold || soft_reset) begin
            state <= WAIT_CLOCK;
          end else if (quiet == 7'(LOST_CLOCKS)) begin
            state <= WAIT_CLOCK;
            lost  <= 1'b1;
          end

        WAIT_CLOCK:
          if (alive == 9'(ALIVE_CLOCKS)) begin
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
            steps         <= delay_value;
          end

        // one DELAYF tap per four clocks, MOVE high for the first two
        STEP_DELAY: begin
          delay_move <= steps != '0 && timer[1] == 1'b1;
          if (timer[1:0] == 2'd3) begin
            if (steps == '0) begin
              state     <= START_CLOCK;
              eclk_stop <= 1'b0;
              timer     <= '0;
            end else begin
              steps <= steps - 7'd1;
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

  // Hold has no reset and powers up set. A core reset alone must leave an
  // aligned link running, while after configuration the link still needs one
  // restart. During a core reset the state above sits in WATCH, so hold keeps
  // its value.
  assign hold_set   = state == WATCH && !hold && (soft_reset || quiet == 7'(LOST_CLOCKS));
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
