`timescale 1ps/1ps
// Behavioural model of the ECP5 7:1 input gearbox
// Timing model: blocking updates in clocked processes, initial values and
// the unused GSR and mode parameters are intended.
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

  // 1: each ALIGNWD pulse moves the window two bit times earlier, 0: two later.
  // The plusarg +IDDR71B_ALIGNWD_LATER selects 0 for every instance, so a
  // whole-design testbench can change it without a rebuild.
  parameter integer ALIGNWD_EARLIER = 1;

  // 1: Q0 holds the oldest bit of the word, 0: Q6 does. The plusarg
  // +IDDR71B_FIRST_BIT_Q6 selects 0 for every instance.
  parameter integer FIRST_BIT_Q0 = 1;

  // newest sample in bit 0, one per ECLK edge
  reg [12:0] history = 13'b0;
  reg        align_last = 1'b0;
  integer    offset = 0;
  time       last_edge = 0;
  time       last_change = 0;

  integer step = ALIGNWD_EARLIER != 0 ? 2 : 5;
  reg     first_q0 = FIRST_BIT_Q0 != 0;

  // The plusargs +IDDR71B_SETUP_PS=n and +IDDR71B_HOLD_PS=n set the sampling
  // window of every instance, to narrow the eye.
  integer setup_ps = SETUP_PS;
  integer hold_ps  = HOLD_PS;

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

  // data that moves inside the setup or hold window is sampled as X
  initial forever begin
    @(ECLK);
    if (ECLK === 1'b0 || ECLK === 1'b1) begin
      history = {history[11:0], $time - last_change < time'(setup_ps) ? 1'bx : D};
      last_edge = $time;
    end
  end

  initial forever begin
    @(D);
    if ($time - last_edge < time'(hold_ps))
      history[0] = 1'bx;
    last_change = $time;
  end

  // window index, larger is earlier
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
