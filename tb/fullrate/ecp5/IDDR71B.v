`timescale 1ps/1ps
// ECP5 7:1 input gearbox for the bit-level full-rate run. It samples, at
// every ECLK edge, what the DELAYF named delay beside it would deliver: each
// change of D arrives after the pair's board offset and the delay of the tap
// in use when it came, and one inside the setup or hold window is an X, as
// in sim/ecp5. The window, bit order and ALIGNWD step are those of sim/ecp5.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module IDDR71B (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3,
  output reg Q4,
  output reg Q5,
  output reg Q6
);

  parameter GSR = "ENABLED";
  parameter integer SETUP_PS = 100;
  parameter integer HOLD_PS  = 100;
  parameter integer ALIGNWD_EARLIER = 1;
  parameter integer FIRST_BIT_Q0 = 1;

  localparam integer CHANGES = 16;

  reg [12:0] history = 13'b0;
  reg        align_last = 1'b0;
  integer    offset = 0;
  integer    step = ALIGNWD_EARLIER != 0 ? 2 : 5;
  reg        first_q0 = FIRST_BIT_Q0 != 0;
  integer    setup_ps = SETUP_PS;
  integer    hold_ps  = HOLD_PS;

  initial begin
    {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = 7'b0;
    if ($test$plusargs("IDDR71B_ALIGNWD_LATER"))
      step = 5;
    if ($test$plusargs("IDDR71B_FIRST_BIT_Q6"))
      first_q0 = 1'b0;
    if ($value$plusargs("IDDR71B_SETUP_PS=%d", setup_ps) == 0)
      setup_ps = SETUP_PS;
    if ($value$plusargs("IDDR71B_HOLD_PS=%d", hold_ps) == 0)
      hold_ps = HOLD_PS;
  end

  // the last changes of D with their arrival times, newest at index newest
  time    arrival [CHANGES];
  reg     level [CHANGES];
  integer newest = 0;

  initial
    for (int i = 0; i < CHANGES; i++) begin
      arrival[i] = 0;
      level[i] = 1'b0;
    end

  // A change that arrived within the hold time after an edge would have to
  // be known at that edge, so a delay shorter than the hold time is refused.
  always @(D) begin
    time delay_ps;
    delay_ps = time'(delay.board_ps + delay.tap * delay.tap_ps);
    if (delay_ps < time'(hold_ps))
      $fatal(1, "%m: delay of %0d ps is shorter than the hold time", delay_ps);
    newest = (newest + 1) % CHANGES;
    arrival[newest] = $time + delay_ps;
    level[newest] = D;
  end

  // The newest change that has arrived gives the sample, and any change
  // inside the window makes an X. Changes still on their way are passed
  // over, and the search ends at the first change before the window.
  always @(ECLK)
    if (ECLK === 1'b0 || ECLK === 1'b1) begin
      reg sample;
      reg got;
      reg unsure;
      reg done;
      got = 1'b0;
      unsure = 1'b0;
      done = 1'b0;
      sample = 1'b0;
      for (int k = 0; k < CHANGES && !done; k++) begin
        integer i;
        i = (newest - k + CHANGES) % CHANGES;
        if (arrival[i] + time'(setup_ps) > $time && arrival[i] < $time + time'(hold_ps))
          unsure = 1'b1;
        if (!got && arrival[i] <= $time) begin
          sample = level[i];
          got = 1'b1;
        end
        done = arrival[i] + time'(setup_ps) <= $time;
      end
      history = {history[11:0], unsure ? 1'bx : sample};
    end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= 7'b0;
      offset = 0;
      align_last = 1'b0;
    end else begin
      if (first_q0)
        {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= {history[offset],     history[offset + 1], history[offset + 2],
                                         history[offset + 3], history[offset + 4], history[offset + 5],
                                         history[offset + 6]};
      else
        {Q0, Q1, Q2, Q3, Q4, Q5, Q6} <= {history[offset],     history[offset + 1], history[offset + 2],
                                         history[offset + 3], history[offset + 4], history[offset + 5],
                                         history[offset + 6]};
      if (ALIGNWD && !align_last)
        offset = (offset + step) % 7;
      align_last = ALIGNWD;
    end

endmodule
