============================================================
Full-size run 20: three shorter wires, less margin, reverted
============================================================

Run 20 tried to shorten the worst paths that run 19 left
(``runs/fullsize-r19.rst``), on a branch of commit c351c40 with three RTL
changes. It ran ``make fullsize`` on seeds 1 to 8 side by side with the
committed seed 3, the same floorplan and the same block RAM sites. Every
seed routed, and seeds 1, 5, 6 and 7 meet every clock at its rate, but no
seed has 5 % to spare, against two in run 19. The changes were therefore
not taken, and main keeps run 19's RTL.

Changes tried
=============

* The pool's write buses were copied per half of the buffers (two
  ``pipeline_register`` instances of 218 bits), so each copy could sit on
  its own side of row 22. Run 19's core clock on seeds 1, 3 and 4 was set by
  the one bus register driving block RAM addresses 69 columns away.
* ``LINK_MODE`` and ``LINK_DELAY`` went through a register inside each
  link's restart sequencer. Run 19's seed 2 missed the core clock on the
  mode bit's 106-tile wire into the clear of link 1's held run widths.
* The raster timing, the genlock and the output side took a pixel reset
  branch of their own, releasing on the same edge as the video unit's.
  Run 19's seeds 4 and 6 missed the pixel clock on the video branch's wire
  to the top rows.

``make test-writer``, ``make test-video`` (20 of 20), ``make test-link``
(4,406 checks) and ``make test-sweep`` (4,175 checks) passed on the branch.
Synthesis gave 37,690 LUT4 and 43,871 flip-flops (run 19: 37,694 and
43,611).

Results
=======

MHz from the routed timing report, the slowest link in the links column.

=====  ========================================  ========================================
Seed   Run 19                                    Run 20
=====  ========================================  ========================================
1      97.73 / 149.63 / 118.54 / 98.88           91.89 / 170.94 / 120.44 / 91.56, met
2      73.21 / 137.36 / 110.58 / 102.25          92.61 / 148.88 / 129.52 / 96.51
3      95.71 / 171.61 / 123.81 / 93.45, met      96.53 / 145.79 / 119.47 / 97.74
4      97.50 / 164.99 / 94.48 / 101.64           87.74 / 158.55 / 103.25 / 90.07
5      93.18 / 156.30 / 120.35 / 99.30, met      90.04 / 152.79 / 129.74 / 99.39, met
6      97.69 / 164.20 / 99.88 / 97.17            93.60 / 164.45 / 128.25 / 98.49, met
7      100.84 / 159.82 / 132.00 / 93.64, met     91.01 / 150.04 / 126.53 / 97.65, met
8      91.31 / 168.29 / 124.36 / 110.42, met     88.85 / 158.48 / 120.44 / 94.24
=====  ========================================  ========================================

Columns are core / memory / pixel / slowest link; rates 90, 150, 108 and
85.71 MHz. Run 20's passing seeds have 2.1, 0.0, 4.0 and 0.0 % to spare on
their worst clock.

What the run shows
==================

The paths that the changes aimed at moved, but the placements changed with
them and other paths took their place:

* With the per-half buses a pool write path is the worst core path only on
  seed 7 (91.01 MHz, from one of the bus copies). The core clock is now
  set by the schedulers' claim and close logic on seeds 2, 4, 6 and 8 (up
  to 5.67 ns on one wire of lane 3's scheduler, missing on seeds 4 and 8)
  and by the writer's own control on seeds 1 and 3.
* The mode bit's wire is gone from the worst paths.
* The new pixel reset branch was placed near the reset controller, at
  x 60, y 31 on seed 4, like the branch it was split from, so its wire to
  the genlock in the top rows is still 9.00 ns; the pixel clock misses on
  seed 4.
* Seed 3's memory clock fell from 171.61 to 145.79 MHz on a path inside
  port 0's controller, from its row buffer's write flag through the service
  decision.

The spread between seeds of one netlist (run 19: core 73 to 101 MHz) is
larger than anything these changes move, so one run cannot show that they
help, and run 19 already meets the bars. They stay in the known issues as
candidates for a later release.

Commands::

    make fullsize
    python3 flow/placement_png.py --regions build/pnr/seed3/placement.svg runs/fullsize-r20-placement.png

``fullsize-r20-placement.png`` is seed 3's placement with the floorplan
regions.
