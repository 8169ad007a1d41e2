`timescale 1ps/1ps
// ECP5 edge clock divider for the bit-level full-rate run: sim/ecp5 with its
// edge process as an always block and no output delay
// Timing model: blocking updates in clocked processes, initial values and
// the unused GSR and mode parameters are intended.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off SYNCASYNCNET */
module CLKDIVF (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  parameter GSR = "DISABLED";
  parameter DIV = "2.0";
  parameter integer QUIET_PS  = 5000;
  parameter integer GLITCH_PS = 1000;
  parameter integer STALL_PS  = 5000;
  parameter integer OUT_PS    = 50;

  localparam integer HALVES = DIV == "3.5" ? 7 : 4;
  localparam integer HIGH   = DIV == "3.5" ? 4 : 2;

  // The phase is known only after RST was released while CLKI was stopped.
  // Without that, or after a runt or a pause on CLKI, the model divides by
  // one half period too many, so the gearboxes frame words wrongly but the
  // divided clock keeps running.
  reg     out = 1'b0;
  reg     in_step = 1'b0;
  reg     armed = 1'b0;
  reg     seen = 1'b0;
  reg     reset_high = 1'b0;
  integer phase = 0;
  integer slip = 0;
  time    last_edge = 0;

  // The divided clock rises in the time slot of its ECLK edge, one delta
  // after the IDDR71B models have taken that edge's sample, as 50 ps later
  // in sim/ecp5. That saves two time slots per word.
  assign CDIVX = out;

  always @(posedge RST) begin
    out = 1'b0;
    phase = 0;
    armed = 1'b0;
    reset_high = RST === 1'b1;
  end

  // an X that settles to 0 at start-up is no reset
  always @(negedge RST) begin
    if (reset_high) begin
      armed = !seen || $time - last_edge >= time'(QUIET_PS);
      if (!armed)
        in_step = 1'b0;
    end
    reset_high = 1'b0;
  end

  always @(posedge ALIGNWD)
    if (!RST)
      slip = slip + 2;

  always @(CLKI) begin
    if (RST !== 1'b0) begin
      out = 1'b0;
    end else if (armed) begin
      armed = 1'b0;
      in_step = 1'b1;
      phase = 0;
      out = CLKI;
    end else begin
      if (seen && ($time - last_edge < time'(GLITCH_PS) || $time - last_edge > time'(STALL_PS)))
        in_step = 1'b0;
      if (slip > 0) begin
        slip = slip - 1;
      end else begin
        phase = (phase + 1) % (in_step ? HALVES : HALVES + 1);
        out = phase < HIGH;
      end
    end
    last_edge = $time;
    seen = 1'b1;
  end

endmodule
