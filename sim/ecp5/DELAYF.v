`timescale 1ps/1ps
// Behavioural model of the ECP5 input delay: 25 ps per tap by default, LOADN loads DEL_VALUE, MOVE steps, DIRECTION 0 adds
// Timing model: blocking updates in clocked processes, initial values and
// the unused GSR and mode parameters are intended.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module DELAYF (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  parameter DEL_MODE = "USER_DEFINED";
  parameter integer DEL_VALUE = 0;
  parameter integer TAP_PS = 25;

  integer tap = DEL_VALUE;
  reg     z = 1'b0;

  // The plusarg +DELAYF_TAP_PS=n sets the tap size of every instance, and a
  // testbench can give one instance its own by writing tap_ps.
  integer tap_ps = TAP_PS;

  initial
    if ($value$plusargs("DELAYF_TAP_PS=%d", tap_ps) == 0)
      tap_ps = TAP_PS;

  assign Z = z;
  assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

  // each edge travels on its own, so edges closer than the delay all arrive
  task automatic arrive(input reg value, input integer delay_ps);
    #(delay_ps) z = value;
  endtask

  initial forever begin
    @(A);
    fork
      arrive(A, tap * tap_ps);
    join_none
  end

  always @(negedge LOADN)
    tap = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (DIRECTION && tap > 0)
        tap = tap - 1;
      else if (!DIRECTION && tap < 127)
        tap = tap + 1;
    end

endmodule
