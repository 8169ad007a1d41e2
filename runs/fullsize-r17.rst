==================================================
Full-size run 17: the release 1.1 RTL meets timing
==================================================

Run 17 follows runs 15 and 16 (``runs/fullsize-r15.rst``) with two RTL
changes taken from their routed paths. It ran ``flow/pnr.sh`` on seeds 1
to 8 (static placer on one thread, router2, the floorplan of run 16 with
all 187 block RAMs pinned) in two groups of four side by side, on a netlist
synthesized from the working tree that became the release 1.1 RTL commit.
Seeds 2 and 7 meet every clock with all 1,260 crossings in bound. Seed 2 is
the committed seed.

Changes
=======

*Pixel register.* On seed 1 of run 16 the pixel clock reached 85.66 MHz:
the line reader's controller select went through the pixel multiplexer
and the test pattern's OR into the frame CRC's input register, with 6.22 ns
of routing over ten tiles of the crowded pool band. The picked pixel and
the pattern colour are now registered in the video unit, and DE, HS, VS and
the show flags are delayed one more clock with them, so one LUT remains
between that register and the output and CRC registers. The genlock lead
of the raster (``PIPELINE_LEAD``) grew from 7 to 8 clocks, so the output
keeps its phase to house sync: ``make test-video`` passed 19 of 19 and
``make test-video-full`` 7 of 7, with the first pixel of line 0 within
-0.49 to +0.33 clocks of its place after lock.

*Pool data selects.* The core clock's worst path on seed 1 of run 16 (and
seed 4 of run 15) ran from a pool buffer's bus-select flop to the data
multiplexer of one of its three block RAMs, 9.41 ns of routing. The three
block RAMs of each pool buffer hold bits 0 to 35, 36 to 71 and 72 to 95 and
lie in three different thirds of the top block RAM row, so one select flop
per buffer could not be near all of them. Each block RAM's data multiplexer
now takes its own copy of the select, one ``pipeline_register`` instance
each (24 flip-flops). The write enable and address keep the reset select.
A simulation assertion in ``writer_pool`` checks that the copies agree with
the select on every write; ``make test-writer`` passed with it.

Synthesis
=========

=====================  ===========  ===========
Cell                   Run 16       Run 17
=====================  ===========  ===========
LUT4                   38,419       38,412
CCU2C                  5,987        5,988
TRELLIS_FF             43,459       43,577
LUT4 sites (packed)    55,029       55,022
=====================  ===========  ===========

Results
=======

MHz from the routed timing report; targets core 90, memory 150, pixel 108,
each link 85.73. "Stopped" seeds were ended by hand when their overused
wire count had been rising for over a hundred router iterations.

=====  ======  ======  ======  ==========  ===================================
Seed   Core    Memory  Pixel   Worst link  Outcome
=====  ======  ======  ======  ==========  ===================================
1      -       -       -       -           stopped at iteration 147, 1,504
                                           overused wires and rising
2      94.00   153.47  113.66  92.37       **every clock met**, 1,260
                                           crossings pass
3      -       -       -       -           stopped at iteration 273, 820
                                           overused wires and rising
4      -       -       -       -           stopped at iteration 316, 569
                                           overused wires and rising
5      100.07  123.76  109.48  90.22       memory fails
6      80.17   143.93  108.53  100.96      core and memory fail
7      93.41   151.47  110.27  92.20       **every clock met**, 1,260
                                           crossings pass
8      97.89   161.45  106.78  96.82       pixel fails by 1.1 %
=====  ======  ======  ======  ==========  ===================================

Seed 2 also reaches 215.98 MHz on the 90-degree memory clock and 183.99 MHz
on the QSPI clock, with its links at 97.08, 105.59, 92.37 and 108.61 MHz.
It uses 55,022 of 83,640 logic cells (65.8 %), 43,565 flip-flops (52.1 %)
and 187 of 208 block RAMs.

Where the margins are
=====================

The memory clock is the thinnest on both passing seeds (2.3 % and 1.0 %).
Seed 2's worst memory path is the memory reset root's release into the
reset branch of the bottom controller's line-fetch unit, 5.83 ns of routing
over 54 rows. The failing seeds' worst paths are all long wires through the
top middle of the die, where the pool, the line reader and the frame CRC
share rows 16 to 28 (peak wire demand 109.9 per tile in x 64 to 71, y 16
to 23, on seed 2):

* seed 5, memory: a write address of the bottom controller's line buffer,
  7.51 ns from row 43 to row 22;
* seed 6, core: the writer's pool read address, 11.90 ns over 45 columns;
* seeds 5 and 8, pixel: the frame CRC's x^30 loop, five LUT levels with
  7.8 to 8.1 ns of routing;
* seed 6, pixel: the line reader's controller select into the new pixel
  register, 8.28 ns of routing;
* seed 8, core: the pool's write bus to one block RAM, 8.54 ns.

Seeds 1, 3 and 4 did not converge in routing, as seeds 2 to 4 of run 16 had
not. Since this run ``make fullsize`` places and routes eight seeds and
stops a seed after 75 minutes (``PNR_TIMEOUT``), so a seed that does not
converge fails on its own instead of holding the run for hours.

Commands::

    make synth BUILD=build-r17
    FLOORPLAN=1 flow/pnr.sh build-r17/synth/daloa_top.json build-r17/pnr "1 2 3 4" 2 &
    FLOORPLAN=1 flow/pnr.sh build-r17/synth/daloa_top.json build-r17/pnr "5 6 7 8" 2 &
    python3 flow/check_timing.py build-r17/pnr/seed2

``fullsize-r17-placement.png`` is seed 2's placement with the floorplan
regions drawn.
