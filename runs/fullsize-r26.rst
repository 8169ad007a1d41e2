==============================================================
Full-size run 26: seeds 1 to 16 of the release 1.4 netlist
==============================================================

Commit 0abc14f changes the frame manager and the tile writer so that a
jump in the nodes' frame numbers frees the discarded frames' records and
buffers at once, and the writer sends their remaining tiles to the spare
region. Run 26 synthesizes that RTL in a fresh clone with an empty build
folder and places and routes all sixteen seeds side by side with ``make
fullsize PNR_SEEDS="1 2 ... 16"`` (seed 14 committed, bar 5 %). It ran
beside the two 60-frame full-rate runs, the frame-jump top-level cases and
three model runs, at a load average of 18 to 27 on 15 cores, and took 71
minutes.

Every seed routed and none reported a hold violation. Five of sixteen
seeds meet every clock at its rate with all 1,260 crossings in bound, and
three of them (11, 14 and 3) clear the 5 % bar. Seed 11 has the widest
margin, at least 8.2 % on every clock, so it is committed (commit 731ff3a).
It lies in ``PNR_SEEDS``, 9 to 16, where seeds 14 and 16 also meet every
clock.

=====  ========================================  ==============
Seed   core / memory / pixel / links             Result
=====  ========================================  ==============
1      89.90 / 144.13 / 81.54 / 100.54           core, memory,
                                                 pixel
2      92.75 / 152.79 / 105.39 / 101.21          pixel
3      99.93 / 158.03 / 114.18 / 100.06          met, +5.4 %
4      90.11 / 147.47 / 129.25 / 101.08          memory
5      95.25 / 158.08 / 86.69 / 99.47            pixel
6      88.27 / 172.12 / 124.83 / 105.11          core
7      96.98 / 140.81 / 120.90 / 95.89           memory
8      84.30 / 127.91 / 99.61 / 98.98            core, memory,
                                                 pixel
9      87.45 / 169.09 / 117.04 / 99.12           core
10     95.38 / 158.93 / 100.58 / 95.02           pixel
11     **101.20 / 168.83 / 116.89 / 106.17**     met, +8.2 %
12     101.93 / 149.57 / 96.23 / 104.70          memory, pixel
13     92.19 / 159.72 / 120.67 / 93.05           met, +2.4 %
14     97.88 / 158.78 / 114.78 / 100.13          met, +5.9 %
15     89.89 / 149.28 / 123.61 / 99.72           core, memory
16     93.53 / 169.03 / 130.19 / 102.70          met, +3.9 %
=====  ========================================  ==============

MHz from the routed timing report, the links column the slowest word clock.
Seed 11's check with the bar::

    $ python3 flow/check_timing.py build/pnr/seed11 --min-margin 5
    core           $glbnet$clk_core                        90.000    101.20  +12.45%  PASS
    memory         $glbnet$clk_mem                        150.000    168.83  +12.56%  PASS
    memory 90      $glbnet$clk_mem90                      150.000    245.46  +63.64%  PASS
    pixel          $glbnet$clk_pixel                      108.000    116.89   +8.23%  PASS
    QSPI SCK       $glbnet$qspi_sck$TRELLIS_IO_IN          25.000    182.08 +628.33%  PASS
    link 0 word    $glbnet$receiver[0].rx.clk_link         85.714    106.20  +23.90%  PASS
    link 1 word    $glbnet$receiver[1].rx.clk_link         85.714    111.27  +29.82%  PASS
    link 2 word    $glbnet$receiver[2].rx.clk_link         85.714    106.17  +23.86%  PASS
    link 3 word    $glbnet$receiver[3].rx.clk_link         85.714    112.50  +31.25%  PASS
    result: PASS (0 failures, 1260 crossings, worst clock pixel +8.2%, margin bar 5%)

Seed 11's worst paths are scheduler 2's state register into its claim
answer and pass weight (core, 9.88 ns, 8.59 ns of it routing), port 1's
calibration tap into its pass-all compare (memory, 5.92 ns) and the
video timing's running flag into its line counter (pixel, 8.55 ns, 7.26 ns
of it routing). The crossing with least slack is port 2's CK enable into
the 90 degree clock, 2.949 ns against 5.000 ns.

The netlist has 37,944 LUT4, 5,725 carry cells and 247 distributed RAMs
(50,876 LUT4 sites, 60.8 %), 43,822 flip-flops (52.4 %), 193 block RAMs
and 25 multipliers. Against the release 1.3 netlist that is 237 LUT4 and
121 flip-flops more, for the four buffers' held frame numbers and their
compare in the frame manager and the copy of the store flags in the
writer.

The core clock spans 84.3 to 101.9 MHz over the sixteen seeds, as wide as
in run 25, and the memory clock 127.9 to 172.1 MHz. The committed seed's
margin is one draw from that spread.

Not checked
===========

* The gate line of this run counts seed 14 as committed. ``make release``
  with seed 11 committed repeats seeds 9 to 16 (``runs/release-1.4.rst``).
* Another nextpnr build or device database may move the committed seed's
  margin either way.
