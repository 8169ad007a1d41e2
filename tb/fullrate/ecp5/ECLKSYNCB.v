`timescale 1ps/1ps
// ECP5 edge clock synchronizer for the bit-level full-rate run: the gate of
// sim/ecp5 as logic, and its restart runt from a process of its own
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  parameter integer GAP_PS  = 5000;
  parameter integer RUNT_PS = 200;

  reg  stop_meta = 1'b0;
  reg  stop_sync = 1'b0;
  reg  runt = 1'b0;
  reg  runt_level = 1'b0;
  reg  seen = 1'b0;
  time last_edge = 0;

  // The gate moves only while ECLKI is low, so the output follows ECLKI
  // through it as in sim/ecp5.
  assign ECLKO = runt ? runt_level : ECLKI & ~stop_sync;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  // A clock that comes back into an open gate starts with a runt pulse
  task automatic runt_pulse();
    runt_level = ECLKI;
    runt = 1'b1;
    #(RUNT_PS) runt_level = !ECLKI;
    #(RUNT_PS) runt = 1'b0;
  endtask

  always @(ECLKI) begin
    if (!stop_sync && !runt && seen && $time - last_edge > time'(GAP_PS))
      fork
        runt_pulse();
      join_none
    last_edge = $time;
    seen = 1'b1;
  end

endmodule
