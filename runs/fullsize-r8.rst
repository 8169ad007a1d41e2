==================================================
Full-size run 8: seeds 2 and 4 meet every clock
==================================================

Run 8 took commit f882481: run 7's RTL with the scheduler's pass weight
registered and the writer's sent-queue compare registered, and run 7's
regions. Synthesis gave 33,136 LUT4, 5,300 carry cells, 183 distributed
RAMs (44,834 LUT4 sites), 38,522 flip-flops, 187 block RAMs and 25
multipliers. The run used the working checkout at that commit, not a fresh
clone (``make fullsize PNR_DIR=build/pnr8``).

Result
======

Seeds 1, 2 and 4 placed and routed in about 20 minutes. Seed 3 stalled in
global placement with its block RAM overlap near 16 percent for 6,330
iterations (about 25 minutes) and was stopped, so it has no timing report.

================  ========  ========  ========  ===========  ========
Clock (MHz)       Required  Seed 1    Seed 2    Seed 3       Seed 4
================  ========  ========  ========  ===========  ========
core              90        88.48     98.29     not placed   93.05
memory            150       163.61    159.64                 177.62
memory 90         150       290.53    274.12                 260.82
pixel             108       121.71    119.35                 126.82
links (worst)     85.7      95.43     100.51                 95.85
QSPI SCK          25        99.44     98.70                  101.98
================  ========  ========  ========  ===========  ========

Seeds 2 and 4 pass ``flow/check_timing.py`` completely: every clock at its
rate, no hold violation, and all 689 crossings within their bounds, 207 of
them through distributed-RAM FIFO storage (the worst at 0.84 ns against
6.7 ns). Seed 1 misses only the core clock, by 1.7 percent.

.. code-block:: text

   seed2: nextpnr exit 0
   core           $glbnet$clk_core                        90.000     98.29  PASS
   memory         $glbnet$clk_mem                        150.000    159.64  PASS
   memory 90      $glbnet$clk_mem90                      150.000    274.12  PASS
   pixel          $glbnet$clk_pixel                      108.000    119.35  PASS
   result: PASS (0 failures, 689 crossings, worst clock memory +6.4%)

The committed seed was 1 through this run. After it the committed seed
became 2, the lowest seed that meets every clock, and with seed 4 the
release condition (the committed seed and one of three others) holds for
this commit. The bitstream of seed 2 packs (``flow/bitstream.sh``, 1.5 MB
compressed).

Release run from a fresh clone
==============================

``make release`` was then run in a fresh clone of commit c65ce29, whose RTL
and flow are those of f882481 (only testbench and documents changed), with
``PNR_TIMEOUT=45m``. Synthesis gave the same cell counts, and seeds 1, 2 and
4 reproduced the figures above to the last digit (core 88.48, 98.29 and
93.05 MHz). Seed 3 stalled in global placement again and was stopped by its
time limit. ``make release`` exited 0 and wrote the bitstream of seed 2.

.. code-block:: text

   floorplan 1, committed seed 2
   seed 1: result: FAIL (2 failures, 689 crossings, worst clock core -1.7%)
   seed 2: result: PASS (0 failures, 689 crossings, worst clock memory +6.4%)
   seed 3: result: FAIL
   seed 4: result: PASS (0 failures, 689 crossings, worst clock core +3.4%)

What remains
============

Seed 1's worst core path is the pool's bus select, one flop fanned out to
the write multiplexers of all eight buffers (11.38 ns). Seed 3's stall is
the same global placement stall seen on seed 2 of run 5 and seeds 2 to 4 of
run 6; leaving the controllers' block RAMs free made it rarer but did not
remove it, and its cause inside the static placer was not found.

The placement of seed 2 is in ``fullsize-r8-placement.png``.
