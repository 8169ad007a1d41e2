================================================================
Full-size run 24: seeds 9 to 16 of the release 1.3 netlist
================================================================

Release 1.3 mends two faults in the RTL of release 1.2: the first pass
after a jump in the nodes' frame numbers with a frame open was dropped, and
a memory reset moved the read address of the pixels still in the line
reader (``doc/design_review.rst``, section Release 1.3 findings). The frame
manager, the schedulers and the line reader changed (commit 44b5068), so
the design was synthesized, placed and routed again from a fresh clone with
an empty build folder (``make release``, seeds 9 to 16 side by side, seed
14 committed, flow, constraints, regions and block RAM sites unchanged). It
ran beside four simulations and three test builds (load average 7 to 23 on
15 cores) and took 39 minutes.

Every seed routed and none reported a hold violation. Seeds 10, 11, 13 and
15 meet every clock at its rate with all 1,260 crossings in bound. Seed 14,
committed since run 23, meets every rate but reaches the memory clock only
1.4 % above it, so the release gate failed and packed nothing. Seed 15 is
the only seed with 5 % to spare on every clock and was committed instead
(``SEED`` 15, commit 27140da). A fresh-clone ``make release`` of 27140da
reproduced all eight results, passed the gate with seeds 10, 11, 13 and 14
beside seed 15, and packed 1,630,227 bytes. One more line of the frame
manager changed after this run (commit 3143cc6), so the release netlist is
run 25's (``runs/fullsize-r25.rst``).

=====  ========================================  ==========
Seed   core / memory / pixel / links             Result
=====  ========================================  ==========
9      76.75 / 141.22 / 139.26 / 106.95          core,
                                                 memory
10     93.35 / 150.88 / 125.69 / 94.01           met,
                                                 +0.6 %
11     92.95 / 156.86 / 110.53 / 105.46          met,
                                                 +2.3 %
12     97.07 / 149.57 / 128.52 / 99.71           memory
13     96.80 / 151.45 / 127.86 / 98.72           met,
                                                 +1.0 %
14     97.69 / 152.11 / 131.22 / 99.12           met,
                                                 +1.4 %
15     **103.24 / 162.13 / 123.08 / 99.59**      met,
                                                 +8.1 %
16     86.45 / 160.18 / 118.81 / 96.19           core
=====  ========================================  ==========

MHz from the routed timing report, the links column the slowest word clock.
Seed 15's check with the bar::

    $ python3 flow/check_timing.py build/pnr/seed15 --min-margin 5
    core           $glbnet$clk_core                        90.000    103.24  +14.71%  PASS
    memory         $glbnet$clk_mem                        150.000    162.13   +8.08%  PASS
    memory 90      $glbnet$clk_mem90                      150.000    277.16  +84.77%  PASS
    pixel          $glbnet$clk_pixel                      108.000    123.08  +13.96%  PASS
    QSPI SCK       $glbnet$qspi_sck$TRELLIS_IO_IN          25.000    185.15 +640.60%  PASS
    link 0 word    $glbnet$receiver[0].rx.clk_link         85.714     99.59  +16.19%  PASS
    link 1 word    $glbnet$receiver[1].rx.clk_link         85.714    102.57  +19.67%  PASS
    link 2 word    $glbnet$receiver[2].rx.clk_link         85.714    111.00  +29.50%  PASS
    link 3 word    $glbnet$receiver[3].rx.clk_link         85.714    111.14  +29.66%  PASS
    result: PASS (0 failures, 1260 crossings, worst clock memory +8.1%, margin bar 5%)

Seed 15's worst paths are port 1's calibration tap into its input index
enable (memory, 6.17 ns, 4.87 ns of routing), the pool's write bus into
buffer 9 at the far end of block RAM row 22 (core, 9.69 ns, 8.98 ns of
routing) and port 2's request FIFO full flag into the line reader's
request (pixel, 8.12 ns, 7.37 ns of routing). The crossing with least slack
is port 2's CK enable into the 90 degree clock, 2.729 ns against 5.000 ns.
Seed 14 missed the bar on port 2's line-fetch length into its service start
(6.57 ns, 5.46 ns of routing).

The netlist has 37,723 LUT4, 5,717 carry cells and 247 distributed RAMs
(50,639 LUT4 sites, 140 fewer than release 1.2), 43,701 flip-flops, 193
block RAMs and 25 multipliers.

Not checked
===========

* Four of eight seeds miss a clock at its rate, and only seed 15 clears the
  bar, as in runs 22 and 23 where one seed of sixteen did. Another nextpnr
  build or device database may move the committed seed's margin either way.
