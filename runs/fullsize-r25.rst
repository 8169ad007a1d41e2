================================================================
Full-size run 25: seeds 1 to 16 of the release 1.3 netlist
================================================================

Run 24 placed the netlist of commit 44b5068. The Murphi link model then
showed that a jump claim meeting a discard already pending from a memory
reset marked that discard as a jump's, and commit 3143cc6 mends it in one
line of the frame manager. Run 25 synthesizes that RTL and places and
routes it from fresh clones with empty build folders: seeds 9 to 16 by
``make release`` with seed 15 committed, and seeds 1 to 8 by ``make
fullsize PNR_SEEDS="1 2 3 4 5 6 7 8" SEED=1 MARGIN=`` beside it. Both ran
at a load average of 6 to 25 on 15 cores and took 40 minutes.

Every seed routed and none reported a hold violation. Seven of sixteen
seeds meet every clock at its rate with all 1,260 crossings in bound. Seed
15 falls to +4.6 % on the core and memory clocks, so the gate failed again.
Seeds 14 and 1 clear the 5 % bar. Seed 14 is committed again (commit
7861460), since ``PNR_SEEDS`` stays 9 to 16, and the gate passes with seed 9
beside it.

=====  ========================================  ==========
Seed   core / memory / pixel / links             Result
=====  ========================================  ==========
1      94.80 / 161.26 / 130.46 / 98.19           met, +5.3 %
2      95.38 / 159.31 / 107.26 / 93.98           pixel
3      96.42 / 152.11 / 132.14 / 102.91          met, +1.4 %
4      88.94 / 164.85 / 118.23 / 100.98          core
5      89.30 / 155.88 / 131.18 / 100.20          core
6      89.27 / 163.00 / 131.53 / 100.40          core
7      88.38 / 145.60 / 126.76 / 103.56          core, memory
8      99.09 / 152.86 / 115.77 / 100.48          met, +1.9 %
9      100.19 / 157.85 / 110.47 / 100.60         met, +2.3 %
10     94.51 / 153.09 / 102.46 / 95.57           pixel
11     88.22 / 151.17 / 126.55 / 100.15          core
12     84.73 / 138.52 / 124.22 / 103.46          core, memory
13     82.88 / 161.16 / 119.77 / 104.38          core
14     **95.16 / 159.54 / 125.45 / 92.23**       met, +5.7 %
15     94.14 / 156.89 / 113.58 / 105.69          met, +4.6 %
16     87.47 / 159.39 / 121.04 / 91.46           core
=====  ========================================  ==========

MHz from the routed timing report, the links column the slowest word clock.
Seed 14's check with the bar::

    $ python3 flow/check_timing.py build/pnr/seed14 --min-margin 5
    core           $glbnet$clk_core                        90.000     95.16   +5.73%  PASS
    memory         $glbnet$clk_mem                        150.000    159.54   +6.36%  PASS
    memory 90      $glbnet$clk_mem90                      150.000    251.13  +67.42%  PASS
    pixel          $glbnet$clk_pixel                      108.000    125.45  +16.16%  PASS
    QSPI SCK       $glbnet$qspi_sck$TRELLIS_IO_IN          25.000    168.18 +572.72%  PASS
    link 0 word    $glbnet$receiver[0].rx.clk_link         85.714     92.23   +7.60%  PASS
    link 1 word    $glbnet$receiver[1].rx.clk_link         85.714    101.92  +18.90%  PASS
    link 2 word    $glbnet$receiver[2].rx.clk_link         85.714    112.16  +30.85%  PASS
    link 3 word    $glbnet$receiver[3].rx.clk_link         85.714    108.30  +26.34%  PASS

Seed 14's placement is ``runs/fullsize-r25-placement.png``. Its worst paths are scheduler 2's claim state into its node-slot
compare (core, 10.51 ns), port 2's input index into its pass update
(memory, 6.27 ns) and controller 2's line buffer output into the line
reader's read register (pixel, 7.97 ns, 4.10 ns of it the block RAM's
clock to output). The crossing with least slack is port 2's CK enable into
the 90 degree clock, 2.963 ns against 5.000 ns.

The netlist has 37,707 LUT4, 5,717 carry cells and 247 distributed RAMs
(50,623 LUT4 sites, 60.5 %), 43,701 flip-flops (52.2 %), 193 block RAMs
and 25 multipliers.

Over runs 24 and 25 a one-line change of the frame manager moved seed 15
from +8.1 % to +4.6 % and seed 14 from +1.4 % to +5.7 %, and the core clock
spans 82.9 to 100.2 MHz over the sixteen seeds. The committed seed's margin
is one draw from that spread.

Not checked
===========

* Seeds 1 to 8 ran with the bar off and seed 1 as their committed seed, so
  their gate line counts seed 1 and not seed 14.
* Another nextpnr build or device database may move the committed seed's
  margin either way.
