===================================================
Full-size run 7: every clock met but the core clock
===================================================

Run 7 took commit ee626f9: run 6's RTL with the scheduler's compare in a
clock of its own, the video pins on a reset branch per seven, the
lost-link, genlock and link alignment changes of the new top-level cases,
and regions that leave the controllers' block RAMs free and keep port 2's
controller to the middle of the bottom edge. Synthesis gave 33,088 LUT4,
5,300 carry cells and 38,394 flip-flops. All four seeds placed and routed,
in about 15 minutes each (``make fullsize PNR_DIR=build/pnr7``).

================  ========  ========  ========  ========  ========
Clock (MHz)       Required  Seed 1    Seed 2    Seed 3    Seed 4
================  ========  ========  ========  ========  ========
core              90        82.95     87.88     82.67     88.98
memory            150       160.62    155.81    164.28    166.89
memory 90         150       244.38    241.55    290.53    293.08
pixel             108       133.73    140.73    124.18    112.75
links (worst)     85.7      91.14     96.94     101.47    93.45
QSPI SCK          25        85.59     103.20    102.61    90.96
================  ========  ========  ========  ========  ========

No seed reported a hold violation, and the crossing check passed all 689
crossings on every seed, 207 of them through distributed-RAM storage. The
memory, memory 90, pixel, link and QSPI clocks are met on all four seeds.
The core clock misses by 1.1 to 8.1 percent.

.. code-block:: text

   seed4: nextpnr exit 1
   core           $glbnet$clk_core                        90.000     88.98  FAIL
   memory         $glbnet$clk_mem                        150.000    166.89  PASS
   pixel          $glbnet$clk_pixel                      108.000    112.75  PASS

Causes
======

The routed dumps give these core paths over 11.11 ns:

* the scheduler's pass-weight multiplexer, from the descriptor register
  near the receiver 34 tiles to the weight adder (12.06 ns on seed 1);
* the writer's sent-queue compare, stretched 50 tiles toward port 2 and
  back (11.2 to 11.9 ns on seeds 1, 3 and 4);
* the schedulers' claim and end-of-frame requests into the frame manager's
  claim and deadline logic, 45 to 51 tiles (11.3 to 12.2 ns);
* the register file's read select, which met 5 to 7 ns of routing detour
  through the congested centre (11.2 to 11.5 ns).

Fixes for the next run
======================

The pass weight is registered, and the sent queue registers its compare and
waits a clock after every change. The requests into the frame manager and
the register file were not changed.

The placement of seed 1 is in ``fullsize-r7-placement.png``.
