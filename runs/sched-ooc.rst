===========================================
Scheduler and frame manager, out of context
===========================================

Each module was synthesized alone and placed and routed out of context at
120 MHz, a third above the 90 MHz core clock::

   yosys -p "read_slang rtl/daloa_pkg.sv rtl/fp32_add.sv rtl/<module>.sv --top <module>;
             synth_ecp5 -nowidelut -top <module> -json <module>.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
     --json <module>.json --freq 120 --report <module>.report.json

Only the default seed was run.

Results
=======

==============  ============  ===========  ======  ==============  ==========
Module          Fmax before   Fmax after   FFs     LUT4 and carry  RAM (RAMW)
==============  ============  ===========  ======  ==============  ==========
scheduler       133.4 MHz     unchanged    1,418   2,157           0
frame_manager   66.1 MHz      106.4 MHz    1,047   2,380           40
==============  ============  ===========  ======  ==============  ==========

::

   scheduler:     Max frequency for clock 'clk_core': 133.42 MHz (PASS at 120.00 MHz)
   frame_manager: ERROR: Max frequency for clock 'clk_core': 106.37 MHz (FAIL at 120.00 MHz)

The claimed-tile bitmaps of the two open frames (two times 32 rows of 40
bits) sit in 40 distributed RAM cells, not in flip-flops.

Frame manager
=============

The first run reached 66 MHz, below even the core clock. Its critical path
ran from the written-tile counters through the finish decision, the claim
lookup and the read of the claimed-tile RAM, whose address depended on the
lookup, to the enables of the claim answer, about 16 LUT levels. Four changes
brought it to 106 MHz:

* The claim lookup takes two clocks. The first reads both frame slots' rows
  of the claimed-tile RAM and registers the hit, the window check and the
  free frame and buffer, the second decides. The row is written back one
  clock later from registers, before the next claim can read it.
* The finish decision (which frame, complete or not, newer than the last
  handed over or not) and the set of frames a deadline would close are
  registered. After every operation the frame manager waits one clock so a
  registered decision never acts on a frame the previous clock changed.
* Claim buffer and weights are loaded on every decision, not only on an ok.
* A claim is granted only in a clock in which no operation of higher
  priority runs.

The last point also fixes a hang in the first version, where a claim that
arrived in the clock of a deadline or a finish was acknowledged but never
answered.

The remaining path, about 10 LUT levels, is the priority chain of the idle
state (discard, deadline, finish, claim) into the enables of the frame
records. It meets the 90 MHz core clock with 18% margin but misses the
120 MHz target. Registering the choice of operation one clock ahead is the
next step, taken in the run record Frame manager out of context, 120 MHz. The scheduler and frame manager tests (``make test-sched``) pass
on the changed frame manager.
