========================================================
Full-size run 9: three of four seeds after the frame CRC
========================================================

Run 9 took the RTL of commit bc5aa75, which adds to run 8 the frame CRC in
the video unit and its two host registers, the link receiver's first-bit
order detection, the genlock's crash lock beyond its four-frame reach, the
pixel reset's count of a dropped waiting frame and a registered bus select
per pool buffer. The regions are those of run 8. Synthesis gave 34,168
LUT4, 5,336 carry cells, 183 distributed RAMs (45,938 LUT4 sites, 54.9 %),
39,348 flip-flops, 187 block RAMs and 25 multipliers, against 44,834 LUT4
sites and 38,522 flip-flops in run 8. The run used the working checkout
(``make fullsize PNR_TIMEOUT=3600``).

Result
======

All four seeds placed and routed, in 14 to 19 minutes each after synthesis. Seeds 2
(committed), 3 and 4 pass ``flow/check_timing.py`` completely: every clock
at its rate, no hold violation, and all 750 crossings within their bounds,
207 of them through distributed-RAM FIFO storage. The 61 crossings added
since run 8 are the frame CRC report (a 58-bit toggle handshake from the
pixel to the core clock) and the core reset's bridge into the video unit.
Seed 1 misses the core clock by 1.3 % and the memory clock by 0.6 %.

================  ========  ========  ========  ========  ========
Clock (MHz)       Required  Seed 1    Seed 2    Seed 3    Seed 4
================  ========  ========  ========  ========  ========
core              90        88.79     94.59     95.32     94.21
memory            150       149.10    153.47    160.82    164.45
memory 90         150       223.21    274.12    271.59    273.82
pixel             108       128.57    111.93    117.51    132.77
links (worst)     85.7      103.53    93.47     99.71     97.26
QSPI SCK          25        107.92    95.66     63.71     118.48
================  ========  ========  ========  ========  ========

.. code-block:: text

   seed 1: result: FAIL (3 failures, 750 crossings, worst clock core -1.3%)
   seed 2: result: PASS (0 failures, 750 crossings, worst clock memory +2.3%)
   seed 3: result: PASS (0 failures, 750 crossings, worst clock core +5.9%)
   seed 4: result: PASS (0 failures, 750 crossings, worst clock core +4.7%)

Against run 8 the committed seed lost margin on the core clock (98.29 to
94.59 MHz), the memory clock (159.64 to 153.47) and the pixel clock (119.35
to 111.93), while seed 3, which stalled in global placement in run 8,
placed and met every clock. The pool's bus select, run 8's worst core path
on seed 1, no longer appears among the worst paths of any seed.

What remains
============

Seed 1's worst core path is now the pool's read side: a block RAM output
without its output register, through the two LUT levels of the OR over the
eight buffers, into ``read_data`` (11.26 ns, 4.62 ns of it logic). Its worst
memory path is the branch of ``rst_mem`` for HyperRAM port 0, which took
6.03 ns of routing across the left memory region. Registering the pool's
block RAM outputs would remove the first, at one more clock of read latency
in the tile writer; it was not done in this run.

The placement of seed 2 is in ``fullsize-r9-placement.png``.
