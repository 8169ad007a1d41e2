`timescale 1ps/1ps
// ECP5 input delay for the bit-level full-rate run: taps as in sim/ecp5, but
// the delay is applied by the IDDR71B beside it (tb/fullrate/ecp5/IDDR71B.v)
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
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
  integer tap_ps = TAP_PS;

  // Offset of the pair before the pin, written by the testbench. The node
  // then changes every pair of a link in one time slot, and the offset is
  // added where the edge is sampled.
  integer board_ps = 0;

  initial
    if ($value$plusargs("DELAYF_TAP_PS=%d", tap_ps) == 0)
      tap_ps = TAP_PS;

  assign Z = A;
  assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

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
