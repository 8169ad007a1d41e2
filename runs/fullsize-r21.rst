====================================================================
Full-size run 21: the mended calibration, frame window and frame CRC
====================================================================

Run 21 places and routes the RTL of commit 8f0afa6, which changes three
units after run 19 (``runs/fullsize-r19.rst``). The HyperRAM controllers take
the RWDS alignment from a vote of 16 reads, the frame manager starts the
count again when the nodes' frame numbers jump, and the frame CRC carries a
last-pixel flag through the pixel pipeline (the specification, sections
Calibration, Frames and Frame CRC). Constraints, floorplan regions and the
block RAM sites are those of run 19. It ran ``make fullsize`` on seeds 1 to 8
side by side (static placer on one thread, router2, every block RAM pinned,
``PNR_TIMEOUT`` 75 minutes), 45 minutes in all with synthesis. Every seed
routed. Seeds 1, 2, 3 and 5 meet every clock at its rate with all 1,260
crossings in bound and no hold violation, and seeds 2, 3 and 5 meet every
clock with 5 % to spare. The committed seed 3 has its worst clock, the pixel
clock, 9.0 % over its rate.

Synthesis
=========

=====================  ===========  ===========
Cell                   Run 19       Run 21
=====================  ===========  ===========
LUT4                   37,694       37,807
CCU2C                  5,640        5,703
TRELLIS_DPR16X4        247          247
TRELLIS_FF             43,611       43,656
LUT4 sites             50,456       50,695
DP16KD                 193          193
=====================  ===========  ===========

The three changes add 239 LUT4 sites; how they split between the units was
not measured. After packing, 53,937 of 83,640 logic cells are
used (64.5 %).

Results
=======

MHz from the routed timing report. The rates are core 90, memory 150, pixel
108 and each link 85.71, and the 5 % bar is core 94.5, memory 157.5, pixel
113.4 and links 90.0.

=====  ========================================  ========================================  ==========
Seed   Run 19 core / memory / pixel / links      Run 21 core / memory / pixel / links      Run 21
=====  ========================================  ========================================  ==========
1      97.73 / 149.63 / 118.54 / 98.88           95.06 / 151.06 / 134.01 / 99.07           met,
                                                                                           +0.7 %
2      73.21 / 137.36 / 110.58 / 102.25          95.62 / 174.98 / 114.36 / 100.20          met,
                                                                                           +5.9 %
3      95.71 / 171.61 / 123.81 / 93.45           **101.34 / 174.16 / 117.72 / 97.92**      met,
                                                                                           +9.0 %
4      97.50 / 164.99 / 94.48 / 101.64           86.13 / 149.50 / 125.58 / 96.50           core,
                                                                                           memory
5      93.18 / 156.30 / 120.35 / 99.30           94.72 / 161.84 / 131.34 / 96.12           met,
                                                                                           +5.2 %
6      97.69 / 164.20 / 99.88 / 97.17            100.75 / 166.09 / 105.85 / 97.59          pixel
7      100.84 / 159.82 / 132.00 / 93.64          98.34 / 142.80 / 130.23 / 97.57           memory
8      91.31 / 168.29 / 124.36 / 110.42          96.08 / 145.92 / 131.25 / 100.88          memory
=====  ========================================  ========================================  ==========

The links column is the slowest of the four word clocks. The last column
gives the clock that fails, or the margin of the seed's worst clock. Seed
3's check with the bar::

    core           $glbnet$clk_core                        90.000    101.34  +12.60%  PASS
    memory         $glbnet$clk_mem                        150.000    174.16  +16.10%  PASS
    memory 90      $glbnet$clk_mem90                      150.000    189.47  +26.31%  PASS
    pixel          $glbnet$clk_pixel                      108.000    117.72   +9.00%  PASS
    QSPI SCK       $glbnet$qspi_sck$TRELLIS_IO_IN          25.000    192.57 +670.27%  PASS
    link 0 word    $glbnet$receiver[0].rx.clk_link         85.714     97.92  +14.24%  PASS
    link 1 word    $glbnet$receiver[1].rx.clk_link         85.714    105.42  +22.99%  PASS
    link 2 word    $glbnet$receiver[2].rx.clk_link         85.714    105.10  +22.61%  PASS
    link 3 word    $glbnet$receiver[3].rx.clk_link         85.714    107.24  +25.11%  PASS
    result: PASS (0 failures, 1260 crossings, worst clock pixel +9.0%, margin bar 5%)

The crossing with least slack is port 2's CK enable into the 90 degree
clock, 2.687 ns against its 5.000 ns bound. The run used ``flow/pnr.sh`` as
it stood before the four-seed release gate (``flow/check_seeds.py``); that
gate only reads the same ``check.txt`` files, and it passes here (committed
seed 3 and three of seven others).

Worst paths of the committed seed
=================================

* Core, 9.87 ns (9.09 ns of routing): the pool's write bus register into
  buffer 8's block RAM address, at the far end of row 22, the same path as
  run 19's seeds 1, 3 and 4.
* Memory, 5.74 ns (4.63 ns of routing): port 2's calibration input index
  into its tracker's pass flag, which selects one of the 18 pass flags of
  the two devices.
* Pixel, 8.49 ns (7.56 ns of routing): the line reader's controller select
  into the first stage of the pixel register, as in run 19.

Only the memory path is in a changed unit, and it runs through the
tracker, not through the vote's counters. As in every earlier run the spread between seeds is wide (core
86.1 to 101.3 MHz, memory 142.8 to 175.0 MHz), so the next netlist change
may need a different seed.

.. image:: fullsize-r21-placement.png
   :alt: placement of seed 3 of run 21 with the floorplan regions

After this run the calibration vote changed again, to 32 reads in which
only reads with a clean strobe vote (commit 87cb5f4), because
``make test-hyperram-window`` found the 16-read vote picking the shorter
run. The release build of that RTL is the next full-size run
(``runs/release-1.2.rst``).
