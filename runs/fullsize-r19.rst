=====================================================================
Full-size run 19: the release 1.2 RTL meets every clock on four seeds
=====================================================================

Run 19 follows run 18 (``runs/fullsize-r18.rst``) with the smaller eye
sweeps and the two changes that run 18's congestion pointed to. It ran
``make fullsize`` on seeds 1 to 8 side by side (static placer on one
thread, router2, every block RAM pinned, ``PNR_TIMEOUT`` 75 minutes) on the
RTL, constraints and flow that main holds from commit bb53fe2 to ec0c240
(built from a merge of the same commits, with the same synthesis inputs).
The release 1.2 candidate, aa451ef, adds a cast to one line of the sweep
evaluator for Icarus and synthesizes to this run's netlist byte for byte. All eight seeds routed, in 13.5 to
17 minutes each. Seeds 3, 5, 7 and 8 meet every clock at its rate with all
1,260 crossings in bound and no hold violation, and seeds 3 and 7 meet
every clock with 5 % to spare. Seed 3 is now the committed seed.

Changes since run 18
====================

*Pool merged in halves.* ``writer_pool`` ORs buffers 0 to 4 and buffers 5
to 9 apart, as two kept nets, before the final OR and its register. The
read latency is unchanged. ``make test-writer`` passed (96, 96 and 2,816
checks).

*Grouped block RAM sites.* ``flow/ram_sites.py --group-pool --by-index``
took the block RAM sites from the placement of seed 2 of run 18 and moved
the pool's 30 into groups of three adjacent columns of row 22, buffers 0 to
4 on the left and 5 to 9 on the right, so each half of the OR has its
buffers on one side. It moved 29 block RAMs 1,114 tiles in all and took two
free sites. Each buffer now spans 4 to 7 columns instead of up to 94.

*Smaller eye sweeps.* Each link's sweep keeps only the clean-word test per
lane and finds the runs after the sweep from a store of pass flags
(``runs/sweep-ooc.rst``: 606 LUT4 sites per link against 967). The sweeps
now sit in the receivers' regions.

Synthesis
=========

=====================  ===========  ===========  ===========
Cell                   Run 17       Run 18       Run 19
=====================  ===========  ===========  ===========
LUT4                   38,412       38,685       37,694
CCU2C                  5,988        5,988        5,640
TRELLIS_DPR16X4        183          183          247
TRELLIS_FF             43,577       43,884       43,611
LUT4 sites             51,486       51,759       50,456
DP16KD                 187          193          193
=====================  ===========  ===========  ===========

Results
=======

MHz from the routed timing report; rates core 90, memory 150, pixel 108,
each link 85.71; the 5 % bar is core 94.5, memory 157.5, pixel 113.4 and
links 90.0. Run 18's seeds other than 6 were stopped in routing.

=====  ==============================  ========================================  ==========
Seed   Run 18 core / memory / pixel    Run 19 core / memory / pixel / links      Run 19
=====  ==============================  ========================================  ==========
1      stopped                         97.73 / 149.63 / 118.54 / 98.88           memory
                                                                                 -0.2 %
2      stopped                         73.21 / 137.36 / 110.58 / 102.25          core,
                                                                                 memory
3      stopped                         **95.71 / 171.61 / 123.81 / 93.45**       met,
                                                                                 +6.3 %
4      stopped                         97.50 / 164.99 / 94.48 / 101.64           pixel
5      stopped                         93.18 / 156.30 / 120.35 / 99.30           met,
                                                                                 +3.5 %
6      87.94 / 156.13 / 116.21         97.69 / 164.20 / 99.88 / 97.17            pixel
7      stopped                         **100.84 / 159.82 / 132.00 / 93.64**      met,
                                                                                 +6.5 %
8      stopped                         91.31 / 168.29 / 124.36 / 110.42          met,
                                                                                 +1.5 %
=====  ==============================  ========================================  ==========

