=====================================
Frame manager out of context, 120 MHz
=====================================

The frame manager was placed and routed alone at 120 MHz, a third above the
90 MHz core clock, with ``make ooc-frame-manager``::

   yosys: read_slang rtl/daloa_pkg.sv rtl/frame_manager.sv; synth_ecp5 -nowidelut
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
     --freq 120 --seed 1 (and 2, side by side)

Before LUT mapping the target names every flip-flop after its register, so
the critical path in the nextpnr log reads ``claim_request[8]`` instead of a
generated net name. This changes no logic, but it does change placement, so
the same netlist without the renaming lands a few MHz away (see the end of
this record).

Results
=======

Each row is the frame manager of the named commit through the target above.

=========================================  ==========  ==========  ==============  =====
Frame manager                              Seed 1      Seed 2      LUT4 and carry  FFs
=========================================  ==========  ==========  ==============  =====
before (9a6e488)                           107.3 MHz   97.7 MHz    2,413           1,047
choice ahead and match stage (083c7e2)     137.9 MHz   140.9 MHz   2,434           1,212
weight commit as an operation (b299b10)    138.7 MHz   141.2 MHz   2,445           1,352
one array per frame field (b432a99)        139.3 MHz   137.2 MHz   2,137           1,352
=========================================  ==========  ==========  ==============  =====

The last netlist also passes on seeds 3 and 4 (138.9 and 142.9 MHz). The
40 distributed RAM cells of the claimed-tile rows are unchanged.

Cause
=====

Before, both seeds failed on the claim decision. In the decision clock the
claimed column was selected out of the 40-bit row word (five LUT levels),
and the result, together with the priority chain of the idle state
(settle, discard, deadline, finish, claim grant), drove the enables of the
frame records, the buffer states and the claim answer. Seed 2::

   clk-to-q  0.40  0.40 Source claim_request[8]\TRELLIS_FF.Q
   logic     0.18  1.26 Source look_row[37]\TRELLIS_FF_Q_LUT4_Z_2.F
   logic     0.18  4.52 Source look_row[34]\TRELLIS_FF_Q_LUT4_D_Z_LUT4_D.F
   logic     0.18  5.26 Source look_closing\TRELLIS_FF_Q_LUT4_Z.F
   logic     0.18  6.26 Source look_stale\TRELLIS_FF_Q_LUT4_Z.F
   logic     0.18  7.24 Source finish_any\TRELLIS_FF_Q_LUT4_C_Z_LUT4_C_Z_LUT4_Z.F
   logic     0.18  8.97 Source finish_any\TRELLIS_FF_Q_LUT4_C_1_Z_LUT4_C_Z_LUT4_C.F
   setup     0.00 10.24 Source frames[177]\TRELLIS_FF.CE
   2.38 ns logic, 7.86 ns routing

Fix
===

We register the choice of operation one clock ahead. The idle-state chain
now sets one operation flag (discard start, discard, deadline, finish or
claim, and later the commit) in the clock after each operation, which the
old version spent settling, and the operation runs from the flag in the
next clock.
Nothing is chosen in a clock that runs an operation, so every choice still
sees the frame records after the previous one, and operations still come at
most every second clock. Whether a finishing frame is newer than the last
closed one is registered with the choice. ``claim_ready`` now comes from a
flag and no longer depends on ``claim_valid`` in the same clock.

The claim gets a match stage. The lookup registers both slots' row words and
row-valid bits with one-hot column and row masks, the match stage selects
the hit slot and tests the column, and the decision uses the registered
duplicate bit. The deadline finds its newest closing frame with three
comparisons side by side instead of a chain.

The weight commit is now an operation too, taken ahead of the others. It is
latched with its staged set, checked in the clock that chooses it and taken
in the next. Before, the check with its four frame comparisons sat between
the commit input and the 137 pending-set flip-flops. In the netlist without
renamed flip-flops this was the worst path of seed 1 at 083c7e2
(124.3 MHz).

This also closes a race. A commit for frame N that came in the clock of the
claim decision opening N was accepted while N opened with the old set, and
if an older pending set applied to N, the new set was dropped. The interface
allows either order but not this mix. A commit now waits for a claim already
accepted and goes ahead of one that is not, so it meets the frame in one of
the two documented orders.

After the changes the worst path of both seeds runs from the counters of a
draining frame through its release to the buffer states. Seed 1::

   clk-to-q  0.40  0.40 Source frame_claimed[19]\TRELLIS_FF.Q
   logic     0.18  3.12 Source frame_valid[1]\TRELLIS_FF_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1.F
   logic     0.18  5.75 Source buffers[2]\TRELLIS_FF_Q_LUT4_A_D_LUT4_C_Z_LUT4_Z.F
   setup     0.00  7.18 Source buffers[3]\TRELLIS_FF.DI
   2.02 ns logic, 5.16 ns routing

Latency
=======

The changes add latency at the claim and commit ports. No port of the frame
manager promises a fixed latency, and the scheduler waits for
``claim_done`` whatever it takes.

=======================================  ==========================  ==========
Event                                    Before                      After
=======================================  ==========================  ==========
``claim_valid`` to ``claim_ready``       same clock at the earliest  next clock
accepted claim to ``claim_done``         4 clocks                    5 clocks
claims back to back                      every 5 clocks              every 6
``commit_valid`` to ``commit_refused``   1 clock                     3 to 8
=======================================  ==========================  ==========

A deadline or a loss of every link is acted on one clock later than before.
The longest commit delay, 8 clocks with a claim in flight, is far shorter
than the time before the host can read ``WEIGHT_COMMIT`` after writing it
(six SCK periods after chip select falls, 240 ns at 25 MHz).

Icarus Verilog
==============

``iverilog -g2012`` stopped at the named assignment pattern that opened a
frame. Rewritten, it then aborted on every member select of the frame record
array, because Icarus 13 cannot select a member of an element of an unpacked
array of packed structs, whether the index is constant or not. It also hit
an internal error on the ``break`` in the end-of-frame grant loop. The frame
record is now one array per field, which also saved about 300 LUT4 and
carry cells, and the grant
loop has no ``break``. ``make icarus-frame-manager`` compiles the package
and the frame manager alone. It failed on the previous file with
``rtl/frame_manager.sv:629: syntax error`` and passes now, with 17 notes
that always blocks with constant part selects are made sensitive to the
whole vector. The other files of the four-state run are unchanged.

Checks
======

``make lint`` and the seven top-level cases pass on b432a99. ``make
test-sched`` now also runs ``tb/sched/commit_race_tb.sv``, which opens a
frame with one claim and commits a new set for it from 10 clocks before to
10 clocks after, and checks that every pair ends in one of the two orders.
It passes on b432a99 (76 passed, 0 failed, 55 of them the earlier cases,
commit accepted at 10 offsets and refused at 11). On the frame manager of
9a6e488 it fails at offset 2::

   FAIL offset 2: commit accepted but frame opened with 3e8000003e8000003e8000003e800000

The unrenamed netlist gave 105.0 and 109.5 MHz before and 135.5 and
138.6 MHz after. The frame manager has not been through a full-size run
since these changes.