The links column is the slowest of the four word clocks. The last column
gives the clock that fails, or the margin of the seed's worst clock.
Seed 3's check with the bar::

    $ python3 flow/check_timing.py build/pnr/seed3 --min-margin 5
    core           $glbnet$clk_core                        90.000     95.71   +6.35%  PASS
    memory         $glbnet$clk_mem                        150.000    171.61  +14.41%  PASS
    memory 90      $glbnet$clk_mem90                      150.000    263.02  +75.35%  PASS
    pixel          $glbnet$clk_pixel                      108.000    123.81  +14.64%  PASS
    QSPI SCK       $glbnet$qspi_sck$TRELLIS_IO_IN          25.000    171.82 +587.29%  PASS
    link 0 word    $glbnet$receiver[0].rx.clk_link         85.714     93.45   +9.02%  PASS
    link 1 word    $glbnet$receiver[1].rx.clk_link         85.714    109.79  +28.09%  PASS
    link 2 word    $glbnet$receiver[2].rx.clk_link         85.714     99.95  +16.61%  PASS
    link 3 word    $glbnet$receiver[3].rx.clk_link         85.714    103.05  +20.23%  PASS
    result: PASS (0 failures, 1260 crossings, worst clock core +6.3%, margin bar 5%)

The same check on run 17's seed 2, the release 1.1 image, fails as it
must: memory +2.31 % and core +4.45 % are both under the bar.

What moved
==========

The congestion of run 18 is gone: every seed routed in at most 430 s of
router time, against seven of eight that did not converge in 75 minutes.
The pool's outputs no longer meet in one place, and the grouped buffers
keep each buffer's 96 output bits within a few columns of their block RAMs.

The memory clock, run 17's thinnest (153.47 MHz on seed 2), reaches 149.6
to 171.6 MHz. Seed 3's worst memory path is inside port 0's controller, its
burst reset branch into a PHY output-enable flop (5.14 ns of routing). On
seed 5 the memory clock is still set by the reset tree: port 2's stage, in
its box in the middle of the lane band, into the capture branch of port 2's
right PHY in the bottom corner, 5.72 ns of routing over 68 tiles
(156.30 MHz). That is the one hop the tree could not halve, because port
2's two PHYs sit in opposite corners. The pixel clock of the passing seeds reaches 120.4 to 132.0 MHz;
seed 3's worst pixel path is the line reader's controller select into the
first stage of the pixel register at the video region's lower edge (7.14 ns
of routing), no longer through the frame CRC.

Worst paths left
================

* Core, seeds 1, 3 and 4: the pool's write bus from its register to a
  buffer's block RAM address at the far end of row 22 (seed 3: 7.32 ns over
  69 columns, 95.71 MHz). The bus register sits near the middle and drives
  all 30 block RAMs.
* Core, seed 2: the ``LINK_MODE`` fixed bit from the register file into the
  synchronous clear of link 1's held run widths, 11.26 ns over 106 tiles.
* Core, seeds 5, 6 and 8: a scheduler's claim and close logic into its
  resolve request, 8.8 to 9.3 ns of routing within the lane band.
* Pixel, seeds 4 and 6: the video unit's pixel reset branch into the raster
  timing and genlock flops in the top rows, 9.3 to 9.9 ns over 21 to 27
  rows.
* Memory, seed 5: port 2's reset stage into the capture branch of its
  right PHY, above.
* Memory, seed 1: port 2's controller, its row buffer write flag through
  the service decision, 5.57 ns of routing.

These are single long wires or wide fanouts, which a replicated register
would shorten. Run 20 (``runs/fullsize-r20.rst``) tried that for the pool's
write bus, the mode bit and the video reset branch, and left no seed 5 %
over its rates, so main keeps this run's RTL and these paths stand in the
README's known issues.

Commands::

    make fullsize                   # seeds 1 to 8, SEED=2 at the time
    python3 flow/check_timing.py build/pnr/seed3 --min-margin 5
    python3 flow/placement_png.py --regions build/pnr/seed3/placement.svg runs/fullsize-r19-placement.png

``fullsize-r19-placement.png`` is seed 3's placement with the floorplan
regions.
